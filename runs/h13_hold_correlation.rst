h13: hold-slack correlation behind the hold margins
===================================================

The tree stage repairs hold on a global route of the whole design with 0.03 ns of margin (``flow/cts.tcl``), and the post-route stage repairs what is left on the flow's extraction with 0.02 ns (``flow/postroute.tcl``). Run h13 measures, endpoint by endpoint, how far each of those views is from the one that judges it. It ran ``make hold-correlation`` at commit 2899690, in a clone whose build folder is run c12's (the base that c12 built and signed off; its ``8_final.odb`` is run r24's byte for byte). It changes no stage.

What ran
--------

``scripts/hold_slacks.tcl`` writes the hold slack of every timed endpoint at fast and at slow, in one session per source, with the func mode's constraints and scan enable free, as both repairs use them. It reads the end-format report of OpenSTA's ``report_checks`` (one worst path per endpoint, four digits) and fails on a line it cannot read or a corner without endpoints. The sources are:

1. ``7_groute.odb``, routed globally again as the tree stage routes it (Metal2 to Metal5, no layer adjustment) and timed on those routes;
2. ``7_route.odb``, the same netlist after detailed routing, on the flow's extraction (``7_route_*.spef``), as the post-route stage first reads it;
3. ``8_final.odb`` on the flow's extraction (``8_final_*.spef``);
4. ``8_final.odb`` on sign-off's parasitics from c12's base sign-off.

``scripts/hold_correlation.py`` pairs the endpoints of two sources and reports the change of each endpoint's slack, and for each candidate margin how many endpoints lie under it in the earlier view and how many meet it there but miss hold in the later one. It fails on a missing or empty file, an unread line, a corner without endpoints, or fewer than 90% of the endpoints matched. The target feeds it a list whose last line has no slack, and checks that it fails; a run by hand on an empty file, a missing file and a list of 100 endpoints failed as well.

The tree stage's global routes against the flow's extraction
------------------------------------------------------------

All 23,744 endpoints (registers, SRAM inputs, outputs, removal checks) matched at both corners.

.. code-block:: text

   fast: late - early (ns): mean -0.0048, min -0.2963, max +0.4186
     quantiles: 0.1% -0.2378, 1% -0.1860, 5% -0.1091, 50% -0.0053, 95% +0.0918, 99% +0.1888, 99.9% +0.2876
     worst slack: early -0.0940, late -0.1124
     margin 0.00: 23 endpoints under it early; 174 meet it early and miss hold late
     margin 0.03: 121 endpoints under it early; 158 meet it early and miss hold late
     margin 0.05: 297 endpoints under it early; 144 meet it early and miss hold late
     margin 0.08: 1033 endpoints under it early; 117 meet it early and miss hold late
   slow: late - early (ns): mean -0.0159, min -0.6399, max +1.0697
     quantiles: 0.1% -0.4843, 1% -0.3497, 5% -0.2096, 50% -0.0201, 95% +0.1912, 99% +0.4996, 99.9% +0.7704
     margin 0.00: 23 endpoints under it early; 166 meet it early and miss hold late
     margin 0.03: 35 endpoints under it early; 155 meet it early and miss hold late
     margin 0.08: 85 endpoints under it early; 110 meet it early and miss hold late

(``build/flow/reports/hold_correlation.txt``; the margins 0.01, 0.02 and 0.04 lie between those shown.)

- The views agree on average: the median endpoint loses 0.005 ns at fast and 0.020 ns at slow from the global routes to the extraction.
- Single endpoints do not agree: 1% of them lose more than 0.186 ns at fast and 0.350 ns at slow, and 1% gain as much. No margin that the tree stage can afford covers that tail. Going from 0 to 0.08 ns puts 1,033 endpoints under the margin at fast instead of 23, and still leaves 117 of the 174 endpoints that the extraction shows missing.
- A margin of 0.03 ns covers the median loss at both corners, with 0.01 ns to spare at slow. The tail is left to the post-route stage. In c12 its two hold repairs found 105, then 30 endpoints missing hold on the extraction, and the stage's database holds 119 more hold-named cells than the one before it (``make power-groups`` on r24, whose databases c12 built again).

The counts "under it early" are taken on ``7_groute.odb``, after the tree stage's own repair and the global-route stage's setup repair. They show where the endpoints sit after that repair, not how many endpoints a different margin would have made the tree stage repair.

The flow's extraction against sign-off's parasitics
---------------------------------------------------

Every one of the 23,744 endpoints has the same hold slack at both corners on the flow's extraction of ``8_final.odb`` and on sign-off's parasitics (change 0.0000 ns at every quantile; worst +0.0028 ns at fast and +0.0213 ns at slow in this session's constraints). The flow extracts with the same rules and corner scaling as sign-off. The post-route stage therefore repairs on sign-off's own parasitics, and its 0.02 ns margin is not spent on a difference between extractions. It stands for the step from the flow's timing session to sign-off's: in this session, with scan enable free, the worst hold at fast reads +0.003 ns, where sign-off's func mode reads +0.016 ns.

Other findings
--------------

- The tree stage's log in c12 reads ``[INFO RSZ-0046] Found 1409 endpoints with hold violations`` and ``[INFO RSZ-0032] Inserted 88 hold buffers``, while its database holds 1,364 cells named by the hold repair (all ``sg13g2_dlygate4sd3_1``; none in ``5_stitch.odb``). The post-route stage's messages give 8 and 29 against 119 in its database. The README's hold-buffer figures are the databases' counts (``make power-groups``). Why the resizer's messages give lower numbers was not looked into.
- The global routes here are routed again from ``7_groute.odb``. The tree stage routed ``6_cts.odb`` before its hold repair and before the global-route stage's setup repair, so its routes were not these ones exactly.

Decision
--------

The tree stage keeps its 0.03 ns margin, and the post-route stage its 0.02 ns. The measurement backs the first as cover for the median loss from global routes to extraction, not for single endpoints. It backs the second only as timing-session margin, since the extractions agree exactly. Neither margin is changed in the flow, so the base of release 1.2 is not rebuilt for this.
