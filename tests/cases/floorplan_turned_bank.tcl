# Bank 2 turned so that its pins face away from its pair's channel; tools/check_floorplan.tcl must fail.
set inst [[ord::get_db_block] findInst u_banks/u_bank_2/u_ram]
$inst setPlacementStatus PLACED
$inst setOrient R0
