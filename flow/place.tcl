# Placement with scan insertion
source flow/settings.tcl

load_stage $pnr_dir/1_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock domain of a register
# The clock pin is followed back through buffers, inverters and clock gates to a port.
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

# Synchronizer stages
# Both stages of each two-flop synchronizer stay plain flops, outside every chain.
proc is_synchronizer {inst} {
  return [regexp {sync[^.]*\.stage[12]} [string map {\\ ""} [$inst getName]]]
}

# Scan flop swap
# Each plain flop takes its scan twin (same edge, drive and QN output); SE and SI are
# wired by the stitching below. The twin has more pins, which swapMaster refuses, so the
# flop is made anew under its own name with its D, CLK and QN nets.
set twin_of [dict create]
foreach line [split $scan_twins \n] {
  dict set twin_of [lindex $line 0] [lindex $line 1]
}
set scan_flops {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twin_of $master_name]} continue
  if {[is_synchronizer $inst]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twin_of $master_name]] $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  lappend scan_flops $inst
}
puts "scan: [llength $scan_flops] flops swapped, $kept synchronizer stages kept"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![is_synchronizer $inst]} {
    error "scan: $master_name [$inst getName] has no scan twin"
  }
}

# Port buffers
# Every port that switches gets a buffer of its own. The scan ports are still unread or
# tied here, so the stitching below gives them theirs.
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
buffer_ports
set port_buffers [lmap inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  set inst
}]
puts "place: [llength $port_buffers] port buffers"
# The scan enable tree below replaces the buffer of scan_en, so that one stays free.
if {$hold_port_buffers} {
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  foreach inst $port_buffers {
    if {[[$inst findITerm A] getNet] ne $scan_enable_net} { $inst setDoNotTouch 1 }
  }
}

# First placement
# A quick placement without timing gives the flops places for the chain order and the
# pins a better edge position than the floorplan's guess. Copied pins stay.
global_placement -skip_io -density 0.65
if {$pin_table eq ""} {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5
}

# Chains
# 16 chains on clk and one on aclk, for every LANES. The clk flops are dealt into a 4 x 4
# grid of tiles with equal counts (columns by x, then tiles by y), and each tile's chain
# runs in a serpentine over rows 5 um tall, so that chain wires stay short.
set domain_flops [dict create clk {} aclk {}]
foreach inst $scan_flops {
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $port]} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  set location [$inst getLocation]
  dict lappend domain_flops $port [list [lindex $location 0] [lindex $location 1] $inst]
}

proc serpentine {entries} {
  set band [expr {int(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $entry 2]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc split_even {entries parts index} {
  set sorted [lsort -integer -index $index $entries]
  set count [llength $sorted]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

set chains {}
foreach column [split_even [dict get $domain_flops clk] 4 0] {
  foreach tile [split_even $column 4 1] {
    lappend chains [serpentine $tile]
  }
}
lappend chains [serpentine [dict get $domain_flops aclk]]

# Stitching
# Each chain starts at a buffer on its scan_in port and ends at a buffer on its scan_out
# port, which replaces the tie that synthesis left there. Chains invert at every stage
# (SDFH has only QN), which the shift test allows for.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
# SE pins go behind the port buffer of scan_en for now; the scan enable tree is built
# after timing-driven placement, below.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set scan_enable [[$port_buffer findITerm Y] getNet]
  }
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

set chain_index 0
foreach chain $chains {
  set in_net [port_net "scan_in\[$chain_index\]"]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    [$block findBTerm "scan_in\[$chain_index\]"] connect $in_net
  }
  set head [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain_index"]
  [$head findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${chain_index}_head"]
  [$head findITerm Y] connect $previous

  foreach inst $chain {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain_index}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_net [port_net "scan_out\[$chain_index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  set tail [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $out_net
  puts "scan: chain $chain_index has [llength $chain] flops"
  incr chain_index
}

# Ties and buffers that drove the scan outputs
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || ![unused $inst]} continue
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
  }
}

# New flops and buffers join the supply nets.
connect_supplies

set channel [open $pnr_dir/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
  puts $channel "chain $chain_index [llength $chain] [join [lmap inst $chain {$inst getName}] { }]"
  incr chain_index
}
close $channel

# Timing-driven placement
global_placement -timing_driven -density 0.65 -skip_initial_place
estimate_parasitics -placement
report_stage 2_global_place

# Scan enable tree
# Both modes hold scan_en constant, so no repair sees its timing, and left to
# repair_design its 19,000 loads became a chain of about 20 buffers. The tree is built
# here instead, from the south-edge pin. Every SE and clock-gate test-enable pin is
# gathered through the buffers and inverter pairs that synthesis, buffer_ports and the
# timing-driven placer left, and those cells are removed. The loads are then split into
# quadrants at the medians until a group has at most 24 pins (about 30 fF with its
# wire). Each group and each node gets a buffer at its centroid, and the tree's cells
# and nets are kept from later repair.
set scan_enable_port [$block findBTerm scan_en]
set frontier [list [list [$scan_enable_port getNet] 0]]
set scan_enable_loads {}
set old_buffers {}
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net inverted
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      lappend old_buffers $inst
      lappend frontier [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      lappend old_buffers $inst
      lappend frontier [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {$inverted} {
      error "scan enable: [$inst getName] takes scan_en inverted"
    } else {
      lappend scan_enable_loads $iterm
    }
  }
}
set old_nets [lmap inst $old_buffers {[$inst findITerm Y] getNet}]
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}

set tree_nodes 0
proc scan_enable_node {loads level} {
  global tree_nodes block db
  set count [llength $loads]
  if {$count <= 24} {
    set children $loads
    set master BUFx6f_ASAP7_75t_R
  } else {
    set parts [expr {min(4, int(ceil($count / 24.0)))}]
    set halves [list $loads]
    if {$parts > 2} {
      set by_x [lsort -integer -index 1 $loads]
      set half [expr {$count / 2}]
      set halves [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
    }
    set groups {}
    foreach group $halves {
      set by_y [lsort -integer -index 2 $group]
      set half [expr {[llength $by_y] / 2}]
      lappend groups [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]
    }
    set children [lmap group $groups {scan_enable_node $group [expr {$level + 1}]}]
    set master BUFx8_ASAP7_75t_R
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap child $children {lindex $child 1}]] / double([llength $children]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap child $children {lindex $child 2}]] / double([llength $children]))}]
  set buffer [odb::dbInst_create $block [$db findMaster $master] scan_enable_buffer_${level}_$tree_nodes]
  set net [odb::dbNet_create $block scan_enable_${level}_$tree_nodes]
  incr tree_nodes
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach child $children {
    [lindex $child 0] connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

set entries {}
foreach iterm $scan_enable_loads {
  set box [[$iterm getInst] getBBox]
  lappend entries [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [scan_enable_node $entries 1] tree_input
set port_net [$scan_enable_port getNet]
lassign [$scan_enable_port getFirstPinLocation] found port_x port_y
set root [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_R] scan_enable_root]
$root setLocation $port_x [expr {$port_y + 3 * $dbu}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
# The root's output net takes a name of its own, because a Verilog netlist can't
# hold a net and an instance of the same name.
set root_net [odb::dbNet_create $block scan_enable_trunk]
[$root findITerm Y] connect $root_net
$tree_input connect $root_net
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
connect_supplies
set_dont_touch [get_nets scan_enable_*]
set_dont_touch [get_cells scan_enable_*]
puts "scan enable: [llength $scan_enable_loads] loads, [llength $old_buffers] buffers removed, [expr {$tree_nodes + 1}] tree buffers"

# Repair and legalization
# A first setup repair here lets the tree start from paths that fit the period.
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
report_stage 2_place

connect_supplies
save_stage 2_place
write_def $pnr_dir/2_place.def
write_verilog $pnr_dir/2_place.v
