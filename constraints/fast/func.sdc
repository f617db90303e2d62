# rqc 1.125 GHz speed grade, functional mode (times in ps, loads in fF): the 1.0 GHz
# grade's constraints at a core clock period of 888.8 ps. The port budgets stay absolute,
# since the wires to the neighbours and to the L1 do not shrink with the period.
set core_period 888.8
source [file join [file dirname [info script]] .. func.sdc]
