t02: trial synthesis and cone timing of ECO b
=============================================

ECO b compares each stripped marker's pointer with the delineator's distance to the next PDU and counts mismatches in an 8-bit saturating counter with a sticky flag at ring addresses 0x0020 and 0x0021. We synthesized the frozen RTL and the RTL with ``eco/b/01_rtl.patch`` applied (``scripts/eco_apply.sh``) in the same way: the flow's synthesis of ``flow/config.mk`` (Yosys with read_slang, hierarchical, ABC's delay script at 8.51 ns, the slow Liberty), so that ``u_delineator`` and ``u_ring`` keep their own cell counts. Two forms of the check were built:

- cycle 5: the check sits beside the section chain and compares the pointer countdown with the start state's bytes left (or the chain's data countdown where a header ends in the word), plus padding and data digest,
- cycle 6: the pointer countdown and position are registered with the word (30 flops), and the check runs in the next cycle on the word's registered outputs (``dl_end_lane``, ``dl_header_lane``, ``dl_start_lane``, lane 0 of ``dl_section``) and on ``section``, ``section_left`` and ``pad_bytes`` at the word's end.

The patch carries the cycle 6 form, because the cycle 5 form would miss setup on the routed base (below).

Cells
-----

.. list-table::
   :header-rows: 1

   * - measure
     - base
     - cycle 5 form
     - cycle 6 form (patch)
   * - whole design
     - 61,894
     - 62,131 (+237)
     - 62,150 (+256)
   * - ``u_delineator``
     - 8,641
     - 8,856 (+215)
     - 8,734 (+93)
   * - ``u_ring``
     - 2,492
     - 2,518 (+26)
     - 2,588 (+96)
   * - cells used only by the new registers, delineator
     -
     - 328
     - 321 (31 flops, 43 buffers)
   * - cells used only by the new registers, ring
     -
     - 45
     - 54 (9 flops, 4 buffers)

The module differences are not reliable at this size. ``ddp_ring`` is the same RTL in both forms, and ABC mapped it to 2,518 and 2,588 cells. The fan-out-free cones of the new registers (every cell whose outputs reach only the new logic) are the firmer figure: 375 cells for the cycle 6 form, 328 without ABC's buffers, which the flow's repair replaces anyway. The check alone, synthesized as a module with its inputs as ports, takes 308 cells (31 flops) in the cycle 6 form and 207 to 259 in the cycle 5 form, depending on how the compare is written.

Against the specification's estimate of 120 cells (160 with a held pointer for markers in the first eight bytes of a basic header, which this form does not need), ECO b takes about 260 to 375 cells. With ECO a's estimate of 30 this reaches or passes the limit of 300 cells for both ECOs. The main costs are the 24-bit compare of the pointer countdown with the bytes left plus padding and data digest (about 120 cells in ABC's delay mapping, written without a carry chain), the 30 flops that carry the pointer into cycle 6, the decode of where the marker stands in the word (about 45 cells) and the ring's counter and flag (about 50). A plain adder and compare mapped to 300 to 370 cells in the same unit tests.

Timing
------

Slow corner on r15's routed database (``8_final.odb`` with ``8_final_slow.spef``, propagated clocks, functional mode):

.. code-block:: text

   from u_marker_compactor/mc_ptr*     section_left[1]     10.64   10.19    0.45 (MET)
   to u_delineator/section_left*       section_left[3]     10.82   10.69    0.13 (MET)
   to u_delineator/dl_section*         dl_section[8]       10.43   10.31    0.11 (MET)
   to u_delineator/ev_resync           ev_resync           10.60    9.83    0.77 (MET)
   to u_ring/result*                   result[30]          11.05   10.30    0.75 (MET)
   to u_ring/result[7:0]               result[1]           11.05    9.75    1.30 (MET)
   from dl_end, dl_header, dl_start,   partial1_7[10]      10.73   10.61    0.11 (MET)
        dl_count (digest compactor)

The estimates after the ECO scale the unplaced synthesized netlist by the base's routed ``section_left`` path, which is 4.88 ns unplaced and 7.59 ns routed (about 0.33 ns per stage over 22 stages).

.. list-table::
   :header-rows: 1

   * - endpoint
     - unplaced arrival (ns)
     - estimate on the routed base (ns)
   * - cycle 5 form, ``ev_marker_mismatch``
     - 5.22 (``section_left`` 4.88)
     - -0.40
   * - cycle 6 form, ``ev_marker_mismatch`` (15 stages from registers)
     - 2.32
     - +2.5
   * - cycle 6 form, ``marker_countdown`` (pointer countdown)
     - 3.40
     - +2.4
   * - ring counter and flag
     - 1.52
     - more than +5
   * - ring ``result[7:0]`` (one more select term)
     - 1.72
     - about +1.0

In the cycle 5 form the compare hangs on the start-state selects and the chain's data countdown and ends 0.34 ns after ``section_left`` in the unplaced netlist, which on the base's margin of 0.13 ns gives about -0.40 ns. In the cycle 6 form every input is a register. The new loads on ``dl_count``, lane 0 of ``dl_section``, ``dl_end_lane`` and ``dl_header_lane`` sit on nets whose worst path has 0.11 ns, so the ECO should take each tap through a buffer of its own next to the new logic.

Not checked
-----------

- The ECO was not placed or routed, and hold was not estimated.
- The pointer countdown is an internal sum of the base netlist. Where the routed netlist holds it only inside other logic, the ECO rebuilds it, which the cone figure above already counts (41 cells).
- The bench was not run on these sources in this run.
