========================================================
P11: release 1.2 built through the whole flow
========================================================

Run
===

P11 builds release 1.2 from its RTL: the response time of RSP_TIME and RSP_TIMEOUT, and the
three mends of ``bbf4f87`` in the connection manager and dispatch. A fresh clone with an empty
build folder ran ``make eco views power_sources reset_x`` on the pinned 12 threads at a commit
whose RTL, constraints, flow scripts and design file list are those of ``bbf4f87``. The clone
then moved to ``cf8633b``, which changes only the bench, the documents and the excerpt script,
and ``make signoff SIGNOFF_ARGS=--record`` found every flow stage up to date and ran the scan
shift simulation, the cell check and sign-off. ``signoff run signoff/conn_sched.toml
--release`` followed on the same build. Outline, pin plan, power grid and flow settings are
those of release 1.1 (P10).

The flow took 2 h 0 min to the views, 1 h 0 min 12 s of it in detailed routing at a peak of
35.8 GB. Sign-off with the scan shift simulation and the cell check took 2 h 48 min more at a peak of
10.4 GB, most of it in the compilation of the bench and the gate-level simulations.

Why a new build
===============

The functional ECO of release 1.2 on the routed P10 database (run R12) did not route to the
end: its global route overflowed in the connection managers, where the patch packed its
cells, and its detailed route did not converge. The mends of ``bbf4f87`` change the same
connection managers again. A build from the RTL places the new logic with the rest, and every
later step is the one that signed off release 1.1.

Stages
======

Placement read +1.67 ps of setup after its repair. The clock tree stage read +0.76 ps of setup
after its repair, and its hold repair stopped at -31.7 ps on one scan hop
(``u_queue/history_word_q[8]`` SI) with 618 buffers added::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 618 hold buffers.
    clock: worst clock pin slew 30.3 ps at u_dispatch/out_q[85]$_DFF_P_/CLK

Global routing ended with no overflow and repaired that hop::

    Total          5575207        917795           16.46%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 665599 um
    worst slack max -6.93
    worst slack min 14.70

The wire length is 1.6% over P10's (654,983 um). Detailed routing converged in seven
iterations, as in P10::

    24,160 -> 3,326 -> 2,572 -> 80 -> 4 -> 4 -> 0
    [INFO ANT-0002] Found 0 net violations.

The ECO stage read the extracted wires and made 13 threshold-voltage swaps for setup and one for
hold, with no new wire::

    eco: before the swaps
    worst slack max -10.10
    worst slack min -5.08
    tns max -38.47
    eco: 13 swaps for setup in 2 rounds, worst setup slack 3.51 ps
    eco: 1 swaps for hold in 1 rounds
    eco: after the swaps
    worst slack max 3.51
    worst slack min 1.83

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ended::

    FAIL  clocks       20 of 22 items passed, 4918 s
            fail slew/func/TT: 63.546 ps (at most 60), u_csr/csr_rdata[2]$_DFF_P_/CLK; 2 of 9877 pins over
            fail slew/shift/TT: 63.546 ps (at most 60), u_csr/csr_rdata[2]$_DFF_P_/CLK; 2 of 9877 pins over
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL conn_sched (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The two pins are ``u_csr/csr_rdata[2]`` and ``[13]`` of the register port read data, on the
gated ``reg_clk`` leaf ``clknet_2_2__leaf_u_csr/rdata_clk``. Its BUFx16f stands at (204.5,
61.0) um beside two of its four registers, whose clock pins read 13 ps; the other two sit at
(180.1, 68.6) um, and a dummy load of the tree builder 19 um to the south. The net has 83 um of
wire, 54 um of it on M3. All four registers lie within 20 um of their centre, so the
far-register step of the clock tree stage left them on one leaf. The clock tree stage's own
report, with placement parasitics at SS, read 30.3 ps as its worst pin. The item stands in
``signoff/pending``. The fix is a far-register step that also judges the distance from the leaf
buffer, followed by a build from the clock tree stage.

The worst paths are in ``runs/p11_excerpts/timing.txt``. The setup path at SS runs from
``u_queue/elig_write_address[6]`` through the port 3 arbiter to ``u_queue/held_target_q[96]``
(+3.5 ps), and the hold path at FF from ``u_queue/last_mask_q[23]`` to the first stage of
``u_link_status_sync`` (+1.8 ps).

================================  ===============  ===============
figure                            P10 (1.1)        P11 (1.2)
================================  ===============  ===============
synthesized cells                 66,757           67,787
cells after the tree and repair   75,266           75,568
setup WNS func SS / TT / FF       +3.0 / +250.3    +3.5 / +256.1
                                  / +354.4 ps      / +357.7 ps
setup WNS shift SS / TT / FF      +373.2 / +619.4  +247.6 / +543.1
                                  / +725.8 ps      / +711.6 ps
hold WNS SS / TT / FF             +12.8 / +9.8     +12.5 / +13.1
                                  / +3.0 ps        / +1.8 ps
clock pin slew at TT              34.2 ps          63.5 ps (open)
port skew, core_clk at SS         55.0 ps          41.1 ps
IR drop VDD / VSS                 0.94 / 0.85%     1.10 / 1.01%
power at TT                       108.7 mW         108.7 mW
SLVT share                        0.3% (259)       0.3% (258)
coverage, lines / branches        99.2 / 98.9%     99.5 / 99.3%
mutants                           27/30, 20/20     28/30, 20/20
gatesim                           20 of 20         24 of 24
================================  ===============  ===============

The mutant survivors are 7 and 18, as in the bench of ``c8aacb7``.

Not checked
===========

The lock check read N/A, because the clone had no lock folder beside it; ``signoff lock`` in
the project's checkout passed on the same limits file. ``signoff run --release`` was not run,
since the open item fails under the release bars. The pending rows were written after the run.
The DRC deck ran on 115 of the 572 windows, and 108,949 markers in 16 rules that stock blocks
also break were not judged. The cell check of the routed netlist printed::

    check_cells: 75568 standard cell instances, 20 macros, 0 tap, filler and decap cells
    check_cells: banned instances 0
    check_cells: SLVT instances 258 of 75568, 0.3% (cap 28%)

The scan shift simulation passed through all 32 chains, which hold all 9,877 scan flops.
