#!/usr/bin/env tclsh
# Four-state reset simulation of a netlist
#
# usage: tclsh scripts/reset_sim.tcl NETLIST.v -out DIR -models FILES.f -simulator COMMAND [-chains CHAINS.txt]

set netlist ""
set out_dir build/netsim/reset_sim
set models ""
set simulator ""
set chain_list ""
set bench tests/netlist/reset_sim_tb.sv
set timeout_s 1800
set positional {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -out { set out_dir [lindex $argv [incr i]] }
    -models { set models [lindex $argv [incr i]] }
    -simulator { set simulator [lindex $argv [incr i]] }
    -chains { set chain_list [lindex $argv [incr i]] }
    -bench { set bench [lindex $argv [incr i]] }
    -timeout { set timeout_s [lindex $argv [incr i]] }
    default {
      if {[string match -* $word]} {
        puts stderr "reset_sim: unknown option $word"
        exit 2
      }
      lappend positional $word
    }
  }
}
set netlist [lindex $positional 0]
if {[llength $positional] != 1 || $models eq "" || $simulator eq ""} {
  puts stderr "usage: reset_sim.tcl NETLIST.v -out DIR -models FILES.f -simulator COMMAND \[-chains CHAINS.txt\]"
  exit 2
}

# Exit status 2 tells a run that could not be judged from one that found an unknown output.
proc give_up {message} {
  puts "reset_sim: $message"
  puts "RESET SIM FAIL (could not run)"
  exit 2
}

set inputs [list $netlist $models $bench]
if {$chain_list ne ""} {
  lappend inputs $chain_list
}
foreach path $inputs {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# Last flop of each chain
# Most chains end on a datapath register without reset, so with scan the scan outputs can
# stay unknown in functional mode. They are then reported with that flop and not failed.
set chain_tail [dict create]
if {$chain_list ne ""} {
  set channel [open $chain_list]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain" && [llength $words] > 3} {
      dict set chain_tail [lindex $words 1] [string map {"\\" ""} [lindex $words end]]
    }
  }
  close $channel
  if {[dict size $chain_tail] != 17} {
    give_up "$chain_list lists [dict size $chain_tail] chains, not 17"
  }
}

# Simulation
file mkdir $out_dir
set log [file join $out_dir simulation.log]
set check_scan_out [expr {$chain_list eq "" ? 1 : 0}]
set start [clock milliseconds]
set status [catch {
  exec timeout $timeout_s {*}$simulator --top reset_sim_tb -f $models $netlist $bench \
    +check_scan_out=$check_scan_out > $log 2>@1
} message]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set channel [open $log]
set lines [split [read $channel] \n]
close $channel

set outputs [lsearch -all -inline -regexp $lines {^output }]
set scan_lines [lsearch -all -inline -regexp $lines {^scan_out\[\d+\] }]
set verdicts [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)$}]
foreach line [concat [lsearch -all -inline -regexp $lines {^resets }] $outputs] {
  puts $line
}
foreach line $scan_lines {
  if {[regexp {^scan_out\[(\d+)\] unknown} $line -> bit] && [dict exists $chain_tail $bit]} {
    append line ", chain ends on [dict get $chain_tail $bit]"
  }
  puts $line
}
puts [format "simulation: %.1f s, log %s" $seconds $log]
if {[llength $verdicts] != 1 || [llength $outputs] != 9 || [llength $scan_lines] != 17} {
  puts [join [lrange $lines end-15 end] \n]
  give_up "the simulation ended without a verdict on every output (exit: $message)"
}
if {[lindex $verdicts 0] eq "BENCH FAIL"} {
  set unknown [llength [lsearch -all $outputs *FAIL*]]
  if {$check_scan_out} {
    incr unknown [llength [lsearch -all $scan_lines *FAIL]]
  }
  puts "RESET SIM FAIL: $unknown outputs unknown after reset on $netlist"
  exit 1
}
if {[llength [lsearch -all $outputs "* known at every check*"]] != 9} {
  give_up "the bench passed with an output not known at every check"
}
if {$status != 0} {
  give_up "the simulator ended with an error after its verdict: $message"
}
set scan_note [expr {$check_scan_out ? "scan_out checked" : "scan_out reported only"}]
puts "RESET SIM PASS: every control output known after reset ($scan_note), $netlist"
