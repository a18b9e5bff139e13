# Functional ECO, final database, DEF, netlist, reports and the summary against the start
source flow/eco1_settings.tcl

load_stage $pnr_dir/eco1_5_hold.odb
set block [ord::get_db_block]

# Checks
# A signal net with two or more pins and no wire counts as unrouted.
check_placement
drt::check_drc -output_file $pnr_dir/5_drc.rpt
set channel [open $pnr_dir/5_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "finish: $violations router DRC violations, [llength [unrouted_nets]] unrouted nets"
puts "finish: [check_antennas] antenna violations"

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
foreach inst [$block getInsts] {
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

# Summary against the start
# Fillers are left out of every count. The removed cells and the new clock cells (new flops
# and leaf buffers) go to files of their own, from which the sign-off's frozen table takes
# its exceptions.
set start_cells [read_start_cells]
set added {}
set clock_cells {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    if {[is_register $inst] || [string match ${eco_prefix}clkbuf_* $name]} { lappend clock_cells $name }
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { lappend moved $name }
}
set removed [lsort [lmap name [dict keys $start_cells] {expr {[dict exists $present $name] ? [continue] : $name}}]]
set channel [open $pnr_dir/eco1_rerouted_nets.txt]
set rerouted [llength [split [string trim [read $channel]] \n]]
close $channel

foreach {file names} [list eco1_removed_cells.txt $removed eco1_clock_cells.txt [lsort $clock_cells]] {
  set channel [open $pnr_dir/$file w]
  if {[llength $names] > 0} { puts $channel [join $names \n] }
  close $channel
}

set lines [list [format "eco summary: cells added %d, removed %d, resized %d, moved %d; nets rerouted %d; new clock cells %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] $rerouted [llength $clock_cells]]]
set channel [open $pnr_dir/eco1_start_slack.txt]
set before [split [string trim [read $channel]] \n]
close $channel
foreach entry $before {
  lassign $entry scene setup hold
  lappend lines [format "eco summary: %-10s setup %8s -> %8s ps, hold %6s -> %6s ps" $scene $setup \
    [scene_slack $scene max] $hold [scene_slack $scene min]]
}
foreach name [lrange $resized 0 9] { lappend lines "eco summary: resized start cell $name" }
foreach name [lrange $moved 0 9] { lappend lines "eco summary: moved start cell $name" }
set channel [open $pnr_dir/eco1_summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
