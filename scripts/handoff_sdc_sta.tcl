# Standalone SDC of one mode and corner, read back in the open timer on the hand-off views

# The settings call the router's set_thread_count, which the open timer keeps in its namespace.
interp alias {} set_thread_count {} sta::set_thread_count
source flow/settings.tcl

set mode [setting HANDOFF_MODE func]
set corner [setting VIEW_CORNER slow]
set out_dir [setting HANDOFF_DIR build/handoff]
set standalone_sdc [setting STA_SDC $out_dir/${mode}_$corner.sdc]
set figures_file [setting STA_FIGURES $out_dir/work/sta_${mode}_$corner.txt]
set reference_file [setting REFERENCE_FIGURES $out_dir/work/sta_own_${mode}_$corner.txt]
set optimistic_limit [setting SDC_OPTIMISTIC_PS 0.05]
# The SDC holds the arrivals that this timer applies to the block's own budgets, so
# a port may read lower only by the rounding of its numbers.
set pessimistic_limit [setting SDC_PESSIMISTIC_PS 0.05]

# Views at one corner
set library_corner [dict get {slow SS fast FF} $corner]
foreach file [corner_libs $library_corner] {
  read_liberty $file
}
read_verilog $out_dir/$design.v
link_design $design
read_spef $out_dir/${design}_$corner.spef

# Constraints, with no query left unmatched
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach getter $getters {
  rename $getter handoff_$getter
  proc $getter args [format {
    set found [eval [linsert $args 0 handoff_%1$s]]
    if {[llength $found] == 0} {
      error "handoff_sdc_sta: %1$s $args matches nothing"
    }
    return $found
  } $getter]
}
read_sdc $standalone_sdc
foreach getter $getters {
  rename $getter {}
  rename handoff_$getter $getter
}
if {[llength [all_clocks]] == 0} {
  error "handoff_sdc_sta: $standalone_sdc defines no clock"
}

proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

# Port slack
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set lines [list "# port direction setup_ps hold_ps of $standalone_sdc in the open timer, $mode mode, $corner corner"]
set slacks [dict create]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  dict set slacks $port [list [port_slack $object max] [port_slack $object min]]
  lappend lines "$port [get_property $object direction] [dict get $slacks $port]"
}
set channel [open $figures_file w]
puts $channel [join $lines \n]
close $channel
puts "sdc_sta $mode $corner: [dict size $slacks] ports timed with $standalone_sdc"

# Against the block's own constraints
# A positive gap is slack that the standalone SDC gives and the block's constraints do not.
set channel [open $reference_file]
set reference_lines [split [string trim [read $channel]] \n]
close $channel

set compared 0
set failures {}
set largest_optimistic 0.0
set largest_pessimistic 0.0
set worst_port ""
foreach line $reference_lines {
  if {[string match "#*" $line]} continue
  lassign $line port direction setup hold
  incr compared
  if {![dict exists $slacks $port]} {
    lappend failures "$port: not timed here"
    continue
  }
  foreach side {max min} wanted [list $setup $hold] got [dict get $slacks $port] {
    if {$got eq "none" || $wanted eq "none"} {
      if {$got ne $wanted} {
        lappend failures "$port $side: slack $got here, $wanted with the block's constraints"
      }
      continue
    }
    set gap [expr {$got - $wanted}]
    if {$gap > $largest_optimistic} {
      set largest_optimistic $gap
    }
    if {-$gap > $largest_pessimistic} {
      set largest_pessimistic [expr {-$gap}]
      set worst_port "$port $side"
    }
    if {$gap > $optimistic_limit || -$gap > $pessimistic_limit} {
      lappend failures [format "%s %s: slack %.3f ps here, %.3f ps with the block's constraints" \
        $port $side $got $wanted]
    }
  }
}
if {$compared == 0} {
  error "handoff_sdc_sta: $reference_file holds no port"
}

foreach failure [lrange $failures 0 19] {
  puts "FAIL $mode $corner $failure"
}
puts [format "sdc_sta %s %s: %d ports, largest gap %.3f ps optimistic, %.3f ps pessimistic (%s)" \
  $mode $corner $compared $largest_optimistic $largest_pessimistic $worst_port]
if {[llength $failures] > 0} {
  puts "sdc_sta $mode $corner: [llength $failures] port slacks outside +$optimistic_limit / -$pessimistic_limit ps"
  exit 1
}
puts "sdc_sta $mode $corner: every port slack within +$optimistic_limit / -$pessimistic_limit ps of the block's constraints"
