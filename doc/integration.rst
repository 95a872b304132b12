Sounding channel estimator: integration notes
=============================================

The sounding channel estimator is delivered as one hard block, ``sce_top``,
in ASAP7. It holds four hardened partitions (``sce_part``) and the shared
logic of the top, and uses metal up to M9. Tones enter on the west edge and
estimates leave on the east edge. The register port, scan, the clocks and the
core reset are on the north edge, and the south edge has no pins. This page
gives what you need to place the block in a chip. The function is in the
specification, and the ports, the register map and the handshakes are in the
interface description.

The block is placed but not yet routed, and it is not signed off. The figures
below come from the last placement of each level, and the last section lists
what is still missing.

Views
-----

``make`` builds each level into ``build/<level>/``. A view marked as an
estimate is timed with ideal clocks and with parasitics estimated from
placement.

=========================  =========  =========================================================
view                       level      where ``make`` writes it
=========================  =========  =========================================================
synthesised netlist        both       ``build/<level>/1_2_yosys.v``
placed netlist             both       ``build/<level>/reports/placed.v``
placed database            both       ``build/<level>/3_place.odb``
LEF abstract               sce_part   ``build/sce_part/views/sce_part.lef``
Liberty, ss, tt and ff     sce_part   ``build/sce_part/views/sce_part_<corner>.lib`` (estimate)
constraints                both       ``constraints/<level>.func.sdc`` and ``<level>.shift.sdc``
layout picture             both       ``build/<level>/reports/layout.png`` (``make pictures``)
LEF and Liberty of the     sce_top    not written yet
block
GDS                        both       not written yet
SPEF                       both       not written yet
=========================  =========  =========================================================

The constraint files are the hand-off constraints when they are read with
``SCE_SDC_USE`` unset, which is the default. The flow reads them with
``SCE_SDC_USE=flow`` and the partition's views with ``SCE_SDC_USE=views``,
which leave ``scan_en`` free for hold repair and leave the clock ports
undriven for the timing models.

Pins
----

Every signal pin is 0.024 um wide and 0.48 um deep, on M4 along the west and
east edges and on M5 along the north edge. Pins are at least ten tracks
(0.48 um) apart, and pins on the north edge keep clear of the M5 supply
straps. flow/sce_top/pins.tcl fixes the order below. The positions follow the
die, so they move until the outline is frozen, while the order stays.

=====  =====  ==================================================================  ===================
edge   pins   order                                                               position
=====  =====  ==================================================================  ===================
west   148    centred on the row channel, lanes 0 to 3 from north to south. Lane  y = 173.20 to
              ``i`` has ``tone_valid[i]``, then ``tone_tag`` bits ``12i + 11``    102.64 um
              down to ``12i``, then ``tone_data`` bits ``24i + 23`` down to
              ``24i``.
east   180    centred on the row channel, lanes 0 to 3 from north to south. Lane  y = 180.88 to
              ``i`` has ``est_valid[i]``, then ``est_tag`` bits ``16i + 15``      94.96 um
              down to ``16i``, then ``est_data`` bits ``28i + 27`` down to
              ``28i``.
north  129    from the west end: ``reg_clk``, ``reg_rst_n``, ``reg_req``,         x = 1.98 to
              ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,               71.24 um
              ``reg_rdata`` (each bus from bit 0), then ``scan_en``,
              ``scan_mode``, ``scan_in[0]`` to ``[20]``, ``scan_out[0]`` to
              ``[20]``
north  2      ``core_rst_n``, then ``core_clk``, above the column channel         x = 297.66 and
                                                                                  298.14 um
=====  =====  ==================================================================  ===================

The positions are those of the top's floorplan, on a die of 558.20 x 279.45 um,
measured from its south-west corner. Lane ``i`` of the tones feeds partition
``u_part<i>``, and lane ``i`` of the estimates comes from it.

Clocks
------

=============  ======================  ===============  ==========================
clock          functional mode         scan shift mode  ports timed by it
=============  ======================  ===============  ==========================
``core_clk``   1105.92 MHz (904.2 ps)  100 MHz          the lanes, scan bits 0 to
                                                        19
``reg_clk``    61.44 MHz (16.276 ns)   100 MHz          the register port, scan
                                                        bit 20
=============  ======================  ===============  ==========================

``reg_clk`` is asynchronous to ``core_clk``, and the two need no phase
relation. They meet only in the register port's
synchronisers and in the data that those qualify. ``core_clk`` drives both
levels' trees from its pin above the column channel, and ``reg_clk`` drives
only the register port's ``reg_clk`` side at the north-west corner. The
block's clock trees are not built yet, so its clock insertion delay is not
known. Because the port budgets count from the mean arrival of the clock at
the block's registers, your chip-level timing must add that insertion delay
once it is known.

Resets and the register port
----------------------------

Both resets are active low and asynchronous at the pins, and each is
synchronised in the block. You can assert and release them in any order and
at any time. A register-port reset leaves the core running, and
during a core reset the register port holds any request until the core is out
of reset. After a core reset the block ignores the lanes for a short time,
drops every hop until the host commits a reference bank, and starts combining
again at the first symbol-0 hop after its clear sweep. The specification (Resets) gives the cycle counts. The Wiener
taps and the SNR classes have no reset, so the host must write them after
power-up.

The register port is a four-phase request and acknowledge on ``reg_clk``.
Hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` until
``reg_ack`` rises, then lower ``reg_req`` and wait for ``reg_ack`` to fall.
The interface description (Register port, and Transfers and resets) states
what a reset of either domain does to a transfer.

In a typical bring-up you release both resets, write the taps and the SNR
classes, fill the idle reference bank, commit it and start the lanes.
Hops are dropped until the committed bank becomes active at a slot start
(specification, Reference banks).

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, which lie north to south as pairs of 1.6 um straps every 25 um, over
an M8 mesh of the same pitch. Signals use M2 to M7, and M8 and M9 carry only
the supply over the whole die. No layer is left free for chip wiring across
the block.

Feed the block from bumps over it. The block's grid is analysed with bumps
50 um apart or closer on each rail, each pad over an M9 strap of its rail, and
with the ground array offset from the supply array by half a pitch both ways
(specification, Power grid and IR drop). Its static drop, from the bumps to
any cell, is within 2.5% of the supply. Any drop ahead of the bumps is the
chip's.

Scan
----

Every flip-flop is a scan flip-flop. The block has 21 chains, each in one
clock domain:

==========================  =====================================  ============
``scan_in`` / ``scan_out``  chain                                  clock
==========================  =====================================  ============
bit ``4i + c``, i = 0 to 3  chain ``c`` (0 to 3) of ``u_part<i>``  ``core_clk``
bits 16 to 19               the top's ``core_clk`` chains          ``core_clk``
bit 20                      the top's ``reg_clk`` chain            ``reg_clk``
==========================  =====================================  ============

To shift, hold ``scan_mode`` and ``scan_en`` high and run both clocks at
100 MHz. ``scan_mode`` also routes the reset pins past their synchronisers,
so the tester controls every reset. In functional mode hold both low.

The chains are not stitched yet, so their lengths are not known. A partition
has 4,532 flip-flops and the top 6,116, in the last placement of each level.

Port budgets
------------

The block assumes the following of its surroundings. Delays are outside the
block and count from the mean arrival of the clock at its registers. The
figures are the specification's (Timing plan).

======================================================  ========  ===============
ports                                                   mode      budget
======================================================  ========  ===============
``tone_*``                                              func      360 ps input
``est_*``                                               func      450 ps output
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``    func      7.3 ns input
``reg_ack``, ``reg_rdata``                              func      7.3 ns output
``scan_in``, ``core_rst_n``, ``reg_rst_n``              shift     4 ns input
``scan_out``                                            shift     4 ns output
every input                                             both      driven by
                                                                  ``BUFx4_ASAP7_75t_R``
every output                                            both      5 fF load
======================================================  ========  ===============

In functional mode the reset pins are asynchronous, and the block bounds each
to its synchroniser by one ``core_clk`` period.

What is not delivered yet
-------------------------

The flow runs through detailed placement (``make`` stages rtl, synth,
floorplan, global_place, place and place_report) and writes the partition's
views from its placed database. The following is missing:

===================================  ==============================================
item                                 state
===================================  ==============================================
clock trees, early SRAM branches     not built (timing uses ideal clocks)
scan chains                          not stitched (the scan flip-flops are in
                                     place with their scan inputs tied low)
routing, GDS, SPEF                   not in the flow. The routed databases that
                                     sign-off reads do not exist.
LEF and Liberty of ``sce_top``       not written
partition views after routing        not written (the present views are
                                     estimates)
timing                               not closed. After placement the partition's
                                     worst setup slack at the slow corner is
                                     -173.0 ps (TNS -40,872.9 ps). The top's is
                                     +12.4 ps, an estimate, since it times the
                                     partitions by their placed views.
power and IR drop                    not computed
outline                              not frozen. It grows with the netlist,
                                     which is about twice its planned size.
sign-off                             not run on a routed database. The block is
                                     not signed off.
===================================  ==============================================
