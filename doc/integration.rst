=================
Integration notes
=================

``conn_sched`` is delivered as one flat hard block for the chip's ASAP7 floorplan. These
notes tell you what the block expects from the chip and what you receive with it. The
ports and the behaviour at them are in *Connection scheduler interface*. The sizes and
budgets are derived in *Connection scheduler specification*.

Views
=====

``make -f flow/flow.mk views`` writes the hand-off views into ``build/views/`` from the
final database of the flow.

================================  ===================================================
view                              contents
================================  ===================================================
``conn_sched.gds``                layout with the SRAM abstracts of the kit
``conn_sched.lef``                abstract with pins, obstructions and supply pins
``conn_sched_<corner>.lib``       timing model, one file for each of slow and fast
``conn_sched.v``                  routed netlist
``conn_sched_<corner>.spef``      extracted parasitics
``conn_sched_<mode>.sdc``         constraints of ``func`` and ``shift``
================================  ===================================================

Each Liberty view is written in a session with only its own corner loaded, from an SDC
without ``set_driving_cell``, because with several corners loaded the fast view takes
the slow clock-to-output delay and hides hold misses at the top. The kit has one set of
extraction rules, so the two SPEF files hold the same parasitics.

Cell list
=========

The block uses the restricted cell list of the product's yield qualification.
``scripts/cell_list.py`` builds it from the kit: it copies the ASAP7 platform into
``build/platform/asap7`` and removes every logic cell below x1 drive, every SLVT flop,
latch and clock gate, and the adder and majority cells. Tap, filler and decap cells stay.
Run the same script for every block that shares the list, and check a netlist with
``scripts/check_cells.py``, which fails on a banned cell and on an SLVT share over 28%.

Clocks and resets
=================

The three clocks ``core_clk`` (825 MHz), ``link_clk`` (150 MHz) and ``reg_clk`` (50 MHz)
are asynchronous to each other. Each reset input is asserted asynchronously by the chip
and is synchronized inside the block. Hold each reset low for at least 200 ns with all
three clocks running. In the ``shift`` mode all three clocks run at 100 MHz from the
tester and ``scan_en`` is high.

The block's clock latency at SS is about 400 ps to the core registers and about 460 ps to
the SRAM clock pins. The port budgets count from the mean arrival at the port registers.

Power
=====

Supplies are ``VDD`` and ``VSS``. The block's mesh is on M8 and M9, and the IR analysis
assumes bumps above the block on a 50 um pitch for each rail, with 16 um pads and the
``VSS`` bumps offset by half a pitch. The SRAM powers used in the analysis are 2.0 mW for
each 256x64, 1.2 mW for each 256x32, 1.5 mW for the 128x64 register file and 4.0 mW for
each 2048x39. Every figure that rests on the SRAM Liberty files is an estimate, because
the kit ships a typical view only.

Scan
====

The block has 32 scan chains from ``scan_in[31:0]`` to ``scan_out[31:0]``. Chains 0 to 27
are on ``core_clk``, 28 and 29 on ``link_clk`` and 30 and 31 on ``reg_clk``. No chain
holds more than 600 flops, and the chains stay within one clock domain, so no lockup
latch is needed. The scan flops have only an inverted output, so a chain of even length
returns its input inverted.
