# Power grid and bump feed points
source flow/settings.tcl

read_libraries
read_db $pnr_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry the current. M5 runs over the macros too, where it meets their M4
# supply pins, and a via stack takes it straight up to M8 so that M6 and M7 stay free
# for signals apart from the landing pads. The dense M5 and M9 straps keep the static drop
# near 1% of the supply. M8 stays at a 10 um pitch because every M8 strap adds a row of
# landing pads on M6, the layer that carries the datapath over the macros. Straps over
# 1 um wide need 1 um of space on M8 and M9.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Via stacks
# Stock arrays put V6 cuts 34 nm apart where the deck wants 45, and V8 cuts too close
# for the stream check, so both stacks get an explicit cut pitch. The M5 to M8 stacks
# are cut to six rows, because a landing pad as tall as the M8 strap breaks the 640 nm
# width limit of M6 across its direction.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

# Bump feed points
# Bumps stand on a 40 um pitch for each rail, VSS offset by half a pitch in both
# directions. The two lattices sit a quarter pitch either side of the die centre, so both
# rails get about as many bumps, and each bump is centred on the nearest M9 strap of its
# rail. Sign-off feeds a rail at points on every strap of that rail under a 16 um bump,
# four points a strap.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set bump_pitch 40.0
set bump_size 16.0
set center_x [expr {$die_x1 / 2}]
set center_y [expr {$die_y1 / 2}]

proc m9_straps {net_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $straps
}

set channel [open $pnr_dir/bumps.toml w]
puts $channel "# M9 feed points under the supply bumps (um), for the sign-off \[power\] sources"
foreach {net offset} {VDD -0.25 VSS 0.25} {
  set straps [m9_straps $net]
  set points {}
  set first_x [expr {$center_x + $offset * $bump_pitch - $bump_pitch * floor(($center_x + $offset * $bump_pitch) / $bump_pitch)}]
  set first_y [expr {$center_y + $offset * $bump_pitch - $bump_pitch * floor(($center_y + $offset * $bump_pitch) / $bump_pitch)}]
  for {set lattice_x $first_x} {$lattice_x < $die_x1} {set lattice_x [expr {$lattice_x + $bump_pitch}]} {
    set bump_x [lindex [lsort -real -index 1 [lmap strap $straps {list [lindex $strap 0] [expr {abs([lindex $strap 0] - $lattice_x)}]}]] 0 0]
    for {set bump_y $first_y} {$bump_y < $die_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x y0 y1
        if {abs($x - $bump_x) > $bump_size / 2} continue
        foreach step {-6.0 -2.0 2.0 6.0} {
          set y [expr {$bump_y + $step}]
          if {$y > $y0 && $y < $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "pdn: no M9 feed point for $net"
  }
  puts $channel "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed at [llength $points] points"
}
close $channel

save_stage 1_pdn
write_def $pnr_dir/1_pdn.def
