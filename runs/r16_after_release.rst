Run 16: side runs on the release build
======================================

These runs took copies of the release run's files (run 15, commit ``92dbd0f``) to try fixes for its misses. None of them is part of release 1.0, and no whole ``make signoff`` has run with them.

Activ fill over the keep-out's window
-------------------------------------

The release run's only DRC marker was AFil.g2 in the 800 um window at (1600, 1600) to (2400, 2400) um, which holds the keep-out::

    window_bbox_um    : (1600.000,1600.000) - (2400.000,2400.000)
    layer_area_um2    : 159651.352
    ratio_percent     : 24.946
    area_gap_um2      : 348.648

``flow/front_fill.py`` now draws denser tiles wherever a tile lies wholly within 800 um of the keep-out, as ``flow/metal_fill.py`` already does for Metal2 to Metal4. The tile stays 5 um, so every tile keeps its place, and only the squares grow: GatPoly from 4.0 to 4.2 um (0.8 um to the next tile, the GFil.c space) and Activ from 3.6 to 3.8 um (the same 0.2 um enclosure). Activ covers 58 % of a dense tile, under the 65 % window limit of AFil.g3.

The fill chain ran again on a copy of the release run's merged stream with its DEF (front fill 1.6 minutes, metal fill 4.2 minutes at 3 threads), and sign-off's DRC (``--only drc``) ran on the result in 23 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release stream
     - Filled again
   * - AFil.g2 markers
     - 1
     - 0
   * - Markers in the density, front-end and wells decks
     - 1
     - 0
   * - Activ fill in the failing window (um\ :sup:`2`)
     - 28,156
     - 31,367
   * - Activ over the die (AFil.g1 at most 55 %)
     - 40.53 %
     - 40.95 %
   * - GatPoly over the die
     - 21.46 %
     - 21.92 %

Of the 49 windows at a 400 um step, 13 kept their fill and 36 gained; none lost. Metal1 to TopMetal2 are unchanged. The keep-out check passed on the new stream and refused both damaged layouts. Only the ``drc`` group ran; antenna, LVS and the rest are unaffected by fill below Metal1 and were not run again.

ECO stage on the routed database
--------------------------------

``flow/eco.tcl`` was reworked and run on copies of the second pass's and the release run's routed databases at 4 threads. In the second pass its incremental global route had not ended after 45 minutes. Two causes showed in that log: legalization moved almost every cell (31,492 um in all), so 10,761 nets lost their wires, and the database still carried the routing stage's layer adjustments, which the incremental router applies on top of the existing wires. Unchanged cells are now locked around legalization, which leaves 4,127 touched nets on the old database, and the adjustments are set to zero for the session. The repair and the incremental global route then take about 4 minutes.

The repair starts from the extracted parasitics over a placement estimate, so that rebuffering has estimates for the nets that it changes (no ``RSZ-0075``). It repairs design rules, then setup (at most 1,000 iterations), then hold at a 0.1 ns margin with a round of delay cells for what remains, so that the setup repair cannot undo hold. Fill cells are removed, and decap kept.

The detailed router could not finish incrementally. On the routed wires that it read back it stopped with ``DRT-1010`` (non-orthogonal wire) on 63 nets that the repair had not touched, all among the nets with extended wire points at macro pins. With those wires cleared it reported about 960,000 markers in its first pass and stopped with ``DRT-0206``. So the stage now routes the whole design again from its guides, whose first three passes (19, 18 and 17 minutes) tracked the release run's own route (47,110, 20,706 and 19,330 markers against 45,314, 19,503 and 18,351). That run was stopped in its fourth pass at the end of the working time, so the stage has not yet written a database.

These are the flow's own figures from its single-corner extraction, and the figures after the repair are the resizer's estimates before routing, which are optimistic for the nets that it changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release database, extracted
     - After the repair, estimated
   * - Setup at slow (TNS)
     - -0.99 ns (-147.6 ns)
     - -0.89 ns (-66.7 ns)
   * - Hold at slow / fast
     - +0.06 / -0.14 ns
     - +0.10 ns
   * - Cells
     - \-
     - 718 hold buffers, 363 other buffers, 288 resized

The flow's extraction reads setup 0.3 ns better than sign-off's slow corner (-1.301 ns), which scales its capacitance by 1.12. The ECO stays out of the chain of ``make signoff`` until one run has finished and been measured by sign-off. Shift mode was not repaired on its own constraints.

Survivor banks upright
----------------------

The release run's worst path lost 1.0 ns to clock trunk nets routed round the flat survivor bank ``u_surv0`` (run 15). Lying flat, each bank blocks the vertical layers (Metal2 and Metal4) across 785 um. A build of branch ``upright`` turned both banks upright (``u_surv0`` pins east, ``u_surv1`` pins west) with the same 600 um decoder band between them, and ran from synthesis to global routing at 3 threads.

Its first placement stopped in detailed placement with ``DPL-0033`` (2,363 site-alignment failures and 2,060 overlaps in the rows at the banks' foot, with cells placed outside the die). The legalization itself was clean, and the failure came from the flow's ``improve_placement``, which emptied the 32 rows across a flat bank's footprint at the foot of ``u_surv0`` and pushed about 1,400 cells out of the core. It probably takes a fixed macro's size from its master without turning it; why ``u_surv1`` and the turned sample memories do not show the same was not found. With that step off (``ENABLE_DPO = 0``) placement was legal, but every later figure was worse than the release run's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (flat banks)
     - Upright banks
   * - Setup after placement repair
     - -0.69 ns, TNS -48.5 ns
     - -1.57 ns, TNS -55.9 ns (``u_eq/q2_high``)
   * - Setup after the tree's repair
     - -0.49 ns, TNS -5.3 ns
     - -1.24 ns, TNS -90.4 ns (``u_eq/q2_low``)
   * - Global routing
     - no overflow, 22.7 %
     - 120 overflows (GRT-0116), 26.7 %, 9.83 m of wire

The worst paths moved to the equalizer, and global routing overflowed, 91 of the overflows on Metal5. The upright banks take 785 um of the interior's height in two columns and leave less room east and west of the decoder band. The change was not taken into the flow. Turning the banks is not enough on its own: the bands round them and the placement of the equalizer would have to be planned with it.
