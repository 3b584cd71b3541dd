# Cataract-SCC

Cataract-SCC is the palette and string-match screen-content coder of the wireless-display SoC, one per display head. It takes 8x8 blocks of 30-bit RGB pixels on a 120-bit AXI4-Stream input, codes each block either with a palette of up to eight colors (three clustering passes, escapes, a 32-color predictor, run and copy-above index coding) or as literals and string matches against the last 4,096 reconstructed pixels, and sends a 64-bit AXI4-Stream bitstream. Configuration is 32-bit AXI4-Lite. The block is built flat in ASAP7 at 891 MHz with 13 SRAM macros and codes one block every 96 cycles at four clustering lanes, the 594 Mpixel/s of 3840x2160 at 60 Hz.

![Layout](doc/layout.png)

## Status

Release 1.1 is commit b3e8065: the RTL now bounds every block inside the 96-cycle interval by construction (issue 13). `make signoff` ran on a clean checkout of it, with an empty build folder and eight threads, and rebuilt both revisions from the RTL to the GDS, and exited with 0 after 2 hours 32 minutes. The whole sign-offs of A0 and B0 both ended in SIGNOFF PASS (28 and 29 checks, the record matched), and the layout checks, the scan shift through all 16 chains and the four-state reset check passed (`runs/release-1.1.rst`). The figures below come from the whole sign-off runs of A0 and B0 in the working copies of commit db45609 (A0) and commit b7f0ab4 (B0, with the VDD feed column that its configuration lacked), on the layout of the RTL, constraints and flow of commit 2e7f84e (`runs/schedule-1.1.rst`); the release run rebuilt the same final DEF, byte for byte, and gave the same figures. The project's checks ran on the same layouts. Release 1.0 is commit b23050f (`runs/release-1.0.rst`).

In release 1.0 the interval held on every testbench run, but the ends of the inserts and of the packer rested on content and on the block buffer grant patterns seen (design review D-9 and D-10), and a frame built for it reached 97 cycles. In 1.1 the reconstruction and the packer take their rows from stage copies of the source block and read no memory, the block buffer serves the palette unit, the matcher and the input in a fixed order, the pipeline advances only once the palette unit has read the next block's seeds, and a history row is written into all four banks in one cycle that no compare beat can take. The specification's interval section derives every end as a sum of fixed terms (palette unit 87, parse 92, write-back 56, inserts 86, matcher fetch 74, packer 76), and an assertion in every testbench run checks each. The constructed worst case now gives 90 cycles, and after an input pause a block costs at most its lateness plus 21 cycles of seed reads. The coded bitstream did not change. The copies took synthesis from 91,492 to 95,754 cells, so the outline was frozen again at 53% on a die of 190.080 x 304.020 um (57,788 um2 against 58,200).

The picture above shows the units by colour (palette blue, mode decision orange, packer purple, index map brown, input teal, configuration yellow, matcher insert red, compare dark green, parse light green, lookup salmon, fetch and hashing violet, the rest grey, among it the stage copies of the source block and the clock tree), the macros in white with their pin edge in red, and the pins in yellow. It was drawn from the final layout of the same run.

Closed: the specification and reference model, the full RTL at LANES = 4, the testbench (twelve runs, all passing), constraints for both modes, the flow from synthesis to GDS, the B0 ECO, both whole sign-offs (SIGNOFF PASS), the hand-off views with timing and drop summaries (`make handoff`, tables in the integration notes), and the project's own checks. Design review D-9 and D-10 are closed by the new schedule. CI passed all eight steps from a fresh clone of commit b3e8065 (`runs/ci.rst`).

Open, with nothing in `signoff/pending`:
- CI took 29.7 minutes on commit b3e8065, over the 20 that it aims at (inside its 180). It ran beside the release's `make signoff`, and no run alone was made, so the share of the load and of the 5% larger netlist is not measured.
- The parse's assertion (cycle 92) was not seen to fire on the schedule of release 1.0, whose parse ended by cycle 88 in every run: its bound is reached only through the four history row writes of the new schedule. It fired on a copy of the new RTL with the bound lowered to 87. The assertions on the inserts, write-back, source rows, packer and palette unit fired on release 1.0.
- Four mutants survive the testbench, which passes the mutants check's bars (28 of 30, 18 of 20 in control logic). Three are equivalent by a reading of the RTL, and the fourth (109, the inserts' done term) no longer decides an advance while stage 1 holds a block; no run shows it at a frame's drain (`runs/schedule-1.1.rst`).
- The skew between the clocks at the crossing registers passes with 0.1 ps to spare (29.9 ps against 30 in shift mode, 26.5 ps in func; 18.8 ps in release 1.0). The delay chain at the cfg_clk port is sized from placement estimates, and after routing the cfg_clk registers are clocked 28.6 ps after the core_clk ones at SS.
- The sign-off's RTL-to-netlist check rests 5 of its 67,288 compare points (bits of the mode decision's escape count) on 20,000 random cycles instead of a proof.
- The SRAMs have typical-only timing and power views, so every slack, power and drop figure is an estimate.

## Targets and results

| target | limit | A0 | B0 | source |
|---|---|---|---|---|
| core clock | 891 MHz (1.1223 ns), setup at SS with 5% OCV and 34 ps uncertainty | +30.3 ps (func) | +30.3 ps | sign-off slack |
| AXI4-Lite clock | 445.5 MHz (2.2446 ns), synchronous | timed with core_clk, no failing path | same | sign-off slack, sdc |
| hold | >= 0 at SS and FF, 5 ps uncertainty (A0), 10 ps (B0) | +9.3 ps at FF, +15.9 ps at SS | +4.3 ps at FF with 10 ps | sign-off slack |
| signal transition | 150 ps (A0), 110 ps (B0) | 108.2 ps at SS | 103.8 ps at SS | sign-off electrical |
| clock transition | 80 ps at every pin of the trees | 69.9 ps (SS, func; SS, TT and FF read in both modes) | 69.9 ps | `make layout-checks`, B0 clock checks |
| pixel input budget | 450 ps in and out | constrained and met | same | sign-off sdc, constrained, slack |
| bitstream budget | 560 ps in and out | constrained and met | same | sign-off sdc, constrained, slack |
| AXI4-Lite budget | 1.0 ns each way | constrained and met | same | sign-off sdc, constrained, slack |
| port-register skew | the sign-off's bar | 6.5 ps in func, 11.5 ps in shift | same | sign-off clocks |
| skew between the clocks | 30 ps at the crossing registers | 29.9 ps (SS, shift) | 29.9 ps | `make layout-checks`, B0 clock checks |
| outline | 1.6:1 and 53% routed | die 190.080 x 304.020 um (1.5994), 53.1% | same | outline check |
| die area | at most 58,200 um2 | 57,788 um2 | same | sign-off goals |
| pins | both AXI4-Stream interfaces south in the neighbor's order; AXI4-Lite, clocks, resets west; none north or east | as required | unchanged | floorplan check, B0 frozen pins |
| routing layers | signals on M1 to M7 | M2 to M7 | same | sign-off routing |
| SLVT share | at most 35% of cells | 4.3% of the logic cells | A0 and 6 added buffers | `make layout-checks` |
| static IR drop | 2% per rail, with the macro powers of the requirements | VDD 1.54%, VSS 1.20% (e) | VDD 1.54%, VSS 1.20% (e) | sign-off ir |
| throughput | block_interval_cycles x lanes <= 384 | 88 x 4 = 352 (workload), 90 x 4 = 360 (constructed worst case, worst_interval_lanes) | same RTL | testbench runs workload and predictor, sign-off goals |
| modes | functional, and scan shift at 100 MHz | both signed off | both | sign-off slack |
| scan | full scan, clock gates on pipeline enables | 16 chains, 21,931 flops shifted | unchanged | `make scan-shift` |
| memories | 13 SRAM macros | 13 | 13 | sign-off macros |
| size | about 50,000 placed cells (planned) | corrected, see below: 95,741 synthesized cells, 128,089 placed instances with taps and repair buffers | 128,095 | sign-off size |
| DRC, LVS | no class beyond a stock block's | passed (DRC on 124 of 620 windows) | passed (124 of 620 windows) | sign-off drc, lvs |
| ECO size | at most 3% of instances touched, moves up to 5 um | | 6 added (0.005%), none moved | ECO log, B0 frozen |
| ECO setup | non-negative | | +30.3 ps | B0 sign-off slack |
| hold buffers | under 10% of standard-cell area after the ECO | | 3.15% | ECO log |
| frozen objects | flops, macros, pins and clock tree | | unchanged | B0 sign-off frozen |

The planned size of about 50,000 cells was an estimate. Synthesis at four lanes gave about 97,000 cells: the string matcher alone holds about 41,000, the registers of the pipeline stages and tables dominate everywhere, and about 19,000 cells are inverters behind the QN-only flip-flops. Three lanes would save only 3.4% and drop the product to 45 Hz, so LANES stays at 4 and the planned size was corrected instead of cutting function (`runs/lanes.rst`). Since then the matcher's schedule took the netlist to 90,594 cells, the packer's row queue to 91,492 and the stage copies of release 1.1 to 95,754 (95,741 by the sign-off's own synthesis). Figures marked (e) rest on the typical-only SRAM views and are estimates.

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
| `make signoff` | full rebuild to the GDS, `signoff run signoff/cataract.toml`, the layout checks, the scan-shift simulation and the four-state reset check, then the B0 ECO, `signoff run signoff/cataract_b0.toml` and B0's clock checks; fails unless both sign-offs end in SIGNOFF PASS and every check passes |
| `make layout-checks` | clock-pin slew, SLVT share, outline, skew between the clocks and projected B0 change on the final layout (needs the sign-off run's parasitics) |
| `make b0` | the B0 ECO (`eco/b0.tcl`) on the routed A0 database, with its DEF, netlist, SPEF and GDS under `build/b0/` |
| `make handoff` | hand-off views of A0 and B0 under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF (from constraints without the ports' driving cells), netlist, SPEF, the flat constraints of both modes, and each revision's timing and drop summaries from its sign-off run |
| `make scan-shift` | traces the chains in the final layout and shifts a pattern through all of them in the final netlist |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
