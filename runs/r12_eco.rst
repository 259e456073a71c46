===========================================================
R12: functional ECO of release 1.2 on the release 1.1 block
===========================================================

Release 1.2 bounds every wait for a link answer by a response time (*Connection scheduler
interface*, sections Link events and Registers). The change goes in as a functional ECO on the
routed database of release 1.1. This record covers the stages that ran in this build folder
from commits ``d28c4b8`` to ``0610163``, with the start database built from a clean clone.
The block has been routed twice; neither route is signed off, and release 1.2 is not signed
off. The ECO stages ran in a fresh clone of the repository with its own build folder, on the
pinned 12 threads, each at the commit named where it is described.

Start database
==============

``make start_db`` extracts commit ``f2bf34a`` from the repository's history into
``build/r11/src`` and builds it with its own make on the pinned 12 threads. In a fresh clone
with an empty build folder it took 1 h 37 min (peak 34.8 GB) and ended with::

    start_db: .../build/r11/src/build/flow/results/asap7/conn_sched/eco/6_final.odb md5 f41fa77cfe130dbb2a03e812abab4aa8 equals the P10 release database

Its placed database equals P10's too (``3_place.odb`` md5 ``5492f57b``). The synthesized
netlists differ only in their source-path attributes.

Netlist of the patched RTL
==========================

The patched RTL was synthesized with the release settings (``make r12_synth``). Hierarchical
synthesis numbers the generated nets of the whole design, so modules whose RTL did not change
came out restructured: 2,239 register, clock gate and macro inputs differed in structure
from release 1.1, in the port arbiters, the retry engine and the event crossings too. The
netlist of release 1.2 therefore takes the 18 modules of the changed files (the sixteen
connection managers, the register file and the top level) from the new synthesis and the
other 279 modules from release 1.1 (``scripts/r12_merge.py``). Its 67,784 cells are
``files.synth`` of the release 1.2 sign-off configuration.

Register correspondence
=======================

``scripts/r12_equiv.sh`` matches the registers of both netlists by name in Yosys
(``equiv_make``, ``equiv_simple``) with the memories' read data as free signals. Of 11,131
matched signals, 7,827 were proved. The registers left unproved are listed in
``build/r12/equiv/changed.txt`` (2,227, most of them behind memory data). The patch treats a
register input as changed only if its structure differs from release 1.1 and the proof did not
keep it. That left 128 changed inputs: the state, kind and need_cancel registers of each
connection manager and the read data register of the register file, plus 103 new registers.
670 inputs that differ in structure only keep their release 1.1 cones. ``equiv_induct``
first stopped on the clock gate, which had no SAT model, and with a model it was stopped
after 20 minutes. Without induction a register input is left unpatched only where one step
of its next state is proved equal. The clock gate is modelled as its clock input here, so
clock enables are compared by structure in the patch, not by this proof.

A stray run of ``r12_equiv.sh`` once wrote an empty list over a good one, and a patch that read
it added only the new registers; that database was not routed. The script now fails when its
log counts unproven signals and no register is listed, and on a log without a count. It was
seen failing on a missing netlist; the empty-list guard has not been seen failing. The list of
this record's runs has 2,227 registers, and the proof took 34 minutes.

Patch
=====

``scripts/r12_patch.py`` copied the cones of the changed inputs from the new netlist, reusing
every old net that carries the same signal (by structure, by truth table over at most 16 leaves,
or over a cut of at most 14 matched nets), and swept the gates left without loads::

    r12_patch: 103 registers added, 0 removed, 128 register, gate or port inputs changed
    r12_patch: 717 of 5980 inputs retapped to a nearer net of the same signal
    r12_patch: added 2772 cells (103 registers), removed 670, reconnected 231 pins

2,209 of the added cells lie in the connection managers and 563 in the register file. The
removed cells are 668 synthesis gates of those modules and the two repair buffers
``u_csr/wire23182`` and ``u_csr/place12244`` on their nets. Each
new register is an SDFH flop spliced into the chain of the nearest flop on its clock, and the
traced chains have 322 to 370 flops in the core domain (17 of 322, 7 of 323, one each of 328,
338, 354 and 370), 331 and 332 in the link domain and 44 and 45 on the register port.

Placement and repair
====================

``flow/r12_route.tcl`` frees the fill within 4 um of each new cell, legalizes the new cells with
every start cell locked, and repairs against placement estimates with the nets that have no new
pin marked dont_touch. The repairs may resize start cells; every such start cell is set back to
its own master afterwards, and from ``4b67707`` on the patch's own cells are then sized again with
every start cell held (dont_touch), before the hold repair:

==================================  ===========  =========  ======================================
placement estimates                 setup (ps)   hold (ps)  stage
==================================  ===========  =========  ======================================
before the repairs                  -141.5       -0.3       both routes
after the repairs                   -84.8        +10.1      first route (``78a26f3``)
start cells set back                -78.6        -0.3       second route (``d8631ba``)
after the repairs                   -75.3        +10.5      second route, hold margin 30 ps
==================================  ===========  =========  ======================================

In the first route the repairs added 23 cells, in the second 360 (339 of them hold buffers).
The estimates read the routed start nets pessimistically: an unchanged path into
``u_queue/elig_write_data[10]`` reads -58.1 ps here against the +3.0 ps floor of P10's sign-off.

First route: incremental global route
=====================================

An earlier detailed route that kept the wires of the unchanged nets stopped on DRT-1231 (pin
without access point) at SE pins of start flops next to new cells::

    [ERROR DRT-1231] Pin u_csr/inact_time\[10\]$_SDFFE_PP0P_/SE does not have access point

The stage then removed every signal wire after an incremental global route of the changed
nets and routed the whole block on the guides. One such run was killed out of memory (35.1 GB)
beside the test runs; the next ran alone in a clean clone (stages of ``78a26f3``): detailed
routing took 65 min 33 s at a peak of 36.4 GB and ended with 0 violations
(32,693, 5,217, 3,712, 227, 7, 2, 2, 0) and 0 antenna violations.

The flow's extracted report read setup -151.7 ps (TNS -16.1 ns) and hold -10.1 ps. The sign-off
run on that database passed ``equiv``, ``rtl``, ``frozen``, ``bench`` (16 of 16), ``coverage``,
``mutants``, ``drc``, ``crossings`` and the constraint checks, and failed ``routing`` and ``lvs``::

    fail opens: 2795 of 78526 signal nets open: net23699 (g_phy[3].u_conn/_0983_/B on M1 at 178.983 93.807 um does not reach g_phy[0].u_conn/_0754_/A), r12_net_99 (...)

with ``parasitics`` (the same 2,795 nets), ``electrical`` (an unrouted scan enable of
``u_csr/prescale``, 2.6 ns) and ``slack`` (hold -10.1 ps at FF on scan hops between new flops)
failing with them. An incremental global route sees only the changes made between its start
and its end, and the patch and the repairs come before it. So nets that had gained pins kept
their release 1.1 guides, the patch's new nets got none, and the detailed router, which
routes within the guides and counts no opens, left them open. The detailed router's count of 0
violations is therefore no proof of connection here; only sign-off's ``routing`` and ``lvs``
show it.

The setup misses of that database lie on start paths. The patch hangs its new cones on the
outputs of the state registers, whose nets were small in release 1.1. From P10 to the first
route, with the same cells on the path from ``g_phy[3].u_conn/state[2]`` through the retry
engine to ``g_phy[14].u_conn/dispatch_enable``, the register's output went from 2 loads and
1.7 fF to 10 loads and 13.2 fF, and the inverter behind it from 8 loads and 6.8 fF to 13 loads
and 22.3 fF; the path went from +61.9 to -151.7 ps. The swap stage (``flow/r12_timing.tcl``)
brought setup to +2.1 ps with 537 threshold voltage swaps of start cells on those paths, each
listed in its log. It could not mend the hold misses, which run straight from one new flop's
output into the next one's scan input; trying the launching register too (from ``4b67707``)
left -0.9 ps. Buffering the new loads away from the start nets would cost fewer swaps, and was
not tried.

``runs/layout_r12_first.png`` shows the first route after the swap stage (``make picture
ECO_VARIANT=r12t``), with the 2,795 open nets; it is the only routed picture of release 1.2.

Second route: full global route
===============================

From ``4b67707`` the stage removes every signal wire and routes the whole block globally, so
every net gets guides for its present pins. The hold repair keeps a 30 ps margin against the
20 ps between estimate and extraction on the scan hops. Without pin access the global router
was still removing overflow after 28 extra iterations, where the release flow needed two, and
with pin access after 10; both runs were stopped. The stage now runs pin access and the release
flow's global route arguments and lets overflow that remains pass to the detailed router
(``d8631ba``). That run ended its 30 iterations with 92 gcells over (5 horizontal and 3
vertical at most), and a wire length of 788,081 um against P10's 654,983::

    M2   687586   179758   26.14%   1 / 0 /  9
    M3  1164364   378556   32.51%   0 / 1 /  5
    M4   899221   173804   19.33%   2 / 0 / 36
    M5  1054502   192439   18.25%   0 / 1 /  7
    M6   880903   131416   14.92%   2 / 0 / 27
    M7   888414    49678    5.59%   0 / 1 /  8

The new and repair cells sit packed in the sites freed around their first places, which is
where the router finds the overflow.

The 84 congested gcells all lie in one window of about 20 x 23 um (x 169 to 190 um, y 82 to
105 um), where the sixteen connection managers sit; 2,209 of the patch's cells belong to
them. The stage packs the new and repair cells into the sites freed within 4 um of their
first places, so the patch adds its logic to the densest part of the block.

The detailed route of that run did not converge as release 1.1's had:

====================  =======================  ========================
iteration             P10 (release 1.1)        R12, second route
====================  =======================  ========================
0                     23,977                   42,420
1                     3,597                    17,700
2                     2,637                    17,828
3                     48                       10,418
====================  =======================  ========================

Iteration 3 took 22 min 33 s, at a peak of 38.2 GB. The run was stopped in iteration 4, as it
would not have converged in the time left.

A trial then legalized each new and repair cell with two empty sites on either side, in the
sites freed within 8 um of its first place, and stopped after the global route
(``R12_STOP=grt``, the stage of ``d8631ba`` with that change, not committed). Setup on
placement estimates read -292.2 ps before the repairs and -112.7 ps after them (against -141.5
and -75.3 ps packed), and the global router was still removing overflow after its 30 extra
iterations and 9 more of a second round, when it was stopped. Spreading the cells within a few
microns of the hot spot neither clears it nor keeps the timing, so the trial was not adopted.

A second trial removed all fill and placed the new cells by global placement at a density
target of 0.6, every start cell locked (``global_placement -incremental -density 0.6
-routability_driven``; the placer reported every cell placed and ran in full). Setup after the
repairs read -75.0 ps, as packed, but the global router was again still removing overflow after
30 extra iterations and 8 of a second round, when it was stopped. So the overflow does not come
from the new cells' local density alone. The global route's wire length (788,081 um, 20% over
P10's, far more than the patch's own nets can add) points at long nets. One suspect, not yet
measured, is inputs that the patch retapped to a net of the same signal in another connection
manager, which would cross the hot spot. Neither trial is in the committed stage.

Not done
========

- A detailed route of release 1.2 with every net connected and no violation: the first route
  left 2,795 nets open, the second had not converged when this record was written.
- Extraction, timing swaps, views and sign-off of a complete route. The sign-off run of the
  first route is the only one, and its passes on ``equiv``, ``rtl``, ``frozen``, ``bench``,
  ``coverage``, ``mutants``, ``gatesim`` (22 of 22), ``drc``, ``power``, ``ir`` and ``goals``
  hold for that database, not for a routed release 1.2.
- The clean-checkout run of the release 1.2 target to the end and ``signoff run --release``.

Next steps, from what the runs above showed:

- Find the long nets first: compare each net's global route length with P10's, and limit the
  patch's retapping to nets of the same connection manager (or buffer the far taps), then judge
  the global route (overflow 0, as in P10) before a detailed route. Padding within 8 um and a
  global placement of the new cells at density 0.6 did not clear the overflow.
- Keep the start nets' load: drive the new cones from the state registers through one buffer
  per tapped net, which also spares most of the 537 threshold voltage swaps of start cells.
- Keep the full global route of ``4b67707``: the incremental route cannot see changes made
  before its session.
