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
buffer_ports

# First placement
# A quick placement without timing gives the flops places for the chain order and the
# pins a better edge position than the floorplan's guess.
global_placement -skip_io -density 0.65
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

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
# SE pins go behind the port buffer of scan_en, which repair_design then grows into the
# scan enable's own buffer tree.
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

# Repair and legalization
# repair_design also builds the scan_en buffer tree, which the case analysis leaves
# untimed but not unbuffered. A first setup repair here lets the tree start from paths
# that fit the period.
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
