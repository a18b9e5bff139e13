#!/usr/bin/env tclsh
# Routed layout against the router's checks and the flow's final timing
#
# usage: tclsh scripts/check_route.tcl [layout folder] [pending list]   (default build/pnr signoff/pending)

set folder [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/pnr"}]
set pending_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "signoff/pending"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dunnock_pwl"}]

proc read_file {path} {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set log [read_file $folder/finish.log]
set pending [expr {[file exists $pending_file] ? [read_file $pending_file] : ""}]
proc listed {item} {
  global pending
  return [regexp -line "^$::level:$item\[:\\s\]" $pending]
}

set failures 0
proc check {ok message {item ""}} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } elseif {$item ne "" && [listed $item]} {
    puts "pending: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Router checks
if {![regexp {finish: (\d+) router DRC violations, (\d+) unrouted nets} $log -> violations unrouted]} {
  puts "FAIL: no router DRC count in $folder/finish.log"
  exit 1
}
check [expr {$violations == 0}] "$violations router DRC violations" routing
check [expr {$unrouted == 0}] "$unrouted unrouted nets"

# Final timing, every scene of both modes
if {![regexp {stage 5_final: setup ([^;]*); hold ([^;]*);} $log -> setup hold]} {
  puts "FAIL: no final timing in $folder/finish.log"
  exit 1
}
foreach {kind figures} [list setup $setup hold $hold] {
  foreach entry [split $figures ,] {
    lassign [string trim $entry] scene slack
    if {$slack eq "none"} continue
    check [expr {$slack >= 0}] "$kind slack $slack ps at $scene" slack
  }
}

if {$failures > 0} {
  puts "check_route: $failures failed"
  exit 1
}
puts "check_route: all passed"
