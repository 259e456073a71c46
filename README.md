# conn_sched

`conn_sched` is the initiator connection scheduler of a 16-phy 24G SAS host bus adapter. It queues 64-bit
frame descriptors for up to 2,048 targets, picks targets round robin for four wide ports, opens connections
on the phys of each port, streams each target's frames to the dispatch bus and closes the connection again.
It is built flat in ASAP7 with a restricted cell list, at 825 MHz, with 20 SRAM macros.

![placed block](runs/layout.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
| `make ci` | the test command: lint, documents, `signoff run --only lock,design,bench`, synthesis and placement, banned-cell and floorplan checks, `signoff run --early` on the placed database |
| `make function` | the testbench runs through `signoff` |
| `make -f flow/flow.mk place` | restricted cell list, synthesis, floorplan, scan, placement into `build/flow/` |
| `make model` | the two Murphi models, outside CI |
| `scripts/scan_shift.sh DB` | scan shift through every chain of a database |
| `scripts/reset_x.sh` | four-state reset simulation in Icarus |
