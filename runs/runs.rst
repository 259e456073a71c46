====
Runs
====

Each row is one flow run. Setup slack is at SS with 5% derate and 30 ps uncertainty, hold at FF.
Before the clock tree the clocks are ideal, so hold figures there are not meaningful. Area is the
standard-cell area without taps and fill; macros add 20,273 um2.

======  ==========================  ===========  ==========  ==========  ========  =========  ======  ==========  ======
run     commit                      stage        WNS (ps)    TNS (ps)    hold      overflow   DRC     cells       area
======  ==========================  ===========  ==========  ==========  ========  =========  ======  ==========  ======
P1      RTL before ``005970d``      placement    -31.4       -2,388.9    -12.2     not run    n/a     66,772      9,256
P2      ``6bbb025``                 placement    +12.1       0           not run   not run    n/a     69,517      9,326
B1      P1's database, ``33adad9``  clock tree   -40.4       -3,150      +6.5      not run    n/a     76,024      10,050
B1      P1's database, ``33adad9``  global rte   -45.9       -2,140      +12.5     0          n/a     76,581      10,099
B1      P1's database, ``33adad9``  detail rte   not read    not read    not read  0          12      76,581      10,099
P3      ``33adad9``                 placement    -1.2        -1.9        -10.8     not run    n/a     64,199      8,924
P3      ``33adad9``                 clock tree   +0.1        0           +9.3      not run    n/a     see P3      see P3
P4      ``79ea73c``                 placement    +16.5       0           -11.3     not run    n/a     64,581      8,951
P4      ``79ea73c``                 clock tree   +0.4        0           +13.1     not run    n/a     not read    not read
P4      ``79ea73c``                 global rte   +0.4        0           +13.1     0          n/a     73,558      not read
P4      ``79ea73c``                 routed       +2.9        0           -1.9      0          0       73,558      9,710
P4      P4's database, ``4d8448c``  ECO          +2.9        0           +0.6      0          n/a     73,558      not read
P5      ``9d51b97``                 clock tree   -0.1        not read    +10.8     not run    n/a     not read    not read
P6      ``0b947e4``                 global rte   +2.6        0           +14.8     0          n/a     73,817      not read
P7      ``e036094``                 global rte   +0.07       0           +13.4     0          n/a     73,896      not read
P8      ``42ec917``                 clock tree   -15.1       -15.1       -5.9      not run    n/a     not read    not read
P8      ``42ec917``                 global rte   +0.07       0           +13.35    0          n/a     not read    not read
P8      ``42ec917``                 routed       +11.6       0           +1.6      0          0       73,896      9,757
P8      ``42ec917``                 ECO          +11.6       0           +1.6      0          n/a     73,896      9,757
C1      P8's flow, clock pin moved  clock tree   +0.21       0           +9.75     not run    n/a     not read    not read
C1      P8's flow, clock pin moved  global rte   +0.36       0           +8.38     0          n/a     not read    not read
P9      ``dfc0589``                 clock tree   -1.19       -1.19       +4.60     not run    n/a     not read    not read
P9      ``dfc0589``                 global rte   +0.20       0           +5.70     0          n/a     not read    not read
P9      ``dfc0589``                 routed       -0.03       -0.03       +3.90     0          0       75,270      not read
P9      ``62a1a53``                 ECO          +6.4        0           +5.2      0          0       75,270      9,873
P10     ``f2bf34a``                 clock tree   -1.19       -1.19       +9.28     not run    n/a     not read    not read
P10     ``f2bf34a``                 global rte   -6.11       -6.11       +13.73    0          n/a     not read    not read
P10     ``f2bf34a``                 routed       -4.23       -30.02      -0.99     0          0       75,266      not read
P10     ``f2bf34a``                 ECO          +3.0        0           +3.0      0          0       75,266      9,881
R12     ``78a26f3`` on P10          placement    -84.8       not read    +10.1     not run    n/a     not read    not read
R12     ``78a26f3`` on P10          routed       -151.7      -16,122.7   -10.1     not read   0       not read    not read
R12     ``84bae93`` on P10          swaps        +2.1        0           -10.1     not read   0       not read    not read
R12     ``d8631ba`` on P10          placement    -75.3       not read    +10.5     not run    n/a     not read    not read
R12     ``d8631ba`` on P10          global rte   not read    not read    not read  92         n/a     not read    not read
R12     ``d8631ba`` on P10          detail rte   not read    not read    not read  92         10,418  not read    not read
P11     ``bbf4f87``                 placement    +1.67       0           not read  not run    n/a     not read    not read
P11     ``bbf4f87``                 clock tree   +0.76       0           -31.7     not run    n/a     74,797      not read
P11     ``bbf4f87``                 global rte   -6.93       -6.93       +14.70    0          n/a     not read    not read
P11     ``bbf4f87``                 routed       -10.10      -38.47      -5.08     0          0       75,568      not read
P11     ``bbf4f87``                 ECO          +3.5        0           +1.8      0          0       75,568      9,936
P12     ``0a1f413`` on P11          clock tree   +0.76       0           -31.1     not run    n/a     not read    not read
P12     ``0a1f413`` on P11          global rte   +0.97       0           +13.55    0          n/a     not read    not read
P12     ``0a1f413`` on P11          routed       -3.55       -12.52      +7.10     0          0       75,693      not read
P12     ``0a1f413`` on P11          ECO          +2.9        0           +7.1      0          0       75,693      9,946
======  ==========================  ===========  ==========  ==========  ========  =========  ======  ==========  ======

The cell count of P4 at global route includes the tap cells. The clock tree row of P8 is read
after the stage's repair and before its detailed placement, with placement parasitics; global
routing repairs from there. P8's routed and ECO rows come from the sign-off run (setup at SS,
hold at FF) and the flow's final report, which agree.
The routed rows of P10, P11 and P12 are the ECO stage's reading of the extracted wires before its
swaps, and their ECO rows come from the sign-off run. P11's and P12's clock tree hold is the one scan hop
that the stage's repair left (RSZ-0064); global routing repaired it. P12 kept P11's synthesis,
floorplan and placement, whose inputs it shares, and built every stage from the clock tree on.

Records
=======

* P1: first placement of the full RTL
* P2: placement from a clean checkout
* P3: placement after the RTL timing fixes
* B1: clock tree and first routing
* P4: placement with gaps in the macro stacks
* P4 routed: first routed block and full sign-off
* P5 and P6: runs stopped before detailed routing
* P7: the RTL of ``bd009fb`` with the new grid; it reached global routing and its detailed
  route was not run
* P8: the frozen RTL (``bd009fb``) with the frozen outline, routed, and its sign-off runs
* C1: ``core_clk`` pin moved over the root of its tree, to global routing
* P9: release build from a fresh clone, its ECO passes and its sign-off
* P10: signed-off release build from a clean checkout, with the far-register clock leaves
* R12: functional ECO of release 1.2 on P10's database: a first route with 2,795 nets left
  open, and a second route whose detailed route did not converge and was stopped
* P11: release 1.2 built through the whole flow, every sign-off check met but the clock pin
  slew at TT on two registers
* P12: release 1.2 built again from the clock tree stage with the reach check, signed off

R12's placement rows read placement estimates after the repairs of the patch, for every net
of the block including the routed ones of release 1.1. Its routed row is the flow's final
report on the extracted first route, whose 2,795 open nets the sign-off run found (the router
counted 0 violations); its swaps row is the swap stage's reading of the same database. The
second route's detail row gives the router's count after iteration 3, when it was stopped in
iteration 4.
