# Settings and helpers of the functional ECO stages
source flow/settings.tcl

set ::clock_tree_built 1
set eco_base [setting ECO_BASE_PNR build/dunnock_pwl4/pnr]
set eco_prefix eco1_

# Start cells
# The netlist stage lists every cell of the frozen layout but the fillers, with its master,
# place and orientation. Later stages tell start cells from new ones by this list.
proc read_start_cells {} {
  global pnr_dir
  set channel [open $pnr_dir/eco1_start_cells.txt]
  set cells [dict create]
  while {[gets $channel line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $cells
}

proc is_filler {inst} {
  return [[$inst getMaster] isFiller]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Nets whose pins change lose their wires at once, so that every net without a wire is
# one that the routing stage connects again.
proc drop_wire {net} {
  if {$net eq "NULL" || [$net isSpecial]} return
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The scan enable tree is dont_touch, which odb also holds against new pins.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  drop_wire $net
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  drop_wire $net
}

proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend nets $net }
  }
  return $nets
}

# Start cells held
# During a repair, start cells and the nets that neither lost their wires nor reach a new
# cell are held by set_dont_touch, so that only new cells are sized and buffers go only on
# changed nets. Start cells are locked too, since repair may move cells that it does not
# size, and every other cell that a repair leaves as it was is locked through legalization.
proc hold_start_cells {} {
  global held_cells held_nets locked_cells
  set block [ord::get_db_block]
  set start_cells [read_start_cells]
  set held_cells {}
  set held_nets {}
  set locked_cells {}
  set open [dict create]
  foreach net [unrouted_nets] { dict set open [$net getName] 1 }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      if {![$inst isDoNotTouch]} { lappend held_cells [$inst getName] }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_cells $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set open [[$iterm getNet] getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {![dict exists $open [$net getName]]} { lappend held_nets [$net getName] }
  }
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held_nets]
  puts "eco: [llength $held_cells] start cells and [llength $held_nets] nets held"
}

# The router leaves dont_touch nets out of its antenna repair, so the holds are lifted ahead
# of routing.
proc release_start_cells {} {
  global held_cells held_nets locked_cells
  foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells $held_cells]
  unset_dont_touch [get_nets $held_nets]
}

proc place_new_cells {keep} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Pins of every net that a repair may change: cell, pin, master and place
proc free_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Repair round on routed wires
# The repair runs inside an incremental routing session with the start cells held. Cells
# that it leaves as they were stay locked through legalization. Every net whose pins, or
# the cells, masters or places behind them, changed loses its wires and is routed again.
set rerouted [dict create]
proc route_open_nets {label} {
  global pnr_dir rerouted
  set nets [unrouted_nets]
  foreach net $nets { dict set rerouted [$net getName] 1 }
  puts "eco $label: [llength $nets] nets to route"
  global_route -end_incremental
  detailed_route -output_drc $pnr_dir/eco1_route_drc.rpt -verbose 1
}

proc repair_round {label repair} {
  global_route -start_incremental
  hold_start_cells
  set masters_before [cell_masters]
  set pins_before [free_net_pins]
  uplevel #0 $repair
  set keep [dict create]
  dict for {name master} $masters_before {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} { dict set keep $name 1 }
  }
  place_new_cells $keep
  set block [ord::get_db_block]
  dict for {name pins} [free_net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      drop_wire [$block findNet $name]
    }
  }
  release_start_cells
  route_open_nets $label
  extract_parasitics -for_timing
}

proc write_rerouted {} {
  global pnr_dir rerouted
  set file $pnr_dir/eco1_rerouted_nets.txt
  set names {}
  if {[file exists $file]} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
  }
  set channel [open $file w]
  puts $channel [join [lsort -unique [concat $names [dict keys $rerouted]]] \n]
  close $channel
}

# Fill
# The start's fillers go back at their places and under their names wherever no new cell
# lies, and only the gaps beside new cells get new fill, under a prefix of their own.
proc restore_fillers {} {
  global pnr_dir thresholds
  set block [ord::get_db_block]
  set db [ord::get_db]
  set start_cells [read_start_cells]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [is_filler $inst]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set displaced 0
  set channel [open $pnr_dir/eco1_start_fillers.txt]
  while {[gets $channel line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free || [$block findInst $name] ne "NULL"} {
      incr displaced
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  close $channel
  set fillers {}
  foreach vt $thresholds {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement -prefix ECO1_FILL_ $fillers
  puts "eco fill: $restored start fillers back in place, $displaced displaced"
}
