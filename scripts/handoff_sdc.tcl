# Standalone constraints of one mode and corner, from the block's own SDC on the hand-off views

# The settings call the router's set_thread_count, which the open timer keeps in its namespace.
interp alias {} set_thread_count {} sta::set_thread_count
source flow/settings.tcl

set mode [setting HANDOFF_MODE func]
set corner [setting VIEW_CORNER slow]
set out_dir [setting HANDOFF_DIR build/handoff]
set mode_sdc [setting MODE_SDC constraints/$mode.sdc]
set standalone_sdc [setting STANDALONE_SDC $out_dir/${mode}_$corner.sdc]
set reference_file [setting REFERENCE_FIGURES $out_dir/work/sta_own_${mode}_$corner.txt]
set helper /opt/signoff/sdc.tcl

# Views at one corner
set library_corner [dict get {slow SS fast FF} $corner]
foreach file [corner_libs $library_corner] {
  read_liberty $file
}
read_verilog $out_dir/$design.v
link_design $design
read_spef $out_dir/${design}_$corner.spef

# Block's own constraints, with no query left unmatched
# Each port delay is also wrapped to keep the register that its budget counts from, as
# at_mean_arrival picked it for the SDC.
set ::clock_tree_built 1
set references [dict create]
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach getter $getters {
  rename $getter handoff_$getter
  proc $getter args [format {
    set found [eval [linsert $args 0 handoff_%1$s]]
    if {[llength $found] == 0} {
      error "handoff_sdc: %1$s $args matches nothing"
    }
    return $found
  } $getter]
}
foreach command {set_input_delay set_output_delay} {
  rename $command handoff_$command
  proc $command args [format {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      set pin [lindex $args [expr {$at + 1}]]
      if {[dict exists $::references $clock]
          && [get_full_name [dict get $::references $clock]] ne [get_full_name $pin]} {
        error "handoff_sdc: the budgets of $clock count from more than one register"
      }
      dict set ::references $clock $pin
    }
    eval [linsert $args 0 handoff_%1$s]
  } $command]
}
read_sdc $mode_sdc
foreach command [concat $getters set_input_delay set_output_delay] {
  rename $command {}
  rename handoff_$command $command
}

# Clock arrival behind the budgets
# OpenSTA counts every budget with a reference pin from that pin's late arrival in
# setup checks and its early arrival in hold checks, inputs and outputs alike, and
# gives it no common clock path credit. The plain numbers take the same arrivals.
set arrivals [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {![dict exists $references $clock]} {
    error "handoff_sdc: no budget counts from a register of $clock"
  }
  set pin [dict get $references $clock]
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
  }
  dict set arrivals $clock [list [get_full_name $pin] $early $late]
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
    set frame [info frame -1]
    if {![dict exists $frame line]} {
      error "handoff_sdc: $command has no line in the SDC"
    }
    ::record_command [dict get $frame line] $command {*}$args
  }

  proc object_query {getter args} {
    set words [list $getter]
    foreach word $args {
      if {[regexp {^[-\w./*]+$} $word]} {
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

# Port delay as a plain number
# Returns the command's words with the delay at the arrival, its side and its clock, or
# an empty list for a delay without a reference pin.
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
      -clock_fall - -add_delay { error "handoff_sdc: $command $word has no standalone form here" }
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
    return {}
  }
  if {$reference ne "mean_arrival" || ![dict exists $arrivals $clock] || $side eq "" || $delay eq ""} {
    error "handoff_sdc: no standalone form of $command $arguments"
  }
  lassign [dict get $arrivals $clock] pin early late
  set arrival [expr {$side eq "-max" ? $late : $early}]
  if {$command eq "set_input_delay"} {
    set number [expr {$delay + $arrival}]
  } else {
    set number [expr {$delay - $arrival}]
  }
  set at [lsearch -exact $kept @delay]
  return [list [lreplace $kept $at $at [format %.3f $number]] $delay $arrival $side $clock]
}

set plain [dict create]
set port_clocks [dict create]
set index 0
foreach entry $commands {
  lassign $entry line command arguments
  if {$command in {set_input_delay set_output_delay}} {
    set result [plain_delay $command $arguments]
    if {$result ne {}} {
      dict set plain $index $result
      set query [lindex $result 0 end]
      foreach port [uplevel #0 [list subst $query]] {
        dict set port_clocks [get_full_name $port] [lindex $result 4]
      }
    }
  }
  incr index
}

# Reference port slack, with the clock of each port's budget
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set lines [list "# port direction setup_ps hold_ps clock of $mode_sdc in the open timer, $mode mode, $corner corner"]
dict for {clock values} $arrivals {
  lassign $values pin early late
  lappend lines [format "# reference %s %s early %.3f late %.3f" $clock $pin $early $late]
}
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  set clock [expr {[dict exists $port_clocks $port] ? [dict get $port_clocks $port] : "none"}]
  lappend lines "$port [get_property $object direction] [port_slack $object max] [port_slack $object min] $clock"
  incr timed
}
set channel [open $reference_file w]
puts $channel [join $lines \n]
close $channel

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
set lines [list "# Generated by scripts/handoff_sdc.tcl (make handoff) from $mode_sdc, $mode mode, $corner corner"]
if {[string match "#*" [lindex $source_lines 0]]} {
  lappend lines [lindex $source_lines 0]
}
set propagated 0
set explained 0
set index -1
foreach entry $commands {
  incr index
  lassign $entry line command arguments
  if {$command eq "set_propagated_clock"} {
    set propagated 1
    lappend lines "" "# Clocks propagate through the block's own tree" [command_text $command $arguments]
    continue
  }
  if {[lsearch -exact $arguments -reference_pin] >= 0 && ![dict exists $plain $index]} {
    error "handoff_sdc: $command with a reference pin has no standalone form"
  }
  if {[dict exists $plain $index] && !$explained} {
    lappend lines "" \
      "# Port delays" \
      "# Each budget counts from the clock arrival, at this corner, at the register nearest" \
      "# the mean arrival, as OpenSTA reads a budget given against that register's clock" \
      "# pin: the late arrival for every -max delay and the early one for every -min delay," \
      "# with no common clock path credit. The arrival is added to an input budget and" \
      "# taken off an output budget." \
      "#   clock  register clock pin, early and late arrival (ps)"
    dict for {clock values} $arrivals {
      lassign $values pin early late
      lappend lines [format "#   %-6s %s, %.3f, %.3f" $clock $pin $early $late]
    }
    set explained 1
  }
  set comment [comment_above $line]
  if {[llength $comment] > 0} {
    lappend lines "" {*}$comment
  }
  if {[dict exists $plain $index]} {
    lassign [dict get $plain $index] kept delay arrival side
    lappend lines [format "# %s ps budget, %s arrival %.3f ps" $delay \
      [expr {$side eq "-max" ? "late" : "early"}] $arrival]
    lappend lines [command_text $command $kept]
  } else {
    lappend lines [command_text $command $arguments]
  }
}
if {!$propagated} {
  error "handoff_sdc: $mode_sdc propagates no clock on the routed block"
}

set channel [open $standalone_sdc w]
puts $channel [join $lines \n]
close $channel
puts [format "handoff_sdc %s %s: %d commands, %d port delays, %d ports timed; %s" \
  $mode $corner [llength $commands] [dict size $plain] $timed \
  [join [lmap {clock values} $arrivals {format {%s %s early %.3f late %.3f ps} $clock [lindex $values 0] [lindex $values 1] [lindex $values 2]}] {, }]]
