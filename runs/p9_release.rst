=========================================
P9: release build from a clean checkout
=========================================

Run
===

P9 is the release build. ``run.sh`` cloned the repository at commit ``dfc0589`` into an empty
folder, linked an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record`` on the pinned
12 threads. At that commit the RTL of ``1b95068`` (the port arbiter fix), the constraints, the flow,
the views and the testbench had all landed. The floorplan hook printed the derived and the frozen
outline::

    floorplan: cells 8839.7 um2 + macros 20273.2 um2 = 29112.9 um2
    floorplan: core 51987.3 um2 at 56% -> 249.804 x 208.170 um (1.200 to 1), 56.0% used
    floorplan: fixed outline die {0 0 254.988 212.490} core {2.592 2.160 252.396 210.330}, 56.0% used

The clock tree stage inserted 7,744 hold buffers (4,277 endpoints missed hold before). Global
routing ended with no overflow::

    Total          5575478        903025           16.20%             0 /  0 /  0
    worst slack max 0.20
    worst slack min 5.70
    tns max 0.00

These figures, and the clock tree stage's (setup -1.19 ps, hold +4.60 ps), equal those of a
placement of the same RTL in another folder an hour earlier, on the same thread count.

Detailed routing converged in seven iterations, in 69 min 59 s at a peak of 34.8 GB::

    [INFO DRT-0199]   Number of violations = 24340.
    [INFO DRT-0199]   Number of violations = 3442.
    [INFO DRT-0199]   Number of violations = 2815.
    [INFO DRT-0199]   Number of violations = 100.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Synthesis to the end of the ECO stage took 1 h 56 min.

First pass: setup miss after routing
====================================

The ECO stage of ``dfc0589`` read -0.03 ps of setup on the extracted wires and had no step to
repair it::

    eco: before the swaps
    worst slack max -0.03
    worst slack min 3.90
    tns max -0.03

The final report also showed a clock pin far over the usual slew::

    clock: worst clock pin slew 88.8 ps at scan_link_q[0]$_DFF_P_/CLK

The run was stopped in the views stage, before sign-off. Commit ``50aabe4`` added a setup step to
the ECO: each setup path under 2 ps gets one combinational cell moved one threshold-voltage flavour
down, from the endpoint back, and a swap stays only if the worst setup slack does not drop and hold
stays above 1 ps. The clone was pulled to ``50aabe4``, and ``make signoff`` ran again from the ECO
stage, the only stage whose input had changed::

    eco: 2 swaps for setup in 2 rounds, worst setup slack 6.44 ps
    eco: after the swaps
    worst slack max 6.44
    worst slack min 3.90

Second pass: clock slew at two scan-out flops
=============================================

Sign-off of the second pass passed its timing, electrical, crossing and LVS checks (slack 36 of 36
items). It was stopped before the clock check, to free memory for a trial of the next ECO step. The
flops ``scan_link_q[0]`` and ``scan_link_q[1]`` (the ends of the two link-domain chains, placed by
the scan-out pins on the north edge) hang on the branch net ``clknet_2_0_0_link_clk``, 96 and 66 um
from its buffer. Timed at TT on the routed wires, their clock pins saw 79.3 and 73.6 ps of slew,
against the limit of 60 ps. A stronger driver gave 77.1 ps, since the wire dominates.

Commit ``1c6aac7`` gave every register more than 60 um from its clock driver a leaf buffer
of its own (a BUFx4f at the registers' middle), with the rows refilled, the two nets routed again
and the block extracted anew. Only this net met the rule. The clone was pulled to it and ``make
signoff`` ran again from the ECO stage. The buffer was placed, but detailed routing went over the
whole block again (555 violations after the first pass, 36 GB) and stopped after 38 minutes on two
pins of nets that the step had not touched::

    eco: clknet_2_0_0_link_clk gets eco_clock_leaf_023736 at (209.4, 185.5) for 2 registers
    [INFO DRT-0199]   Number of violations = 555.
    [INFO DRT-0199]   Number of violations = 544.
    [ERROR DRT-1231] Pin g_phy\[12\].u_conn/wait_time\[6\]$_DFFE_PP_/D does not have access point
    Error: eco.tcl, 98 DRT-1231

Commit ``d45f1ed`` took the step out again, and ``62a1a53`` lists the two clock slew items in
``signoff/pending``. The clone was reset to ``62a1a53`` and ``make signoff`` ran once more from the
ECO stage, which repeated the two setup swaps of the second pass exactly.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` at ``62a1a53`` took 1 h 3 min from the ECO stage (10.6 GB
peak) and ended::

    OPEN  clocks       20 of 22 items passed, 653 s
            fail slew/func/TT: 79.304 ps (at most 60), scan_link_q[0]$_DFF_P_/CLK; 6 of 9774 pins over
            fail slew/shift/TT: 79.304 ps (at most 60), scan_link_q[0]$_DFF_P_/CLK; 6 of 9774 pins over
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN conn_sched (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the lock and the three outline goals among them. The six clock pins over
the slew limit are the two scan-out flops of the link domain (79.3 and 73.6 ps) and two pairs of
``rate`` flops behind the gated ``field_clk`` of phys 11 and 4 (77.4 and 63.5 ps), all timed at TT
on the routed wires. They stand in ``signoff/pending``. The block is therefore not signed off.

``signoff run signoff/conn_sched.toml --release`` then ran on the same build in 43 min. Under the
release bars the open item fails, and the record check compared the figures with the renewed
``runs/signoff.csv``::

    FAIL  clocks       20 of 22 items passed, 1492 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL conn_sched (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ==============  ==============
figure                            P8              P9
================================  ==============  ==============
synthesized cells                 66,555          66,757
cells after the tree and repair   73,896          75,270
setup WNS func SS / TT / FF       +11.6 / +290.8  +6.4 / +267.6
                                  / +382.8 ps     / +365.3 ps
setup WNS shift SS                +257.1 ps       +347.3 ps
hold WNS SS / TT / FF             +18.9 / +12.2   +3.9 / +4.9
                                  / +1.6 ps       / +5.2 ps
clock pin slew at TT              43.5 ps         79.3 ps (open)
port skew, core_clk at SS         49.0 ps         54.4 ps
IR drop VDD / VSS                 1.09 / 0.85%    0.88 / 0.85%
power at TT                       108.5 mW        108.6 mW
SLVT share                        0.6% (447)      0.3% (250)
coverage, lines / branches        99.1 / 98.5%    99.2 / 98.9%
mutants                           27/30, 20/20    27/30, 20/20
================================  ==============  ==============

The mutant draw moved with the port arbiter change. Mutant 5 of the earlier draw (the release
pick's pointer compare) is not drawn now, and the release order check that caught it stays in the
``close`` run. The survivors are 7 and 18, as before, and 28 (``queue_mgr.sv`` line 552, bit 34 of
``clear_row`` stuck at 1 in the queue-valid update), which has no test yet.

The DRC deck ran on 115 of the 572 windows, and 108,469 markers in 17 rules that stock blocks also
break were not judged. The views were built and read back in the same run, and the cell check of
the routed netlist printed::

    check_cells: 75270 standard cell instances, 20 macros, 0 tap, filler and decap cells
    check_cells: banned instances 0
    check_cells: SLVT instances 250 of 75270, 0.3% (cap 28%)

The scan shift simulation shifted through every chain (22 of 322 and 6 of 323 flops on
``core_clk``, 331 and 332 on ``link_clk``, 44 and 45 on ``reg_clk``). The layout picture is
``runs/layout_p9.png``, and worst paths, congestion and IR drop are in ``runs/p9_excerpts/``.

Not done
========

The clock slew of the six pins needs the leaf buffers that the ECO could not route. The next
attempt is a rule in the clock tree stage (``flow/post_cts.tcl``) that gives registers far from
their driver a leaf of their own before routing, or an ECO that keeps the fill and routes only
the two changed nets. Neither was run. Mutant 28 needs a test. The build was not repeated from a
fresh clone at ``62a1a53``. That commit differs from ``dfc0589`` only in the ECO script, the
pending list and documents.
