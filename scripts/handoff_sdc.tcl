# Standalone constraints of one mode and corner, from the block's own SDC on the routed block
source flow/settings.tcl

set mode [setting HANDOFF_MODE func]
set corner [setting VIEW_CORNER slow]
set out_dir [setting HANDOFF_DIR build/handoff]
set mode_sdc [setting MODE_SDC constraints/$mode.sdc]
set standalone_sdc [setting STANDALONE_SDC $out_dir/${mode}_$corner.sdc]
set reference_file [setting REFERENCE_FIGURES $out_dir/work/sdc_${mode}_$corner.txt]
set helper /opt/signoff/sdc.tcl

# Routed block at one corner, as sign-off times it
set library_corner [dict get {slow SS fast FF} $corner]
foreach file [corner_libs $library_corner] {
  read_liberty $file
}
read_db $out_dir/work/routed.odb
read_spef $out_dir/work/routed.spef
set ::clock_tree_built 1
read_sdc $mode_sdc

# Reference port slack
# Worst setup and hold slack of the paths from each input and to each output, in ps;
# "none" where the mode times no path.
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set channel [open $reference_file w]
puts $channel "# Port slack (ps) of $mode_sdc, $mode mode, $corner corner"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  puts $channel "$port [get_property $object direction] setup [port_slack $object max] hold [port_slack $object min]"
}
close $channel

# Clock arrival behind the budgets
# The helper places each port delay after the clock's arrival at the register nearest
# the mean, late for -max and early for -min. The same arrivals turn into plain numbers.
set arrivals [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "handoff_sdc: $clock has no clock tree to measure"
  }
  set pin [lindex $words 3]
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
  }
  dict set arrivals $clock [list [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
}

# Commands of the mode SDC
# The SDC runs in an interpreter of its own, where each SDC command is recorded with
# its line and each object query is kept as text. at_mean_arrival names the clock only.
set commands {}
proc record_command {line command args} {
  lappend ::commands [list $line $command $args]
}

set child [interp create]
interp alias $child ::record_command {} record_command
$child eval [list set ::helper [file normalize $helper]]
$child eval {
  rename unknown {}
  proc unknown {command args} {
    ::record_command [dict get [info frame -1] line] $command {*}$args
  }

  proc object_query {getter args} {
    set words [list $getter]
    foreach word $args {
      set plain [regexp {^[-\w./*]+$} $word]
      if {$plain} {
        lappend words $word
      } elseif {[string is list $word] && ![regexp {[{}\\\s"$;]} [join $word ""]]} {
        lappend words "{[join $word { }]}"
      } else {
        lappend words [list $word]
      }
    }
    return "\[[join $words { }]\]"
  }
  foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers} {
    interp alias {} $getter {} object_query $getter
  }

  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin mean_arrival]
  }
  proc mean_clock_arrival args {
    error "mean_clock_arrival has no standalone form"
  }

  rename source tcl_source
  proc source {file} {
    if {[file normalize $file] eq $::helper} return
    uplevel 1 [list tcl_source $file]
  }
  set ::clock_tree_built 1
}
$child eval [list source $mode_sdc]
interp delete $child

# Port delay as a plain number
# An input arrives the clock's arrival after the budget's start, and an output is due
# that much later too, so its external delay shrinks by the same arrival.
proc plain_delay {command arguments} {
  global arrivals
  set clock ""
  set reference ""
  set side ""
  set delay ""
  set kept {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]]; lappend kept -clock $clock }
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -max - -min { set side $word; lappend kept $word }
      -clock_fall { error "handoff_sdc: $command -clock_fall has no standalone form here" }
      default {
        if {$delay eq "" && [string is double -strict $word]} {
          set delay $word
          lappend kept @delay
        } else {
          lappend kept $word
        }
      }
    }
  }
  if {$reference eq ""} {
    return $arguments
  }
  if {$reference ne "mean_arrival" || ![dict exists $arrivals $clock] || $side eq "" || $delay eq ""} {
    error "handoff_sdc: no standalone form of $command $arguments"
  }
  lassign [dict get $arrivals $clock] pin early late
  set arrival [expr {$side eq "-max" ? $late : $early}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set number [format %.3f [expr {$delay + $sign * $arrival}]]
  return [lreplace $kept [lsearch -exact $kept @delay] [lsearch -exact $kept @delay] $number]
}

proc command_text {command arguments} {
  set words [list $command]
  foreach word $arguments {
    if {[string match {\[*\]} $word] || [regexp {^[-+*/.\w]+$} $word]} {
      lappend words $word
    } else {
      lappend words [list $word]
    }
  }
  return [join $words " "]
}

# Comments of the mode SDC
# A command takes the comment block above it, over lines that recorded nothing, such as
# variables and loops, up to a blank line or another command.
set channel [open $mode_sdc]
set source_lines [split [read $channel] \n]
close $channel
set recorded_lines [lsort -unique -integer [lmap entry $commands {lindex $entry 0}]]
set used_comments {}

proc comment_above {line} {
  global source_lines recorded_lines used_comments
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [lindex $source_lines $index]
    if {[string trim $text] eq "" || [expr {$index + 1}] in $recorded_lines} break
    if {[string match "#*" [string trim $text]]} {
      if {$index in $used_comments} break
      set block [linsert $block 0 $text]
      lappend used_comments $index
    } elseif {[llength $block] > 0} {
      break
    }
  }
  return $block
}

# Standalone SDC
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock}
set lines [list "# Generated by scripts/handoff_sdc.tcl (make handoff) from $mode_sdc, $mode mode, $corner corner"]
if {[string match "#*" [lindex $source_lines 0]]} {
  lappend lines [lindex $source_lines 0]
}
set propagated 0
foreach entry $commands {
  lassign $entry line command arguments
  if {$command eq "set_propagated_clock"} {
    set propagated 1
  }
  if {$command in {set_input_delay set_output_delay}} {
    if {![info exists delays_explained]} {
      lappend lines "" \
        "# Port delays count from the mean clock arrival at the registers, taken as the" \
        "# arrival at the register nearest the mean (late for -max, early for -min) at this corner:"
      dict for {clock values} $arrivals {
        lassign $values pin early late mean
        lappend lines [format "#   %-5s early %8.3f ps, late %8.3f ps, mean %8.3f ps (%s)" $clock $early $late $mean $pin]
      }
      set delays_explained 1
    }
    set arguments [plain_delay $command $arguments]
  } elseif {[lsearch -exact $arguments -reference_pin] >= 0} {
    error "handoff_sdc: $command with a reference pin has no standalone form"
  }
  set comment [comment_above $line]
  if {[llength $comment] > 0} {
    lappend lines "" {*}$comment
  }
  lappend lines [command_text $command $arguments]
}
if {!$propagated} {
  error "handoff_sdc: $mode_sdc propagates no clock on the routed block"
}

set channel [open $standalone_sdc w]
puts $channel [join $lines \n]
close $channel
puts "handoff_sdc: $standalone_sdc, [llength $commands] commands; [join [lmap {clock values} $arrivals {format {%s late %.3f early %.3f ps} $clock [lindex $values 2] [lindex $values 1]}] {, }]"
