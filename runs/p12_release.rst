=====================================================
P12: release 1.2 with the clock reach check
=====================================================

Run
===

P12 rebuilds release 1.2 from the clock tree stage with the reach check of ``0a1f413``, which
gives a register that legalization leaves more than 20 um from its clock driver a buffer of
its own. It ran in the clone and build folder of P11 on the pinned 12 threads. Synthesis,
floorplan and placement were kept, since their inputs are those of P11 (the flow inputs of
``bbf4f87``), and every stage from the clock tree on was removed and built again with
``make eco views power_sources reset_x``. The clone then moved to ``948f0ca``, which adds the
testbench's compile fix, and ``make signoff SIGNOFF_ARGS=--record`` ran the scan shift
simulation, the cell check and sign-off. It failed only on the two pending rows of the clock
slew, since nothing failed under them any more. ``3c4c875`` removed the rows and committed
the renewed ``runs/signoff.csv``, and ``make signoff`` then ran again on the same build,
followed by ``signoff run signoff/conn_sched.toml --release``.

The flow took 2 h 11 min from the clock tree stage to the views, 1 h 19 min of it in detailed
routing at a peak of 35.7 GB. The two ``make signoff`` runs took 37 and 38 min with the views,
the scan shift simulation and the cell check, at a peak of 10.6 GB, against 2 h 48 min in
P11, because the bench now compiles in about 3 minutes instead of 64.

Cause and fix
=============

In P11 two clock pins of the register port's read data (``u_csr/csr_rdata[2]`` and
``[13]``) reached 63.5 ps of slew at TT against 60 ps. Their leaf's four registers lay within
20 um of their centre, so the far-register step kept them on one leaf. The step that then
moves each leaf buffer to the middle of its loads also counted a dummy load of the tree
builder 19 um away, and the legalization after timing repair moved the BUFx16f 9 um further.
The two registers ended 32 um from their driver.

The clock tree stage now measures every register's distance from its driver after the last
legalization. Registers over 20 um away get a buffer of their own, in the way of the
far-register step, and the check repeats after each legalization. On P12 it split 8 leaves,
the ``csr_rdata`` leaf among them, and the second round found nothing::

    post_cts: clkbuf_far_32 takes 2 register(s) of clknet_2_2__leaf_u_csr\/rdata_clk off the leaf
    post_cts: round 1 of the reach check added 8 buffers
    post_cts: round 2 of the reach check added 0 buffers
    post_cts: farthest register 19.7 um from its driver (g_phy\[9\].u_conn/pathway_count\[7\]$_DFFE_PP_ ...)

Stages
======

The clock tree stage's repair read the same slack as in P11 (+0.76 ps setup, and hold
stopped at -31.1 ps on the scan hop into ``u_queue/history_word_q[8]``), and its worst clock
pin slew with placement parasitics at SS was 29.7 ps. Global routing ended with no overflow::

    Total          5575207        918160           16.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 665733 um
    clock: worst clock pin slew 35.3 ps at u_dispatch/out_q[79]$_DFF_P_/CLK
    worst slack max 0.97
    worst slack min 13.55

In P11 the same report read 57.4 ps at ``u_csr/csr_rdata[2]`` and -6.93 ps of setup.
Detailed routing converged in seven iterations::

    24,136 -> 3,271 -> 2,552 -> 76 -> 4 -> 1 -> 0
    [INFO ANT-0002] Found 0 net violations.

The ECO stage made 8 threshold-voltage swaps for setup and none for hold, with no new wire::

    eco: before the swaps
    worst slack max -3.55
    worst slack min 7.10
    tns max -12.52
    eco: 8 swaps for setup in 2 rounds, worst setup slack 2.95 ps
    eco: 0 swaps for hold in 0 rounds

Sign-off
========

The first ``make signoff SIGNOFF_ARGS=--record`` ended::

    FAIL  clocks       22 of 24 items passed, 762 s
            fail pending/slew/func/TT: nothing fails under the pending row conn_sched:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row conn_sched:clocks:slew/shift/TT: remove the row
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL conn_sched (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second, with the rows removed, ended::

    PASS  clocks       22 of 22 items passed, 1012 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS conn_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run ended in the same verdict after 25 min 46 s::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS conn_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst clock pin slew at TT is 26.5 ps at ``u_cmd/g_group[2].entry_opcode[1]``, with 0 of
9,877 pins over. The worst paths are in ``runs/p12_excerpts/timing.txt``.

================================  ===============  ===============
figure                            P11              P12
================================  ===============  ===============
cells after the tree and repair   75,568           75,693
setup WNS func SS / TT / FF       +3.5 / +256.1    +2.9 / +260.4
                                  / +357.7 ps      / +348.5 ps
setup WNS shift SS / TT / FF      +247.6 / +543.1  +247.9 / +546.0
                                  / +711.6 ps      / +714.8 ps
hold WNS SS / TT / FF             +12.5 / +13.1    +14.0 / +13.9
                                  / +1.8 ps        / +7.1 ps
clock pin slew at TT              63.5 ps (open)   26.5 ps
port skew, core_clk at SS         41.1 ps          41.6 ps
IR drop VDD / VSS                 1.10 / 1.01%     1.11 / 0.98%
power at TT                       108.7 mW         108.7 mW
SLVT share                        0.3% (258)       0.3% (249)
coverage, lines / branches        99.5 / 99.3%     99.5 / 99.3%
mutants                           28/30, 20/20     28/30, 20/20
gatesim                           24 of 24         24 of 24
================================  ===============  ===============

Not checked
===========

Synthesis, floorplan and placement were not run again in P12; they are P11's, built from an
empty build folder with the same inputs. A later build of ``3c4c875`` in a fresh clone with an
empty build folder gave the same databases byte for byte at synthesis, floorplan, placement,
the clock tree, detailed routing and the ECO stage's ``6_final.odb``. Its global-route database
is 36 bytes longer, which was not analysed, and its GDS was compared only by checksum, which
differs. That build's ``make signoff`` ended in ``SIGNOFF PASS conn_sched: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` after 3 h 48 min, run at low priority
beside other jobs. The DRC deck ran on 115 of the 572 windows, and
109,124 markers in 16 rules that stock blocks also break were not judged. The scan shift
simulation passed through all 32 chains, which hold all 9,877 scan flops.
