==================================================================
Run 25: release 1.3 of A0, B0, the 1.125 GHz grade and revision C0
==================================================================

A fresh clone of commit 6ba737a, with an empty build folder, built A0 from
synthesis to GDS and views, B0's source tree, synthesis, metal-only ECO, GDS
and views, the speed grade's source tree, synthesis at 888.8 ps, layout and
views, and C0's source tree, synthesis at 1000 ps, layout and views (``make
gds views b0-gds b0-views b0-synth fast-gds fast-views c0-gds c0-views``, 35
minutes on 8 threads beside run 24's sign-off run). The clone was then brought
to commit 65c0a9c, which adds C0's record rows from run 24 and changes no other
file, and ran ``make signoff SIGNOFF_FLAGS=--release``: every stage found its
inputs unchanged, and the sign-off command ran with ``--release`` on A0, B0,
the grade and C0, one after the other, against the record in
``runs/signoff.csv``, with the project's own checks of each beside it. A
release applies the release bars, and an item that is open fails it; the
pending list is empty. Continuous integration ran beside it on 6 cores
(``runs/ci-side-by-side.rst``).

- ``make gds views b0-gds b0-views b0-synth fast-gds fast-views c0-gds c0-views`` (at 6ba737a)
- ``git pull`` (to 65c0a9c)
- ``make signoff SIGNOFF_FLAGS=--release``

Every file that the builds, the flow and the sign-off command read is the same
in 6ba737a and 65c0a9c but ``runs/signoff.csv``, which only the record check
reads. After the runs the clone had no changed file: the committed views of A0,
the grade and C0, the layout pictures and the B0 spare list came out equal to
the rebuilt ones.

Results
=======

::

    make signoff SIGNOFF_FLAGS=--release (65c0a9c): 4 h 44 min in all (17,039 s), exit 0

    A0 (signoff/rqc.toml --release)
    PASS  lock (2 of 2), rebuilt (4 of 4), size, design (14 of 14), structure,
          placement, crossings, bench (16 of 16), grid, lvs, equiv,
          electrical (13 of 13), parasitics, slack (33 of 33), corners,
          macros, coverage, power, ir, routing, rtl, gatesim (24 of 24), drc,
          mutants, exceptions, clocks (10 of 10), sdc (21 of 21), constrained
          (19 of 19), goals (6 of 6), record (20 of 20)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS rqc: 30 passed

    B0 (signoff/rqc_b0.toml --release)
    PASS  the same as A0 but rebuilt, with lock (1 of 1), frozen (10 of 10),
          goals (10 of 10) and record (24 of 24)
    N/A   rebuilt, antenna, levels, faults
    SIGNOFF PASS rqc_b0: 30 passed

    rqc_fast (signoff/rqc_fast.toml --release)
    PASS  the same as A0, with record (24 of 24)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS rqc_fast: 30 passed

    C0 (signoff/rqc_c0.toml --release)
    PASS  as A0, with goals (12 of 12) and record (28 of 28)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS rqc_c0: 30 passed; not applicable: frozen, antenna, levels, faults

    own checks (make signoff at 65c0a9c)
    A0:  scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist passed;
         targets passed (utilization 55.99%, spare reach 20.0 um, SLVT 4.3%
         of 61,532 cells); equivalence-final: 89 copies merged, exit 0
    B0:  scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist of the B0
         RTL and final netlist passed; b0-check-targets passed; gds-compare:
         all 23 compared layers equal; b0-spares: 31 consumed, 659 free in
         69 groups, and the spare list written equal to the committed one;
         b0-aging-check 12 of 12; b0-equivalence: 89 copies merged, exit 0
    rqc_fast: scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist
         passed; targets passed (utilization 56.07%, spare reach 20.1 um,
         SLVT 12.6% of 63,237 cells); fast-equivalence: 84 copies merged,
         exit 0
    C0:  scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist passed;
         targets passed (utilization 56.38%, spare reach 20.1 um, SLVT 8.3%
         of 62,297 cells); c0-equivalence: 92 copies merged, exit 0;
         c0-bound-check 12 of 12 runs (worst waiting miss 279 of 448, fill
         read 2 of 2, update 6 of 7, fill write 4 of 6, replay 2 of 5, lost
         step 0 passed by an update in 3,131 checks); test-c0-bound-check 5
         of 5; test-c0-bench-on-b0 11 of 11
    tests: test-b0-equivalence (exit 1 as required), test-check-targets,
         test-merge-gate-copies 6 of 6, test-ladder-names 2 of 2,
         test-gds-compare 3 of 3, test-b0-aging-check 1 of 1

Figures
=======

Read from the sign-off command's reports of this run. A0's, B0's and the grade's equal run 18's, and C0's run 24's; the record check of each configuration passed.

==========================  ============  ============  ============  ============  ============
figure                      A0            B0            rqc_fast      C0            limit
==========================  ============  ============  ============  ============  ============
period                      1000 ps       1000 ps       888.8 ps      1000 ps
setup slack at SS           +35.7 ps      +33.9 ps      +24.6 ps      +46.5 ps      0
hold slack at FF            +13.0 ps      +13.1 ps      +11.9 ps      +12.9 ps      0
synthesis cells             48,102        48,077        48,521        48,816
placed cells                61,532        61,532        63,237        62,297
SLVT share (final cells)    4.3%          4.3%          12.6%         8.3%          32%
power (workload, TT)        95.8 mW       94.7 mW       106.1 mW      95.2 mW
==========================  ============  ============  ============  ============  ============

Not run in this record: the protocol models (``make model``) and the mutant
proofs of ``tests/cases/mutants/``, which ``make signoff`` does not run.
