# conn_sched

`conn_sched` is the initiator connection scheduler of a 16-phy 24G SAS host bus adapter. It queues 64-bit
frame descriptors for up to 2,048 targets, picks targets round robin for four wide ports, opens connections
on the phys of each port, streams each target's frames to the dispatch bus and closes the connection again.
It is built flat in ASAP7 with a restricted cell list, at 825 MHz, with 20 SRAM macros.

![routed block, run P12: metal layers M2 to M7, macro columns with their M4 pins and power straps](runs/layout_p12.png)

## Targets and results

Figures come from the runs named in the last column; the runs are recorded in `runs/`. The routed
figures are from P12, the signed-off build of release 1.2 (`runs/p12_release.rst`; excerpts in
`runs/p12_excerpts/`). P12 kept the synthesis, floorplan and placement of P11, which a fresh clone
with an empty build folder made from the same inputs, and built every stage from the clock tree
on at `0a1f413` on the pinned 12 threads. `make signoff` and
`signoff run --release` then ran at `3c4c875`. Setup is at SS with 5% OCV and 30 ps uncertainty,
hold at FF. Total negative slack is 0 in every mode and corner.

| target | required | measured | run |
|---|---|---|---|
| clock | 825 MHz (1,212 ps) at SS | setup func +2.9 ps SS, +260.4 TT, +348.5 FF; shift +247.9 SS, +546.0 TT, +714.8 FF | P12 sign-off |
| hold | met at every corner | func and shift +14.0 ps SS, +13.9 TT, +7.1 FF | P12 sign-off |
| clock slew, port skew | 60 ps at TT, 5% or 30 ps | 26.5 ps, 0 of 9,877 clock pins over; port skew 41.6 ps (core_clk, SS) | P12 sign-off |
| gate-level simulation | every run on both netlists | 24 of 24 items | P12 sign-off |
| size | about 50,000 instances after scan, as corrected in the specification's unit table: 66,757 | 67,787 synthesized, 75,693 after the tree and repair (61,293 without buffers and ties) | P12 |
| memories | 20 SRAM macros | 20 | P12 |
| outline | frozen at RTL freeze: die 254.988 x 212.490 um | die 254.988 x 212.490 um (54,182 um2), core 249.804 x 208.170 um; the three outline goals pass | P12 sign-off |
| routing | clean | 0 router violations, 0 antenna violations, DRC 0 on 115 windows (109,124 markers in 16 rules that stock blocks break, not judged), LVS clean | P12 sign-off |
| banned cells | 0 on the routed netlist | 0 | P12, `check_cells.py` in `make signoff` |
| SLVT share | at most 28% | 0.3% (249 of 75,693) | P12, `check_cells.py` in `make signoff` |
| IR drop | 2% per rail | 1.11% VDD (7.75 mV), 0.98% VSS (6.83 mV) | P12 sign-off |
| power | reported | 108.7 mW at TT, 91.6 mW of it in macros, on the workload at the signed-off clocks | P12 sign-off |
| scan | 32 chains of at most 600 flops | 3 of 325, 25 of 326 (core), 331 and 332 (link), 44 and 45 (register port) | P12 |
| enqueue, dispatch, pick, accept to dispatch | 2, 1, 4 cycles, 6 cycles | 1.996, 1.000, 3.867, 4 | P12 sign-off, bench |
| coverage | 90% of lines and branches | 99.5% and 99.3% | P12 sign-off |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 | P12 sign-off |

## Status

| release | commit | run | state |
|---|---|---|---|
| 1.0 | `62a1a53` | P9 | not signed off: `SIGNOFF OPEN` on the clock pin slew at TT |
| 1.1 | `f2bf34a` | P10 | signed off; superseded by 1.2, whose revision note lists three faults of 1.1 |
| 1.2 | `3c4c875` (flow inputs of `0a1f413`) | P12 | signed off: `SIGNOFF PASS` in `make signoff` and in `signoff run --release` |

Release 1.2 bounds every wait of a phy for a link answer (OPEN, CLOSE and CANCEL sent) by a
response time set in the new register RSP_TIME and records each timeout in the new register
RSP_TIMEOUT. It also mends three faults of release 1.1: a return of a failed target's frames
stopped for good at a frame with close after, a PHY_STATUS down in the cycle of a grant could
send the OPEN to a link that was down, and one in the cycle in which the command fan-in took an
OPEN left that OPEN without its CANCEL, so that a later connection could carry frames of another
target. *Connection scheduler interface* gives the behaviour and its revision note, and the run
`races` of the bench covers the three faults.

Release 1.2 is built from its RTL through the whole flow, with the outline, pin plan, power grid
and flow settings of release 1.1, so `make signoff` builds and signs off release 1.2 on the
current tree. An earlier attempt made release 1.2 without the three mends as a functional ECO on
the routed database of release 1.1 (run R12, `runs/r12_eco.rst`). It did not route to the end,
and its stages, patches and sign-off configuration are kept in `eco/r12/`, outside the build and
CI. They run at commit `a72bf70`, where the Makefile still includes them.

The first build of release 1.2 (run P11, `runs/p11_release.rst`) met every check but the clock
pin slew at TT, where two registers that legalization had left 32 um from their leaf buffer
read 63.5 ps. The clock tree stage now gives every register over 20 um from its driver a buffer
of its own after each legalization. P12 built release 1.2 again from the clock tree stage with
that check, and its worst clock pin read 26.5 ps. Its first
`make signoff SIGNOFF_ARGS=--record` failed only because the two rows of `signoff/pending` had
nothing failing under them. With the rows removed (`3c4c875`), `make signoff` on the same build
ended in `SIGNOFF PASS conn_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, with the lock and the record compared, and `signoff run signoff/conn_sched.toml
--release` ended in the same verdict. Release 1.2 is signed off.

Release 1.1 is built from commit `f2bf34a` as run P10 and was signed off there
(`runs/p10_release.rst`); to build it, check out that commit and run `make signoff`. The
revision note of *Connection scheduler interface* lists the faults of 1.1 that 1.2 mends.

The flow pins 12 threads and stops on any other count, because detailed routing and repair take other
paths at another count.

RTL freeze was declared at `bd009fb`. The RTL changes after it are the port arbiter fix of
`1b95068`, the response time of release 1.2 and the three mends of `bbf4f87`, each with a failing run
as its reason (`arbiter`, `response`, `races`). The outline is unchanged since the freeze, and the
lock holds it as three goals.

Outline: the floorplan hook sums the scan netlist of `bd009fb`, each plain flop at the size of its scan
twin: cells 8,813.2 um2 and macros 20,273.2 um2, 29,086.3 um2 in all. At 56% that is a core of
51,939.9 um2, which at 1.2 to 1, rounded to whole rows (0.270 um) and sites (0.054 um), is 249.804 x
208.170 um (55.9% used). A margin of eight rows (2.160 um) above and below and 2.592 um at the sides
gives the die of 254.988 x 212.490 um, 54,182 um2, 1.2000 to 1. `flow/config.mk` fixes both areas, and
the hook prints the derived and the fixed outline side by side.

Closed:
- specification, interface, design review (29 cases, each with its fix and covering run) and
  integration notes in `doc/`; two Murphi models (`make model`)
- full RTL and the self-checking testbench; the bench drives every input on the falling edge of its
  clock, and the design's assertions are enabled once every domain has been held in reset
- cell-list script and banned-cell check, run on the routed netlist in `make signoff`; constraints for
  `func` and `shift`; floorplan, pins, power grid, scan (32 chains, stitched by placement within each
  domain), clock trees, routing and timing ECO scripts; floorplan check, scan shift simulation,
  four-state reset simulation and view read-back, each seen failing on a bad input (`make cases`)
- the port arbiter fix of `1b95068`: two ports that share targets each make one decision every 3.3
  to 3.8 cycles with their rounds up to three link cycles apart (run `arbiter`)
- the release order of the sixteen phys is specified and checked (run `close`), which catches
  mutant 5 of the earlier draw; the event FIFO overrun is specified and run (`link_reset`)
- queues that stay valid while targets of the same column in other rows empty theirs (run `arbiter`,
  which catches mutant 28 of the earlier draw)
- the unit table of the specification from the synthesized netlist, against the plan
- release 1.2: the response time (run `response`, and the `link_reset` overrun, which drops a
  CLOSED, an OPEN_ACCEPT and an OPEN_REJECT and expects the response time to end each wait)
- release 1.2: the three mends of `bbf4f87` in `conn_mgr.sv` and `dispatch.sv`. The run `races`
  failed in all three steps on the RTL before them (a return stopped after three of five frames,
  an OPEN sent 9 cycles after its link went down and a 256-cycle wait, and frames of one target
  sent on a connection that the link layer opened for another) and passes after them. Its third
  step counts 5 of 48 rounds in which the down meets the fan-in's take of the OPEN. The link model
  now ignores an OPEN on a link that is down, as the specification says, where it answered BREAK
- interface and specification sentences on the register acknowledge around a core reset, register
  changes during a connection, the start of the response time, close and hold, the wait-time
  limit, the owed CANCEL, PHY_STATUS in a link reset and the events of states 4 to 9
- the build of release 1.2 through the whole flow (P11, then P12 from the clock tree stage): 0
  overflow at global routing, 0 router and antenna violations, setup and hold met in both modes at
  every corner, and the clock pin slew at TT at 26.5 ps in P12
- the clock tree stage's reach check after each legalization, which split 8 leaves in P12
- release 1.2 from an empty build folder: `make signoff` in a fresh clone of `3c4c875` ended in
  `SIGNOFF PASS conn_sched: 29 passed` in 3 h 48 min, at low priority beside other runs. Its
  databases equal P12's byte for byte at synthesis, floorplan, placement, the clock tree,
  detailed routing and the ECO stage's `6_final.odb`. Its global-route database is 36 bytes
  longer than P12's, which was not analysed, and its GDS checksum differs from P12's
- the bench compiles in about 3 minutes at the sign-off command's -O1 instead of 64: each long task
  of the bench runs its body as a one-branch fork, so Verilator makes it a coroutine of its own,
  and every run's log is unchanged
- the `[frozen]` configuration of the ECO on release 1.1 left the build with the ECO itself, since
  release 1.2 is a new build

Open:
- CI (`.ci/run`) took 40 min 40 s on a clean clone of `912a95d` with an empty HOME, against its
  aim of 20 min: about 6 min for the function checks, 5 for synthesis, 19 for placement (13 of
  them in global placement) and 2 for the early sign-off, beside a full build at low priority

Weaknesses outside the sign-off checks, listed so that the block's users know them:
- mutant survivors 7 and 18. Mutant 7 (`retry.sv` line 309, bit 5 of the sweep wait counter stuck
  at 0) shows only when a sweep visit waits 32 cycles or more. A run that kept the target-state port
  about 87% busy with rejects left the sweep at most about 15 cycles waiting, and no legal load
  found so far starves it longer. Mutant 18 (write clock of the eligibility RAM inverted) writes the
  same word half a cycle early. Every write-port input comes from flops on the same edge, and the
  only read that could see the difference is merged with that write, so no legal input can tell it
  apart. The `exhaust` run checks a stored row read back 14,700 cycles after its write
- an event that meets a full event FIFO is dropped without a record of the drop. The FIFO cannot
  fill at the stated clocks; the `link_reset` run fills one with `link_clk` raised to 1.0 ns, outside
  them. The response time then ends the phy's wait for the dropped answer and sets its RSP_TIMEOUT bit
- the bench leaves out an answer and the end of a wait in the same cycle, a write of 1 that meets a
  new timeout, a change of the unit during a wait and any timeout with the long unit (too long for a
  short run). The reference model's check that each CLOSE has a close condition fails falsely under
  heavy dispatch back-pressure on some seeds other than the one that sign-off uses (seeds 5 and 10 of
  `close` and `reg_reset`)
- the bench cannot see when the command fan-in takes a command, so the reference model bounds it: an
  OPEN that shows on `link_cmd_valid` within five cycles of a PHY_STATUS down, or later by the cycles
  in which the fan-in carried other commands (up to 32), may have been taken before the down. Such an
  OPEN that can also come from a new grant is accepted either way; no run produces one, so that
  branch has not been seen to fail. An OPEN taken one cycle after a down on an idle fan-in is
  caught only by the `races` step that measures it, not by the model. The third step of `races`
  catches the faulty RTL in 3 of its 48 rounds
- the two-port checks cover pairs of ports, not all four ports sharing one set of rows
- the `core_clk` and `reg_clk` trunks from the pins to the tree roots are built by the flow's
  clock net repair (three and two SLVT buffers). Moving the pin over the root cost hold and skew
  (run C1), so the pin plan stays
- size: 67,787 synthesized cells against the plan's 51,520 (the specification's unit table gives
  the causes); the locked ceiling is 100,000
- the macros have typical timing views only, so paths through them are estimates at SS and FF, and
  the SRAM arcs in the block's timing models are estimates too
- the shift-mode SDC of the views is the project's constraint file; the setup figure that the
  read-back prints for it differs from the sign-off's shift figure, which also applies the
  tester budgets of the sign-off configuration
- bus pins are not placed in bit order; `doc/tables/pin_bits.csv` gives each bit's position

Tools: the project needs the `signoff` command, OpenROAD-flow-scripts, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and rumur, as installed on this machine.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbench, reference model, link-layer model, macro simulation models |
| `model/` | Murphi models of the connection messages and of the queue pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes, in ps and fF |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, scan, macro, pin, power, clock and routing hooks |
| `scripts/` | cell-list builder, banned-cell check, floorplan check, scan shift and four-state reset simulations, view read-back, tables of the integration notes |
| `eco/r12/` | the functional ECO of release 1.2 on the release 1.1 database (run R12), outside the build; it runs at `a72bf70` |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items (`pending`, present only while an item is open) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | runs table, run records, layout picture and report excerpts |
| `tests/cases/` | bad inputs that show each own check failing |

## Tools

The project needs the tools of the `chip` machine: OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. Sign-off is the
installed `signoff` command; only its verdict SIGNOFF PASS counts as signed off. The Murphi models need the
Debian package `rumur`.

## Running

| command | what it does |
|---|---|
| `make ci` | the test command: lint, documents, reset simulation, bad-input cases, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and placement, banned-cell and floorplan checks, `signoff run --early` on the placed database |
| `make function` | the testbench runs through `signoff` |
| `make -f flow/flow.mk place` | restricted cell list, synthesis, floorplan, scan, placement into `build/flow/` |
| `make signoff` | the whole flow to the ECO stage on the pinned 12 threads, GDS and views, scan shift, cell-list check of the routed netlist, four-state reset simulation and `signoff run` in both modes at SS, TT and FF, outside CI (P11: 2 h 0 min to the views at a peak of 35.8 GB; P12: 37 min more for the views, scan shift, cell check and sign-off at a peak of 10.6 GB) |
| `make views` | hand-off views (GDS, LEF, both netlists, SS, TT and FF timing models, SPEF, SDC of each mode) from the final database into `build/views/`, each read back in OpenROAD or KLayout |
| `make cases` | the own checks on their bad inputs in `tests/cases/`, each expected to fail |
| `make picture PICTURE=runs/layout_p12.png` | layout picture of the routed block |
| `scripts/excerpts.py` | worst paths, congestion and IR excerpts of a sign-off run for `runs/` |
| `make model` | the two Murphi models, outside CI |
| `scripts/scan_shift.sh DB` | scan shift through every chain of a database |
| `scripts/reset_x.sh` | four-state reset simulation in Icarus |
