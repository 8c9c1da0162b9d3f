Run 19: the ECO stage in the chain
==================================

Run 18 left setup at slow (-0.902 ns), hold in shift (-0.475 ns on the scan enable) and at fast (-0.014 ns), 40 clock pins over 150 ps, 22 slew and 5 capacitance pins, and 5 antenna nets, none of which had been repaired on routed parasitics. This run put the ECO stage (``flow/eco.tcl``, run 16) into the chain of ``make signoff``: the route stage now ends at ``5_3_fillcell.odb``, the ECO stage writes the ``5_route.odb`` that the finishing stage reads, and the stream follows.

Changes to the ECO stage
------------------------

- Each corner reads its own copy of the flow's extracted SPEF, with the capacitance unit scaled by 1.12 at slow and 0.88 at fast as sign-off's SPEF is. The copy is refused unless its ``*C_UNIT`` line is the scaled one.
- Every register whose clock pin exceeds 0.2 ns of slew at slow (about 130 ps at typical) gets an ``sg13g2_buf_4`` beside it. The worst leaf nets already had an ``sg13g2_buf_16`` as driver and ran to registers several hundred microns apart, so upsizing the driver could not help.
- Hold in scan shift is repaired after the functional hold, with test mode high and the tester inputs timed from ``core_clk``, followed by delay cells where the repair leaves a path short.

The build folder of run 18 was copied, so synthesis to routing were kept by their content hashes (same inputs at the same 8 threads), and ``make signoff NUM_CORES=8`` ran the ECO stage, the finishing stage, the stream, one whole ``signoff run --record`` and the own checks on commit ``62698d4`` of branch ``eco2`` (run 18's sources with the ECO chain and the bench change). The ECO stage took about 65 minutes: 48 for the detailed route of 102,113 nets from their guides and 11 for the second route after the antenna diodes.

Results
-------

::

    FAIL  routing      5 of 9 items passed, 1262 s
            fail rules/Min_Area/Metal2: 15981 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          3 of 4 items passed, 1711 s
            fail rule/M2.b: 6 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
    FAIL  slack        59 of 67 items passed, 239 s
            fail setup/func/slow_1p08V_125C: -3.4248 ns (at least 0), u_core/u_pass_sched/u_fft/u_delay5/g_ring.pointer[1]$_DFF_PN0_/Q to u_core/u_pass_sched/u_fft/u_stage5/out_re[1]$_DFF_PN0_/D; 356 of 38632 endpoints miss, by 91.03 ns in all
    SIGNOFF FAIL ofdmrx_chip (not signed off): 22 passed; failed: routing, drc, slack; open: antenna, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 18
     - Run 19
   * - Setup at slow, func and mbist (ns)
     - -0.902 (755 endpoints, TNS -133.5)
     - -3.425 (356 endpoints, TNS -91.0)
   * - Setup at typical (ns)
     - +2.151
     - +0.957
   * - Hold, func and mbist, slow / typical / fast (ns)
     - +0.085 / +0.083 / -0.014
     - +0.061 / +0.091 / +0.052
   * - Hold in shift, slow / typical / fast (ns)
     - -0.475 / +0.083 / -0.018
     - -0.446 (21 endpoints) / +0.091 / +0.052
   * - Shift output ``mbist_pass_o`` at slow (ns)
     - -0.240
     - -0.153
   * - Clock-pin slew at typical
     - 295.4 ps, 40 pins
     - 245.4 ps, 13 pins
   * - Slew / capacitance pins over at slow
     - 22 / 5
     - 7 / 4
   * - Antenna nets
     - 5
     - 3
   * - Routing rules / DRC
     - clean / clean
     - 18,590 router markers / 6 M2.b
   * - Placed cells
     - 104,436
     - 105,377

Functional hold is met at every corner, hold in shift at typical and fast, and the clock-pin, slew and antenna misses fell by two thirds. Three faults of the stage stop it from being taken.

The database lost the wires' patches. The stage extracts parasitics once more after the route to report its figures, and writes the database after that, but extraction drops the patches that the detailed router adds for minimum area. Sign-off's routing check counts 15,981 Metal2, 1,906 Metal3 and 688 Metal4 minimum-area markers, and the DRC six Metal2 spacing markers. The database must be written before the last extraction.

The setup repair strung rebuffer cells in a row. Of its 227 new rebuffer cells, 116 are driven by another of them alone, and the worst path, from ``u_delay5/g_ring.pointer[1]`` through the butterfly of ``u_stage5``, runs through 33 of them, 31 in one row (``rebuffer58360`` down to ``rebuffer58330``, all ``sg13g2_buf_1``), about 5.6 ns of the path. The repair's own estimate before routing read -0.633 ns. Removing the run 18 global-route database's own chained rebuffer cells (677 of 1,106) in a side session left its worst setup unchanged (-0.98 ns with placement parasitics) and its TNS 5 ns better, so such chains are removed after the repair.

The scan enable was not in the shift hold repair, so ``scan_en_i`` to the ``SCE`` pins still misses by 0.446 ns at slow (the same cause as in run 18).

Fixes after the run
-------------------

Branch ``eco2`` carries the three fixes: the database is written before the last extraction, rebuffer cells of the session that only drive another one are removed after the setup repair, and the scan enable joins the shift hold repair, at global routing as well (on main, commit ``67fd184``). A side run of the ECO stage with the last two fixes, on the same routed database at 4 threads, removed 129 chained rebuffer cells with the repair's estimate unchanged (-0.62 ns), and its shift repair saw the scan enable's paths (-0.48 ns before, +0.01 ns after). That side run then finished its detailed route (about 3 hours at 4 threads), and the flow's own extraction of its result read setup at slow -0.96 ns with TNS -55.2 ns (run 19's stage read -3.42 and -91.0 on the same scale) and no hold miss at either corner. It did not yet write the database before its last extraction, so it was not given to sign-off. None of these fixes has yet run through sign-off, so the ECO stage is not in the chain on main, and run 18 stays the project's figure of record.

The own checks of this run were not read for a decision, since the database is not taken.
