Runs
====

Every run that decided something, with its record. Slack is setup at the slow corner with 5 % OCV and 225 ps uncertainty, and at placement with ideal clocks. Hold before the clock tree is not meaningful and is left out. Overflow is the placer's routing-overflow estimate. Area is standard-cell area without fill or decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm\ :sup:`2`)
     - Record
   * - first synthesis
     - ``5138b85``
     - global placement stopped at 117.6 % (1.65 mm core)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1.164 (synthesis)
     - r01_first_synthesis.rst
   * - bench on RTL
     - ``5138b85``
     - 7 of 7 runs pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r02_bench_rtl.rst
   * - mutants, first draw
     - ``5138b85``
     - 21 of 30 and 17 of 20 caught
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r03_mutants.rst
   * - placement 1, 2040 um
     - before ``3e8e27a``
     - repair, stopped in checks
     - -3.59
     - -3166
     - \-
     - 0.099
     - \-
     - 1.434
     - r04_placement_closure.rst
   * - placement 5
     - before ``3e8e27a``
     - placed
     - -1.24
     - -186
     - \-
     - 0.099
     - \-
     - 1.482
     - r04_placement_closure.rst
   * - placement 9, 2084 um
     - ``3e8e27a``
     - placed
     - -0.77
     - -94
     - \-
     - 0.100
     - \-
     - 1.484
     - r04_placement_closure.rst
   * - placement 10, 2084 um
     - ``100ad44``
     - placed
     - -0.48
     - -13.0
     - \-
     - \-
     - \-
     - 1.456
     - r05_prefix_adders.rst
   * - back end from the 02:08 snapshot
     - ``7be758c`` scripts
     - global route, stopped
     - -1.74
     - -605
     - +0.015 (after the tree)
     - 0
     - \-
     - 1.707 (after the tree)
     - r06_clock_tree.rst
   * - make ci, clean checkout
     - ``d2c0d50``
     - placement, checks and --early pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r07_clean_ci.rst
   * - placement 11
     - ``57f2ea2``
     - placement
     - -0.27
     - -1.54
     - \-
     - \-
     - \-
     - 1.493
     - r08_first_full_pass.rst
   * - full pass, ``make signoff``
     - ``8f96d77``
     - GDS and sign-off, SIGNOFF FAIL
     - -5.811
     - -2335
     - -1.877
     - 0
     - 10 density rules, 6 antenna nets
     - 1.709
     - r08_first_full_pass.rst
   * - second full pass
     - ``0c4a1fc``
     - GDS and sign-off in parts, SIGNOFF FAIL
     - -5.955
     - -1714
     - -0.611
     - 0
     - 2 density rules (one window), 2 antenna nets
     - 1.722
     - r09_second_pass.rst
   * - BIST power at placement
     - ``e6d0b72``, against ``eab53d4``
     - placement of both netlists, sign-off power refused the placed databases
     - -0.17
     - -0.50
     - \-
     - 0.100
     - \-
     - 1.494
     - r11_bist_power.rst
   * - release rule on the RTL
     - ``d206ade``
     - bench 10 of 10, ``symbol_cycles`` 15,686 at ``ACS_UNITS`` 16
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r12_release_rule.rst
   * - hand-off views
     - ``0c4a1fc`` database
     - ``make handoff``, 22 files, abstract check passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r13_handoff.rst
   * - run 10a, router's adjustments at placement
     - ``eab53d4``, router's adjustments
     - global route, stopped with 29 overflows (GRT-0116)
     - -1.555 (after the tree)
     - -62.3
     - +0.03 (after the tree)
     - 29
     - \-
     - 1.738 (after the tree)
     - r10_correlation.rst
   * - run 10, calibrated RC and one set of adjustments
     - ``eab53d4``, run 10's RC and adjustments
     - global route
     - -4.846 (global-route estimate)
     - -1721
     - +0.03 (after the tree)
     - 0
     - \-
     - 1.730 (after the tree)
     - r10_correlation.rst
   * - third pass to global routing
     - ``0c76d5b``
     - global routing: 13 overflows, then DPL-0036 in the repair; not routed
     - -0.58 (tree)
     - -7.3 (tree)
     - 0.04 (shift, tree)
     - 13 (global route)
     - \-
     - 1.529
     - r14_third_pass.rst
   * - third pass, committed flow to global routing
     - ``0c76d5b`` sources, ``228a1d2`` flow
     - global route with its repair
     - -1.436 (global-route estimate)
     - -748.8
     - -0.167 (global route)
     - 0
     - \-
     - 1.803 (global route)
     - r10_correlation.rst
   * - release run (``make signoff``, clean checkout)
     - ``92dbd0f``
     - GDS and one whole sign-off run with ``--record``, SIGNOFF FAIL; own checks and hand-off pass
     - -1.301
     - -372
     - -0.616 (shift), -0.105 (func, fast)
     - 0
     - 1 density window (AFil.g2), 3 antenna nets
     - 1.804
     - r15_release.rst
   * - release bars (``signoff run --release``) on the release build
     - ``92dbd0f``
     - whole sign-off run with the release bars, SIGNOFF FAIL
     - -1.301
     - -372
     - -0.616 (shift), -0.105 (func, fast)
     - 0
     - 1 density window (AFil.g2), 3 antenna nets
     - 1.804
     - r15_release.rst
   * - denser Activ fill near the keep-out, on the release stream
     - ``92dbd0f`` stream, fill of ``a3f9df7``
     - fill and sign-off DRC only
     - \-
     - \-
     - \-
     - \-
     - none
     - \-
     - r16_after_release.rst
   * - ECO stage on the release database
     - ``92dbd0f`` database, ``eco.tcl`` of this record
     - repair and incremental global route; full detailed route stopped in its fourth pass
     - -0.89 (flow's estimate after repair)
     - -66.7
     - +0.10 (estimate)
     - \-
     - \-
     - \-
     - r16_after_release.rst
   * - survivor banks upright, to global routing
     - ``upright`` branch on ``92dbd0f`` sources
     - global routing, 120 overflows (GRT-0116); not taken
     - -1.24 (tree)
     - -90.4 (tree)
     - +0.03 (tree)
     - 120 (global route)
     - \-
     - \-
     - r16_after_release.rst
   * - run 18, clock trees balanced at global routing (``make signoff``, clean checkout)
     - ``53a1503``
     - GDS and one whole sign-off run with ``--record``, SIGNOFF FAIL (slack; antenna, clocks and electrical open); own checks and hand-off pass
     - -0.902
     - -133.5
     - -0.475 (shift), -0.014 (func, fast)
     - 0
     - clean; 5 antenna nets
     - 1.793
     - r18_clock_balance.rst
   * - run 19, ECO stage in the chain (build of run 18 kept to routing)
     - ``62698d4`` (branch ``eco2``)
     - ECO, GDS and one whole sign-off run with ``--record``, SIGNOFF FAIL (routing, DRC, slack); not taken
     - -3.425
     - -91.0
     - -0.446 (shift), func met
     - 0
     - 6 M2.b, 18,590 router markers (patches lost); 3 antenna nets
     - 1.807
     - r19_eco_chain.rst
   * - run 20, FFT multiplier trials to placement (seven variants side by side)
     - ``35b082b`` (trial g, taken); the other trials on the sources of ``b518937``
     - placement; one whole run on the first cut stopped in the tree stage (utilization 55.40 %)
     - -0.087 (placed, ideal clocks)
     - -8.2 (placement repair)
     - \-
     - \-
     - \-
     - 1.558
     - r20_multiplier_trials.rst
   * - run 21, the multiplier cut and margins at global routing (``make signoff``, clean checkout)
     - ``35b082b``
     - GDS and one whole sign-off run with ``--record``, SIGNOFF FAIL (drc, slack, electrical; antenna open; clock and hold rows of run 18 to be removed); own checks pass
     - -1.228
     - -42.05
     - +0.029 (fast), met in every mode
     - 0
     - one M3Fil.h window; 3 antenna nets
     - 1.820
     - r21_multiplier_cut.rst
   * - run 22, the ECO stage in the chain (``make signoff``, clean checkout; not finished within the session)
     - ``bcd411f``
     - ECO stage's antenna rounds; no finishing stage, stream or sign-off
     - -0.19 (the ECO repair's own figure on extracted parasitics, before legalization and route)
     - -3.71 (same)
     - +0.05 (same)
     - 0
     - \-
     - \-
     - r22_eco_stage.rst
   * - run 23, the ECO stage to sign-off (``make signoff`` in run 22's clean clone and build folder; stages to routing kept from run 22 by their input hashes)
     - ``1ac03ff``
     - GDS and one whole sign-off run with ``--record``, SIGNOFF FAIL (routing, lvs and parasitics on 13 unrouted ECO nets; electrical; slack open; antenna, drc and six electrical rows of run 21 to be removed); own checks below
     - -0.315
     - -8.59
     - +0.035 (fast), met in every mode
     - 0
     - clean; no antenna net; LVS 13 opens
     - 1.821
     - r23_eco_opens.rst
   * - run 24, ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` from a clean clone of ``1a1a224``, moved to ``9d93e68`` during the route stage and to ``5f7b4fd`` after its ECO stage stopped on a name lookup
     - ``5f7b4fd``
     - GDS and one whole sign-off run with ``--record``, SIGNOFF FAIL (slack: setup in func and mbist at slow; routing, lvs, parasitics, electrical and one slack row failed only as stale pending rows, nothing under them); every own check passed
     - -0.227 (103 endpoints; the ECO repair's own figure was -0.15)
     - -11.76
     - +0.047 (fast), met in every mode
     - 0
     - clean; no antenna net; LVS matched
     - 1.824
     - r24_delay_lines.rst
   * - run 25, ``make signoff`` with run 24's settings in its clone and build folder, moved to ``3d20d76``; stages to routing kept by their hashes
     - ``3d20d76``
     - the ECO stage; stopped before the stream, since the flow's own extraction of its routed database read a setup miss
     - -0.19 (own extraction of the routed database; the repair's own figure was +0.04)
     - -1.52 (same)
     - +0.05 (the repair's own figure)
     - 0
     - \-
     - \-
     - r25_buffer_rounds.rst
   * - run 26, the same clone moved to ``63b19c3`` and ``c6f6cb7``; stages to the first ECO pass kept
     - ``c6f6cb7``
     - the second ECO pass's route session, stopped by ``ODB-0359`` and then ``EST-0104``
     - -0.03 (the second pass's repair, its own figure)
     - -0.06 (same)
     - +0.05 (same)
     - 0
     - \-
     - \-
     - r25_buffer_rounds.rst
   * - run 27, the same clone moved to ``d9fe0a9``; stages to routing kept
     - ``d9fe0a9``
     - the first ECO pass routed; stopped in the second pass's repair, since its view left the nets of changed cells without wire
     - -0.19 (the second pass's extraction of the first pass's routed database; the first pass's view read +0.05)
     - -5.30 (same)
     - +0.05 (the first pass's repair)
     - 0
     - \-
     - \-
     - r25_buffer_rounds.rst
   * - run 28, the same clone moved to ``3e3389d``; stages to routing kept
     - ``3e3389d``
     - the first ECO pass routed; its second pass was stopped by the end of the session and never measured
     - -0.20 (the second pass's extraction of the first pass's routed database; the first pass's view read -0.08)
     - -5.13 (same)
     - +0.05 (the first pass's repair)
     - 0
     - \-
     - \-
     - r25_buffer_rounds.rst
   * - run 29, the blanked-sample power update and ``smp_sync_i`` on the falling edge, from an empty build folder
     - ``cbd159b``
     - global route and its repair; detailed route stopped by the end of its session in its second optimization iteration (20,324 violations), not resumed, since ``b57ed8d`` changes the RTL
     - -1.159 (global-route repair, 0.1 ns margin)
     - -283.9 (same)
     - +0.03 (after the tree)
     - 0
     - \-
     - \-
     - r29_blanking.rst
   * - run 30, the blanked-sample streak and ``smp_sync_i`` on the falling edge, from an empty build folder
     - ``b16f351``
     - detailed route with 0 violations; its build folder was lost with its machine during the ECO stage, so it has no sign-off; run 31 repeats it
     - -1.005 (global-route repair, 0.1 ns margin); -0.47 in a separate read of its database
     - -187.3 (same); -46.1
     - +0.03 (after the tree)
     - 0
     - \-
     - \-
     - r30_blank_streak.rst
   * - run 31, run 30's command and inputs on a new machine, from an empty build folder
     - ``dc7ef8c``
     - sign-off: ``SIGNOFF FAIL`` on slew at the sample memory's ``A_MEN`` and ``A_ADDR[2]`` and at ``host_clk_i``'s pad output; setup open; DRC clean, LVS matched
     - -0.553
     - -8.40
     - +0.051 (fast), met in every mode
     - 0
     - clean; no antenna net; LVS matched
     - 1.840
     - r31_streak_layout.rst
   * - run 32, run 31's stages to detailed routing with the ECO stage of ``1018b42``
     - ``1018b42``
     - first ECO pass routed, second pass stopped in its route for run 33; ``A_MEN`` still 0.44 ns against 0.38 at fast after the first pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r31_streak_layout.rst
   * - run 33, run 31's stages to detailed routing with the ECO stage of ``9fb9a00``
     - ``9fb9a00``
     - first ECO pass routed, stopped by the end of its session as the second pass began; the first pass's routed database extracted: -0.65 ns, ``A_MEN`` still 0.44 ns against 0.38 at fast
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r34_heavy_stages.rst
   * - run 34, run 31's stages to detailed routing with the ECO stage of ``3dd6d57``
     - ``3dd6d57``
     - sign-off: ``SIGNOFF FAIL`` on the stale slew row alone; re-judged without it, ``electrical`` passes and ``slack`` is open on setup at slow; slew, capacitance and fanout met; DRC clean, LVS matched
     - -0.399
     - -8.95
     - +0.052 (fast), met in every mode
     - 0
     - clean; no antenna net; LVS matched
     - 1.840
     - r34_heavy_stages.rst
   * - run 35, ``make signoff`` from an empty build folder with antenna diodes at the SRAM macros
     - ``b617a2e``
     - sign-off: ``SIGNOFF OPEN``, ``slack`` open on setup at slow alone; DRC clean, LVS matched; the stricter antenna check on the stream fails on four standard-cell nets at 200.10 to 200.45, none at a macro
     - -0.215
     - -3.69
     - +0.049 (fast), met in every mode
     - 0
     - clean; no antenna net in check_antennas; LVS matched
     - 1.861
     - r35_macro_diodes.rst
   * - run 36, ``make signoff`` on run 35's routed database with antenna diodes at gate inputs near the limit in the ECO stage
     - ``98c71fc``
     - sign-off: ``SIGNOFF OPEN``, ``slack`` open on setup at slow alone; DRC clean, LVS matched; the stricter antenna check on the stream passes
     - -0.136
     - -3.14
     - +0.051 (fast), met in every mode
     - 0
     - clean; no antenna net in check_antennas; LVS matched
     - 1.861
     - r36_margin_diodes.rst
