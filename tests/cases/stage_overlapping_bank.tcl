# Bank 1 is moved onto bank 0.
proc damage {} {
  set block [ord::get_db_block]
  set bank0 [$block findInst u_banks/u_bank_0/u_ram]
  set bank1 [$block findInst u_banks/u_bank_1/u_ram]
  $bank1 setPlacementStatus PLACED
  $bank1 setLocation [[$bank0 getBBox] xMin] [[$bank0 getBBox] yMin]
  $bank1 setPlacementStatus FIRM
}
