# Functional ECO, placement: new cells placed among the locked start cells, new flops
# swapped to scan flops, stitched into the chains and joined to the clock tree
source flow/eco1_settings.tcl

load_stage $pnr_dir/eco1_1_netlist.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
remove_fillers

# First places
# Each new cell goes to the mean of the pins that it connects to, counting the other new
# cells at their places of the round before, so that cells between two new ones settle.
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend new_cells $inst }
}
proc pin_point {iterm places} {
  set inst [$iterm getInst]
  if {[$inst isPlaced]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[dict exists $places [$inst getName]]} { return [dict get $places [$inst getName]] }
  return {}
}
set places [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [pin_point $other $places]
        if {$point ne ""} { lappend points $point }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend points [list $x $y] }
      }
    }
    if {[llength $points] == 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set places [$inst getName] [list $x $y]
  }
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
proc set_place {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  set point [expr {[dict exists $places [$inst getName]] ? [dict get $places [$inst getName]] : $center}]
  set_place $inst $point
}
puts "eco place: [llength $new_cells] new cells"

# Scan flop swap, as in the frozen flow
# The twin has more pins than the plain flop, so the flop is made anew under its own name
# and place, with its D and QN nets.
set twin_of [dict create]
foreach line [split $scan_twins \n] {
  dict set twin_of [lindex $line 0] [lindex $line 1]
}
proc is_synchronizer {inst} {
  return [regexp {sync[^.]*\.stage[12]} [string map {\\ ""} [$inst getName]]]
}
set new_flops {}
foreach inst $new_cells {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twin_of $master_name] || [is_synchronizer $inst]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set nets [lmap pin {D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twin_of $master_name]] $name]
  foreach pin {D QN} net $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend new_flops $inst
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]

# Clock domain of a register, as the frozen flow traces it
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {point candidates} {
  return [lindex [nearest_entry $point $candidates] 0]
}

proc nearest_entry {point candidates} {
  lassign $point x y
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    lassign [lindex $candidate 1] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $candidate 0]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Clock
# New flops join the register tree of clk. The tree was built with clusters of at most 24
# sinks, and 438 of its 458 ungated register leaves are full, so a leaf with room is mostly
# far away: put there, the new counter's flops missed hold by 82 ps and, once repaired, setup
# by 124 ps. A new flop therefore goes on the nearest leaf that drives only register clock
# pins and has fewer than 24 sinks if that leaf is within ECO_LEAF_REACH of the nearest
# register leaf of all. Otherwise it opens a leaf of its own: a copy of that nearest leaf's
# buffer, on the same branch net, which later new flops nearby may join. An old leaf takes
# at most ECO_LEAF_SINKS new flops, since each one makes it later for the old ones.
set leaves [dict create]
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set sinks {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
      set registers_only 0
    } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $net [center $inst]]
    } else {
      set registers_only 0
    }
  }
  if {$registers_only && [llength $sinks] > 0} {
    dict set leaves [$net getName] [list [llength $sinks] 0 $sinks]
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco clock: leaf [$net getName] has no driver"
}

set leaf_sinks [setting ECO_LEAF_SINKS 2]
set leaf_reach [expr {[setting ECO_LEAF_REACH_UM 10] * $dbu}]
set new_leaves {}
foreach inst $new_flops {
  set point [center $inst]
  set all_sinks {}
  set open_sinks {}
  dict for {name leaf} $leaves {
    lassign $leaf count added sinks
    lappend all_sinks {*}$sinks
    set limit [expr {[string match ${eco_prefix}* $name] ? 24 : $leaf_sinks}]
    if {$count < 24 && $added < $limit} { lappend open_sinks {*}$sinks }
  }
  lassign [nearest_entry $point $all_sinks] nearest_leaf nearest_distance
  lassign [nearest_entry $point $open_sinks] open_leaf open_distance
  if {$open_leaf ne "" && $open_distance <= $nearest_distance + $leaf_reach} {
    set leaf $open_leaf
  } else {
    set sibling [leaf_driver $nearest_leaf]
    set index [llength $new_leaves]
    set buffer [odb::dbInst_create $block [$sibling getMaster] ${eco_prefix}clkbuf_$index]
    set leaf [odb::dbNet_create $block ${eco_prefix}clknet_$index]
    $leaf setSigType CLOCK
    if {[$nearest_leaf getNonDefaultRule] ne "NULL"} { $leaf setNonDefaultRule [$nearest_leaf getNonDefaultRule] }
    connect_pin [$buffer findITerm A] [[$sibling findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    lappend new_leaves $buffer
    dict set leaves [$leaf getName] [list 0 0 {}]
    puts "eco clock: new leaf [$leaf getName] beside [$nearest_leaf getName]"
  }
  connect_pin [$inst findITerm CLK] $leaf
  lassign [dict get $leaves [$leaf getName]] count added sinks
  dict set leaves [$leaf getName] [list [expr {$count + 1}] [expr {$added + 1}] [linsert $sinks end [list $leaf $point]]]
  puts "eco clock: [$inst getName] on [$leaf getName], now [expr {$count + 1}] sinks"
}

# Each new leaf buffer goes to the middle of its flops.
foreach buffer $new_leaves {
  set points [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : [center [$iterm getInst]]}
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set_place $buffer [list $x $y]
}
connect_supplies

# Chains
# A new flop goes into the chain of the nearest chain flop on clk, right after it, and takes
# that flop's scan enable net. The chain's next element, a scan input or the buffer of the
# scan output, is found by walking back from it through the buffers that repair left on
# the chain, to the pin that the old flop drove.
# The chain file is read as words, not as a Tcl list, so that the escapes in the names stay.
set chains {}
set channel [open $eco_base/scan_chains.txt]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ne "chain"} continue
  lappend chains [lrange $words 3 end]
}
close $channel
set chain_of [dict create]
set candidates {}
set chain_index 0
foreach chain $chains {
  set domain [clock_port [[$block findInst [lindex $chain 0]] findITerm CLK]]
  foreach name $chain {
    dict set chain_of $name $chain_index
    if {$domain eq "clk"} { lappend candidates [list $name [center [$block findInst $name]]] }
  }
  incr chain_index
}

proc chain_entry {iterm net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[$iterm getNet] eq $net} { return $iterm }
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
    set iterm [[$driver getInst] findITerm A]
  }
  error "eco scan: no chain path from [[$iterm getInst] getName] back to [$net getName]"
}

foreach inst $new_flops {
  set previous [$block findInst [nearest [center $inst] $candidates]]
  set index [dict get $chain_of [$previous getName]]
  set chain [lindex $chains $index]
  set position [lsearch -exact $chain [$previous getName]]
  set previous_net [[$previous findITerm QN] getNet]
  if {$position < [llength $chain] - 1} {
    set next_pin [[$block findInst [lindex $chain [expr {$position + 1}]]] findITerm SI]
  } else {
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set next_pin ""
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} { set next_pin [[$candidate getInst] findITerm A] }
    }
  }
  set entry [chain_entry $next_pin $previous_net]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${eco_prefix}scan_[$inst getId]]
    [$inst findITerm QN] connect $output
  }
  disconnect_pin $entry
  connect_pin $entry $output
  connect_pin [$inst findITerm SI] $previous_net
  connect_pin [$inst findITerm SE] [[$previous findITerm SE] getNet]
  lset chains $index [linsert $chain [expr {$position + 1}] [$inst getName]]
  dict set chain_of [$inst getName] $index
  puts "eco scan: [$inst getName] into chain $index after [$previous getName]"
}

set channel [open $pnr_dir/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
  puts $channel "chain $chain_index [llength $chain] [join $chain { }]"
  incr chain_index
}
close $channel
puts "eco scan: [llength $new_flops] new scan flops in the chains"

# Legalization with every start cell locked
place_new_cells [read_start_cells]
connect_supplies
save_stage eco1_2_place
