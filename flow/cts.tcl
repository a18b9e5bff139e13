# Clock trees, the early macro branch, and timing repair
source flow/settings.tcl

load_stage $pnr_dir/2_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement

# Macro clock pins off
# The tree builder would balance the macros with the registers. Their clock pins are
# taken off here and get a branch of their own after the register tree is built, about
# 40 ps ahead of the registers, so the macros' 50 ps hold costs few buffers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set iterm [$inst findITerm clk]
  lappend macro_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# Trees
# Both trees start at their ports, clk at the middle of the south edge and aclk on the
# north edge. LVT buffers (tree_vt in the settings) keep the insertion delay, and so the
# derated part of every clock path, short. CTS_ARGS and MACRO_CTS_ARGS take the tool's
# own limits on skew.
set tree_buffers [lmap size {4 6f 8 12f} {string cat BUFx${size}_ASAP7_75t_ $tree_vt}]
set_cts_config -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_$tree_vt -apply_ndr half
set_max_transition 50 -clock_path [all_clocks]
clock_tree_synthesis -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[setting CTS_ARGS ""]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $pnr_dir/3_cts_latency.rpt

# Arrival of a pin, late rise at the slow corner, in ps
proc rise_arrival {pin {clock clk}} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+)} $line -> name early late] && $name eq $clock} {
      return $late
    }
  }
  return ""
}

# Mean register latency of a clock
proc register_latency {clock} {
  set latencies {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set arrival [rise_arrival $pin $clock]
    if {$arrival ne ""} { lappend latencies $arrival }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# aclk to clk's insertion delay
# The skew between the two trees comes straight off the single-cycle crossings. The
# builder balances each tree alone, so the aclk root gets a chain of delay buffers at its
# port until its registers' mean arrival is within 6 ps of clk's, or within half the delay
# that the last buffer added. A chain that ends past clk's arrival by most of a buffer's
# delay left the derivative's crossings 33 ps apart after routing, since the extracted clk
# tree comes out faster than this estimate by more than the short aclk tree does.
set clk_latency [register_latency clk]
set aclk_port_net [[$block findBTerm aclk] getNet]
lassign [[$block findBTerm aclk] getFirstPinLocation] found port_x port_y
set delay_location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) - 5.0}]]
set buffer_delay 0.0
for {set stage 0} {$stage < 60} {incr stage} {
  set aclk_latency [register_latency aclk]
  if {$aclk_latency > $clk_latency - max(6.0, $buffer_delay / 2)} break
  insert_buffer -net [$aclk_port_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name aclk_delay -net_name aclk_delay -location $delay_location
  estimate_parasitics -placement
  set buffer_delay [expr {[register_latency aclk] - $aclk_latency}]
}
puts [format "cts: register latency clk %.1f ps, aclk %.1f ps after %d delay buffers" \
  $clk_latency [register_latency aclk] $stage]

set register_latency $clk_latency
set macro_target [expr {$register_latency - 40.0}]
puts [format "cts: macro target %.1f ps" $macro_target]

# Early macro branch
# The macros get a tree of their own, fed from the clk port next to the root of the
# register tree. Built with the large buffers alone and 80 ps edges at the macro pins, it
# is shallower than the register tree, and delay buffers ahead of its root then bring its
# mean arrival to the target.
set clk_port [$block findBTerm clk]
lassign [$clk_port getFirstPinLocation] found port_x port_y
set macro_root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] macro_clock_root]
$macro_root setLocation $port_x [expr {$port_y + 5 * $dbu}]
$macro_root setPlacementStatus PLACED
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$macro_root findITerm A] connect [$clk_port getNet]
[$macro_root findITerm Y] connect $macro_net
foreach entry $macro_clock_pins {
  [lindex $entry 0] connect $macro_net
}
connect_supplies
set_cts_config -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L
set_max_transition 80 -clock_path [all_clocks]
clock_tree_synthesis -clk_nets macro_clock {*}[setting MACRO_CTS_ARGS ""]
set_max_transition 50 -clock_path [all_clocks]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc macro_latency {pins} {
  set arrivals [lmap entry $pins {rise_arrival [get_pins [[[lindex $entry 0] getInst] getName]/clk]}]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set delay_location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 4.0}]]
for {set stage 0} {$stage < 40} {incr stage} {
  if {[lindex [macro_latency $macro_clock_pins] 0] > $macro_target - 10.0} break
  insert_buffer -load_pins [get_pins macro_clock_root/A] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name macro_clock_delay -net_name macro_clock_delay -location $delay_location
  estimate_parasitics -placement
}
lassign [macro_latency $macro_clock_pins] mean earliest latest
puts [format "cts: macro clock %.1f ps (%.1f to %.1f) after %d delay buffers, registers at %.1f ps" \
  $mean $earliest $latest $stage $register_latency]
detailed_placement
estimate_parasitics -placement

# Constraints behind the tree
# The port budgets count from the mean clock arrival, so both modes' SDC are read again
# now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 3_cts_before_repair

# Repair at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew > $pnr_dir/3_cts_skew.rpt
report_clock_latency >> $pnr_dir/3_cts_latency.rpt
report_stage 3_cts

connect_supplies
save_stage 3_cts
write_def $pnr_dir/3_cts.def
