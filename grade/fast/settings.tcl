# Settings of the 1.125 GHz speed grade, set over flow/settings.tcl

# The cells between the shader, link and memory ports and their registers are SLVT from
# placement on (doc/plan.rst, speed grade)
set port_cone_flavour SL
