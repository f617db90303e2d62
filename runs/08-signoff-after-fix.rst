=========================================
Run 08: whole sign-off after the fixes
=========================================

The whole sign-off was run again on a layout built from the flow of commit
9901d40 plus the clock-tree, routing and ECO changes committed with this
record (scan-enable repair with its constant lifted, a 10 ps hold margin in
the ECO, clock arrival counted midway between early and late). It was built
in the working build folder, not from a clean checkout. The final netlist is
proved equal to the RTL with ``scan_en`` held at 0, and the scan shift
simulation (16 chains), both four-state checks and the target check pass on
it. The sign-off command took 4,010 s, 3,868 s of it in the constraint audit.

::

    PASS  lock, size, placement, design, bench, lvs, crossings (7 of 7), grid,
          parasitics, electrical, slack (33 of 33), corners, coverage,
          routing, macros, drc, mutants, exceptions, clocks, sdc,
          constrained, goals
    FAIL  structure, equiv, power, ir, gatesim, rtl
          fail pending/*: nothing fails under the pending row rqc:<check>: remove the row
    FAIL  record   power_mw not in runs/signoff.csv;
                   excepted_endpoints 3655, recorded as 3620;
                   wire_length_um 8.7953e+05, recorded as 8.487e+05
    SIGNOFF FAIL rqc (not signed off): 22 passed; failed: gatesim, equiv,
    rtl, structure, power, ir, record

Every item of the design passed. The six failures other than record are the
pending rows of run 07, under which nothing fails any more, so the rows are
removed. Record fails because the layout moved since run 07 and power was not
measured then; it stays pending until a whole run with ``--record``.

============================  =========  =========
figure                        run 07     run 08
============================  =========  =========
setup slack at SS             +46.7 ps   +38.1 ps
hold slack at FF              +6.1 ps    +12.6 ps
port skew at SS (limit 50)    17.7 ps    41.5 ps
static IR drop (limit 2%)     not run    0.77%
power (workload)              not run    94.6 mW
placed cells                  60,211     63,098
cell area                     10,547     10,745 um2
utilization                   58.58%     59.04%
============================  =========  =========

The nearest limit is now port skew. After routing, the gated clock branches
in the memory strip (``fill_state``, ``fill_handle``) arrive about 40 ps
after the mean at the slow corner, where they were within 14 ps after the
clock tree. That is the next fix.
