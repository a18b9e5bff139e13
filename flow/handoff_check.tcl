# Hand-off model of one corner, timed as a black box in a wrapper
source flow/settings.tcl

set corner [setting VIEW_CORNER slow]
set out_dir [setting HANDOFF_DIR build/handoff]
set model_lib [setting MODEL_LIB $out_dir/${design}_$corner.lib]
set flat_figures [setting FLAT_FIGURES $out_dir/work/flat_$corner.txt]
set view_sdc [setting VIEW_SDC $out_dir/work/view.sdc]
set tolerance [setting TOLERANCE_PS 2]
set pessimism [setting PESSIMISM_PS 10]
set report_name [setting CHECK_NAME check_$corner]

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
set lef_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr lef_pins
  set name [$mterm getName]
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
puts "pins: $lef_pins in the LEF, $lib_pins in the model"
if {$lef_pins != $lib_pins} {
  error "handoff_check: the LEF and $model_lib differ in their signal pins"
}

set wrapper_file $out_dir/work/wrapper_$report_name.v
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
# The die applies its own design-wide derates, and the model's arcs already carry the
# block's, so the model cell is set back to 1.0 as the die must do.
# The level's clock periods come first, from the SDC's own table.
set channel [open $view_sdc]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*if \{\[info exists ::env\(SPEED_GRADE\)\]} $command]
      || ([regexp {^\s*(create_clock|set_clock_uncertainty|set_load|set_timing_derate)\s} $command]
          && ![string match *get_lib_cells* $command])} {
    eval $command
  }
  set command ""
}
close $channel
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$design]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$design]

# With ideal clocks the timer takes the block's own tree out of the model's arcs, so the
# clocks are propagated, as they will be at the top once its tree is built.
set_propagated_clock [all_clocks]

# Flat figures of the routed block
set flat [dict create]
set channel [open $flat_figures]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line]} continue
  if {[llength $line] != 5} {
    error "handoff_check: unexpected line in $flat_figures: $line"
  }
  lassign $line port direction clock setup hold
  dict set flat $port [list $direction $clock $setup $hold]
}
close $channel
if {[dict size $flat] == 0} {
  error "handoff_check: $flat_figures holds no port"
}

# Every port against its clock at the pin, no external delay
dict for {port values} $flat {
  lassign $values direction clock
  if {$clock eq "-"} continue
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

proc port_slack {port side} {
  set slack [get_property [get_ports $port] slack_$side]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    return [format %.3f $slack]
  }
  return none
}

# Port groups, by bus name
# Each group must hold at least one port with a setup arc. Ports that the flat timing
# leaves untimed (unread inputs, constant outputs, scan_en under case analysis) must
# have no arc in the model either. The scan inputs and outputs are timed in func too,
# since the case analysis on scan_en leaves the scan data checks of the flops in place.
set groups {
  "west inputs" {input {west_data west_valid west_strobe}}
  "west_ready" {output {west_ready}}
  "east outputs" {output {east_data east_valid}}
  "east_ready" {input {east_ready}}
  "AXI inputs" {input {axi_*}}
  "AXI outputs" {output {axi_*}}
  "resets" {input {rst_n aresetn}}
  "scan inputs" {input {scan_in scan_en}}
  "scan outputs" {output {scan_out}}
}

# Pins of the model with a timing group
set channel [open $model_lib]
set model_arcs [dict create]
set pin ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
    dict incr model_arcs $pin
  }
}
close $channel

set failures 0
set grouped {}
set lines {}
foreach {group spec} $groups {
  lassign $spec group_direction patterns
  set compared 0
  set timed_setup 0
  set largest 0.0
  set worst [dict create setup {} hold {}]
  dict for {port values} $flat {
    lassign $values direction clock flat_setup flat_hold
    if {$direction ne $group_direction} continue
    regsub {\[[0-9]+\]$} $port {} bus
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $bus]} { set member 1 }
    }
    if {!$member} continue
    lappend grouped $port
    incr compared
    if {$clock eq "-" && [dict exists $model_arcs $port]} {
      incr failures
      lappend lines "FAIL $corner $port: the flat timing has no path, but the model has [dict get $model_arcs $port] arcs"
    }
    foreach side {setup hold} delay {max min} flat_slack [list $flat_setup $flat_hold] {
      set model_slack [port_slack $port $delay]
      if {$model_slack eq "none" || $flat_slack eq "none"} {
        if {$model_slack ne $flat_slack} {
          incr failures
          lappend lines [format "FAIL %s %s %s: model %s, flat %s" $corner $port $side $model_slack $flat_slack]
        }
        continue
      }
      if {$side eq "setup"} { incr timed_setup }
      # A model slack below the flat one only costs the die margin, so up to PESSIMISM_PS
      # of it is allowed: interpolating a constraint table between slews whose worst
      # endpoints differ reads high (east_ready hold of dunnock_pwl4, 6.4 ps at SS).
      set difference [expr {$model_slack - $flat_slack}]
      set largest [expr {max($largest, abs($difference))}]
      if {$difference > $tolerance || $difference < -$pessimism} {
        incr failures
        lappend lines [format "FAIL %s %s %s: model %.2f ps, flat %.2f ps, difference %+.2f ps" \
          $corner $port $side $model_slack $flat_slack $difference]
      }
      set previous [dict get $worst $side]
      if {$previous eq "" || $flat_slack < [lindex $previous 2]} {
        dict set worst $side [list $port $model_slack $flat_slack]
      }
    }
  }
  if {$timed_setup == 0} {
    incr failures
    lappend lines "FAIL $corner $group: no port of the group has a setup arc"
  }
  set summary [format "check %s %s: %d ports, largest difference %.2f ps" $corner $group $compared $largest]
  foreach side {setup hold} {
    set entry [dict get $worst $side]
    if {$entry eq ""} {
      append summary ", $side not timed"
    } else {
      lassign $entry port model_slack flat_slack
      append summary [format ", worst %s %s model %.2f flat %.2f ps" $side $port $model_slack $flat_slack]
    }
  }
  lappend lines $summary
}
set ungrouped [lmap port [dict keys $flat] {expr {$port in $grouped ? [continue] : $port}}]
if {[llength $ungrouped] > 0} {
  incr failures
  lappend lines "FAIL $corner: ports in no group: [join $ungrouped { }]"
}
puts [join $lines \n]

report_checks -path_delay min_max -format full_clock_expanded -digits 2 -group_path_count 4 \
  > $out_dir/work/$report_name.rpt

if {$failures > 0} {
  puts "check $corner: $failures findings, the model's port figures differ from the flat timing"
  exit 1
}
puts "check $corner: [dict size $flat] ports, no model figure more than $tolerance ps above or $pessimism ps below the flat timing"
