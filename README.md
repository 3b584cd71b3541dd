# Cataract-SCC

Cataract-SCC is the palette and string-match screen-content coder of the wireless-display SoC, one per display head. It takes 8x8 blocks of 30-bit RGB pixels on a 120-bit AXI4-Stream input, codes each block either with a palette of up to eight colors (three clustering passes, escapes, a 32-color predictor, run and copy-above index coding) or as literals and string matches against the last 4,096 reconstructed pixels, and sends a 64-bit AXI4-Stream bitstream. Configuration is 32-bit AXI4-Lite. The block is built flat in ASAP7 at 891 MHz with 13 SRAM macros and codes one block every 96 cycles at four clustering lanes, the 594 Mpixel/s of 3840x2160 at 60 Hz.

![Layout](doc/layout.png)

## Status

Release 1.0 is commit b23050f. `make signoff` ran on a clean checkout of it, with an empty build folder and eight threads, and rebuilt both revisions from the RTL to the GDS: it exited with 0 after 63 minutes, the whole sign-offs of A0 and B0 both ended in SIGNOFF PASS (28 and 29 checks, the record matched), and the layout checks, the scan shift through all 16 chains and the four-state reset check passed (`runs/release-1.0.rst`). Both revisions meet every target of the requirements on a die of 186.246 x 298.080 um (55,516 um2 against the limit of 58,200, height to width 1.6005, 52.8% routed), and every testbench run keeps each block inside 96 cycles, the constructed worst case included.

The picture above shows the units by colour (palette blue, mode decision orange, packer purple, matcher insert red, compare dark green, parse light green, lookup salmon, hashing violet), the macros in white with their pin edge in red, and the pins in yellow.

Since the sign-off of the previous layout, a frame that loads the block buffer late made the packer overrun the interval (98 cycles), so the packer now keeps four rows in flight (design review D-10, `runs/packer-queue.rst`), and the outline was frozen again for the larger netlist. The testbench now shows every outcome of the interface's table of requests that meet, and five of the eight mutants that survived are now caught.

Closed: the specification and reference model, the full RTL at LANES = 4, the testbench (twelve runs, all passing), constraints for both modes, the flow from synthesis to GDS, the B0 ECO, both sign-offs, the hand-off views with timing and drop summaries (`make handoff`, tables in the integration notes), and the project's own checks. CI passed all eight steps from a fresh clone of commit 9d6615a in 15.6 minutes (`runs/ci.rst`).

Open, with nothing in `signoff/pending`:
- Design review D-9: with the input always valid, the matcher's inserts end by cycle 93 + R, where R (the cycles that the write-back loses to compare beats) is not bounded by a budget. The constructed worst case ends them in cycle 94, the last that keeps a 96-cycle interval, and after an input stall the same content ended them 8 cycles after the palette unit.
- Three mutants survive the testbench, which passes the mutants check's bars (29 of 30, 18 of 20 in control logic): two are equivalent and one changes only a setup cycle of the parse that no run measures (`runs/matcher-schedule.rst`).
- The packer's bound of cycle 93 comes from a search over the block buffer grant patterns seen in the testbench, not from a closed proof, and leaves one cycle. An assertion in every run checks it.
- The SRAMs have typical-only timing and power views, so every slack, power and drop figure is an estimate.

## Targets and results

Figures come from the whole sign-off runs of A0 and B0 in the working copy of commit c61a692, whose layouts the release run of commit b23050f rebuilt (the same final DEF, byte for byte) and signed off with the same figures (`runs/packer-queue.rst`, `runs/release-1.0.rst`), and from the project's checks on the same layouts.

| target | limit | A0 | B0 | source |
|---|---|---|---|---|
| core clock | 891 MHz (1.1223 ns), setup at SS with 5% OCV and 34 ps uncertainty | +35.3 ps (func) | +35.3 ps | sign-off slack |
| AXI4-Lite clock | 445.5 MHz (2.2446 ns), synchronous | timed with core_clk, no failing path | same | sign-off slack, sdc |
| hold | >= 0 at SS and FF, 5 ps uncertainty (A0), 10 ps (B0) | +8.2 ps at FF, +19.9 ps at SS | +3.2 ps at FF with 10 ps | sign-off slack |
| signal transition | 150 ps (A0), 110 ps (B0) | 107.1 ps at SS | 107.1 ps at SS | sign-off electrical |
| clock transition | 80 ps at every pin of the trees | 68.8 ps (SS, func; SS, TT and FF read in both modes) | 68.8 ps | `make layout-checks`, B0 clock checks |
| pixel input budget | 450 ps in and out | constrained and met | same | sign-off sdc, constrained, slack |
| bitstream budget | 560 ps in and out | constrained and met | same | sign-off sdc, constrained, slack |
| AXI4-Lite budget | 1.0 ns each way | constrained and met | same | sign-off sdc, constrained, slack |
| port-register skew | the sign-off's bar | 7.4 ps in func, 11.7 ps in shift | same | sign-off clocks |
| skew between the clocks | 30 ps at the crossing registers | 18.8 ps (SS, func) | 18.8 ps | `make layout-checks`, B0 clock checks |
| outline | 1.6:1 and 53% routed | die 186.246 x 298.080 um (1.6005), 52.8% | same | outline check |
| die area | at most 58,200 um2 | 55,516 um2 | same | sign-off goals |
| pins | both AXI4-Stream interfaces south in the neighbor's order; AXI4-Lite, clocks, resets west; none north or east | as required | unchanged | floorplan check, B0 frozen pins |
| routing layers | signals on M1 to M7 | M2 to M7 | same | sign-off routing |
| SLVT share | at most 35% of cells | 9.5% of the logic cells | 2 buffers added | `make layout-checks` |
| static IR drop | 2% per rail, with the macro powers of the requirements | VDD 1.80%, VSS 1.10% (e) | VDD 1.80%, VSS 1.10% (e) | sign-off ir |
| throughput | block_interval_cycles x lanes <= 384 | 88 x 4 = 352 (workload), 96 x 4 = 384 (constructed worst case) | same RTL | testbench runs workload and predictor |
| modes | functional, and scan shift at 100 MHz | both signed off | both | sign-off slack |
| scan | full scan, clock gates on pipeline enables | 16 chains, 19,228 flops shifted | unchanged | `make scan-shift` |
| memories | 13 SRAM macros | 13 | 13 | sign-off macros |
| size | about 50,000 placed cells (planned) | corrected, see below: 91,492 synthesized cells, 120,709 placed instances with taps and repair buffers | 120,711 | sign-off size |
| DRC, LVS | no class beyond a stock block's | passed (DRC on 114 of 570 windows) | passed | sign-off drc, lvs |
| ECO size | at most 3% of instances touched, moves up to 5 um | | 2 added (0.002%), none moved | ECO log, B0 frozen |
| ECO setup | non-negative | | +35.3 ps | B0 sign-off slack |
| hold buffers | under 10% of standard-cell area after the ECO | | 2.09% | ECO log |
| frozen objects | flops, macros, pins and clock tree | | unchanged | B0 sign-off frozen |

The planned size of about 50,000 cells was an estimate. Synthesis at four lanes gave about 97,000 cells: the string matcher alone holds about 41,000, the registers of the pipeline stages and tables dominate everywhere, and about 19,000 cells are inverters behind the QN-only flip-flops. Three lanes would save only 3.4% and drop the product to 45 Hz, so LANES stays at 4 and the planned size was corrected instead of cutting function (`runs/lanes.rst`). Since then the matcher's schedule took the netlist to 90,594 cells and the packer's row queue to 91,492. Figures marked (e) rest on the typical-only SRAM views and are estimates.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `cataract` is the top |
| `macros/` | simulation models of the memory macros and of the clock-gate cell |
| `model/` | reference model, bitstream decoder and test-case generator |
| `tb/` | top-level testbench, the four-state reset check and the scan-shift testbench |
| `tests/cases/` | test inputs written by the project (generated by `model/gen_cases.py`) |
| `constraints/` | SDC for the modes func and shift, and B0's in `constraints/b0/` |
| `flow/` | flow settings by stage and the floorplan, macro, pin, power-grid, scan, clock-tree, repair and view scripts |
| `eco/` | the B0 ECO script and its make rules |
| `checks/` | the project's checks on the final layout, with their limits in `checks/targets.tcl` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |
| `signoff/` | sign-off configuration, the locked limits, and `pending` |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Verilator, Python 3 and the tools listed in `tools/README.rst`. `build/` holds every result and is not committed.

| command | result |
|---|---|
| `make ci` | the test command: cases, testbench under sign-off, synthesis to placement, placed-design checks, equivalence, early sign-off, floorplan and reset checks |
| `make synth floorplan place` | netlist and placed database under `build/cataract/` |
| `make cts route final` | clock tree, routing, GDS and DEF |
| `make signoff` | full rebuild to the GDS, `signoff run signoff/cataract.toml`, then the layout checks, the scan-shift simulation and the four-state reset check; fails unless the sign-off ends in SIGNOFF PASS and every check passes |
| `make layout-checks` | clock-pin slew, SLVT share, outline, skew between the clocks and projected B0 change on the final layout (needs the sign-off run's parasitics) |
| `make b0` | the B0 ECO (`eco/b0.tcl`) on the routed A0 database, with its DEF, netlist, SPEF and GDS under `build/b0/` |
| `make handoff` | hand-off views of A0 and B0 under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF (from constraints without the ports' driving cells), netlist, SPEF, the flat constraints of both modes, and each revision's timing and drop summaries from its sign-off run |
| `make scan-shift` | traces the chains in the final layout and shifts a pattern through all of them in the final netlist |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
