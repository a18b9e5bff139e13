#!/usr/bin/env tclsh
# Netlist check against the approved cell list, with the SLVT share
#
# usage: tclsh scripts/check_cells.tcl NETLIST.v [-cells build/cells] [-macro NAME].. [-slvt_limit 32]

set netlist ""
set cells_dir build/cells
set macros {}
set slvt_limit 32.0
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -cells { set cells_dir [lindex $argv [incr i]] }
    -macro { lappend macros [lindex $argv [incr i]] }
    -slvt_limit { set slvt_limit [lindex $argv [incr i]] }
    default {
      if {$netlist ne "" || [string match -* $word]} {
        puts stderr "check_cells: unexpected argument $word"
        exit 2
      }
      set netlist $word
    }
  }
}
if {[llength $macros] == 0} {
  set macros {fakeram_256x64}
}
if {$netlist eq ""} {
  puts stderr "usage: check_cells.tcl NETLIST.v \[-cells DIR\] \[-macro NAME\].. \[-slvt_limit PCT\]"
  exit 2
}

proc read_list {path} {
  if {![file readable $path]} {
    puts stderr "check_cells: cannot read $path (run the cell list first)"
    exit 2
  }
  set channel [open $path]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  if {[llength $names] == 0} {
    puts stderr "check_cells: $path is empty"
    exit 2
  }
  return $names
}

set approved [dict create]
foreach name [read_list $cells_dir/approved.txt] {
  dict set approved $name 1
}
set removed [dict create]
foreach name [read_list $cells_dir/dont_use.txt] {
  dict set removed $name 1
}

# Physical cells that no Liberty list holds
proc physical_cell {cell} {
  return [regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} $cell]
}

# Netlist instances
# Cells of modules that the file itself defines are hierarchy, not leaf cells.
if {![file readable $netlist]} {
  puts stderr "check_cells: cannot read $netlist"
  exit 2
}
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text "" text
regsub -all -line {//.*$} $text "" text

set modules [dict create]
foreach {whole name} [regexp -all -inline {\mmodule\s+(\\?\S+?)[\s(#;]} $text] {
  dict set modules $name 1
}

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri parameter localparam defparam specify endspecify}
set usage [dict create]
set statements [split $text ";"]
foreach statement $statements {
  if {![regexp {^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> cell instance]} {
    continue
  }
  if {$cell in $keywords || [dict exists $modules $cell]} {
    continue
  }
  dict lappend usage $cell $instance
}
if {[dict size $usage] == 0} {
  puts stderr "check_cells: no cell instance found in $netlist"
  exit 2
}

# Verdicts
set failures 0
set standard 0
set slvt 0
set macro_count 0
set physical 0
foreach cell [lsort [dict keys $usage]] {
  set count [llength [dict get $usage $cell]]
  set example [lindex [dict get $usage $cell] 0]
  if {$cell in $macros} {
    incr macro_count $count
  } elseif {[physical_cell $cell]} {
    incr physical $count
  } elseif {[dict exists $removed $cell]} {
    puts "FAIL removed cell $cell: $count instances (e.g. $example)"
    incr failures
  } elseif {![dict exists $approved $cell]} {
    puts "FAIL cell not on the approved list $cell: $count instances (e.g. $example)"
    incr failures
  } else {
    incr standard $count
    if {[string match *_ASAP7_75t_SL $cell]} {
      incr slvt $count
    }
  }
}

set share [expr {$standard > 0 ? 100.0 * $slvt / $standard : 0.0}]
puts [format "standard cells %d, SLVT %d (%.1f%%, limit %.0f%%), macros %d, tap/fill/decap %d" \
  $standard $slvt $share $slvt_limit $macro_count $physical]
if {$share > $slvt_limit} {
  puts [format "FAIL SLVT share %.1f%% is above %.0f%%" $share $slvt_limit]
  incr failures
}
if {$failures > 0} {
  puts "check_cells: FAIL ($failures problems) in $netlist"
  exit 1
}
puts "check_cells: PASS $netlist"
