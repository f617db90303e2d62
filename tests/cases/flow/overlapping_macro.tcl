# Move bank 1's state macro half onto bank 0's
set block [ord::get_db_block]
set state [lsearch -all -inline -glob [lsort [lmap inst [macro_instances] {$inst getName}]] *state*]
set anchor [$block findInst [lindex $state 0]]
set moved [$block findInst [lindex $state 1]]
lassign [$anchor getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y - 20000}]
$moved setPlacementStatus FIRM
