# Standalone constraints of one mode and corner, from the block's own SDC on the routed block
source flow/settings.tcl

set mode [setting HANDOFF_MODE func]
set corner [setting VIEW_CORNER slow]
set out_dir [setting HANDOFF_DIR build/handoff]
set mode_sdc [setting MODE_SDC constraints/$mode.sdc]
set standalone_sdc [setting STANDALONE_SDC $out_dir/${mode}_$corner.sdc]
set reference_file [setting REFERENCE_FIGURES $out_dir/work/sdc_${mode}_$corner.txt]
set helper /opt/signoff/sdc.tcl

# Routed block at one corner
set library_corner [dict get {slow SS fast FF} $corner]
foreach file [corner_libs $library_corner] {
  read_liberty $file
}
read_db $pnr_dir/5_final.odb
read_spef $out_dir/work/routed.spef
set ::clock_tree_built 1
read_sdc $mode_sdc

# Reference port slack
proc port_slack {port side} {
  set slack [get_property [get_ports $port] slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

proc slack_difference {first second} {
  if {$first eq "none" || $second eq "none"} {
    return [expr {$first eq $second ? 0.0 : "none"}]
  }
  return [expr {$first - $second}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port ni $clock_ports} {
    lappend ports $port
  }
}
set reference [dict create]
set channel [open $reference_file w]
puts $channel "# port direction setup_ps hold_ps of $mode_sdc, $mode mode, $corner corner"
foreach port $ports {
  dict set reference $port [list [port_slack $port max] [port_slack $port min]]
  puts $channel "$port [get_property [get_ports $port] direction] [dict get $reference $port]"
}
close $channel

# Clock arrival behind the budgets
# The budgets count from the arrival at the register nearest the mean. An input delay
# starts at its late arrival for -max and its early one for -min, and an output delay
# is taken off the early arrival for -max and the late one for -min.
set arrivals [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "handoff_sdc: $clock has no clock tree to measure"
  }
  set pin [lindex $words 3]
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
  if {$command eq "set_input_delay"} {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set number [expr {$delay + $arrival}]
  } else {
    set arrival [expr {$side eq "-max" ? $early : $late}]
    set number [expr {$delay - $arrival}]
  }
  return [list $kept $delay $number $arrival $side $clock]
}

proc delay_command {kept number} {
  set at [lsearch -exact $kept @delay]
  return [lreplace $kept $at $at [format %.3f $number]]
}

# Ports of a delay command, as the session resolves its object query
proc command_ports {kept} {
  set query [lindex $kept end]
  return [lmap port [uplevel #0 [list subst $query]] {get_full_name $port}]
}

# Plain delays in the session
# An output budget counted from a register's clock pin shares the tree with the
# launching register, so the timer removes the common clock pessimism from it. A plain
# number has no such credit. Each command therefore takes the smallest credit of its
# ports, which leaves no port more optimistic than the block's own constraints.
set plain [dict create]
set index 0
foreach entry $commands {
  lassign $entry line command arguments
  if {$command in {set_input_delay set_output_delay}} {
    set result [plain_delay $command $arguments]
    if {$result ne {}} {
      lassign $result kept delay number
      uplevel #0 [command_text $command [delay_command $kept $number]]
      dict set plain $index $result
    }
  }
  incr index
}

dict for {index result} $plain {
  lassign $result kept delay number arrival side clock
  set credit ""
  set slack_index [expr {$side eq "-max" ? 0 : 1}]
  foreach port [command_ports $kept] {
    set wanted [lindex [dict get $reference $port] $slack_index]
    set difference [slack_difference $wanted [port_slack $port [string range $side 1 end]]]
    if {$difference eq "none"} {
      error "handoff_sdc: $port is timed by one form of line [lindex $commands $index 0] and not by the other"
    }
    if {$wanted eq "none"} continue
    if {$credit eq "" || $difference < $credit} {
      set credit $difference
    }
  }
  if {$credit eq ""} {
    set credit 0.0
  }
  set final [expr {$side eq "-max" ? $number - $credit : $number + $credit}]
  dict set plain $index [list $kept $delay $final $arrival $side $clock $credit]
}

# Final delays, and their slack against the reference
dict for {index result} $plain {
  lassign $result kept delay final
  uplevel #0 [command_text [lindex $commands $index 1] [delay_command $kept $final]]
}
set largest_gap 0.0
foreach port $ports {
  foreach side {max min} slack_index {0 1} {
    set gap [slack_difference [lindex [dict get $reference $port] $slack_index] [port_slack $port $side]]
    if {$gap eq "none"} {
      error "handoff_sdc: $port is timed by one form of the constraints and not by the other"
    }
    set largest_gap [expr {max($largest_gap, abs($gap))}]
  }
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
      "# the mean arrival. That arrival is added to an input budget (late for -max, early" \
      "# for -min) and taken off an output budget (early for -max, late for -min). An" \
      "# output delay also gives back the smallest common clock path credit of its ports." \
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
    lassign [dict get $plain $index] kept delay final arrival side clock credit
    set late [expr {($command eq "set_input_delay") == ($side eq "-max")}]
    lappend lines [format "# %s ps budget, %s arrival %.3f ps, credit %.3f ps" $delay \
      [expr {$late ? "late" : "early"}] $arrival $credit]
    lappend lines [command_text $command [delay_command $kept $final]]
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
puts [format "handoff_sdc %s %s: %d commands, %d port delays, largest slack gap to the block's constraints %.3f ps; %s" \
  $mode $corner [llength $commands] [dict size $plain] $largest_gap \
  [join [lmap {clock values} $arrivals {format {%s early %.3f late %.3f ps} $clock [lindex $values 1] [lindex $values 2]}] {, }]]
