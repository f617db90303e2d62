=============================================
Run 10: clock gate copies against port skew
=============================================

Run 09 passed every check, and its nearest limit was port skew: 41.5 ps of
50 at SS, set by ``u_evict_fill.fill_state_q[72]``. The fill state register
feeds the state macros of all four banks, so its 292 flops spread over
123 x 194 um along the state column. The tree builder hung their one clock
gate near the root (167 ps at SS) and built three levels of small buffers
(BUFx8, BUFx6f, BUFx4f) with long wires below it. On estimated wires the
branch met the mean within 5 ps, but routed, the two inner nets carried 20.8
and 24.2 fF where the estimate gave 11.1 and 15.9, and the branch arrived up
to 46 ps after the mean. The report that found it read run 09's layout with
the sign-off command's SS parasitics::

    u_fill_state_gate  clk 180.7  sinks 292  bufs 38  arr min 358.3 mean 368.9 max 394.1
    mean clk arrival 347.9 over 17786

The fix is in the clock structure (commit 98a4b54). Before the tree is
built, the flow splits the registers of each clock gate into clusters of at
most 80 um, halving the longer side at the median, and gives each cluster its
own copy of the gate at the cluster's centre, with the same enable and test
enable. 24 gates got 89 copies. No branch then needs deep buffering, so the
tree also became shallower. The clock report now gives the port register
offsets by interface as well (``scripts/clock_report.tcl``).

The layout was built in a fresh clone of 98a4b54 by ``make signoff
SIGNOFF_FLAGS=--record`` and came out identical to the trial in the working
folder. The sign-off command then passed 22 checks (lock, design, size,
structure, placement, grid, crossings, lvs, bench, equiv, macros, electrical,
parasitics, corners, slack 33 of 33, coverage, power, routing, rtl, gatesim,
ir, drc, mutants) before the machine ran out of memory during the constraint
audit, with a second sign-off and several checks of B0 beside it, and the run
was killed. Clocks, sdc, constrained, exceptions, goals and record were not
judged, so this run has no verdict. Run 11 repeats it.

Figures of the flow's final report, which reads the router's extraction and
gave 39.8 ps for run 09 where the sign-off command gave 41.5:

================================  ==================  ==================
figure (SS unless named)          run 09              run 10
================================  ==================  ==================
worst port register offset        +39.8 ps            +16.4 ps
``sh`` ports, early and late      -14.3, +26.4        -11.6, +15.1
``ix`` ports, early and late      -18.3, +9.1         -10.9, +13.7
``mem`` ports, early and late     -7.4, +39.8         -15.1, +16.4
worst port register offset at FF  -13.7 ps            -15.1 ps
clock latency, min / mean / max   329 / 347 / 391 ps  240 / 255 / 273 ps
clock skew at SS, at FF           61.6, 30.5 ps       33.0, 29.1 ps
hold cells after the tree         1,363               1,095
setup WNS at SS (flow)            +26.3 ps            +24.7 ps
hold WNS at FF (flow)             +13.0 ps            +13.4 ps
cells placed                      63,098              61,532
================================  ==================  ==================

The equivalence of the final netlist with the clock gate copies was checked
by the sign-off command on the trial layout (equiv, 6 of 6) and again in this
run (equiv and rtl, 6 of 6 each).
