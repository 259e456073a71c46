# conn_sched

`conn_sched` is the initiator connection scheduler of a 16-phy 24G SAS host bus adapter. It queues 64-bit
frame descriptors for up to 2,048 targets, picks targets round robin for four wide ports, opens connections
on the phys of each port, streams each target's frames to the dispatch bus and closes the connection again.
It is built flat in ASAP7 with a restricted cell list, at 825 MHz, with 20 SRAM macros.

![routed block, run P8: metal layers M2 to M7, macro columns with their M4 pins and power straps](runs/layout_p8.png)

## Targets and results

Figures come from the runs named in the last column; the runs are recorded in `runs/`. The routed
figures are from P8: the flow of commit `42ec917` (RTL as in `bd009fb`, outline frozen) and its
sign-off runs at commits `7d34a86`, `d041f76` and `0413c4b`, which gave the same figures
(`runs/p8_routed_signoff.rst`; excerpts in `runs/p8_excerpts/`). Setup is at SS with 5% OCV and 30 ps
uncertainty, hold at FF. Total negative slack is 0 in every mode and corner.

| target | required | measured | run |
|---|---|---|---|
| clock | 825 MHz (1,212 ps) at SS | setup func +11.6 ps SS, +290.8 TT, +382.8 FF; shift +257.1 SS, +559.1 TT, +712.8 FF | P8 sign-off |
| hold | met at every corner | func and shift +18.9 ps SS, +12.2 TT, +1.6 FF | P8 sign-off |
| gate-level simulation | every run on both netlists | 20 of 20 items (10 runs, three random starts and all ones) | P8 sign-off at `0413c4b` |
| size | about 50,000 instances after scan | 66,555 synthesised, 73,896 placed after the tree and repair (60,084 without buffers and ties) | P8 |
| memories | 20 SRAM macros | 20 | P8 |
| outline | 56% of the core, 1.2 to 1 | die 254.988 x 212.490 um (54,182 um2), core 249.804 x 208.170 um; utilization 58.3% routed | P8 |
| routing | clean | 0 router violations, 0 antenna violations, DRC 0 (109,130 markers in 16 rules that stock blocks break, not judged), LVS clean | P8 sign-off |
| banned cells | 0 | 0 | P8 |
| SLVT share | at most 28% | 0.6% (447 of 73,896) | P8 |
| IR drop | 2% per rail | 1.09% VDD (7.63 mV), 0.85% VSS (5.97 mV) | P8 sign-off |
| power | reported | 108.5 mW at TT, 91.6 mW of it in macros, on the workload at the signed-off clocks | P8 sign-off |
| clock slew, port skew | 60 ps at TT, 5% or 30 ps | 43.5 ps, 49.0 ps (clocks check passed) | P8 sign-off |
| scan | 32 chains of at most 600 flops | 22 of 322, 6 of 323 (core), 331 and 332 (link), 44 and 45 (register port) | P8 |
| enqueue, dispatch, pick, accept to dispatch | 2, 1, 4 cycles, 6 cycles | 1.996, 1.000, 3.800, 4 | P8 sign-off, bench |
| coverage | 90% of lines and branches | 99.1% and 98.5% | P8 sign-off |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 | P8 sign-off |

## Status

The figures above are of P8, the RTL of `bd009fb`, which was signed off (`make signoff` at commit
`0413c4b` ended in `SIGNOFF PASS conn_sched: 29 passed`). One RTL change has landed since, in
`1b95068`: the port arbiter skips the target that the port one phase ahead picks in the same cycle,
because the `arbiter` run measured 6.333 cycles per decision for a port that shares targets. The
release run of the current RTL (P9, from a fresh clone on the pinned 12 threads) is in progress, so
the current design is not yet signed off.

Outline: the floorplan hook sums the scan netlist of `bd009fb`, each plain flop at the size of its scan
twin: cells 8,813.2 um2 and macros 20,273.2 um2, 29,086.3 um2 in all. At 56% that is a core of
51,939.9 um2, which at 1.2 to 1, rounded to whole rows (0.270 um) and sites (0.054 um), is 249.804 x
208.170 um (55.9% used). A margin of eight rows (2.160 um) above and below and 2.592 um at the sides
gives the die of 254.988 x 212.490 um, 54,182 um2, 1.2000 to 1. `flow/config.mk` fixes both areas, and
the hook prints the derived and the fixed outline side by side.

Closed:
- specification, interface, design review (21 cases, each with its fix and covering run) and
  integration notes in `doc/`; two Murphi models (`make model`)
- full RTL and the self-checking testbench; the bench drives every input on the falling edge of its
  clock, and the design's assertions are enabled once every domain has been held in reset
- cell-list script and banned-cell check; constraints for `func` and `shift`; floorplan, pins, power grid,
  scan (32 chains, stitched by placement within each domain), clock trees, routing and timing ECO
  scripts; floorplan check, scan shift simulation and four-state reset simulation, each seen failing on
  a bad input
- the routed block of the frozen RTL (P8): detailed routing converged to 0 violations, GDS written,
  and sign-off in both modes at SS, TT and FF with every timing, electrical, IR, DRC and LVS check
  passing
- CI runs coverage as well as the design, bench and mutant checks

Open (weaknesses outside the sign-off checks, listed so that the block's users know them):
- mutant survivors: 5 (`release_arb.sv` line 41, the release pick's pointer compare: the
  specification gives no release order that a test could check), 7 (`retry.sv` line 309, bit 5 of the
  sweep wait counter stuck at 0: the guard acts at 63 cycles of waiting, which no run reaches (51 at
  most), and the specification gives no sweep bound that a test could force) and 18 (write clock of
  the eligibility RAM inverted: the read bypass of `queue_mgr.sv` lines 748 to 764 hides the write, so no output shows it).
  The check passes at 27 of 30 and 20 of 20
- the event FIFO of each phy cannot be filled to its depth of four with legal link traffic. Only the
  `link_reset` run fills one, with `link_clk` raised to 1.0 ns, outside the stated clocks. An event
  that meets a full FIFO is dropped without a record, and a dropped CLOSED leaves the phy holding its
  target, with no timer, until the link layer sends CLOSED, BREAK or PHY_STATUS down or a reset comes
- the two-port arbiter check passes only with the rounds aligned by the link model; a port that trails
  another on shared targets can lose most of its picks, as the specification states
- size: 66,555 synthesised cells against about 50,000 planned (the queue manager is the largest unit)
- the macros have typical timing views only, so paths through them are estimates at SS and FF, and
  their power is what their Liberty states
- hold at FF is +1.6 ps at the worst endpoint, the smallest margin of the block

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
| `make ci` | the test command: lint, documents, reset simulation, bad-input cases, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and placement, banned-cell and floorplan checks, `signoff run --early` on the placed database |
| `make function` | the testbench runs through `signoff` |
| `make -f flow/flow.mk place` | restricted cell list, synthesis, floorplan, scan, placement into `build/flow/` |
| `make signoff` | the whole flow to the ECO stage, GDS and views, scan shift, cell-list check, four-state reset simulation and `signoff run` in both modes at SS, TT and FF, outside CI (about 2 h on 12 threads, 36 GB, then 45 min) |
| `make views` | hand-off views (GDS, LEF, both netlists, SS, TT and FF timing models, SPEF, SDC of each mode) from the final database into `build/views/`, each read back in OpenROAD or KLayout |
| `make cases` | the own checks on their bad inputs in `tests/cases/`, each expected to fail |
| `make picture PICTURE=runs/layout_p8.png` | layout picture of the routed block |
| `scripts/excerpts.py` | worst paths, congestion and IR excerpts of a sign-off run for `runs/` |
| `make model` | the two Murphi models, outside CI |
| `scripts/scan_shift.sh DB` | scan shift through every chain of a database |
| `scripts/reset_x.sh` | four-state reset simulation in Icarus |
