# rqc 1.125 GHz speed grade, scan shift mode (times in ps, loads in fF): the 1.0 GHz
# grade's shift constraints, with the functional port paths bounded to the speed grade's
# core clock period of 888.8 ps
set core_period 888.8
source [file join [file dirname [info script]] .. shift.sdc]
