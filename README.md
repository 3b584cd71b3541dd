# Cataract-SCC

Cataract-SCC is the palette and string-match screen-content coder of the wireless-display SoC, one per display head. It takes 8x8 blocks of 30-bit RGB pixels on a 120-bit AXI4-Stream input, codes each block either with a palette of up to eight colors (three clustering passes, escapes, a 32-color predictor, run and copy-above index coding) or as literals and string matches against the last 4,096 reconstructed pixels, and sends a 64-bit AXI4-Stream bitstream. Configuration is 32-bit AXI4-Lite. The block is built flat in ASAP7 at 891 MHz with 13 SRAM macros and codes one block every 96 cycles at four clustering lanes, the 594 Mpixel/s of 3840x2160 at 60 Hz.

![Layout](doc/layout.png)

## Status

Release 1.3 is commit 7164419. It mends the configuration slave, which carried out a write or a read whose valids the master had dropped in the ready cycle, gives the shift constraints' reset exceptions their true reasons, lets the B0 ECO repair the slew of the nets that the constraints hold constant, and lists the head table's size as an open target. The RTL change took a new layout, built by the unchanged flow. The clean-checkout `make signoff` of that commit built it, both whole sign-offs, A0 and B0, ended in SIGNOFF PASS, and make exited 0 (`runs/release-1.3.rst`). Two targets stay open, so the release is not signed off against them: the polarity inverters (3,603 against 2,000) and the head table (1,024 buckets against 2,048). Both rows stand in `signoff/pending`. Every other project check passed. Later commits change only records and documents. CI passed alone on a fresh clone of commit efd022c in 10 minutes 18 seconds on eight threads (`runs/ci.rst`).

Release 1.2.1 is commit f81115e, whose clean-checkout `make signoff` passed both whole sign-offs with the polarity row open (`runs/release-1.2.1.rst`). Release 1.2 (area and power recovery) is commit 655c05d and is not signed off: both whole sign-offs of its clean-checkout `make signoff` ended in SIGNOFF OPEN on the mutants alone, while the testbench was frozen for that release (`runs/recovery-1.2.rst`). Release 1.1 is commit b3e8065 and stays buildable from it (`runs/release-1.1.rst`); release 1.0 is commit b23050f. No ECO or metal-change script of an earlier release has been left behind by the new layout: the B0 ECO (`eco/b0.tcl`) is the only one, and it runs on the layout of each release.

Release 1.2 put clock gates into the RTL behind the project's wrapper: one for each macro, enabled by its access, one for each memory wrapper's read-data register, and 314 in place of the hold multiplexers of register groups, with port and crossing registers left ungated (design review CG-1 to CG-8). Register copies are held in complemented form, so that they take their source's QN output directly. The centroid sums and the escape count are written as full-adder rows, so that the sign-off's RTL check proves every compare point of the final netlist (specification, section "Sums for the RTL check"). Synthesis went from 95,754 to 70,862 cells, the power of the workload from 96.8 to 58.0 mW and the routed standard-cell area from 17,786 to 15,818 um2. The scan chains are ordered again by leaf buffer once the tree is built, the cfg_clk delay is sized at the crossing registers and trimmed on the extracted routes, which took the skew between the clocks from 29.9 to 11.2 ps, the final stage gives the drivers of clock nets near the slew limit a faster threshold voltage, and the outline was frozen again at 53% and 1.6:1 on a die of 184.356 x 294.840 um (`runs/recovery-1.2.rst`).

The picture above shows the units by colour (palette blue, mode decision orange, packer purple, index map brown, input teal, configuration yellow, matcher insert red, compare dark green, parse light green, lookup salmon, fetch and hashing violet, the rest grey, among it the stage copies of the source block and the clock tree), the macros in white with their pin edge in red, and the pins in yellow. It was drawn from the final A0 layout of release 1.3.

The figures below come from the whole sign-off runs of A0 and B0 in the clean-checkout `make signoff` of commit 7164419 (placer draw 2) and from the project's checks in the same run.

Closed: the specification and reference model, the full RTL at LANES = 4, the testbench (twelve runs, all passing, with the cases of release 1.3), the mutants check on both draws, constraints for both modes, the flow from synthesis to GDS, the B0 ECO, the hand-off views, the area and power targets of release 1.2, the skew between the clocks at the crossing registers (20 ps for release 1.2), and the RTL check (1 of 67,301 compare points, `u_mode.palette_base[8]`, left to random cycles, against release 1.1's 5).

Open (the first two in `signoff/pending`):
- Polarity inverters: 3,603 on the final netlist (`checks/polarity.tcl`), against 2,000 (15,366 in release 1.1 by the script's first form). They serve readers that need both polarities, which the platform's allowed cells cannot absorb; four synthesis settings and two RTL changes were tried in release 1.2. The layout checks report the item as open while its row stands in `signoff/pending`, so it does not stop `make signoff`.
- Head table: 1,024 buckets, against the 2,048 that the Memories requirement asks for. Both head banks hold the whole table, so that the parse gets two lookups a cycle and meets the 96-cycle interval on its worst case (`runs/matcher-schedule.rst`). 2,048 distinct buckets need a new matcher schedule, with its own review, and are left to a later release.
- Five survivors of the mutants check stay, within the bars: 1, 9 and 27 on the main draw and 99 and 107 on the control draw. No input can show them, by the arguments of the release 1.2.1 record, which rest on readings of the RTL and on probes, not on proofs. Release 1.3 draws the same mutants.
- The match list of the RTL has 16 entries, but each match takes a compare beat and a block has 8, so entries 8 to 15 are never filled (survivor 27). Taking them out needs a new layout and is left to a later release.
- An AXI4-Lite offer raised in the very cycle in which cfg_rst_n falls and then kept up is accepted at T + 2 and gets no response (interface, Requests that meet). A probe showed it, but no testbench run drives it.
- The SRAMs have typical-only timing and power views, so every slack, power and drop figure is an estimate.

## Targets and results

| target | limit | A0 | B0 | source |
|---|---|---|---|---|
| core clock | 891 MHz (1.1223 ns), setup at SS with 5% OCV and 34 ps uncertainty | +39.0 ps (func) | +39.0 ps | sign-off slack |
| AXI4-Lite clock | 445.5 MHz (2.2446 ns), synchronous | timed with core_clk, no failing path | same | sign-off slack, sdc |
| hold | >= 0 at SS and FF, 5 ps uncertainty (A0), 10 ps (B0) | +9.7 ps at FF, +14.9 ps at SS | +4.7 ps at FF with 10 ps, +11.7 ps at SS | sign-off slack |
| signal transition | 150 ps (A0), 110 ps (B0) | 110.1 ps at SS, on one scan_en net | 101.9 ps at SS | sign-off electrical |
| clock transition | 80 ps at every pin of the trees | 73.8 ps (SS, func; SS, TT and FF read in both modes) | 73.8 ps | `make layout-checks`, B0 clock checks |
| pixel input budget | 450 ps in and out | constrained and met | same | sign-off sdc, constrained, slack |
| bitstream budget | 560 ps in and out | constrained and met | same | sign-off sdc, constrained, slack |
| AXI4-Lite budget | 1.0 ns each way | constrained and met | same | sign-off sdc, constrained, slack |
| port-register skew | the sign-off's bar | 10.5 ps in func, 9.8 ps in shift | same | sign-off clocks |
| skew between the clocks | 30 ps at the crossing registers (20 ps for release 1.2) | 9.1 ps (SS), 2.3 ps (FF) | 9.1 ps (SS) | `make layout-checks`, B0 clock checks |
| outline | 1.6:1 and 53% routed | die 184.356 x 294.840 um (1.5993), 52.9% | same | outline check |
| die area | at most 58,200 um2 | 54,356 um2 | same | sign-off goals |
| pins | both AXI4-Stream interfaces south in the neighbor's order; AXI4-Lite, clocks, resets west; none north or east | as required | unchanged | floorplan check, B0 frozen pins |
| routing layers | signals on M1 to M7 | M2 to M7 | same | sign-off routing |
| SLVT share | at most 35% of cells | 5.8% of the logic cells | A0 and 3 added buffers | `make layout-checks` |
| static IR drop | 2% per rail, with the macro powers of the requirements | VDD 0.77%, VSS 0.81% (e) | VDD 0.77%, VSS 0.81% (e) | sign-off ir |
| power (release 1.2) | at most 87.1 mW at TT on the workload | 57.73 mW (e) | 57.73 mW (e) | sign-off power |
| standard-cell area (release 1.2) | at most 16,900 um2 routed | 15,902 um2 | 15,902 um2 | sign-off size |
| polarity inverters (release 1.2) | at most 2,000 on the final netlist | 3,603, open | 3,603 | `make layout-checks` |
| throughput | block_interval_cycles x lanes <= 384 | 88 x 4 = 352 (workload), 90 x 4 = 360 (constructed worst case, worst_interval_lanes) | same RTL | testbench runs workload and predictor, sign-off goals |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 18 of 20 | same RTL | sign-off mutants |
| coverage | 90% of lines and of branches | 99.9% (1,931 of 1,933), 99.9% (677 of 678) | same RTL | sign-off coverage |
| modes | functional, and scan shift at 100 MHz | both timed and met | both | sign-off slack |
| scan | full scan, clock gates on pipeline enables | 16 chains, 21,931 flops shifted, 341 clock gates | unchanged | `make scan-shift` |
| memories | 13 SRAM macros | 13 | 13 | sign-off macros |
| head table | 2,048 buckets of position and check bits in the two head banks | 1,024, open: both banks hold the whole table, so that the parse meets the interval | same RTL | specification, String matcher, Head table |
| size | about 50,000 placed cells (planned) | corrected, see below: 71,438 synthesized cells, 102,679 placed instances with repair buffers, without fill and taps | 102,682 | sign-off size |
| DRC, LVS | no class beyond a stock block's | passed (DRC on 114 of 570 windows) | passed | sign-off drc, lvs |
| ECO size | at most 3% of instances touched, moves up to 5 um | | 3 added (0.003%), none moved | ECO log, B0 frozen |
| ECO setup | non-negative | | +39.0 ps | B0 sign-off slack |
| hold buffers | under 10% of standard-cell area after the ECO | | 3.41% | ECO log |
| frozen objects | flops, macros, pins and clock tree | | unchanged | B0 sign-off frozen |

The planned size of about 50,000 cells was an estimate. Synthesis at four lanes gave about 97,000 cells: the string matcher alone holds about 41,000, the registers of the pipeline stages and tables dominate everywhere, and about 16,500 cells were inverters behind the QN-only flip-flops. Three lanes would save only 3.4% and drop the product to 45 Hz, so LANES stays at 4 and the planned size was corrected instead of cutting function (`runs/lanes.rst`). Since then the matcher's schedule took the netlist to 90,594 cells, the packer's row queue to 91,492 and the stage copies of release 1.1 to 95,754, and the clock gates and complemented copies of release 1.2 brought it to 70,234, and the full-adder rows of the centroid sums and the escape count, synthesized without the option of the second layout, to 70,875 (70,862 by the sign-off's count), and the configuration slave's mend of release 1.3 to 71,451 (71,438), since the synthesis result moves with small changes of its input. Figures marked (e) rest on the typical-only SRAM views and are estimates.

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
| `make signoff` | full rebuild to the GDS, `signoff run signoff/cataract.toml`, the layout checks, the scan-shift simulation and the four-state reset check, then the B0 ECO, `signoff run signoff/cataract_b0.toml` and B0's clock checks; fails unless both sign-offs end in SIGNOFF PASS and every check passes, except a project check whose key stands in `signoff/pending`, which is reported open; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` in the same run |
| `make layout-checks` | clock-pin slew, SLVT share, outline, polarity inverters, skew between the clocks and projected B0 change on the final layout (needs the sign-off run's parasitics) |
| `make feed-points` | writes the drop analysis' feed points from the final layout's M9 straps into both sign-off configurations |
| `make b0` | the B0 ECO (`eco/b0.tcl`) on the routed A0 database, with its DEF, netlist, SPEF and GDS under `build/b0/` |
| `make handoff` | hand-off views of A0 and B0 under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF (from constraints without the ports' driving cells), netlist, SPEF, the flat constraints of both modes, and each revision's timing and drop summaries from its sign-off run |
| `make scan-shift` | traces the chains in the final layout and shifts a pattern through all of them in the final netlist |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
