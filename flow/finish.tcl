# Final database, DEF, netlist and reports
source flow/settings.tcl

set ::clock_tree_built 1
load_stage $pnr_dir/4_eco.odb

# Checks
# A signal net with two or more pins and no wire counts as unrouted.
check_placement
drt::check_drc -output_file $pnr_dir/5_drc.rpt
set channel [open $pnr_dir/5_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "finish: $violations router DRC violations, $unrouted unrouted nets"

# The DEF and database are written ahead of extraction, which drops the router's patches.
save_stage 5_final
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v

# Timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 5_final
report_clock_skew > $pnr_dir/5_final_skew.rpt
report_clock_latency >> $pnr_dir/5_final_skew.rpt
report_power -scene slow > $pnr_dir/5_final_power.rpt

# Threshold mix
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "finish: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]
