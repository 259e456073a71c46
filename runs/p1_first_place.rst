====================================
P1: first placement of the full RTL
====================================

The first run took the full RTL, as it stood just before commit ``005970d``, through synthesis,
floorplan, scan insertion and placement at 825 MHz on eight threads. Synthesis gave 66,753 cells and
9,621 flops against about 51,500 planned. The queue manager alone held 26,487 cells against 9,000,
because each of its 3,072 bitmap and queue-valid flops carries its own set and clear logic.

Before repair the worst slack was -273.6 ps with 3,835 failing endpoints. After repair it was
-31.4 ps, inside the 60 ps allowed at this stage. The report gave these paths::

    u_dispatch/round_robin_q[3] -> u_dispatch/u_upper -> u_queue free logic -> u_queue/group_free_q[11]/D   37 cells
    u_queue/elig_write_address[3] -> g_port[3].u_arb validation -> u_queue decision -> u_queue/queued_q[*]  28 cells
    tns max -2388.86
    wns max -31.40

The first path frees a dispatched descriptor in the same cycle that the dispatch arbiter picks it.
The second decodes a pick's validation into the 2,048-bit queue-valid vector in one cycle. Both are
RTL changes and were handed to the RTL owners.

The floorplan check was then extended to supply pins, and it failed on this database::

    check_floorplan: FAIL supply pin u_cmd/place12699/VDD is unconnected
    check_floorplan: 12584 unconnected supply pins

The buffers that placement repair adds get no supply connection until the final report. Placement
repair now ends with ``global_connect``, and run P2 shows 0 unconnected supply pins.

The layout picture of P1 was replaced by that of the routed P4.
   :width: 480
