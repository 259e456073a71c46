======================================================
P8: routed block of the frozen RTL, and its sign-off
======================================================

Run
===

P8 ran the flow of commit ``42ec917`` (RTL as in ``bd009fb``, the outline frozen in
``flow/config.mk``) from an empty build folder with ``make eco views power_sources
FLOW_THREADS=12``. The whole flow, synthesis to the ECO stage and the views, took 1 h 53 min,
with a CI run on three threads beside it. The floorplan hook printed the derived and the
fixed outline, which agree::

    floorplan: cells 8813.2 um2 + macros 20273.2 um2 = 29086.3 um2
    floorplan: core 51939.9 um2 at 56% -> 249.804 x 208.170 um (1.200 to 1), 55.9% used
    floorplan: die 254.988 x 212.490 um (1.2000 to 1), margins 2.592 and 2.160 um
    floorplan: fixed outline die {0 0 254.988 212.490} core {2.592 2.160 252.396 210.330}, 55.9% used

The clock tree stage inserted 6,505 hold buffers (4,351 endpoints missed hold before). Global
routing ended with no overflow on any layer, setup +0.07 ps at SS and hold +13.35 ps at FF, the
same figures as the P7 run of the same RTL, whose detailed route had not landed::

    Total          5575395        871042           15.62%             0 /  0 /  0
    worst slack max 0.07
    worst slack min 13.35
    tns max 0.00

Detailed routing converged in seven iterations, in 64 min 28 s at a peak of 35.8 GB::

    [INFO DRT-0199]   Number of violations = 23868.
    [INFO DRT-0199]   Number of violations = 3368.
    [INFO DRT-0199]   Number of violations = 2657.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

On the extracted wires the ECO stage found nothing to repair::

    eco: before the swaps
    worst slack max 11.58
    worst slack min 1.62
    tns max 0.00
    eco: 0 swaps for hold in 0 rounds
    eco: 0 swaps for slew

The final report gave these clock tree figures (latest rising arrival at each clock pin)::

    clock: registers core_clk slow       9022 pins latency min  343.6 mean  394.4 max  430.4 ps, spread  86.8 ps
    clock: registers core_clk fast       9022 pins latency min  217.8 mean  249.2 max  277.0 ps, spread  59.2 ps
    clock: registers link_clk slow        663 pins latency min  187.5 mean  195.0 max  206.1 ps, spread  18.6 ps
    clock: registers reg_clk slow          89 pins latency min  224.4 mean  230.0 max  236.1 ps, spread  11.7 ps
    clock: macros    core_clk slow         20 pins latency min  393.2 mean  418.6 max  445.6 ps, spread  52.4 ps
    clock: worst clock pin slew 50.7 ps at u_dispatch/g_skid[0].entry_q[71]$_DFF_P_/CLK

The cell-list check on the routed netlist and the scan shift simulation passed::

    check_cells: 73896 standard cell instances, 20 macros, 0 tap, filler and decap cells
    check_cells: banned instances 0
    check_cells: SLVT instances 447 of 73896, 0.6% (cap 28%)
    scan_shift: chain  0 length 322 inverted    (chains 0 to 21: 322 flops, 22 to 27: 323)
    scan_shift: chain 28 length 331 true        (chain 29: 332; chain 30: 44; chain 31: 45)

The layout picture is ``runs/layout_p8.png``; worst paths, congestion and IR drop are in
``runs/p8_excerpts/``.

First sign-off run
==================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran at commit ``7d34a86`` with the
pending list of that commit. Its verdict::

    SIGNOFF FAIL conn_sched (not signed off): 23 passed; failed: crossings, ir, slack,
    electrical, record; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Crossings, IR drop, slack, electrical and record failed only on their pending rows, which
nothing failed under any more::

    fail pending/*: nothing fails under the pending row conn_sched:slack: remove the row

IR drop, with the 168 VDD and 180 VSS bump points of ``signoff/conn_sched.power.toml``::

    pass drop/VDD 1.0906 % (at most 2), 7.63 mV at clkbuf_3_7_0_core_clk_regs (186.354, 109.89)
    pass drop/VSS 0.85257 % (at most 2), 5.97 mV at u_elig_mem/u_macro (123.196, 18.72)

P4 had 4.85% and 4.37% on the sparse mesh; the dense M8 and M9 mesh of ``0b947e4`` cured it.
Power, with the workload at the signed-off register clock over the sustained traffic
(401,484 to 435,141 ns), passed at 108.5 mW at TT, 91.6 mW of it in the macros.

Gate-level simulation passed 19 of 20 items. The run ``close`` failed on the final netlist
from every start::

    fail final/test=close fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at
    core cycle 32: scan_out 89e4ec83 after scan_in ffffffff was held for a register clock period

The bench's scan check expected the one-flop chain ends of the RTL, where the netlist has
chains of 44 to 332 flops, 24 of them inverted. Commit ``b6b2505`` holds each pattern for 600
cycles of the slowest chain clock, takes each chain's polarity from the first pattern, and
runs the check before startup with every domain in reset.

=====================  ===========  ===========  ===========
figure                 SS           TT           FF
=====================  ===========  ===========  ===========
setup, func (ps)       +11.6        +290.8       +382.8
hold, func (ps)        +18.9        +12.2        +1.6
setup, shift (ps)      +257.1       +559.1       +712.8
hold, shift (ps)       +18.9        +12.2        +1.6
=====================  ===========  ===========  ===========

Total negative slack is 0 in every mode and corner. Other figures of the run: 0 router
violations, DRC 0 on the 115 windows that the deck ran (109,130 markers in 16 rules that stock
blocks break too, not judged), LVS clean (0 opens of 75,029 nets, 0 shorts), clock slew
43.5 ps, port skew 49.0 ps, utilization 58.3%, 73,896 placed cells (60,084 logic cells
without buffers and ties), lines 99.1% and branches 98.5% covered, mutants 27 of 30 and 20
of 20. The run wrote ``runs/signoff.csv`` with 20 figures.

Second sign-off run
===================

``make signoff FLOW_THREADS=8`` ran again at commit ``d041f76``, with the pending list empty and
``runs/signoff.csv`` of the first run. Every figure above came out the same, and record
passed 22 items. Its verdict::

    SIGNOFF FAIL conn_sched (not signed off): 28 passed; failed: gatesim; not applicable:
    frozen, antenna, rebuilt, levels, faults

    fail final/test=close: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at
    core cycle 30: csr_ack high while the register port is in reset

The longer scan check now shifted the register port's chains while that domain was in reset,
and on the netlist the acknowledge flop moves with the shift. The bench's core-clock checks
already skipped shift; commit ``0413c4b`` makes the register-clock checks skip it too, and
three register cycles after it.

Third sign-off run
==================

``make signoff FLOW_THREADS=8`` ran at commit ``0413c4b`` on the same database. Its verdict::

    SIGNOFF PASS conn_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Gatesim passed 20 of 20 items, on the synthesised and the final netlist from three random starts
and from all ones. Every figure equalled the second run's but the bench's simulation time, and
record passed 22 items against ``runs/signoff.csv``. The excerpts in ``runs/p8_excerpts/``
(worst path of each mode, corner and check; global route overflow and detailed route
violations; IR drop and power) come from this run, by ``scripts/excerpts.py``.

The checks that had nothing to judge: frozen (the configuration freezes nothing), antenna (the
kit has no antenna rules), rebuilt (no committed view is listed), levels (no hardened block)
and faults (none listed).
