==================================================
P5 and P6: runs stopped before detailed routing
==================================================

P5
==

P5 ran commit ``9d51b97`` (the sweep and acknowledge changes of ``3fad0cd``) from a clean
worktree on six threads. It reached global routing with setup -0.09 ps after the clock
tree and no overflow. Its detailed routing was killed by the kernel at 80% of the first
iteration, when the P4 sign-off ran beside it::

    Command terminated by signal 9
    Elapsed time: 14:57.19[h:]min:sec. CPU time: user 7323.74 sys 344.78 (854%). Peak memory: 29846692KB.

Detailed routing of this block peaks at about 30 GB, so it now runs alone with the
sign-off and the ECO stage. P5 was restarted and then stopped for P6, which carries the
new power grid.

P6
==

P6 ran commit ``0b947e4``: the dense M8 and M9 mesh, slew and capacitance margins of
25% and 20% for repair, and a hold margin of 25 ps. After the clock tree the hold repair
stopped with most misses left::

    [INFO RSZ-0046] Found 10069 endpoints with hold violations.
        final |       0 |    1906 |            0 |    +2.6% | -54.205 | -5050.737 | u_queue/free_q[76]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

P5 had started the same repair at -90.8 ps with a 15 ps margin and ended it at +10.8 ps
with 6,451 buffers. With 25 ps, one scan input that the repair could not raise by that
much ended the loop early. The margin went back to 15 ps, and the ECO stage takes the
last picoseconds on the extracted wires. The rerun from the clock tree read::

    Total          5543027        901207           16.26%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 786 hold buffers.
    worst slack max 2.59
    worst slack min 14.79
    tns max 0.00

The worst clock pin slew was 76.1 ps at SS. P6 stopped before detailed routing when the
gate-level fault of commit ``bd009fb`` was found, and P7 runs that commit.
