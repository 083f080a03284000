source flow/settings.tcl
open_stage 2_5_taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, and via stacks from the rails to the M9 straps, which are the
# block's supply pins. An M8 strap here would cover the rails beneath it and cut them off, so M8 is
# used over the banks alone, where there are no rows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# The default arrays break the cut spacing rules at sign-off: V6 wants 45 nm between cuts and V8
# 57 nm, and one pitch serves the whole stack, so it is set for V8 (run 7: 2,077 V8.S.1-2 markers
# at a pitch of 0.078).
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# BANK GRID
# The banks bring VDD and VSS out as M4 bars across their width. M5 straps pick them up, and M8 straps
# carry them to the M9 straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $sram \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width $sram_strap_width -spacing 0.072 -pitch $sram_strap_pitch -offset 1.0
add_pdn_stripe -grid banks -layer M8 -width $strap_width -spacing $strap_spacing -pitch $bank_strap_pitch -offset 2.0
add_pdn_connect -grid banks -layers {M4 M5}
# An M6 shape may be at most 640 nm across the layer's direction, and a full array under a 1.6 um
# M8 strap left 1.5 um tall M6 pads (run 7: M6.W.2 by bank 7), so the stack takes six rows of cuts.
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
# Wider V8 arrays break the wire spacing in the GDS.
add_pdn_connect -grid banks -layers {M8 M9} -cut_pitch 0.114

pdngen
check_supplies -floorplanning

save_stage 2_6_grid
