# ofdmrx

ofdmrx is a four-channel IEEE 802.15.4g MR-OFDM receive baseband (options 1 and 2, MCS0 to MCS6) on a standalone IHP SG13G2 die at 133 MHz. It blanks impulses from switching loads in the time domain and decodes every symbol three times, rebuilding the blanked samples from the re-encoded symbol between passes. An external RF transceiver supplies the samples, and a byte-wide host link carries decoded data out and configuration in. The chip has 12 SRAM macros, 62 pads, full scan and a memory BIST.

![placed layout](runs/layout.png)

The picture is the final database of run 18 (run record runs/r18_clock_balance.rst, commit `53a1503`), drawn by `make picture` (scripts/layout_png.py).

## Release 1.0

Release 1.0 is commit `92dbd0f`, tagged `v1.0`. The chip is **not signed off**: one `make signoff` from a clean checkout of that commit ended in `SIGNOFF FAIL`, and so did the `signoff run signoff/ofdmrx_chip.toml --release` that followed it on the same build (run record runs/r15_release.rst). Every miss of that run stood in signoff/pending with its figure, cause and the attempts made, and the list now holds the misses of run 18. At the release, setup had had three attempts and the antenna nets two; hold, slew, capacitance and clock-pin slew have had the repairs at placement, after the tree and at global routing, but no finished repair on routed parasitics, so the release was cut before every miss had three well-founded attempts. The hand-off views of that run (`make handoff`) are what this release delivers, with the integration notes in doc/ (*Integration*). The pad order, the drop maps and the integration notes' figures are those of the release run. The commits after `92dbd0f` add its records, the denser front-end fill near the keep-out, the clock trees balanced at global routing (run 18, the latest whole `make signoff`), the scan enable in the shift hold repair at global routing, a faster bench, and an ECO stage that was run in the chain once (run 19) and is not yet taken.

## Targets and results

Every figure below comes from run 18, one `make signoff` from a clean checkout of `53a1503` with an empty build folder, unless the row names another run. Run 19 put the ECO stage into the chain on the same build and was not taken (runs/r19_eco_chain.rst). The release run's figures are in runs/r15_release.rst.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, symbol end to its data packet | at most 15,900 cycles | 15,686 at ACS_UNITS 16, with the release rule's pass 3 replay | run 18 (sign-off goals), `53a1503` |
| Throughput at ACS_UNITS 64 | at most 15,900 cycles | 7,923 | `make acs`, `d206ade` |
| Bench runs on the RTL | all pass, at most twelve, within the sign-off command's 40 s guideline | 10 of 10 pass (15 of 15 items); the bench check took 44 s beside the flow in run 18 and 39 s in run 19, after the bench's waits were reworked (`926e8c6`: 37.2 to 35.8 s for the ten runs one at a time) | run 18, `53a1503`; run 19 |
| Line and branch coverage | at least 90 % each | 98.6 % and 97.8 % | run 18, `53a1503` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; of the survivors, `bist_req` of the BIST controller is killed only by its unit bench, and four are argued equivalent in run 12's record | run 18, `53a1503` |
| Synthesized size | at most 1.5 times the planned cells | 76,591 logic cells, buffers and ties aside (bar 96,000) | run 18, `53a1503` |
| Core utilization | 52 % (band of 52 ± 2 %) | 53.4 % of the 2083 um core, cells 1.542 mm² and macros 0.775 mm² at placement | run 18 (floorplan check), `53a1503` |
| Die area | at most 8,088,336 um² | 8,088,336 um² (2844 um square) | run 18, `53a1503` |
| Setup after routing, func and mbist | met | -0.902 ns slow (TNS -133.5 ns, 755 endpoints), +2.151 ns typical, +3.888 ns fast (open) | run 18, `53a1503` |
| Hold after routing | met | func and mbist +0.085 slow, +0.083 typical, -0.014 ns fast (4 endpoints); shift -0.475 slow (scan enable), +0.083 typical, -0.018 ns fast (open) | run 18, `53a1503` |
| Recovery and removal | met | met at every corner and mode; removal at least +0.357 ns | run 18, `53a1503` |
| Slew and capacitance | Liberty's and the SDC's limits | 22 slew and 5 capacitance pins over at slow, one macro pin over at typical and fast (open) | run 18, `53a1503` |
| Clock-pin slew | at most 150 ps | 295.4 ps at typical, 40 pins (open) | run 18, `53a1503` |
| `core_clk` port skew in shift | the sign-off limit of 1.2 ns | 0.77 ns | run 18, `53a1503` |
| Static IR drop per rail at the workload | at most 1.6 % (2 % at 1.25 times the power) | 0.182 % (2.18 mV), worst rail | run 18, `53a1503` |
| Workload power | recorded | 41.40 mW, sustained decoding after the power-on BIST, 26.89 mW of it in the clock network | run 18, `53a1503` |
| BIST power | below the workload's | 38.41 mW | run 18, `53a1503` |
| DRC and LVS of the final GDS | clean | DRC and LVS clean; 5 antenna nets (open) | run 18, `53a1503` |
| BIST and scan shift on the final netlist | pass | BIST passes (done at 236.4 us); 8 chains, 12,269 flip-flops flush | run 18, `53a1503` |
| Four-state reset, keep-out, floorplan rules, routed layers, current density on the final design | pass | pass | run 18, `53a1503` |

## Status

Closed since the release: the DRC is clean, with the denser fill near the keep-out in the chain. The clock trees are balanced at global routing, which took the worst setup from -1.301 to -0.902 ns and the TNS from -372 to -133.5 ns, and the functional hold at fast from -0.105 to -0.014 ns (run 18).

Open, each in signoff/pending with its attempts:

- Setup at slow, -0.902 ns. The worst paths are now logic: the butterflies that feed back through the FFT delay lines and the twiddle multiplication, each about 7.2 ns of logic at slow. At global routing the decoder's worst path read -0.58 ns against -1.08 ns overall. Five attempts are listed. What is left needs a register cut in the FFT, an RTL change of its latency.
- Hold in shift at slow, -0.475 ns on the scan enable, which the repair at global routing did not re-time. Commit `67fd184` adds it, measured in a side run of the global routing stage only (+0.345 ns on that path), not yet in a whole run. Hold at fast, -0.014 ns (func) and -0.018 ns (shift), the shift output `mbist_pass_o` (-0.240 ns), 22 slew and 5 capacitance pins, 40 clock pins over 150 ps and 5 antenna nets have no repair on routed parasitics.
- The ECO stage (run 19) met hold in func at every corner, cut the clock-pin misses to 13, the slew and capacitance misses to 7 and 4 and the antenna nets to 3, but was not taken. Its database lost the wires' patches to a late extraction (15,981 minimum-area markers, 6 M2.b), its setup repair put 31 rebuffer cells in a row on one FFT path (-3.425 ns), and it left out the scan enable. Branch `eco2` carries the three fixes, not yet run through routing and sign-off.
- Workload power rose from 37.28 to 41.40 mW with the 381 balance buffers. The BIST still draws less (38.41 mW).

The chip is one flat level, so sign-off's timing is already flat, and no separate flat-timing script is needed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off. It also uses Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy and pytest.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two sides in parallel. The simulation side runs the model's tests, regenerates the bench vectors into build/ and compares them with tests/cases/, runs every unit bench, runs `signoff run signoff/ofdmrx_chip.toml --only lock,design,bench,mutants`, the workload at ACS_UNITS 16 and 64, the four-state reset check on the RTL and the current-density script's own tests. The flow side runs synthesis, floorplan and placement, the floorplan and scan check with its refusal of a damaged copy, and `signoff run --early` on the placed database. It took 24 minutes on a clean checkout of commit `926e8c6` at 15 cores, beside a sign-off run, and runs the hand-off generators' refusal tests too.

Other targets: `make vectors` regenerates tests/cases/ from model/gen_vectors.py, and `make synth`, `make floorplan` and `make place` run the flow stages in build/flow/. `make signoff` builds the chip from the committed files to GDS and then runs `signoff run signoff/ofdmrx_chip.toml` with every group, mode and corner, followed by the project's own checks on the final netlist, database and stream: scan flush through every chain, BIST, the four-state reset check, the floorplan rules, the routed layers (signal and clock wiring on Metal1 to Metal5, only bond pads above), the keep-out, the current density, and the BIST's power against the workload's from a second power analysis (`signoff/ofdmrx_chip_bist.toml`, over the power-on BIST of the same workload run). Run 18 took 2.0 hours to GDS, 33 minutes for the whole sign-off run and about 2 hours 55 minutes in all at 8 threads. None of it is part of `make ci`, which now also runs the BIST power comparison on its own test inputs.

`make handoff` writes the views for chip integration from a finished build and its whole sign-off run to build/handoff: the stream, a LEF abstract with the bond pads as pins, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins, SPEF per corner, the constraints of each mode, the pad order, and the peak-load IR and current-density reports with a drop map per rail. It takes about 3 minutes at 3 threads, and `make handoff-test`, part of `make ci`, shows each of its generators refusing a bad input. The integration notes in doc/ (*Integration*) describe the die for the team that packages it, and `make handoff-docs` copies the pad order and drop maps into doc/ and runs/.

The RTL is frozen at commit `57f2ea2` (see the specification's section on RTL freeze). Since then, an RTL change needs a reason from a report, a review row or a failing test.

build/ should be a link to a folder outside the checkout, so that a clean checkout starts with no results.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench, and the cell models that Verilator needs outside signoff |
| model/ | the bit-exact reference model and the vector generator |
| tests/ | bench vectors (cases/), unit benches, the ACS_UNITS test and the project's own checks |
| flow/ | constraints by mode and the flow scripts |
| scripts/ | floorplan and scan check, current density, layout picture |
| handoff/ | the hand-off views' scripts and their Makefile |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes and pad order |
| runs/ | run table, run records, the layout picture and the drop maps |
