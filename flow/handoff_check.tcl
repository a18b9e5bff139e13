# Hand-off model of one corner, timed as a black box in a wrapper
source flow/settings.tcl

set corner [setting VIEW_CORNER slow]
set out_dir [setting HANDOFF_DIR build/handoff]
set model_lib [setting MODEL_LIB $out_dir/${design}_$corner.lib]
set flat_figures [setting FLAT_FIGURES $out_dir/work/flat_$corner.txt]
set view_sdc [setting VIEW_SDC $out_dir/work/view.sdc]
set tolerance [setting TOLERANCE_PS 5]

read_lef $tech_lef
read_lef $out_dir/$design.lef
read_liberty $model_lib

# Wrapper
# Its ports take the block's pin names, so that the view SDC's clocks apply unchanged.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "handoff_check: $design.lef has no macro $design"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set buses [dict create]
set sides [dict create]
set lef_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr lef_pins
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
        x0 y0 x1 y1
      set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : "inside"}]
      if {$side eq "inside"} {
        error "handoff_check: pin $name lies inside the outline"
      }
      dict incr sides "$side $layer"
    }
  }
  set direction [string tolower [$mterm getIoType]]
  if {[get_lib_pins -quiet */$design/$name] eq ""} {
    error "handoff_check: pin $name of the LEF is not in $model_lib"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses $name [list $direction ""]
  }
}
set lib_pins 0
foreach pin [get_lib_pins */$design/*] {
  if {![$pin is_bus]} { incr lib_pins }
}
puts "outline: $width x $height um"
dict for {place count} $sides {
  puts "pins: $count on the $place"
}
puts "pins: $lef_pins in the LEF, $lib_pins in the model"
if {$lef_pins != $lib_pins} {
  error "handoff_check: the LEF and $model_lib differ in their signal pins"
}

set wrapper_file $out_dir/work/wrapper_$corner.v
set channel [open $wrapper_file w]
puts $channel "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction high
  set range [expr {$high eq "" ? "" : "\[$high:0\] "}]
  puts $channel "  $direction $range$name;"
}
set connections [lmap name [dict keys $buses] {string cat ".$name" "($name)"}]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper_file
link_design ${design}_wrapper

# Clocks, loads and derates of the view SDC
# The model's clock-to-output arcs come out without the block's 5% derates, which the
# top's own derates then supply, while its setup and hold arcs already carry them. The
# wrapper takes the same global derates as the top would, and the ports no external delay.
set channel [open $view_sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_load|set_timing_derate)\s} $line]
      && ![string match *get_lib_cells* $line]} {
    eval $line
  }
}
close $channel

# With ideal clocks the timer takes the block's own tree out of the model's arcs, so the
# clocks are propagated, as they will be at the top once its tree is built.
set_propagated_clock [all_clocks]

# Paths through the model
proc port_slack {direction port delay} {
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "handoff_check: no $delay path $direction $port"
  }
  return [format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

set channel [open $flat_figures]
set flat [split [string trim [read $channel]] \n]
close $channel
if {[llength $flat] != 2} {
  error "handoff_check: $flat_figures does not hold one input and one output line"
}

set failures 0
foreach line $flat {
  lassign $line kind port - flat_setup - flat_hold
  set direction [dict get {input from output to} $kind]
  if {$kind eq "input"} {
    set_input_delay 0 -clock clk [get_ports $port]
  } else {
    set_output_delay 0 -clock clk [get_ports $port]
  }
  foreach check {setup hold} delay {max min} flat_slack [list $flat_setup $flat_hold] {
    set model_slack [port_slack $direction $port $delay]
    set difference [expr {$model_slack - $flat_slack}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "check %s %s %s %s: model %.2f ps, flat %.2f ps, difference %+.2f ps, %s" \
      $corner $kind $port $check $model_slack $flat_slack $difference $verdict]
  }
}
report_checks -path_delay min_max -format full_clock_expanded -digits 2 -group_path_count 4 \
  > $out_dir/work/check_$corner.rpt

if {$failures > 0} {
  puts "check $corner: $failures of 4 arcs differ from the flat timing by more than $tolerance ps"
  exit 1
}
