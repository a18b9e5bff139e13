# Worst endpoints of the routed block by class, for one check in one mode at one corner

if {[catch {
  source flow/settings.tcl

  set mode [setting PATHS_MODE func]
  set corner [setting PATHS_CORNER SS]
  set check [setting PATHS_CHECK setup]
  set def [setting PATHS_DEF $pnr_dir/final.def]
  set spef [setting PATHS_SPEF build/signoff/$design/parasitics/$corner.spef]
  set out [setting PATHS_DIR build/paths]
  set shown [setting PATHS_SHOWN 10]
  set sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
  set side [dict get {setup max hold min} $check]
  set name ${mode}_${corner}_$check
  foreach file [list $def $spef $sdc] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
  set layout_hash [lindex [exec sha256sum $def] 0]
  file mkdir $out

  # Clock gate views
  # The kit's clock gates carry the condition (ENA) + (!ENA * SE) on their CLK to GCLK fall arc.
  # With scan_en held high in shift, the timer reads that arc as disabled and every gated clock
  # stops there. We read copies of the sequential libraries without the condition, as sign-off does.
  set libraries {}
  file mkdir $out/liberty
  foreach file [corner_libs $corner] {
    if {![string match *_SEQ_* [file tail $file]]} {
      lappend libraries $file
      continue
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set gates 0
    set dropped 0
    set cell ""
    set arc ""
    set kept {}
    foreach line $lines {
      if {[regexp {^\s*cell \((\S+)\)} $line -> cell]} {
        if {[string match ICG* $cell]} {
          incr gates
        }
      } elseif {[regexp {^\s*(timing|internal_power|pin) \(} $line]} {
        set arc ""
      } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        set arc $type
      } elseif {[string match ICG* $cell] && $arc eq "combinational_fall" \
                  && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$gates == 0 || $dropped != $gates} {
      error "[file tail $file]: $dropped clock gate conditions taken out for $gates clock gates"
    }
    set copy $out/liberty/${corner}_[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    lappend libraries $copy
  }

  # Routed block at one corner
  read_physical
  foreach file $libraries {
    read_liberty $file
  }
  read_def $def

  # The SDC's port budgets count from the routed tree's mean clock arrival, so the parasitics
  # go in ahead of it. They are read again afterwards, because a net whose delay model was
  # reduced before the SDC set its load keeps the old model.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $spef
} message]} {
  puts "worst_paths: could not run: $message"
  exit 2
}

proc fail {message} {
  puts "worst_paths: $message"
  exit 2
}

# Classes
# Instance names keep the RTL hierarchy with dots (g_lane[1].u_lane.u_solver.u_fma.sum_2[26]$_DFF_P_).
# Buffers added by the layout have top-level names and belong to no unit.
proc unit {object} {
  if {[regexp {^g_lane\[\d+\]\.u_lane\.(u_solver\.u_fma|u_solver\.u_recip|u_\w+|g_macro)} $object -> unit]} {
    return $unit
  }
  if {[regexp {^g_lane\[\d+\]\.u_lane\.} $object]} {
    return lane
  }
  if {[regexp {^(u_\w+)\.} $object -> unit]} {
    return $unit
  }
  return ""
}

proc units_through {path} {
  set units {}
  foreach point [get_property $path points] {
    set unit [unit [get_full_name [get_property $point pin]]]
    if {$unit ne "" && $unit ni $units} {
      lappend units $unit
    }
  }
  return $units
}

# The first rule that matches wins, so a scan or port path is never counted in a unit.
proc path_class {path start end launch capture} {
  if {[string match scan_in* $start] || [string match scan_out* $end] || [string match */SI $end]} {
    return scan
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  if {$launch ne $capture} {
    return clk/aclk
  }
  set start_unit [unit $start]
  set end_unit [unit $end]
  if {$end_unit eq "g_macro"} {
    return "macro write"
  }
  if {$start_unit eq "g_macro"} {
    return "macro read"
  }
  foreach unit [units_through $path] {
    if {$unit in {u_check u_segments}} {
      return breakpoint/re-solve
    }
  }
  foreach unit [list $end_unit $start_unit] {
    switch -- $unit {
      u_solver.u_fma { return FMA }
      u_solver.u_recip { return reciprocal }
    }
  }
  switch -- $end_unit {
    u_solver { return "other: solver" }
    u_ctrl { return "other: lane control" }
    u_matrix { return "other: matrix load" }
    lane { return "other: lane" }
    u_input { return "other: input" }
    u_output { return "other: output" }
    u_axi - u_regs { return "other: registers" }
    u_reset { return "other: reset" }
  }
  return "other: top"
}

# Every endpoint's worst path
set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10000000]
if {[llength $paths] == 0} {
  fail "no constrained endpoint for $check in $mode at $corner"
}
set rows {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  set class [path_class $path $start $end $launch $capture]
  set cells [expr {([llength [get_property $path points]] - 2) / 2}]
  lappend rows [list [format %.2f [get_property $path slack]] $class $start $end $launch $capture $cells]
}
set rows [lsort -real -index 0 $rows]

set source "layout $def (sha256 $layout_hash), parasitics $spef, constraints $sdc"
set channel [open $out/$name.tsv w]
puts $channel "# Written by scripts/worst_paths.tcl: every endpoint's worst $check path, mode $mode, corner $corner, $source"
puts $channel [join {slack_ps class startpoint endpoint launch capture cells} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts [format "%s: %d endpoints, worst %s ps" $name [llength $rows] [lindex $rows 0 0]]

# Report lines
set report $out/$name.rpt
set channel [open $report w]
puts $channel "# Written by scripts/worst_paths.tcl: $check paths, mode $mode, corner $corner, $source"
close $channel

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc report_path {args} {
  report_checks -path_delay $::side {*}$args -format full -fields {slew cap fanout} -digits 1 >> $::report
}

note "\n== worst endpoints"
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
  note "\n-- [lindex $row 1]: [lindex $row 3]"
  report_path -to [lindex $row 3]
}

note "\n== worst endpoint of each class"
set seen {}
foreach row $rows {
  set class [lindex $row 1]
  if {$class ni $seen} {
    lappend seen $class
    note "\n-- $class: [lindex $row 3]"
    report_path -to [lindex $row 3]
  }
}

# Macro paths
# The macros have a typical view only. We time their paths once as constrained and once with
# the design-wide derates alone, which are taken from the constraints that the timer holds.
set macros [get_cells -filter "ref_name == $macro_master"]
if {[llength $macros] == 0} {
  fail "no $macro_master instance"
}

proc macro_rows {model} {
  set rows {}
  foreach {kind direction} {read -from write -to} {
    set paths [find_timing_paths -path_delay $::side $direction $::macros -sort_by_slack -group_path_count 10000000]
    if {[llength $paths] == 0} {
      fail "no macro $kind path"
    }
    set worst [lindex $paths 0]
    lappend rows [list $kind $model [format %.2f [get_property $worst slack]] [llength $paths] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    note "\n-- macro $kind, $model"
    report_path $direction $::macros
  }
  return $rows
}

note "\n== worst macro paths"
set macro_rows [macro_rows derated]

set constraints $out/${name}_constraints.sdc
write_sdc -no_timestamp $constraints
set design_derates {}
set channel [open $constraints]
foreach line [split [read $channel] \n] {
  if {[string match "set_timing_derate *" $line] && [string first "\[" $line] < 0} {
    lappend design_derates $line
  }
}
close $channel
if {[llength $design_derates] == 0} {
  fail "the constraints as read hold no design-wide derate"
}
unset_timing_derate
foreach line $design_derates {
  eval $line
}
lappend macro_rows {*}[macro_rows "design derates only"]

set channel [open $out/${name}_macros.tsv w]
puts $channel "# Written by scripts/worst_paths.tcl: worst macro paths, $check, mode $mode, corner $corner, $source"
puts $channel "# design derates only: [join $design_derates {; }]"
puts $channel [join {kind model slack_ps endpoints startpoint endpoint} \t]
foreach row $macro_rows {
  puts $channel [join $row \t]
  puts [format "%s: macro %s, %s, worst %s ps over %d endpoints" $name {*}[lrange $row 0 3]]
}
close $channel
puts "$name: written to $out"
