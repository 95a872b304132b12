Sounding channel estimator: integration notes
=============================================

The sounding channel estimator is delivered as one hard block, ``sce_top``,
in ASAP7. It holds four hardened partitions (``sce_part``, instances
``u_part0`` to ``u_part3``), 26 SRAMs and the shared logic of the top, on a
die of 533.196 x 267.030 um that was frozen at RTL freeze. Tones enter on the
west edge and estimates leave on the east edge. The register port, scan, the
clocks and the core reset are on the north edge, and the south edge has no
pins. The function is in the specification, and the ports, the register map
and the handshakes are in *Sounding channel estimator: interface*.

Both levels are signed off, frozen and after the kit update, by release
run rel10 of release 1.0. Each measured figure below names the run that
gave it, and the run record (*Runs*) holds the sign-off figures. The last
section lists what is still open.

Views
-----

``make views`` builds both levels if needed and writes the hand-off set into
``build/handoff/sce_top/`` and ``build/handoff/sce_part/``. You need the
partition's set beside the top's, because the top's netlist and parasitics
hold the partitions as instances.

===============================================  ===============================================
file in ``build/handoff/<level>/``               contents
===============================================  ===============================================
``<level>.gds``                                  layout. The top's holds the partitions' layout.
``<level>.lef``                                  abstract, with obstructions over the whole
                                                 outline on every layer that the level uses
``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``     timing model of one corner each
``<level>.v``                                    routed netlist
``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``  extracted parasitics of the level's own nets
``<level>.func.sdc``, ``<level>.shift.sdc``      constraints of each mode
``<level>_pins.rst``                             pin table, with each pin's edge, order, layer,
                                                 position and size
===============================================  ===============================================

Each timing model is written in a session that loads only its own corner,
from the routed level with its extracted parasitics and a 40 ps slew at the
``core_clk`` pin. The top's models are written with each partition timed by
its own model of the same corner. Every arc is timed from the clock pin, so
the models contain the clock tree's insertion delay. Each model session also
records the mean insertion delay of the level's own registers, in
``build/sce_part/views/sce_part_<corner>.insertion`` and
``build/handoff/sce_top/views/sce_top_<corner>.insertion``.

==========  ================  ===========================  =================================
corner      Liberty           sign-off uses it for         partition's mean insertion delay
==========  ================  ===========================  =================================
SS          ``_ss.lib``       setup and hold               257.8 ps (run rel10-kit)
TT          ``_tt.lib``       clock slew and power         195.8 ps (run rel10-kit)
FF          ``_ff.lib``       hold                         160.9 ps (run rel10-kit)
==========  ================  ===========================  =================================

The SS corner is 0.63 V and 100 C. The views are those of the kit update's
ECO design; the frozen partition's views gave 252.3, 191.6 and 157.4 ps
(run rel10; rel6 to rel9 gave the same to 0.1 ps). The top's own insertion delay
after routing is given by the sign-off run record in *Runs*. At the clock-tree stage of run rel3 the top's
registers saw 493 to 540 ps at SS and 301 to 334 ps at FF.

The constraint files are written by flow/handoff/write_sdc.tcl. It reads the
project's constraints as sign-off reads them, on the routed level with its
tree, and writes them back out with each port budget placed against a
register's clock pin at the mean arrival (``-reference_pin``), so the files
source nothing. They time the level on its own, with 5% derates early and
late on cells and nets and 10% on the SRAMs. The top's files also derate the
partitions' early arcs to 0.85 (see below). In the repository,
``constraints/<level>.<mode>.sdc`` are the same constraints when they are read
with ``SCE_SDC_USE`` unset, which is the default. The flow reads them with
``SCE_SDC_USE=flow``, which leaves ``scan_en`` free for hold repair, and the
model sessions with ``SCE_SDC_USE=views``, which leaves the clock ports
undriven.

The views describe the frozen design on the installed kit. The kit update
is taken as an ECO on this database and is described in *Sounding channel
estimator: kit update*.

What the views leave out or estimate
------------------------------------

- All 26 SRAMs are ``fakeram_256x128``, whose Liberty is typical only. The
  same typical view serves every corner, and sign-off derates it by 10%
  early and late. Every figure that rests on an SRAM path, and every power
  and drop figure with its 5 mW an SRAM, is an estimate.
- A partition's model is an extracted timing model with one table for each
  arc, and that table holds the late path. Flat timing of route-3 under the
  top read the partition's outputs about 17% earlier than the model's
  clock-to-output arc, so the top's constraints
  (``constraints/sce_top.func.sdc`` and ``sce_top.shift.sdc``) derate the
  partitions' early arcs to 0.85.
- The models carry no on-chip variation. Derate them as you derate your own
  cells, as the top derates the partitions' models.
- The kit has one set of extraction rules, so the three SPEF files of a
  level hold the same extraction.
- Every SRAM input is driven by a register and every SRAM output is
  registered, so no SRAM path reaches a model's arcs. Paths inside a
  partition are not in the top's models, and sign-off of the top does not
  time them.
- Flat timing across the hierarchy is the project's own check
  (scripts/flat_timing.sh, which reads both levels' netlists and parasitics,
  each partition's under its instance), not sign-off's. From 5e707c6 it
  reads the top's constraints resolved as the top's sign-off reads them
  (scripts/top_sdc.tcl), so that the port budgets stand against the top
  register that the hand-off constraints name. Resolved on the flat
  netlist instead, the constraints take the mean arrival of every
  register, the partitions' included, and choose an earlier reference: on
  rel8 a register of u_part3 16.3 ps earlier at SS, which left hold at
  ``scan_in[19]`` 2.6 ps short. Budgets at the chip level should keep to
  the hand-off constraints' reference registers.
- ``reg_clk`` is timed in the model sessions with an ideal edge at its pin.
  Only ``core_clk`` is given the 40 ps slew.
- Only two modes are constrained, functional and scan shift. Capture with
  ``scan_mode`` high is not timed.

Pins
----

Every signal pin is 0.024 um wide and 0.48 um deep, on M4 along the west and
east edges and on M5 along the north edge. Pins are at least ten tracks
(0.48 um) apart, and pins on the north edge keep 0.3 um clear of the top's M5
supply straps. flow/sce_top/pins.tcl fixes the order below, and the pin table
of the hand-off set gives each pin's position on the frozen die, measured from
its south-west corner.

=====  =====  ==================================================================
edge   pins   order
=====  =====  ==================================================================
west   148    centred on the row channel, lanes 0 to 3 from north to south. Lane
              ``i`` has ``tone_valid[i]``, then ``tone_tag`` bits ``12i + 11``
              down to ``12i``, then ``tone_data`` bits ``24i + 23`` down to
              ``24i``.
east   180    centred on the row channel, lanes 0 to 3 from north to south. Lane
              ``i`` has ``est_valid[i]``, then ``est_tag`` bits ``16i + 15``
              down to ``16i``, then ``est_data`` bits ``28i + 27`` down to
              ``28i``.
north  129    from the west end: ``reg_clk``, ``reg_rst_n``, ``reg_req``,
              ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
              ``reg_rdata`` (each bus from bit 0), then ``scan_en``,
              ``scan_mode``, ``scan_in[0]`` to ``[20]``, ``scan_out[0]`` to
              ``[20]``
north  2      ``core_rst_n``, then ``core_clk``, above the column channel
=====  =====  ==================================================================

Lane ``i`` of the tones feeds partition ``u_part<i>``, and lane ``i`` of the
estimates comes from it.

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
relation. They meet only in the register port's synchronisers and in the
data that those qualify, which the constraints bound to one ``core_clk``
period without a hold check.

``core_clk`` drives both levels' trees from its pin above the column
channel. The top's tree splits its registers into three groups (west strip,
east strip and channel stages), each with a root and a tree of its own, and
a trunk of BUFx12 cells joins the roots and the four partition pins to the
clock pin. Each branch is balanced at its root, the partitions by their
recorded insertion delay, and clock slew is held to 60 ps at TT at every
pin. ``reg_clk`` has a tree of its own that serves only the register port at
the north-west corner. On route-3's views (run top-route-10) the partitions'
registers met the top's mean arrival within 6 ps at SS.

Sign-off drives both clock pins through a ``BUFx4_ASAP7_75t_R``, and the
timing models assume 40 ps of slew at ``core_clk``. Deliver ``core_clk`` with
no more slew than that.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronised in the block (two stages). Each must stay low for at least two
rising edges of its own clock (``core_clk`` for ``core_rst_n``, ``reg_clk``
for ``reg_rst_n``), and both clocks must run at their rated frequencies while
either reset is low and until the 64-cycle stretch of a core reset ends. The
order of the two resets is free. A register-port reset resets only the port
logic in the ``reg_clk`` domain and leaves the core running and combining.
During a core reset the register port holds any request until the core is
out of reset.

A core reset is stretched in the block to at least 64 cycles of
``core_clk``, and all four partitions leave it in the same cycle. After it
the block ignores the lanes for a short time, drops every hop until the host
has committed a reference bank and that bank has become active at a slot
start, and starts combining again at the first symbol-0 hop after its clear
sweep. The specification (Resets) gives the cycle counts. The Wiener taps
and the SNR classes have no reset, so the host must write them after
power-up.

In a typical bring-up you release both resets, write the taps and the SNR
classes, fill the idle reference bank, commit it and start the lanes.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.
Hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. Then
lower ``reg_req``, and raise the next request only once ``reg_ack`` has
fallen. A transfer takes about eight ``reg_clk`` cycles, and every transfer is
acknowledged, including those to unused addresses.

The port accepts no transfer while it sees the core in reset. If a core
reset cuts a transfer, the port ends it itself, and ``reg_ack`` rises with
``reg_rdata`` of 0. A write cut in this way may or may not have been
performed. A register-port reset drops ``reg_ack`` at the third rising edge
of ``reg_clk`` after ``reg_rst_n`` falls. After it the port waits for
``reg_req`` to be low before it accepts a request, so a request held through
the reset is never served twice. The interface
description (Register port, and Transfers and resets) gives every case.

Port budgets
------------

The block assumes the following of its surroundings. An input budget is the
time after the clock edge, as it reaches the block's registers on average,
that the chip may take to bring the data to the pin. An output budget is the
time that the chip needs from the pin to its own register. The figures are
the specification's (Timing plan).

======================================================  ========  ===============
ports                                                   mode      budget
======================================================  ========  ===============
``tone_*``                                              both      360 ps input
``est_*``                                               both      450 ps output
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``    both      7.3 ns input
``reg_ack``, ``reg_rdata``                              both      7.3 ns output
``scan_in[19:0]``, ``scan_out[19:0]``                   func      hold only
``scan_in[20]``, ``scan_out[20]``                       func      7.3 ns
``scan_in``, ``core_rst_n``, ``reg_rst_n``              shift     4 ns input
``scan_out``                                            shift     4 ns output
every input                                             both      driven by
                                                                  ``BUFx4_ASAP7_75t_R``
every output                                            both      5 fF load
======================================================  ========  ===============

Every input budget has a minimum of 0, so an input must not change before
the clock edge reaches the block's registers. In functional mode nothing
samples the ``core_clk`` scan ports, so their setup is left to the shift
mode. The reset pins are asynchronous in
functional mode, and the block bounds each to its synchroniser by one
``core_clk`` period. ``scan_en`` and ``scan_mode`` carry no budget, because
each mode holds them constant (both low in functional mode, both high in
shift).

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, which run north to south as pairs of 2.0 um straps every 8 um, over
an M8 mesh of the same pitch and M7 straps every 3.6 um. Signals use M2 to M7, and M8 and M9 carry only
the supply over the whole die. No layer is left free for chip wiring across
the block. Sign-off of rel3 gave one partition 60.16 mW at TT with the
activity of the top testbench's workload run (60.31 mW after the kit
update). The top's power is given by the
sign-off run record.

Feed the block from bumps over it. The top's drop is analysed with an
assumed bump array: each rail has bumps 50 um apart, with the VSS array
offset from the VDD array by half a pitch both ways, and a 16 um pad centred
over an M9 strap of its rail. Each M9 strap under a pad is fed every 4 um.
On the frozen die that is 55 VDD bumps with 825 feed points and 50 VSS bumps
with 750 (signoff/sce_top.bumps.toml, written by scripts/bump_sources.py from
the top's floorplan). A sparser or shifted bump map needs the analysis again
with your bumps.

Each rail may drop 2.5% of the supply statically, from the bumps to any
cell, with every SRAM drawing 5 mW. Each level is analysed alone and fed at
its own boundary, so their drops add, and the 2.5% is shared out
(specification, Power grid and IR drop). Any drop ahead of the bumps is the
chip's.

==========  =====  ===============================================  ======================
level       share  measured (VDD, VSS)                              run
==========  =====  ===============================================  ======================
sce_part    0.5%   1.816%, 0.774% with the grid as first built      route-3
sce_part    0.5%   0.263%, 0.158% with the present grid             part-ir
sce_part    0.5%   0.184%, 0.169% with the present grid             rel1
sce_part    0.5%   0.157%, 0.170% with the present grid             rel3
sce_part    0.5%   0.174%, 0.259% with the present grid             rel6
sce_part    0.5%   0.174%, 0.259% with the present grid             rel8
sce_part    0.5%   0.174%, 0.259% with the present grid             rel9
sce_part    0.5%   0.174%, 0.259% with the present grid             rel10
sce_top     2.0%   6.82%, 5.68%, worst at the partitions' pins      rel1-eco
sce_top     2.0%   1.23%, 1.43% with the present grid               rel3-kit
sce_top     2.0%   1.22%, 1.42% with the present grid               rel6
sce_top     2.0%   1.22%, 1.42% with the present grid               rel8
sce_top     2.0%   1.22%, 1.42% with the present grid               rel9
sce_top     2.0%   1.22%, 1.42% with the present grid               rel10
==========  =====  ===============================================  ======================

The present partition grid takes no halo around the SRAMs and has an M5
strap pair over both ends of every channel row. The partition rebuilt with it
(run part-ir) passed sign-off's grid, routing, drc and slack checks, with
setup slack at SS down from +26.1 ps (route-3) to +1.8 ps.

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

A partition has 4,773 flip-flops in four chains of 1,193 and 1,194 (run
route-3), and the top has 4,408 flip-flops (run route-7). The lengths of the
top's chains are given by the scan shift simulation in the sign-off run
record. The kit's scan flip-flop has only an inverted output, so the data
invert once at each flip-flop of a chain. The scan shift simulation
(scripts/scan_shift.py) shifts every chain with its own polarity.

What is still open
------------------

Release run rel10 (README, Status; runs, Release run (rel10)) gives SIGNOFF
PASS for both levels, frozen and after the kit update, and flat timing and
every own check pass on its results. Nothing stands on the pending list.
These weaknesses stay open:

=================================  ===========================================================
item                               state
=================================  ===========================================================
reference banks' SRAM clock pins   driven by BUFx2 cells at the end of their delay chains and
                                   sized by the ECO. Bank 0's pin read 77.2 ps at TT in trial
                                   rel8-move, and 72.8 ps at SS after the kit ECO's clock
                                   repair. Sign-off's clock slew check leaves macro pins out.
router violations at the top       4 M2 spacing violations between clock nets and their
                                   neighbours in the row channel, left by the closure ECO.
                                   Sign-off's routing check and the deck pass them.
SRAM model                         typical only, so every SRAM path, power and drop figure is
                                   an estimate (see What the views leave out or estimate).
=================================  ===========================================================
