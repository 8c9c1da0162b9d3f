# ofdmrx

ofdmrx is a four-channel IEEE 802.15.4g MR-OFDM receive baseband (options 1 and 2, MCS0 to MCS6) on a standalone IHP SG13G2 die at 133 MHz. It blanks impulses from switching loads in the time domain and decodes every symbol three times, rebuilding the blanked samples from the re-encoded symbol between passes. An external RF transceiver supplies the samples, and a byte-wide host link carries decoded data out and configuration in. The chip has 12 SRAM macros, 62 pads, full scan and a memory BIST.

![placed layout](runs/layout.png)

The picture is the final database of the release run (run record runs/r15_release.rst, commit `92dbd0f`), drawn by `make picture` (scripts/layout_png.py).

## Release 1.0

Release 1.0 is commit `92dbd0f`, tagged `v1.0`. The chip is **not signed off**: one `make signoff` from a clean checkout of that commit ended in `SIGNOFF FAIL`, and so did the `signoff run signoff/ofdmrx_chip.toml --release` that followed it on the same build (run record runs/r15_release.rst). Every miss stands in signoff/pending with its figure, cause and the attempts made. Setup has had three attempts and the antenna nets two; hold, slew, capacitance and clock-pin slew have had the repairs at placement, after the tree and at global routing, but no finished repair on routed parasitics, so the release was cut before every miss had three well-founded attempts. The hand-off views of that run (`make handoff`) are what this release delivers, with the integration notes in doc/ (*Integration*). The commits after `92dbd0f` add the run's records, the regenerated open items and the documents' figures, and two changes measured only in side runs on the release build (run 16): the denser front-end fill near the keep-out and the reworked ECO script, which is not in the chain.

## Targets and results

Every figure below comes from the release run (`make signoff` on `92dbd0f`) unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, symbol end to its data packet | at most 15,900 cycles | 15,686 at ACS_UNITS 16, with the release rule's pass 3 replay | release run (sign-off goals), `92dbd0f` |
| Throughput at ACS_UNITS 64 | at most 15,900 cycles | 7,923 | `make acs`, `d206ade` |
| Bench runs on the RTL | all pass, at most twelve, within the sign-off command's 40 s guideline | 10 of 10 pass (15 of 15 items); the runs took 42 s, over the guideline (open) | release run, `92dbd0f` |
| Line and branch coverage | at least 90 % each | 98.6 % and 97.8 % | release run, `92dbd0f` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; of the survivors, `bist_req` of the BIST controller is killed only by its unit bench, and four are argued equivalent in run 12's record | release run, `92dbd0f` |
| Synthesized size | at most 1.5 times the planned cells | 76,591 logic cells, buffers and ties aside (bar 96,000) | release run, `92dbd0f` |
| Core utilization | 52 % (band of 52 ± 2 %) | 53.4 % of the 2083 um core, cells 1.542 mm² and macros 0.775 mm² at placement | release run (floorplan check), `92dbd0f` |
| Die area | at most 8,088,336 um² | 8,088,336 um² (2844 um square) | release run, `92dbd0f` |
| Setup after routing, func and mbist | met | -1.301 ns slow (TNS -372 ns, 950 endpoints), +1.855 ns typical, +3.676 ns fast (open) | release run, `92dbd0f` |
| Hold after routing | met | func and mbist +0.068 slow, +0.016 typical, -0.105 ns fast; shift -0.616 slow, -0.291 typical, -0.282 ns fast (open) | release run, `92dbd0f` |
| Recovery and removal | met | met at every corner and mode; removal at least +0.289 ns | release run, `92dbd0f` |
| Slew and capacitance | Liberty's and the SDC's limits | 20 slew and 3 capacitance pins over at slow, one macro pin over at typical and fast (open) | release run, `92dbd0f` |
| Clock-pin slew | at most 150 ps | 289.7 ps at typical, 44 pins, 23 of them in the FFT (open) | release run, `92dbd0f` |
| `core_clk` port skew in shift | the sign-off limit of 1.2 ns | 0.97 ns | release run, `92dbd0f` |
| Static IR drop per rail at the workload | at most 1.6 % (2 % at 1.25 times the power) | 0.137 % VDD, 0.162 % VSS | release run, `92dbd0f` |
| Strap and via current at 1.25 times the power | under 70 % of DCCURRENTDENSITY | worst 39.6 % of DCCURRENTDENSITY (56.6 % of the allowance), on a VSS Metal1 rail | release run, `92dbd0f` |
| Workload power | recorded | 37.28 mW, sustained decoding after the power-on BIST | release run, `92dbd0f` |
| BIST power | below the workload's | 34.21 mW | release run, `92dbd0f` |
| DRC and LVS of the final GDS | clean | LVS clean; DRC fails one Activ density window (AFil.g2) over the keep-out, which the fill after the release clears (run 16); 3 antenna nets (open) | release run, `92dbd0f`; run 16 |
| BIST and scan shift on the final netlist | pass | BIST passes (done at 236.4 us); 8 chains, 12,269 flip-flops flush | release run, `92dbd0f` |
| Four-state reset, keep-out, floorplan rules, routed layers on the final design | pass | pass | release run, `92dbd0f` |

## Status

Closed since the second full pass: the BIST draws less than the workload (design review row DR-12), recovery and removal are met, the functional hold is met at slow and typical, the `core_clk` port skew in shift is within its limit, the Metal2 and Metal3 density window over the keep-out passes, the clock-pin slew fell from 972 to 290 ps, and slew and capacitance misses from 327 and 90 pins to 20 and 3. The global-route estimate of setup came within 0.13 ns of sign-off, where the second pass was 5.5 ns apart (run 10 for the cause and the fix).

Open, each in signoff/pending:

- Setup at slow, -1.301 ns (950 endpoints, TNS -372 ns). The worst paths are the FFT's twiddle multiplication: about 30 cell levels, and after routing a launch clock 1.0 ns later than the capture clock, because clock trunk nets run round the flat survivor bank `u_surv0` (run 15). More than half of the failing endpoints are in the decoder's add-compare-select array and metric banks (-0.96 ns at worst), whose cause is not yet traced. Turning the survivor banks upright made placement and global routing worse (run 16), so the fix is still to be planned, together with a register cut in the multiplication.
- Hold in scan shift (-0.616 ns) and at fast in func (-0.105 ns), one shift output (-0.018 ns), 20 slew and 3 capacitance pins, and 44 clock pins over 150 ps, spread over the die. No repair on routed parasitics ran, since the ECO stage (`make -C flow eco`) is not yet in the chain of `make signoff`. Reworked after the release, it repairs and routes globally in minutes, but its detailed route has to redo the whole design and has not yet finished a run (run 16).
- Three antenna nets. The Activ density window over the keep-out (AFil.g2, 0.054 % short in the release run) is cleared by the denser front-end fill committed after the release: sign-off's DRC of the release stream filled again found no marker (run 16). That fill has not yet been through a whole `make signoff`.
- The bench takes 42 s against the 40 s guideline.

The chip is one flat level, so sign-off's timing is already flat, and no separate flat-timing script is needed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off. It also uses Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy and pytest.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two sides in parallel. The simulation side runs the model's tests, regenerates the bench vectors into build/ and compares them with tests/cases/, runs every unit bench, runs `signoff run signoff/ofdmrx_chip.toml --only lock,design,bench,mutants`, the workload at ACS_UNITS 16 and 64, the four-state reset check on the RTL and the current-density script's own tests. The flow side runs synthesis, floorplan and placement, the floorplan and scan check with its refusal of a damaged copy, and `signoff run --early` on the placed database. It took 20 minutes on a clean checkout of commit `e1a9f68` at 15 cores, and runs the hand-off generators' refusal tests too.

Other targets: `make vectors` regenerates tests/cases/ from model/gen_vectors.py, and `make synth`, `make floorplan` and `make place` run the flow stages in build/flow/. `make signoff` builds the chip from the committed files to GDS and then runs `signoff run signoff/ofdmrx_chip.toml` with every group, mode and corner, followed by the project's own checks on the final netlist, database and stream: scan flush through every chain, BIST, the four-state reset check, the floorplan rules, the routed layers (signal and clock wiring on Metal1 to Metal5, only bond pads above), the keep-out, the current density, and the BIST's power against the workload's from a second power analysis (`signoff/ofdmrx_chip_bist.toml`, over the power-on BIST of the same workload run). The release run of `92dbd0f` took 2.0 hours to GDS, 42 minutes for the whole sign-off run and 2 hours 54 minutes in all at 8 threads. None of it is part of `make ci`, which now also runs the BIST power comparison on its own test inputs.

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
