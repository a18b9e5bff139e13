# Functional ECO, hold repair at the fast corner on extracted wires, then fill
source flow/eco1_settings.tcl

# Fast corner alone, for the port budgets, as in the frozen flow's hold ECO
read_physical
define_corners fast
foreach file [corner_libs FF] {
  read_liberty -corner fast $file
}
read_db $pnr_dir/eco1_4_repair.odb
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene shift_fast -mode shift -liberty [corner_libs FF]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

proc hold_summary {label} {
  puts [format "eco %s: hold fast %s, shift_fast %s; setup fast %s" $label \
    [scene_slack fast min] [scene_slack shift_fast min] [scene_slack fast max]]
}
hold_summary before

# Repair
# Only ends that miss the margin are repaired (ECO_HOLD_ARGS), as in the frozen flow's
# hold ECO, since this session can't see the slow corner's setup.
set hold_margin [setting ECO_HOLD_MARGIN_PS 10]
proc worst_hold {} {
  return [expr {min([scene_slack fast min], [scene_slack shift_fast min])}]
}
if {[worst_hold] < $hold_margin} {
  repair_round hold {
    repair_timing -hold -hold_margin $hold_margin {*}[setting ECO_HOLD_ARGS ""]
  }
  hold_summary "after repair"
}

# Ends at start cells
# Repair can't put a buffer ahead of a pin of a dont_touch cell, so an end at a start cell
# that still misses the margin, on a net that the patch changed, gets a buffer of its own
# there. An end on a net that the patch left alone is only reported.
proc buffer_start_ends {margin} {
  set done [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {![$inst isDoNotTouch]} continue
    if {[$net isDoNotTouch]} {
      puts [format "eco hold: %s misses by %.1f ps on the unchanged net %s" $name [expr {$margin - [get_property $path slack]}] [$net getName]]
      continue
    }
    $inst setDoNotTouch 0
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${::eco_prefix}hold -net_name ${::eco_prefix}hold_net
    $inst setDoNotTouch 1
    puts "eco hold: buffer ahead of $name"
  }
}
if {[worst_hold] < $hold_margin} {
  repair_round "start ends" {
    buffer_start_ends $hold_margin
  }
  hold_summary "after buffers at start cells"
}
write_rerouted

restore_fillers
connect_supplies
check_placement
save_stage eco1_5_hold
