=========================================
P3: placement after the RTL timing fixes
=========================================

Between P2 and this run the free-bitmap and queue-valid updates were registered with a
bypass, eligibility sets that meet a grant were parked, and the summary updates were
registered. The run is ``make -f flow/flow.mk cts`` on a clean worktree of commit
``33adad9`` with eight threads, read at placement with the report script of P1.

Synthesis gave 66,000 cells (69,513 in P2) and 9,746 flops. Placement repair removed
buffers and left 64,199 cells, of which 263 are SLVT (0.4%) and none is banned. The
core came out at 249.480 x 207.900 um::

    floorplan: cells 8760.7 um2 + macros 20273.2 um2 = 29033.9 um2
    floorplan: core 51846.2 um2 at 56% -> 249.480 x 207.900 um (1.200 to 1), 56.0% used

Setup at SS with ideal clocks is 1.2 ps short on one path, from a connection manager's
dispatch enable through the end-of-queue decision into the context load index::

    worst slack max -1.2
    tns max -1.9
    Endpoint: u_queue/append_load_index[7]$_DFFE_PP_

This is inside the 60 ps allowed at placement. The same run went on through the clock
tree, with the SRAM clock pins hung on the register tree, the SDC read again, setup
repaired at SS and hold at FF with a 15 ps margin::

    clock: registers core_clk slow  8994 pins latency min 356.0 mean 406.5 max 500.8 ps, spread 144.8 ps
    clock: macros    core_clk slow    20 pins latency min 409.2 mean 457.3 max 513.1 ps, spread 103.9 ps
    clock: worst clock pin slew 61.5 ps at u_reg_rst/u_sync/data_out$_SDFF_PP0_/CLK
    worst slack max 0.11
    worst slack min 9.25
    tns max 0.00

The slew figure is at SS; the 60 ps limit of sign-off applies at TT and was not measured
here. The core clock's register spread of 145 ps at SS is wide, and the macros sit about
50 ps later than the mean register, so the SRAM paths gain setup and lose hold.

.. list-table:: Before and after the RTL fixes
   :header-rows: 1

   * - figure
     - P2
     - P3
   * - synthesized cells
     - 69,513
     - 66,000
   * - placed cells
     - 69,517
     - 64,199
   * - worst setup slack at placement
     - +12.1 ps
     - -1.2 ps
   * - SLVT share
     - 3.0%
     - 0.4%
   * - enq_interval in the workload run
     - 2.122
     - 1.994
