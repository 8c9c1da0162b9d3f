Run 9: second full pass
=======================

The frozen RTL went through the flow again at 8 threads with the repairs that the first full pass lacked. The flow stages ran from the sources of commit ``0045e23`` (the ECO stage aside) and the stream took the fill of ``0c4a1fc``. Sign-off ran on that stream in three parts, each with its own output folder, and the project's own checks ran on the same netlist, database and stream.

Repair after the clock tree
---------------------------

At the tree, the test-mode net still had its 10.1 ns edge at the SCE pins of the FFT's cloned clock gates (280 slew pins). Timing repair after the tree had cloned those gates onto the buffers that placement had built, and ``repair_design`` leaves the net alone while case analysis holds it. A design repair in the functional constraints, with the case analysis lifted, now follows the tree (``cts_design.tcl``)::

    [INFO RSZ-0034] Found 140 slew violations.
    [INFO RSZ-0036] Found 92 capacitance violations.
    [INFO RSZ-0038] Inserted 294 buffers in 236 nets.

The same repair under the shift constraints found only fanout violations, so the two sessions are kept apart.

The sign-off's shift-mode hold misses started at the tester inputs, where 2 ns of hold met a clock tree of about 4 ns (``host_rx_data_i[0]`` into the first chain register, -1.73 ns with placement parasitics, 123 endpoints). ``shift_hold.tcl`` repairs hold in the shift constraints at both corners with a margin of 0.05 ns. It inserted 426 hold buffers and left +0.04 ns after legalization. A margin of 0.15 ns had asked for 3,308 buffers and was dropped.

Thirteen of the hold buffers landed beyond the core's rows, beside the host receive pads and north of the core. They are now moved to the nearest point of the core outside the keep-out before legalization (``keepout.tcl``).

Global route and the ECO stage
------------------------------

The stock repair after global routing was tried twice more. A repair in the POST hook stopped at once with ``EST-0104`` (inconsistent parasitics state), after the antenna repair of the same stage. The stock sequence stopped in the legalization that ``repair_design`` runs itself::

    [INFO DPL-0035]  wire50468
    [ERROR DPL-0036] Detailed placement failed.

So the repair at global route stays skipped. Global routing ended with no overflow (Metal2 40.5 %, Metal3 39.3 %, Metal4 23.8 %, Metal5 16.1 %) in 17 minutes, and detailed routing with no violation after one antenna round (41 diodes) in 58 minutes.

The new ECO stage reads the routed database, extracts parasitics, repairs and routes the touched nets again. On the routed database it read -4.91 ns (TNS -1011.5 ns) and -0.59 ns of hold. Its repair reached -3.09 ns and +0.03 ns of hold (727 cells resized, 1,247 hold buffers), although every rebuffering failed (``RSZ-0075``) because the resizer had no estimate for the extracted nets (``EST-0027``). Its incremental global route for 10,761 nets had not ended after 45 minutes and was stopped. The stage is kept out of the chain, and the sign-off below is of the routed database without it.

Fill
----

``metal_fill.py`` adds Metal1 to Metal5 fill in tiles of the merged stream, and the front-end fill now lays a GatPoly square over each Activ square. Its first stream filled the keep-out, which the keep-out check refused (10,100 Metal1 shapes), because the DEF carries the keep-out only as a placement blockage. With that blockage as an obstruction on every metal layer the check passes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 8
     - Run 9
   * - Activ
     - 37.9 %
     - 40.3 %
   * - GatPoly
     - 11.1 %
     - 21.5 %
   * - Metal1 to Metal5
     - under 35 % on Metal1 to Metal3
     - 43.2 to 50.2 %

Sign-off
--------

Sign-off ran in three parts beside the flow, with the results folder given as a variable: every group but the simulation-only ones, DRC and LVS (``build/signoff/pre_rest``, 1.0 hours, LVS the longest at 3,684 s), DRC and LVS of the final stream (DRC 1,883 s without the kit's extra rules), and the power of the BIST window (``signoff/ofdmrx_chip_bist.toml``). The first part's LVS read the stream before the keep-out fix of the fill. The LVS of the final stream passed too (26 of 26 items, 3,666 s). The verdict of the first part::

    SIGNOFF FAIL ofdmrx_chip (not signed off): 16 passed; failed: ir, slack, goals; open: routing, antenna, clocks, electrical

The ir failure is only its two stale pending rows, and goals failed because that part ran no bench. DRC of the final stream fails one density window::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 2000.00)

and the same window on Metal3. It is the window that holds the keep-out. Before the keep-out was kept free of fill, every kit rule passed.


.. list-table::
   :header-rows: 1

   * - Check
     - Run 8 (``8f96d77``)
     - Run 9
   * - Setup, func slow / typical
     - -5.811 ns (2070) / -0.409 ns (7)
     - -5.955 ns (1780, TNS -1714 ns) / -0.495 ns (7)
   * - Hold, func slow / typical / fast
     - -0.658 / -0.556 / -0.482 ns
     - -0.611 / -0.569 / -0.516 ns (216 / 364 / 667 endpoints)
   * - Hold, shift slow
     - -1.877 ns (684)
     - -0.611 ns (234), the functional paths into a clock gate's enable
   * - Removal, func fast
     - -0.137 ns (8)
     - -0.408 ns (89), and -0.339 ns typical, -0.132 ns slow
   * - Slew / capacitance at slow
     - 693 / 160 pins
     - 327 / 90 pins, worst 5.80 ns and 617.6 fF
   * - Clock-pin slew at typical
     - 875.7 ps (208 pins)
     - 972.5 ps (212 pins), the decoder's second metric bank
   * - Antenna
     - 6 nets, worst 278.7
     - 2 nets, worst 218.3
   * - DRC
     - 10 density rules
     - M2Fil.h and M3Fil.h, one window over the keep-out
   * - LVS
     - pass
     - pass, on both streams
   * - IR drop
     - not run (stale feed points)
     - 0.13 % VDD, 0.14 % VSS
   * - Strap and via current at 1.25 times the power
     - not run
     - worst 26.1 % of the allowance (Metal1 rail), pass
   * - Workload power / BIST power
     - 36.2 mW over the whole run / not measured
     - 36.5 mW sustained / 39.9 mW, above the workload's (R12 missed)

The worst setup path is still the decoder's traceback, from ``fetch_metrics[0]`` to ``pair_metric[2]``, and the mbist controller's compare paths follow it. Both carry single-load nets of 0.21 to 0.33 pF driven by one-unit gates, with edges of 2.9 to 5.0 ns. The same nets read far shorter with placement parasitics (-0.41 ns at the tree), so routing detours around the macros and through the crowded decoder add the wire, and only a repair on routed or globally routed parasitics can see it. The clock-pin slew at the metric banks comes from the same region: the routed clock nets there are longer than the tree assumed.

The hold and removal misses that remain are functional: the decoder's metric state into a clock gate's enable, and the core reset synchronizer into the traceback's resets. In shift mode the tester-input misses are gone.

The BIST draws more than the sustained decoding: 39.93 mW, of which the clocks take 19.1 mW and the macros 14.6 mW, against 36.51 mW. So the requirement of the design review's finding R12 is not met, and the BIST power comparison of ``make signoff`` fails.

The own checks on the same netlist, database and stream passed: scan flush through 8 chains (12,005 flip-flops, 1,565 shift cycles), BIST on the final netlist (done at 235.8 us, report matches the model), four-state reset, floorplan rules, keep-out, and current density. Each refused its bad input in the same run.

Next
----

Setup, slew and clock slew need a repair on routed or globally routed parasitics. The ECO's incremental route needs the same layer adjustments as the stage that routed the design, and the resizer an estimate of the nets that it buffers. Alternatively the repair at global route can run once its buffers are kept out of the keep-out's span before its own legalization.
