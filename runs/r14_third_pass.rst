Run 14: third pass to global routing
====================================

The third pass took the sources of ``0c76d5b`` (the release rule of run 12, the BIST's write data of run 11, and the 600 um decoder band between the survivor banks) from synthesis through the clock tree at 8 threads, to judge the floorplan at global routing before detailed routing. It stopped at global routing in three attempts and was not routed.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (``0045e23``)
     - Third pass (``0c76d5b``)
   * - Utilization (floorplan check)
     - 52.3 %
     - 53.11 % (1.529 mm\ :sup:`2` of cells)
   * - Scan flip-flops, chains
     - 12,005
     - 12,269, chains of 1,533 and 1,534
   * - Setup at slow after placement repair
     - -0.27 ns
     - -0.45 ns, TNS -33.0 ns
   * - Setup and hold after the tree's repair (placement parasitics)
     - -0.41 ns, hold met
     - -0.58 ns (TNS -7.3 ns), hold 0.04 ns in scan shift
   * - Nets longer in global routing than three times their pins' box, at placement
     - 246 (374 mm), 85 of them round ``u_surv0``
     - 144 (252 mm), 12 round ``u_surv0`` (sources of ``d206ade``, same floorplan)

The last row comes from a global route of the placed database alone, which is how the decoder band was chosen: a second floorplan with a 450 um decoder band and a 350 um FFT band stopped the global router with GRT-0229 (an edge usage of 65,535 at one GCell) and was dropped.

Global routing
--------------

The first attempt ended with 13 overflows, 12 of them on one vertical GCell edge of capacity 0 at (698, 1030) um, the southwest corner of ``u_fft_dly1``, where the west channel between the sample memories and the FFT delay lines carries the chip's north-south traffic past the macro::

    [ERROR GRT-0116] Global routing finished with congestion.
    Metal4   973528   240819   24.74%   0 / 11 / 11
    Total   3488774  1028742   29.49%   1 / 12 / 13

Wire length grew to 9.76 m from 8.63 m in the second pass, with 101,603 nets against 98,958. The survivor bank ``u_surv0`` now sits 134 um above ``u_fft_dly1``, so the north-south traffic between x = 699 and 1,903 um has to pass round one of the two, and the west channel takes more of it.

With ``-allow_congestion`` the route went on to the repair after global routing, which stopped in its legalization on two long-wire buffers (``DPL-0036`` on ``wire53729`` and ``wire53552``), although the 81 nets that span the keep-out were dont-touch. A second attempt that left the pads' nets out of the repair as well (114 nets) stopped on the same two buffers. In a third attempt without the repair, the stock recover-power step's incremental route failed on the same overflow, and with every incremental route allowed to end congested, detailed routing refused the database (``grt::have_routes`` false). None of these attempts is in the committed flow.

What followed
-------------

The correlation of run 10 put the fitted wire RC and one set of layer adjustments into the flow, and wraps every legalization of the global-route stage with ``clear_keepout``, which moves cells out of the keep-out and back into the core first. In a build of that flow (``228a1d2``) on the same sources, global routing ended with no overflow (22.7 % of the derated resources), the design repair inserted 125 buffers and legalized with no cell to move, and the setup repair, bounded to the worst tenth of the 1,646 failing endpoints, left -1.425 ns (TNS -293 ns) with global-route parasitics and the fitted RC, on an FFT multiplier path. That build was still in its hold repair when this record was written. It is the flow committed after this run, and it has not yet been taken through detailed routing.

Not run
-------

Detailed routing, extraction, sign-off and the project's own checks on the final design. The figures of the second full pass (run 9) remain the chip's routed figures.
