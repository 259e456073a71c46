# conn_sched

`conn_sched` is the initiator connection scheduler of a 16-phy 24G SAS host bus adapter. It queues 64-bit
frame descriptors for up to 2,048 targets, picks targets round robin for four wide ports, opens connections
on the phys of each port, streams each target's frames to the dispatch bus and closes the connection again.
It is built flat in ASAP7 with a restricted cell list, at 825 MHz, with 20 SRAM macros.

![placed block, run P1: macro columns in grey, cells coloured by unit](runs/place_p1.png)

## Targets and results

Figures come from the runs named in the last column; the runs are recorded in `runs/`. Setup is at SS
(0.63 V, 100 C) with 5% OCV and 30 ps uncertainty; clocks are ideal before the clock tree.

| target | required | measured | run |
|---|---|---|---|
| clock | 825 MHz (1,212 ps) at SS | placed +16.5 ps (ideal clocks); at global route +0.35 ps, TNS 0; not yet detail-routed | P4, commit `79ea73c` |
| hold | met at FF | at global route +13.1 ps; not yet detail-routed | P4 |
| size | about 50,000 instances after scan | 66,364 after scan, 64,581 placed | P4 |
| memories | 20 SRAM macros | 20: 4 + 8 `fakeram_256x64`, 4 `fakeram7_256x32`, 3 `fakeram7_2048x39`, 1 `fakeregfile_128x64` | P4 |
| utilization | 56% at the floorplan | 56.0% (cells and macros over the core) | P4 |
| outline | 1.2 to 1 | die 254.664 x 212.220 um, core 249.480 x 207.900 um | P4 |
| banned cells | 0 | 0 (synthesized and placed netlists) | P4 |
| SLVT share | at most 28% | 0.24% placed (157 cells) | P4 |
| enqueue | one descriptor every 2 cycles | `enq_interval` 1.994 | bench, commit `1d588d4` |
| dispatch | one per cycle | `disp_interval` 1.000 | bench |
| pick | one decision per port every 4 cycles | `pick_interval` 3.567 | bench |
| OPEN_ACCEPT to dispatch | at most 6 cycles | `accept_to_dispatch` 4 | bench |
| coverage | 90% of lines and branches | 99.4% and 98.8% | RTL of `0dfb4ab` |
| IR drop, power, DRC, LVS, routed timing | as the specification | not measured yet | |

## Status

Sign-off is not reached, and the block is not signed off. The figures above come from the runs and
commits named in the table; the testbench figures hold for every commit from `1d588d4` on.

Closed:
- specification, interface, design review (19 cases, each with its fix and covering run) and integration
  notes in `doc/`
- two Murphi models (`make model`, about 2 min 20 s), each also shown failing with one fix removed
- full RTL at `POOL_DEPTH` 1,024 and the self-checking testbench with its reference model:
  `signoff run --only lock,design,bench` passes with the four throughput and latency goals met, and
  coverage reaches 99.4% of lines and 98.8% of branches
- cell-list script and banned-cell check (seen failing on `tests/cases/banned_cells.v`)
- constraints for `func` and `shift`, floorplan by query, pins by edge, power grid M1 to M9, scan by an own odb
  script (32 chains of 44 to 332 flops, checked by `scripts/scan_shift.sh`, seen failing on a cut chain)
- floorplan, macro, supply and scan check in CI (`scripts/check_floorplan.tcl`, seen failing on unconnected
  supply pins and on a moved macro) and the early sign-off run on the placed database
- four-state reset simulation in Icarus (`scripts/reset_x.sh`, seen failing with a reset released early)
- macro stacks with blocked 0.96 um gaps and their rows cut; clock tree (93 ps register spread at SS) and
  global route without overflow or antenna violation, setup +0.35 ps at SS and hold +13.1 ps at FF (P4)

Open (also in `signoff/pending` where the sign-off command judges them):
- routing: the first detailed route (B1) stopped at 12 M4 spacing markers at the joints of the macro
  stacks. Commit `79ea73c` leaves a blocked 0.96 um gap in every stack and cuts its rows; the run of
  that floorplan reached global routing cleanly (P4), but its detailed routing did not finish in this session. So there is no routed database, GDS, SPEF or hand-off view yet, and the full sign-off in
  both modes (setup and hold at every corner, clock slew at TT, port skew, IR drop, power, DRC, LVS,
  equivalence, gate-level simulation) has not run.
- mutants: the harness's run of `test=arbiter` on the RTL as Yosys reads it measures 4.238 cycles per
  decision where the bench measures 3.571. The run measures OPEN spacing, which picks up a one-cycle wait
  of grant reads behind sweep writes on the target-state port, so the check depends on stimulus order.
- size: 66,000 instances against about 50,000 planned. The queue manager holds 24,500 cells (9,000
  planned) for the set and clear logic of its 3,072 bitmap and queue-valid flops. `POOL_DEPTH` stays at
  1,024 because only that depth gives the 20 macros of the specification; 768 was not run.
- clock tree quality: 112 inner tree pins were over 60 ps at TT in B1, and neither the TT slew nor the
  port-register skew limit of sign-off has been measured on P4.
- RTL freeze and the frozen outline are not declared.
- the testbench raises `reg_clk` to 2.53 ns while it writes the target-state table at the start of a run,
  to keep runs short; the register port is otherwise run at its 20 ns.
- `signoff/conn_sched.power.toml` was generated from a placed DEF and must be generated again from the
  final DEF (`make power_sources`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbench, reference model, link-layer model, macro simulation models |
| `model/` | Murphi models of the connection messages and of the queue pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes, in ps and fF |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, scan, macro, pin, power, clock and routing hooks |
| `scripts/` | cell-list builder, banned-cell check, floorplan check, scan shift and four-state reset simulations |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items (`pending`) |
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
| `make ci` | the test command: lint, documents, reset simulation, `signoff run --only lock,design,bench,mutants`, synthesis and placement, banned-cell and floorplan checks, `signoff run --early` on the placed database |
| `make function` | the testbench runs through `signoff` |
| `make -f flow/flow.mk place` | restricted cell list, synthesis, floorplan, scan, placement into `build/flow/` |
| `make model` | the two Murphi models, outside CI |
| `scripts/scan_shift.sh DB` | scan shift through every chain of a database |
| `scripts/reset_x.sh` | four-state reset simulation in Icarus |
