===================================
B1: clock tree and first routing
===================================

B1 took the placed database of P1 (the RTL before commit ``005970d``) through the clock
tree, global routing and detailed routing with the hooks of commit ``33adad9``, on eight
threads. It decided the clock tree structure and the macro stack floorplan.

Clock tree
==========

The stock single-level tree spread the core clock over 137 ps at SS and left a repair
buffer on a clock net with 262 ps of slew. Scratch sessions on the placed database
compared trees without repair:

========================================================  =================  =======  ==========
tree                                                      registers at SS    spread   worst slew
========================================================  =================  =======  ==========
single level, clusters 20 and 40 um                       379 / 423 / 516    137      262
single level, larger clock gates, clusters 16 and 25 um   360 / 406 / 492    132      143
two-level sink clustering                                 360 / 401 / 445    85       113
two levels, register leaves moved to their registers      360 / 401 / 445    85       70
========================================================  =================  =======  ==========

Latencies are min, mean and max in ps. The last row was adopted, with the SRAM clock pins
taken off before the tree and hung on the register tree after it. The run also found
``scan_en`` unbuffered with 9,714 loads (DRT-0120), so the clock tree stage now buffers it.

Routing
=======

After the tree and repair, setup was -40.4 ps at SS and hold +6.5 ps at FF, with 6,844
hold buffers. Global routing had no overflow (16.9% of the resources, M2 26.7%, M3 30.8%)
and no antenna violation, at -45.9 ps of setup. Every worst path still ended on the free
bitmap, which the RTL of ``0dfb4ab`` registers.

The first detailed route stopped at once because the fill list held only LVT fill cells
(DPL-0050). With all three flavours it ran, and the violations fell from 23,869 in
iteration 0 to 16 in iteration 4, then stayed at 12 for four iterations::

    violation type: Metal Spacing
        srcs: inst:g_desc\[1\].u_mem/u_macro net:desc_read_data\[0\]
        bbox = (17.8200, 168.2880) - (17.8440, 168.3360) on Layer M4

Each of the 12 lies at a joint inside the descriptor, next-pointer and two SAS stacks.
The pin ``rd_out[0]`` sits 0.048 um above the macro's lower edge on M4, and the abutting
macro's obstruction reaches that edge, so no wire into the pin keeps M4 spacing. The run
was stopped after 1 h 30 min with a peak of 32.7 GB. The floorplan of commit ``79ea73c``
and later leaves a blocked gap of 20 M4 tracks (0.96 um), with its rows cut, under every macro but the last
of a stack. No routed database, GDS or sign-off figure exists from B1.
