=================
Integration notes
=================

``rqc`` is a flat hard block with eight SRAM macros, placed once per shader
core. It abuts the shader on its west edge and the intersection unit on its
east edge, and its memory port on the south edge is routed to the L1. This
note gives what the chip team needs to place, connect, time and test it. The
ports and registers themselves are specified in the interface specification.

Clocks and resets
=================

=============  ==========  ===================================================
port           period      notes
=============  ==========  ===================================================
``clk``        1.0 ns      core clock, locked 1:16 to the 16 Gb/s memory pin
                           rate, so the memory port is synchronous to it
``apb_clk``    10 ns       asynchronous to ``clk``; only the register block
                           runs on it
=============  ==========  ===================================================

In scan shift every clock runs at 10 ns. No clock is divided inside the block.

``rst_n`` and ``apb_rst_n`` are active low and asynchronous at the port. Each is
synchronized into its own domain by two registers. ``rst_n`` resets the whole
``clk`` domain, so the shader side, the intersection unit and the L1 port must
be reset together with the block. ``apb_rst_n`` can be applied alone at any time.

Port timing
===========

Input and output delays are budgets from the mean clock arrival at the block's
registers, with minimum delays of zero.

=============  =======  =========  ===================================
ports          edge     budget     neighbour
=============  =======  =========  ===================================
``sh_*``       west     450 ps     shader, abutting
``ix_*``       east     400 ps     intersection unit, abutting
``mem_*``      south    550 ps     L1, routed
``apb_*``      north    5 ns       register bus
=============  =======  =========  ===================================

Every data and valid input goes straight to a register, and every output comes
from a register. The exceptions are the ready inputs ``ix_ctx_ready``,
``sh_status_ready`` and ``mem_req_ready``, which drive their output buffer's pop
and clock-gate enable directly, so they carry logic inside the block's
budget. The port drivers assumed at sign-off are ``BUFx4_ASAP7_75t_R``, with
loads of 4 fF on the abutting edges and 10 fF elsewhere.

Test
====

The block is full mux-D scan with 16 chains (``scan_in[15:0]`` and
``scan_out[15:0]``), split by clock domain: chains 0 to 14 hold the ``clk``
registers and chain 15 the ``apb_clk`` registers. ``scan_en`` is low in
functional mode. It also forces every clock gate open, so shift reaches every
register. The chains invert, because the kit's scan flop has only an inverted
output, and the chain lengths are listed with the hand-off views.

Power
=====

The block's supply pins are ``VDD`` and ``VSS`` on M9, as a mesh over the whole
block. Signals route on M1 to M7 only, so the chip may route M8 and M9 across
the block away from the mesh. The static IR-drop limit of 2% per rail is the
block's share of the chip's budget, counted at the block's M9 pins with 6 mW
for each SRAM macro.

Revisions
=========

A0 and B0 have the same ports, pins, outline and power grid. B0 is a metal-only
change from spare cells, and its two changes are described in the interface
specification, section Revision B0.
