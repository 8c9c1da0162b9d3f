Run 10: placed against routed parasitics
========================================

The second full pass read -0.41 ns of setup at the slow corner after the clock tree, with placement parasitics, and -5.955 ns at sign-off on the routed layout. The gap was taken apart on that pass's own databases (sources of ``0045e23``) with ``flow/correlate.tcl``, which times one database at the slow corner in the functional constraints with each source of parasitics that the database carries: Steiner estimates, global-route guides and extracted wires. For the 30 worst setup endpoints and the 20 worst slew and capacitance nets it lists every net with its Steiner, global-route and routed length, its estimated and extracted wire R and C, its driver and load coordinates, the layers and vias of its route and the macros beside it. The table is made again with ``make -C flow correlate CORRELATE_ODB=...``, and sign-off's slow SPEF can be given as ``CORRELATE_SPEF``.

Where the gap comes from
------------------------

Timed on the same routed database (``6_final.odb``), the worst slack moves with the source of parasitics alone:

.. list-table::
   :header-rows: 1

   * - Parasitics on the routed database
     - Platform RC (``setRC.tcl``)
     - Calibrated RC (``flow/layer_rc.tcl``)
   * - Steiner estimate (``estimate_parasitics -placement``)
     - -0.945 / -6.1
     - -1.113 / -72.6
   * - Global-route guides (``estimate_parasitics -global_routing``)
     - -2.818 / -700.2
     - -5.739 / -2,203.6
   * - Extraction with the flow's rules, nominal (``6_final.spef``)
     - -4.910 / -1,011.5
     - -4.910 / -1,011.5
   * - Sign-off's slow-corner extraction
     - -5.955 / -1,714.4
     - -5.955 / -1,714.4

Figures are WNS / TNS in ns. The last row equals sign-off's own figure, so the script times the layout as sign-off does. With the platform's RC the gap splits into three parts:

- Detours round the interior macros (1.87 ns, Steiner estimate to global route). Global routing and the routed wires agree in length, and both are up to ten times the Steiner length on the nets that cross ``u_surv0``, ``u_surv1``, ``u_fft_dly0`` or ``u_fft_dly1`` from north to south. No estimate before global routing can see them.
- RC per micron (2.09 ns, global route to the flow's extraction). The platform's Metal5 capacitance is less than half of what extraction finds, and the detours run mostly on Metal5 over the macros. Its via resistance is a tenth of the technology LEF's.
- Sign-off's slow corner (1.05 ns). Sign-off extracts with the flow's rules and writes the slow SPEF with ``C_UNIT 1.12 PF`` (``0.88`` at fast), so every wire has 12 % more capacitance there than in the flow's own SPEF.

With the calibrated RC the global-route estimate comes within 0.22 ns of sign-off, and the whole gap lies between the Steiner estimate and the global route: 4.6 ns of detours, which neither placement nor the tree can see.

The tree stage's own report (-0.41 ns, both corners loaded) comes before the legalization that ends that stage and before the shift-mode hold repair. The saved tree database reads -0.933 ns on an FFT multiplier path with the platform's RC, so about 0.5 ns is lost in those steps, without any wiring.

Detours
-------

The 30 worst endpoints of the routed database fall into six groups. Their slack in ns, with the calibrated RC for the estimates and sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Ranks
     - Extracted
     - Global route
     - Steiner
     - Detoured nets
   * - traceback ``pair_metric``
     - 1, 3, 8, 16, 17, 24
     - -5.955 to -4.239
     - -5.361 to -3.958
     - -0.392 to -0.220
     - ``_084253_``, ``net35556`` to ``net35558`` round ``u_surv0``
   * - BIST collar ``pass``, ``br_data[0]``
     - 2, 25
     - -5.758, -4.198
     - -5.739, -3.634
     - -0.406, -0.151
     - ``_029867_``, ``_032815_`` round ``u_fft_dly1``
   * - add-compare-select gate enables
     - 4 to 7, 9 to 13, 15, 27, 29
     - -5.102 to -4.180
     - -4.916 to -4.137
     - -0.392 to +0.155
     - ``_060859_``, ``_061166_``, ``net36652``, ``net48185`` round ``u_surv0``
   * - decoder ``branch_valid``
     - 14
     - -4.482
     - -4.438
     - -0.136
     - the same four
   * - deinterleaver ``row_valid``, ``use_column``, ``phase``
     - 18, 19, 21 to 23, 26, 28, 30
     - -4.287 to -4.176
     - -4.312 to -4.178
     - -0.071 to +0.157
     - the same four
   * - ``u_fft_dly1`` ``b_read_issued``
     - 20
     - -4.269
     - -3.647
     - +2.423
     - ``_000192_``, ``_046253_`` round ``u_fft_dly1``

The main nets, from the table with the same sources (lengths in um, C in fF):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Paths or rule
     - Driver, load
     - Steiner / global / routed
     - C est / grt / ext
     - Route
   * - ``_084253_`` (nand3_1)
     - ranks 1, 3, 8, 16, 17, 24 (traceback ``pair_metric``)
     - (1573, 1657), (1570, 1877)
     - 223 / 1218 / 1156
     - 43 / 240 / 235
     - west round ``u_surv0`` to x = 1104, Metal5 583
   * - ``net35558`` (buf_1)
     - rank 1
     - (1525, 1654), (1429, 1918)
     - 361 / 1646 / 1643
     - 70 / 328 / 380
     - west round ``u_surv0`` to x = 791, Metal5 943
   * - ``_061166_`` (inv_1)
     - ranks 4 to 30 (ACS ``u_path_gate`` enables, deinterleaver)
     - (1353, 1658), (1355, 1900)
     - 268 / 1490 / 1456
     - 52 / 300 / 303
     - west round ``u_surv0``, Metal5 1085
   * - ``_029867_`` (o21ai_1)
     - rank 2 (BIST collar ``pass``), slew 5.55 ns
     - (802, 985), (922, 1227)
     - 388 / 1831 / 1799
     - 76 / 349 / 361
     - round ``u_fft_dly1`` and through the channel west of ``u_smp_mem0``, outside the rows
   * - ``_000192_`` (a21oi_1)
     - rank 20 (``u_fft_dly1`` read), slew 5.80 ns
     - (1029, 989), (977, 1230)
     - 294 / 2148 / 2129
     - 57 / 431 / 446
     - east round ``u_fft_dly1``, Metal5 1464
   * - ``net48203`` (``fanout48204``)
     - the buffer tree of 300 fF that reads 610 fF routed
     - pins at y 883 to 936 and 1314 to 1317
     - 493 / 3627 / 3566
     - \-
     - round ``u_fft_dly1``, Metal5 2254
   * - ``net9935`` (``u_mbist_ctrl`` ``bist_data``)
     - capacitance 617 fF at sign-off
     - pins at (1462, 1881) and at y 932 to 962
     - 1112 / 3281 / 3260
     - \-
     - round ``u_surv0``, Metal5 1987
   * - ``net49122`` (dlygate4sd3_1)
     - slew 3.37 ns at ``u_surv0`` ``A_DIN``, the worst of 13 alike
     - (1677, 1631), (1674, 1823)
     - 195 / 1885 / 1884
     - 38 / 379 / 387
     - west round ``u_surv0``, Metal5 1252
   * - ``d0a_addr[3]`` (inv_1)
     - slew 1.58 ns at ``u_fft_dly0`` address
     - (1059, 656), (1075, 836)
     - 196 / 1019 / 1000
     - 38 / 186 / 181
     - east round ``u_fft_dly0``

The other 104 nets on these paths route within twice their Steiner length, most of them within 30 %. On those longer than 50 um the global-route C is 0.73 to 1.46 times the extracted C (median 1.01) once the RC is calibrated. Every one of the 20 worst slew and capacitance nets is a detour of 4 to 10 times its Steiner length round one of the same macros.

Over the whole design, 1,047 nets have pins north and south of a macro, nearly all of them of one of the four interior macros. They add 678 mm of routed wire to their Steiner estimate, 650 um each on average, while the other 97,911 nets add 346 mm (3.5 um each). By macro, ``u_surv0`` is crossed by 472 of them (348 mm), ``u_fft_dly1`` by 311 (191 mm), ``u_surv1`` by 181 (82 mm) and ``u_fft_dly0`` by 180 (54 mm).

Each interior macro is 703 to 785 um wide and 119 to 137 um tall, and lies east to west. Its obstructions cover Metal1 to Metal4, Metal5 runs east to west only, and TopMetal1 and TopMetal2 carry power, so no wire can cross a macro from north to south. The floorplan puts 200 um bands of logic between the facing macros (the add-compare-select array between ``u_surv0`` and ``u_surv1``, the FFT datapath between ``u_fft_dly0`` and ``u_fft_dly1``). The logic does not fit in them, and the placer, whose wire model crosses macros freely, puts the rest on the far side: the traceback and the writers of ``u_surv0`` below it while its pins face north, the FFT address logic below ``u_fft_dly0`` while its pins face north. Every net back into the band then runs along the macro on Metal5 and round its end. The global router's congestion report shows no overflow (Metal2 40.5 %, Metal3 39.3 %, Metal4 23.8 %, Metal5 16.1 % of the derated resources), so none of these detours is a congestion detour, and the grid's via stacks (12,302 stacks of 7.7 um from Metal1 to TopMetal1 under the TopMetal1 straps) do not bend them either.

RC calibration
--------------

The flow's correlation utility was run on the routed database with its extraction: ``make -f $FLOW_HOME/Makefile write_net_rc`` with ``CORRELATE_DRT_WIRELENGTH=1`` on a results folder that links ``6_final.odb``, ``6_final.sdc`` and ``6_final.spef``, then ``$FLOW_HOME/util/correlateRC.py`` on its ``6_net_rc.csv``. The script takes the via resistances from the database, where the platform's file had set 2 ohm, so the CSV's header was given the technology LEF's (20 ohm on Via1 to Via4, 4 and 2.2 ohm on TopVia1 and TopVia2), which are also the extraction's (a via in the SPEF is 20 ohm). scikit-learn is not installed, so the utility ran with a NumPy least-squares stand-in for its ``LinearRegression``. The fit over 98,958 nets has a coefficient of determination of 0.9998 for R and 0.981 for C:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Fitted R (ohm/um)
     - Platform C (fF/um)
     - Fitted C (fF/um)
   * - Metal2
     - 2.535
     - 0.441
     - 0.169
     - 0.143
   * - Metal3
     - 1.543
     - 0.444
     - 0.183
     - 0.170
   * - Metal4
     - 0.631
     - 0.437
     - 0.166
     - 0.167
   * - Metal5
     - 0.684
     - 0.441
     - 0.086
     - 0.185
   * - Steiner wire, signal
     - 2.073
     - 1.160
     - 0.173
     - 0.174
   * - Steiner wire, clock
     - 2.486
     - 1.162
     - 0.145
     - 0.166

The Steiner wire's capacitance was already right, so the 300 fF buffer trees that read 610 fF routed are detours, not RC. ``flow/layer_rc.tcl`` holds the fitted values, the LEF's via resistances and sign-off's corner factors (capacitance times 1.12 at slow and 0.88 at fast), and the flow reads it as ``LAYER_PARASITICS_FILE`` at every stage. With it, the global-route estimate of the routed database reads -5.739 ns against sign-off's -5.955 ns, and each of the 30 worst endpoints within 0.63 ns.

Layer adjustments
-----------------

Global routing used 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, set in ``global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``). The placer's routability estimate used 0.3 on every layer, set in ``routing.tcl`` (``FASTROUTE_TCL``) at the floorplan and stored in the database: ``3_place.odb`` carries 0.3, and ``5_1_grt.odb`` and the routed databases carry the router's values. In the routed pass the detailed router kept the global router's layer assignment on Metal3 to Metal5 within 3 % (Metal3 2,151 against 2,165 mm, Metal4 1,598 against 1,639, Metal5 1,499 against 1,518), and put 14 % more on Metal2 than the global plan (1,332 mm of wire, or 185,000 track-cells of 7.2 um, against a demand of 162,173), which is pin access. Metal2 and Metal3 therefore keep a reserve, and Metal4 and Metal5 stay at 0.15.

The first run of the stages up to global route (run 10a below) had the calibrated RC and the router's set at both placement and global routing. Its placement and tree inserted more buffers, and 1,152 nets instead of 1,051 ended with pins north and south of a macro. Global routing then stopped after its 30 extra iterations::

    Metal2   400954   177541   44.28%   0 /  5 /  7
    Metal3   780526   359214   46.02%   4 /  0 /  5
    Metal4   973533   235344   24.17%   0 /  4 /  7
    Metal5  1333565   261944   19.64%   6 /  0 / 10
    [ERROR GRT-0116] Global routing finished with congestion.

All 29 overflows lie in the seven GCells at the east and west ends of ``u_surv0`` and at the west end of ``u_fft_dly1``, where the detoured nets pass round the macro through GCells that the macro partly covers (the worst with 0, 1 and 6 tracks against a demand of 9, 6 and 16). On the same placement, global routing was repeated with other adjustments, first alone and then in the flow's own sequence (keep-out buffers, pin access, global route):

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, Metal4 and Metal5)
     - Pin access
     - Overflow
     - Wire length (m)
     - Time (s)
     - WNS / TNS (ns), calibrated RC
   * - 0.65, 0.5, 0.15 (the router's)
     - yes (the flow)
     - 29
     - 9.81
     - \-
     - \-
   * - 0.65, 0.5, 0.15
     - no
     - 0
     - 9.26
     - 514
     - -9.76 / -2,696
   * - 0.5, 0.35, 0.15
     - no
     - 0
     - 8.85
     - 113
     - -9.06 / -2,297
   * - 0.3 on every layer (the placer's)
     - no
     - 0
     - 8.95
     - 108
     - -17.93 / -3,710
   * - 0.5, 0.35, 0.15
     - yes
     - 0
     - 9.03
     - 68
     - -12.54 / -3,694

The single set is therefore the router's less 0.15 on Metal2 and Metal3: 0.5 on Metal2, 0.35 on Metal3 and 0.15 on Metal4 and Metal5, which routed the placement without overflow in the flow's sequence. It is given once, in ``routing.tcl``, so placement, global routing and any incremental route read the same values from the database, and ``global_route.tcl`` no longer sets its own. The placer hardly reacts to the change: in its first routability iteration it saw 13.35 % of its tiles overflowed with the router's values against 13.22 % with 0.3, and inflated 1.6 % of the cell area against 1.3 %.

The timing of these global routes swings by several ns with the side on which a net passes a macro. In the last one, the traceback path from ``fetch_metrics[0]`` to ``pair_metric[7]`` passes round ``u_surv0`` four times (nets of 0.27 to 0.42 pF driven by one-unit gates), and its launch clock arrives 1.06 ns after the capture clock, with a 0.47 ns edge at the launching register.

Before and after
----------------

The stages up to global route were run twice in a separate build (``make -C flow grt NUM_CORES=4``), both with the calibrated RC: run 10a with the router's adjustments at placement and global routing, and run 10 with the RC and layer adjustments that ``0293cc9`` commits, on the sources and floorplan of ``eab53d4``. Each database was timed with ``flow/correlate.tcl`` and the calibrated RC at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second full pass
     - Run 10a
     - Run 10
   * - Placement, WNS / TNS (ns)
     - -0.485 / -38.3
     - -0.316 / -6.1
     - -0.301 / -1.3
   * - Placement HPWL (m)
     - 4.703
     - 4.794
     - 4.716
   * - After the tree, repair's own report at both corners (ns)
     - -0.41 (platform RC)
     - -0.64
     - -0.05
   * - Tree database, WNS / TNS (ns)
     - -1.100 / -71.5
     - -1.555 / -62.3
     - -0.850 / -3.3
   * - Buffers, of them ``rebuffer`` cells, after the tree
     - 19,444, 335
     - 21,718, 908
     - 20,903, 339
   * - Cell area after the tree (mm\ :sup:`2`)
     - 1.720
     - 1.738
     - 1.730
   * - Nets with pins north and south of a macro, tree database
     - 1,051
     - 1,152
     - 1,085
   * - Global route overflow
     - 0
     - 29 (GRT-0116)
     - 0
   * - Global route wire length (m), runtime
     - 8.63, 12 min 15 s at 8 threads
     - 9.81, stopped
     - 8.41, 2 min 27 s at 4 threads
   * - Usage of Metal2 to Metal5 (derated)
     - 40.5, 39.3, 23.8, 16.1 %
     - 44.3, 46.0, 24.2, 19.6 %
     - 37.6, 34.4, 18.8, 10.7 %
   * - Global-route WNS / TNS (ns)
     - -5.739 / -2,205 (-2.818 / -700 with the platform RC)
     - \-
     - -4.846 / -1,721
   * - Sign-off, slow
     - -5.955 / -1,714
     - not run
     - not run

Run 10's global-route figure is the first estimate that the routed result can be held to: on the second pass the same estimate came within 0.22 ns of sign-off. Its worst paths are again the traceback (``pair_metric[0]`` to ``[2]``) and the add-compare-select metrics across ``u_surv0``, and the BIST collar's ``pass`` across ``u_fft_dly1``. Its worst slew and capacitance nets are the data outputs of ``u_fft_dly1`` and the hold delay cells in front of ``u_surv0``, with global routes 4.7 to 9.7 times their Steiner length. The tree stage's report improved from -0.64 to -0.05 ns between the two runs although only the adjustments differ, and run 10a's tree repair strung 908 ``rebuffer`` cells, among them 39 ``sg13g2_buf_1`` in series on ``u_fft/u_stage4/out_re[1]``. Placement and repair vary that much from run to run, so a single run decides no fine difference.

Repair after global routing
---------------------------

Since global routing is the first stage that sees the detours, a repair there was tried on run 10's databases, outside the flow. On ``5_1_grt.odb``, ``repair_design`` with ``-max_wire_length 10000`` and the stock order (repair, then legalization inside an incremental route, with ``clear_keepout`` before it) legalized without DPL-0036 and took setup from -4.846 to -2.152 ns, and ``repair_timing`` (1,500 iterations, 10 % of the endpoints) to -0.821 ns. The incremental global route after it then stopped with congestion (GRT-0116), and the same repair with ``global_route -start_incremental`` opened before ``repair_design`` stopped with GRT-0183 (heap underflow). Routing the tree database again without pin access gave -8.973 ns before repair instead of -4.846 ns, because the same nets went round other ends of the macros, and repair from there reached -2.268 ns. A repair at global route therefore aims at whichever detour the router happened to pick, as long as many nets pass round a macro.

The floorplan of ``0c76d5b`` widened the decoder's band between the survivor banks to 600 um and put the stock repair after global routing back into the flow. On those sources the stage stopped with DPL-0036 on two long-wire buffers (run 14), so ``228a1d2`` runs ``clear_keepout`` before every legalization of the stage and bounds the timing repair to the worst tenth of the endpoints and 1,500 iterations.

Third pass with the committed flow
----------------------------------

The sources of ``0c76d5b`` were taken to global route with the flow of ``228a1d2`` at 4 threads (``make -C flow grt NUM_CORES=4`` in a separate build, the same build that run 14 describes as unfinished). The stage took 27 minutes and ended without error:

.. list-table::
   :header-rows: 1

   * - Step of the global-route stage
     - Result
   * - global route
     - no overflow, 8.40 m, 2 min 6 s
   * - design repair
     - 81 slew and 49 capacitance violations, 125 buffers in 123 nets, no cell moved out of the keep-out
   * - setup repair (164 of 1,646 endpoints)
     - -1.735 to -1.425 ns, TNS -339.9 to -293.0 ns
   * - hold repair
     - -0.703 to -0.167 ns, TNS -163.6 to -1.8 ns, 92 buffers, stopped at the 1,500-iteration bound (RSZ-0064)
   * - usage of Metal2 to Metal5 after the repair
     - 38.4, 35.2, 19.0 and 9.0 % of the derated resources

Timed afterwards with ``flow/correlate.tcl`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - Database of the third pass, committed flow
     - Steiner estimate, WNS / TNS (ns)
     - Global-route estimate, WNS / TNS (ns)
   * - placement
     - -0.369 / -19.1
     - \-
   * - tree
     - -1.056 / -32.5
     - \-
   * - global route, after its repair
     - -0.965 / -60.3
     - -1.436 / -748.8

The worst endpoints at global route are now the FFT's multiplier (``u_fft/u_multiply1``) and the equalizer's ``q2_low`` and ``x_tre`` registers, and of the nets on the 30 worst paths only one (``net36057``, 155 um by Steiner and 558 um in global routing, in the channel west of ``u_fft_dly0``) is longer than three times its Steiner estimate. At global route only two nets outside the pads miss a slew or capacitance limit (``core_clk`` at 1.57 ns against 1.20 ns, and ``net52839`` at 0.31 pF against 0.30 pF). The second pass's routed database had 327 slew and 90 capacitance pins over at sign-off. If the correlation of the second pass holds here, detailed routing should read about -1.5 ns.

Next
----

The detours still come from the floorplan. The survivor banks now leave the decoder room, but ``u_fft_dly0`` and ``u_fft_dly1`` still stand across the FFT's logic with a 200 um band between them, and their west ends carry the north-south traffic that overflowed in runs 10a and 14. Turned upright (R90 or R270), a delay line would be 137 um wide and 703 um tall, Metal5 would cross it from east to west (the turned macros take their supply from TopMetal1, so their Metal5 carries no strap), and a net from north to south would pass beside it instead of round its end. Either that or a wider FFT band is an architecture change under the design review's rules. The hold repair after global routing needs more than the 1,500 iterations that bound the setup repair, or a bound of its own.

Not checked
-----------

Detailed routing, extraction and sign-off were not run with the new settings, so the routed slack, the detailed router's runtime and its violations with the lower Metal2 and Metal3 reserve are not known. The RC fit rests on this design's one routed pass and on the slow and fast factors of sign-off's SPEF. Slack was compared at the slow corner only, and hold was correlated nowhere. Runs 10a, 10 and the third pass with the committed flow come from one run each. The picture of the detours was drawn for the diagnosis only and is not kept.
