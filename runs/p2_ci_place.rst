=====================================
P2: placement from a clean checkout
=====================================

This run is the CI sequence on a clean worktree of commit ``6bbb025``, in a folder of
its own: ``make lint docs check_cells check_floorplan early`` with eight threads. It took 28 minutes.

The RTL now stops a context after a close-after frame, which added about 2,700 cells. Synthesis gave
69,513 cells with no SLVT cell, and placement repair brought 2,056 SLVT cells in (3.0%). The floorplan
sized the core from the scan netlist::

    floorplan: cells 8990.5 um2 + macros 20273.2 um2 = 29263.7 um2
    floorplan: core 52256.6 um2 at 56% -> 250.452 x 208.710 um (1.200 to 1), 56.0% used
    floorplan: die 255.636 x 213.030 um (1.2000 to 1), margins 2.592 and 2.160 um

Setup met at SS with ideal clocks, and the worst path now runs from the register port's table
request through the command fan-in acknowledge into a connection manager::

    worst slack max 12.08
    tns max 0.00
    core_clk period_min = 1199.92 fmax = 833.39

The banned-cell check, the floorplan check (56.0%, 1.2 to 1, 20 macros in R0 or MY, pins on their
edges, 32 chains of 44 to 332 flops, 0 unconnected supply pins) and the early sign-off run (lock not
applicable in a worktree, placement, constrained, sdc and exceptions) passed.

Hold was not analysed, since the clocks are ideal before the tree.
