CI on a fresh build
===================

The CI path (``.ci/run``, which installs the missing packages and runs ``make ci``) was run on a
copy of the working tree with an empty build folder, an empty ``HOME`` and ``CI=true``, on four
threads. All eight steps passed in 555 s, against the 20 minutes that CI aims at:

================  ============================  ======  ======
Step              Target                        Time    Result
================  ============================  ======  ======
cases             ``check-cases``               3 s     PASS
signoff           ``signoff-ci``                34 s    PASS
flow              ``synth floorplan place``     98 s    PASS
check-placed      ``check-placed``              3 s     PASS
equiv             ``equiv``                     26 s    PASS
early             ``early``                     384 s   PASS
check-floorplan   ``check-floorplan``           4 s     PASS
xcheck            ``xcheck``                    1 s     PASS
================  ============================  ======  ======

Installing the packages took about 2 s more. The signoff step ran lock, design and bench and ended in
SIGNOFF PARTIAL. The early run on the placed DEF passed lock, placement (taps), exceptions, sdc and
constrained in both modes and ended in SIGNOFF PARTIAL. It takes two thirds of the time.

Equivalence
-----------

The placed netlist (130,344 cells and the 13 SRAMs, with the 16 scan chains stitched) was proved
equal to the RTL in 26 s, with ``scan_en`` and ``scan_mode`` held at 0, both clocks listed, glitches
on clocks and resets unchecked, and the SRAMs compared at their pins. ``scan_out`` is left out of
both sides, because the RTL ties it low.

A copy of the netlist with one inverter turned into a buffer was not proved. The run ended after 14
minutes with no answer (exit 2), not with a counterexample, and named ten differing points at the
block buffer's pins. Only exit 0 passes, and the time budget of a run is 900 s, so that a netlist
that cannot be proved fails in about a quarter of an hour. The checker's lines for both runs are
kept in ``tools/logs/equiv.txt``.

Packages
--------

On this machine image, ``apt-get install python3`` reinstalled python3 and removed
python3-distutils, although python3 was already installed. ``.ci/run`` therefore installs with
``--no-upgrade`` and leaves every installed package as it is.

At RTL freeze
-------------

The CI path ran again on a fresh clone of commit 5678964, with an empty ``HOME`` and ``CI=true``. The
signoff step now runs lock, design, bench, mutants and coverage. All eight steps passed in 16 minutes
44 seconds:

================  ============================  ======  ======
Step              Target                        Time    Result
================  ============================  ======  ======
cases             ``check-cases``               3 s     PASS
signoff           ``signoff-ci``                439 s   PASS
flow              ``synth floorplan place``     109 s   PASS
check-placed      ``check-placed``              3 s     PASS
equiv             ``equiv``                     33 s    PASS
early             ``early``                     408 s   PASS
check-floorplan   ``check-floorplan``           6 s     PASS
xcheck            ``xcheck``                    0 s     PASS
================  ============================  ======  ======

After the B0 ECO joined the Makefile, CI ran again on a fresh clone of commit f39d754 and passed all
eight steps in 17 minutes 21 seconds, with the same step times within a minute.

With the matcher's new schedule and the outline frozen again, CI ran on a fresh clone of commit
1a61329 and passed all eight steps in 18 minutes 32 seconds:

================  ============================  ======  ======
Step              Target                        Time    Result
================  ============================  ======  ======
cases             ``check-cases``               4 s     PASS
signoff           ``signoff-ci``                575 s   PASS
flow              ``synth floorplan place``     95 s    PASS
check-placed      ``check-placed``              3 s     PASS
equiv             ``equiv``                     29 s    PASS
early             ``early``                     398 s   PASS
check-floorplan   ``check-floorplan``           4 s     PASS
xcheck            ``xcheck``                    0 s     PASS
================  ============================  ======  ======

The mutants take most of the signoff step. The flow, the early sign-off and the mutants each ran on
four threads, beside a sign-off run of the design rules and the B0 work on the same machine, so the
times are an upper bound.

With the new interface stimulus and the matcher frames that catch five mutants, CI ran on a fresh
clone of commit d0a41fb (without the assertions at cycle 94 and the packer's frame)
beside a ``make signoff`` on eight threads, and passed all eight steps in 16 minutes 33 seconds:

================  ============================  ======  ======
Step              Target                        Time    Result
================  ============================  ======  ======
cases             ``check-cases``               6 s     PASS
signoff           ``signoff-ci``                482 s   PASS
flow              ``synth floorplan place``     86 s    PASS
check-placed      ``check-placed``              3 s     PASS
equiv             ``equiv``                     25 s    PASS
early             ``early``                     379 s   PASS
check-floorplan   ``check-floorplan``           6 s     PASS
xcheck            ``xcheck``                    1 s     PASS
================  ============================  ======  ======

On commit 9d6615a (the packer's row queue, its frame in the ``predictor`` case and the outline frozen
again), CI ran on a fresh clone beside the release's ``make signoff`` and passed all eight steps in
15 minutes 37 seconds: cases 3 s, signoff 434 s, flow 89 s, check-placed 3 s, equiv 27 s, early 373 s,
check-floorplan 5 s and xcheck 0 s.

For release 1.1, CI ran on a fresh clone of commit b3e8065 (the stage copies and the fixed block
buffer schedule) with an empty ``HOME`` and ``CI=true``, beside the release's ``make signoff`` on
eight threads, and passed all eight steps in 29 minutes 41 seconds:

================  ============================  ======  ======
Step              Target                        Time    Result
================  ============================  ======  ======
cases             ``check-cases``               8 s     PASS
signoff           ``signoff-ci``                656 s   PASS
flow              ``synth floorplan place``     183 s   PASS
check-placed      ``check-placed``              8 s     PASS
equiv             ``equiv``                     49 s    PASS
early             ``early``                     863 s   PASS
check-floorplan   ``check-floorplan``           9 s     PASS
xcheck            ``xcheck``                    1 s     PASS
================  ============================  ======  ======

This is over the 20 minutes that CI aims at, though well inside its 180. Against the run on commit
9d6615a, also made beside a ``make signoff``, the sign-off steps took 1.5 and 2.3 times as long and
the flow 2.1 times. The netlist grew by 5%, so most of the difference is the load of the release run
beside it, which was then in its whole sign-off on eight threads, but no CI run alone was made on this
commit, so the share of each cause is not measured.

For release 1.2, CI ran alone on a fresh clone of commit 8512aef (clock gates, complemented copies,
the new outline) with an empty ``HOME`` and ``CI=true``, nothing else running on the machine, and
passed all eight steps in 27 minutes 22 seconds on four threads. The mutants took 650 s of the
signoff step (763 s) and the early sign-off's timing sessions 654 s. On eight threads (commit
5cc173e, again alone on a fresh clone) it passed in 19 minutes 10 seconds:

================  ============================  ===========  ===========  ======
Step              Target                        4 threads    8 threads    Result
================  ============================  ===========  ===========  ======
cases             ``check-cases``               7 s          7 s          PASS
signoff           ``signoff-ci``                763 s        459 s        PASS
flow              ``synth floorplan place``     155 s        122 s        PASS
check-placed      ``check-placed``              4 s          5 s          PASS
equiv             ``equiv``                     45 s         41 s         PASS
early             ``early``                     656 s        505 s        PASS
check-floorplan   ``check-floorplan``           6 s          6 s          PASS
xcheck            ``xcheck``                    0 s          0 s          PASS
================  ============================  ===========  ===========  ======

The signoff step ran lock (not applicable in a clone without the locked copies), design, bench,
coverage and mutants, and ended in SIGNOFF PARTIAL with the mutants open on their row of
``signoff/pending`` (25 of 30). Against release 1.1's 29 minutes 41 seconds, which ran beside a
``make signoff``, the early step took 505 s alone on eight threads against 863 s, and the flow 122 s
against 183 s. CI now runs on eight threads, so it meets its aim of about 20 minutes with little to
spare, and the early sign-off's timing sessions are the largest single step.

On the layout of release 1.2 as declared (synthesis without the rewrites that are hardest to prove,
the chain trimmed on the extracted routes), CI ran again alone on a fresh clone of commit 4458cef with
an empty ``HOME`` and ``CI=true``, after the clean-checkout ``make signoff`` had ended, and passed all
eight steps in 16 minutes 47 seconds on eight threads:

================  ============================  ===========  ======
Step              Target                        8 threads    Result
================  ============================  ===========  ======
cases             ``check-cases``               7 s          PASS
signoff           ``signoff-ci``                429 s        PASS
flow              ``synth floorplan place``     94 s         PASS
check-placed      ``check-placed``              4 s          PASS
equiv             ``equiv``                     31 s         PASS
early             ``early``                     433 s        PASS
check-floorplan   ``check-floorplan``           5 s          PASS
xcheck            ``xcheck``                    0 s          PASS
================  ============================  ===========  ======

The signoff step again ended in SIGNOFF PARTIAL with the mutants open on their row.

On the third layout of release 1.2 (the sums written as full-adder rows, synthesis without the
option of the second layout), CI ran alone on a fresh clone of commit fb1e169 with an empty ``HOME``
and ``CI=true``, after the clean-checkout ``make signoff`` and the hand-off views had ended, and
passed all eight steps in 19 minutes 53 seconds on eight threads:

================  ============================  ===========  ======
Step              Target                        8 threads    Result
================  ============================  ===========  ======
cases             ``check-cases``               12 s         PASS
signoff           ``signoff-ci``                455 s        PASS
flow              ``synth floorplan place``     115 s        PASS
check-placed      ``check-placed``              6 s          PASS
equiv             ``equiv``                     37 s         PASS
early             ``early``                     554 s        PASS
check-floorplan   ``check-floorplan``           7 s          PASS
xcheck            ``xcheck``                    0 s          PASS
================  ============================  ===========  ======

The signoff step ended in SIGNOFF PARTIAL with the mutants open on their row (452 s). The early step
took 554 s against 433 s on the second layout, for a cause that was not analysed, so CI meets its aim
of about 20 minutes with no time to spare, and the early sign-off's timing sessions stay the largest
single step.

For release 1.2.1 (the testbench's new cases on the unchanged layout), CI ran alone on a fresh clone
of commit f81115e with an empty ``HOME`` and ``CI=true``, after the clean-checkout ``make signoff``
had ended, and passed all eight steps in 16 minutes 24 seconds on eight threads:

================  ============================  ===========  ======
Step              Target                        8 threads    Result
================  ============================  ===========  ======
cases             ``check-cases``               6 s          PASS
signoff           ``signoff-ci``                410 s        PASS
flow              ``synth floorplan place``     92 s         PASS
check-placed      ``check-placed``              4 s          PASS
equiv             ``equiv``                     31 s         PASS
early             ``early``                     432 s        PASS
check-floorplan   ``check-floorplan``           5 s          PASS
xcheck            ``xcheck``                    0 s          PASS
================  ============================  ===========  ======

The signoff step passed design, bench, coverage and mutants (27 of 30 and 18 of 20, 406 s), with lock
not applicable in the clone, and ended in SIGNOFF PARTIAL, which passes. The longer predictor and
matcher cases did not make the mutants check slower (452 s on the third layout of release 1.2).

For release 1.3, CI ran alone on a fresh clone of commit efd022c with an empty ``HOME``, after the
clean-checkout ``make signoff`` and ``make handoff`` had ended, and passed all eight steps in 10
minutes 18 seconds on eight threads:

================  ============================  ===========  ======
Step              Target                        8 threads    Result
================  ============================  ===========  ======
cases             ``check-cases``               4 s          PASS
signoff           ``signoff-ci``                283 s        PASS
flow              ``synth floorplan place``     52 s         PASS
check-placed      ``check-placed``              2 s          PASS
equiv             ``equiv``                     21 s         PASS
early             ``early``                     251 s        PASS
check-floorplan   ``check-floorplan``           3 s          PASS
xcheck            ``xcheck``                    0 s          PASS
================  ============================  ===========  ======

The signoff step passed design, bench, coverage and mutants (27 of 30 and 18 of 20, 281 s), with lock
not applicable in the clone. The whole run took 6 minutes less than that of release 1.2.1 on the same
eight threads, for a cause that was not analysed.

Not run
-------

CI runs no layout stage after placement. The clock tree, routing, the whole sign-off, the layout
checks and the scan-shift simulation run in ``make signoff``, outside CI.
