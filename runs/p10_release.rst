=====================================================
P10: signed-off release build from a clean checkout
=====================================================

Run
===

P10 is the release build. ``run.sh`` cloned the repository at commit ``f2bf34a`` into an empty
folder, linked an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record`` on the pinned
12 threads, then ``signoff run signoff/conn_sched.toml --release`` on the same build. The commit
differs from P9's ``62a1a53`` in the clock tree stage and in documents. The RTL, constraints,
floorplan, placement settings, ECO script and views are those of P9.

The whole ``make signoff`` took 2 h 40 min. Detailed routing set the peak memory (34.9 GB as the
flow's log counts it) and took 61 min 49 s. Synthesis to the end of the ECO stage took about 1 h 40 min, and the views, the
scan shift simulation, the cell check and sign-off the rest.

Cause and fix
=============

In P9 six register clock pins reached 79.3 ps of slew at TT on the routed wires, against the
limit of 60 ps. The tree builder had hung the two link-domain scan-out flops straight on the
branch net ``clknet_2_0_0_link_clk``, 96 and 66 um from its buffer, and it had clustered the
registers below the ``field_clk`` gates of the phys loosely. The ``rate`` flops of phys 11 and 4
sat about 40 um from their leaf buffer. The leaf split of ``flow/post_cts.tcl`` had skipped those
leaves, since each also drove a dummy load that the tree builder adds for balancing.

The clock tree stage now groups the registers of every leaf and branch net so that none lies more
than 20 um from its group's centre. A group is cut at its widest gap along its long side until it
fits. A leaf keeps its largest group and every other group gets a sibling buffer, fed from the
leaf's input. On a branch net, each group of registers more than 20 um from the buffer gets a new
BUFx12 leaf on that net. The step added 49 buffers::

    post_cts: clkbuf_far_35 takes 2 registers of clknet_2_1__leaf_g_phy\[11\].u_conn\/field_clk off the leaf
    post_cts: clkbuf_far_39 takes 2 registers of clknet_2_0_0_link_clk off the branch
    post_cts: clkbuf_far_48 takes 2 registers of clknet_2_0__leaf_g_phy\[4\].u_conn\/field_clk off the leaf
    post_cts: 49 buffers added for far registers

The flow's clock report gives the worst register clock pin slew at the slow corner:

==============================  ============================  ===========================
stage                           P9                            P10
==============================  ============================  ===========================
clock tree, placement estimate  106.4 ps, ``scan_link_q[0]``  30.9 ps, SRAM clock pin
global route                    95.2 ps, ``scan_link_q[0]``   37.4 ps, ``g_phy[13]`` flop
final report, extracted         88.8 ps, ``scan_link_q[0]``   39.0 ps, ``g_phy[13]`` flop
sign-off at TT                  79.3 ps, 6 pins over          34.2 ps, 0 pins over
==============================  ============================  ===========================

Before the clean build, the clock tree and global routing stages ran on a copy of P9's placement.
Their databases had the same checksums as P10's (``309d4a26`` after the tree, ``ce7c4128`` after
global routing), so the two builds agree at the pinned thread count.

Stages
======

The clock tree stage read -1.19 ps of setup and +9.28 ps of hold after its repair (P9: -1.19 and
+4.60). Global routing ended with no overflow::

    Total          5575479        902267           16.18%             0 /  0 /  0
    worst slack max -6.11
    worst slack min 13.73
    tns max -6.11

The setup miss at global routing is one endpoint, ``g_port[2].u_arb/read_row[1]``, which lost
6 ps to a hold buffer after setup repair had reached +0.36 ps. A trial of the ECO's setup step on
the global-route database of the copy made seven swaps and read +2.49 ps, so the build went on.
Detailed routing converged in seven iterations::

    23,977 -> 3,597 -> 2,637 -> 48 -> 9 -> 9 -> 0
    [INFO ANT-0002] Found 0 net violations.

The ECO stage read the extracted wires, moved three cells one threshold-voltage flavour down for
setup and three up for hold, and needed no new wire::

    eco: before the swaps
    worst slack max -4.23
    worst slack min -0.99
    tns max -30.02
    eco: 3 swaps for setup in 2 rounds, worst setup slack 2.97 ps
    eco: 3 swaps for hold in 2 rounds
    eco: after the swaps
    worst slack max 2.97
    worst slack min 2.28

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ended::

    PASS  clocks       22 of 22 items passed, 535 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conn_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock and the three outline goals passed (die 54,182 um2, 254.99 x 212.49 um). The worst
paths are in ``runs/p10_excerpts/timing.txt``. The setup path at SS runs from the read port of
``g_next[0]`` to ``u_dispatch/forward_word_q[10]`` (+3.0 ps), and the hold path at FF from a
synchronizer of phy 8 to the scan flop ``scan_core_q[2]`` (+3.0 ps).

``signoff run signoff/conn_sched.toml --release`` then ran on the same build in 46 min at a
peak of 11.0 GB. The record check compared the figures with the renewed ``runs/signoff.csv``::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS conn_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ===============  ===============
figure                            P9               P10
================================  ===============  ===============
synthesized cells                 66,757           66,757
cells after the tree and repair   75,270           75,266
setup WNS func SS / TT / FF       +6.4 / +267.6    +3.0 / +250.3
                                  / +365.3 ps      / +354.4 ps
setup WNS shift SS / TT / FF      +347.3 / +599.8  +373.2 / +619.4
                                  / +718.8 ps      / +725.8 ps
hold WNS SS / TT / FF             +3.9 / +4.9      +12.8 / +9.8
                                  / +5.2 ps        / +3.0 ps
clock pin slew at TT              79.3 ps (open)   34.2 ps
port skew, core_clk at SS         54.4 ps          55.0 ps
IR drop VDD / VSS                 0.88 / 0.85%     0.94 / 0.85%
power at TT                       108.6 mW         108.7 mW
SLVT share                        0.3% (250)       0.3% (259)
coverage, lines / branches        99.2 / 98.9%     99.2 / 98.9%
mutants                           27/30, 20/20     27/30, 20/20
================================  ===============  ===============

The mutant survivors of P10 are 7, 18 and 28, as in P9. The bench of ``c8aacb7``, which came
after P10, adds a step to the ``arbiter`` run that catches 28. ``signoff run --only
bench,mutants,coverage`` at ``2c3bbcc`` then passed with 28 of 30 and 20 of 20 mutants caught,
coverage unchanged (99.2% of lines, 98.9% of branches) and the bench at 15 of 15 items, in
19 min 35 s.

Not checked
===========

The DRC deck ran on 115 of the 572 windows, and 108,688 markers in 17 rules that stock blocks
also break were not judged. The views were built and read back in the same run. The cell check
of the routed netlist printed::

    check_cells: 75266 standard cell instances, 20 macros, 0 tap, filler and decap cells
    check_cells: banned instances 0
    check_cells: SLVT instances 259 of 75266, 0.3% (cap 28%)
