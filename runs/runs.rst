====
Runs
====

One line per run that decided something. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, in ps. Each run
has a record of its own in this folder.

===  ==============  =======  =========  ========  =========  ========  ===  =============
run  stage reached   WAYS     WNS        TNS       hold WNS   overflow  DRC  cell area um2
===  ==============  =======  =========  ========  =========  ========  ===  =============
01   synthesis       4 and 3  n/a        n/a       n/a        n/a       n/a  8,812 / 8,105
02   placement       3        -192.4     -5,957    n/a        n/a       n/a  not recorded
03   clock tree      3        -206.0     -6,315    +6.7       n/a       n/a  10,620
04   detailed route  3        -204.2     not read  +4.3       543 (1)   76   not recorded
05   GDS             3        +42.0      0         +5.9       324 (1)   2    10,969
06   sign-off        3        +55.7      0         -0.9 (2)   not read  0    10,886
07   sign-off        3        +36.0      0         +10.8      385 (1)   0    10,547
08   sign-off        3        +38.1      0         +12.6      269 (1)   0    10,745
09   sign-off        3        +38.1      0         +12.6      269 (1)   0    10,745
10   sign-off (3)    3        +24.7 (4)  0         +13.4 (4)  270 (1)   0    10,671
11   sign-off (5)    3        +35.7 (6)  0         +13.0 (6)  270 (1)   0    10,671
12   sign-off (7)    3        +35.7 (6)  0         +13.0 (6)  270 (1)   0    10,671
13   release (8)     3        +35.7 (6)  0         +13.0 (6)  270 (1)   0    10,671
14   sign-off (9)    3        +33.9 (6)  0         +13.1 (6)  270 (1)   0    10,671
15   release (10)    3        +35.7 (6)  0         +13.0 (6)  270 (1)   0    10,671
16   sign-off (11)   3        +19.3 (6)  0         +12.0 (6)  440 (1)   0    10,749
17   sign-off (12)   3        +24.6 (6)  0         +11.9 (6)  415 (1)   0    10,791
18   release (13)    3        +24.6 (6)  0         +11.9 (6)  415 (1)   0    10,791
19   GDS (14)        3        +32.5      0         +11.0      302 (1)   0    10,792
20   sign-off (15)   3        +40.7 (6)  0         +5.7 (6)   302 (1)   0    10,792
21   GDS (16)        3        +53.2      0         +13.4      295 (1)   0    not recorded
22   GDS (17)        3        +46.8      0         +13.2      229 (1)   0    10,813
23   sign-off (18)   3        +59.6 (6)  0         +12.9 (6)  229 (1)   0    10,813
24   sign-off (19)   3        +46.5 (6)  0         +12.9 (6)  229 (1)   0    10,813
25   release (20)    3        +46.5 (6)  0         +12.9 (6)  229 (1)   0    10,813
===  ==============  =======  =========  ========  =========  ========  ===  =============

(1) gcell edges over the router's derated capacity (25% below the real one);
none is over the real capacity. (2) read by the sign-off command; the flow
read +7.7 ps. (3) killed during the constraint audit, with 22 checks passed
and no verdict. (4) the flow's own extraction; the sign-off command's slack
check passed. (5) A0 and B0, partial, see its record. (6) read by the
sign-off command. (7) A0 and B0, whole runs with the record renewed; the
figures are A0's, and B0's are in its record. (8) ``--release`` on A0 and
B0, on run 12's build. (9) B0 alone, with the kept term on its
step-priority flag, from a clean checkout; the figures are B0's, and A0's are
run 12's. (10) ``--release`` on A0 and B0, on run 14's build; the figures are
A0's, and B0's equal run 14's. (11) the 1.125 GHz speed grade ``rqc_fast`` at
888.8 ps, first layout without a threshold-voltage plan, in the working folder;
the sign-off run failed on its record alone, which did not exist yet; the
figures are the grade's. (12) A0, B0 and ``rqc_fast`` from a clean checkout,
with the record; the figures are the grade's (output cones in SLVT), and A0's
and B0's equal runs 12 and 14. (13) ``make signoff`` from a clean checkout of
e4c3561, then ``--release`` on all three on that build; the figures are the
grade's, and every figure of the three equals run 17's. (14) revision C0,
first layout, in the working folder; the figures are the flow's. (15) C0 on
run 19's layout, in the working folder, before its record existed: every check
passed but the record. (16) C0 after the review's RTL fixes, from a clean
checkout of c1b0a6a; the figures are the flow's, and its sign-off run was cut
off by a machine shutdown before its verdict. (17) C0 with the replay turn of
review row C0-8, in the working folder; the figures are the flow's. (18) C0 from a clean checkout of 0db52da with
``--record``; failed on the input buffer of ``ix_ctx_ready``, which placement
had taken out. (19) C0 from a clean checkout of 1946ca6 with ``--record``, the
buffer put back by the ECO stage; every check passed but ``rebuilt``, on the
views committed before the change, and its figures are C0's record. (20)
release 1.3: A0, B0, the speed grade and C0 built in a clean checkout of
6ba737a, then ``make signoff SIGNOFF_FLAGS=--release`` at 65c0a9c; SIGNOFF
PASS for all four, the figures are C0's, and those of A0, B0 and the grade
equal run 18's.

Runs 02 to 04 still carried the combinational APB read path, which set their
WNS; the ``clk`` domain met by +75 ps and more.

Two records stand outside the table: ``b0-eco.rst`` gives the runs of the B0
ECO, and ``ci-side-by-side.rst`` the timing of continuous integration with
its checks side by side.
