# Floorplan and scan targets of the placed design and the layout settings
#
# usage: FLOORPLAN_DEF=... PLACED_DEF=... [LAYOUT_SETTINGS=flow/settings.tcl] openroad -exit scripts/check_floorplan.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)
set settings_file [expr {[info exists ::env(LAYOUT_SETTINGS)] ? $::env(LAYOUT_SETTINGS) : "flow/settings.tcl"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dunnock_pwl"}]
set lanes [dict get {dunnock_pwl 3 dunnock_pwl4 4 dunnock_pwl4_eco1 4 dunnock_pwl4_f1200 4} $level]

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

foreach file [list $floorplan_def $placed_def $settings_file] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $placed_def
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }

# Utilization at the floorplan
# The floorplan DEF holds the synthesized cells and the taps; taps are left out.
set channel [open $floorplan_def]
set area 0.0
set components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*-\s+\S+\s+(\S+)\s+[+;]} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      check 0 "floorplan DEF cell $master_name is in no LEF"
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr components
  }
}
close $channel
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
check [expr {$utilization >= 60.0 && $utilization <= 64.0}] [format "utilization at the floorplan %.2f%% of %.0f um2 (62%% at freeze, band 60%% to 64%%, %d cells)" $utilization $core_area $components]

# Frozen outline, as the specification gives it (Floorplan)
set die [$block getDieArea]
set die_figures [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [um $value]}]
set core_figures [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [um $value]}]
set outlines {
  dunnock_pwl  {{0.000 0.000 264.978 177.390} {1.080 1.080 263.898 176.310}}
  dunnock_pwl4 {{0.000 0.000 305.802 203.850} {1.080 1.080 304.722 202.770}}
  dunnock_pwl4_eco1 {{0.000 0.000 305.802 203.850} {1.080 1.080 304.722 202.770}}
  dunnock_pwl4_f1200 {{0.000 0.000 305.802 203.850} {1.080 1.080 304.722 202.770}}
}
lassign [dict get $outlines $level] frozen_die frozen_core
check [expr {$die_figures eq $frozen_die}] "die box $die_figures ($frozen_die)"
check [expr {$core_figures eq $frozen_core}] "core box $core_figures ($frozen_core)"
set ratio [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($ratio - 1.5) <= 0.01}] [format "core %.2f x %.2f um, ratio %.3f (1.5, west and east short)" [um [$core dx]] [um [$core dy]] $ratio]

# Macros: count, orientation, fields, stripes and facing pairs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == 8 * $lanes}] "[llength $macros] macros for LANES = $lanes"
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set bad_orientation 0
set bad_field 0
set bad_stripe 0
set outside 0
set stripe_height [expr {[$core dy] / double($lanes)}]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {[$inst getOrient] ni {R0 MY}} { incr bad_orientation }
  if {![regexp {lane[^\[\]]*\[(\d+)\].*\[(\d+)\][^\[]*$} $name -> lane index]} {
    check 0 "macro $name has no lane and table index"
    continue
  }
  set west [expr {[$box xMax] < $center_x}]
  if {($index < 4) != $west} { incr bad_field }
  set stripe [expr {int(([$core yMax] - ([$box yMin] + [$box yMax]) / 2.0) / $stripe_height)}]
  if {$stripe != $lane} { incr bad_stripe }
}
check [expr {$outside == 0}] "every macro inside the core ($outside outside)"
check [expr {$bad_orientation == 0}] "macros in R0 or MY only ($bad_orientation others)"
check [expr {$bad_field == 0}] "M0 to M3 in the west field, M4, M5, S0, S1 in the east ($bad_field misplaced)"
check [expr {$bad_stripe == 0}] "each lane's macros in its stripe, lane 0 at the north ($bad_stripe misplaced)"

# Each MY macro faces an R0 macro across an 8 um channel, at the same height.
set unpaired 0
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set partner 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] &&
        abs([um [expr {[$other_box xMin] - [$box xMax]}]] - 8.0) < 0.1} {
      set partner 1
    }
  }
  if {!$partner} { incr unpaired }
}
check [expr {$unpaired == 0 && [llength $macros] > 0}] "every mirrored macro faces its pair across an 8 um channel ($unpaired without)"

# Keep-outs: no standard cell within 2 um of a macro or inside a pin channel
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set channels 0
foreach box $blockages {
  if {abs([um [$box getDX]] - 8.0) < 0.1 && [$box getDY] == [$core dy]} { incr channels }
}
set pair_edges [lsort -unique [lmap inst $macros {expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] : [continue]}}]]
check [expr {$channels == [llength $pair_edges] && $channels > 0}] "$channels pin channels under hard blockages ([llength $pair_edges] expected)"
set intruders 0
set halo [expr {int(2.0 * $dbu) - 1}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
    }
  }
  foreach blockage $blockages {
    if {[$box xMax] > [$blockage xMin] && [$box xMin] < [$blockage xMax] &&
        [$box yMax] > [$blockage yMin] && [$box yMin] < [$blockage yMax]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell in a macro halo or pin channel ($intruders found)"

# Pin sides by prefix
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
    }
  }
  return none
}
set expected {west_* west east_* east axi_* north aclk north aresetn north clk south rst_n south scan_* south}
set wrong_side {}
set off_middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $expected {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    lappend wrong_side "$name (no rule)"
    continue
  }
  set edge [pin_edge $bterm]
  if {$edge ne $side} { lappend wrong_side "$name on $edge" }
  if {$side eq "south"} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {abs([um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]) > 25.0} {
      lappend off_middle $name
    }
  }
}
check [expr {[llength $wrong_side] == 0}] "pins on their edges by prefix ([llength $wrong_side] wrong: [lrange $wrong_side 0 4])"
check [expr {[llength $off_middle] == 0}] "clk, rst_n and scan pins within 25 um of the south middle ([llength $off_middle] off)"

# Scan chains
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

# Loads of a chain net: scan inputs and scan outputs, through buffers and inverter pairs
proc chain_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set chained [dict create]
set chain_domains {}
set chain_faults {}
for {set index 0} {$index <= 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] unconnected"
    continue
  }
  set net [$port getNet]
  set domains {}
  set length 0
  set end ""
  while {1} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $chained [$inst getName]]} {
        lappend chain_faults "chain $index loops at [$inst getName]"
        break
      }
      dict set chained [$inst getName] $index
      lappend domains [clock_port [$inst findITerm CLK]]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "chain $index stops at [$inst getName]"
        break
      }
      continue
    }
    if {[llength $ports] >= 1 && [llength $flops] == 0} {
      set end [lindex $ports 0 1]
      foreach entry $ports {
        if {[string match scan_out* [lindex $entry 1]]} { set end [lindex $entry 1] }
      }
    } else {
      lappend chain_faults "chain $index branches to [llength $flops] scan inputs after [$net getName]"
    }
    break
  }
  set domains [lsort -unique $domains]
  if {$end ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at '$end'" }
  if {[llength $domains] != 1} { lappend chain_faults "chain $index crosses domains: $domains" }
  lappend chain_domains [lindex $domains 0]
  puts "chain $index: $length flops on [join $domains ,]"
}
set clk_chains [llength [lsearch -all $chain_domains clk]]
set aclk_chains [llength [lsearch -all $chain_domains aclk]]
check [expr {$clk_chains == 16 && $aclk_chains == 1}] "$clk_chains chains on clk and $aclk_chains on aclk (16 and 1)"
check [expr {[llength $chain_faults] == 0}] "chains whole, each in one domain ([llength $chain_faults] faults: [lrange $chain_faults 0 3])"

set unchained 0
set synchronizers_in_chains 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set synchronizer [regexp {sync[^.]*\.stage[12]} $name]
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $chained [$inst getName]] && !$synchronizer} { incr unchained }
  if {$synchronizer && [dict exists $chained [$inst getName]]} { incr synchronizers_in_chains }
}
check [expr {$unchained == 0}] "every scan flop in a chain ($unchained left out)"
check [expr {$synchronizers_in_chains == 0}] "no synchronizer stage in a chain"

# Routing layers in the layout settings
set channel [open $settings_file]
set text [read $channel]
close $channel
check [regexp {\nset signal_layers M[12]-M7\s*\n} $text] "signal routing within M1 to M7 in $settings_file"
set high_wires 0
set channel [open $placed_def]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {(ROUTED|NEW) M(8|9) } $line]} { incr high_wires }
}
close $channel
check [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires found)"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
