=====================================
Run 19: first layout of revision C0
=====================================

Revision C0 is B0's function with ``eco/c0/rtl.patch`` (``doc/plan.rst``,
section Revision C0), synthesized at 1000 ps with A0's constraints and laid
out from A0's scripts in ``build/pnr_c0``. This run was the first pass from
synthesis to GDS, on the first C0 RTL and without the C0 testbench. It read
what the change costs in cells, in the outline and in the S1 loop before the
layout went on, and screened the final layout with the sign-off command's
slack and electrical checks.

Placement ran on 8 threads, the clock tree and everything after it on 4,
beside other jobs. Flow figures come from the flow's reports, which time both
modes at both corners in one session, and the class tables from
``scripts/path_classes.tcl`` (slow corner, functional mode).

Size at the floorplan
=====================

=============================  ==============  ==============
figure                         A0 (run 18)     C0
=============================  ==============  ==============
cells after synthesis          48,102          49,526
registers after synthesis      17,859          18,087
cell area at the floorplan     9,596.9 um2     9,760.6 um2
utilization at the floorplan   55.99%          56.40%
cells placed                   61,663          61,922
=============================  ==============  ==============

C0 adds 1,424 cells, 228 of them registers (the per-set lists of waiting
misses, 224, and the new aging state), and 164 um2. The floorplan check
allows 55.5 to 56.5%, so C0 fits A0's outline with 0.10 points to spare. The
die, rows, pins, macros and power grid of the floorplan DEF equal A0's, and the
56 grid spare groups lie exactly where A0's do. The 13 focus groups follow the
hook flops (``step_priority_q``, now two flops, and ``evict_hit_q``), as the
query in ``flow/spares.tcl`` places them.

The S1 loop at placement
========================

Worst setup slack at SS in ps after the design rule repair and before the setup
repair, then after it:

==========  ===============  ===============  =========  =========
class       A0, before       C0, before       A0         C0
==========  ===============  ===============  =========  =========
tag (S1)    -243.1           -218.3           +78.1      +67.7
evict       -186.4           -134.2           +87.3      +60.8
stack       -134.2           -207.9           > 100      +99.9
port        -79.4            -58.0            +80.5      +74.2
==========  ===============  ===============  =========  =========

The S1 loop (replay select, set read, tag compare, pin check, grant and
scoreboard write) met with 67.7 ps after repair, 10.4 ps less than A0's. Its
worst path runs from ``replay_valid_q`` to a status slot flag, as in A0. The
worst path of C0 at placement is the memory request address
(``fill_issue_q`` to ``req_line_q``, +60.8 ps). The layout went on
unchanged.

Clock tree, routing and final
=============================

=========================================  ==============  ==============
figure (flow)                              A0 (run 18)     C0
=========================================  ==============  ==============
setup at SS, final                         +24.7           +32.5
hold at FF, final                          +13.4           +11.0
hold cells                                 1,710           1,679
gcells over the derated capacity           270             302
router violations                          0               0
cells, final                               61,532          61,590
utilization, final                         58.86%          59.16%
clock latency at SS, mean                  255.4 ps        275.0 ps
clock skew at SS                           33.0 ps         45.8 ps
worst port register offset at SS           16.4 ps         27.7 ps
=========================================  ==============  ==============

The ECO stage repaired one endpoint with one cell. The clock tree is 20 ps
longer on average and its skew 13 ps wider. The latest port register is a
fill buffer flop (``fill_state_q[236]``), whose clock gate copies moved with
the south strip's placement.

Sign-off screen
===============

``signoff run signoff/rqc_c0.toml --only slack,electrical`` on the final
layout (4 threads, 519 s) passed 33 of 33 slack items and 13 of 13
electrical items:

::

    pass setup/func/SS 0.040743 ns (at least 0), u_evict_fill.fill_issue_q[1]$_SDFF_PP0_/QN to u_evict_fill.req_line_q[31]$_DFFE_PP_/D
    pass hold/func/FF 0.005728 ns (at least 0), mem_rsp_data[178] to u_evict_fill.fill_stack_q[178]$_DFF_P_/D
    figures: period_ns=1 setup_slack_ns=0.040743 hold_slack_ns=0.005728

Setup is 5 ps better than A0's +35.7 ps, and hold at FF 7.3 ps worse than
A0's +13.0 ps, on a memory response input into the fill buffer. The other
checks, the testbench among them, were not run: the C0 testbench did not exist
yet.
