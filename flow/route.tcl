# Global and detailed routing, then fill
source flow/settings.tcl

set ::clock_tree_built 1
load_stage $pnr_dir/3_cts.odb

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations 30 -congestion_report_file $pnr_dir/4_congestion.rpt \
  -guide_file $pnr_dir/4_route.guide -verbose
estimate_parasitics -global_routing
report_stage 4_global_route

# Repair on global routes
# The routes of the nets that repair touches are updated when the session ends.
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $pnr_dir/4_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 4_global_route_repair
save_stage 4_global_route

# Detailed route
detailed_route -output_drc $pnr_dir/4_route_drc.rpt -verbose 1

# Fill
place_fillers
connect_supplies
check_placement

save_stage 4_route
write_def $pnr_dir/4_route.def
