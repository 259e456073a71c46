# conn_sched

`conn_sched` is the initiator connection scheduler of a 16-phy 24G SAS host bus adapter. It queues 64-bit
frame descriptors for up to 2,048 targets, picks targets round robin for four wide ports, opens connections
on the phys of each port, streams each target's frames to the dispatch bus and closes the connection again.
It is built flat in ASAP7 with a restricted cell list, at 825 MHz, with 20 SRAM macros.

![routed block, run P4: metal layers M2 to M7, macro columns with their M4 pins and power straps](runs/layout_p4.png)

## Targets and results

Figures come from the runs named in the last column; the runs are recorded in `runs/`. The routed
figures are from P4 (commit `79ea73c`, RTL as in `1d588d4`) and its sign-off run with the configuration of
commit `9d51b97`. The RTL has changed since (commits `3fad0cd` and `bd009fb`), so they describe the
previous RTL. Setup is at SS with 5% OCV and 30 ps uncertainty, hold at FF.

| target | required | measured | run |
|---|---|---|---|
| clock | 825 MHz (1,212 ps) at SS | setup +2.9 ps func SS, +230.9 TT, +332.5 FF; shift +207.1 SS | P4 sign-off |
| hold | met at FF | -1.9 ps func and shift FF (3 endpoints), +12.5 SS, +7.6 TT; +0.61 ps after the ECO stage on the same database, not signed off | P4 |
| size | about 50,000 instances after scan | 66,364 after scan, 73,558 placed after the tree and repair | P4 |
| memories | 20 SRAM macros | 20 | P4 |
| outline | 56% of the core, 1.2 to 1 | die 254.664 x 212.220 um (54,045 um2), core 249.480 x 207.900 um; utilization 58.3% routed | P4 |
| routing | clean | 0 router violations, 0 antenna violations, DRC 0 (65,756 markers in 18 rules that stock blocks break, not judged), LVS clean | P4 sign-off |
| banned cells | 0 | 0 | P4 |
| SLVT share | at most 28% | 0.24% placed | P4 |
| IR drop | 2% per rail | 4.85% VDD, 4.37% VSS (fails; new grid in `0b947e4`) | P4 sign-off |
| power | reported | 106.6 mW at TT, 91.5 mW of it in macros | P4 sign-off |
| clock slew, port skew | 60 ps at TT, 5% or 30 ps | 43.2 ps, 37.1 ps (clocks check passed) | P4 sign-off |
| enqueue, dispatch, pick, accept to dispatch | 2, 1, 4 cycles, 6 cycles | 1.995, 1.000, 3.867, 4 | bench at `ee08288` |
| coverage | 90% of lines and branches | 99.6% and 99.0% | P4 sign-off |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 (passes) | function run at `bdf432c` |

## Status

The block is not signed off. RTL freeze is not declared, since the last runs called for RTL changes.

Closed:
- specification, interface, design review (21 cases, each with its fix and covering run) and
  integration notes in `doc/`; two Murphi models (`make model`)
- full RTL and the self-checking testbench; `signoff run --only lock,design,bench,mutants` passes at `bdf432c`
  with every target state written before use, so the bench also passes from an all-ones start
- cell-list script and banned-cell check; constraints for `func` and `shift`; floorplan, pins, power grid,
  scan (32 chains), clock tree and routing scripts; floorplan check, scan shift simulation and four-state
  reset simulation, each seen failing on a bad input
- the first routed block (P4): detailed routing converged to 0 violations, GDS written, and a full
  `make signoff` in both modes at SS, TT and FF passed 21 checks (see `runs/p4_first_signoff.rst`)
- the timing ECO stage (`make eco`), which swaps threshold-voltage flavours on the routed database with no
  new wires; on P4 it took hold at FF from -1.89 to +0.61 ps in 8 minutes with final report and GDS

Open (also in `signoff/pending`):
- no routed block of the current RTL: P7 (commit `e036094`) reached global routing with no overflow, setup +0.07 ps and hold +13.4 ps, and passed the floorplan check and the early sign-off run,
  and its detailed route was not run in this session
- IR drop, slew, hold and crossings as measured on P4; each has a fix that is built but not signed off
  on a routed block (dense M8 and M9 mesh, repair margins, ECO stage, registered acknowledge)
- gate-level simulation: P4's netlist closed connections early, from a signed array index that synthesis
  read differently from the simulator; `bd009fb` fixes it, and no new netlist has been simulated
- mutant survivors 7 (sweep starvation counter), 12 (event FIFO read pointer bit) and 18 (eligibility
  write clock edge) have no test; the check passes at 27 of 30 and 20 of 20 (`bdf432c`)
- the two-port arbiter check now passes only with the rounds aligned by the link model (`4f67467`); a
  port that trails another on shared targets can lose most of its picks, as the specification states
- the bench drives the register port on the clock edge that the design samples, so the RTL and a netlist
  can drift by one register cycle; from a random start the RTL's assertions fire before reset
- size: 66,000 instances against about 50,000 planned (queue manager 24,500 against 9,000)
- `runs/signoff.csv` (the record check) is written only by a complete run of the current RTL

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
| `make ci` | the test command: lint, documents, reset simulation, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and placement, banned-cell and floorplan checks, `signoff run --early` on the placed database |
| `make function` | the testbench runs through `signoff` |
| `make -f flow/flow.mk place` | restricted cell list, synthesis, floorplan, scan, placement into `build/flow/` |
| `make model` | the two Murphi models, outside CI |
| `scripts/scan_shift.sh DB` | scan shift through every chain of a database |
| `scripts/reset_x.sh` | four-state reset simulation in Icarus |
