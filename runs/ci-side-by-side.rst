=====================================
Continuous integration side by side
=====================================

``scripts/ci.sh`` used to run its ten checks one after another, about 35
minutes on a clean clone. It now starts each check as a background job once
its prerequisite has passed and its threads fit into 15 cores. Placement is
built once, by its own job, and every later make call is told not to rebuild
it. The function checks of the sign-off command start beside placement, and
the early sign-off run on the placed DEF starts right after it, since its
constraint audit is the longest part. The output keeps one line for each
check and the total, a job whose prerequisite failed fails without running,
and ``build/ci/timeline.txt`` records when each job started and ended.

Both scripts were timed in a fresh clone of commit 8e3e764 with an empty
HOME, on the shared machine while layouts and sign-off runs of this session
ran beside them. The load is the one-minute load average.

==================  =============  =============================
check               one by one     side by side (first settings)
==================  =============  =============================
function            464 s          1,830 s (5 threads)
flow                132 s          342 s
early               1,447 s        2,549 s (4 threads)
equivalence-case    213 s          528 s
scan-sim-case       148 s          424 s
other five          61 s           225 s
total (wall)        2,465 s        2,775 s
load, mean (range)  26.5 (0.5-49)  37.0 (21.7-54)
==================  =============  =============================

Side by side was not faster here, because the machine was already loaded
well past its 15 cores, and the total is placement plus the early run. The
early run's constraint audit in shift mode traces every input port on one
thread and took 22 to 28 minutes by itself, so no schedule brings CI under
about 25 minutes while that audit is part of it. The final thread settings
(early run 6 threads, function checks 7) were not timed in a full run: two
attempts were stopped by the job's own memory guard when other runs held 38
to 44 GB. On a machine without other load, the expected total is placement
(about 100 s) plus the early run (about 24 minutes).

A failing check still fails CI: with the flipped-macro case disabled in a
scratch copy, the script printed
``ci: floorplan-check-case FAILED`` with the case's last lines, went on with
the other checks, and ended ``8 passed, 1 failed`` with exit status 2 from make.

The final script ran once more in a fresh clone of commit 78e1c44 with an empty
HOME and ``CI_CORES=8``, beside run 11's two sign-off runs (load about 18 to
20): ``10 passed, 0 failed`` in 2,758 s; the early run took 1,588 s of it after placement.

On the machine of runs 14 and 15 (15 cores, 47 GB), ``.ci/run`` ran in a
fresh clone of commit 26035ae with an empty HOME and no other load, the
package installation included: ``13 passed, 0 failed`` in 9 minutes 15 s of
wall time. The early run took 522 s of it, its constraint audit most of that,
and the function checks 251 s. This is the first full CI run under the aim of
20 minutes; the earlier figures of this record come from another machine,
and a CI machine as slow as that one would again take about 25 minutes.

With the fill-target job added, a fresh clone of commit 65e3927 gave ``14
passed, 0 failed`` in 9 minutes 10 s on the same machine, in the same way.

With the speed grade's two jobs (``fast-flow``: its synthesis, placement,
placed-netlist equivalence and floorplan check; ``fast-early``: its early
sign-off run on the placed DEF), a fresh clone of commit 295aff2 with an empty
HOME gave ``16 passed, 0 failed`` in 26 minutes 15 s. That run had
``CI_CORES=7`` and ran beside run 17's ``make signoff`` (8 threads), so its
jobs ran mostly one after another: the function checks took 245 s, A0's early
run 500 s, ``fast-flow`` 96 s and ``fast-early`` 622 s, the last two only once
the others had left 8 cores free. With all 15 cores, ``fast-flow`` starts
when the function checks end, and the two early runs overlap. That schedule
was not timed here.

That schedule was then timed: after run 18, with no other load, a fresh clone
of commit e4c3561 ran ``.ci/run`` with an empty HOME and all 15 cores, the
package installation included, and gave ``16 passed, 0 failed`` in 940 s
(15 minutes 40 s). From ``build/ci/timeline.txt``: the function checks took
292 s, ``fast-flow`` 87 s once A0's flow and equivalence case had ended, A0's
early run 540 s and ``fast-early`` 511 s, the two early runs overlapping by
about 2 minutes 25 s; ``fast-early`` ended last.

With revision C0's four jobs (``c0-flow``: its source tree, synthesis,
placement, placed-netlist equivalence and floorplan check; ``c0-function``:
the sign-off command's lock, design, bench, coverage and mutants checks on
C0; ``c0-early``: its early run on the placed DEF; ``c0-bounds``: the bound
checkers, their planted-fault test and the C0 bench's cases on the B0 RTL),
CI has 20 jobs. It was timed twice, neither time on an idle machine:

- a fresh clone of commit 0db52da with an empty HOME and ``CI_CORES=7``,
  beside run 23's C0 build and sign-off run and the C0 mutant proofs:
  ``20 passed, 0 failed`` in 4,209 s (70 minutes);
- a fresh clone of commit 65c0a9c with an empty HOME and ``CI_CORES=6``,
  beside run 25's ``make signoff`` (the release, 8 threads and its own
  checks): ``20 passed, 0 failed`` in 5,151 s (86 minutes).

In the second, from ``build/ci/timeline.txt``: placement 66 s, the function
checks 584 s, A0's early run 1,057 s, ``fast-early`` 1,060 s, the C0 function
checks 729 s and ``c0-early`` 1,039 s. With 6 cores the three early runs and
the two function runs went one after another, and these five set the time:
together 4,469 s of the 5,151. On all 15 cores the three early runs (6
threads each) could not all overlap either, since two of them and a function
run already take 19 threads. CI on the whole machine with C0's jobs was not
timed. Going by the timing after run 18 on the idle machine (an early run
about 9 minutes, the function checks about 5), it is expected to take more
than the aim of 20 minutes, about 25, with the three early runs and the two
function runs setting the time; that is an estimate, not a measurement. C0's
jobs stay in CI, as asked.
