=============================
Run 02: first placement
=============================

The first placement at ``WAYS`` = 3 ran the whole flow up to detailed
placement: floorplan from 56% utilization, power grid, scan swap and
stitching, spares, global placement, repair at the slow corner. Clocks are
ideal at this stage. The RTL was the working copy of commit 5e76b48 with the
register block of that time.

========================  ======================================
figure                    value
========================  ======================================
core                      186.1 x 211.7 um, bank 0 at the top
utilization               56.0% at the floorplan, 57.5% placed
WNS / TNS at SS           -192.4 ps / -5,957 ps
worst ``clk`` path        +89.3 ps
cells                     61,607 (RVT 43,876, LVT 13,014, SLVT 4,717)
SLVT share                7.7%
scan chains               15 of 1,179 or 1,180 flops, one of 94
spare groups              69, farthest cell 20.0 um from a group
run time                  floorplan 2.5 s, power grid 1.1 s, placement 37 s
========================  ======================================

Every failing endpoint is an ``apb_prdata`` or ``apb_pslverr`` bit, so the
whole miss is the combinational read path of run 01. The ``clk`` domain
meets with 89 ps to spare, and its worst path runs from ``mem_req_ready`` to
the victim send pointer, which is the ready input that drives a buffer's pop
as the plan allows.

The placer put the whole tag unit in the east region, while the step front
end is in the west, so the one-cycle S1 loop crosses the macro field. It
meets, so no fence was added, but the clock tree and routing runs will show
whether it holds.
