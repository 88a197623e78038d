Integration notes
=================

lemongrass-ddp is delivered as one hard block with its GDS, LEF, Liberty views at the slow, typical and fast corners, gate-level netlist, SPEF and SDC, in two revisions: the base and revision B, which is the base with two functional ECOs. These notes give what the chip needs to place, feed, clock and test it.

Views
-----

``make views`` writes the base's views to ``build/flow``. The same files of each revision stand in ``build/eco/a``, ``build/eco/b`` and ``build/eco/revb`` (revision B).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``8_final.gds``
     - layout with the standard cells and SRAMs merged
   * - ``8_final.lef``
     - abstract: outline, pins, and obstructions on Metal1 to TopMetal1 over the block except the PLL keep-out
   * - ``lemongrass_ddp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C, each written in a session of its own
   * - ``8_final.v``
     - gate-level netlist without fill cells
   * - ``8_final_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics with maximum, nominal and minimum RC
   * - ``lemongrass_ddp_func.sdc``, ``lemongrass_ddp_shift.sdc``
     - constraints of each mode, as the block was timed

``make check-abstract`` reads the abstract back through OpenROAD and fails if it holds no obstruction or if any of its obstructions or pins overlaps the keep-out.

The timing models carry the clock tree's insertion delay in their arcs, and their clock has no source latency.

Timing models
~~~~~~~~~~~~~

Each model holds the one cell ``lemongrass_ddp`` with its 788 signal pins (20 buses and the single pins) and VDD and VSS as pins without arcs. Every output that a register drives has a clock-to-output arc, tabled over 1 fF to 300 fF of load, and every input that reaches a register has a setup value against its clock and, except the resets, a hold value. ``core_clk`` and ``ring_clk`` have their earliest and latest insertion as clock tree arcs. Outputs tied to a constant (``axi_awlen[7:4]`` and 16 bits of ``cpl_data``), inputs that no register reads (``axi_bresp[0]``, 10 bits of ``rx_seq`` and 24 of ``ti_data``) and ``scan_en`` and ``test_mode``, which the functional SDC holds low, have no arcs.

The data inputs are timed behind a ``sg13g2_buf_4``, as in sign-off, but the clock pins are not. ``flow/views.tcl`` reads a copy of the functional SDC, written at run time, whose driving cell covers only the data inputs. With the driver on the clock pins, write_timing_model added the driver's delay into the pin's own wire (0.160 pF on ``core_clk`` and 0.234 pF on ``ring_clk`` at slow) to every arc, and the chip counts its own driver into the same pin again. A later ``set_drive`` or ``set_input_transition`` does not replace a driving cell in OpenSTA, so the copy is needed. The views of r22's final database, as r22 wrote them and written again with the copy, read as follows (ns, the first table entry for clock-to-output):

.. list-table::
   :header-rows: 1

   * - arc
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - ``core_clk`` latest insertion
     - 3.387
     - 3.128
     - 1.534
     - 1.465
   * - ``ring_clk`` latest insertion
     - 2.048
     - 1.700
     - 0.929
     - 0.836
   * - ``cpl_valid`` clock to output, rise
     - 4.103
     - 3.844
     - 1.722
     - 1.652
   * - ``cpl_ready`` setup, rise
     - -1.777
     - -1.518
     - -0.866
     - -0.796
   * - ``cpl_ready`` hold, rise
     - 2.105
     - 1.843
     - 0.997
     - 0.927
   * - ``ring_in`` hold, rise
     - 0.635
     - 0.287
     - 0.304
     - 0.211

Every arc of a clock moves by close to the same amount, which is 0.259, 0.135 and 0.069 ns on ``core_clk`` and 0.349, 0.179 and 0.092 ns on ``ring_clk`` at slow, typical and fast. The models assume a sharp edge at the clock pin, so the chip's driver must carry the pin's capacitance with a clean slew. Note that the insertion figures under "Clocks and timing budgets" come from sign-off's SDC and so include the same driver delay, which the views leave out.

``make check-views`` checks the base's views and writes ``reports/check_views.txt``, and the revision checks run the same on each revision folder against the base. The check fails unless:

- the three Liberty files parse to the last line
- their pins, directions and buses equal each other's, those of ``8_final.lef`` (without its supply pins), those of the top module of ``8_final.v`` and those of the base's typical view
- every arc is present at all three corners
- the corners are ordered, fast below typical below slow, by the mean of each table, for every clock-to-output table, every clock tree arc and every setup table

A setup value is the port's data time less the register's clock insertion. It is negative here and grows in size towards slow, so the check adds the latest insertion of the same clock edge before it compares the corners. ``make check-views-bad`` builds three faulty copies of the base's views (the fast view with the slow tables, the typical view without ``cpl_ready``, and a table line cut short) and expects the check to reject each.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2520 x 1680 um (3:2), origin at the south-west corner
   * - core
     - 20 um inside the die on every side
   * - PLL keep-out
     - x 2270 to 2520, y 1430 to 1680: no cells, no routing and no power of the block
   * - signal layers
     - Metal1 to Metal5
   * - block power
     - Metal5 and TopMetal1 (ring and straps)
   * - TopMetal2
     - free for the chip over the whole block

The outline was fixed at RTL freeze from the measured cell area at 46% utilization, and revision B keeps it.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - place
   * - ``rx_*``, ``ti_*``
     - west
     - middle of the edge, at the mouth of the datapath band
   * - ``scan_en``, ``test_mode``, ``scan_in[*]``, ``scan_out[*]``
     - west
     - north of the receive pins
   * - ``axi_aw*``
     - east
     - near the east end of the task channel
   * - ``axi_w*``, ``axi_b*``, ``fwq_*``, ``cpl_*``
     - east
     - below the keep-out
   * - ``core_clk``
     - east
     - just below the keep-out, next to the PLL
   * - ``core_rst_n``
     - east
     - next to ``core_clk``
   * - ``ring_in``, ``ring_frame_in``, ``ring_out``, ``ring_frame_out``, ``ring_clk``, ``ring_rst_n``
     - north
     - west of the keep-out

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - relation
   * - ``core_clk``
     - 8.51 ns
     - 40 ns
     - from the PLL
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - asynchronous to ``core_clk``

The chip balances its clock to the block's mean insertion delay, from the clock pin to the registers' clock pins. Run r22 (4ea5997), the signed-off base, gave these figures after extraction (``make clock-figures``), and both modes read the same:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean insertion (ns)
     - earliest to latest (ns)
   * - ``core_clk``
     - slow
     - 10,450
     - 3.015
     - 2.873 to 3.244
   * - ``core_clk``
     - typical
     - 10,450
     - 1.925
     - 1.823 to 2.114
   * - ``core_clk``
     - fast
     - 10,450
     - 1.322
     - 1.252 to 1.473
   * - ``ring_clk``
     - slow
     - 126
     - 1.630
     - 1.589 to 2.048
   * - ``ring_clk``
     - typical
     - 126
     - 1.047
     - 1.015 to 1.332
   * - ``ring_clk``
     - fast
     - 126
     - 0.718
     - 0.696 to 0.929

One ``ring_clk`` register arrives 0.42 ns after the others at slow, behind a clock buffer that the post-route stage split off a long leaf net. The figures of r16 (RTL dfaee55) were 2.904 ns mean for ``core_clk`` and 1.401 ns for ``ring_clk`` at slow.

The SRAM clock pins are not counted among the registers. The figures move with each routed run, so the chip takes them from the Liberty views of the delivered revision.

Port budgets count from the mean arrival of the port's clock at the block's registers, so the chip can treat the block's insertion delay as its own clock latency. Every signal of an interface has the budget in both directions.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``rx_*``, ``ti_*``
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - ``axi_*``
     - ``core_clk``
     - 4.25 ns
     - 4.25 ns
   * - ``fwq_*``, ``cpl_*``
     - ``core_clk``
     - 3.4 ns
     - 3.4 ns
   * - ``ring_*``
     - ``ring_clk``
     - 16 ns
     - 16 ns

The block assumes a ``sg13g2_buf_4`` driving every input and 10 fF on every output. Every core_clk input goes straight into a register and every output comes straight from one, and no input reaches an output in the same cycle. The ring's serial inputs ``ring_in`` and ``ring_frame_in`` pass at most two gates before their first ``ring_clk`` register, within their 16 ns budget.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously, each held low for at least 160 ns with both clocks running. The block synchronizes their release. The AXI interconnect must be reset together with ``core_rst_n``, because a reset cuts bursts in flight. The engine is ready 512 ``core_clk`` cycles after ``core_rst_n`` is released (``STATUS`` bit 0). After ``ring_rst_n`` rises, the ring master must let three rising edges of ``ring_clk`` pass before the edge that takes the first bit of a frame (:doc:`interface`, "Resets").

AXI fields that are not ports
-----------------------------

The master writes only, with one ID and 16-byte beats. The chip ties AWSIZE to 4, AWBURST to INCR (01), AWID to 0, AWLOCK to 0, AWCACHE to 0011 (normal, non-cacheable, bufferable), AWPROT to 000, AWQOS to 0 and AWREGION to 0, and ignores BID.

Power
-----

VDD and VSS enter on the block's TopMetal1 straps, which run north to south every 150 um, with a TopMetal1 and Metal5 ring inside the core edge. The chip's TopMetal2 straps run east to west every 200 um across the block, one VDD and one VSS in each pair, and connect to the block's TopMetal1 straps through TopMetal2 vias where they cross. For the analysis the pairs are taken centred at y = 100 + 200k um, VDD 10 um below the centre and VSS 10 um above, and the IR-drop analysis of the block is fed at exactly those crossings (signoff/power_sources.toml), not at every strap. The block takes 3% static drop per rail, and run r22 used 0.142% of it (1.71 mV on VSS, and 0.116% on VDD, at 79.7 mW on the workload, sign-off's ir and power checks). In a hierarchy that limit is shared between the levels, so the chip's own grid down to the crossings must fit in what the chip allows on top of it.

Scan
----

Every flip-flop is on one of 17 chains: ``scan_in[15:0]`` to ``scan_out[15:0]`` on ``core_clk``, and ``scan_in[16]`` to ``scan_out[16]`` on ``ring_clk``. Shift runs both clocks at 25 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` holds every clock gate open and makes the reset synchronizers follow their pins, so the tester drives ``core_rst_n`` and ``ring_rst_n`` directly. In functional mode ``scan_en`` and ``test_mode`` must be tied or driven low.

Revision B
----------

Revision B keeps the base's outline, pins, clock tree, SRAM places and power grid, so the notes above hold for it unchanged except for its own timing views. The ECOs change function only:

- ECO a places a Data-Out at any in-bounds Buffer Offset and completes a task when its byte count reaches the desired length (doc/interface.rst, "Revision B: out-of-order Data-Outs"). Firmware that expects out-of-order Data-Outs in its queue must follow the new outcomes.
- ECO b fills ring addresses 0x0020 (``MARKER_MISMATCHES``) and 0x0021 (``MARKER_MISMATCH_FLAG``), which read 0 in the base (doc/interface.rst, register ring, "Revision B").

The new flops of both ECOs join existing scan chains, so the chain count and the scan ports stay as in the base, and only the chains' lengths change.

Revision B is not signed off, because ECO a misses its cell budget (README, Status). Its timing, electrical, DRC and LVS checks pass (runs/e11_revb_e10.rst). Its views stand in ``build/eco/revb`` after ``make revb`` and carry the timing of that revision as built. For the chip, it differs from the base as follows (run e11's final stage, ``reports/final_clock.txt``):

- core_clk has 10,596 sinks (base 10,450). Its mean insertion is 3.029 ns at slow and 1.329 ns at fast (base 3.015 and 1.322), so the chip can balance it as for the base, within 0.02 ns. The spread at slow is 0.383 ns (base 0.371), because the new flops of both ECOs take leaves within 0.1 ns of a reference register's latency.
- ring_clk keeps its 126 sinks, with a mean of 1.654 ns at slow (base 1.630).
- Its IR share is the base's: sign-off reads 0.142% on VSS and 0.116% on VDD at 80.1 mW.
- Pins, outline, keep-out, power hookup and test mode are the base's. The scan chains are longer: 1,014 shift cycles flush every chain (``make revision-check-revb``).
