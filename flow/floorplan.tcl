source flow/settings.tcl

# NETLIST
read_lefs
read_liberties
read_verilog $build/1_synth.v
link_design $design
read_constraints
set_parasitics
set_cell_use

# CORE SIZE
# The outline was frozen at RTL freeze. It was sized so that the synthesized cells and the banks filled
# 53% of the core, in a die of the planned aspect ratio, with the south edge on an M4 track so that
# banks flush with it have their pins on track. The starting utilization is still recorded, and the
# floorplan check holds it to the plan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set width $core_width
set height $core_height
puts [format "cell and macro area %.1f um2, core %.3f x %.3f um, %.1f%% at the start" $area $width $height [expr {100.0 * $area / ($width * $height)}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$width + 2 * $core_margin_x}] [expr {$height + 2 * $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y [expr {$width + $core_margin_x}] [expr {$height + $core_margin_y}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block start_utilization [expr {$area / ($width * $height)}]

# TIE CELLS
foreach {cell pin} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$pin
}

# REGISTER FILE THRESHOLD VOLTAGE
# Synthesis maps for delay and takes SLVT cells into the copies, mostly fan-out buffers: in run 14 they
# drew 6.2 mW of the copies' 9.4 mW at TT on the workload (signoff's power report), and an SLVT buffer
# takes 15 to 20% more energy a transition than its LVT twin, while the regfile path group kept 213.8 ps
# of setup slack at SS. The copies' cells start as LVT, and timing repair takes SLVT back where a path
# needs it.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match {u_regfile/*} [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "[$inst getName]: $name has no LVT twin"
  }
  $inst swapMaster $master
  incr swapped
}
puts "register file: $swapped SLVT cells to LVT"

save_stage 2_1_floorplan
