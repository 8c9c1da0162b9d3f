# ofdmrx

ofdmrx is a four-channel IEEE 802.15.4g MR-OFDM receive baseband (options 1 and 2, MCS0 to MCS6) on a standalone IHP SG13G2 die at 133 MHz. It blanks impulses from switching loads in the time domain and decodes every symbol three times, rebuilding the blanked samples from the re-encoded symbol between passes. An external RF transceiver supplies the samples, and a byte-wide host link carries decoded data out and configuration in. The chip has 12 SRAM macros, 62 pads, full scan and a memory BIST.

![placed layout](runs/layout.png)

The picture is the final database of run 23 (run record runs/r23_eco_opens.rst, commit `1ac03ff`), drawn by `make picture` (scripts/layout_png.py).

## Release 1.0

Release 1.0 is commit `92dbd0f`, tagged `v1.0`. The chip is **not signed off**: one `make signoff` from a clean checkout of that commit ended in `SIGNOFF FAIL`, and so did the `signoff run signoff/ofdmrx_chip.toml --release` that followed it on the same build (run record runs/r15_release.rst). Every miss of that run stood in signoff/pending with its figure, cause and the attempts made, and the list now holds the misses of run 23. At the release, setup had had three attempts and the antenna nets two; hold, slew, capacitance and clock-pin slew have had the repairs at placement, after the tree and at global routing, but no finished repair on routed parasitics, so the release was cut before every miss had three well-founded attempts. The hand-off views of that run (`make handoff`) are what this release delivers, with the integration notes in doc/ (*Integration*). The pad order, the drop maps and the integration notes' figures are those of the release run; run 21's `make handoff` gave the same pad order. The commits after `92dbd0f` add its records, the denser front-end fill near the keep-out, the clock trees balanced at global routing (run 18), the scan enable in the shift hold repair at global routing, a faster bench, an ECO stage that was run in the chain once (run 19) and is not taken, the twiddle multipliers' register cut with margins and clock-pin buffers at global routing (run 21, the latest whole `make signoff`), the ECO stage in the chain of `make signoff` with a denser fill near the keep-out (`bcd411f`; run 22 ran it and run 23 finished it), a keep-out check that reads the wells and implants (`983e0d0`), rows that keep the cells' wells out of the keep-out (`c264bf2`), route guides for the ECO stage's new nets (`5d028fe`), and an ECO stage that removes delay lines of packed buffers from the paths that fail setup and changes the drivers of extracted nets over a slew or capacitance limit (`9d93e68`, `5f7b4fd`; run 24).

## Targets and results

Every figure below comes from run 23 unless the row names another run. Run 23 is `make signoff NUM_CORES=8` in the clean clone and build folder of run 22 (commit `bcd411f`, an empty build folder at its start), moved to `1ac03ff`, whose later commits change records only. The stages to routing were kept from run 22 by the hashes of their inputs, and the ECO stage, the stream, one whole sign-off run and the own checks ran again (runs/r23_eco_opens.rst). Run 24 (runs/r24_delay_lines.rst), the first whole `make signoff` after them, had reached its ECO stage's route session when this was written; its figures are not in the table. The commits after `1ac03ff` change the flow and checks in four places, none of them yet in a finished run: the keep-out check reads the wells and implants (`983e0d0`), the rows end short of the keep-out by the cells' well (`c264bf2`), the ECO stage gives its new nets route guides (`5d028fe`), and it removes delay lines from the paths that fail setup and changes the drivers of extracted nets over a slew or capacitance limit (`9d93e68`, `5f7b4fd`). Run 21's figures are in runs/r21_multiplier_cut.rst and the release run's in runs/r15_release.rst.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, symbol end to its data packet | at most 15,900 cycles | 15,686 at ACS_UNITS 16, with the release rule's pass 3 replay | run 23 (sign-off goals), `1ac03ff` |
| Throughput at ACS_UNITS 64 | at most 15,900 cycles | 7,923 | `make acs` on `35b082b` |
| Bench runs on the RTL | all pass, at most twelve, within the sign-off command's 40 s guideline | 10 of 10 pass (15 of 15 items); the runs took 163 s in all in run 23, beside side runs of the flow, and 56.6 s in run 21 beside the flow (52 s in `make ci-sim`), over the guideline (open, below) | run 23 and run 21, `1ac03ff` and `35b082b` |
| Line and branch coverage | at least 90 % each | 98.6 % and 97.8 % | run 23, `1ac03ff` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; of the survivors, `bist_req` of the BIST controller is killed only by its unit bench, and four are argued equivalent in run 12's record | run 23, `1ac03ff` |
| Synthesized size | at most 1.5 times the planned cells | 79,867 logic cells, buffers and ties aside (bar 96,000), 12,409 registers | run 23, `1ac03ff` |
| Core utilization | 52 % (band of 52 ± 2 %) | 53.79 % of the 2083 um core, cells 1.558 mm² and macros 0.775 mm² at placement; 53.74 % with the rows of `c264bf2` (side run, runs/r23_eco_opens.rst) | run 21 (floorplan check; run 23 kept run 22's placement, the same inputs), `35b082b` |
| Die area | at most 8,088,336 um² | 8,088,336 um² (2844 um square) | run 23, `1ac03ff` |
| Setup after routing, func and mbist | met | -0.315 ns slow (TNS -8.59 ns, 83 endpoints), +2.583 ns typical, +4.226 ns fast (open); shift outputs -0.085 ns slow (open) | run 23, `1ac03ff` |
| Hold after routing | met | met at every corner and mode: func and mbist +0.170 slow, +0.122 typical, +0.035 ns fast; shift +0.080 slow, +0.078 typical, +0.035 ns fast (13 unrouted nets carry no wire load, below) | run 23, `1ac03ff` |
| Recovery and removal | met | met at every corner and mode; removal at least +0.434 ns (shift, slow), recovery at least +1.597 ns | run 23, `1ac03ff` |
| Slew and capacitance | Liberty's and the SDC's limits | 2 slew pins and 1 capacitance pin over at slow in each mode, none at typical and fast (open) | run 23, `1ac03ff` |
| Clock-pin slew | at most 150 ps | 124.19 ps at typical | run 23, `1ac03ff` |
| `core_clk` port skew in shift | the sign-off limit of 1.2 ns | 0.819 ns | run 23, `1ac03ff` |
| Static IR drop per rail at the workload | at most 1.6 % (2 % at 1.25 times the power) | 0.174 % (2.09 mV), worst rail (VSS) | run 23, `1ac03ff` |
| Workload power | recorded | 42.79 mW, sustained decoding after the power-on BIST, 28.29 mW of it in the clock network | run 23, `1ac03ff` |
| BIST power | below the workload's | 39.99 mW (clocks 25.05, macros 9.07) against 42.79 mW | run 23 (`make signoff`'s BIST power run), `1ac03ff` |
| DRC and LVS of the final GDS | clean | DRC clean; LVS 13 opens, the ECO stage's unrouted nets (open); no antenna net | run 23, `1ac03ff` |
| BIST and scan shift on the final netlist | pass | BIST passes (done at 235.8 us); 8 chains, 12,409 flip-flops flush | run 23, `1ac03ff` |
| Four-state reset, keep-out, floorplan rules, routed layers, current density on the final design | pass | pass in run 23's own checks (floorplan rules on run 22's placement, 53.79 %); the keep-out check of `983e0d0`, which also reads the wells, fails run 23's stream on 41 NWell slivers (open) | run 23, `1ac03ff` |

## Status

Closed in run 23 (runs/r23_eco_opens.rst): the antenna nets (none left after the ECO stage's antenna rounds), the M3Fil.h density window over the keep-out (DRC clean with the denser fill near it), the capacitance pins at typical and fast, and the shift output `mbist_pass_o`. The ECO stage on extracted parasitics took setup at slow from -1.228 to -0.315 ns and the TNS from -42.05 to -8.59 ns. Earlier runs closed hold, clock-pin slew and slew at typical and fast (run 21, runs/r21_multiplier_cut.rst).

Open, each in signoff/pending with its attempts:

- Opens: 13 nets that the ECO stage's repair made (7 fanout buffers, one wire buffer and 5 hold buffers of its 60 new cells) got no route guide and no wire, so the routing check, LVS and the extraction fail on them. The repair ran in a session before the global router's incremental mode started. Commit `5d028fe` runs that mode through the repair, which gave every new net a guide on run 23's databases, and stops the route session if a net has neither wires nor a guide; a trial of its route session routed every net to no violation, but its antenna rounds, stream and sign-off have not run.
- Setup at slow, -0.315 ns (83 endpoints): the FFT's `u_delay3` ring read select, `u_stage4` and `u_multiply2`, then the BIST report's data select (-0.231 ns) and the equalizer's output FIFO (about -0.09 ns). The worst of these paths ran through delay lines, runs of 16 to 50 single-fanout rebuffer cells within a few microns from the setup repairs of the clock-tree and global-route stages (38 of them, about 4 ns at slow, on the `u_delay3` path, with 5 ns of hold slack through them). The ECO stage of `9d93e68` removes them before its repair; on run 23's databases its own estimate went from -0.19 to -0.13 ns, and in run 24 from -1.11 to -0.15 ns, with the FFT's `u_stage4` adder and the equalizer's output FIFO left (runs/r24_delay_lines.rst). The repairs that make the lines are not changed yet. The shift output `mbist_done_o` misses by 0.085 ns.
- 2 slew pins and 1 capacitance pin at slow, which the ECO stage's design-rule repair read and made no move on; it judges each net by its placement estimate, the likely reason. The ECO stage of `9d93e68` sizes up or buffers the driver of each extracted net still over a limit, which left none over off the pads on run 23's databases and in run 24's functional session; no sign-off has run on it yet.
- The keep-out: the stream has 41 slivers of NWell, 0.12 um wide, inside the keep-out's west edge, from cells at the rows' ends, whose well reaches 0.24 um beyond them. The keep-out check of `983e0d0` reads the well layers and fails run 23's stream (run by hand; the run's own check, of `1ac03ff`, passed it). Commit `c264bf2` ends the rows short of the keep-out by the well's reach and has the floorplan check refuse a well in it; it has been run to global routing only.
- The bench's runs took 163 s in run 23 beside side runs of the flow, and 56.6 s beside the flow in run 21, against the command's 40 s guideline.
- Workload power is 42.79 mW with the balance and clock-pin buffers. The BIST draws less (see the table).

The chip is one flat level, so sign-off's timing is already flat, and no separate flat-timing script is needed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off. It also uses Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy and pytest.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs two sides in parallel. The simulation side runs the model's tests, regenerates the bench vectors into build/ and compares them with tests/cases/, runs every unit bench, runs `signoff run signoff/ofdmrx_chip.toml --only lock,design,bench,mutants`, the workload at ACS_UNITS 16 and 64, the four-state reset check on the RTL and the current-density script's own tests. The flow side runs synthesis, floorplan and placement, the floorplan and scan check with its refusal of a damaged copy, and `signoff run --early` on the placed database. It took 62 minutes on a clean checkout of commit `5d028fe` with an empty home folder, beside a sign-off run and side runs of the flow, and runs the hand-off generators' refusal tests too.

Other targets: `make vectors` regenerates tests/cases/ from model/gen_vectors.py, and `make synth`, `make floorplan` and `make place` run the flow stages in build/flow/. `make signoff` builds the chip from the committed files to GDS and then runs `signoff run signoff/ofdmrx_chip.toml` with every group, mode and corner, followed by the project's own checks on the final netlist, database and stream: scan flush through every chain, BIST, the four-state reset check, the floorplan rules, the routed layers (signal and clock wiring on Metal1 to Metal5, only bond pads above), the keep-out, the current density, and the BIST's power against the workload's from a second power analysis (`signoff/ofdmrx_chip_bist.toml`, over the power-on BIST of the same workload run). Run 21 took 2 hours 21 minutes to GDS, 55 minutes for the whole sign-off run and 3 hours 16 minutes to its verdict at 8 threads, before the own checks and the hand-off views. With the ECO stage the chain is longer: in run 22 the route stage ended 3 hours 42 minutes after the start, beside a CI run; in run 23 the ECO stage took 1 hour 42 minutes, the finishing stage and the stream 24 minutes, and the whole sign-off run 1 hour 55 minutes beside side runs of the flow, so a whole `make signoff` at 8 threads now takes about 6 to 7 hours. None of it is part of `make ci`, which now also runs the BIST power comparison on its own test inputs.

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
