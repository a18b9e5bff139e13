# Clock insertion delay and skew of the routed block at one corner
#
# usage: openroad -exit scripts/clock_report.tcl, with CLOCK_CORNER (SS or FF) and CLOCK_SPEF set
# Exit 0 when every figure is within its limit, 1 when one is not, 2 when the report can't run.

if {[catch {
  source flow/settings.tcl

  set corner [setting CLOCK_CORNER SS]
  set spef [setting CLOCK_SPEF build/handoff/work/routed.spef]
  set skew_limit [setting CLOCK_SKEW_LIMIT_PS 43.5]
  set crossing_limit [setting CROSSING_SKEW_LIMIT_PS 30]
  foreach file [list $pnr_dir/final.def $spef $func_sdc] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }

  # Routed block at one corner
  read_physical
  foreach file [corner_libs $corner] {
    read_liberty $file
  }
  read_def $pnr_dir/final.def
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_wire_values
  read_spef $spef
  set extra [setting CLOCK_EXTRA_SDC ""]
  if {$extra ne ""} {
    source $extra
  }
} message]} {
  puts "clock_report: could not run: $message"
  exit 2
}

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "clock_report: no clock arrival at [get_full_name $pin]"
    exit 2
  }
  return $value
}

# Flops and the macro name their clock pins CLK and clk.
proc is_clock_pin {pin} {
  return [expr {[get_property $pin lib_pin_name] in {CLK clk}}]
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[is_clock_pin $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# Insertion delay and skew per clock
set macros [get_cells -filter "ref_name == $macro_master"]
set mean_of {}
foreach clock {clk aclk} {
  set registers {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    if {[get_property $cell ref_name] ne $macro_master} {
      lappend registers $cell
    }
  }
  set arrivals [lmap pin [clock_pins $registers] {arrival $pin}]
  if {[llength $arrivals] == 0} {
    puts "clock_report: no register on $clock"
    exit 2
  }
  lassign [spread $arrivals] low mean high
  dict set mean_of $clock $mean
  puts [format "%s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $corner $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  check [expr {$high - $low <= $skew_limit}] [format "%s register skew %.1f ps within %.1f ps" $clock [expr {$high - $low}] $skew_limit]
}

# Macro branch, ahead of the registers
set macro_arrivals [lmap pin [clock_pins $macros] {arrival $pin}]
lassign [spread $macro_arrivals] low mean high
set lead [expr {[dict get $mean_of clk] - $mean}]
puts [format "%s macros: %d clock pins, insertion %.1f to %.1f ps, %.1f ps ahead of the clk registers" \
  $corner [llength $macro_arrivals] $low $high $lead]
check [expr {$lead > 0}] "the macros' clock branch is ahead of the registers"

# Crossing registers
# Each clk/aclk path is timed as a single-cycle path, so the difference between its launch and
# capture clock arrivals comes straight off its setup or hold margin.
set worst 0.0
set worst_pair ""
set count 0
foreach {from to} {clk aclk aclk clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 5000 -endpoint_path_count 1] {
    set launch [clock_pins [get_cells -of_objects [get_property $path startpoint]]]
    set capture [clock_pins [get_cells -of_objects [get_property $path endpoint]]]
    if {[llength $launch] != 1 || [llength $capture] != 1} {
      continue
    }
    set difference [expr {abs([arrival [lindex $launch 0]] - [arrival [lindex $capture 0]])}]
    incr count
    if {$difference > $worst} {
      set worst $difference
      set worst_pair "[get_full_name [lindex $launch 0]] to [get_full_name [lindex $capture 0]]"
    }
  }
}
if {$count == 0} {
  puts "clock_report: no register pair crosses between clk and aclk"
  exit 2
}
puts [format "%s crossings: %d register pairs, worst clock skew %.1f ps (%s)" $corner $count $worst $worst_pair]
puts [format "%s aclk mean insertion minus clk: %.1f ps" $corner [expr {[dict get $mean_of aclk] - [dict get $mean_of clk]}]]
check [expr {$worst <= $crossing_limit}] [format "clk/aclk crossing skew %.1f ps within %.1f ps" $worst $crossing_limit]

if {$failures > 0} {
  puts "clock_report: FAIL at $corner"
  exit 1
}
puts "clock_report: PASS at $corner"
