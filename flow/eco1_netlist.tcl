# Functional ECO, netlist patch: the cones of the new and changed registers copied into the
# frozen layout, then the gates left without loads removed
source flow/eco1_settings.tcl

load_stage $eco_base/5_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Start timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage eco1_0_start
set channel [open $pnr_dir/eco1_start_slack.txt w]
foreach scene {slow fast shift_slow shift_fast} {
  puts $channel "$scene [scene_slack $scene max] [scene_slack $scene min]"
}
close $channel

set cells_channel [open $pnr_dir/eco1_start_cells.txt w]
set fillers_channel [open $pnr_dir/eco1_start_fillers.txt w]
foreach inst [$block getInsts] {
  set channel [expr {[is_filler $inst] ? $fillers_channel : $cells_channel}]
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $cells_channel
close $fillers_channel

# Cone inputs in the layout
# A register's net is taken from the pin of the same name. Where the layout's flop has only
# the other output, an inverter of the ECO gives the polarity of the new netlist.
set complement {Q QN QN Q}
set inverters 0
proc register_net {name pin} {
  global block db complement inverters eco_prefix
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: register $name is not in the layout" }
  set iterm [$inst findITerm $pin]
  set invert 0
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [dict get $complement $pin]]
    set invert 1
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${eco_prefix}[$inst getId]_[[$iterm getMTerm] getName]]
    connect_pin $iterm $net
  }
  if {!$invert} { return $net }
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${eco_prefix}polarity_$inverters]
  set output [odb::dbNet_create $block ${eco_prefix}polarity_net_$inverters]
  incr inverters
  connect_pin [$inverter findITerm A] $net
  connect_pin [$inverter findITerm Y] $output
  return $output
}

# An input port's cone input is the net behind its port buffer, past any hold buffers
# that repair put between the port and that buffer.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: port $name is not in the layout" }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} break
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc macro_net {name pin} {
  global block eco_prefix
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: macro $name is not in the layout" }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${eco_prefix}[$inst getId]_$pin]
    connect_pin $iterm $net
  }
  return $net
}

proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Patch
set cones [setting ECO_CONES $pnr_dir/eco1_cones.tcl]
set channel [open $cones]
set edits [split [string trim [read $channel]] \n]
close $channel
set old_nets {}
set counts [dict create new 0 changed 0 cell 0]
foreach edit $edits {
  if {[string index $edit 0] eq "#"} continue
  switch [lindex $edit 0] {
    register {
      lassign $edit - kind name master
      if {$kind eq "new"} {
        odb::dbInst_create $block [$db findMaster $master] $name
      } elseif {[$block findInst $name] eq "NULL"} {
        error "eco: changed register $name is not in the layout"
      }
      dict incr counts $kind
    }
    cell {
      lassign $edit - name master
      set found [$db findMaster $master]
      if {$found eq "NULL"} { error "eco: no master $master for $name" }
      odb::dbInst_create $block $found $name
      dict incr counts cell
    }
    pin {
      lassign $edit - name pin kind
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no cell $name for '$edit'" }
      set iterm [$inst findITerm $pin]
      switch $kind {
        net { set net [eco_net [lindex $edit 4]] }
        register { set net [register_net [lindex $edit 4] [lindex $edit 5]] }
        port { set net [port_net [lindex $edit 4]] }
        macro { set net [macro_net [lindex $edit 4] [lindex $edit 5]] }
        default { error "eco: unknown cone input $kind in '$edit'" }
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        disconnect_pin $iterm
      }
      connect_pin $iterm $net
    }
    default {
      error "eco: unknown edit '$edit'"
    }
  }
}
puts [format "eco netlist: %d new registers, %d changed registers, %d cone cells, %d polarity inverters" \
  [dict get $counts new] [dict get $counts changed] [dict get $counts cell] $inverters]

# Dead gates
# Gates whose outputs drive nothing are removed, starting from the nets that lost a load,
# until none is left. Registers, macros, taps and fill are never removed.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { return 0 }
  if {[is_register $inst]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set worklist [lmap net $old_nets {$net getName}]
while {[llength $worklist] > 0} {
  set net [$block findNet [lindex $worklist end]]
  set worklist [lrange $worklist 0 end-1]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![sweepable $inst]} continue
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      disconnect_pin $pin
      lappend worklist [$pin_net getName]
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    break
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set channel [open $pnr_dir/eco1_swept_cells.txt w]
puts $channel [join $removed \n]
close $channel
puts "eco netlist: [llength $removed] dead gates removed"

connect_supplies
save_stage eco1_1_netlist
