# Layout settings shared by every stage of both levels
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting LEVEL dunnock_pwl]
set pnr_dir [setting PNR_DIR build/pnr]
set netlist [setting NETLIST build/synth/$design.v]
set func_sdc [setting FUNC_SDC constraints/func.sdc]
set lanes [setting LANES 3]
file mkdir $pnr_dir

set_thread_count [setting PNR_THREADS 8]

# Technology and cells
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set thresholds {R L SL}
set cell_lefs [lmap vt $thresholds {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_master fakeram_256x64
set macro_lef $platform/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib

# Timing libraries by corner
# The macro ships one typical view, so both corners read it and the SDC derates it.
proc corner_libs {corner} {
  global lib_dir thresholds macro_lib
  set files {}
  foreach vt $thresholds {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set file [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$release.lib*]
      if {[llength $file] != 1} {
        error "settings: no single Liberty file for $family $vt $corner"
      }
      lappend files [lindex $file 0]
    }
  }
  lappend files $macro_lib
  return $files
}

proc read_libraries {} {
  define_corners slow fast
  foreach file [corner_libs SS] { read_liberty -corner slow $file }
  foreach file [corner_libs FF] { read_liberty -corner fast $file }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lef
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $macro_lef
}

# Approved cells
# The cell-list script writes build/cells. Before it has run, the layout takes a copy
# made by the same script under its own folder, so that no stage runs without a list.
set cells_dir [setting CELLS_DIR build/cells]
if {![file exists $cells_dir/dont_use.txt]} {
  set cells_dir $pnr_dir/cells
  if {![file exists $cells_dir/dont_use.txt]} {
    exec tclsh scripts/cell_list.tcl $cells_dir >@ stdout
  }
}
set dont_use_cells [split [string trim [read [set channel [open $cells_dir/dont_use.txt]]]] \n]
close $channel
set scan_twins [string trim [read [set channel [open $cells_dir/scan_twins.txt]]]]
close $channel

# Routing layers and wire values
# Signals stay on M1 to M7. The router reaches pins on M1 but runs no wire there, because
# M1 wires beside the cells' V0 cuts break the deck's V0 width rule.
set signal_layers M2-M7
set clock_layers M4-M7
set track_file $platform/openRoad/make_tracks.tcl

# Layer values from the platform's correlation, with M8 and M9 added from the extraction
# rules, because the grid's drop analysis stops on layers without resistance.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  # The platform's clock estimate (51 ohm/um) is far above M5, where the tree runs.
  set_wire_rc -clock -layer M5
}

# Modes
# Both modes are timed from placement on, so that hold repair also covers the shift
# paths along the chains, which the functional mode holds off by case analysis.
set shift_sdc [setting SHIFT_SDC constraints/shift.sdc]

proc read_constraints {} {
  global func_sdc shift_sdc
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  if {![info exists ::shift_scenes]} {
    define_scene shift_slow -mode shift -liberty [corner_libs SS]
    define_scene shift_fast -mode shift -liberty [corner_libs FF]
    set ::shift_scenes 1
  }
}

# Common load of a saved stage
proc load_stage {database} {
  global dont_use_cells
  read_libraries
  read_db $database
  read_constraints
  set_wire_values
  set_dont_use $dont_use_cells
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Fill
# Fillers come in every threshold, since a gap takes the implant of its neighbours.
# FILLERxp5 has no Liberty view, so no list bars it, and it closes one-site gaps.
proc place_fillers {} {
  global thresholds
  set fillers {}
  foreach vt $thresholds {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
}

proc save_stage {name} {
  global pnr_dir
  write_db $pnr_dir/$name.odb
}

# Stage report
# The summary gives the worst setup and hold slack of every scene (the corners of both
# modes) and the total negative setup slack.
proc scene_slack {scene delay} {
  with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format slack_only }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc report_stage {name} {
  global pnr_dir
  set file $pnr_dir/$name.rpt
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set scenes {slow fast shift_slow shift_fast}
  set setup [lmap scene $scenes {string cat $scene " " [scene_slack $scene max]}]
  set hold [lmap scene $scenes {string cat $scene " " [scene_slack $scene min]}]
  puts [format "stage %s: setup %s; hold %s; tns %.1f ps" $name [join $setup ", "] [join $hold ", "] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Clock tree threshold
set tree_vt L

# Port pins, placed by the floorplan unless a table of released places is given
set pin_table ""

# Port buffers, held from placement on where a level needs it
set hold_port_buffers 0

# Speed grade
# A grade's own settings replace the defaults above.
set speed_grade [setting SPEED_GRADE ""]
if {$speed_grade ne ""} {
  source flow/grade_$speed_grade.tcl
}
