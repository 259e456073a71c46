=========================================
P4: first routed block and full sign-off
=========================================

The P4 run of commit ``79ea73c`` (RTL as in ``1d588d4``) went on from global routing to
detailed routing and the final stage, on eight threads in 87 minutes for the whole
run. Detailed routing converged in nine iterations::

    [INFO DRT-0199]   Number of violations = 23458.
    [INFO DRT-0199]   Number of violations = 3558.
    ...
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.

The final report of the flow read setup +2.94 ps at SS and hold -1.89 ps at FF.

Sign-off
========

``make signoff`` then ran on the routed database with the sign-off configuration of
commit ``9d51b97`` (the crossing list included). The verdict was::

    SIGNOFF FAIL conn_sched (not signed off): 21 passed; failed: gatesim, crossings, ir,
    slack, electrical, record; open: mutants

These checks passed: placement, size, structure, design, grid, equiv, parasitics,
corners, lvs, bench, coverage (99.6% of lines, 99.0% of branches), power, clocks,
constrained, exceptions, sdc, macros, routing, drc, rtl and goals.

=====================  ===========  ===========  ===========
figure                 SS           TT           FF
=====================  ===========  ===========  ===========
setup, func (ps)       +2.9         +230.9       +332.5
hold, func (ps)        +12.5        +7.6         -1.9
setup, shift (ps)      +207.1       +527.0       +706.0
hold, shift (ps)       +12.5        +7.6         -1.9
=====================  ===========  ===========  ===========

Other figures of the run: 0 router violations, 0 DRC violations beyond the 18 rules
that stock blocks break (65,756 markers there, not judged), LVS clean, power 106.6 mW
at TT (91.5 mW of it in the macros), clock slew 43.2 ps at TT, port skew 37.1 ps,
utilization 58.3%, 73,558 placed cells.

Failures and their causes
=========================

IR drop::

    fail drop/VDD: 4.8501 % (at most 2), 34 mV at g_sas[4].u_mem/u_macro (228.356, 189.216)
    fail drop/VSS: 4.3664 % (at most 2), 30.6 mV at u_elig_mem/u_macro (123.088, 18.72)

The average drop was already 23 mV (3.3%), so the whole grid was weak rather than one
spot. The same analysis was repeated with each group of layers at a quarter of its
resistance: M1 to V4 gave 4.70%, M5 to V7 4.00%, and M8, M9 and V8 2.02%. The top mesh,
a 1.6 um strap every 25 um for each rail, held most of the drop. Commit ``0b947e4`` puts
a strap every 5.2 um on M8 and M9, which the deck's 2 um width limit and 1 um wide-metal
spacing allow.

Slew::

    fail slew/func/SS: 52 pins over; worst u_dispatch/place14184/A 0.3712 ns (at most 0.32)

Nine high-fanout nets gained load from their routed wires. Repair now over-fixes slew
by 25% and capacitance by 20% before routing, and the ECO stage repairs what is left on
the extracted wires.

Hold at FF::

    fail hold/func/FF: -0.00189 ns (at least 0), u_queue/queued_q[1833]$_DFF_P_/QN to
    u_dispatch/out_q[69]$_DFF_P_/SI; 3 of 20810 endpoints miss

The hold margin of repair rises from 15 to 25 ps, and the ECO stage repairs hold with
5 ps of margin on the extracted wires.

Crossings: the acknowledge of the register port was an AND of two core flops ahead of
its synchronizer, and the read data then counted as unqualified. Commit ``3fad0cd``
registers the acknowledge.

Gate-level simulation failed in 14 of 20 items. Most runs sent frames to targets whose
state words were never written, which passed only from a zero start; commit
``d87287b`` writes every target before its first frame. The run ``close`` failed from
every start on both netlists with a CLOSE 68 cycles into an idle time of 77, which the
RTL does not do; it has not been diagnosed yet.

Mutants: the harness's run of ``test=arbiter`` measured 4.238 cycles per decision, as
before.

Record: ``runs/signoff.csv`` had no row yet.
