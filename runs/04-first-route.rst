=====================================
Run 04: first routing, macro spacing
=====================================

``make route`` at ``WAYS`` = 3 took the run 03 tree (with hold delay cells)
through global and detailed routing on M2 to M7.

Global routing first put 96,937 tracks over capacity on 34,537 gcell edges,
and after nine more rounds 597 tracks on 543 edges, all within the real
capacity (the router derates it by 25%). The tightest gcell was at 107% of
the derated capacity. Layer use was M2 18%, M3 36%, M4 37%, M5 28%, M6 38%,
M7 31%.

Detailed routing left 76 violations after 12 rounds, all at the macro
columns. The two columns stood 0.014 um apart, while wide metal on M4 needs
0.072 um, which gave 40 spacing markers between macros. The lowest pin of
each macro (``rd_out[0]``) sat 0.048 um above the macro below, which gave 3
shorts and 6 spacing markers.

Setup still missed by 204 ps on the APB read path (registered in the RTL
after this run), and hold at FF was +4.3 ps.

Fix: a gap of 0.08 um between the columns (0.122 um after snapping to the
site grid) and 0.288 um (six M4 tracks) between banks, in the floorplan
settings and the floorplan check.
