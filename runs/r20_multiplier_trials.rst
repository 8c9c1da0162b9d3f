Run 20: FFT multiplier trials at placement
==========================================

Run 18 missed setup at slow by 0.902 ns. Its worst paths were logic: the twiddle multiplication from ``u_fft/u_twiddle1`` into the low-byte partial products of ``u_fft/u_multiply1`` (about 30 cell levels, 7.2 ns at slow) and the FFT delay lines' feedback through the ring's read multiplexer into the butterflies (``u_delay5/g_ring.pointer[1]`` to ``g_entry[0].value_re[19]``). This run tried register cuts in the RTL of the FFT and judged each one at placement, with the flow of commit ``b518937`` (synthesis, floorplan and placement with its repair, 4 threads each, side by side). One whole ``make signoff`` on the first cut was stopped in the tree stage once its placement had been read.

Trials
------

Each trial is bit for bit the same FFT: the fft128 unit bench (every output against the model), its numpy check and its four-state run passed on each. "Flow" is the placement repair's last line (placement parasitics, before detailed placement). "Placed" is a timing report on the placed database (``3_place.odb``, placement parasitics, ideal clocks), read in a separate OpenROAD session; its worst endpoint groups are named. Utilization is the project's floorplan check on the same database (band 52 ± 2 %).

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 20 14

   * - Trial
     - Change
     - Flow WNS, TNS (ns), endpoints
     - Placed: worst groups (ns)
     - Utilization
   * - sources of ``b518937``
     - none
     - -0.692, -48.5, 137
     - ``u_multiply1`` low-byte products -0.369, ``u_eq/out_fifo`` -0.323, ``u_multiply2/ii_high`` -0.204
     - 53.40 %
   * - whole run, stopped (commit ``96fe2fd``, not landed)
     - three-stage multiplier (nibble products, byte products, sum), FFT latency 139 instead of 137, delay lines read one advance ahead
     - -0.984, -97.8, 129
     - not read (worst in the flow: ``u_eq/out_fifo``)
     - 55.40 %
   * - c
     - every twiddle byte by nibbles, two stages, delay lines read ahead
     - -0.616, -2.4, 6
     - ``u_multiply1/out_im`` (the sum) -0.690, ``u_vit/save_pending`` -0.384
     - 54.73 %
   * - d
     - delay lines read ahead only
     - -1.326, -25.1, 87
     - ``u_multiply1`` low-byte products -0.999 to -0.655
     - 53.49 %
   * - e
     - as d, and the equalizer's point scale by shifts and adds
     - -1.248, -36.2, 157
     - ``u_multiply1/ri_low`` -0.940, ``u_reenc/full`` -0.821
     - 53.49 %
   * - f
     - low twiddle bytes by nibbles, two stages, delay lines read ahead
     - -0.616, -8.5, 69
     - ``u_multiply2/out_im`` -0.431, ``u_eq/p3_81`` -0.300, ``u_eq/out_fifo`` -0.183
     - 54.22 %
   * - g (taken)
     - low twiddle bytes by nibbles, two stages
     - -0.294, -8.2, 63
     - ``u_stage6/out_re`` -0.087, ``u_multiply2/high_product`` -0.056, ``u_delay3`` -0.034
     - 53.79 %

Trial g is taken (commit ``35b082b``). Each product's first stage holds the high-byte product and the two products of the low byte's nibbles, and the second stage sums the twelve terms of each output with the rounding constant. The FFT's latency is unchanged, so the pass schedule, the cycle budget and the bench's expectations are unchanged. The trials that also read the delay lines one advance ahead, or split the high bytes as well, were worse at placement or left the floorplan check's band, and the three-stage version did both. Splitting every byte adds sixteen registers of ``IN_WIDTH`` + 5 bits to each multiplier, and the sum of sixteen terms became the worst path of c.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Logic cells (buffers aside)
     - Logic area (um\ :sup:`2`)
     - Registers
   * - sources of ``b518937``
     - 76,615
     - 1,200,915
     - 12,269
   * - c
     - 82,011
     - 1,271,097
     - 12,705
   * - d
     - 77,099
     - 1,212,618
     - 12,425
   * - f
     - 79,991
     - 1,244,642
     - 12,565
   * - g
     - 79,903
     - 1,236,377
     - 12,409

A timing report on the synthesized netlists at typical, without wires, showed how the depth of the rest of the design follows the deepest logic. Before the change the equalizer's ``u_eq/p3_81`` had -0.073 ns at typical and ``u_fft/u_stage4`` +0.564 ns; with the delay lines read ahead (d), and no change to the equalizer, ``u_eq/p3_81`` had +0.232 ns, and with every byte split (c) +0.754 ns.

ABC's delay target
------------------

Synthesis gives ABC a target of 3700 ps at typical. The same synthesis with 3200 ps gave the same netlist, 165,848 cells of 3,708,621 um\ :sup:`2` in both, and on a small test design (a 16 × 9 multiplier and a 32-bit adder between registers) every target from 500 to 3700 ps gave one netlist, while 100,000 ps gave a smaller and slower one. The target lies below the deepest path that ABC can reach, and then has no effect of its own. The comment in ``flow/synth.tcl`` that said otherwise is corrected.

Not checked
-----------

The trials were compared at placement only; the clock tree, global routing and extraction were not run on any of them. The placed timing reports of trials d to g were read with the same script, which is not part of the repository. Placement is repeatable at a fixed thread count, but small changes to the netlist move cells, so differences of about 0.1 ns between trials are within that spread. The bench, the coverage and the mutants ran on trial g in ``make ci-sim``; the other trials had the fft128 unit bench only.
