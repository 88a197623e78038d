r05 and r06: placed setup repair, flat and hierarchical synthesis
=================================================================

Several placed critical paths started in one unit and ended in another for no reason in the RTL (``u_placer.s7_conn`` to ``u_digest_compactor.crc_live``, ``u_placer.left_history`` to the pack window, ``u_placer.s8_conn`` to ``u_delineator.pad_bytes``). Flat synthesis had merged equal pipeline registers of different units, such as the connection number carried down each unit's stages, into one flop, which then fed both units across the die. Commit 2eb96ee was synthesized flat (r05) and with ``SYNTH_HIERARCHICAL`` 1 (r06), placed, and repaired by the new ``resize`` stage (repair_timing, then detailed placement).

.. list-table::
   :header-rows: 1

   * - figure
     - r05, flat
     - r06, hierarchical
   * - cells without buffers and ties
     - 54,082
     - 56,048
   * - WNS after repair_design (ns)
     - -17.62
     - -12.07
   * - WNS after repair_timing (ns)
     - -6.17
     - -4.76
   * - TNS after repair_timing (ns)
     - -5,512
     - -3,865

Worst endpoints per unit in r06 after repair:

.. code-block:: text

   u_delineator        -4.29   243 failing  restore -> ev_resync
   u_digest_compactor  -4.76   968 failing  u_delineator/dl_header_lane[0] -> partial1_7[29]
   u_intake            -3.28    57 failing  from_memory -> live_strip[3]
   u_marker_compactor  -1.28    40 failing  u_intake/in_mark[0] -> mc_data[81]
   u_placer            -3.82   464 failing  eq_valid[0] -> ev_placed
   u_rotation_buffer   -4.71    36 failing  axi_wready -> u_rot1/u_sram/B_MEN
   u_ring              +1.43     0 failing

Hierarchical synthesis is taken. Every unit still misses, so placed timing is not within 0.43 ns (5% of the period). The rotation buffer's path shows that ``axi_wready`` still reaches an SRAM enable through logic, against the rule that every port is registered next to its pin; it needs a registered ready and a skid on the W side. Hierarchical names carry a ``/`` separator, which the power analysis will need to handle later.
