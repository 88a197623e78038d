e12: revision B's ECO scripts on r24's base
===========================================

Trial e12 ran the ECO scripts of 5c8161a, unchanged since release 1.1 except for the thread count, on run r24's final database. r24's base is the one that run c12's clean build gives again (runs/m02_sizing_trial.rst). The scripts find their objects by query. Where they needed a change on this base, that is a finding, and each is listed below with its fix.

The trial ran ``make -j2 eco-a eco-b`` with four threads a step (``ECO_OPENROAD`` set on the command line), in a clone whose ``build/flow`` holds r24's files. The retests ran ``eco/postroute.tcl`` alone on the trial's routed databases, with the same variables as the Makefile's rules, and then ``make build/eco/b/reports/eco_timing.txt``. None of these databases is signed off. Run c12 rebuilds both ECOs with all the fixes below.

Finding 1: ECO a repaired hold on a clock that its extraction does not show
-------------------------------------------------------------------------------

After setup repair on the placement estimate, ``eco/a.tcl`` ran ``repair_timing -hold -hold_margin 0.03`` with no net held:

.. code-block:: text

   [INFO RSZ-0046] Found 952 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 865 hold buffers.
   ECO a: cells added 2080 (limit 300): logic 1789, repair buffers 254, antenna diodes 37

On release 1.1's base the same step found 11 endpoints and added 11 buffers, and ECO a came to 1,187 cells by the same count. r24's base has hold at +0.016 ns at fast on its extraction. Its clock tree of sg13g2_buf_4 and sg13g2_buf_8, with leaves 400 um apart, reads other skews on the placement estimate. That is the same cause as the tree stage's hold repair on the placement estimate (issue item 3, runs/r23_r24_power_recovery.rst).

Fix (4d38d61): ECO a repairs no hold before routing. Its post-route round already repairs hold on the extraction, on the changed nets, with a 0.05 ns margin (``ECO_POSTROUTE_HOLD``, runs/e10_eco_a_leaves.rst).

Finding 2: a base path that ECO a speeds up missed hold on held nets
------------------------------------------------------------------------

After routing, the post-route round found 202 endpoints inside its hold margin. It ended with ``RSZ-0064`` and -0.055 ns at fast. The worst path was a base path:

.. code-block:: text

   u_intake/ring_data[18]$_DFF_P_/CLK -> Q   0.27 ns on r24, 0.22 ns after ECO a
   u_intake/_4056_ (sg13g2_nand3_1)          0.13 ns on r24, 0.09 ns after ECO a
   -> u_intake/u_ctx_stream/u_sram/A_DIN[18], hold at fast -0.05 ns (r24: inside +0.02 ns)

ECO a frees base logic that loaded ``ring_data[18]``. The register's output then switches faster, and the path into the stream context SRAM arrives 0.09 ns sooner. Every net of that path is unchanged, so all of them were held and the repair could not touch them.

Fix (b741708): before the hold repair, every endpoint that misses hold frees the net into it, base net or not. The retest on the trial's ECO a route freed one net and added 27 cells. It gave ``hold 0.035 ns at slow, 0.008 ns at fast, setup -0.043 ns``, and then setup +0.049 ns after the round's setup steps.

Finding 3: ECO b's worst path had no cell that the sizing could take
----------------------------------------------------------------------

ECO b came to 302 cells by its own count (287 logic, 12 repair buffers, 3 antenna diodes). Its post-route round left setup at -0.188 ns at slow, with nothing sized:

.. code-block:: text

   3.36   u_delineator/dl_count[4]$_DFF_P_/CLK
   4.48   u_digest_compactor/place50646/X (sg13g2_buf_4)
   4.93, 5.37, 5.78   place50645, place50644, place50643 (sg13g2_buf_1, base)
   6.54   eco_b_u_end_check_g_bit_4__u_bit_u_differ/X (sg13g2_xor2_1)
   ...    sg13g2_nand4_1, sg13g2_nor4_2, sg13g2_nand4_1, sg13g2_o21ai_1, sg13g2_nand3b_1
   11.36  u_delineator/ev_marker_mismatch$_DFF_PN0_/D, required 11.17, slack -0.19
   setup sizing: 0 cells sized up, worst slack -0.188 to -0.188 ns

The sizing took only new cells and the base drivers of changed nets. The new cells on this path have no larger size in the library. The base buffers in front of them were not candidates.

Fix (574396a, 8212af7): the sizing may take every cell on a path inside its 0.15 ns margin, base cells too. A resized base cell that legalization shifts keeps its size and counts as moved, as in ECO a; the limit is 1% of the base's cells. In the first retest such cells still went back to their master, which undid four of five swaps (+0.144 ns back to -0.064 ns). The second retest resized five base cells:

.. code-block:: text

   resized u_delineator/_07013_ sg13g2_or2_1 sg13g2_or2_2
   resized u_delineator/_10779_ sg13g2_nand2_1 sg13g2_nand2_2
   resized u_digest_compactor/_24515_ sg13g2_nor2_1 sg13g2_nor2_2
   resized u_digest_compactor/place50646 sg13g2_buf_4 sg13g2_buf_8
   resized u_digest_compactor/place50645 sg13g2_buf_1 sg13g2_buf_2
   setup sizing: 5 cells sized up, worst slack -0.188 to 0.144 ns, hold 0.008 to 0.008 ns
   ECO b: base cells reused 0, cells removed 0, resized 5, moved 0 of 88808 (0.000%, limit 1%)

After the final stage: ``slow setup WNS 0.146 ns``, ``fast hold WNS 0.008 ns`` (``eco/timing.tcl``).

Since 473f46b only ECO b sizes base cells other than the drivers of changed nets. ECO a buffers its changed nets in the same round, and it sizes as before. Run c12 explains why (runs/c12_clean_make_signoff.rst).

Not shown here
--------------

- ECO a was not rebuilt in this trial with fix 1. Its cell count and timing without the 865 buffers come from run c12.
- Revision B (ECO b on ECO a) was not run in the trial.
- Sign-off's count of cells added leaves out antenna diodes, so ECO b's 302 by its own count should read 299 of 300 in sign-off, as in c9 (298 by sign-off, 312 by its own count). Run c12 gives sign-off's figure.
