# Hand-off views of one corner, from the final database
source flow/settings.tcl

set corner [setting VIEW_CORNER slow]
set out_dir [setting HANDOFF_DIR build/handoff]
set view_sdc [setting VIEW_SDC $out_dir/work/view.sdc]
file mkdir $out_dir/work

# One corner only
# With both corners loaded, the fast model takes the slow corner's clock to output,
# which would hide hold misses at the top.
set library_corner [dict get {slow SS fast FF} $corner]
foreach file [corner_libs $library_corner] {
  read_liberty $file
}
read_db $pnr_dir/5_final.odb

# Parasitics from the open extractor on the final DEF, as sign-off extracts them
read_spef $out_dir/work/routed.spef
with_output_to_variable annotation { report_parasitic_annotation }
puts "handoff $corner: [string trim $annotation]"

# Constraints
# The view SDC is the functional one without its input driving cells, whose delay the
# model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $view_sdc

# Raw model
# The writer leaves every derate out of the clock-to-output and clock tree arcs, while
# its setup and hold arcs carry them. The raw model is corrected below.
set raw_model $out_dir/work/${design}_$corner.raw.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_model

# Derates of the view SDC
set derate_lines {}
set factors [dict create]
set channel [open $view_sdc]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*set_timing_derate\s} $line]} continue
  lappend derate_lines $line
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side factor kind]} {
    dict set factors $side $kind $factor
  }
}
close $channel
foreach side {early late} {
  if {![dict exists $factors $side cell] || ![dict exists $factors $side net]
      || [dict get $factors $side cell] != [dict get $factors $side net]} {
    error "handoff: $view_sdc needs one $side derate for all cells and nets"
  }
  set design_factor($side) [dict get $factors $side cell]
}

proc set_derates {lines {factor ""}} {
  foreach line $lines {
    if {$factor ne ""} {
      regsub {(-early|-late)\s+[0-9.]+} $line "\\1 $factor" line
    }
    uplevel #0 $line
  }
}

# Output arrivals with and without derates
# Paths through the table macros take a larger factor than the rest. Their share is the
# part of each derated arrival that the design factor does not explain, and it is added
# to that port's tables as a constant.
proc output_arrivals {} {
  set arrivals [dict create]
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} continue
    foreach key {max_rise max_fall min_rise min_fall} {
      dict set arrivals [get_full_name $port] $key [get_property $port arrival_$key]
    }
  }
  return $arrivals
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set derated [output_arrivals]
set_derates $derate_lines 1.0
set underated [output_arrivals]
set_derates $derate_lines

set macro_share [dict create]
dict for {port values} $derated {
  foreach key [dict keys $values] {
    set late [expr {[string match max_* $key] ? "late" : "early"}]
    set with [dict get $values $key]
    set without [dict get $underated $port $key]
    if {[finite $with] && [finite $without]} {
      dict set macro_share $port $key [expr {$with - $design_factor($late) * $without}]
    }
  }
}

# Corrected model
# Each clock-to-output table is scaled by the design factor of its side (the groups with
# an sdf_cond hold the early times) and takes its port's macro share. The clock tree
# tables are scaled alone, since no macro clocks a register. Pulse width and period
# checks are left as written.
proc scale_values {line factor offset} {
  if {![regexp {^([^"]*)"([^"]*)"([^"]*)$} $line -> head body tail]} {
    error "handoff: unexpected table line '$line'"
  }
  set numbers [lmap value [split $body ,] {format %.2f [expr {$value * $factor + $offset}]}]
  return "$head\"[join $numbers ,]\"$tail"
}

set channel [open $raw_model]
set raw_lines [split [read $channel] \n]
close $channel

set model_lines {}
set model_clocks [dict create]
set corrected [dict create clock_to_output 0 clock_tree 0]
set pin ""
set table ""
set in_values 0
foreach line $raw_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set type ""
    set early 0
    set clock ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    if {$type in {setup_rising hold_rising rising_edge}} {
      dict lappend model_clocks $pin $clock
    }
    if {$type eq "rising_edge"} {
      dict incr corrected clock_to_output
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      dict incr corrected clock_tree
    } elseif {$type in {falling_edge setup_falling hold_falling}} {
      error "handoff: $pin has a $type arc, which the correction does not cover"
    }
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
  } elseif {[regexp {^\s*comment\s*:\s*"";} $line]} {
    set line [format {  comment : "clock-to-output and clock tree arcs carry the derates, early %s and late %s, and the table macros' share";} \
      $design_factor(early) $design_factor(late)]
  }
  if {[regexp {^\s*values\(} $line]} {
    set in_values 1
  }
  if {$in_values && $table in {cell_rise cell_fall}} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {$type eq "rising_edge"} {
      set side [expr {$early ? "early" : "late"}]
      set key [expr {$early ? "min" : "max"}]_$edge
      if {![dict exists $macro_share $pin $key]} {
        error "handoff: $pin has a clock-to-output arc but no timed path"
      }
      set line [scale_values $line $design_factor($side) [dict get $macro_share $pin $key]]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      set side [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
      set line [scale_values $line $design_factor($side) 0]
    }
  }
  if {$in_values && [string match {*);*} $line]} {
    set in_values 0
  }
  lappend model_lines $line
}
dict for {pin clocks} $model_clocks {
  if {[llength [lsort -unique $clocks]] != 1} {
    error "handoff: $pin has arcs to [join [lsort -unique $clocks] { and }]"
  }
  dict set model_clocks $pin [lindex $clocks 0]
}
if {[dict get $corrected clock_to_output] == 0} {
  error "handoff: the raw model has no clock-to-output arc to correct"
}

if {[string match {/\**\*/} [lindex $model_lines 0]]} {
  set model_lines [lrange $model_lines 1 end]
}
set model_lines [linsert $model_lines 0 \
  "/* Generated by flow/handoff.tcl (make handoff) from $pnr_dir/5_final.odb, $corner corner, func mode */"]
set channel [open $out_dir/${design}_$corner.lib w]
puts -nonewline $channel [join $model_lines \n]
close $channel
set largest_share [tcl::mathfunc::max 0 {*}[lmap value [concat {*}[dict values $macro_share]] {
  expr {[string is double -strict $value] ? abs($value) : 0}
}]]
puts [format "handoff %s: model with %d clock-to-output and %d clock tree arcs corrected, derates %s and %s, largest macro share %.2f ps" \
  $corner [dict get $corrected clock_to_output] [dict get $corrected clock_tree] $design_factor(early) $design_factor(late) $largest_share]

# Netlist, slow session only
# Fillers, decaps and taps are left out, as the die's netlist expects.
if {$corner eq "slow"} {
  set physical_masters {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
  write_verilog -remove_cells $physical_masters $out_dir/work/$design.v
  set input [open $out_dir/work/$design.v]
  set output [open $out_dir/$design.v w]
  puts $output "// Generated by flow/handoff.tcl (make handoff) from $pnr_dir/5_final.odb"
  fcopy $input $output
  close $input
  close $output
}

# Abstract, slow session only
# The writer puts every shape of the grid, vias included, into the supply pins, and blocks
# the implant layers too. The die joins the supplies on the M9 straps alone, so the copy
# handed over keeps M9 in the supply pins and blocks only M1 to M9.
# The writer's obstructions also cover the pins, which leaves a router at the top no
# access to them. Each layer's obstruction is therefore the outline less that layer's pins.
proc layer_complement {width height rects} {
  set edges [list 0 $width]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend edges [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
  }
  set edges [lsort -real -unique $edges]
  set slabs {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 < $right && $x1 > $left} {
        lappend covered [list $y0 $y1]
      }
    }
    set gaps {}
    set bottom 0
    foreach span [lsort -real -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend gaps [list $bottom $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < $height} {
      lappend gaps [list $bottom $height]
    }
    if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $gaps} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $gaps]
    }
  }
  set result {}
  foreach slab $slabs {
    lassign $slab left right gaps
    foreach gap $gaps {
      lappend result [list $left [lindex $gap 0] $right [lindex $gap 1]]
    }
  }
  return $result
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/work/abstract.lef

  set input [open $out_dir/work/abstract.lef]
  set abstract_lines [split [read $input] \n]
  close $input

  # Pin shapes by layer
  set pin_rects [dict create]
  set section header
  set layer ""
  foreach line $abstract_lines {
    set words [regexp -inline -all {\S+} $line]
    switch -regexp -- $line {
      {^VIA } { set section via }
      {^END } { if {$section eq "via"} { set section header } }
      {^  PIN (VDD|VSS)$} { set section supply }
      {^  PIN } { set section signal }
      {^  OBS} { set section obstruction }
    }
    if {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "RECT" && $section in {signal supply}
              && ($section eq "signal" || $layer eq "M9")} {
      dict lappend pin_rects $layer [lrange $words 1 4]
    }
  }

  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]

  set output [open $out_dir/$design.lef w]
  puts $output "# Generated by flow/handoff.tcl (make handoff) from the router's abstract of $pnr_dir/5_final.odb"
  set section header
  set keep 1
  set supply_rects 0
  set last_line ""
  foreach line [lrange $abstract_lines 1 end] {
    if {$section eq "via"} {
      if {[string match "END *" $line]} { set section header }
      continue
    }
    set words [regexp -inline -all {\S+} $line]
    switch -regexp -- $line {
      {^VIA } { set section via; continue }
      {^  PIN (VDD|VSS)$} { set section supply }
      {^  PIN } { set section signal }
      {^  OBS} { set section obstruction }
    }
    if {[lindex $words 0] eq "LAYER" && $section in {supply obstruction}} {
      set layer [lindex $words 1]
      set keep [expr {$section eq "supply" ? $layer eq "M9" : [regexp {^M[1-9]$} $layer]}]
      if {$keep && $section eq "obstruction"} {
        puts $output $line
        set rects [expr {[dict exists $pin_rects $layer] ? [dict get $pin_rects $layer] : {}}]
        foreach rect [layer_complement $die_width $die_height $rects] {
          puts $output [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {format %.3f $value}]]
        }
        set last_line $line
        continue
      }
    } elseif {[lindex $words 0] in {END PORT}} {
      set keep 1
    }
    if {$section eq "obstruction" && [lindex $words 0] eq "RECT"} continue
    if {$section eq "supply" && [lindex $words 0] eq "VIA"} continue
    if {!$keep} continue
    if {$section eq "supply" && [lindex $words 0] eq "RECT"} { incr supply_rects }
    if {$line eq "" && $last_line eq ""} continue
    puts $output $line
    set last_line $line
  }
  close $output
  if {$supply_rects == 0} {
    error "handoff: the abstract has no M9 supply shapes"
  }
  puts "handoff $corner: abstract with $supply_rects M9 supply shapes, obstructions cut around [llength [concat {*}[dict values $pin_rects]]] pin shapes"
}

# Flat figures for the model check
# Every port of the model is timed again against the clock edge at its pin with no
# external delay, which is how the model's arcs are measured. The model writer turns
# the resets' path delays into plain setup arcs and keeps their hold false paths, so
# the setup side of every exception from an input is taken back here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
foreach port $ports {
  if {$port in $clock_ports || ![dict exists $model_clocks $port]} continue
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock [dict get $model_clocks $port] $object
  } else {
    set_output_delay 0 -clock [dict get $model_clocks $port] $object
  }
}
unset_path_exceptions -setup -from [all_inputs]

proc port_slack {port side} {
  set slack [get_property [get_ports $port] slack_$side]
  return [expr {[finite $slack] ? [format %.3f $slack] : "none"}]
}

set channel [open $out_dir/work/flat_$corner.txt w]
puts $channel "# port direction clock setup_ps hold_ps, $corner corner, no external delay"
set timed 0
foreach port $ports {
  if {$port in $clock_ports} continue
  set clock [expr {[dict exists $model_clocks $port] ? [dict get $model_clocks $port] : "-"}]
  set setup [port_slack $port max]
  set hold [port_slack $port min]
  if {$setup ne "none" || $hold ne "none"} { incr timed }
  puts $channel "$port [get_property [get_ports $port] direction] $clock $setup $hold"
}
close $channel
puts "handoff $corner: flat figures of $timed timed ports in $out_dir/work/flat_$corner.txt"

report_checks -path_delay min_max -format full_clock_expanded -digits 2 -group_path_count 3 \
  > $out_dir/work/flat_$corner.rpt
