=================================================
Run 21: layout of the C0 RTL after its review
=================================================

Run 21 built C0 from a clean checkout of c1b0a6a, the RTL with the fixes of
design review rows C0-1 and C0-5 (round-robin retries ahead of ready heads,
no blocked bits, and an evicting init that waits for a due retry only while a
fill slot is free), in an empty build folder on 8 threads, and then started
``make signoff-c0 SIGNOFF_FLAGS=--record`` in the same clone. The views and
the layout picture of commit 50b5da9 come from this build.

Size and timing
===============

Flow figures, from the flow's reports (both modes at both corners in one
session), against run 19, the first C0 RTL:

=========================================  ==============  ==============
figure (flow)                              run 19          run 21
=========================================  ==============  ==============
cells after synthesis                      49,526          49,437
registers after synthesis                  18,087          18,060
cell area at the floorplan                 9,760.6 um2     9,748.9 um2
utilization at the floorplan               56.40%          56.37%
setup at SS, placement (tag class)         +67.7 ps        +65.9 ps
setup at SS, final                         +32.5 ps        +53.2 ps
hold at FF, final                          +11.0 ps        +13.4 ps
cells, final                               61,590          62,681
gcells over the derated capacity           302             295
router violations                          0               0
clock latency at SS, mean                  275.0 ps        242.7 ps
clock skew at SS                           45.8 ps         39.7 ps
worst port register offset at SS           27.7 ps         24.7 ps
=========================================  ==============  ==============

The worst setup path at placement and after routing is the S1 loop (tag
class); every path into the memory port's request register, which holds the
read-turn gates, has +59.5 ps or more after routing. The ECO stage added 609
hold cells.

Sign-off
========

The sign-off run had passed every check it had reached (lock to coverage)
when the machine was shut down, before the mutation run and the verdict. It
wrote no record, and no figure of the sign-off command comes from this run.
Its RTL was then changed again (design review, C0-8; run 22), so the run was
not repeated on this RTL.
