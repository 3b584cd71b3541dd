Runs
====

Each run that decided something has a record in this folder. Timing is func mode at SS with 5% OCV
and 34 ps of setup uncertainty, and hold is the worse of SS and FF. Runs up to the placement use
ideal clocks, later ones the built tree, with placement estimates up to the clock tree and the
extracted layout after routing. Overflow counts gcell edges short of routing tracks. Cell area is
the standard cells and taps, without the 11,524 um2 of SRAMs and without filler cells (synthesis
has no taps yet).

The runs up to ``signoff-full`` used the netlist of the first synthesis (108,338 cells, 23,175
registers) on commit 421daa6, with the string matcher as it stood before its rework.
``route-matcher`` used the reworked matcher of commit aee8ef4 (97,305 cells, 19,131 registers).

==================================  ==============  =========  ==========  ========  ========  =====  ==========
Run                                 Stage reached   WNS        TNS         Hold WNS  Overflow  DRC    Cell area
==================================  ==============  =========  ==========  ========  ========  =====  ==========
``synth-first``                     synthesis       -90.3 ps   -8,544 ps                              15,395 um2
``place-first``, no repair          placement       -71.8 ps   -471.9 ps                              not kept
``place-first``, repaired           placement       +20.6 ps   0                                      18,957 um2
``cts-first``, separate trees       clock tree      +22.1 ps   0           +8.5 ps                    19,314 um2
``cts-first``, with chain           clock tree      +21.8 ps   0           +9.7 ps                    19,354 um2
``route-first``, stock repair       detailed route  +20.5 ps   0           +10.2 ps  0         0      19,553 um2
``route-first``, own repair         GDS             +24.7 ps   0           +6.9 ps   0         7      19,551 um2
``route-first``, macros apart       GDS             +33.4 ps   0           +7.6 ps   not kept  0      19,184 um2
``route-first``, SRAM clock fixed   GDS             +31.3 ps   0           +7.8 ps   0         0      19,180 um2
``signoff-full``, whole run         sign-off        +30.1 ps   0           -71.9 ps  0         2,624  19,180 um2
``signoff-full``, after fixes       slack, clocks   +52.2 ps   0           +9.2 ps   0         0      19,269 um2
``route-matcher``, clusters as set  GDS             -157.1 ps  -2,803 ps   +8.6 ps   0         0      17,969 um2
``route-matcher``, 15 um clusters   GDS             +22.5 ps   0           +5.8 ps   0         0      17,721 um2
``route-matcher``, scan_en free     GDS             -115.5 ps  -1,971 ps   +6.1 ps   0         0      18,108 um2
``signoff-a0``, whole run           sign-off        -110.6 ps  -1,639 ps   +8.9 ps   0         2,822  17,871 um2
``route-matcher``, scan_en last     GDS             +21.8 ps   0           +5.7 ps   0         0      not kept
``signoff-a0b``, timing, ir, drc    sign-off        +26.7 ps   0           +7.4 ps   0         2,822  not kept
``rtl-freeze``, old RTL, 2 columns  GDS             -116.3 ps  -2,008 ps   not kept  0         n/a    not kept
``rtl-freeze``, new RTL, 2 columns  sign-off, part  +26.3 ps   0           +8.6 ps   0         n/a    17,879 um2
``rtl-freeze``, 53% outline         GDS             -238.7 ps  -13,618 ps  not kept  0         n/a    not kept
``rtl-freeze``, 53%, insert guide   global route    not timed                        6,070     n/a    not kept
``rtl-freeze``, 53%, grid taken     GDS             -120.3 ps  -4,365 ps   +8.7 ps   0         n/a    not kept
``rtl-freeze``, grid taken          GDS             +19.8 ps   0           +7.1 ps   0         0      18,026 um2
``signoff-freeze``, whole run       sign-off        +27.1 ps   0           +10.5 ps  0         0      18,026 um2
``b0-eco``, ECO on A0               sign-off        +27.1 ps   0           +5.5 ps   0         0      18,028 um2
``outline-53``, old RTL, draw 1     GDS             -120.3 ps  not kept    not kept  0         n/a    not kept
``outline-53``, old RTL, draw 3     GDS             -104.8 ps  not kept    not kept  0         n/a    not kept
``outline-53``, columns 40 um       GDS             +13.0 ps   0           +13.5 ps  0         n/a    not kept
``outline-53``, columns 40, draw 2  GDS             -0.7 ps    -0.7 ps     +1.3 ps   0         n/a    not kept
``outline-53``, registers held      global route    not timed                        181,134   n/a    not kept
``outline-53``, columns 48 um       GDS             +29.0 ps   0           +9.7 ps   0         n/a    not kept
``outline-53``, new RTL, columns    GDS             +27.9 ps   0           +8.5 ps   0         n/a    not kept
``outline-53``, 53%, draw 1         GDS             +23.1 ps   0           +22.3 ps  0         n/a    not kept
``outline-53``, 53%, draw 2         GDS             +87.9 ps   0           +8.5 ps   0         n/a    15,979 um2
``signoff-53``, whole run           sign-off        +95.5 ps   0           +10.1 ps  0         0      15,979 um2
``signoff-53``, B0 ECO on A0        sign-off        +95.5 ps   0           +5.1 ps   0         0      15,979 um2
``release-1.0``, commit defb373     sign-off        +95.5 ps   0           +10.1 ps  0         0      15,979 um2
``packer-queue``, old outline       GDS             +73.1 ps   0           +7.8 ps   0         n/a    16,610 um2
``packer-queue``, new, draw 1       GDS             +25.6 ps   0           +8.0 ps   0         n/a    16,213 um2
``packer-queue``, new, draw 2       GDS             +30.5 ps   0           +10.3 ps  0         n/a    16,456 um2
``packer-queue``, whole run         sign-off        +35.3 ps   0           +8.2 ps   0         0      16,456 um2
``packer-queue``, B0 ECO on A0      sign-off        +35.3 ps   0           +3.2 ps   0         0      16,456 um2
``schedule-1.1``, old outline       GDS             +20.7 ps   0           not kept  not kept  n/a    17,749 um2
``schedule-1.1``, new, draw 2       GDS             +24.0 ps   0           +8.7 ps   0         n/a    17,787 um2
``schedule-1.1``, new, draw 1       GDS             +23.5 ps   0           +7.3 ps   0         n/a    17,610 um2
``schedule-1.1``, whole run         sign-off        +30.3 ps   0           +9.3 ps   0         0      17,787 um2
``schedule-1.1``, B0 ECO on A0      sign-off        +30.3 ps   0           +4.3 ps   0         0      17,787 um2
``release-1.1``, commit b3e8065     sign-off        +30.3 ps   0           +9.3 ps   0         0      17,787 um2
``recovery-1.2``, macro gates only  some checks     +32.3 ps   0           +7.1 ps   not kept  n/a    not kept
``recovery-1.2``, first outline     GDS             +28.5 ps   0           +1.8 ps   0         n/a    16,197 um2
``recovery-1.2``, gates at leaves   GDS             +19.8 ps   0           +0.8 ps   0         n/a    16,398 um2
``recovery-1.2``, draw 2            GDS             +21.4 ps   0           +7.8 ps   0         n/a    16,404 um2
``recovery-1.2``, draw 1            GDS             +18.4 ps   0           +9.8 ps   0         n/a    16,005 um2
``recovery-1.2``, whole run         sign-off        +31.0 ps   0           +7.4 ps   0         0      16,178 um2
``recovery-1.2``, B0 ECO on A0      sign-off        +31.0 ps   0           +3.8 ps   0         0      16,178 um2
``recovery-1.2``, second, draw 1    GDS             +16.0 ps   0           +9.7 ps   0         n/a    16,391 um2
``recovery-1.2``, second, draw 2    GDS             +19.5 ps   0           +6.9 ps   0         n/a    16,259 um2
``recovery-1.2``, commit 80913bb    sign-off        +35.5 ps   0           +9.4 ps   0         0      16,033 um2
``recovery-1.2``, B0, 80913bb       sign-off        +35.5 ps   0           +4.4 ps   0         0      16,033 um2
``recovery-1.2``, third, draw 1     GDS             +29.8 ps   0           +9.8 ps   0         n/a    16,491 um2
``recovery-1.2``, third, draw 2     GDS             +27.5 ps   0           +7.8 ps   0         n/a    16,044 um2
``recovery-1.2``, commit 922a463    sign-off        +37.7 ps   0           +7.6 ps   0         0      15,818 um2
``recovery-1.2``, commit 655c05d    sign-off        +37.7 ps   0           +7.6 ps   0         0      15,818 um2
``recovery-1.2``, B0, 655c05d       sign-off        +37.7 ps   0           +4.9 ps   0         0      15,818 um2
``release-1.2.1``, commit f81115e   sign-off        +37.7 ps   0           +7.6 ps   0         0      15,818 um2
``release-1.2.1``, B0, f81115e      sign-off        +37.7 ps   0           +4.9 ps   0         0      15,818 um2
``release-1.3``, commit 2aec731     sign-off        +39.0 ps   0           +9.7 ps   0         0      15,902 um2
``release-1.3``, B0, 2aec731        sign-off, fail  +39.0 ps   0           +4.7 ps   0         0      15,902 um2
``release-1.3``, commit 7164419     sign-off        +39.0 ps   0           +9.7 ps   0         0      15,902 um2
``release-1.3``, B0, 7164419        sign-off        +39.0 ps   0           +4.7 ps   0         0      15,902 um2
==================================  ==============  =========  ==========  ========  ========  =====  ==========

The ``signoff-a0`` row is on commit 7bbb771, the two before the ``rtl-freeze`` rows on commit 12f5e0a.
The ``rtl-freeze`` rows take their timing from the flow's report on the extracted layout. The row
``new RTL, 2 columns`` was also signed off in part (slack, electrical, grid and routing passed, the
drop failed at 4.69%), and the ``grid taken`` row is the layout of commit ef0a0b7, whose DRC and drop a second partial
sign-off passed before the whole run. ``signoff-freeze`` is the whole sign-off of that layout
(SIGNOFF PASS), and ``b0-eco`` the whole sign-off of B0 (SIGNOFF PASS), whose hold is judged with
B0's 10 ps of uncertainty. ``make-signoff`` records the whole ``make signoff`` from a clean
checkout of commit f39d754, which rebuilt the same layouts and passed both sign-offs and every check. The guide row counts the nets that global routing could
not bring across the guide's edge instead of an overflow. The stock-repair row reads timing from global-route estimates, since that run stopped after
detailed routing. The DRC column counts the router's violations, and for the whole sign-off run the
markers of the kit's deck in rules that stock blocks keep clean. The sign-off rows take their slack
from the sign-off command, hold over both modes. ``floorplan-check``, ``check-placed``, ``xcheck``
and ``ci`` record tests of checks and the CI path, and ``lanes`` compares synthesis sizes, so they
have no row. Nor do ``placement-spread``, which measures where the units lie, and ``matcher-schedule``,
whose layouts are the ``outline-53`` rows. The ``outline-53`` rows give the overflow after rerouting;
the first global route's overflow of each is in its record.
``release-1.0`` records the clean-checkout ``make signoff`` runs: the row is the first, on commit
defb373, at the outline of the matcher's schedule. The release itself is commit b23050f, whose run
rebuilt the ``packer-queue`` layout of draw 2 byte for byte and gave the figures of its whole-run rows.
``schedule-1.1`` holds the stage copies and fixed block buffer schedule of commit 92da5f0: its first
row at the die of release 1.0 (186.246 x 298.080 um), the others at the die frozen again for it
(190.080 x 304.020 um). Its B0 hold is judged with B0's 10 ps of uncertainty.
``release-1.1`` records the clean-checkout ``make signoff`` of release 1.1 on commit b3e8065, which
rebuilt the ``schedule-1.1`` layout of draw 2 byte for byte and gave the figures of its whole-run rows.
``recovery-1.2`` holds release 1.2's clock gates and complemented copies. Its first row is a trial
of release 1.1's RTL with the memory wrappers' gates only, at release 1.1's die, judged by the
sign-off's slack, electrical, power and clocks checks. The next two hung the macro gates on the tree
by script: at the macro pins on the first outline (180.900 x 289.440 um, 7 clock pins over 80 ps),
and beside leaf buffers at 182.952 x 292.680 um (17 over). The draws and the whole run are at the
frozen die of 184.356 x 294.840 um. The GDS rows come from the flow's final report, whose cell area
holds taps. The ``second`` rows are the layout that release 1.2 is built from, with the cfg_clk chain
trimmed on the extracted routes and synthesis without the rewrites that are hardest to prove, and
the two rows after them are the whole runs of the clean-checkout ``make signoff`` of commit 80913bb,
B0's hold judged with its 10 ps of uncertainty. The ``third`` rows are the layout of the sums written
as full-adder rows, synthesized without that option again. The row of commit 922a463 is the whole
A0 run of its first build, whose clock-slew check failed at 80.8 ps, and the two rows after it are
the whole runs of the clean-checkout ``make signoff`` of commit 655c05d, with the clock nets' drivers
swapped in the final stage (``recovery-1.2.rst``, section "Third layout").
``release-1.2.1`` records the clean-checkout ``make signoff`` of release 1.2.1 on commit f81115e,
which rebuilt the third layout of ``recovery-1.2`` byte for byte with the testbench's new cases and
passed both whole sign-offs.
``release-1.3`` records the clean-checkout ``make signoff`` runs of release 1.3: the first, on commit
2aec731, built the new layout, and its B0 run failed on the slew of one net that the ECO did not
see; the second, on commit 7164419, rebuilt the same A0 layout byte for byte with the ECO mended.
B0's hold is judged with its 10 ps of uncertainty.
