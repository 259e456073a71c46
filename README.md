# conn_sched

`conn_sched` is the initiator connection scheduler of a 16-phy 24G SAS host bus adapter. It queues 64-bit
frame descriptors for up to 2,048 targets, picks targets round robin for four wide ports, opens connections
on the phys of each port, streams each target's frames to the dispatch bus and closes the connection again.
It is built flat in ASAP7 with a restricted cell list, at 825 MHz, with 20 SRAM macros.

![routed block, run P10: metal layers M2 to M7, macro columns with their M4 pins and power straps](runs/layout_p10.png)

## Targets and results

Figures come from the runs named in the last column; the runs are recorded in `runs/`. The routed
figures are from P10, the release build: commit `f2bf34a` from a fresh clone with an empty build
folder on the pinned 12 threads, through `make signoff` (`runs/p10_release.rst`; excerpts in
`runs/p10_excerpts/`). Setup is at SS with 5% OCV and 30 ps uncertainty, hold at FF. Total
negative slack is 0 in every mode and corner.

| target | required | measured | run |
|---|---|---|---|
| clock | 825 MHz (1,212 ps) at SS | setup func +3.0 ps SS, +250.3 TT, +354.4 FF; shift +373.2 SS, +619.4 TT, +725.8 FF | P10 sign-off |
| hold | met at every corner | func and shift +12.8 ps SS, +9.8 TT, +3.0 FF | P10 sign-off |
| clock slew, port skew | 60 ps at TT, 5% or 30 ps | 34.2 ps, 0 of 9,774 clock pins over; port skew 55.0 ps (core_clk, SS) | P10 sign-off |
| gate-level simulation | every run on both netlists | 20 of 20 items (10 runs, three random starts and all ones) | P10 sign-off |
| size | about 50,000 instances after scan, as corrected in the specification's unit table: 66,757 | 66,757 synthesized, 75,266 after the tree and repair (60,264 without buffers and ties) | P10 |
| memories | 20 SRAM macros | 20 | P10 |
| outline | frozen at RTL freeze: die 254.988 x 212.490 um | die 254.988 x 212.490 um (54,182 um2), core 249.804 x 208.170 um; the three outline goals pass | P10 sign-off |
| routing | clean | 0 router violations, 0 antenna violations, DRC 0 on 115 windows (108,688 markers in 17 rules that stock blocks break, not judged), LVS clean | P10 sign-off |
| banned cells | 0 on the routed netlist | 0 | P10, `check_cells.py` in `make signoff` |
| SLVT share | at most 28% | 0.3% (259 of 75,266) | P10, `check_cells.py` in `make signoff` |
| IR drop | 2% per rail | 0.94% VDD (6.60 mV), 0.85% VSS (5.94 mV) | P10 sign-off |
| power | reported | 108.7 mW at TT, 91.6 mW of it in macros, on the workload at the signed-off clocks | P10 sign-off |
| scan | 32 chains of at most 600 flops | 22 of 322, 6 of 323 (core), 331 and 332 (link), 44 and 45 (register port) | P10 |
| enqueue, dispatch, pick, accept to dispatch | 2, 1, 4 cycles, 6 cycles | 1.996, 1.000, 3.867, 4 | P10 sign-off, bench |
| coverage | 90% of lines and branches | 99.2% and 98.9% | P10 sign-off; the same at `2c3bbcc` |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20; 28 of 30 and 20 of 20 with the bench of `c8aacb7` | P10 sign-off; `signoff run --only bench,mutants,coverage` at `2c3bbcc` |

## Status

| release | commit | run | state |
|---|---|---|---|
| 1.0 | `62a1a53` | P9 | not signed off: `SIGNOFF OPEN` on the clock pin slew at TT |
| 1.1 | `f2bf34a` | P10 | **signed off**; the figures in the table above are its own |
| 1.2 | patches in `eco/` on the tree of 1.1; ECO stages of `d8631ba` | R12 | **not signed off**: the first route left 2,795 nets open; the second, with a full global route, did not converge and was stopped (`runs/r12_eco.rst`) |

Release 1.2 bounds every wait of a phy for a link answer (OPEN, CLOSE and CANCEL sent) by a
response time set in the new register RSP_TIME and records each timeout in the new register
RSP_TIMEOUT. *Connection scheduler interface* gives the behaviour and its revision note. The
change is made as a functional ECO on the routed database of release 1.1, so the RTL, bench and
flow of 1.1 in `rtl/`, `tb/` and `flow/` stay as they are, and `make signoff` still builds and signs
off release 1.1. The RTL change of 1.2 is `eco/rtl.patch`, which `make r12_src` applies to a copy in
`build/r12/src`. `make start_db` rebuilds the release 1.1 database from commit `f2bf34a` itself and
checks its md5 against P10's; a fresh clone reproduced it exactly in 1 h 37 min. `make r12_signoff`
then runs the ECO stages and `signoff run signoff/conn_sched_r12.toml`, whose `[frozen]` table keeps
ports, pins, pin order, outline and placement against that database.

How to build each release:
- 1.1: check out `f2bf34a` and run `make signoff` there (run P10). `runs/signoff.csv` at that
  commit holds its figures; the tree of later commits keeps 1.1's RTL, bench and flow, but the
  record of figures follows the latest signed-off or recorded run.
- 1.2: on the current tree, `make r12_signoff` (it runs `make start_db` first, which builds 1.1's
  database from `f2bf34a` in `build/r11/`). Its sign-off run under the release bars is
  `signoff run signoff/conn_sched_r12.toml --release --record`.

Release 1.1 is built from commit `f2bf34a` as run P10, and it is **signed off**. `make signoff`
from a fresh clone with an empty build folder ended in `SIGNOFF PASS conn_sched: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with `--record` renewing
`runs/signoff.csv`. The lock and the three outline goals are among the passed checks.
`signoff run signoff/conn_sched.toml --release` on the same build, under the release bars, ended
in `SIGNOFF PASS conn_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
The views were built from this database.

P10 differs from the earlier release build P9 (`62a1a53`, `SIGNOFF OPEN` on the clock pin slew at
TT) in one flow step. After the clock tree is built, `flow/post_cts.tcl` groups the registers of
every leaf and branch net so that none lies more than 20 um from its group's centre, and gives
each far group a leaf buffer of its own. In P9 the tree builder had left six clock pins 40 to
100 um from their driver, at up to 79.3 ps against 60 ps. In P10 the worst is 34.2 ps, and no
pending row remains.

The bench of `c8aacb7` came after P10. It adds a step to the `arbiter` run that keeps queues
valid while other targets of the same column empty theirs, which catches mutant 28.
`signoff run --only bench,mutants,coverage` at `2c3bbcc` passed with 28 of 30 and 20 of 20 mutants
caught. No other figure of P10 depends on the bench. The commits after `f2bf34a` change only
that bench step, run records and documents.

The flow pins 12 threads and stops on any other count, because detailed routing and repair take other
paths at another count. The clock tree and global routing stages of P10 ran first on a copy of P9's
placement, and their databases had the same checksums as those of the clean build.

RTL freeze was declared at `bd009fb`. One RTL change came after it, in `1b95068`: the port arbiter
skips the target that the port one phase ahead picks in the same cycle. The failing `arbiter` run (a
port sharing targets measured 6.333 cycles per decision) is its reason. The outline is unchanged since
the freeze, and the lock holds it as three goals.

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
- queues that stay valid while targets of the same column in other rows empty theirs (run `arbiter`).
  Frames for 96 targets in rows 33 to 35 of the queue-valid vector wait on port 3 with its phys down,
  one target of each column empties its queue on port 0, and the waiting targets are appended to again.
  This step catches mutant 28 (`queue_mgr.sv` line 552, bit 34 of `clear_row` stuck at 1 in the clear
  of target 1111), which loses the first frame of target 1111 and sends a later one out of order
- the unit table of the specification from the synthesized netlist, against the plan
- hand-off views of every signed-off corner (`make views`, `doc/integration.rst`)
- the clock pin slew at TT, by a leaf buffer for registers far from their clock driver (P10)
- the release build P10 from a fresh clone on the pinned thread count, signed off, and its views

- release 1.2 up to routing: specification and interface with a revision note, RTL patch,
  synthesis, a netlist that takes the changed modules from the new synthesis and the others from
  1.1 (`scripts/r12_merge.py`), register correspondence by Yosys (`scripts/r12_equiv.sh`), the
  cone copy into the 1.1 database (`scripts/r12_patch.py`: 2,772 cells added, 103 of them
  registers, 670 removed, 231 pins reconnected, every chain at most 370 flops), legalization with
  every start cell locked, repair of the patch's own nets, a full global and detailed route
  (`flow/r12_route.tcl`), and a threshold voltage swap stage with every start-cell swap listed
  (`flow/r12_timing.tcl`). The patched database reproduced bit for bit in two build folders
  (md5 `64672e19`). `signoff run --only frozen` passed on the globally routed database with the
  670 removals named in `[frozen] except`
- release 1.2 tests in `eco/tb.patch`, written from the revised specification apart from the RTL
  change: a new run `response` (every phy through unanswered OPEN, CLOSE and CANCEL waits, late
  answers, the register writes, a core reset) and the `link_reset` overrun, which now drops a
  CLOSED, an OPEN_ACCEPT and an OPEN_REJECT and expects the response time to end each wait. On the
  patched RTL `signoff run signoff/conn_sched_r12.toml --only bench,coverage,mutants` passed: 11 of 11
  runs, coverage 99.0% of lines and 98.6% of branches, mutants 28 of 30 and 20 of 20. The bench ran
  on the RTL patch of `168a1c1`; the patch of `d28c4b8` only declares `rsp_unit` ahead of its first
  use, for Icarus. Each new check was seen to fail on a scratch edit of the patched RTL (18 bad inputs)

Open:
- release 1.2 is not signed off (run R12, `runs/r12_eco.rst`). The first route (stages of `78a26f3`)
  rerouted every signal wire on an incremental global route; its detailed route counted 0
  violations, but the incremental route had kept release 1.1 guides for nets that the patch had
  changed before its session, and sign-off found 2,795 nets open (`routing`, `lvs`). On that
  database sign-off passed `equiv`, `rtl`, `frozen` (cells added 2,795, removed 670, resized 0,
  moved 0 at the global route), `bench`, `coverage`, `mutants`, `gatesim`, `drc`, `power`, `ir` and
  `goals`; these do not stand for a complete route. Its setup misses (-151.7 ps) lie on start
  paths whose nets now also carry the new cones (the output of `g_phy[3].u_conn/state[2]` went
  from 2 to 10 loads); 537 threshold voltage swaps of start cells met setup (+2.1 ps), and scan
  hops between new flops missed hold by up to 10.1 ps
- the second route (`d8631ba`) routes the whole block globally: 92 gcells over, all in the
  connection managers' 20 x 23 um window, where the patch packs its cells, and its detailed
  route had 10,418 violations after iteration 3 (release 1.1: 48); it was stopped. A trial that
  legalized the new cells with two empty sites on either side within 8 um still overflowed after
  39 extra iterations and read setup 37 ps worse; a second that placed the new cells by global
  placement at density 0.6 kept setup (-75.0 ps) and still overflowed after 38. Neither was
  adopted. The global route's wire length is 20% over P10's, which points at long nets; inputs
  retapped across connection managers are a suspect, not yet measured. Next: find those nets, keep retaps within a
  connection manager, drive the new cones from the state registers through buffers, and judge
  the global route at 0 overflow before a detailed route. Extraction,
  views, `make r12_signoff` and `signoff run --release` of a complete route have not run
- `make r12_signoff` renews no record: release 1.2's figures differ from `runs/signoff.csv`
  (P10's), so its `record` check fails until a complete run is recorded with `--record`
- no sign-off item of release 1.1; `signoff/pending` is removed

Weaknesses outside the sign-off checks, listed so that the block's users know them:
- mutant survivors 7 and 18. Mutant 7 (`retry.sv` line 309, bit 5 of the sweep wait counter stuck
  at 0) shows only when a sweep visit waits 32 cycles or more. A run that kept the target-state port
  about 87% busy with rejects left the sweep at most about 15 cycles waiting, and no legal load
  found so far starves it longer. Mutant 18 (write clock of the eligibility RAM inverted) writes the
  same word half a cycle early. Every write-port input comes from flops on the same edge, and the
  only read that could see the difference is merged with that write, so no legal input can tell it
  apart. The `exhaust` run checks a stored row read back 14,700 cycles after its write. The check
  passes at 28 of 30 and 20 of 20 with the bench of `c8aacb7`, with 7 and 18 surviving
- an event that meets a full event FIFO is dropped without a record of the drop. The FIFO cannot
  fill at the stated clocks; the `link_reset` run fills one with `link_clk` raised to 1.0 ns, outside
  them. In release 1.1 a dropped answer leaves the phy holding its target, with no timer, until the
  link layer sends CLOSED, BREAK or PHY_STATUS down or a reset comes. Release 1.2 ends each such wait
  at the response time and sets the phy's RSP_TIMEOUT bit; it is not yet signed off
- release 1.2 tests leave out an answer and the end of a wait in the same cycle, a write of 1 that
  meets a new timeout, a change of the unit during a wait and any timeout with the long unit (too
  long for a short run). The reference model's check that each CLOSE has a close condition fails
  falsely under heavy dispatch back-pressure on some seeds other than the one that sign-off uses
  (seeds 5 and 10 of `close` and `reg_reset`), in release 1.1's bench too
- the two-port checks cover pairs of ports, not all four ports sharing one set of rows
- the `core_clk` and `reg_clk` trunks from the pins to the tree roots are built by the flow's
  clock net repair (three and two SLVT buffers). Moving the pin over the root cost hold and skew
  (run C1), so the pin plan stays
- size: 66,757 synthesized cells against the plan's 51,520 (the specification's unit table gives
  the causes); the locked ceiling is 100,000
- the macros have typical timing views only, so paths through them are estimates at SS and FF, and
  the SRAM arcs in the block's timing models are estimates too
- the shift-mode SDC of the views is the project's constraint file; the setup figure that the
  read-back prints for it (690 ps) differs from the sign-off's shift figure, which also applies the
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
| `eco/` | patches of release 1.2 to the RTL and bench of release 1.1 |
| `signoff/` | sign-off configurations of releases 1.1 and 1.2, the specification's limits and the list of open items (`pending`, present only while an item is open) |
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
| `make signoff` | the whole flow to the ECO stage on the pinned 12 threads, GDS and views, scan shift, cell-list check of the routed netlist, four-state reset simulation and `signoff run` in both modes at SS, TT and FF, outside CI (P10: 1 h 40 min to the ECO stage at a peak of 34.9 GB, 2 h 40 min in all) |
| `make start_db` | release 1.1's routed database rebuilt from commit `f2bf34a` in `build/r11/`, checked against P10's md5 |
| `make r12_signoff` | release 1.2: patched RTL, synthesis, merged netlist, register correspondence, cone copy, placement, repair and route (`flow/r12_route.tcl`), finish, threshold voltage swaps (`flow/r12_timing.tcl`, variant `r12t`), views, scan shift and `signoff run signoff/conn_sched_r12.toml` |
| `make views` | hand-off views (GDS, LEF, both netlists, SS, TT and FF timing models, SPEF, SDC of each mode) from the final database into `build/views/`, each read back in OpenROAD or KLayout |
| `make cases` | the own checks on their bad inputs in `tests/cases/`, each expected to fail |
| `make picture PICTURE=runs/layout_p10.png` | layout picture of the routed block |
| `scripts/excerpts.py` | worst paths, congestion and IR excerpts of a sign-off run for `runs/` |
| `make model` | the two Murphi models, outside CI |
| `scripts/scan_shift.sh DB` | scan shift through every chain of a database |
| `scripts/reset_x.sh` | four-state reset simulation in Icarus |
