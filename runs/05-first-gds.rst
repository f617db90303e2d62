================================
Run 05: first GDS, tree root
================================

The flow ran from synthesis to GDS on the RTL with the registered APB read
and the floorplan with macro gaps: core 184.68 x 213.84 um (792 rows), 55.99%
at the floorplan.

===================================  ===================  ====================
figure                               root in the strip    root at mid height
===================================  ===================  ====================
insertion delay at SS                374 to 391 ps        311 to 330 ps
skew SS / FF after repair            62.4 / 37.5 ps       21 / 26 ps (before
                                                          repair)
port registers from the mean, SS     35.5 ps (bound 30)   within the bound
===================================  ===================  ====================

With the root at the centre of the memory strip, 190 um of wire separated it
from the north regions, and the port registers there lay 35.5 ps from the
mean arrival, beyond the sign-off bound of 30 ps at ASAP7. Moving the root
beside the state column at mid height, with one BUFx16f at the port and one
at the root, gave 21 ps of skew. A tighter ``-max_skew`` of 40 ps did not help
further.

Routing finished with no router violations. The router's checker found 2
markers (M2 end-of-line keep-out) where the pin keep-outs on the top edge
stopped at the core edge and cut the top VSS rail; the keep-outs now run to
the die edge. Setup was +42.0 ps at SS and hold +5.9 ps at FF.

A sign-off run limited to slack, electrical and clocks then passed slack and
failed electrical on 7 pins over the 0.32 ns slew limit at SS (an INVx1 repair
buffer driving 80 um across the macro columns), which the flow's own estimate
did not see.
