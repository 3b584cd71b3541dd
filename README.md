# Cataract-SCC

Cataract-SCC is the palette and string-match screen-content coder of the wireless-display SoC, one per display head. It takes 8x8 blocks of 30-bit RGB pixels on a 120-bit AXI4-Stream input, codes each block either with a palette of up to eight colors (three clustering passes, escapes, a 32-color predictor, run and copy-above index coding) or as literals and string matches against the last 4,096 reconstructed pixels, and sends a 64-bit AXI4-Stream bitstream. Configuration is 32-bit AXI4-Lite. The block is built flat in ASAP7 at 891 MHz with 13 SRAM macros and codes one block every 96 cycles at four clustering lanes, the 594 Mpixel/s of 3840x2160 at 60 Hz.

![Layout](doc/layout.png)

## Status

Revision A0 is **signed off**: the whole sign-off run `signoff-freeze` ended in SIGNOFF PASS (28 checks, both modes, SS, TT and FF), and every one of the project's own checks passes on the same layout (`runs/signoff-freeze.rst`).

Revision B0 is **signed off**: the ECO script `eco/b0.tcl` adds 20 cells to the routed A0 database (14 slew buffers and 6 hold buffers, none resized or moved), 0.015% of the instances against 3%, with hold buffers at 1.89% of the standard-cell area against 10%. The whole B0 sign-off ended in SIGNOFF PASS with its frozen table kept, and the clock checks pass on it (`runs/b0-eco.rst`).

**RTL freeze** is declared at commit e19a76f. Any later RTL change needs a reason from a report, a review finding or a failing test. The frozen outline is a die of 193.320 x 306.720 um (`die_area_um2` 59,295, height to width 1.587) around a core of 189.0 x 302.4 um, which the routed layout fills to 52.1%. An outline at exactly 53% (a die of 190.728 x 305.100 um, 58,191 um2) was routed three times and missed setup in the matcher's insert engines each time (`runs/rtl-freeze.rst`).

Closed: the specification and reference model, the full RTL at LANES = 4, the testbench (twelve runs, all passing, with mutants caught 30 of 30 and 18 of 20 in control logic, and coverage at 99.9% of lines and 99.6% of branches), constraints for both modes, the flow from synthesis to GDS, and the project's own sign-off scripts, which `make signoff` runs after the sign-off command: clock-pin slew at every corner and mode, SLVT share, routed utilization and outline, skew between the clocks at their crossing registers, the projected B0 change, the scan-shift simulation through all 16 chains on the final netlist, and the four-state reset check. CI runs the bench with mutants and coverage, the flow to placement with its checks, the equivalence proof of the placed netlist, the early sign-off and the floorplan and reset checks.

Open (in `signoff/pending` with its figure): the matcher's parse needs about 102 cycles on content built as its worst case (design review D-3), against 96; every test case runs at 88.

`make signoff` from a clean checkout of commit f39d754 rebuilt both layouts byte for byte and exited with 0 after 70 minutes (`runs/make-signoff.rst`). Figures below come from commit 22f09bd for A0 and commit 4792c52 for B0: the testbench, the flow's reports in `runs/`, the whole sign-off runs `signoff-freeze` and `signoff-b0`, and the project's checks on the same layouts.

## Targets and results

| target | limit | A0 | source |
|---|---|---|---|
| clock | 891 MHz (1.1223 ns) | setup WNS +27.1 ps at SS (func) | sign-off slack, `signoff-freeze` |
| hold | >= 0 with 5 ps uncertainty, SS and FF | +10.5 ps at FF (func), +10.7 ps at FF (shift), +23.4 ps at SS | same run |
| signal transition | 150 ps | met in both modes (electrical) | same run |
| clock transition | 80 ps at every pin of the trees | 65.0 ps at SS (func), worst of SS, TT, FF in both modes | `make layout-checks` |
| skew between the clocks | 30 ps at the crossing registers | 23.8 ps (SS, shift) | `make layout-checks` |
| port budgets | 450 / 560 / 1,000 ps, at the mean clock arrival | constrained and checked (sdc, constrained, clocks) | `signoff-freeze` |
| outline | 1.6:1, 53% | die 193.320 x 306.720 um (1.587), 52.1% routed | `make layout-checks` |
| SLVT share | at most 35% of cells | 4.6% of the logic cells | `make layout-checks` |
| routing layers | M1 to M7 | signals on M2 to M7 | routing check |
| static IR drop | 2% per rail | VDD 1.52% (at a predictor bank), VSS 0.98% | `signoff-freeze` |
| throughput | block_interval_cycles x lanes <= 384 | 88 x 4 = 352 (648 Mpixel/s) | testbench run workload |
| size | about 50,000 placed cells (planned) | 99,387 after synthesis, 134,394 placed with taps and repair | size check, `runs/lanes.rst` |
| memories | 13 SRAM macros | 13 | macros check |
| DRC | no class beyond a stock block's | 0 markers outside the stock classes (124 of 620 windows sampled) | `signoff-freeze` |
| projected B0 change | 3% of instances | 7 instances (4 slow nets, 3 hold endpoints), 0.01% | `make layout-checks` |
| B0 | hold 10 ps, slew 110 ps, 3% of instances, setup >= 0 | hold +5.5 ps, slew 103.8 ps, 0.015% touched, setup +27.1 ps, hold buffers 1.89% | `signoff-b0`, `runs/b0-eco.rst` |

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
| `make handoff` | hand-off views of A0 and B0 under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF (from constraints without the ports' driving cells), netlist, SPEF and the flat constraints of both modes |
| `make scan-shift` | traces the chains in the final layout and shifts a pattern through all of them in the final netlist |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
