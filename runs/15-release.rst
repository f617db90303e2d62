=================================
Run 15: release runs of A0 and B0
=================================

After run 14 had renewed the record of B0, ``signoff run --release`` ran on
each configuration, one after the other, in run 14's clone and on its build,
so on the layouts that ``make signoff-b0`` built there from a clean checkout
of 698e3f6. Both runs were made at commit 17106a4, which adds B0's record rows
from run 14. Between the two commits the design, flow, constraints and
sign-off configuration did not change; the B0 test patch gained the
step-priority checker's report of review case B0-13, which only ``make
b0-aging-check`` compiles, and the B0 source tree on the build is still the
one of 698e3f6. A release applies the release bars, and an item that is open
fails it; the pending list is empty.

- B0: ``signoff run signoff/rqc_b0.toml --release -j 8 --out
  build/signoff/rel_b0``.
- A0: ``make views`` first (the A0 views, which ``make signoff-b0`` does not
  build; the LEF and the three Liberty files came out identical to those
  committed under ``views/``), then ``signoff run signoff/rqc.toml --release
  -j 8 --out build/signoff/rel_rqc``.

Results
=======

::

    B0 (signoff/rqc_b0.toml --release), 2,138 s on 8 threads
    PASS  the checks of run 14, frozen (10 of 10) and goals (10 of 10)
          included, and record (24 of 24)
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF PASS rqc_b0: 30 passed

    A0 (signoff/rqc.toml --release), 2,303 s on 8 threads
    PASS  lock, rebuilt (4 of 4), size, design, structure, crossings,
          placement, grid, equiv, bench (16 of 16), coverage, macros, lvs,
          parasitics, electrical, slack (33 of 33), corners, power, routing,
          gatesim (24 of 24), ir, rtl, drc, mutants, exceptions,
          clocks (10 of 10), sdc (21 of 21), constrained (19 of 19),
          goals (6 of 6), record (20 of 20)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS rqc: 30 passed

The record check passed on B0 with every recorded figure equal to run 14's
(setup +33.9 ps, hold +13.1 ps, power 94.685 mW). At a release the mutants
check counts the design's own bench alone: on B0 it caught 96.7% of mutants
overall (29 of 30, one set aside) and 95% in control logic (19 of 20).
On A0 every recorded figure equals run 12's (setup +35.7 ps, hold +13.0 ps,
power 95.8 mW), so the A0 layout rebuilt on this machine from a clean
checkout gives the figures of release 1.0, and the committed A0 views equal
the rebuilt ones. The A0 mutants check caught 96.7% overall (29 of 30) and
95% in control logic (19 of 20).

Not run at this release: the project's own checks of A0 (run 12 made them on
the same A0 inputs), and the B0 own checks again at 17106a4 (run 14 made them
at 698e3f6; ``make b0-aging-check`` with the checker's new report passed 12 of
12 runs, and its bad-input test 1 of 1, in the working clone at the same
patch).
