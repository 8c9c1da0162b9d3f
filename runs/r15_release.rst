Run 15: release run
===================

``make signoff`` ran from a clean checkout of commit ``92dbd0f`` into an empty build folder at 8 threads (``NUM_CORES`` 8, ``SIGNOFF_JOBS`` 8). It took the sources through the flow to the filled stream in 2.0 hours, ran one whole ``signoff run signoff/ofdmrx_chip.toml --record`` in 42 minutes, then the project's own checks and ``make handoff``, 2 hours 54 minutes in all. A second whole run with ``--release`` followed on the same build, in a folder of its own. This is the first routed database of the release rule (run 12), the BIST's write data per group (run 11), the 600 um decoder band, the fitted wire RC (run 10) and the repair after global routing.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement repair (fitted RC, placement parasitics)
     - -0.69 ns, TNS -48.5 ns, on ``u_fft/u_multiply1``
   * - Repair after the tree (placement parasitics)
     - -0.49 ns, TNS -5.3 ns, hold +0.03 ns; shift hold +0.05 ns after 353 buffers
   * - Global routing
     - no overflow, 22.7 % of the derated resources, 2 minutes
   * - Repair after global routing
     - 125 buffers for design rules, then setup -1.425 ns (TNS -293 ns) and hold -0.167 ns when the 1,500 iterations ran out, 13 minutes
   * - Detailed routing
     - no violation after three optimization passes, 55 minutes; 6.41 m of wire
   * - Sign-off, setup at slow
     - -1.301 ns, TNS -372 ns, 950 endpoints

The setup estimate after global routing came within 0.13 ns of sign-off's extraction, against 5.5 ns in the second pass, so the fitted RC and the single set of layer adjustments of run 10 hold on a new database.

Sign-off
--------

::

    SIGNOFF FAIL ofdmrx_chip (not signed off): 23 passed; failed: drc, slack, clocks, electrical, record; open: antenna; not applicable: lock, frozen, rebuilt, levels, faults

The checkout had no lock folder beside it, so ``lock`` was not applicable there; ``signoff lock`` in the working copy passes. ``record`` failed only on its stale pending row, and ``runs/signoff.csv`` holds the run's 16 figures. The other failures are below, against the second full pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (``0c4a1fc``)
     - Release run (``92dbd0f``)
   * - Setup func and mbist, slow / typ / fast (ns)
     - -5.955 / -0.495 / +2.60
     - -1.301 / +1.855 / +3.676
   * - Setup TNS at slow (ns), endpoints
     - -1714, 1,780
     - -372, 950
   * - Hold func and mbist, slow / typ / fast (ns)
     - -0.611 / -0.569 / -0.516
     - +0.068 / +0.016 / -0.105 (118 endpoints)
   * - Hold shift, slow / typ / fast (ns)
     - -0.611 / -0.569 / -0.516
     - -0.616 / -0.291 / -0.282
   * - Removal func, slow / typ / fast (ns)
     - -0.132 / -0.339 / -0.408
     - +1.099 / +0.567 / +0.289
   * - Output setup in shift at slow (ns)
     - met
     - -0.018 (``mbist_pass_o``)
   * - Clock-pin slew at typical
     - 972 ps, 212 pins
     - 290 ps, 44 pins (23 in the FFT)
   * - ``core_clk`` port skew in shift at slow
     - 1.61 ns
     - 0.97 ns (limit 1.2)
   * - Slew / capacitance pins over at slow
     - 327 / 90
     - 20 / 3
   * - Antenna nets
     - 2
     - 3
   * - DRC
     - M2Fil.h and M3Fil.h in the window over the keep-out
     - AFil.g2 in the same window
   * - Workload / BIST power (mW)
     - 36.51 / 39.93
     - 37.28 / 34.21
   * - IR drop VDD / VSS at the workload
     - 0.13 % / 0.14 %
     - 0.137 % / 0.162 %

Bench 15 of 15 items (the runs took 42 s, two over the guideline), coverage 98.6 % of lines and 97.8 % of branches, mutants 27 of 30 and 18 of 20, gate-level simulation of the ten bench tests on the synthesized and the final netlists, equivalence, LVS, grid, IR, routing, crossings, constraints and the goals (``symbol_cycles`` 15,686, die area 8,088,336 um\ :sup:`2`) passed.

The worst setup path
--------------------

Of the 950 failing endpoints at slow, 534 are in the decoder: ``u_acs`` reads -0.964 ns and holds 189 ns of the TNS, ``u_metric_bank`` -0.744 ns and the survivor writers -0.719 ns. The FFT has 215, among them the worst. The decoder's paths were not traced further in this run.

The worst paths run from ``u_fft/u_twiddle1`` into the partial-product registers of ``u_fft/u_multiply1``. With ideal clocks at placement the path is about 30 cell levels and 7.3 ns of logic at slow, almost no wire. After global routing its launch clock arrives 1.0 ns after its capture clock (4.30 against 3.30 ns), where the tree had them 0.39 ns apart with placement parasitics. The two registers hang on different clones of the FFT's clock gate, and the launch branch's trunk takes two nets that global routing sends round the flat survivor bank ``u_surv0``. The route guide of one of them::

    clknet_1_0_0_core_clk
    1447200 1468800 1850400 1476000 Metal5
    1843200 1461600 2332800 1468800 Metal5
    2325600 1281600 2332800 1468800 Metal4
    1540800 1281600 2332800 1288800 Metal5

Its pins are 293 um apart, and the route runs 790 um east to pass the bank's end on Metal4: the macros obstruct Metal1 to Metal4, so no vertical layer crosses a bank lying flat. That net read 0.07 pF at the tree and 0.40 pF after global routing, and ``clknet_4_0_0_core_clk`` 0.07 and 0.34 pF. So about 1.0 ns of the worst path's miss is clock skew from detours, and the rest is logic depth. Turning the survivor banks upright was tried for the first part and made placement and global routing worse (run 16). The second needs a register cut in the twiddle multiplication.

What was not repaired
---------------------

No repair on routed parasitics ran, because the ECO stage is not yet in the chain. The remaining hold misses (in scan shift mostly from the ``host_rx_data_i`` scan-in pads into the first flip-flop of each chain and into the host receiver, a few between neighbours in ``u_smp_rx``, and functional hold at fast into ``u_dp/dp_data``), the 20 slew and 3 capacitance pins, the BIST write enable of ``u_surv0`` and the 44 clock pins over 150 ps (23 of them in the FFT) are the kind of miss such a repair addresses. The three antenna nets remained after the repair at global routing and the router's own round. The Activ fill is as sparse over the keep-out's window as the metal fill was before ``fb660aa``.

Project checks and hand-off
---------------------------

Every own check passed on the final netlist, database and stream: scan flush through 8 chains of 12,269 flip-flops (1,598 shift cycles), BIST on the final netlist (done at 236.4 us), the four-state reset check, the floorplan rules, the routed layers, the keep-out and the current density (worst Metal1 rail at 39.6 % of DCCURRENTDENSITY on VSS at 1.25 times the power). The BIST power analysis gave 34.21 mW against 37.28 mW for the workload. ``make handoff`` wrote its 22 files and the abstract check passed. The pad order, drop maps and layout picture in the repository come from this build.

Release run
-----------

``signoff run signoff/ofdmrx_chip.toml --release -j 4 --out build/signoff/release`` ran on the same build after the recorded run, in 58 minutes::

    SIGNOFF FAIL ofdmrx_chip (not signed off): 23 passed; failed: antenna, drc, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal the recorded run's, and ``record`` compared 18 of its figures with runs/signoff.csv and passed them. The one failure there is the stale pending row of the record check. Under the release bars an open item fails, so the antenna miss counts as a failure here, and the other groups fail as in the recorded run. The release is tagged ``v1.0`` on ``92dbd0f`` with the chip not signed off.

Not checked
-----------

The kit's extra DRC rules (off above 10,000 cells) and the stricter antenna deck of the flow notes were not run. No capture pattern or fault simulation exists.
