# Floorplan: outline, macro fields, pins, rows and taps
source flow/settings.tcl

read_physical
read_libraries
read_verilog $netlist
link_design $design
read_sdc $func_sdc
set_wire_values

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline
# Each level's outline is fixed at its RTL freeze, so that a new synthesis result moves
# neither the die nor the LEF. The specification (Floorplan) derives both from 62%
# utilization of the frozen netlist, inset 1.08 um on every side: 649 rows by 4,867 sites
# for dunnock_pwl, 747 rows by 5,623 sites for dunnock_pwl4.
set outlines {
  dunnock_pwl  {{0 0 264.978 177.39} {1.08 1.08 263.898 176.31}}
  dunnock_pwl4 {{0 0 305.802 203.85} {1.08 1.08 304.722 202.77}}
}
if {![dict exists $outlines $design]} {
  error "floorplan: no outline for $design"
}
lassign [dict get $outlines $design] die_box core_box
set utilization_band {60.0 64.0}
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $track_file
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Utilization of this netlist in the fixed core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $macros] != 8 * $lanes} {
  error "floorplan: [llength $macros] macros of $macro_master, expected [expr {8 * $lanes}] for LANES = $lanes"
}
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]

# A netlist outside the band no longer fits the frozen outline as planned: the outline
# must then be derived again and the die told.
lassign $utilization_band lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  error [format "floorplan: utilization %.1f%% is outside %.0f%% to %.0f%% in the fixed outline" $utilization $lowest $highest]
}

# Macro fields
# Each lane owns a horizontal stripe, lane 0 at the north. In each field a stripe holds
# facing pairs: the west macro of a pair is mirrored so that both pin edges face the
# channel between them. The west field takes the matrix macros M0 to M3, the east field
# M4, M5 and the segment macros, which sit innermost, nearest the breakpoint logic.
set port_column 10.0
set pin_channel 8.0
set min_stripe_channel 6.0
set macro_rows [expr {min($lanes, int(($core_height + $min_stripe_channel) / ($macro_height + $min_stripe_channel)))}]
set per_field [expr {4 * $lanes}]
set pair_columns [expr {int(ceil($per_field / (2.0 * $macro_rows)))}]

# Widths are whole sites, so that back-to-back macros abut without overlap.
set site_width 0.054
set macro_sites [expr {int(ceil($macro_width / $site_width - 1e-6))}]
set channel_sites [expr {int(round($pin_channel / $site_width))}]
set column_sites [expr {int(round($port_column / $site_width))}]
set pair_sites [expr {2 * $macro_sites + $channel_sites}]

# Back-to-back pairs stand 1 um apart: their M4 obstructions closer than that break the
# spacing rule, and abutting them leaves a sliver of a gap after rounding to sites.
set gap_sites 20
set field_sites [expr {$pair_columns * $pair_sites + ($pair_columns - 1) * $gap_sites}]
set field_width [expr {$field_sites * $site_width}]
set stripe_channel [expr {$macro_rows > 1 ? ($core_height - $macro_rows * $macro_height) / ($macro_rows - 1) : 0}]
set logic_width [expr {$core_width - 2 * ($port_column + $field_width)}]
puts [format "floorplan: %d macro rows, %d pair columns a field, field %.2f um, stripe channel %.2f um, logic field %.2f um" \
  $macro_rows $pair_columns $field_width $stripe_channel $logic_width]

# Lane and table of each macro
# Names are sorted naturally within the lane, so the matrix macros (M0 to M5) come
# before the segment macros (S0, S1) as the lane's memory indices run.
set by_lane [dict create]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {lane[^\[\]]*\[(\d+)\]} $name -> lane] && ![regexp {lane_?(\d+)} $name -> lane]} {
    error "floorplan: no lane index in macro name $name"
  }
  dict lappend by_lane $lane [list $name $inst]
}
# Macro rows go on the M4 track pitch (0.048 um), so that the pins, which sit 0.06 um above
# the macro's origin, land on tracks.
set pin_grid 0.048
set field_x0 [list west [expr {$core_x0 + $column_sites * $site_width}] \
  east [expr {$core_x1 - ($column_sites + $field_sites) * $site_width}]]
dict for {lane entries} $by_lane {
  set ordered [lmap entry [lsort -dictionary -index 0 $entries] {lindex $entry 1}]
  if {[llength $ordered] != 8} {
    error "floorplan: lane $lane has [llength $ordered] macros"
  }
  # west field, outer to inner: M0 M1 | M2 M3; east field, inner to outer: S0 S1 | M4 M5
  set west [lrange $ordered 0 3]
  set east [list {*}[lrange $ordered 6 7] {*}[lrange $ordered 4 5]]
  set y [expr {$core_y1 - $macro_height - $lane * ($macro_height + $stripe_channel)}]
  set y [expr {round($y / $pin_grid) * $pin_grid}]
  while {$y + $macro_height > $core_y1} { set y [expr {$y - $pin_grid}] }
  while {$y < $core_y0} { set y [expr {$y + $pin_grid}] }
  foreach {field members} [list west $west east $east] {
    foreach inst $members index {0 1 2 3} {
      set pair [expr {$index / 2}]
      set side [expr {$index % 2}]
      set x [expr {[dict get $field_x0 $field] + ($pair * ($pair_sites + $gap_sites) + $side * ($macro_sites + $channel_sites)) * $site_width}]
      set orientation [expr {$side == 0 ? "MY" : "R0"}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
    }
  }
}

# Rows and taps
# Rows are cut around every macro with a 2 um halo (back-to-back edges abut). The tap
# distance keeps every cell within the kit's 25 um, short rows beside the macros included.
set halo 2.0
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $halo -halo_width_y $halo

# Pin channels
# The channel between the pin edges of a pair is left to the router. Tapcell's halo
# leaves short row pieces there, so those rows and their taps are removed and a hard
# blockage keeps the channel clear.
set channels {}
foreach x0 [dict values $field_x0] {
  for {set column 0} {$column < $pair_columns} {incr column} {
    set channel_x0 [expr {int(round(($x0 + ($column * ($pair_sites + $gap_sites) + $macro_sites) * $site_width) * $dbu))}]
    set channel_x1 [expr {$channel_x0 + int(round($channel_sites * $site_width * $dbu))}]
    lappend channels [list $channel_x0 $channel_x1]
    odb::dbBlockage_create $block $channel_x0 [expr {int(round($core_y0 * $dbu))}] \
      $channel_x1 [expr {int(round($core_y1 * $dbu))}]
  }
}
proc inside_channel {box channels} {
  foreach channel $channels {
    lassign $channel x0 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} { return 1 }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [inside_channel [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[inside_channel [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
  }
}

# Room for the cells
# The cells may also fill the port columns and the channels between the stripes, so the
# check is on the rows left after the cuts rather than on the logic field alone.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set density [expr {$cell_area / $row_area}]
puts [format "floorplan: %.0f um2 of rows for %.0f um2 of cells, density %.1f%%" $row_area $cell_area [expr {100 * $density}]]
if {$density > 0.7} {
  error "floorplan: the cells would fill [format %.0f [expr {100 * $density}]]% of the rows"
}

# Pins
# West and east carry the data ports on M4, the north edge the AXI target and its
# clock and reset on M5. clk, rst_n and the scan ports enter at the middle of the
# south edge, next to the root of the clock tree.
set die_width [lindex $die_box 2]
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# A level that takes the place of a released layout on the die copies its pins instead.
if {$pin_table ne ""} {
  source $pin_table
} else {
  set south_span 40.0
  set south_x0 [expr {$die_width / 2 - $south_span / 2}]
  set_io_pin_constraint -pin_names [ports_matching {west_*}] -region left:*
  set_io_pin_constraint -pin_names [ports_matching {east_*}] -region right:*
  set_io_pin_constraint -pin_names [ports_matching {axi_* aclk aresetn}] -region top:*
  set_io_pin_constraint -pin_names [ports_matching {clk rst_n scan_*}] \
    -region bottom:[format %.2f $south_x0]-[format %.2f [expr {$south_x0 + $south_span}]]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5
}

report_design_area
save_stage 1_floorplan
write_def $pnr_dir/1_floorplan.def
