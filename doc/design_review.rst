=============
Design review
=============

The architecture was reviewed before any design work, from the requirements and the
plan alone and independently of their authors, by working concrete cases through the
plan and recomputing its budgets. Only faults shown by a failing case were kept, and
the plan was then fixed. Rows 1 to 13 come from that review, rows 14 to 19 from a second
reading of the fixed plan, rows 20 and 21 from the first sign-off of the routed block, and rows 22 to 28 from a
reading of the signed-off design and its records. A serious case loses or duplicates frames, stalls traffic
or misses a requirement. The fixes are described in *Connection scheduler
specification* and the visible behaviour in *Connection scheduler interface*.

==  ========================================  ========  ======================================  ========================
#   failing case                              severity  fix                                     covered by
==  ========================================  ========  ======================================  ========================
1   A phy holds T and its context has run     serious   An append to a held target never        Murphi pipeline model,
    dry. An append to T takes the                       touches the head table or eligibility   run exhaust
    empty-queue branch, writes the head and             (queue protocol, rule 2).
    sets eligibility. The drained release
    then writes into a reused descriptor, so
    frames are lost and two targets stall.
2   A context reads a next word with no       serious   An end-of-queue report is a             Murphi pipeline model,
    successor in the cycle in which an                  decision-stage event, ordered against   run exhaust,
    append links behind it. The index leaks,            appends (rule 4).                       free-count assertion
    and a steady stream to one target fills
    the pool.
3   A pick reads an empty row, an append      serious   A set wins over a clear, and emptiness  Murphi pipeline model,
    sets a target in it, and the late                   is judged on the row as read (summary   summary assertion in
    summary clear wipes the set. The target             rule 2).                                every run
    is never visited again.
4   Eight backlogged targets in one row on    serious   Each port keeps its last granted        run arbiter
    one port. The in-row search always                  target as a round-robin pointer.
    starts at bit 0, so three of them are
    never picked.
5   A target eligible on two ports is picked  serious   A grant clears the target on every      run arbiter,
    by both in consecutive cycles, and two              port, and validation drops picks of     assertion that no target
    phys dispatch every frame.                          held targets or targets granted         is held by two phys
                                                        earlier in the cycle.
6   Placeholders of drained queues fill the   serious   A queue-valid vector in flops replaces  workload
    pool and the sweep that removes them                placeholders and their sweep.           (``enq_interval`` at
    never gets a tail-table cycle, a                                                            most 2.0), run
    deadlock. Given priority, it costs input                                                    exhaust
    rate.
7   After a core reset alone the SRAMs keep   serious   Initialization with priority after      core_reset
    old tails. The first append links behind            every core reset, input and picks held
    a freed index, initialization wipes                 until it ends, queue-valid vector, no
    fresh sets, and a register access to the            register access to tails or heads.
    tail table can wait for ever.
8   A reset of one domain clears one event    serious   Both pointers are held at zero while    core_reset, link_reset,
    FIFO pointer only. The reader pops stale            either domain is in reset, events are   reg_reset, reset_sweep
    events, and a phantom OPEN_ACCEPT                   dropped while the core is in reset,
    dispatches frames with no connection.               and the reset length is derived.
9   OPEN_REJECT (NO DESTINATION) leaves the   serious   A fatal reject fails the target and     run reject
    target eligible. It is reopened every               returns its frames with an unsent
    few cycles and its frames never leave               status.
    the pool.
10  The 10 um east strip has no legal rows,   serious   West and east strips of 15 um, tall     floorplan check in CI,
    and the regfile has no place that meets             columns against the north edge,         first placement
    the channel rule.                                   regfile against the south edge.
11  Sixteen idle phys at link-up give a       serious   Budget lines for both tables, appends   run workload
    grant per cycle, each with a head and a             first, grant queue of 16.               (``pick_interval`` and
    target-state read, while appends write                                                      ``enq_interval``)
    the head table: 24 accesses in 16 cycles
    on a single port.
12  The unit estimates and the hold buffers   minor     The scan netlist (51,520) and the tree  cell counts at the first
    do not add up to the stated total.                  and repair (about 6,000) are counted    synthesis and after
                                                        apart.                                  placement
13  The plan crosses the macro columns on M6  minor     Only M6 crosses the columns, with       global-route congestion
    and M7, but M7 is vertical.                         about 2,000 tracks per column.          map
14  A held target's last descriptor X is      serious   An append is decided only once it has   Murphi pipeline model,
    dispatched and freed, an append                     an index. A descriptor without a valid  run exhaust
    allocates X again and links X behind X,             next word is freed when its
    and the context dispatches X for ever.              end-of-queue report is decided. The
                                                        allocator never picks a bank that
                                                        holds a pending link write (rule 6).
15  A summary bit is cleared while an         serious   Every decided but unwritten change,     Murphi pipeline model,
    earlier eligibility set still waits for             the same cycle's write included, is     run arbiter
    the single write port, and the target is            merged into each row read. The
    stranded.                                           cancellation for later sets stays
                                                        (rule 7).
16  Stale summary bits halve the pick rate,   serious   At each grant the row as read, with     workload
    and a pointer walking stale rows stops a            later changes, clears every port's      (``pick_interval`` at
    port for about 500 cycles.                          emptied summary bit, and the next       most 4.0), run
                                                        search starts at the following row      arbiter
                                                        when no bit above the granted one
                                                        remains (summary rules 3 and 4).
17  A link or core reset alone leaves         serious   A link reset ends every connection,     core_reset, link_reset,
    connection managers and link layers in              requeues undispatched frames and        Murphi message model
    conflicting states.                                 blocks commands. After any reset each
                                                        phy sends CANCEL and waits for CLOSED
                                                        before any OPEN.
18  Accept and reject updates overwrite a     serious   Every partial update is an              run reject,
    register write to the same target-state             uninterrupted read and write of the     core_reset
    word.                                               current word. The extra reads are in
                                                        the access budget, and initialization
                                                        takes about 4,100 cycles.
19  The backoff list has no storage that can  serious   An in-backoff flag and a 5-bit expiry   run backoff
    hold every backed-off target.                       pass in the target-state word, and a
                                                        sweep over all 2,048 words in spare
                                                        cycles that restores eligibility.
20  A sweep visit holds the target-state      minor     A visit is a read alone, and an         run arbiter (one port
    port for a read and a write cycle, so a             expired word gets a read-modify-write   at 4.000 cycles per
    grant read waits behind the lowest                  of its own (backoff and sweep).         decision), run backoff
    client, and a pass takes 4,096 cycles.
21  The register acknowledge is a gate of     serious   The acknowledge is a flop ahead of its  sign-off crossings
    two core flops ahead of its                         synchronizer.                           check, runs reg_reset
    synchronizer, and can glitch when a                                                         and reset_sweep
    register port reset drops the request.
22  The signed-off database was built on 12   serious   The flow pins 12 threads and stops on   run P9
    threads while the flow defaulted to 8. A            any other count. The release database
    clean checkout then takes other routing             is built from a clean clone.
    and repair paths, and its setup slack
    (+11.6 ps) is within the 2% that the
    record check allows.
23  The specification still gives the plan's  minor     The unit table gives each unit's count  run P9, unit_cells.py
    51,520 instances, against 66,757                    from the hierarchical netlist, and the
    synthesized cells.                                  largest differences are explained.
24  Mutants 5, 7 and 18 survive. The release  minor     The release order is specified (round   run close, mutants check
    order is not specified, so nothing                  robin from the phy after the last one
    checks it.                                          released) and checked. Mutants 7 and
                                                        18 stay listed with their reasons.
25  A link layer that overruns an event FIFO  minor     The outcome is specified (dropped       run link_reset
    meets untested full and drop logic, and             without a record, the phy acts as if
    its outcome is not specified.                       the event was never sent) and the
                                                        bench overruns one phy with link_clk
                                                        at 1 ns.
26  Two ports share targets and one trails    serious   A scan skips the target that the port   run arbiter
    the other by one phase. Its picks of                one phase ahead picks in the same
    shared targets are dropped, and it makes            cycle (pick rule 9).
    one decision every 6.3 cycles.
27  Repair buffers build the core clock       minor     Moving the pin over the root widened    run C1
    trunk from the pin to the tree's root.              the register spread and lost 5 ps of
                                                        hold, so the repaired trunk stays
                                                        (clocking section).
28  The specification gave an order of the    minor     The specification gives the engine's    no run checks the order
    target-state port's clients that the                order: backoff entries and register
    retry engine does not follow.                       accesses come ahead of the connection
                                                        managers.
29  The tree builder hangs a few registers    serious   After the tree, registers over 20 um    runs P10 and P12
    up to 100 um from their clock driver,               from their group's centre get a leaf
    below clock gates and on branch nets.               buffer of their own group, and after
    Six clock pins reached 79.3 ps of slew              each legalization so do registers over
    at TT against 60 ps in run P9.                      20 um from their driver (clocking
                                                        section).
==  ========================================  ========  ======================================  ========================

The review also recomputed and found sound the macro area of 20,273 um2 and the
core at 56%, the pin counts on each edge, the descriptor, next-pointer and
eligibility budgets, the five stages from OPEN_ACCEPT to dispatch, the margins of the
next-pointer chase and the command bus, the event FIFO depth of four, the scan chain
count and the static IR drop.

