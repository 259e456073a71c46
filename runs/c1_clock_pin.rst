=====================================
C1: core clock pin over the tree root
=====================================

The worst setup paths of P8 start at ``core_clk`` and pass ``wire15738`` (BUFx6f, SLVT),
``wire15737`` (BUFx6f, SLVT) and ``wire15736`` (BUFx12f, SLVT) before the root buffer
``clkbuf_0_core_clk``. These buffers are not the tree builder's. The option
``-repair_clock_nets`` of ``clock_tree_synthesis`` repairs the wire from the clock source to the
root buffer, and the repair picks from the resizer's buffer list. The tree builder places its root
buffer among the sinks and never buffers the wire from the source to it.

The wire is long because of where the pin stands. In P8 the pin placer put ``core_clk`` at
(220.2, 212.4) um on the north edge, while the root buffer stands at (136.8, 74.5) um, 221 um of
Manhattan distance away::

    core_clk pin at 220.224 212.406 net core_clk iterms 1
       wire15738 BUFx6f_ASAP7_75t_SL @ 216.27 207.36
    wire15737 BUFx6f_ASAP7_75t_SL @ 181.926 163.62
    wire15736 BUFx12f_ASAP7_75t_SL @ 159.3 123.12
       -> clkbuf_0_core_clk BUFx16f_ASAP7_75t_L @ 136.782 74.52

Run C1 tried the remedy. It took the flow of P8 (RTL of ``bd009fb``) with ``core_clk`` held to
the north edge between 51% and 56% of the width, directly above the root, and ran synthesis to
global routing on six threads. The pin landed at x = 142.8 um and drove ``clkbuf_0_core_clk``
at (136.8, 77.5) um directly. The repair found no long wire on ``core_clk``, so the tree builder
owned the net from the pin to the sinks. The reg_clk wire kept its two repair buffers.

================================  ==============  ==============
figure (flow's estimate)          P8              C1
================================  ==============  ==============
hold misses after the tree        4,351           4,424
hold buffers in the tree stage    6,505           4,394
setup WNS after the tree          -15.06 ps       +0.21 ps
setup WNS at global route         +0.07 ps        +0.36 ps
hold WNS at global route          +13.35 ps       +8.38 ps
core register latency, SS         383 to 484 ps   410 to 525 ps
core register spread, SS / FF     102 / 65 ps     115 / 89 ps
worst clock pin slew, SS          57.3 ps         63.7 ps
overflow at global route          0               0
================================  ==============  ==============

Setup held, but hold at global route lost 5 ps, at the macro input
``g_next[0].u_mem/u_macro/wd_in[12]``. The tree itself got worse. Without repair buffers the
port's driver charges 135 um of wire and the root buffer's input, so the insertion delay rose
by 18 to 41 ps at SS and the register spread widened by 13 ps at SS and 24 ps at FF. The
repaired wire serves as the trunk that the tree builder does not build. The flow therefore keeps
the pin plan of P8 and its repaired trunk. C1's database was not routed, and nothing from it
was signed off.
