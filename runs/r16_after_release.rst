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
