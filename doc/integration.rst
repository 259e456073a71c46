=================
Integration notes
=================

``conn_sched`` is delivered as one flat hard block for the chip's ASAP7 floorplan, with
its pins on all four edges, a supply mesh on M8 and M9 that takes bumps from above, and
32 scan chains. These notes tell you how to place, connect, power, time and test it.
The ports and the behaviour at them are in *Connection scheduler interface*, and the
sizes and budgets are derived in *Connection scheduler specification*.

Every figure below names the run that produced it. The current figures come from run
P12, the signed-off build of release 1.2, and its sign-off. Both are recorded in *P12:
release 1.2 with the clock reach check*. The tables marked
as generated are written by ``scripts/integration_tables.py`` from the build folder of a
run. To move these notes to a new run, build it (``make signoff``), then regenerate the
tables and replace the run name and the figures quoted in the text::

    openroad -python -exit scripts/integration_tables.py --run P12

The script reads ``6_final.odb`` and the final report of the ECO variant, the scan
stitching log of placement and the timing models in ``build/views/``. It fails if any of
them is missing or does not parse.

Outline and pins
================

The block is a rectangle of 254.988 x 212.490 um (54,182 um2) with its origin at the
lower left corner. The core, with the rows, spans 2.592 to 252.396 um in x and 2.160 to
210.330 um in y (run P12, fixed in the flow configuration). The pins are placed for the
block in R0: the descriptor and dispatch buses on the west edge, the link buses on the
east edge, the register port on the south edge and the clocks, resets and scan ports on
the north edge. Any other orientation moves them to other edges.

Every signal pin is a 0.024 x 0.084 um rectangle at the die edge. Pins on the west and
east edges are on M4 and pins on the north and south edges on M5. The pin placer ordered the bits of each bus by wire length, so bits are
neither in index order nor spread evenly. Take the exact position of each bit from
``conn_sched.lef`` or from the generated list ``doc/tables/pin_bits.csv`` (edge,
position along the edge in um, layer, port). Positions are y for the west and east
edges and x for the north and south edges.

The table gives each bus and single port by edge, with the span that its pins occupy
and the least distance between two neighbouring bits (generated, run P12).

.. include:: tables/pins.rst

Clocks
======

The three clocks are asynchronous to each other and enter on the north edge.

============  ==================  ==================================================
clock         period              drives
============  ==================  ==================================================
``core_clk``  1,212 ps (825 MHz)  everything except the two items below
``link_clk``  6,666 ps (150 MHz)  write side of the event FIFOs, event input register
``reg_clk``   20 ns (50 MHz)      register port handshake and holding registers
============  ==================  ==================================================

The block's clock trees are built and balanced inside it. The table gives the latency
from the clock port to the clock pins of the registers and of the SRAM macros, and the
spread between the earliest and the latest pin, at SS and FF (generated, run P12, from
the final report of the ECO stage with the extracted parasitics).

.. include:: tables/clocks.rst

The port budgets of *Connection scheduler interface*, section Ports, count from the mean
arrival at the block's registers. Clock the chip's registers that talk to a port at
about that arrival, or take the difference out of the budget. The P12 sign-off measured
41.6 ps of port skew on ``core_clk`` at SS (registers on port paths against their mean),
within the limit of 5% of the period. Its worst clock pin slew at TT is 26.5 ps, against
the limit of 60 ps.

Resets
======

Each reset input is active low and asserted asynchronously by the chip. It enters a
two-flop synchronizer in its own domain, and every flop behind it is reset
synchronously, since the ASAP7 scan flops have no asynchronous reset. Hold each reset
low for at least 200 ns (10 ``reg_clk`` cycles), alone or with the others, while all
three clocks run. The 200 ns cover the longest chain of crossings that a reset must
clear, 144.8 ns for ``reg_rst_n``. The derivation is in *Connection scheduler
specification*, section Clocking and resets.

==============  ========  ===============================================================
reset           minimum   what a reset of this domain alone does at the ports
==============  ========  ===============================================================
``core_rst_n``  200 ns    Every queued descriptor is lost. ``desc_in_ready``,
                          ``disp_valid`` and ``link_cmd_valid`` are low and link events
                          are dropped. After the reset the core initializes for about
                          4,100 cycles with ``desc_in_ready`` low and register accesses
                          waiting, then every phy sends CANCEL and waits for CLOSED.
``link_rst_n``  200 ns    Link events are dropped. Within 31.5 ns of the falling input,
                          every phy ends its connection without a command, requeues its
                          undispatched frames and clears its ready flag, STATUS[1] is
                          set and ``link_cmd_valid`` stays low.
``reg_rst_n``   200 ns    The register handshake restarts and ``csr_ack`` is low. An
                          access in flight is never acknowledged, and a write in flight
                          may or may not take effect. Core registers keep their contents.
==============  ========  ===============================================================

The full effect of each reset, and what happens to a request made in the first cycle
after a reset ends, are given in *Connection scheduler interface*, section Resets.

Power
=====

The supplies are ``VDD`` (0.7 V at TT) and ``VSS``. Their pins are the vertical M9
straps of the block's mesh. Each rail has 48 straps of 1.6 um on a pitch of 5.2 um,
with 1.0 um between a ``VDD`` and a ``VSS`` strap, over the full core height (2.151 to
210.339 um). M8 carries horizontal straps of the same width and pitch, and the mesh
continues down through M7 (0.544 um every 10.8 um), M6 and M5 straps to the M1 and M2
rails of the rows. The SRAM macros' M4 supply pins are crossed by M5 straps every 2.7 um.
The grid is written by ``flow/pdn.tcl``.

The block is meant to be fed by bumps directly above it. The IR analysis of the P12
sign-off assumes bumps of 16 um on a 50 um pitch for each rail, with the ``VSS`` bumps
offset by half a pitch in both directions, 20 bumps for each rail. Each bump is fed at
the M9 straps of its rail under the pad, 168 feed points for ``VDD`` and 180 for
``VSS``. ``scripts/bump_sources.py`` places them from the final DEF and writes them to
``signoff/conn_sched.power.toml``.

=======================  =====================================================
figure (P12 sign-off)    value
=======================  =====================================================
power at TT, workload    108.7 mW, 91.6 mW of it in the SRAM macros
static drop, ``VDD``     1.11% (7.75 mV), limit 2%
static drop, ``VSS``     0.98% (6.83 mV), limit 2%
SRAM power assumed       2.0 mW for each 256x64, 1.2 mW for each 256x32,
                         1.5 mW for the 128x64 register file, 4.0 mW for each
                         2048x39
=======================  =====================================================

If the chip feeds the block on a sparser bump pattern, or through its own M9 straps from
outside the outline, the drop must be analysed again with those feed points. The SRAM
figures are estimates, because the kit ships a typical view only.

Routing blockages
=================

The abstract ``conn_sched.lef`` covers the whole outline with obstructions on M1 to
M9. The block routes its signals on M2 to M7 and its supplies on M1 to M9, so the
chip must not route any signal across the block on M1 to M7. M8 and M9 over the block
hold nothing but the supply mesh, and the chip must not route across it on those layers
either. The chip joins the block only at the signal pins on the edges and at the ``VDD``
and ``VSS`` straps on M9. Keep the chip's own M8 and M9 straps outside the outline, or
line them up with the block's straps, to avoid shorts at the edge.

Scan
====

In ``shift`` mode all three clock inputs run at 100 MHz from the tester and ``scan_en``
is high. In ``func`` mode ``scan_en`` must be low. The scan ports are on the north edge.
Each chain stays within one clock domain and holds at most 600 flops, so no lockup latch
is needed. The scan flops have only an inverted output, so a chain of even length
returns its input inverted. The table gives the chains of run P12 (generated, from the
scan stitching log of placement). The scan shift simulation of the P12 database shifted
through every chain with these lengths and polarities.

.. include:: tables/scan.rst

Views
=====

``make views`` writes the hand-off views into ``build/views/`` from the final database
of the timing ECO (``6_final.odb`` of the variant ``eco``) and then reads each one back
(see below). ``make signoff`` builds them too.

=================================  ===============================================================
view                               contents
=================================  ===============================================================
``conn_sched.gds``                 layout, with the SRAM abstracts of the kit
``conn_sched.lef``                 abstract: size, signal pins, ``VDD`` and ``VSS`` on M9,
                                   obstructions on M1 to M9
``conn_sched.v``                   routed netlist for timing and simulation: logic cells, clock
                                   and repair buffers and macros, no tap, fill or decap cells,
                                   no supply pins
``conn_sched_pg.v``                routed netlist for LVS and power-aware use: every cell,
                                   taps, fill and decaps included, with ``VDD`` and ``VSS``
                                   connected to every supply pin
``conn_sched_<corner>.lib``        timing model of the ``func`` mode, one for each of SS, TT, FF
``conn_sched.spef``                extracted parasitics of the routed block, for every corner
``conn_sched_func.sdc``            constraints of the ``func`` mode against the built tree
``conn_sched_shift.sdc``           constraints of the ``shift`` mode against the built tree
=================================  ===============================================================

Use ``conn_sched.v`` with ``conn_sched.spef`` and the mode's SDC for timing of the
block itself, and for gate-level simulation. Use ``conn_sched_pg.v`` for LVS of the chip
and for power-aware checks. The SDC files refer to register clock pins inside the block
(``-reference_pin``), so they are read with the routed netlist, not with the timing
model.

The block is signed off at three corners: SS for setup, FF for hold, and TT for power
and typical timing. Each timing model is named after its corner and its conditions,
which come from the kit's Liberty headers, and its Liberty header carries them in
``nom_process``, ``nom_voltage``, ``nom_temperature`` and ``operating_conditions``.
The table gives the models with the clock tree path that each holds, from the clock
port to the earliest and the latest register (generated, from the views of run P12).
These paths carry the block's early and late derates and no port driver, so they span
a little more than the latencies under Clocks.

.. include:: tables/models.rst

Note these limits of the models:

- The kit's extraction rules hold one RC corner, so every corner uses the same
  parasitics (``conn_sched.spef``).
- The SRAM macros have a typical view only (0.7 V, 25 C), which is read at every
  corner. The arcs through the SRAMs in the SS and FF models are therefore estimates.
  The block's own timing carries a 10% derate on the SRAMs for this, and the models
  include it, as they include the block's 5% derate on cells and nets. Do not derate the
  model cell again.
- Each model is written in an OpenROAD session with only its own corner loaded. With
  several corners loaded, the fast model took the slow corner's clock-to-output times,
  which hides hold misses at the chip. For the same reason, read one model at a time
  when you time the chip at a corner.
- The models are written from the ``func`` constraints without ``set_driving_cell``,
  because ``write_timing_model`` adds the driving cell's delay to every arc. The chip's
  own drivers apply.
- The models cover the ``func`` mode. Time the scan ports in ``shift`` mode on the
  routed netlist with ``conn_sched_shift.sdc``.

``make views`` reads every view back once in the installed tools and prints what it
read. The routed netlist is read in OpenROAD with the kit's LEF and SS Liberty, its SDC
and the SPEF, and the worst path is reported. The netlist with supply pins is read with
the ``shift`` constraints. Each timing model is read in a session of its own with the
abstract and a wrapper that instantiates the model, and the west ports are timed at their
budgets. KLayout reads the GDS and reports the top cell, its box and the number of layers
with shapes. A view that cannot be read stops ``make views``. These read-backs show that
the files load and agree with each other. They are no part of the sign-off.

Cell list
=========

The block uses the restricted cell list of the product's yield qualification. The list
removes every logic cell below x1 drive, every SLVT flop, latch and clock gate, and the
adder and majority cells. Tap, filler and decap cells stay. SLVT cells may make up at
most 28% of the standard cell instances. Run P12 used 249 SLVT cells of 75,693 (0.3%)
and no banned cell.

To use the list for another block, run ``scripts/cell_list.py`` (``make cells`` does
the same) with ``FLOW_HOME`` set to the ``flow`` folder of OpenROAD-flow-scripts. It
copies the ASAP7 platform into ``build/platform/asap7`` of this repository and removes
the banned cells from every cell Liberty and LEF file of the copy, and prints how many
it removed by rule. Set ``PLATFORM_DIR`` of the other block's flow to that copy, so that
no step can pick a banned cell. Then check the block's netlist::

    python3 scripts/check_cells.py path/to/block.v [--top NAME]

The check counts the standard cell instances below the top module, with macros, taps,
fill and decaps apart, and prints the number of banned instances and the SLVT count and
share. It fails on any banned cell, on an unknown cell type, on an SLVT share over 28% and
on a netlist that it cannot parse. ``make signoff`` runs it on ``build/views/conn_sched.v``,
and ``make cases`` shows it failing on a netlist with one banned cell.

Release 1.2
===========

Release 1.2 adds two registers in the core domain and changes no port, clock, mode or
pin. Software written for release 1.1 keeps working, since it never writes the new
addresses and the reset response time lies above the link layer's own timeouts.

=======  ===========  ======  ===============================================================
address  name         access  use
=======  ===========  ======  ===============================================================
0x0006   RSP_TIME     RW      response time of every wait for a link answer, reset ten units
                              of 131,072 ``core_clk`` cycles (1.43 to 1.59 ms at 825 MHz)
0x0007   RSP_TIMEOUT  RW1C    one sticky bit per phy, set when a wait ended at the response
                              time, cleared by writing 1 or by a core reset
=======  ===========  ======  ===============================================================

A phy whose OPEN gets no answer in time ends the attempt as on BREAK and sends CANCEL
as soon as it has released the target. An unanswered CLOSE ends the connection as on BREAK, and an
unanswered CANCEL is sent again. A late answer is taken as the event table of
*Connection scheduler interface* says for the phy's state when it arrives. Poll
RSP_TIMEOUT to learn that the link layer lost or withheld an answer.

Release 1.2 also mends three faults of release 1.1. A return of a failed target's
frames stopped at a frame with close after and left the phy holding the target for good.
A PHY_STATUS down in the cycle of a grant could send the OPEN to a link that was down,
and one in the cycle in which the command fan-in took an OPEN left that OPEN without the
CANCEL it owes, so that a later connection could carry frames of another target. Release
1.1 should not be used where targets fail or links go down under load.

The block of release 1.2 is built from its RTL through the whole flow, with the outline,
pin plan, power grid and flow settings of release 1.1 (runs P11 and P12). Its placement
and routing are new, so every view of release 1.1 is replaced.

Known weaknesses
================

These are outside the sign-off checks, and are listed so that you can allow for them:

- The macros have typical timing views only, so paths through them are estimates at SS
  and FF, and their power is what their Liberty states.
- Hold is +7.1 ps at FF and setup +2.9 ps at SS at the worst endpoints in the P12
  sign-off, the smallest margins of the block.
- The event FIFO of each phy cannot be filled with legal link traffic. The ``link_reset``
  run fills one with ``link_clk`` at 1.0 ns, outside the stated clocks. An event that meets
  a full FIFO is dropped without a record of the drop. The response time then ends the
  phy's wait for the dropped answer and sets its RSP_TIMEOUT bit.
- Port fairness on shared targets is measured for pairs of ports released up to three
  cycles apart (run ``arbiter``), not for all four ports sharing one row set.
- Two mutants survive (28 of 30 caught in the P12 sign-off): bit 5 of the retry
  sweep's wait counter, and an inverted write clock of the eligibility RAM, which no legal
  input tells apart.
- The block has 67,787 synthesized cells against the plan's 51,520.
