Run 13: hand-off views
======================

``make handoff`` ran on the final database of the second full pass (commit ``0c4a1fc``) and on the first part of its sign-off, the run that holds the power, IR and parasitics (*Run 9: second full pass*). Both were linked into the build folder at the paths that the target reads. It took 3 minutes at 3 threads and wrote 22 files to build/handoff, with their checksums::

    make handoff SOURCE_NOTE="of the second full pass (commit 0c4a1fc)"
    make handoff-docs

.. list-table::
   :header-rows: 1

   * - View
     - Source
   * - ``ofdmrx_chip.gds``
     - the stream that DRC and LVS read, seal ring and fill included, copied
   * - ``ofdmrx_chip.lef``
     - ``write_abstract_lef`` on 6_final.odb, checked against the pad order and the keep-out
   * - ``lib/ofdmrx_chip_CORNER.lib``
     - ``write_timing_model`` at slow, typical and fast, one OpenROAD session each, with the sign-off's parasitics of that corner and the functional constraints
   * - ``ofdmrx_chip.v``, ``ofdmrx_chip.pg.v``
     - ``write_verilog`` without and with supply pins. The plain netlist equals the flow's 6_final.v line for line.
   * - ``spef/``, ``sdc/``
     - the sign-off's extraction of each corner, and the constraints of the three modes
   * - ``pad_order.rst``, ``pad_order.csv``
     - pads, bond pads and ports read from the database
   * - ``grid.txt``
     - the core grid's wires and via arrays as built
   * - ``ir_report.txt``, ``density_report.txt``, ``drop_VDD.png``, ``drop_VSS.png``
     - the sign-off's IR analysis, and the current-density script's output on the same run

The abstract's own check::

    ABSTRACT PASS: ofdmrx_chip 2844 by 2844 um, 46 pins on 62 bond pads, keep-out obstructed on Metal1, Metal2, Metal3, Metal4, Metal5

``make handoff-test`` ran every generator on small inputs of its own (a die of four pads, one macro and a keep-out, built from the kit's LEF, and a small sign-off folder) and refused one bad input each, in 8 seconds. It is part of ``make ci``.

IR report, excerpt
------------------

::

    rail  worst mV  worst %  mean mV  x1.25 mV  x1.25 %  margin  worst point
    VDD   1.522     0.127    1.023    1.903     0.159    12.6    clkbuf_5_2_0_core_clk (877.7, 877.5)
    VSS   1.725     0.144    1.199    2.156     0.180    11.1    hold50716 (896.8, 880.9)

    VDD                         instances  load mA  worst mV  x1.25 %  worst point
    whole core                  383823     30.278   1.522     0.159    clkbuf_5_2_0_core_clk (877.7, 877.5)
    around the keep-out         17667      1.078    1.137     0.118    clkbuf_5_31_0_core_clk (1933.7, 1874.4)
    behind the north macro row  20222      0.617    0.898     0.094    FILLER_482_1259 (985.0, 2207.5)
    behind the east macro row   19278      0.851    1.110     0.116    clkbuf_leaf_100_core_clk (2254.8, 1057.9)

    VDD                   layer      segments  mA
    north macro row       TopMetal1  30        7.198
    east macro row        TopMetal2  15        7.314
    keep-out, south edge  TopMetal1  15        1.667
    keep-out, west edge   TopMetal2  8         0.532

      13 feed points deliver 30.278 mA for a load of 30.278 mA.
      u_pad_vdd_e0: 8.273 mA, 10.341 mA at 1.25 times
      u_pad_vdd_n0: 7.881 mA, 9.851 mA at 1.25 times
      u_pad_vdd_s0: 2.424 mA, 3.031 mA at 1.25 times
      u_pad_vdd_s1: 2.755 mA, 3.444 mA at 1.25 times
      u_pad_vdd_w0: 8.944 mA, 11.180 mA at 1.25 times

The feed-point currents are the currents that leave each feed point's box in the sign-off's current file, and they add up to the rail's load, which the report requires. The current across a row's edge is summed over the solver's segments that cross it. Those currents carry no sign, so a segment that carries current back toward the pads would count too.

Current-density report, excerpt
-------------------------------

::

    VSS        kind   elements  share   use     margin  worst element
    Metal1     strap  534203    20.4 %  29.1 %  3.4     0.0719 mA on 0.44 um at (1949.34, 1871.1)
    Via1       via    6277      2.8 %   4.0 %   25.0    0.009008 mA per cut of 19 at (1890.16, 1598.94)
    TopMetal1  strap  9471      2.5 %   3.6 %   28.0    3.654 mA on 12 um at (1485.16, 2530.5)
    TopMetal2  strap  8282      2.5 %   3.6 %   28.0    3.873 mA on 12 um at (320, 1336.78)
      worst strap: Metal1, 20.4 % of DCCURRENTDENSITY
      worst via: Via1, 2.8 % of DCCURRENTDENSITY
    CURRENT DENSITY PASS: every segment and via is within the allowed density

The current-density script prints each element's share of DCCURRENTDENSITY and fails above 70 %. The README's table called its worst figure, 26.1 % on a VDD Metal1 rail, a share of the 70 % allowance. It is a share of DCCURRENTDENSITY, which is 37.3 % of the allowance, and the README now says so.

Drop maps
---------

Each tile of 10 um shows the worst terminal inside it, from dark blue at no drop to red at the rail's worst drop (1.52 mV on VDD, 1.73 mV on VSS at the workload). Macros and the keep-out are outlined, and the feed points are the black squares on the pad straps.

.. image:: drop_VDD.png
   :alt: static drop of VDD over the core

.. image:: drop_VSS.png
   :alt: static drop of VSS over the core

The drop rises toward the band between the two FFT delay lines in the southwest interior, not toward the keep-out. Around the keep-out, the worst cell on both rails is the core clock buffer ``clkbuf_5_31_0_core_clk`` at its southwest corner, whose VSS rail is also the worst Metal1 element of VSS.

Found and not checked
---------------------

- The macros ship no fast view at -40 C, so the fast Liberty model times them with their -55 C view.
- 640 drivers carry no parasitics in every corner's session: the clock tree's dummy loads and the pads' nets to their bond pads, which have no extracted wire. The sign-off's parasitics check passes on the same files.
- The Liberty models are of the functional constraints only. They were not compared with the sign-off's port timing. Their timing groups come out in a different order from one session to the next, with the same values.
- The models, netlists and abstract come from a database that is not signed off (*Run 9: second full pass*), so its setup, hold, slew and antenna misses are in them.
- The three Liberty models read back into OpenSTA, and the abstract into OpenROAD with the technology LEF (46 pins, 13,728 obstruction shapes). No placer, timer or simulator outside this flow read any view.
- No package or board check was made: pad current ratings, simultaneous switching of the 16 mA outputs and the IOVDD rail are unchecked.
