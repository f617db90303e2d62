=====================================
Run 03: first clock tree, hold repair
=====================================

The first clock tree was built on a copy of the run 02 placement, with the
planned trunk (a buffer at the north edge, a repeater down the west side of
the state column, the root at the centre of the memory strip).

The tree had 17,699 ``clk`` sinks at 319 to 334 ps of insertion delay at SS.
Before repair, hold missed by 45.3 ps at SS and 35.5 ps at FF in func mode.
Hold repair with plain buffers then inserted 6,374 buffers for 2,975
endpoints.

Of the 1,999 failing endpoints at FF, 1,573 were D pins right behind input
ports (``sh_step_payload`` into the step skid buffer, ``ix_upd_data`` into
the update skid buffer, ``mem_rsp_data`` into the fill buffer). Their minimum
input delay of zero counts from the mean clock arrival with the early derate,
while the capturing clock carries the late derate, which opens 20 to 30 ps
before the 8 ps uncertainty and the flop's hold time are counted. The other
426 were scan paths between neighbouring flops.

Fix: hold repair may use the kit's hold delay cells, which the platform bars
by default. The second clock-tree run, the start of run 04, needed 3,130 hold cells
instead of 6,374, at 65,030 cells in all.

=================  =============================  ==========
figure             buffers only                   with delay cells
=================  =============================  ==========
hold cells         6,374                          3,130
hold WNS at FF     not read (the stage stopped    +6.7 ps
                   at its constraint check)
clk skew SS / FF   14.8 ps (tree builder)         35.4 / 22.6 ps
=================  =============================  ==========
