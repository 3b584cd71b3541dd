# Cataract-SCC

Cataract-SCC is the palette and string-match screen-content coder of the wireless-display SoC, one per display head. It takes 8x8 blocks of 30-bit RGB pixels on a 120-bit AXI4-Stream input, codes each block either with a palette of up to eight colors (three clustering passes, escapes, a 32-color predictor, run and copy-above index coding) or as literals and string matches against the last 4,096 reconstructed pixels, and sends a 64-bit AXI4-Stream bitstream. Configuration is 32-bit AXI4-Lite. The block is built flat in ASAP7 at 891 MHz with 13 SRAM macros and codes one block every 96 cycles at four clustering lanes, the 594 Mpixel/s of 3840x2160 at 60 Hz.

![Layout](doc/layout.png)

## Status

The string matcher's schedule changed after the first RTL freeze, for design review D-3: both head banks now hold the whole table and each position is looked up in the bank of its parity, so the worst parse takes 88 cycles (about 102 before). The netlist fell from 99,400 to 90,607 synthesized cells, and the outline was frozen again at 1.6:1 and 53% routed: a die of 183.924 x 294.300 um (`die_area_um2` 54,129, limit 58,200) around a core of 179.604 x 289.980 um (`runs/matcher-schedule.rst`, `runs/outline-53.rst`). The picture above shows the units by colour (palette blue, mode decision orange, packer purple, matcher insert red, compare dark green, parse light green, lookup salmon, hashing violet), the macros in white with their pin edge in red, and the pins in yellow.

Revision A0 on the new outline (layout of commit a183686, rebuilt byte for byte by `make final`) passed every check of a whole sign-off run but `record`, whose figures had been recorded for the old layout (`runs/signoff-53.rst`): setup +95.5 ps at SS, hold +10.1 ps at FF, VDD drop 1.76%, VSS 1.27%, DRC clean outside the stock classes. Every record figure was renewed with `--record` afterwards, in two partial runs (size, placement, slack, routing and bench; then bench, goals and constrained, whose goals check failed only because a partial run lacks the figures of the checks left out). **A0 is therefore not yet signed off by one whole run on this commit**; that run, and `make signoff` from a clean checkout, are the next work.

Revision B0 is **signed off** on the new A0: the unchanged `eco/b0.tcl` adds 3 cells (0.003% of the instances against 3%), hold buffers are 2.24% of the standard-cell area against 10%, and the whole B0 sign-off ended in SIGNOFF PASS (29 checks) with setup +95.5 ps and hold +5.1 ps with B0's 10 ps uncertainty; the clock checks pass on B0 (`runs/signoff-53.rst`).

Release 1.0 is not declared: no `make signoff` from a clean checkout has been run on this commit.

The project's own checks pass on the same A0 layout: clock-pin slew, SLVT share, outline, skew between the clocks, projected B0 change, the scan shift through all 16 chains (18,736 flops) and the four-state reset check.

Closed: the specification and reference model, the full RTL at LANES = 4, the testbench (twelve runs, all passing, with the constructed worst case at 92 cycles a block in the `predictor` run), constraints for both modes, the flow from synthesis to GDS, the hand-off views with timing and drop summaries (`make handoff`), and the project's own checks. CI passed 8 of 8 steps on commit 1a61329 from a fresh clone in 18.5 minutes.

Open: the whole A0 sign-off on this commit, the clean-checkout `make signoff` and release 1.0; design review D-9 (the inserts are bounded only through the timing of the reconstruction, at most cycle 95 in every bench run); eight mutants that survive the bench, six of them in the reworked matcher (listed in `runs/matcher-schedule.rst`), which the mutants bar accepts but which want better tests.

## Targets and results

Figures come from the sign-off run of the layout of commit a183686 (A0) and the ECO log of the same commit (B0), unless the source says otherwise.

| target | limit | A0 | source |
|---|---|---|---|
| clock | 891 MHz (1.1223 ns) | setup WNS +95.5 ps at SS (func) | sign-off slack |
| hold | >= 0 with 5 ps uncertainty, SS and FF | +10.1 ps at FF (func and shift), +15.2 ps at SS | sign-off slack |
| signal transition | 150 ps | met in both modes (electrical) | sign-off electrical |
| clock transition | 80 ps at every pin of the trees | 62.3 ps at SS (func), worst of SS, TT, FF in both modes | `make layout-checks` |
| skew between the clocks | 30 ps at the crossing registers | 21.1 ps (SS, func) | `make layout-checks` |
| projected B0 change | 3% of instances | 1 instance (1 hold endpoint under 10 ps), 0.00% | `make layout-checks` |
| outline | 1.6:1, 53% | die 183.924 x 294.300 um (1.6001), 53.2% routed | outline check |
| die area | at most 58,200 um2 (limit file) | 54,129 um2 | sign-off goals |
| static IR drop | 2% per rail | VDD 1.76%, VSS 1.27% | sign-off ir |
| throughput | block_interval_cycles x lanes <= 384 | 88 x 4 = 352 on the workload, 92 x 4 = 368 on the worst case | testbench runs workload and predictor |
| size | about 50,000 placed cells (planned) | corrected: about 97,000 synthesized cells were planned from the first synthesis at four lanes; 90,594 after synthesis now, 116,016 instances in the routed layout with the SRAMs, taps and repair buffers | size check, `runs/lanes.rst` |
| memories | 13 SRAM macros | 13 | macros check |
| routing layers | M1 to M7 | signals on M2 to M7 | routing check |
| SLVT share | at most 35% of cells | 6.7% of the logic cells | `make layout-checks` |
| DRC | no class beyond a stock block's | passed (sampled windows) | sign-off drc |
| B0 | hold 10 ps, slew 110 ps, 3% of instances, setup >= 0, hold buffers 10% | hold +5.1 ps, slew 104.2 ps (router), 0.003% touched, setup +95.5 ps, hold buffers 2.24% | B0 sign-off and ECO log, `runs/signoff-53.rst` |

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
