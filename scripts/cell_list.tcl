#!/usr/bin/env tclsh
# Approved ASAP7 cell list, built from the installed Liberty files
#
# usage: tclsh scripts/cell_list.tcl [output folder]   (default build/cells)

set output_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/cells"}]
if {![info exists ::env(FLOW_HOME)]} {
  puts stderr "cell_list: FLOW_HOME is not set"
  exit 1
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty files
# Two kinds of library are left out, and the summary says why. The layout reads cell views
# of RVT, LVT and SLVT alone, and the kit has no GDS for the *_FAKE multi-bit flops, so
# DRC and LVS could not be run on them.
set left_out {
  "SRAM-threshold libraries (_SRAM cells): memory-periphery flavor, not among the block's thresholds"
  "*_FAKE multi-bit flop libraries: no GDS in the kit, no scan twin"
}
set families {AO OA SIMPLE INVBUF SEQ}
set thresholds {RVT LVT SLVT}
set corners {SS TT FF}

set lib_files {}
foreach family $families {
  foreach vt $thresholds {
    foreach corner $corners {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        puts stderr "cell_list: no Liberty file for $family $vt $corner in $lib_dir"
        exit 1
      }
      if {[llength $found] > 1} {
        puts "note: $family $vt $corner has [llength $found] releases, all read: [lmap f $found {file tail $f}]"
      }
      lappend lib_files {*}$found
    }
  }
}

# Liberty reader
# Keeps, for each cell: pins with direction and function, ff and latch groups with their
# attributes, and the clock-gate attribute. Braces are counted per line, which holds for
# the kit's files (no braces inside strings).
proc read_liberty {path} {
  global cells
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto
  set depth 0
  set cell ""
  set pin ""
  set group ""
  set group_depth 0
  while {[gets $channel line] >= 0} {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      dict set cells $cell files [list {*}[expr {[dict exists $cells $cell files] ? [dict get $cells $cell files] : {}}] [file tail $path]]
      if {![dict exists $cells $cell pins]} {
        dict set cells $cell pins {}
        dict set cells $cell ff {}
        dict set cells $cell latch 0
        dict set cells $cell icg 0
      }
    } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set pin $name
      dict set cells $cell pins $pin direction ""
      dict set cells $cell pins $pin function ""
    } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*(ff|latch)\s*\(} $line -> kind]} {
      set group $kind
      set group_depth [expr {$depth + 1}]
      if {$kind eq "latch"} {
        dict set cells $cell latch 1
      } else {
        dict set cells $cell ff present 1
      }
    } elseif {$cell ne "" && $depth == 2 && [regexp {clock_gating_integrated_cell\s*:} $line]} {
      dict set cells $cell icg 1
    } elseif {$pin ne "" && $depth == 3 && [regexp {^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      dict set cells $cell pins $pin $key [string trim $value]
    } elseif {$group eq "ff" && $depth == $group_depth && [regexp {^\s*(clear|preset|clocked_on|next_state)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      dict set cells $cell ff $key [string trim $value]
    }
    incr depth [expr {$opens - $closes}]
    if {$depth <= 2} {
      set pin ""
      if {$depth < $group_depth} {
        set group ""
      }
    }
    if {$depth <= 1} {
      set cell ""
    }
  }
  close $channel
}

set cells [dict create]
foreach path $lib_files {
  read_liberty $path
}
puts "read [llength $lib_files] Liberty files, [dict size $cells] cells"

# Every cell must be in all three corners of its threshold
foreach cell [dict keys $cells] {
  set seen [llength [lsort -unique [lmap f [dict get $cells $cell files] {regsub {_nldm_.*} $f ""}]]]
  if {$seen != 3} {
    puts stderr "cell_list: $cell is not in all three corners: [dict get $cells $cell files]"
    exit 1
  }
}

# Name helpers
proc base_name {cell} {
  regsub {_ASAP7_75t_(R|L|SL)$} $cell "" base
  return $base
}

proc complex_legs {base} {
  # AO/OA forms: digits give the inputs of each leg (AO331: 3, 3, 1)
  regsub {x[0-9p]+[A-Za-z]*$} $base "" logic
  regsub {I$} $logic "" logic
  if {[regexp {^(AO|OA)I?([0-9]+)$} $logic -> kind digits]} {
    return [split $digits ""]
  }
  if {[regexp {^([AO][0-9])+$} $logic]} {
    return [regexp -all -inline {[0-9]} $logic]
  }
  return {}
}

# Removal rules
set removed [dict create]
set drive_notes {}
foreach cell [lsort [dict keys $cells]] {
  set base [base_name $cell]
  set reasons {}

  if {[regexp {x(p[0-9]+)} $base -> size]} {
    lappend reasons "fractional drive x$size"
  } elseif {[regexp {x([0-9]+p[0-9]+)} $base -> size]} {
    lappend drive_notes "$cell (x$size)"
  }

  set legs [complex_legs $base]
  if {[llength $legs] > 0 && [::tcl::mathfunc::max {*}$legs] >= 3} {
    lappend reasons "complex gate with a three-input leg ([join $legs -])"
  }

  if {[dict get $cells $cell latch] && ![dict get $cells $cell icg]} {
    lappend reasons "standalone latch"
  }

  set ff [dict get $cells $cell ff]
  foreach key {clear preset} {
    if {[dict exists $ff $key]} {
      lappend reasons "asynchronous $key ([dict get $ff $key])"
    }
  }

  if {[llength $reasons] > 0} {
    dict set removed $cell $reasons
  }
}

# Scan twins
# The layout swaps each plain flop for the scan flop of the same edge, drive and output,
# so a flop is usable only if such a twin exists and stores the same value with SE low.
proc evaluate {expression values} {
  set text $expression
  foreach {name value} $values {
    regsub -all "\\m$name\\M" $text $value text
  }
  set text [string map {* && + ||} $text]
  return [expr $text]
}

proc output_pins {cell} {
  global cells
  set result {}
  dict for {pin info} [dict get $cells $cell pins] {
    if {[dict get $info direction] eq "output"} {
      lappend result $pin [dict get $info function]
    }
  }
  return [lsort -stride 2 $result]
}

proc same_storage {plain scan} {
  global cells
  set plain_ff [dict get $cells $plain ff]
  set scan_ff [dict get $cells $scan ff]
  if {[dict get $plain_ff clocked_on] ne [dict get $scan_ff clocked_on]} {
    return 0
  }
  if {[output_pins $plain] ne [output_pins $scan]} {
    return 0
  }
  foreach d {0 1} {
    foreach si {0 1} {
      set want [evaluate [dict get $plain_ff next_state] [list D $d]]
      set got [evaluate [dict get $scan_ff next_state] [list D $d SE 0 SI $si]]
      if {$want != $got} {
        return 0
      }
    }
  }
  return 1
}

set twins {}
set no_twin {}
set scan_cells {}
foreach cell [lsort [dict keys $cells]] {
  if {![dict exists $cells $cell ff present] || [dict exists $removed $cell]} {
    continue
  }
  set pins [dict keys [dict get $cells $cell pins]]
  if {"SE" in $pins} {
    lappend scan_cells $cell
    continue
  }
  set twin ""
  if {[regexp {^DFF([HL])QN?(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $cell -> edge drive vt]} {
    set candidate SDF${edge}${drive}_ASAP7_75t_$vt
    if {[dict exists $cells $candidate] && [same_storage $cell $candidate]} {
      set twin $candidate
    }
  }
  if {$twin eq ""} {
    lappend no_twin $cell
  } else {
    lappend twins "$cell $twin"
  }
}

# Outputs
file mkdir $output_dir
set approved [lsort [lmap cell [dict keys $cells] {expr {[dict exists $removed $cell] ? [continue] : $cell}}]]
set dont_use [lsort [dict keys $removed]]

set channel [open $output_dir/approved.txt w]
puts $channel [join $approved \n]
close $channel

set channel [open $output_dir/dont_use.txt w]
puts $channel [join $dont_use \n]
close $channel

set channel [open $output_dir/scan_twins.txt w]
puts $channel [join $twins \n]
close $channel

# Flops without a same-polarity twin, and the scan flops themselves, are for the layout's
# swap only; synthesis adds this file to its dont-use list.
set channel [open $output_dir/synthesis_dont_use.txt w]
puts $channel [join [lsort [concat $no_twin $scan_cells]] \n]
close $channel

# Summary
set channel [open $output_dir/summary.txt w]
set counts [dict create]
dict for {cell reasons} $removed {
  foreach reason $reasons {
    regsub { \(.*$| x.*$} $reason "" kind
    dict incr counts $kind
  }
}
puts $channel "Cell list from [llength $lib_files] Liberty files in $lib_dir"
puts $channel "cells: [dict size $cells], approved: [llength $approved], removed: [llength $dont_use]"
puts $channel ""
puts $channel "Libraries left out:"
foreach reason $left_out {
  puts $channel "  $reason"
}
puts $channel ""
puts $channel "Removed, by rule (a cell may meet several):"
dict for {kind count} $counts {
  puts $channel [format "  %-40s %5d" $kind $count]
}
puts $channel ""
puts $channel "Sizes with a p that are not named xp, so kept:"
foreach note [lsort -unique [lmap n $drive_notes {regsub {_ASAP7_75t_\S+} $n ""}]] {
  puts $channel "  $note"
}
puts $channel ""
puts $channel "Flops and their scan twins (same edge, pins and output function with SE low):"
foreach pair $twins {
  puts $channel "  [lindex $pair 0] -> [lindex $pair 1]"
}
puts $channel "Flops with no scan twin, barred in synthesis:"
foreach cell $no_twin {
  puts $channel "  $cell"
}
puts $channel ""
puts $channel "Removed cells:"
foreach cell $dont_use {
  puts $channel [format "  %-32s %s" $cell [join [dict get $removed $cell] ", "]]
}
close $channel

set channel [open $output_dir/summary.txt r]
set text [read $channel]
close $channel
puts [lindex [split $text "\n"] 1]
dict for {kind count} $counts {
  puts [format "  %-40s %5d" $kind $count]
}
foreach reason $left_out {
  puts "left out: $reason"
}
puts "sizes such as x1p5 and x2p67 are not named xp and stay: [llength [lsort -unique [lmap n $drive_notes {regsub {_ASAP7_75t_\S+} $n ""}]]] base cells"
puts "flops without a scan twin (synthesis only): [join $no_twin {, }]"
puts "wrote $output_dir/approved.txt, dont_use.txt, scan_twins.txt, synthesis_dont_use.txt, summary.txt"
