=================================
Connection scheduler interface
=================================

``conn_sched`` takes frame descriptors from the transport layer, queues them per
target, opens connections through the link layers of sixteen phys grouped into four
wide ports, and hands each descriptor back on the dispatch bus once, either sent on
an open connection or returned unsent. This document gives everything that you can
see at its ports and registers. The design behind it is in *Connection scheduler
specification*.

Phy p belongs to wide port p / 4, so phys 4p to 4p + 3 form wide port p. A target
index has 11 bits (2,048 targets), a phy number 4 bits.

Ports
=====

=============================================  =======  ======  ============  =====  =========================
port                                           dir      width   clock         edge   budget
=============================================  =======  ======  ============  =====  =========================
``desc_in_valid``, ``desc_in_data``            in       1, 84   ``core_clk``  west   485 ps input delay
``desc_in_ready``                              out      1       ``core_clk``  west   485 ps output delay
``disp_valid``, ``disp_data``                  out      1, 84   ``core_clk``  west   485 ps output delay
``disp_ready``                                 in       1       ``core_clk``  west   485 ps input delay
``link_cmd_valid``, ``link_cmd_data``          out      1, 128  ``core_clk``  east   667 ps output delay
``link_evt``                                   in       128     ``link_clk``  east   3.0 ns input delay
``csr_req``, ``csr_write``                     in       1, 1    ``reg_clk``   south  8 ns input delay
``csr_addr``, ``csr_wdata``                    in       16, 32  ``reg_clk``   south  8 ns input delay
``csr_ack``, ``csr_rdata``                     out      1, 32   ``reg_clk``   south  8 ns output delay
``scan_en``                                    in       1       static        north  tester budget
``scan_in``, ``scan_out``                      in, out  32, 32  shift clocks  north  tester budget
``core_clk``, ``link_clk``, ``reg_clk``        in       1 each                north  1,212 ps, 6,666 ps, 20 ns
``core_rst_n``, ``link_rst_n``, ``reg_rst_n``  in       1 each  asynchronous  north  active low
=============================================  =======  ======  ============  =====  =========================

Budgets are held against the mean clock arrival, with ``BUFx2_ASAP7_75t_R`` as
driver and 4 fF of load. In functional mode ``scan_en`` is low. In shift mode all
three clocks run at 100 MHz from the tester and ``scan_en`` is high.

Transfers
=========

A descriptor is accepted at a ``core_clk`` edge where ``desc_in_valid`` and
``desc_in_ready`` are both high, and a dispatch transfer happens at an edge where
``disp_valid`` and ``disp_ready`` are both high. On both buses the sender keeps
``valid`` and the data stable until the transfer. The block drives ``desc_in_ready``
and ``disp_valid`` from registers. ``desc_in_ready`` is low while the core is in reset or
initializing, while the pool has no free index, and in any other cycle that the
enqueue pipeline chooses. You must not rely on a pattern of ``desc_in_ready``.

The command bus has no ready. The link layers take a command in every cycle in which
``link_cmd_valid`` is high, one command per cycle for all sixteen phys.

Descriptor input
================

=======  ========================================================================
bits     field
=======  ========================================================================
[63:0]   descriptor, opaque, returned unchanged on the dispatch bus
[74:64]  target index
[78:75]  port mask, bit p set when the target can be reached through wide port p
[81:79]  protocol, copied into the OPEN (0 SMP, 1 SSP, 2 STP)
[82]     close after, close the connection right after this frame
[83]     hold, keep the connection open until the inactivity time passes if the
         queue runs empty after this frame
=======  ========================================================================

Bits [83:75] are the frame's sideband. The port mask of a target's head frame
decides on which wide ports the target is eligible. A head frame with port mask 0 is
never picked, so that frame and every frame behind it stay queued until a core
reset. You must not send one.

Dispatch output
===============

=======  ===============================================================
bits     field
=======  ===============================================================
[63:0]   descriptor
[74:64]  target
[78:75]  phy that sent it, or for an unsent return the phy whose attempt
         returned it
[83:79]  status, see below
=======  ===============================================================

=========  ==================================================================
status     meaning
=========  ==================================================================
5'h00      sent on the open connection of that phy
5'h10 + k  returned unsent, because OPEN_REJECT of fatal kind k failed the
           target (5'h12 to 5'h16, 5'h18, 5'h1A to 5'h1F)
5'h1F      returned unsent, because the target was already marked failed when
           it was granted
=========  ==================================================================

Reserved kind 15 is fatal, and its code 5'h1F equals the code for a target that was
already failed. Both mean that the target is failed. The codes 5'h01 to 5'h0F,
5'h10, 5'h11, 5'h17 and 5'h19 never appear.

Connection commands
===================

=========  ===================================================================
bits       field
=========  ===================================================================
[63:0]     destination SAS address (OPEN)
[79:64]    arbitration wait time (OPEN)
[87:80]    pathway blocked count (OPEN)
[91:88]    connection rate (OPEN)
[94:92]    protocol of the head frame (OPEN)
[95]       close after of the head frame (OPEN)
[96]       hold of the head frame (OPEN)
[107:97]   target index, which the link layer uses as the initiator connection
           tag (OPEN)
[109:108]  opcode, 2'b01 OPEN, 2'b10 CLOSE, 2'b11 CANCEL
[125:110]  phy select, one-hot
[127:126]  wide port of the phy
=========  ===================================================================

For CLOSE and CANCEL only the opcode, phy select and wide port are meaningful, and the
other fields are 0. CLOSE ends the open connection. CANCEL closes any connection and
abandons any pending OPEN on the phy. Each phy sends CANCEL once after any reset of
the core or link domain, and the link layer answers it with CLOSED. Each phy's
commands leave in the order in which it issues them. The order between phys is free.

Link events
===========

Each phy has an 8-bit event input, ``link_evt[8p+7:8p]``, sampled at every
``link_clk`` rising edge. Code 0 means no event.

==========  ======================================  =============================
code [7:4]  event                                   argument [3:0]
==========  ======================================  =============================
0           none
1           OPEN_ACCEPT                             0
2           OPEN_REJECT                             reject kind
3           CLOSED, the answer to CLOSE or CANCEL,  0
            or a close by the target
4           BREAK, connection lost                  0
5           ACTIVITY, a frame was received on the   0
            open connection
6           PHY_STATUS                              bit 0 set for phy ready (link
                                                    up), clear for down
7 to 15     ignored
==========  ======================================  =============================

========  =============================  =======  ============================================
kind      OPEN_REJECT                    class    outcome
========  =============================  =======  ============================================
0         RETRY                          retry    backoff of BACKOFF[3:0] passes, wait time +
                                                  AWT step, frames kept
1         PATHWAY BLOCKED                pathway  backoff of BACKOFF[7:4] passes, pathway
                                                  blocked count + 1, frames kept
2         NO DESTINATION                 fatal    target failed, frames returned with 5'h12
3         BAD DESTINATION                fatal    target failed, frames returned with 5'h13
4         WRONG DESTINATION              fatal    target failed, frames returned with 5'h14
5         PROTOCOL NOT SUPPORTED         fatal    target failed, frames returned with 5'h15
6         CONNECTION RATE NOT SUPPORTED  fatal    target failed, frames returned with 5'h16
7         STP RESOURCES BUSY             retry    as RETRY
8         ZONE VIOLATION                 fatal    target failed, frames returned with 5'h18
9         OPEN TIMEOUT                   retry    as RETRY
10 to 15  reserved                       fatal    target failed, frames returned with 5'h1A to
                                                  5'h1F
========  =============================  =======  ============================================

A retry-class reject sets the wait time to the smaller of its sum with the AWT step
and 0x7FFF, so a written value above 0x7FFF falls to 0x7FFF. The pathway blocked
count saturates at 255. An event
reaches the connection manager at the third ``core_clk`` edge after the ``link_clk``
edge that samples it, plus at most one cycle of phase. Each phy's events pass through
a FIFO of four entries. While both domains are out of reset no event is lost, even
with an event at every ``link_clk`` edge, because at the stated clocks the FIFO always
has a free entry.

A link layer that delivers events faster than the stated clocks allow, for example on
a ``link_clk`` at least as fast as ``core_clk``, is outside the link protocol and can
overrun the phy's FIFO. An event that meets a full FIFO is dropped. The events ahead of
it are delivered in order, and later events are taken again once the FIFO has room.
With ``link_clk`` at least as fast as ``core_clk``, the fifth of five events on
consecutive edges into an empty FIFO is always dropped, and later ones may be. The phy
acts as if the dropped event had never been sent, and the other phys are not affected.
No count or status bit records the drop itself, since it happens in the link domain
and a record readable on the register port would need a set crossing into the core
domain and a clear crossing back for every phy.

No phy waits without bound for the answer to a command it has sent. Each of the three
waits for an answer ends after the response time set in RSP_TIME if no answer comes:

==============================  ==========================================================
wait (state code)               end at the response time
==============================  ==========================================================
OPEN sent (7)                   The attempt ends as on BREAK: the frames are requeued,
                                the target is eligible again at once, and the phy owes
                                CANCEL (Events).
CLOSE sent (10)                 The connection ends as on BREAK: the frames left are
                                requeued and the target is eligible again at once.
CANCEL sent (2)                 The phy sends CANCEL again.
==============================  ==========================================================

Each such end sets the phy's bit in RSP_TIMEOUT. A dropped OPEN_ACCEPT, OPEN_REJECT, or
CLOSED that answers CLOSE or CANCEL therefore ends in this way. A dropped CLOSED of an
open connection leaves the phy connected and holding its target until a close
condition (a to d in Connections) is met. Frames of the target that are appended
meanwhile still leave on the dispatch bus as sent, although the link layer has ended
the connection. The CLOSE that the phy then sends gets no answer, and the response
time ends the wait. A dropped PHY_STATUS leaves the ready flag unchanged, and a dropped
ACTIVITY shortens the inactivity time of its connection; no timer covers these two.
The phy's waits for the command bus (states 1, 6 and 9) are not answers and have no
response time: ``link_cmd_valid`` stays high until the link layer takes the command.

The response time is n units of U ``core_clk`` cycles, with n and U from RSP_TIME. The
units are counted by one free-running prescaler for all phys, from the end of the core
reset, so a wait ends at the n-th unit boundary after it began: between (n - 1) x U and
n x U cycles after the command fan-in took the phy's command, give or take two cycles.
The fan-in takes a command at least two cycles before ``link_cmd_valid`` shows it, and
earlier while other commands or a SAS register access hold it.
At the reset value (n = 10, U = 131,072) that is 1.43 to 1.59 ms at 825 MHz, above
the link layer's own OPEN and CLOSE timeouts of 1 ms each in SAS, so that a link layer
within the protocol always answers first. The short unit of 128 cycles serves tests.

Registers
=========

``csr_addr`` is a word address and the data is 32 bits. Unlisted addresses read 0
and ignore writes, and both are acknowledged. Writes to read-only registers are
ignored and acknowledged. Unlisted bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 60

   * - address
     - name
     - access
     - fields, reset value
   * - 0x0000
     - ID
     - RO
     - 0x5243_5301
   * - 0x0001
     - STATUS
     - RO
     - [0] initialization busy, which reads 0 since reads wait for the end of
       initialization. [1] link domain in reset. [17:2] phy ready flags, phy p at
       bit p + 2.
   * - 0x0002
     - FREE_COUNT
     - RO
     - [10:0] free descriptor indices, ``POOL_DEPTH`` (1,024) when every queue is
       empty and every dispatch is done
   * - 0x0003
     - INACT_TIME
     - RW
     - [15:0] core cycles without a frame transfer on the dispatch bus or an
       ACTIVITY event before an open connection closes, reset 256
   * - 0x0004
     - MAX_CONNECT
     - RW
     - [19:0] core cycles from OPEN_ACCEPT to a forced close, reset 65,536
   * - 0x0005
     - BACKOFF
     - RW
     - [3:0] retry backoff and [7:4] pathway backoff in sweep passes (1 to 15, 0
       acts as 1). [23:8] AWT step. Reset 0x0000_4021 (step 0x40, pathway 2,
       retry 1).
   * - 0x0006
     - RSP_TIME
     - RW
     - [3:0] response time n in units (1 to 15, 0 acts as 1). [4] unit U: 0 for
       131,072 ``core_clk`` cycles (158.9 us at 825 MHz), 1 for 128 cycles. Reset
       0x0000_000A (ten units of 131,072 cycles, 1.43 to 1.59 ms).
   * - 0x0007
     - RSP_TIMEOUT
     - RW1C
     - [15:0] phy p at bit p: set when a wait of phy p for an answer ended at the
       response time. Writing 1 to a bit clears it, writing 0 keeps it. Reset 0.
   * - 0x0010 + p
     - PHY_STATUS[p]
     - RO
     - [0] holds a target. [11:1] the target of the phy's last grant. [15:12]
       connection state code.
   * - 0x1000 + 2t
     - TSTATE_A[t]
     - RW
     - [15:0] arbitration wait time. [23:16] pathway blocked count. [27:24]
       connection rate. [28] failed. Kept through a core reset.
   * - 0x1001 + 2t
     - TSTATE_B[t]
     - RO
     - [0] in backoff. [5:1] expiry pass. [9:6] return port mask. Cleared by the
       initialization after a core reset.
   * - 0x2000 + 2t
     - SAS_LO[t]
     - RW
     - SAS address [31:0] of target t, kept through a core reset
   * - 0x2001 + 2t
     - SAS_HI[t]
     - RW
     - SAS address [63:32] of target t, kept through a core reset

The registers 0x0003 to 0x0007 are flops in the core domain and return to their reset
values on a core reset. TSTATE and SAS contents have no reset value, so you must write
them before the first OPEN to a target.

A write to TSTATE_A replaces its four fields and keeps the backoff fields. A write to
SAS_LO or SAS_HI keeps the other half. The next OPEN to the target uses the written
values. Writing failed = 1 makes the next grant of the target return its frames with
5'h1F, and writing failed = 0 restores the target. A new INACT_TIME applies from the
next OPEN_ACCEPT, frame transfer or ACTIVITY of a connection, and a new MAX_CONNECT
from the next OPEN_ACCEPT. A new BACKOFF applies to backoffs entered after the write. A
new response time n in RSP_TIME applies to waits that begin after the write, and a new
unit U from the next unit boundary to every wait.

The register port is a four-phase handshake on ``reg_clk``:

1. You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable.
2. The block raises ``csr_ack`` when the access is done. For a read, ``csr_rdata`` is
   valid while ``csr_ack`` is high.
3. You drop ``csr_req``.
4. The block drops ``csr_ack``. You must not raise ``csr_req`` again before then.

The block does not acknowledge while the core domain is in reset or initializing,
except for an access that the core carried out before the reset: its acknowledge can
rise up to four ``reg_clk`` cycles (80 ns) after ``core_rst_n`` falls, and the reset
undoes its write.
Without contention an access takes about five ``reg_clk`` cycles from ``csr_req``
to ``csr_ack``.

PHY_STATUS state codes
----------------------

The state code in PHY_STATUS[15:12] follows the states of the connection manager.
Codes 13 to 15 are not used.

==============================================================  ====
state                                                           code
==============================================================  ====
waiting for the core initialization to end                      0
CANCEL requested on the command bus                             1
waiting for the CLOSED that answers CANCEL                      2
idle, granted only while ready                                  3
granted, target-state read requested                            4
granted, reading the target state                               5
OPEN requested on the command bus                               6
OPEN sent, waiting for the answer                               7
connection open, dispatching                                    8
CLOSE requested on the command bus                              9
CLOSE sent, waiting for CLOSED or BREAK                         10
returning the frames of a failed target                         11
releasing the target                                            12
==============================================================  ====

While the link domain is in reset, a phy shows state 1 once any release or return of a
failed target has ended.

Connections
===========

A target is eligible on every wide port of its head frame's port mask while it has
queued frames, no phy holds it, it is not in backoff and its head is not a frame with
port mask 0. Each port arbiter picks round robin among its eligible targets, one
decision every four cycles, and grants the pick to the lowest idle, ready phy of the
port. A target is never held by two phys, and while a phy holds it no other phy is
granted it.

After a grant the phy reads the target state. If failed is set, it returns every
queued frame of the target with status 5'h1F and sends no OPEN. Otherwise it sends
OPEN with the fields above. The outcome of the OPEN is one of these.

* OPEN_ACCEPT opens the connection. The wait time and pathway blocked count of the
  target are cleared, and its frames go out with status 0, one per cycle while
  ``disp_ready`` is high, until a close condition.
* OPEN_REJECT of the retry or pathway class puts the target into backoff with its
  frames kept, as in the reject table. The target returns to eligibility on the ports
  of its head frame after more than b and less than b + 2 sweep passes, where b is
  its backoff. A sweep pass takes at least 2,048 cycles and lengthens under load.
* OPEN_REJECT of a fatal kind marks the target failed and returns every queued frame
  of it with status {1, kind}, including frames appended during the return. Later
  frames of the target are returned with 5'h1F once it is granted.
* BREAK, or PHY_STATUS down, ends the attempt. The frames are requeued and the target
  is eligible again at once.

An open connection closes on the first of these conditions.

a. The queue is empty after a frame is dispatched, unless that frame had hold set.
b. A frame with close after has been dispatched. No other frame follows it on the
   same connection.
c. INACT_TIME cycles have passed since the later of OPEN_ACCEPT, the transfer of the
   phy's last frame on the dispatch bus and its last ACTIVITY event.
d. MAX_CONNECT cycles have passed since OPEN_ACCEPT.
e. CLOSED or BREAK arrives. The connection ends at once and no CLOSE is sent.
f. PHY_STATUS down arrives. It acts as BREAK and clears the phy's ready flag.

For a to d the phy stops dispatching, sends CLOSE after its last frame with status 0
has left the dispatch bus, and waits for CLOSED or BREAK, or for the end of the response time, which ends the
connection as BREAK does (Link events). A close once decided stands, whatever the hold
bit of a frame that still leaves on the connection. Frames that were already
read for the dispatch bus when the connection ended still leave with status 0. Event
times count from the cycle in which the event leaves its crossing FIFO.

When the connection has ended, the phy releases the target. Frames left are requeued
and the target is eligible again at once. An emptied queue only frees the phy. The
phy is then idle and takes the next grant if it is ready. A phy with an OPEN and no
answer waits until OPEN_ACCEPT, OPEN_REJECT, BREAK, PHY_STATUS down, a reset, or the
end of the response time, which ends the attempt as BREAK does and sets the phy's bit
in RSP_TIMEOUT.

Events
------

An event that the phy's state does not expect is ignored.

===========  ================================  ========================================
event        taken while                       effect
===========  ================================  ========================================
OPEN_ACCEPT  OPEN sent, no answer yet          connection open
OPEN_REJECT  OPEN sent, no answer yet          outcome of its kind
CLOSED       OPEN sent, connection open or     attempt or connection ended, or CANCEL
             CLOSE requested (8, 9), CLOSE     done
             sent, or CANCEL sent
BREAK        OPEN sent, connection open or     attempt or connection ended
             CLOSE requested (8, 9), or CLOSE
             sent
ACTIVITY     connection open                   inactivity time restarts
PHY_STATUS   every state                       ready flag set or cleared, and down acts
                                               as BREAK where BREAK is taken
===========  ================================  ========================================

For example ACTIVITY with no connection open and OPEN_ACCEPT while the phy waits for
the CLOSED of a CANCEL are ignored. In state 9 the connection ends at once and no CLOSE
is sent, unless the command fan-in took it in that cycle. Down in states 4 to 6
releases the grant without an OPEN. If the OPEN has left in that cycle, the phy sends
CANCEL before its next OPEN. An OPEN attempt that ends without an answer (CLOSED,
BREAK or PHY_STATUS down) requeues the target's frames, and the phy sends CANCEL as
soon as it has released the target, and takes no grant before it. A return of frames for a failed target runs to its end
whatever events arrive.

An answer that comes after its wait has ended at the response time meets the phy in
another state, and is taken as this table says for that state. OPEN_ACCEPT and
OPEN_REJECT are then ignored. CLOSED carries no tag, so a late CLOSED that meets a
later wait for CLOSED (a CANCEL or an OPEN sent since) is taken as that wait's
answer; the CANCEL that every unanswered OPEN owes then ends any connection that the
link layer still holds.

Throughput and latency
======================

=======================  =============================  ===================================
figure                   value                          condition
=======================  =============================  ===================================
enqueue                  one descriptor every 2.0       sustained over all 2,048 targets,
                         cycles                         pool not exhausted
dispatch                 one descriptor per cycle       ``disp_ready`` high, also from a
                                                        single connection
pick                     one decision per wide port     an idle, ready phy on the port
                         every 4.0 cycles
OPEN_ACCEPT to dispatch  at most 6 ``core_clk`` cycles  from the event leaving its FIFO to
                                                        ``disp_valid``, no contention
event crossing           3 ``core_clk`` edges plus at   from the sampling ``link_clk`` edge
                         most one cycle
grant to OPEN            about 10 cycles                no contention, not bounded
register access          about 5 ``reg_clk`` cycles     no contention, not bounded
core initialization      about 4,100 ``core_clk``       after every core reset
                         cycles (5.0 us)
=======================  =============================  ===================================

Every accepted descriptor leaves the dispatch bus exactly once, sent or unsent, in
append order for its target, unless a core reset discards it. The order between
targets is free. The block holds at most ``POOL_DEPTH`` frames. FREE_COUNT returns to
``POOL_DEPTH`` when every queue is empty and every dispatch is done.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - register write to TSTATE_A and an accept, reject or sweep update of the same
       word
     - Both take effect in some order, each a full read and write of the current
       word. The acknowledged write is never lost, though an accept after it clears
       the wait time and pathway blocked count as usual.
   * - register read of TSTATE or SAS and an update of the same word
     - The read returns the word before or after the update.
   * - two ports pick the same target, two phys of one port are idle
     - One grant only. A target is never held by two phys.
   * - appends and a drain of the same target
     - Every frame leaves once and in order. Whether a frame appended near the end of
       a connection leaves on it or on a later one is free.
   * - append and release of the same target
     - The frame is queued and the target is eligible once.
   * - appends during the return of a failed target's frames
     - Frames linked before the release are returned with the reject's status, later
       ones with 5'h1F once the target is granted again.
   * - TSTATE_A, SAS_LO or SAS_HI write and an OPEN's read
     - The OPEN carries the word before or after the write. A pair of writes to both
       halves of an address is not atomic, so change an address only while its
       target has no queued frames.
   * - register write with failed = 0 and a return of frames with 5'h1F
     - The return runs to its end. Frames granted after the write are sent normally.
   * - INACT_TIME, MAX_CONNECT or BACKOFF write and a running connection or backoff
     - As in Registers. No order with the events of the same cycle is defined.
   * - commands of several phys in one cycle
     - One leaves per cycle. The order between phys is free.
   * - frames of several phys
     - One leaves per cycle. The order between phys is free.
   * - event in a state that does not expect it
     - Ignored.
   * - event that meets a full event FIFO, outside the link protocol
     - Dropped, with no record of the drop. A dropped answer ends at the response
       time, as in Link events.
   * - answer and the end of the response time in the same cycle
     - The answer is taken and RSP_TIMEOUT is not set.
   * - RSP_TIMEOUT write of 1 and a response time end of the same phy in one cycle
     - The bit stays set.
   * - descriptor offered with no free index
     - ``desc_in_ready`` stays low until a dispatch frees one.

Resets
======

Each reset input is active low and asserted asynchronously. Each must be held for at
least 10 ``reg_clk`` cycles (200 ns), alone or with the others, while all three
clocks run. No port accepts a transfer while the logic behind it is in reset, counted
from the cycle in which its domain's synchronized reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - reset
     - minimum
     - effect of this reset alone
   * - ``core_rst_n``
     - 200 ns
     - All core logic resets. Every queued descriptor is lost and the pool is free
       again. The registers 0x0003 to 0x0007 take their reset values, TSTATE_A and
       SAS contents are kept. ``desc_in_ready``, ``disp_valid`` and
       ``link_cmd_valid`` are low. Events are dropped. After the reset the
       initialization runs for about 4,100 cycles, with ``desc_in_ready`` low and
       register accesses waiting. Then every phy sends CANCEL and waits for CLOSED,
       and it takes a grant once it also has PHY_STATUS ready. The update of
       TSTATE_A that an OPEN_ACCEPT or OPEN_REJECT makes is written up to about
       ten cycles after the event leaves its crossing FIFO. If the core reset starts
       in that window, the update may be lost, and the target keeps its earlier wait
       time, pathway blocked count and failed bit.
   * - ``link_rst_n``
     - 200 ns
     - Both pointers of every event FIFO are held at zero and events are dropped.
       Once the core sees the reset, at most 31.5 ns after the input falls, every phy
       ends its connection or attempt at once without a command, stops dispatching,
       requeues its undispatched frames and clears its ready flag, STATUS[1] is set
       and ``link_cmd_valid`` stays low. A return of frames for a failed target runs
       to its end. After the reset ends, every phy sends CANCEL, waits for CLOSED and
       needs PHY_STATUS ready before it takes a grant.
   * - ``reg_rst_n``
     - 200 ns
     - The register port handshake restarts and ``csr_ack`` is low. An access in
       flight is never acknowledged, and a write in flight may or may not take
       effect. Core registers and tables keep their contents.

After any reset the phy ready flags are 0 until a PHY_STATUS ready event. A request
that you make in the first cycle after a reset ends is held by its handshake and taken
once the logic is out of reset, and for the core once the initialization has ended. A
register access that meets a core reset is either carried out before it, acknowledged
within 80 ns of the fall and undone by the reset, or carried out after the
initialization and acknowledged then.
Events that the link side samples before its domain has left reset, up to three
``link_clk`` edges after ``link_rst_n`` rises, are dropped.

Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - release
     - change
   * - 1.1
     - First signed-off release. An answer lost to an event FIFO overrun left its phy
       waiting until a CLOSED, BREAK or PHY_STATUS down event or a reset.
   * - 1.2
     - Every wait for an answer to OPEN, CLOSE or CANCEL ends at a response time, so
       that a link layer that loses or withholds an answer no longer stops a phy and
       its target's frames until a reset. New registers RSP_TIME (0x0006, the
       response time) and RSP_TIMEOUT (0x0007, a sticky flag per phy, cleared by
       writing 1). They stand at addresses that release 1.1 left unlisted, so that
       software of 1.1, which writes 0 to unlisted bits of the existing registers,
       keeps the reset value of the response time. A return of a failed target's
       frames runs past a frame with close after, where in release 1.1 it stopped
       and left the phy holding the target for good. A PHY_STATUS down between the
       grant and the OPEN releases the grant, with CANCEL owed if the OPEN left in
       that cycle, where release 1.1 could send the OPEN to a link that was down or
       leave a taken OPEN without CANCEL. Ports, clocks, modes, throughput and
       latency are unchanged.
