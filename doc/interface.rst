Sounding channel estimator: interface
=====================================

This page gives what you see at the ports of ``sce_top`` and ``sce_part``:
the pins, the lane and hop protocol, the register port and its map, and the
outcome wherever two requests meet on one address or resource. The function
behind the ports is in *Sounding channel estimator: specification*.

Top ports
---------

All ports are synchronous to ``core_clk`` except the register port, which is
synchronous to ``reg_clk``, and the two resets.

====================  =====  =====  ==============================================
port                  dir    edge   description
====================  =====  =====  ==============================================
``core_clk``          in     north  core clock, 1105.92 MHz
``core_rst_n``        in     north  core reset, active low, asynchronous
``tone_valid[3:0]``   in     west   tone valid of lanes 0 to 3
``tone_data[95:0]``   in     west   tones, 24 bits a lane (lane ``i`` at ``24i``)
``tone_tag[47:0]``    in     west   tags, 12 bits a lane (lane ``i`` at ``12i``)
``est_valid[3:0]``    out    east   estimate valid of lanes 0 to 3
``est_data[111:0]``   out    east   estimates, 28 bits a lane (lane ``i`` at ``28i``)
``est_tag[63:0]``     out    east   estimate tags, 16 bits a lane
``reg_clk``           in     north  register clock, 61.44 MHz, asynchronous
``reg_rst_n``         in     north  register-port reset, active low, asynchronous
``reg_req``           in     north  transfer request
``reg_we``            in     north  1 for a write
``reg_addr[15:0]``    in     north  byte address; bits [1:0] are ignored
``reg_wdata[31:0]``   in     north  write data
``reg_ack``           out    north  transfer acknowledge
``reg_rdata[31:0]``   out    north  read data, valid while ``reg_ack`` is high
``scan_en``           in     north  scan shift enable
``scan_mode``         in     north  scan test mode
``scan_in[20:0]``     in     north  scan chain inputs
``scan_out[20:0]``    out    north  scan chain outputs
====================  =====  =====  ==============================================

Scan chains 0 to 15 are those of the partitions (chain ``4i + c`` is chain
``c`` of ``u_part<i>``), chains 16 to 19 are the top's in ``core_clk`` and chain
20 is the top's in ``reg_clk``.

The port budgets are 360 ps of input delay on the tone lanes, 450 ps of output
delay on the estimate lanes and 7.3 ns on the register port, all against the
mean arrival of the clock at the registers.

Partition ports
---------------

Every partition port is registered at the partition boundary, so each has
0.55 ns outside the partition.

==========================  =====  ============================================
port                        dir    description
==========================  =====  ============================================
``core_clk``                in     core clock
``core_rst_n``              in     core reset from the top, synchronous, low
``tone_valid``              in     this lane's tone valid
``tone_data[23:0]``         in     this lane's tone
``tone_tag[11:0]``          in     this lane's tag
``hop_valid``               in     lane 0's tone valid
``hop_first``               in     lane 0's first flag
``hop_last``                in     lane 0's last flag
``hop_stream[4:0]``         in     lane 0's stream
``hop_part[1:0]``           in     lane 0's part
``hop_symbol[2:0]``         in     lane 0's symbol
``hop_ref_valid``           in     a reference bank is valid for this tone
``ref_data[15:0]``          in     reference of the tone on the lane
``coef_data[31:0]``         in     taps of both classes for a readback tone
``cfg_shift[2:0]``          in     combine shift ``m``
``cfg_snr_class[31:0]``     in     SNR class of each stream
``est_valid``               out    estimate valid
``est_data[27:0]``          out    estimate
``est_tag[15:0]``           out    estimate tag
``stat_lane_drops[15:0]``   out    lane-drop counter (see LANE_DROPS_p)
``stat_left_out[15:0]``     out    hops left out of combining
``scan_en``                 in     scan shift enable
``scan_mode``               in     scan test mode
``scan_in[3:0]``            in     scan chain inputs
``scan_out[3:0]``           out    scan chain outputs
==========================  =====  ============================================

``coef_data`` is ``2 x WIENER_WINDOWS x 16`` bits wide (32 at the built
``W = 1``). The top presents the ``hop_*`` fields, the lane's tone and tag
and its reference in the same cycle. It presents the taps of readback tone
``k`` of a well-formed hop ``READBACK_DELAY + k`` cycles after the cycle in
which that hop's last tone is presented on ``hop_*`` (``READBACK_DELAY`` is
in ``sce_pkg``). Counters saturate at 65,535 and clear at a core reset.

Lane protocol
-------------

A lane carries one tone in each cycle in which its ``tone_valid`` is high,
with no backpressure. The four lanes must carry the same valid and tag in
every cycle. A hop is 408 valid tones from a tone with the first flag to a
tone with the last flag, with any number of idle cycles inside and between
hops. The tag formats, the hop rules and what becomes of malformed hops are
given in the specification (Traffic).

Estimates leave on each lane as 17 valid cycles a hop, groups 0 to 16 in
order and 24 cycles apart, the last with the last flag. Lane ``i`` carries
partition ``i``'s estimates, and all four lanes leave in the same cycle for
the same hop. A lane whose partition dropped or left out the hop stays low in
those cycles.

Register port
-------------

The port is a four-phase request and acknowledge on ``reg_clk``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid, and hold all
of them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high. You then lower ``reg_req``, and ``reg_ack`` falls after it; raise the
next request only once ``reg_ack`` is low. A transfer takes about eight
``reg_clk`` cycles.

The ``reg_clk`` side owns the handshake. It registers the address and data,
passes the request into the core through a two-stage synchroniser, takes the
core's done signal back through another, captures the read data into its own
register and holds ``reg_ack`` until ``reg_req`` falls. Address and data are
held while the request crosses, so they cross as qualified data. A
core-in-reset status is synchronised into ``reg_clk``.

Every transfer is acknowledged, including those to unused addresses (reads
give 0, writes are ignored).

Register map
------------

Addresses are byte addresses of 32-bit registers. ``W`` is
``WIENER_WINDOWS``. Bits not listed read 0 and ignore writes.

===============  ============  ======  =========================================
address          name          access  contents
===============  ============  ======  =========================================
0x0000           ID            RO      ``0x5CE0_0000 + 256 x W + 1``
0x0004           CONTROL       RW      [2:0] combine shift ``m``, reset 3
0x0008           STATUS        RO/W1C  see below
0x000C           COMMIT        WO      write 1 to bit 0 to commit the idle bank;
                                       reads 0
0x0010           MALFORMED     RO      [15:0] malformed hops on lane 0,
                                       saturating at 65,535
0x0020 + 4p      SNR_CLASS_p   RW      bit ``s``: class of stream ``s`` of
                                       partition ``p``; no reset
0x0040 + 4p      LANE_DROPS_p  RO      [15:0] partition ``p``'s lane-drop
                                       counter, saturating (see below)
0x0050 + 4p      LEFT_OUT_p    RO      [15:0] partition ``p``'s left-out
                                       counter, saturating
0x1000-0x1CBF    REF_WINDOW    WO      references of the idle bank
0x2000 + 4i      TAP0_i        RW      [15:0] tap ``i`` of class 0, no reset
0x2400 + 4i      TAP1_i        RW      [15:0] tap ``i`` of class 1, no reset
===============  ============  ======  =========================================

``i`` runs from 0 to ``48W + 23``. STATUS holds:

=====  ================  ======  ===============================================
bit    name              access  meaning
=====  ================  ======  ===============================================
0      BANK_VALID        RO      the active bank is valid
1      ACTIVE_BANK       RO      the bank read by the sequencer
2      COMMIT_PENDING    RO      a commit waits for the next slot start
4      LATE              W1C     a slot started with no commit pending
5      WINDOW_DROPPED    W1C     a window write was discarded (commit pending)
11:9   LANE_MISMATCH     W1C     bit ``8 + l``: lane ``l``'s valid differed
                                 from lane 0's, or its tag while lane 0's valid
                                 was high, in any cycle
=====  ================  ======  ===============================================

LANE_DROPS_p counts only a hop that would otherwise be read back: a hop that
is well formed and had a valid bank at its first tone. A lane difference
inside a malformed hop, a hop ended by a first flag, or a hop with no valid
bank sets the lane's LANE_MISMATCH bit and counts nothing.

The reference window holds 204 words of 128 bits, 16 bytes each. A write to
quarter ``q = addr[3:2]`` of word ``addr[11:4]`` places its data in bits
``32q`` upwards of a staging register; the write of quarter 3 writes the
staging register, with its own data, to that word of the idle bank. Write the
four quarters of a word in order 0 to 3. Reads of the window give 0. The
staging register has no reset, so after a core reset write all four quarters
of a word again.

Where requests meet
-------------------

Commit and window writes
  A commit sets COMMIT_PENDING. At the next slot start the sequencer swaps
  the banks and clears it. While it is set, window writes are acknowledged
  and discarded, and set WINDOW_DROPPED, so the bank that is about to become
  active never changes under the host. A window write that reaches the core
  in the same cycle as the commit is discarded. A second commit while one is
  pending has no further effect.

Commit and slot start
  A commit that reaches the core in the cycle of a slot start takes effect at
  the following slot start, and LATE is set by the first.

Tap and class writes during traffic
  A tap or class written while hops are read back takes effect from the next
  core cycle. The tones of a hop that were read back before use the old
  value, the rest the new one. Write taps and classes between slots to keep
  every hop consistent.

CONTROL during traffic
  ``m`` is read at each group's combine, so a change in mid-slot applies
  from the next group on.

A lane that disagrees with lane 0
  Its LANE_MISMATCH bit is set. A difference inside a hop drops the hop in
  that lane's partition only, and LANE_DROPS_p counts it as given under the
  register map; a difference outside a hop drops nothing. The other lanes
  are served as usual.

Malformed hops
  Dropped in every partition and counted once in MALFORMED (see the
  specification's hop rules). The hops before and after it are served.

Transfers and resets
~~~~~~~~~~~~~~~~~~~~

The core is *in reset* from ``core_rst_n`` falling until 64 cycles after its
synchronised release. The ``reg_clk`` side sees that state through its
synchroniser, two ``reg_clk`` cycles late.

Request during a core reset
  The port accepts no transfer while it sees the core in reset. A request
  made then waits, without ``reg_ack``, and is served once the port sees the
  core out of reset.

Request just before a core reset
  The port takes ``reg_req`` through two registers and accepts a request at
  the third rising edge of ``reg_clk`` after it rises, if it then sees the
  core out of reset; otherwise the request waits as above. A request raised
  within three ``reg_clk`` cycles of the port seeing the core in reset may
  therefore wait and be served after the reset, or be accepted and then
  either be served before the reset or be ended with ``reg_rdata`` of 0.

Core reset during a transfer
  If the port sees the core in reset before it has seen the core's done, it
  ends the transfer itself: ``reg_ack`` rises with ``reg_rdata`` of 0 and is
  held until ``reg_req`` falls. A write so cut may or may not have been
  performed before the reset. The core never serves a transfer twice: after a
  core reset it serves only a request that rises again.

Register-port reset
  ``reg_rst_n`` ends any transfer. It passes a two-stage synchroniser, so
  ``reg_ack`` falls at the third rising edge of ``reg_clk`` after
  ``reg_rst_n`` falls (within 48.8 ns). A write that the core had already
  taken is kept. After the reset the port waits for ``reg_req`` to be low
  before it accepts a request, so that a request held through the reset is
  not served twice; a request raised in the first cycle after the reset ends
  is served.

Access in the first cycle after a reset
  After a core reset, a request raised in the first ``reg_clk`` cycle after
  ``core_rst_n`` rises waits until the port sees the core out of reset, then
  is served; a read of STATUS then shows no valid bank. After a port reset,
  see above.
