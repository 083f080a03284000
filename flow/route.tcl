source flow/settings.tcl
open_stage 4_cts
set ::clock_tree_built 1
read_constraints

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/5_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage 5_1_global_route

repair_timing -setup -repair_tns 100 -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repaired.rpt
estimate_parasitics -global_routing
global_connect
save_stage 5_1_global_route

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

save_stage 5_2_route
