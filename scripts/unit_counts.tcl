#!/usr/bin/env tclsh
# Cell counts by instance path in a flat netlist
#
# usage: tclsh scripts/unit_counts.tcl NETLIST.v [depth 4] [least 20]

lassign $argv netlist depth least
if {$netlist eq ""} {
  puts stderr "usage: unit_counts.tcl NETLIST.v \[depth\] \[least\]"
  exit 2
}
if {$depth eq ""} { set depth 4 }
if {$least eq ""} { set least 20 }

set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text "" text

set keywords {module endmodule input output inout wire reg assign supply0 supply1}
set counts [dict create]
set macros [dict create]
set total 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> cell instance]} {
    continue
  }
  if {$cell in $keywords} {
    continue
  }
  if {![string match *_ASAP7_75t_* $cell]} {
    dict incr macros $cell
    continue
  }
  incr total
  set path [lrange [split [string trimleft $instance \\] .] 0 end-1]
  dict incr counts "" 1
  for {set level 1} {$level <= min($depth, [llength $path])} {incr level} {
    dict incr counts [join [lrange $path 0 $level-1] .] 1
  }
}
if {$total == 0} {
  puts stderr "unit_counts: no standard cell in $netlist"
  exit 1
}

puts "standard cells by instance path in [file tail $netlist] (paths of $least cells or more, $depth levels)"
puts [format "%-48s %8s" path cells]
foreach path [lsort [dict keys $counts]] {
  set count [dict get $counts $path]
  if {$path ne "" && $count < $least} {
    continue
  }
  set level [expr {$path eq "" ? 0 : [llength [split $path .]]}]
  set label [expr {$path eq "" ? "(all)" : "[string repeat "  " [expr {$level - 1}]][lindex [split $path .] end]"}]
  puts [format "%-48s %8d" $label $count]
}
dict for {cell count} $macros {
  puts [format "macro %-42s %8d" $cell $count]
}
