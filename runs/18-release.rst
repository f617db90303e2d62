======================================================
Run 18: release 1.2 of A0, B0 and the 1.125 GHz grade
======================================================

A fresh clone of commit e4c3561, with an empty build folder, ran ``make
signoff`` on this machine without ``--record``, so that each sign-off run
compared its figures with the record that run 17 wrote: A0 from synthesis to
GDS and views, B0's source tree, synthesis, metal-only ECO, GDS and views, and
the speed grade's source tree, synthesis at 888.8 ps, layout in
``build/pnr_fast`` and views, then the three sign-off runs with the project's
own checks beside them. On the build that this left, ``signoff run
--release`` ran on each configuration, one after the other. A release applies
the release bars, and an item that is open fails it; the pending list is
empty. Commit e4c3561 differs from run 17's commit 4577244 in the record rows
that run 17 wrote, the default make goal (``all``, the views of the three
configurations) and documents; the design, flow scripts, constraints and
sign-off configurations are the same.

- ``make signoff``
- ``signoff run signoff/rqc_fast.toml --release -j 8 --out build/signoff/rel_rqc_fast``
- ``signoff run signoff/rqc.toml --release -j 8 --out build/signoff/rel_rqc``
- ``signoff run signoff/rqc_b0.toml --release -j 8 --out build/signoff/rel_rqc_b0``

Results
=======

::

    make signoff (e4c3561): 112 min 55 s in all, with exit 0
    A0 (signoff/rqc.toml)
    PASS  lock, rebuilt (4 of 4), size, structure, design (14 of 14),
          crossings, placement, grid, bench (16 of 16), equiv, coverage,
          macros, lvs, parasitics, electrical, slack (33 of 33), corners,
          power, routing, rtl, ir, gatesim (24 of 24), drc, mutants,
          exceptions, clocks (10 of 10), sdc (21 of 21), constrained
          (19 of 19), goals (6 of 6), record (20 of 20)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS rqc: 30 passed

    B0 (signoff/rqc_b0.toml)
    PASS  the same as A0 but rebuilt, with frozen (10 of 10), goals
          (10 of 10) and record (24 of 24)
    N/A   rebuilt, antenna, levels, faults
    SIGNOFF PASS rqc_b0: 30 passed

    rqc_fast (signoff/rqc_fast.toml)
    PASS  the same as A0, with record (24 of 24)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS rqc_fast: 30 passed

    own checks (make signoff at e4c3561)
    A0:  scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist passed;
         targets passed (utilization 55.99%, spare reach 20.0 um, SLVT 4.3%
         of 61,532 cells); equivalence-final: 89 copies merged, exit 0
    B0:  scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist of the B0
         RTL and final netlist passed; b0-check-targets passed; gds-compare:
         23 layers equal; b0-spares: 31 consumed, 659 free in 69 groups, and
         the spare list written equal to the committed one; b0-aging-check
         12 of 12; b0-equivalence: 89 copies merged, exit 0
    rqc_fast: scan-sim 16 of 16 chains; xcheck-rtl and xcheck-netlist
         passed; targets passed (utilization 56.07%, spare reach 20.1 um,
         SLVT 12.6% of 63,237 cells); fast-equivalence: 84 copies merged,
         17 of them after their rebuilt enables were proved, exit 0
    tests: test-b0-equivalence (exit 1 as required), test-check-targets,
         test-merge-gate-copies 6 of 6, test-ladder-names 2 of 2,
         test-gds-compare 3 of 3, test-b0-aging-check 1 of 1

    release runs on that build
    rqc_fast --release: 28 min 15 s, exit 0
    PASS  lock, rebuilt (4 of 4), size, structure, placement, grid,
          crossings, design (14 of 14), equiv, lvs, macros, parasitics,
          electrical, slack (33 of 33), corners, bench (16 of 16), coverage,
          rtl, routing, power, gatesim (24 of 24), ir, drc, mutants,
          exceptions, clocks (10 of 10), sdc (21 of 21), constrained
          (19 of 19), goals (6 of 6), record (24 of 24)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS rqc_fast: 30 passed

    rqc --release: 36 min 0 s, exit 0, record 20 of 20
    SIGNOFF PASS rqc: 30 passed; not applicable: frozen, antenna, levels, faults

    rqc_b0 --release: 38 min 40 s, exit 0, frozen 10 of 10, goals 10 of 10,
          record 24 of 24
    SIGNOFF PASS rqc_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The committed views (``views/`` and ``views/fast/``) and the B0 spare list
came out equal to the rebuilt ones: the clone had no changed file after the
runs.

Figures
=======

Read from the sign-off command's reports of ``make signoff`` in this run. They
equal run 17's, and the record check of each configuration passed.

==========================  ============  ============  ============  ============
figure                      A0            B0            rqc_fast      limit
==========================  ============  ============  ============  ============
period                      1000 ps       1000 ps       888.8 ps
setup slack at SS           +35.7 ps      +33.9 ps      +24.6 ps      0
hold slack at FF            +13.0 ps      +13.1 ps      +11.9 ps      0
port skew at SS             18.2 ps       18.2 ps       19.7 ps       5% of period
clock skew at SS            34.7 ps       34.7 ps       36.1 ps
static IR drop              0.71%         0.71%         1.04%         2%
power (workload, TT)        95.8 mW       94.7 mW       106.1 mW
synthesis cells             48,102        48,077        48,521
SLVT share (final cells)    4.3%          4.3%          12.6%         32%
placed cells                61,532        61,532        63,237
wire length                 883,182 um    884,539 um    889,633 um
mutants (all, control)      96.7%, 95%    96.7%, 95%    96.7%, 95%    85%, 70%
coverage (lines, branches)  99.7%, 99.6%  99.7%, 99.6%  99.7%, 99.6%  90%
==========================  ============  ============  ============  ============

The build on this machine took about 12 minutes from synthesis to the three
sets of views; the rest of the 113 minutes was the three sign-off runs of 36
to 38 minutes each, one after the other.

Not run in this record: continuous integration (see the README) and the
protocol models (``make model``), neither of which ``make signoff`` runs.
