#!/usr/bin/env tclsh
# Worst paths by class, from the tables of scripts/worst_paths.tcl

package require json

set folder [lindex $argv 0]
set options [dict create -signoff "" -lists "func_SS_setup func_FF_hold shift_FF_hold" -shown 10 -near 50 -tolerance 3]
foreach {key value} [lrange $argv 1 end] {
  if {![dict exists $options $key]} {
    puts "FAIL: unknown option $key"
    exit 1
  }
  dict set options $key $value
}
if {$folder eq "" || [dict get $options -signoff] eq ""} {
  puts "FAIL: usage: worst_paths_summary.tcl FOLDER -signoff REPORT.json \[-lists L\] \[-shown N\] \[-near PS\] \[-tolerance PS\]"
  exit 1
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_lines {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split [string trimright $text \n] \n]
}

# A table starts with the timer script's comment lines and a header, and every row is read whole.
proc read_table {path header} {
  set lines [read_lines $path]
  if {![string match "# Written by scripts/worst_paths.tcl*" [lindex $lines 0]]} {
    fail "$path was not written by scripts/worst_paths.tcl"
  }
  set first [lsearch -not -glob $lines "#*"]
  if {[lindex $lines $first] ne [join $header \t]} {
    fail "$path has the header '[lindex $lines $first]', not '[join $header \t]'"
  }
  set slack_column [lsearch $header slack_ps]
  set rows {}
  set number [expr {$first + 1}]
  foreach line [lrange $lines $first+1 end] {
    incr number
    set row [split $line \t]
    if {[llength $row] != [llength $header] || ![string is double -strict [lindex $row $slack_column]]} {
      fail "$path line $number can't be read: $line"
    }
    lappend rows $row
  }
  if {[llength $rows] == 0} {
    fail "$path has no rows"
  }
  return [list [lindex $lines 0] $rows]
}

proc short {name} {
  return [string map {"$_DFF_P_" "" "$_DFFE_PP_" "" ".u_lane." "." ".u_solver." ".solver."} $name]
}

# Sign-off report
set signoff_file [dict get $options -signoff]
set text [join [read_lines $signoff_file] \n]
if {[catch {json::json2dict $text} signoff]} {
  fail "$signoff_file can't be read: $signoff"
}
foreach key {figures inputs} {
  if {![dict exists $signoff $key]} {
    fail "$signoff_file has no $key"
  }
}
set signed_layouts [dict values [dict get $signoff inputs]]

set shown [dict get $options -shown]
set near [dict get $options -near]
set tolerance [dict get $options -tolerance]
set failures 0
puts "# Written by scripts/worst_paths_summary.tcl from $folder and $signoff_file"

foreach list [dict get $options -lists] {
  if {![regexp {^(\w+)_(SS|TT|FF)_(setup|hold)$} $list -> mode corner check]} {
    fail "list $list is not MODE_CORNER_CHECK"
  }
  lassign [read_table $folder/$list.tsv {slack_ps class startpoint endpoint launch capture cells}] source rows
  lassign [read_table $folder/${list}_macros.tsv {kind model slack_ps endpoints startpoint endpoint}] - macro_rows
  puts "\n$list: $check in mode $mode at $corner"
  puts "  [string range $source [string first : $source]+2 end]"

  # Same layout and parasitics as sign-off
  if {![regexp {sha256 ([0-9a-f]{64})} $source -> layout_hash]} {
    fail "$folder/$list.tsv does not name its layout's sha256"
  }
  if {$layout_hash ni $signed_layouts} {
    fail "the layout of $list (sha256 $layout_hash) is not one that $signoff_file was run on"
  }
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $signoff figures $key]} {
    fail "$signoff_file has no figure $key"
  }
  set worst [lindex $rows 0 0]
  set reference [expr {[dict get $signoff figures $key] * 1000.0}]
  set agrees [expr {abs($worst - $reference) <= $tolerance}]
  puts [format "  %d endpoints, worst %+.2f ps; sign-off %+.2f ps, %s" [llength $rows] $worst $reference \
    [expr {$agrees ? "within $tolerance ps" : "FAIL: more than $tolerance ps apart"}]]
  if {!$agrees} {
    incr failures
  }

  # Report lines behind every heading
  set headings {}
  set pending ""
  foreach line [concat [read_lines $folder/$list.rpt] [list "-- end"]] {
    if {[string match "-- *" $line]} {
      if {$pending ne ""} {
        fail "$folder/$list.rpt has no path under '-- $pending'"
      }
      set pending [string range $line 3 end]
      lappend headings $pending
    } elseif {[string match "Startpoint: *" $line]} {
      set pending ""
    }
  }

  # Worst endpoints
  puts "\n  Worst endpoints (slack ps, class, cells, endpoint, startpoint)"
  foreach row [lrange $rows 0 $shown-1] {
    lassign $row slack class start end launch capture cells
    if {"$class: $end" ni $headings} {
      fail "$folder/$list.rpt has no report lines for $end"
    }
    puts [format "  %+7.2f  %-20s %3d  %s  from %s" $slack $class $cells [short $end] [short $start]]
  }

  # Classes
  set classes {}
  foreach row $rows {
    lassign $row slack class - end
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create worst $slack end $end near 0 all 0]
    }
    dict set classes $class all [expr {[dict get $classes $class all] + 1}]
    if {$slack < $near} {
      dict set classes $class near [expr {[dict get $classes $class near] + 1}]
    }
  }
  puts [format "\n  Classes (worst slack ps, endpoints under %s ps, all endpoints, worst endpoint)" $near]
  dict for {class figures} $classes {
    puts [format "  %-22s %+7.2f %6d %6d  %s" $class [dict get $figures worst] [dict get $figures near] \
      [dict get $figures all] [short [dict get $figures end]]]
  }
  puts "  The worst slack is set by class [lindex $rows 0 1]."

  # Macro paths
  set macro_slack {}
  foreach row $macro_rows {
    lassign $row kind model slack count start end
    dict set macro_slack $kind $model [list $slack $count $end]
  }
  puts "\n  Macro paths, estimates on the typical-only SRAM model (worst slack ps)"
  foreach kind {read write} {
    foreach model {derated "design derates only"} {
      if {![dict exists $macro_slack $kind $model]} {
        fail "$folder/${list}_macros.tsv has no $kind row for '$model'"
      }
      if {"macro $kind, $model" ni $headings} {
        fail "$folder/$list.rpt has no report lines for the macro $kind path, $model"
      }
    }
    lassign [dict get $macro_slack $kind derated] derated count end
    set plain [lindex [dict get $macro_slack $kind "design derates only"] 0]
    puts [format "  %-5s %+7.2f with the macro derate, %+7.2f without (%.2f), %d endpoints, worst %s" \
      $kind $derated $plain [expr {$plain - $derated}] $count [short $end]]
  }
}

if {$failures > 0} {
  puts "\nFAIL: a worst slack differs from sign-off's"
  exit 1
}
puts "\nworst_paths: PASS"
