set block [ord::get_db_block]
set moved [$block findInst u_core.u_hist_0.u_mem]
set other [$block findInst u_core.u_hist_1.u_mem]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$other getLocation]
$moved setPlacementStatus FIRM
