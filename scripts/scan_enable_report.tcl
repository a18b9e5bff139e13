# Scan enable arrival, slew and settle time of the routed block at one corner
#
# usage: openroad -exit scripts/scan_enable_report.tcl, with SCAN_CORNER (SS or FF) and SCAN_SPEF set
# Exit 0 when every figure is within its limit, 1 when one is not, 2 when the report can't run.

if {[catch {
  source flow/settings.tcl

  set corner [setting SCAN_CORNER SS]
  set spef [setting SCAN_SPEF build/handoff/work/routed.spef]
  set shift_sdc [setting SHIFT_SDC constraints/shift.sdc]
  # Half the kit's 320 ps transition limit keeps every SE pin well inside its tables, and
  # 1 ns is the settle time that the integration notes give the tester.
  set slew_limit [setting SCAN_SLEW_LIMIT_PS 160]
  set arrival_limit [setting SCAN_ARRIVAL_LIMIT_PS 1000]
  foreach file [list $pnr_dir/final.def $spef $shift_sdc] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }

  # Routed block in the shift mode at one corner
  read_physical
  foreach file [corner_libs $corner] {
    read_liberty $file
  }
  read_def $pnr_dir/final.def
  set ::clock_tree_built 1
  read_sdc $shift_sdc
  set_wire_values
  read_spef $spef

  # The mode holds scan_en at 1. Here it switches at the pin with the core clock's edge,
  # as the tester drives it, so that its paths to the SE pins are timed.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set extra [setting SCAN_EXTRA_SDC ""]
  if {$extra ne ""} {
    source $extra
  }
} message]} {
  puts "scan_enable_report: could not run: $message"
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

proc pin_figure {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {![string is double -strict $value]} {
      puts "scan_enable_report: no $property at [get_full_name $pin]"
      exit 2
    }
    lappend values $value
  }
  return [tcl::mathfunc::max {*}$values]
}

# Test-enable pins of the scan flops and the clock gates
set groups [dict create flops {} gates {}]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master]} {
    dict lappend groups flops [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  } elseif {[string match ICG* $master]} {
    dict lappend groups gates [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
}

set worst_arrival 0.0
set worst_slew 0.0
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    puts "scan_enable_report: no $group with a test-enable pin"
    exit 2
  }
  set arrivals [lmap pin $pins {pin_figure $pin arrival_max}]
  set slews [lmap pin $pins {pin_figure $pin slew_max}]
  set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
  set late [tcl::mathfunc::max {*}$arrivals]
  set slew [tcl::mathfunc::max {*}$slews]
  puts [format "%s scan_en at %d %s: arrival %.1f to %.1f ps, worst slew %.1f ps" \
    $corner [llength $pins] $group $early $late $slew]
  set worst_arrival [expr {max($worst_arrival, $late)}]
  set worst_slew [expr {max($worst_slew, $slew)}]
}
check [expr {$worst_arrival <= $arrival_limit}] [format "scan_en arrival %.1f ps within %.1f ps" $worst_arrival $arrival_limit]
check [expr {$worst_slew <= $slew_limit}] [format "scan_en slew %.1f ps within %.1f ps" $worst_slew $slew_limit]

# Settle time
# The setup checks on the SE pins give the interval from the scan_en edge at the pin to
# the next clock edge that every flop and gate needs, clock latency and setup included.
set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "scan_enable_report: no timed path from scan_en"
  exit 2
}
set path [lindex $paths 0]
foreach candidate $paths {
  if {[get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
}
set period [get_property [get_clocks clk] period]
set settle [expr {$period - [get_property $path slack]}]
puts [format "%s scan_en settle time %.1f ps, worst at %s" $corner $settle [get_full_name [get_property $path endpoint]]]
check [expr {$settle <= $arrival_limit}] [format "scan_en settle time %.1f ps within %.1f ps" $settle $arrival_limit]

if {$failures > 0} {
  puts "scan_enable_report: FAIL at $corner"
  exit 1
}
puts "scan_enable_report: PASS at $corner"
