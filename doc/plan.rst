Sounding channel estimator: specification
=========================================

The sounding channel estimator (SCE) turns the uplink sounding tones of 64
antennas on two 100 MHz carriers into one combined channel estimate per
four-PRB group, for the weight engine of the radio unit. It serves 128
antenna-carrier streams. It is built in ASAP7 at 1105.92 MHz (904.2 ps) as four
identical hardened partitions (``sce_part``, instances ``u_part0`` to
``u_part3``) under a top (``sce_top``) that holds the shared tables, the hop
and slot sequencer and the register port.

This page is the specification. The ports, the register map and the outcome
of every conflict at the ports are in *Sounding channel estimator:
interface*, and the review of this plan is kept in *Design review*.

Traffic
-------

The sounded band is 272 PRBs. Comb-2 sounding gives 1632 tones a stream and
symbol, and the output grid has 68 groups of four PRBs, 24 tones each. The band
is split into four bandwidth parts of 408 tones (17 groups). A *hop* is one
stream's 408 tones of one part in one symbol, in ascending tone order. In each
of the eight sounding symbols of a slot every stream delivers four hops, one a
part, in that symbol's hopping order, so parts do not arrive in frequency
order. Each hop carries its own common phase.

Lane ``i`` feeds partition ``i``, which serves the 32 streams of antenna group
``i``. The four lanes move in lockstep: in every valid cycle all four carry the
same tone of the same stream, part and symbol, for four antenna groups. Within
a symbol the streams follow one another. A slot (0.5 ms, 552,960 cycles) holds
32 streams x 8 symbols x 4 parts = 1024 hops on each lane, which is 75.6% of a
lane's capacity of one tone a cycle. There is no backpressure.

Tone and tag formats
~~~~~~~~~~~~~~~~~~~~

A tone is 24 bits: ``I = tone[23:12]`` and ``Q = tone[11:0]``, both two's
complement. Its 12-bit tag is:

========  =======  ============================================
bits      field    meaning
========  =======  ============================================
[11:7]    stream   stream of the lane's antenna group, 0 to 31
[6:5]     part     bandwidth part, 0 to 3
[4:2]     symbol   sounding symbol, 0 to 7
[1]       first    first tone of the hop
[0]       last     last tone of the hop
========  =======  ============================================

An estimate is 28 bits: ``I = est[27:14]`` and ``Q = est[13:0]``, both two's
complement. Its 16-bit tag is:

========  =======  ============================================
bits      field    meaning
========  =======  ============================================
[15:11]   stream   stream, 0 to 31
[10:4]    group    group of the band, ``17 x part + g``, 0 to 67
[3:1]     symbol   symbol of the hop
[0]       last     last estimate of the hop (g = 16)
========  =======  ============================================

Hops, slots and drops
~~~~~~~~~~~~~~~~~~~~~

Only lane 0's valid and tag define hops. A hop opens at a valid tone with the
first flag and closes at a valid tone with the last flag (which may be the
same tone). Its stream, part and symbol are those of its first tone. It is
*well formed* when it holds exactly 408 valid tones, first to last; valid may
drop inside a hop, and a hop may follow the previous one with no idle cycle.
Every other hop is *malformed*: it is dropped with no readback, combine,
output or change of the hop buffer's ping-pong state, and counted once in the
malformed counter. The cases are:

- a hop closes with fewer or more than 408 tones;
- a first flag arrives while a hop is open: the open hop is malformed and a
  new hop opens;
- a last flag arrives while no hop is open.

Valid tones outside a hop are ignored and not counted.

A *slot start* is the first tone of a hop (well formed or not) whose symbol is
lower than the symbol of the hop that opened before it on lane 0. In normal
traffic that is the step from symbol 7 to symbol 0. The first hop after a
core reset is never a slot start, because no hop opened before it.

The top sends lane 0's valid, flags, stream, part and symbol to every
partition as the one hop control (``hop_*``). A partition takes only the
samples from its own lane. In every cycle of an open hop it compares its
lane's valid with lane 0's, and its whole tag with lane 0's where lane 0's
valid is high, and drops the hop on any difference (a *lane drop*: no
readback, combine or output in that partition, and its lane-drop counter
counts one if the hop is well formed and had a valid bank at its first
tone). The other partitions are not affected. A difference outside a hop
drops nothing.

A hop is also dropped, in every partition and without being counted, when no
reference bank was valid at its first tone (see `Reference banks`_).

Partition pipeline
------------------

Each partition processes the hops of its lane through the units below, at one
tone a cycle. All widths are two's complement unless stated. ``>>`` is an
arithmetic shift to the right (rounding towards minus infinity), and
``sat_N(x)`` clips ``x`` to the range of an N-bit signed number.

========================  =====================================================
unit                      work
========================  =====================================================
``sce_ls``                least-squares estimate of each tone
``sce_slope``             adjacent-tone correlation over the hop, slope angle
``sce_hop_buffer``        ping-pong buffer of the hop's estimates (one SRAM)
``sce_derotate``          phase accumulator and rotation of each tone read back
``sce_wiener``            Wiener interpolation onto the group grid
``sce_phase``             phase step of the hop against its reference
``sce_combine``           slot sum, running average and combined estimate
``sce_part_ctrl``         hop schedule, lane check, flags, store access, counters
========================  =====================================================

Least-squares estimate
~~~~~~~~~~~~~~~~~~~~~~

Each tone ``Y`` (12-bit I and Q) is multiplied by the conjugate of its
reference ``X`` (8-bit I and Q, sent by the top with the tone):

.. code-block:: text

   H_I = (Y_I*X_I + Y_Q*X_Q + 16) >> 5
   H_Q = (Y_Q*X_I - Y_I*X_Q + 16) >> 5

``H`` is 16 bits; its range is at most ``+-2^14``, so no saturation is needed.
Tone ``k`` of the hop (0 to 407, in arrival order) gives ``H(k)``.

Slope
~~~~~

The correlation uses ``Hc(k) = H(k) >> 6`` (10 bits):

.. code-block:: text

   R_I = sum over k = 1..407 of  Hc_I(k)*Hc_I(k-1) + Hc_Q(k)*Hc_Q(k-1)
   R_Q = sum over k = 1..407 of  Hc_Q(k)*Hc_I(k-1) - Hc_I(k)*Hc_Q(k-1)

Both sums fit in 30 bits. At the hop's last tone the slope is
``slope = vector(R_I, R_Q)``, the angle of ``R`` (see `CORDIC`_), which is the
phase advance from one tone to the next.

Hop buffer
~~~~~~~~~~

``H(k)`` is written to one 256 x 128 SRAM, four tones a word: tone ``k`` goes
to word ``128 x half + k / 4``, bits ``32 x (k mod 4)`` upwards, with
``H_I`` in the upper 16 bits of its 32. A hop needs 102 words of its half's
128. The half toggles after each hop that is read back; a dropped hop does not
toggle it, so the next hop overwrites its words. Tones after the 408th of an
open hop are not written.

The readback of a hop starts a fixed number of cycles after its last tone,
once the slope is known, and then reads one tone a cycle without a break. The
single port carries one write and one read every four cycles. Reads have
priority, and a full word waits in the write register, so the readback
schedule never moves. Ownership is per word: with no gap between hops, hop
``k + 2`` writes its first words into the half that hop ``k`` is still reading,
about 380 cycles after those words were read.

Derotation
~~~~~~~~~~

The slope is removed around the hop's centre, tone 204. The phase accumulator
starts at ``a(0) = (204 x slope) mod 2^16`` and steps ``a(k+1) = (a(k) -
slope) mod 2^16``. Tone ``k`` read back is rotated:
``D(k) = rotate(H(k), a(k))`` with 16-bit output.

Wiener interpolation
~~~~~~~~~~~~~~~~~~~~

``W`` is ``WIENER_WINDOWS`` (1 to 3, set to 1). The window of group ``g`` (0 to
16 within the part) covers tones ``24g - 12(W-1)`` to ``24g + 23 + 12(W-1)``,
clipped to 0 to 407, so each tone feeds ``W`` windows except near the part's
edges. Window ``g`` uses tap set and first tap index:

==============  ===============  ===================================
window          tap set          tap index of tone ``k``
==============  ===============  ===================================
``g = 0``       first edge       ``k``
``1..15``       interior         ``k - 24g + 12(W-1)``
``g = 16``      last edge        ``k - 384 + 12(W-1)``
==============  ===============  ===================================

A class holds ``48W + 24`` taps (72 at ``W = 1``): interior taps at indices
``0`` to ``24W - 1``, first-edge taps from ``24W`` (``12W + 12`` of them) and
last-edge taps after those. Taps are 16-bit signed (``1.0 = 32768``). Each
stream is of SNR class 0 or 1 (a register bit for each stream of each
partition), and its windows use that class's taps.

.. code-block:: text

   acc_I(g) = sum over the window's tones of  tap * D_I(k)
   acc_Q(g) = sum over the window's tones of  tap * D_Q(k)
   V(g)     = sat_14((acc + 2^16) >> 17)        for I and Q

Groups leave the unit on a fixed grid, 24 cycles apart: group ``g`` leaves a
fixed number of cycles after readback tone ``24g + 23 + 12(W-1)``. Group 16,
whose clipped window ends earlier (tone 407), waits for its place on the
grid. With no gap between hops the grid runs on from one hop to the next, so
every later unit sees at most one group in 24 cycles.

The top sends, with readback tone ``k`` of every hop, the taps of both classes
for the windows that tone feeds: slot ``w`` (0 to ``W - 1``) of a class carries
the tap of the window ``g`` that contains ``k`` with ``g mod W = w``, or 0
where there is none. ``coef_data[16 x (W x class + w) +: 16]`` holds it.

Phase step
~~~~~~~~~~

The hop's estimates ``V(0)`` to ``V(16)`` carry the hop's own common phase.
The phase unit measures the step on group 0 against a *reference* ``F`` from
the average store (see `Phase reference`_):

.. code-block:: text

   P_I   = V_I(0)*F_I + V_Q(0)*F_Q
   P_Q   = V_Q(0)*F_I - V_I(0)*F_Q
   theta = vector(P_I, P_Q)
   E(g)  = rotate(V(g), (-theta) mod 2^16)    with 14-bit output, g = 0..16

A hop that takes no rotation (the anchor below) passes ``E(g) = V(g)``
unchanged. Every group takes the same fixed delay through the unit.

Combining
~~~~~~~~~

The average store holds, for each stream ``s`` and group ``G`` of the band, a
running average ``A`` (15-bit I and Q, one fraction bit: ``A = 2`` is 1.0) and
a slot sum ``S`` (17-bit I and Q of 14-bit estimates). Each stream and part has
an *aligned* flag, a hop count ``n`` (0 to 8) and a *pending* flag in
flip-flops.

The mean of ``n`` summed estimates, in the average's units, uses a reciprocal
table ``R(n) = round(2^17 / n)`` (131072, 65536, 43691, 32768, 26214, 21845,
18725, 16384):

.. code-block:: text

   mean(S, n)   = sat_15((S * R(n) + 2^15) >> 16)
   blend(A, M)  = sat_15(A + ((M - A + 2^(m-1)) >> m))    for m > 0
   blend(A, M)  = M                                       for m = 0

``m`` (0 to 7) is the combine shift of the CONTROL register, so a part's
running average follows ``A <- A + 2^-m (S/n - A)`` once a slot.

Each hop is decided once, as its group 0 reaches the phase unit. For stream
``s`` and part ``p``, with flags ``aligned``, ``n`` and ``pending`` before the
hop:

1. If the hop is the first one accepted after a slot start, every stream and
   part with ``n > 0`` becomes pending first.
2. The hop *folds* if pending: the previous slot is closed into the running
   average (below), and its count starts again from 0.
3. The hop is *left out* if it has no reference (see `Phase reference`_), or
   if it does not fold and ``n = 8`` already. A left-out hop gives no estimate,
   changes no flag and counts one in the left-out counter. Combining is armed
   at the first symbol-0 hop that opens after the clear sweep, even if that
   hop is later dropped; hops before it are left out without being counted.
4. A hop that is not left out sets ``n`` to ``n' = (fold ? 0 : n) + 1``,
   clears pending, and sets aligned if it folds.

For each group ``G = 17p + g`` of a hop that is not left out, the combine unit
reads the word, computes and writes back:

.. code-block:: text

   A1 = fold ? (aligned ? blend(A, mean(S, n)) : mean(S, n)) : A
   S1 = (n' = 1) ? E(g) : S + E(g)
   M  = mean(S1, n')
   C  = (aligned or fold) ? blend(A1, M) : M
   est = sat_14((C + 1) >> 1)

and writes ``A1`` and ``S1``. An unaligned part therefore sends the plain slot
mean ``S/n``. The estimate leaves on the partition's ``est_*`` port with the
tag of `Tone and tag formats`_.

Phase reference
~~~~~~~~~~~~~~~

The reference ``F`` of a hop of stream ``s`` and part ``p`` is read from the
store with the flags before the hop (and after step 1 above):

==========  ===========================================  ====================
part        condition                                    reference ``F``
==========  ===========================================  ====================
0           aligned                                      ``A(s, 0)``
0           not aligned, ``n > 0``                       ``S(s, 0)``
0           not aligned, ``n = 0``                       none: the anchor,
                                                         with no rotation
1 to 3      part ``p - 1`` aligned                       ``A(s, 17p - 1)``
1 to 3      part ``p - 1`` not aligned, its ``n > 0``    ``S(s, 17p - 1)``
1 to 3      otherwise                                    none: left out
==========  ===========================================  ====================

Part 0 is the anchor of the stream's phase. Parts 1 to 3 always follow the
last group of their lower neighbour, aligned or not, so that a phase that
drifts across the band is followed at every part's edge. The reference is
the stored value as it stands when the hop is decided, with one exception:
where the hop combined just before it in the partition is of the same stream
and of part ``p - 1``, that hop is not seen. The row of the table is chosen
with part ``p - 1``'s flags from before that hop, and the reference is the
value of group ``17p - 1`` from before it, because its last group may still
be on its way to the store. A pending fold of the reference's own part is
not applied to it first.

Reference banks
~~~~~~~~~~~~~~~

The top holds 1632 references of 16 bits (``X_I = ref[15:8]``,
``X_Q = ref[7:0]``) in each of two 256 x 128 SRAM banks, eight a word: the
reference of tone ``k`` of part ``p`` is in word ``51p + k / 8``, bits
``16 x (k mod 8)`` upwards. One bank is *active* and read by the sequencer;
the host writes the other through the register port and commits it. At a slot
start the sequencer swaps the banks if a commit is pending, marks the new
active bank valid and clears the commit; without a pending commit it keeps the
active bank and sets the sticky *late* flag. The swap applies from the slot
start's first tone on.

Clear sweep
~~~~~~~~~~~

After a core reset each partition writes zero to all 256 words of its five
average-store SRAMs at once (256 cycles) and clears its flags. Combining is
armed at the first symbol-0 hop whose first tone reaches the partition after
the sweep.

Memories
--------

All 26 macros are ``fakeram_256x128`` behind the wrapper ``sce_sram_256x128``.
Their Liberty is typical-only, so sign-off derates them by 10% and their
figures are estimates.

===============  ======  ====================================  ===============
memory           count   contents                              use
===============  ======  ====================================  ===============
hop buffer       1/part  two halves of 128 words               102 words a hop
average store    5/part  2176 entries of 64 bits, two a word   1088 of 1280
reference bank   2 top   1632 references of 16 bits, 8 a word  204 of 256
===============  ======  ====================================  ===============

An average-store entry holds ``A_I`` (bits [63:49]), ``A_Q`` ([48:34]),
``S_I`` ([33:17]) and ``S_Q`` ([16:0]). Entry ``(s, G)`` is in word
``w = 68 x (s mod 16) + G``, in the lower 64 bits for ``s < 16`` and the
upper 64 for ``s >= 16``; the SRAM is ``w[10:8]`` and the address ``w[7:0]``.
The two entries of a word are streams that are never in flight together,
because the SRAM has no write mask and every write rewrites both.

SRAM outputs are registered before any arithmetic, because the read takes
240 ps of the period at the slow corner after derating.

CORDIC
------

Angles are 16-bit binary fractions of a turn (``2^16`` is 360 degrees). Both
CORDIC forms use 14 iterations with the table ``T(i) = round(2^16 x atan(2^-i)
/ 2 pi)``, ``i = 0..13``: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20,
10, 5, 3, 1.

``vector(x, y)`` gives the angle of ``x + jy``:

.. code-block:: text

   z = 0
   if x < 0:  x, y, z = -x, -y, 32768
   for i in 0..13:
       if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + T(i)
       else:       x, y, z = x - (y >> i), y + (x >> i), z - T(i)
   return z mod 2^16

``rotate(x, y, a)`` turns ``x + jy`` by the angle ``a`` and returns N-bit
results (N = 16 in the derotator, 14 in the phase unit):

.. code-block:: text

   if 16384 <= a < 49152:  x, y, a = -x, -y, (a - 32768) mod 2^16
   z = a as a signed 16-bit number
   for i in 0..13:
       if z >= 0:  x, y, z = x - (y >> i), y + (x >> i), z - T(i)
       else:       x, y, z = x + (y >> i), y - (x >> i), z + T(i)
   return sat_N((x * 39797 + 2^15) >> 16), sat_N((y * 39797 + 2^15) >> 16)

39797 is ``round(2^16 / K)`` for the CORDIC gain ``K = 1.64676``. The
iterations keep two bits more than the input; that is enough for the gain.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each is synchronised in the top (two stages). All flip-flops have synchronous
resets, because ASAP7 has no scan flip-flop with an asynchronous one.

A reset therefore acts only when its own clock samples it. Each reset must
stay low for at least two rising edges of its own clock (``core_clk`` for
``core_rst_n``, ``reg_clk`` for ``reg_rst_n``), and both clocks must run at
their rated frequencies while either reset is low and until the 64-cycle
stretch of a core reset ends, since the register port sees a core reset
only through ``reg_clk``. The order of the two resets is free.

A core reset is stretched to at least 64 cycles of ``core_clk`` after the
synchroniser, so that the register port always sees it. It then reaches every
partition through pipeline stages of equal depth, so all four leave reset in
the same cycle. It clears the sequencer, the bank state (no bank valid, bank 0
active, no commit pending), the flags, the counters, the status bits and the
control register, and starts the clear sweep. It keeps the Wiener taps, the
SNR classes and the SRAM contents, which the host writes. Hops are dropped
until the first commit after the reset, and combining restarts at the first
symbol-0 hop after the sweep.

Counted in cycles of ``core_clk`` from the first rising edge at which
``core_rst_n`` is high again at the pin:

- the core ignores the lanes until a cycle between 64 and 100, so a hop that
  was open when the reset came is seen only by its tail (and a last flag with
  no open hop counts as malformed);
- a symbol-0 hop whose first tone reaches the west pins at cycle 450 or later
  arms combining; one that starts earlier may or may not arm it.

A register-port reset resets only the port logic in the ``reg_clk`` domain.
The core keeps running and combining.

What the port does when a reset of either domain meets a transfer is given in
the interface description.

Latency
-------

The latency runs from the cycle in which a hop's last tone is on the west
pins to the cycle in which its first estimate is on the east pins, and is the
same for every hop. The limit is 128 cycles. At the built ``W = 1`` it is 114
cycles:

=================================================================================  ======
step                                                                               cycles
=================================================================================  ======
top input register, reference alignment, channel stage, partition input register       6
LS product, slope product, last sum and its pending carry                              5
slope CORDIC (load and 14 iterations, one a cycle)                                    15
phase accumulator load, rotation of tone 0 (14 iterations, gain in two stages)        17
first window complete (tones 1 to 23)                                                 23
Wiener tail and rounding                                                               3
phase step product (6), CORDIC (15), rotation (14) and gain (2)                       37
combine arithmetic, partition output register                                          6
channel stage, east output register                                                    2
total (limit 128)                                                                    114
=================================================================================  ======

The first read of the hop buffer and its SRAM access overlap the slope CORDIC.
Each window adds 12 tones to the first window and so 12 cycles to the total,
which is 126 cycles at ``W = 2`` and 138 at ``W = 3``. Three windows would
therefore miss the limit by 10 cycles.

Timing plan
-----------

Setup is closed at the SS corner (0.63 V, 100 C) and hold at SS and FF, with
27 ps of setup and 8 ps of hold uncertainty and a 5% derate, early and late,
on cells and nets (10% on the SRAMs, whose timing view is typical only).

=====================================  =========================================
item                                   value
=====================================  =========================================
``core_clk`` (mode ``func``)           904.2 ps
``reg_clk`` (mode ``func``)            16.276 ns, asynchronous to ``core_clk``
both clocks (mode ``shift``)           10 ns
``tone_*`` input delay                 360 ps
``est_*`` output delay                 450 ps
register port input and output delay   7.3 ns
partition ports, outside share         550 ps
scan ports (mode ``shift``)            4 ns
driving cell of every input            ``BUFx4_ASAP7_75t_R``
load on every top output               5 fF
load on every partition output         3 fF
=====================================  =========================================

Port delays count from the mean arrival of the clock at the registers.
``reg_clk`` and ``core_clk`` meet only in the register port's synchronisers
and in the qualified data that they guard; those paths are bounded by a
maximum delay of one ``core_clk`` period, without clock latency, and carry no
hold check. Multipliers of 16 bits and more take two stages.

The SRAM clock pins hang on their own branch of the tree, about 60 ps
*earlier* than the registers that drive their inputs. Each SRAM input needs
50 ps of hold at every corner; with a common clock that costs about five
buffers an input, and with a later SRAM clock it would cost more. An early
SRAM clock removes the hold need at the price of 60 ps of setup on the SRAM
inputs, and the read path gains the same 60 ps.

Vt plan: LVT first, RVT and SLVT only for repair, SLVT at most 32% of the
cells. The frozen design keeps about 30 ps of setup slack at SS for the kit
update's capacitance increase.

Test and clock gating
---------------------

Every flip-flop is a scan flip-flop (``SDFH``, with an inverted output). Each
partition has four chains, and the top four chains in ``core_clk`` and one in
``reg_clk``, 21 in all. Each chain stays in one clock domain, and no chain
ends on a synchroniser's first stage. Clock gates are ASAP7 ICG cells of drive
2 or more behind the wrapper ``sce_clock_gate``, with ``scan_en`` on the test
enable. ``scan_mode`` selects the raw reset pins in place of the synchronised
resets, so that the tester controls every reset. Scan ports are declared in
the RTL at both levels and stitched by the flow.

Floorplan
---------

The block is a rectangle twice as wide as it is tall, long from west to east.
The four partitions stand in a 2 x 2 array. The row channel between the two
rows runs west to east and carries all eight lanes, and the column channel
separates the two columns. The top's own logic sits in a strip along the west
edge, and margins on the north, south and east edges carry the port buffers
and the top's routing. Every channel is 12 um or narrower. The strip is not a
channel.

The outline follows from the partition, and the partition from its netlist.
The flow computes both from the figures in flow/common/figures.tcl, so a new
netlist gives a new outline without a hand edit. The outline is fixed at RTL
freeze.

Partition outline
~~~~~~~~~~~~~~~~~

flow/sce_part/floorplan.tcl sizes the partition's core, not its outline, so
that the routed partition is at 54% utilisation, counted as standard cells and
taps plus SRAMs over the core (design review, R11). It measures the
synthesised netlist, with every flip-flop counted as the scan flip-flop that
replaces it, and projects the cell area of the routed partition:

.. code-block:: text

   A_routed = (A_synth x 0.994 + N_flops x 2272 / 4773 x A_BUFx2) x 1.05
   A_core   = (A_routed + A_taps + A_SRAMs) / 0.54

The fixed inputs are:

==================================  ===========================================
input                               reason
==================================  ===========================================
0.994, growth at placement          measured on the first routed partition
                                    (route-1), from 5,236 um2 at the
                                    floorplan to 5,203 um2
2,272 buffers per 4,773 flip-flops  hold repair after the tree and global
                                    route, measured on route-1, mostly for
                                    scan shift (design review, R9), since the
                                    SRAM clock runs early (R16)
1.05, clock tree and repair         1.036 measured on route-1, raised for the
                                    30 ps setup margin of the repair
taps                                one every 25 um along each row and an end
                                    cap at each end, as the flow inserts them,
                                    estimated together with the core's shape
54%                                 the utilisation target
==================================  ===========================================

The core's shape comes from the die. Along the die lie the strip, two
partitions, the column channel and the east margin. Across it lie the north
and south margins, two partitions and the row channel. A partition's outline
is its core with an inset of 2.16 um on every side. With the die twice as wide
as it is tall, the core's width follows from its height:

.. code-block:: text

   W_core = 2 x H_core + 2 x inset - (strip + channel + east - 2 x (north + south + channel)) / 2
          = 2 x H_core - 1.68 um

With ``W_core x H_core = A_core``, the height is the positive root of
``2 H^2 - 1.68 H - A_core = 0``. It is rounded up to whole rows (0.27 um), and
the width up to whole sites (0.054 um). The inset is a multiple of both the row
height and the M4 pitch (0.048 um), so SRAM pins at the core edge fall on
tracks.

The figures of the frozen partition (run route-3) are:

==============================================  ================================
figure                                          value
==============================================  ================================
flip-flops                                      4,773
cell area at the floorplan, scan flip-flops     5,205 um2
cell area expected when routed                  5,606 um2
SRAMs (6 x 1,404.5 um2)                         8,427 um2
taps, estimated and placed                      136 um2 and 109 um2
core                                            228.26 x 115.02 um (26,254 um2)
outline                                         232.58 x 119.34 um
routed cells with taps                          5,666 um2
utilisation when routed                         53.7%
==============================================  ================================

The outline is frozen.
At the planned size of 26,000 cells a partition, with about 4,450 um2 of cells
and taps, the outline was to be about 219 x 112 um. The partition is larger
because its netlist is (see `Sizes`_).

Inside the partition
~~~~~~~~~~~~~~~~~~~~

All 255 signal pins are on the partition's north edge, which faces the row
channel. They are on M5, at least ten tracks (0.48 um) apart, 0.3 um clear of
the M5 supply straps and about 2 um from the corners. flow/sce_part/pins.tcl
places them in groups from west to east:

===========================  ===================================================
group                        ports
===========================  ===================================================
lane inputs                  ``tone_valid``, ``tone_tag``, ``tone_data``,
                             ``ref_data``
hop control and broadcast    ``hop_*``, ``coef_data``, ``cfg_*``
clock, at the middle         ``core_clk``
reset and scan               ``core_rst_n``, ``scan_en``, ``scan_mode``,
                             ``scan_in``, ``scan_out``
outputs, to the east end     ``est_valid``, ``est_tag``, ``est_data``,
                             ``stat_*``
===========================  ===================================================

Within a group the bits of a bus run from bit 0 at the west. The six SRAMs
stand in a row along the south edge, the far edge from the pins, with the hop
buffer at the west end (flow/sce_part/macros.tcl). An SRAM has its signal pins
on its west edge in R0 and on its east edge in MY. Each pair therefore faces
its pin edges across a 12 um logic channel, and the pairs stand back to back:

==================================  ===========  ====================
SRAM                                orientation  lower-left (um)
==================================  ===========  ====================
``u_hop_buffer.u_ram.u_ram``        MY           (2.160, 2.160)
``u_store.g_bank[0].u_sram.u_ram``  R0           (30.888, 2.160)
``u_store.g_bank[1].u_sram.u_ram``  MY           (47.628, 2.160)
``u_store.g_bank[2].u_sram.u_ram``  R0           (76.356, 2.160)
``u_store.g_bank[3].u_sram.u_ram``  MY           (93.096, 2.160)
``u_store.g_bank[4].u_sram.u_ram``  R0           (121.824, 2.160)
==================================  ===========  ====================

Each SRAM is 16.72 x 84.00 um and has a keep-out of 1 um, at which the rows
stop. The row ends 138.54 um from the west edge. The logic fills the rest of
the core.

The placer packs the logic above the SRAMs and along the pin edge, and leaves
most of the rows south-east of the SRAM row nearly empty
(runs/sce_part_density.png). Nothing pulls cells there: every pin is on the
north edge, the estimate outputs leave at its east end from the combine and
control units above, and the SRAMs that the datapath reads stand west of
138.54 um. Spreading cells into that corner would lengthen the nets from the
SRAMs to the pins without relieving routing, which ends with no overflow, so
the placement density target of 0.60 is kept.

Top outline
~~~~~~~~~~~

flow/sce_top/floorplan.tcl reads the partition's abstract and places the array
on a 0.432 um grid (nine M5 tracks and eight sites) along the die and on whole
rows across it:

.. code-block:: text

   west  = snap_up(strip, 0.432)
   east  = snap_down(west + W_part + channel, 0.432)
   south = snap_up(south margin, 0.27)
   north = snap_down(south + H_part + channel, 0.27)
   die   = (east + W_part + east margin) x (north + H_part + north margin)

Both channels therefore come out just under 12 um. The strip (47 um), the
margins (10 um north, 6 um south, 9 um east) and the channel (12 um) are fixed
inputs. The channel is the widest that the requirements allow. The strip holds
the two reference banks (16.72 um wide), the tap flip-flops, the register file
and the lane input stages, and with the planned partition it made the die
506 x 252 um, or 2:1.

The top's floorplan (flow stage 2), made on the frozen partition, gives a die
of 533.196 x 267.030 um (aspect 1.997), a column channel of 11.934 um and a
row channel of 11.880 um. The die is frozen. The macros are:

=========================  ===================  ===========  ==================
instance                   place                orientation  lower-left (um)
=========================  ===================  ===========  ==================
``u_part0`` (lane 0)       north-west           MX           (47.088, 137.430)
``u_part1`` (lane 1)       south-west           R0           (47.088, 6.210)
``u_part2`` (lane 2)       north-east           MX           (291.600, 137.430)
``u_part3`` (lane 3)       south-east           R0           (291.600, 6.210)
``u_ref_banks.g_bank[0]``  strip, south end     MY           (2.160, 2.160)
``u_ref_banks.g_bank[1]``  strip, north end     R180         (2.160, 180.888)
=========================  ===================  ===========  ==================

The north row is mirrored, so every partition's pin edge faces the row
channel. Both reference banks stand flush with the west core edge with their
pins facing east into the strip (flow/sce_top/macros.tcl). The top's pins are
placed by flow/sce_top/pins.tcl: the tone lanes on the west edge and the
estimate lanes on the east edge, each centred on the row channel with lane 0
to the north, the register port and scan at the west end of the north edge,
and ``core_clk`` with ``core_rst_n`` above the column channel. The integration
notes give the full order.

Channel stages
~~~~~~~~~~~~~~

The stages into and out of the partitions (``u_channel_in`` and
``u_channel_out``) are placed by the global placer, with no region, so that
each flip-flop stands in the row channel beside the partition pins that it
serves. The lanes into the west partitions then stay in the channel's west
half, and the estimates out of the east partitions stay in its east half.
The broadcast taps and references, which go to all four partitions, are
registered in the channel's west half as well, so no stage stands at the
crossing (design review, R12).

Only the east output register (``u_east``) has a region, in the east margin
beside the estimate pins. Before global placement its cells are spread evenly
over the region's rows and held there, because the global placer diverges on a
region among fixed blocks. After global placement they are released and kept
in the region by a group that detailed placement honours
(flow/sce_top/stages.tcl).

Power grid and IR drop
----------------------

Each supply rail may drop by at most 2.5% of the supply, statically, from the
bumps to any cell, with every SRAM drawing 5 mW. A partition's cells see two
drops in series, the top's from the bumps to the partition's supply pins and
the partition's own from those pins to the cell rails. Each level is
analysed alone and fed at its own boundary, so the two drops add, and the
2.5% is shared out:

==========  =====  ======================================================
level       share  fed at
==========  =====  ======================================================
sce_part    0.5%   its M6 supply pins
sce_top     2.0%   the bump feed points on M9, with each partition drawing
                   its own power at its pins
==========  =====  ======================================================

The top takes the larger share because it carries the whole die's current
across the thin upper layers (design review, R10). These shares are the IR
limits of the two levels' sign-off configurations, which also add the 5 mW
to every SRAM instance. The SRAM's model is typical-only, so any drop computed
with it is an estimate.

Partition grid
~~~~~~~~~~~~~~

flow/sce_part/pdn.tcl builds:

=======  ===========================================  =====  =======  =====
layer    use                                          width  spacing  pitch
=======  ===========================================  =====  =======  =====
M1, M2   rails along the rows                         0.018           0.54
M5       VDD and VSS straps                           0.120  0.072    2.393
M6       VDD and VSS straps, the partition's supply   0.288  0.096    5.4
         pins
M5       extra straps over each SRAM, onto its M4     0.120  0.072    2.7
         supply pins
=======  ===========================================  =====  =======  =====

Widths, spacings and pitches are in um. Vias join M1 to M2, M2 to M5 and M5
to M6, and over the SRAMs M4 to M5. Signals use M2 to M6.

The M5 pitch divides the SRAM pair pitch of 45.468 um into 19 steps, so that
a strap pair stands over both ends of every channel row, where the clock
tree's large buffers sit. The SRAM grid takes no halo, so the core straps
reach each SRAM's edge and feed the rail of the first row above it. The
partition's pins keep 0.3 um clear of these straps. flow/sce_part/pdn.tcl
stops (FLW-0923) when a row that ends at an SRAM has no strap pair within
0.5 um.

Top grid
~~~~~~~~

flow/sce_top/pdn.tcl gives the top's own cells the partition's rails and
M5 and M6 straps, and adds:

=======  ==============================================  =====  =======  =====
layer    use                                             width  spacing  pitch
=======  ==============================================  =====  =======  =====
M7       straps across the die, joined to the            0.544  0.096    3.6
         partitions' M6 pins
M8       mesh over the whole die                         2.0    0.4      8
M9       mesh over the whole die, the block's supply     2.0    0.4      8
         pins
=======  ==============================================  =====  =======  =====

The four partitions draw about 60 mW each, some 2.2 W/mm2 over their
outlines, through this grid. With M7 at 10.8 um and M8 and M9 of 1.6 um at
25 um the top dropped 6.8% on VDD (run rel1-eco); a drop study of grid
designs on the floorplan (scripts/grid_study.sh, run top-grid) found the M7
straps that join the partitions' pins to carry most of it, and the grid
above gives 1.23% and 1.43% in sign-off (run rel3-kit). M7 may be at most
0.64 um wide and M8 and M9 2.0 um; M7 keeps 70% of its tracks for signals.
The M6 to M7 and M8 to M9 cuts are spaced wider than the grid generator's
default, which breaks the kit's cut spacing. The reference banks get M5 straps
over their M4 supply pins, as in the partition. Signals use M2 to M7, and M8
and M9 carry only the supply.

Over a partition only M7 is free, and global route takes its top layer as
blocked above a block whose obstructions reach the layer below. For global
route alone, flow/sce_top/pre_global_route.tcl therefore adds M8 with no
capacity, so that M7 counts over the partitions, and the layers go back to M2
to M7 before detailed route.

Bumps
~~~~~

The chip's bumps are not known yet, so the top is fed at an assumed array.
Each rail has bumps 50 um apart, with the VSS array offset by half a pitch
both ways. A 16 um pad is centred over an M9 strap of its rail, and each M9
strap under a pad gets a feed point every 4 um. scripts/bump_sources.py writes
these points from the top's floorplan into the top's sign-off configuration
(signoff/sce_top.bumps.toml), and must be run again whenever the die changes.
On the frozen die there are 55 VDD bumps with 825 points and 50 VSS bumps with
750 points, two or three M9 straps under each pad.

The frozen partition (run route-3) drops 1.82% on VDD and 0.77% on VSS,
over its 0.5% share. The drop sits in the first cell row above the SRAMs and
at the ends of the channel rows between them: the SRAM grid's keep-out stops
the core's M5 straps 1 um above each SRAM, so that row's rail has no via to M5
across an SRAM's width, and the large clock buffers at the row ends draw
through the channel's single strap pair. The runs give the trials and the
top's figure.

Clocking
--------

``core_clk`` enters on the north edge above the column channel, with
``core_rst_n`` beside it. Each
partition takes ``core_clk`` at the middle of its pin edge (x = 116.364 um of
232.578 um). ``reg_clk`` enters at the west end of the north edge
(x = 1.98 um), above the corner of the strip that holds the register port.

The partition's tree runs from its ``core_clk`` pin to its 4,773 flip-flops
and its clock gates, built and balanced inside the partition. Its six SRAM
clock pins hang on a branch of their own, early against the registers that
drive the SRAM inputs, as `Timing plan`_ states (design review, R16). In the
frozen partition (run route-3) the registers see 235.7 to 300.8 ps at SS
(65.1 ps of skew) from a pin driven by a BUFx4.

The partition's timing views are written one corner a session from the
routed partition, without on-chip variation (the top derates each view's arcs
as it derates its own cells) and with a 40 ps slew at the clock pin, which
is the top's budget for that pin. Each view records, beside its Liberty, the
mean insertion delay of the partition's registers: 239.8 ps at SS, 181.5 ps
at TT and 148.7 ps at FF for route-3. The top balances to that figure. The
views' own clock tree paths span 137 to 281 ps at SS, from the SRAMs, which
lead by design, to the latest register, so their middle lies about 50 ps
earlier than the registers and is not used.

A view gives one table for each arc, which holds the late path. Flat timing
of route-3 under the top showed the partition's outputs about 17% earlier
than the view's clock-to-output arc, so the top's constraints derate the
partitions' early arcs to 0.85 to keep hold across the boundary.

The top's tree has this structure:

===================  ==========================================================
branch               built as
===================  ==========================================================
trunk                a BUFx12 beside the pin on the north edge, then a BUFx12
                     at most every 90 um along the north margin or down the
                     column channel to each branch
partitions           down the column channel to the crossing, along the row
                     channel to the middle of each partition column, and a
                     BUFx12 beside each partition pin
west strip           a root at the middle of its sinks and a tree of its own,
                     holding the input-port registers of the tone lanes, the
                     taps and the register file
east strip           the same for the output stages of the estimate lanes
channel stages       the same for the lane, broadcast and estimate stages in
                     the row channel, in two groups, its west and its east
                     half (one group, a line of sinks 460 um long, spread
                     its registers over 83 ps)
reference banks      hung on the west tree, ahead of the registers that drive
                     them
``reg_clk``          a tree of its own from its pin at the north-west corner
===================  ==========================================================

The group roots and every other driver of a net that gets a tree are held
in place during the tree step, because the tree builder otherwise clones a
driver whose sinks lie a long wire apart and leaves the clone's net without a
tree (run rel1). Inside each group the tree builder balances the clock pins
it is given. A
clock gate of up to 24 registers drives them straight, so they come about
45 ps after the free registers of the same leaf. The free registers of each
leaf and each small gate are therefore delayed on their own to the group's
ninth decile, and the gates of larger registers banks are hung early by the
delay of their own trees, each behind a tap buffer beside the driver of the
net it hangs on, so that the group's root net does not take its wire. The
trunk is then built and each branch is delayed at its root to the latest
branch, the partitions by their recorded insertion delay, and once more after
the gates are hung. Clock slew is held to 60 ps at TT at every pin, partition pins
included.

Built this way on rel3's placement and views (run rel3), the top's
registers see 493 to 540 ps at SS (46.8 ps of skew) and 301 to 334 ps at FF
after the tree stage, the partitions' registers meet the top's mean within
6 ps at SS, and the top needs about 3,100 hold buffers, most of them on scan
links. After routing, sign-off read 52.0 ps of skew at the port registers
against the 45.2 ps allowed and 63.6 ps of clock slew on 10 pins against
60 ps. The late port registers sit behind the delay chains ahead of the
lanes' registers (BUFx4 driving 17 to 23 clock pins), and the slow pins
under the taps' ICGx4 gates of 17 registers each, which routing slowed.

The top's post-route ECO therefore sizes clock drivers in place before its
other repairs (``flow/eco/clock.tcl``), at the slow corner with the flow's
derates: a larger drive for a late port-register group, or for the buffers
ahead of it where its own driver gains nothing more; a smaller drive for an
early group, within the slew limit; a larger drive wherever a clock pin sees
more than 70 ps (65 ps from rel6). A size stays only where its own pins gain, and the ECO's
hold repair answers for what the earlier clocks cost. Its window was 40 ps
from the port registers' mean up to rel6, which on rel3's top stood for
about 29 ps at sign-off (from rel7 it is read as sign-off reads it, below),
and 70 ps of slew at SS for about 56 ps at TT. On rel3's routed
top it gave 35.7 ps of port-register skew and 59.8 ps of clock slew at
sign-off (runs, Top clock repair by ECO on rel3). The kit update's ECO runs
the same repair on the frozen top, whose tree the raised capacitance slows.
The reference banks come about 40 to 47 ps ahead of their drivers, short of
the 60 ps planned.

Inside the partition, the bank-2 holding registers and the store's port
registers stand in the channels on both sides of SRAM banks 2 and 3, and the
tree builder, which clusters registers by place, left three leaf buffers in
the east channel driving registers in the west one across both SRAMs
(117 ps of slew at SS on rel4). The partition's closure ECO therefore runs
the same clock repair without a port-register window: a leaf driver more
than 15 um from the middle of its registers, with pins over 65 ps at SS,
moves there with the tree's dummy loads, so that the long wire lies ahead
of it on the stronger net; then drivers are sized as at the top. It also
repairs slew and capacitance. On rel4's partition this gave 57.2 ps of
clock slew at TT at sign-off (runs, Partition clock and slew repair by ECO
on rel4). The moved drivers' registers are timed on their old wires until
routing, so their hold reads later than sign-off's. The partition's ECO
therefore runs a second round on the first round's routed result: it is
extracted again, and hold alone is repaired on those wires (Vt swaps, then
buffers with incremental routing), with the first round's changes counted
into the same change limit. The kit update's partition ECO runs it too.
From the commit after rel7 the top's closure ECO and the kit update's top
ECO run the same second round: rel7's top missed hold at FF by 4.5 ps (kit
update 0.3 ps) on paths from the tone_data input ports, whose hold buffers
the first round had timed without wires (runs, Release run rel7). From the
same commit every ECO reads the extracted parasitics before the
constraints, so that the register nearest the mean clock arrival, against
which the constraints budget the ports, is chosen on extracted wires as in
sign-off; read without wires, that register came 11.5 ps late at FF on
rel7's top, and the ECO read the input ports' hold that much too well
(runs, Trial rel7-r2).
From the commit after rel8 the top's closure ECO moves leaf drivers as the
partition's does. rel8's top read 70.4 ps of clock slew at TT on 19
registers: six after 84 um of wire from a clock-net repair buffer that the
flow had put halfway along a leaf, and thirteen 50 um from their leaf
buffer; sizing the drivers does not shorten those wires (runs, Release run
rel8, and Trial rel8-move). The kit update's top ECO sizes its clock
drivers and moves none, so that every start cell keeps its place.

The top's closure ECO bounds clock slew at 65 ps at SS, where rel5's top at
70 ps left six registers of one tap gate at 61.5 ps at TT, and it repairs
signal slew and capacitance with 20% of slew in hand.

Routed, rel6's top did not keep the balance of its tree stage (runs,
Clock arrivals of rel6's top after routing). Extracted, a trunk stage
along the north margin, with few neighbours, carried 7.1 fF of wire over
78 um (0.9 fF of it coupling), and one in the row channel 13.0 to 13.7 fF,
9.4 to 10.0 fF of it coupling onto signal wires beside it, where the tree
stage had estimated the platform's 0.17 fF a um for both. The west and east
groups' registers came 55 and 48 ps earlier than the tree stage had put
them, the row channel's groups 1 to 12 ps later, and the lanes' port
registers in the channel's west half 60 ps after the registers' mean. From
rel7 the top's tree stage therefore

- estimates clock wires at 20 ohm and 0.10 fF a um while it balances, the
  extracted figures of a trunk stage with few neighbours;
- routes every clock net whose pins span 45 um or more, the trunks and the
  upper levels of the groups' trees, at twice the spacing on M4 to M7, so
  that every trunk has few neighbours;
- drives the registers of each clock gate whose pins it estimates above
  58 ps of slew at SS from a BUFx12f at their middle, and hangs that gate
  early by its delay like a gate with a tree. On rel6's placement this
  buffers 39 of the 144 tap gates, g_class[1].g_tap[17] among them.

The closure ECO reads port-register skew as sign-off does, from the mean of
all core_clk registers and midway between the early and the late arrival:
on rel6's closure result this reading gave sign-off's own figures, 48.1 ps
from a mean of 457.5 ps at SS.

The ECO routes only the nets that it cut, around the others' wires. On the
top of trial rel6-top3 the router then stopped with DRT-1231, a pin without
access point, on the D pin of an east output flip-flop that the ECO had not
touched, and removing that net's wires moved the stop to the next flip-flop
of the row three times. Routing every net again from its guides, as the
flow's routing does, passed the stop (release run rel7), but it moved the
wires under the ECO's hold repair: sign-off read hold at -4.5 ps at FF. The
ECO now answers DRT-1231 first by removing the wires of every net with a pin
on a cell within 20 um of each named pin (``ECO_ACCESS_DISTANCE``), which
routes those nets from their guides and keeps the rest of the wiring; on
rel7's top that was 915 nets, routed with no violation left, and sign-off
read hold at -0.8 ps (trial rel7-route). Only a second stop, before the last
attempt, removes every signal wire.

Sizes
-----

The architecture estimated 26,000 cells a partition and 14,000 at the top,
about 118,000 for the block, at two Wiener windows. The partition synthesises
to 36,875 cells at one window, the low end of the accepted range, so the plan
is corrected to the routed counts that the frozen RTL gives. Cells are counted
as sign-off counts them, without taps, end caps, fill, SRAMs and partitions.

==========================================  ========  ========
figure                                      sce_part  sce_top
==========================================  ========  ========
estimate                                    26,000    14,000
cells after synthesis                       36,875    10,413
clock tree, port buffers and repair, net    +95       +2,878
hold buffers at 0.52 a flip-flop            2,459     2,271
corrected plan, routed                      39,400    15,600
routed (route-3 and route-7)                39,429    21,634
hold buffers in the routed level            2,459     8,343
==========================================  ========  ========

The block's plan is 4 x 39,400 + 15,600 = 173,200 routed cells. The growth
through the tree and repair is measured on each level. The rate of hold
buffers is the partition's own (2,459 for 4,773 flip-flops, mostly on scan
links, since the SRAM clock runs early), applied to the top's 4,408
flip-flops. It is well above the rate of 800 for every 2,900 flip-flops that
``make counts`` projects with (scripts/project_cells.py).

scripts/check_cells.py holds the routed count of each level, and of the block,
to this plan within 10% either way. A rebuild of the frozen RTL moves a count
by a few percent, and the ECO may change up to 5% of the instances, so 10%
still catches a lost unit or a run of extra buffers. The top's 8,343 hold
buffers put it 38.7% over its plan. They come from the spread of its tree
(see `Clocking`_), and the miss stays listed until the tree is balanced.

Cells by unit
~~~~~~~~~~~~~

The flat netlist names only its flip-flops by unit, so the units are counted
on a hierarchical synthesis of the same RTL with the flow's settings and every
module kept. You can repeat it in a build folder of its own:

.. code-block:: text

   make sce_part-synth sce_part_ORFS="SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0"

It gives 39,549 cells and 4,808 flip-flops, 7% more cells than the flat
netlist, because the flat synthesis merges and simplifies logic across the
units' boundaries. The architecture gives the partition's estimate as one
figure. The shares below split it over the units by the work that each was
planned to do at two windows. They are an apportionment, not a measurement.

==================================  ======  ============  ==========  ==========
unit                                share   at synthesis  flip-flops  difference
==================================  ======  ============  ==========  ==========
``sce_ls``                          1,800   2,237         108         +437
``sce_slope``                       3,000   3,470         236         +470
``sce_cordic_vector``               1,200   2,068         131         +868
``sce_hop_buffer``                  800     946           381         +146
``sce_derotate``                    3,500   6,823         754         +3,323
``sce_wiener``                      5,000   4,357         277         -643
``sce_phase``                       3,500   5,982         418         +2,482
``sce_combine``                     3,000   5,462         620         +2,462
``sce_part_ctrl``                   2,500   5,835         941         +3,335
``sce_part_store``                  1,000   1,691         803         +691
partition ports                     700     678           139         -22
total                               26,000  39,549        4,808       +13,549
==================================  ======  ============  ==========  ==========

The large differences have these causes:

- ``sce_derotate`` is pipelined for the clock. It runs one CORDIC iteration a
  stage (754 flip-flops), forms both rotation directions in every stage, so
  that each stage has four adders where the plan counted two, and scales the
  inverse gain in two halves.
- ``sce_part_ctrl`` holds flip-flop state. The aligned, combined and count
  flags of 128 streams and parts are 768 flip-flops. Each is fetched through a
  128-way multiplexer, and synthesis drives the wide fanout of the fetch and
  the update with 972 buffers.
- ``sce_phase`` is pipelined for the clock. The step has its own product stage
  and a registered load, the gain is scaled in two halves, and every group is
  held and rotated on the one fixed delay.
- ``sce_combine`` chooses the operands and blend selects a cycle ahead and
  registers them, so that no select sits in front of its multiplier or adder,
  and holds the entry and its word-mate for the read-modify-write (620
  flip-flops).
- ``sce_cordic_vector`` selects each shifter on its own and forms both angle
  steps, for the clock. It serves the slope and the phase step, so the phase
  step's CORDIC in the plan is in this row, not in ``sce_phase``.
- ``sce_part_store`` holds the read word of each bank in a register of its own
  (640 flip-flops), so that no arithmetic follows an SRAM output directly.
- ``sce_wiener`` is below its share because one window halves the
  multiply-accumulate pairs.

Registers with a large fanout also carry an inverted copy in several units,
because Yosys merges equal registers even when they are marked ``keep``.

At the top the same hierarchical synthesis gives 11,147 cells, of which the
tap flip-flops and their selection are 5,339 (2,452 flip-flops). The top
synthesises below its estimate, and its excess after routing is hold buffers
alone.

``WIENER_WINDOWS`` is chosen within 1 to 3 so that the block comes nearest to
its size. With two windows the partition synthesised to 41,930 cells and with
one to 37,875 (commit fa850d7, before the pipelining and the flow changes
that brought it to 36,875), and three only adds, so the package sets 1.

Known limits
------------

- A phase reference of an aligned part is the stored running average, which
  may be one slot older than the fold that is pending for it.
- A part whose lower neighbour's hop came just before it takes its reference
  without that hop. In the first slot after reset the neighbour's slot sum is
  then one hop short.
