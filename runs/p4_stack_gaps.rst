=============================================
P4: placement with gaps in the macro stacks
=============================================

After B1 the floorplan leaves a blocked gap of 20 M4 tracks (0.96 um) under every
macro but the last of each 256-word stack. The first try of it (commit ``c4f3f5a``)
failed detailed placement::

    [WARNING DPL-0004] Placed in rows check failed (6).
     TAP_TAPCELL_ROW_294_1_8358
    [ERROR DPL-0033] detailed placement checks failed.

The rows inside each gap survived the row halo of 0.27 um, and tap insertion put tap
cells into them under the blockage. A row halo of 0.54 um above and below each macro
removes every row of a gap. The floorplan check first failed on the gaps as channels
under 15 um, and now accepts exactly a blocked gap of 20 M4 tracks inside a stack.

This run is the CI sequence on a clean worktree of commit ``79ea73c`` (RTL as in
``1d588d4``), with eight threads, read at placement with the report script of P1::

    worst slack max 16.5
    tns max 0.0
    worst slack min -11.3
    Design area 29224 um^2 56% utilization.
    cells 64581 slvt 157

Synthesis gave 66,364 cells with no SLVT and no banned cell. The core is unchanged at
249.480 x 207.900 um. The floorplan check (56.0%, 20 macros, gaps blocked, 0 unconnected
supply pins, 32 chains) and the early sign-off run passed.

The same run went on through the clock tree and global routing. The two-level tree
spread the core clock's registers over 93 ps at SS (145 ps in P3), and global routing
had no overflow and no antenna violation::

    clock: registers core_clk slow  8996 pins latency min 354.2 mean 400.8 max 447.1 ps, spread 92.9 ps
    clock: macros    core_clk slow    20 pins latency min 391.3 mean 431.4 max 472.5 ps, spread 81.2 ps
    clock: worst clock pin slew 51.1 ps at u_ingress/g_entry[1].data_q[27]$_DFF_P_/CLK
    Total          5543180        895732           16.16%             0 /  0 /  0
    post_global_route: 0 nets break an antenna rule
    worst slack max 0.35
    worst slack min 13.06
    tns max 0.00

Detailed routing had started when this record was written and had not finished.
