=================================
Run 13: release runs of A0 and B0
=================================

After run 12 had renewed the record of both revisions, ``signoff run
--release`` ran on each configuration in the same clone and on the same
build, so on the layouts that ``make signoff`` built from a clean checkout
of 8627834 (the flow, RTL, constraints and sign-off configuration have not
changed since). A release applies the release bars, and an item that is open
fails it; the pending list is empty.

- A0: ``signoff run signoff/rqc.toml --release -j 8 --out
  build/signoff/rel_rqc``, started at commit 83c6840 (A0's record rows).
- B0: ``signoff run signoff/rqc_b0.toml --release -j 8 --out
  build/signoff/rel_b0``, at commit 4b4bdd4 (B0's record rows added; the two
  commits differ only in those rows of ``runs/signoff.csv``).

The B0 run started when the A0 run was down to its constraint audits. The two
together took the machine to within 1 GB of its 47 GB once, in the A0 run's
first hour beside run 12's B0 audits, and to 44 GB with both release runs.

Results
=======

::

    A0 (signoff/rqc.toml --release), 5,124 s on 8 threads
    PASS  lock, rebuilt (4 of 4), size, design, structure, grid, bench (16 of
          16), placement, crossings, macros, coverage, lvs, equiv, parasitics,
          electrical, slack (33 of 33), corners, power, routing, ir, gatesim
          (24 of 24), rtl, drc, mutants, exceptions, clocks (10 of 10), sdc
          (21 of 21), constrained (19 of 19), goals (6 of 6), record (20 of 20)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS rqc: 30 passed

    B0 (signoff/rqc_b0.toml --release), 5,059 s on 8 threads
    PASS  the checks of run 12, frozen (10 of 10) and goals (10 of 10)
          included, and record (22 of 22)
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF PASS rqc_b0: 30 passed

The record check passed on both, every recorded figure equal to run 12's
(setup +35.7 ps for A0 and +35.6 ps for B0 again), so the README's table
stands for the release. At a release the mutants check counts the design's
own bench alone. It caught 96.7% overall and 95% in control logic on A0, and
93.3% and 85% on B0, where run 12 had read 90% in control logic for B0 with
one mutant set aside; 85% is still above the 70% limit. The two surviving A0 mutants are those of
``doc/design_review.rst`` (section Surviving mutants): 7, the inverted clock
of one replay-queue entry's gate, and 106, proved unable to change an output
by k-induction.

Not run at this release: the project's own checks were run at commits
7429899 and 83c6840 in this clone (run 12), not again at 4b4bdd4, whose
changes to them are none.
