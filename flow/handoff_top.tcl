# Top-level routing trial on the hand-off abstract
source flow/settings.tcl

set out_dir [setting HANDOFF_DIR build/handoff]
set work_dir [setting TOP_WORK $out_dir/work/top]
set block_lef [setting BLOCK_LEF $out_dir/$design.lef]
file mkdir $work_dir
set start [clock milliseconds]

# Technology, cells and the abstract
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $block_lef

# Die and block
# The margin is three times 8.64 um, the common multiple of the track patterns of all
# routing layers, so the block's pins stay on the top's tracks.
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ${design}_top]
set margin [expr {round([ord::microns_to_dbu 25.92])}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
set die [odb::Rect]
$die init 0 0 $die_width $die_height
$block setDieArea $die
source $track_file

set instance [odb::dbInst_create $block $master u_block]
$instance setOrient R0
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM
puts [format "top: die %.3f x %.3f um, %s placed at %.2f %.2f" [ord::dbu_to_microns $die_width] \
  [ord::dbu_to_microns $die_height] $design [ord::dbu_to_microns $margin] [ord::dbu_to_microns $margin]]

# Ports at the nearest die edge
# Each port is on the layer two above its pin's, which runs the same way (M6 for the M4
# pins, M7 for the M5 pins), on the free track nearest the pin. The router must then
# come down to the pin's layer outside the outline and enter along the pin's track.
proc nearest_free_track {tracks used position} {
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(double($position - $first) / $pitch)}]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + $step}]] {
      if {$candidate >= 0 && $candidate < [llength $tracks] && ![dict exists $used $candidate]} {
        return $candidate
      }
    }
  }
  error "top: no free track for a port at $position"
}

set port_layers [dict create M4 M6 M5 M7]
set pins {}
set used_tracks [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    error "top: pin $name has [llength $boxes] shapes, where the abstract gives each pin one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {![dict exists $port_layers $layer]} {
    error "top: pin $name is on $layer, where the abstract puts signal pins on M4 and M5"
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set distances [dict create west $x0 east [expr {$block_width - $x1}] south $y0 north [expr {$block_height - $y1}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

  set port_layer [$tech findLayer [dict get $port_layers $layer]]
  set grid [$block findTrackGrid $port_layer]
  if {$side in {west east}} {
    set tracks [$grid getGridY]
    set position [expr {$margin + ($y0 + $y1) / 2}]
  } else {
    set tracks [$grid getGridX]
    set position [expr {$margin + ($x0 + $x1) / 2}]
  }
  set key "$side [$port_layer getName]"
  set used [expr {[dict exists $used_tracks $key] ? [dict get $used_tracks $key] : {}}]
  set index [nearest_free_track $tracks $used $position]
  dict set used_tracks $key [dict set used $index 1]
  set track [lindex $tracks $index]
  set half [expr {[$port_layer getWidth] / 2}]
  set depth [expr {2 * [$port_layer getPitch]}]
  switch $side {
    west  { set port [list 0 [expr {$track - $half}] $depth [expr {$track + $half}]] }
    east  { set port [list [expr {$die_width - $depth}] [expr {$track - $half}] $die_width [expr {$track + $half}]] }
    south { set port [list [expr {$track - $half}] 0 [expr {$track + $half}] $depth] }
    north { set port [list [expr {$track - $half}] [expr {$die_height - $depth}] [expr {$track + $half}] $die_height] }
  }

  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$instance findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer {*}$port
  $bpin setPlacementStatus FIRM

  set pin_box [list $layer [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  lappend pins [list $name $side $layer $pin_box [list [$port_layer getName] {*}$port]]
}
if {[llength $pins] == 0} {
  error "top: $block_lef gives $design no signal pins"
}
puts "top: [llength $pins] signal pins, each with a net to a port at its edge"

# Global route
# Congestion is allowed, so that the overflow is counted below instead of stopping the run.
set_routing_layers -signal $signal_layers
tee -variable global_log {global_route -allow_congestion -congestion_report_file $work_dir/congestion.rpt -verbose}
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $global_log -> overflow_h overflow_v overflow]} {
  error "top: the global route gave no congestion report"
}

# Detailed route
file delete $work_dir/drc.rpt
detailed_route -output_drc $work_dir/drc.rpt -verbose 1
write_def $work_dir/top.def
if {![file exists $work_dir/drc.rpt]} {
  error "top: the detailed route wrote no violation report"
}
set channel [open $work_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

# Obstructions of the abstract, by layer, where the die places them
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [expr {[$box xMin] + $margin}] \
    [expr {[$box yMin] + $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Pins reached
# Each net's wire is taken apart into shapes, each a list of metal boxes (one for a
# segment, one on each metal layer for a via). A pin counts as reached when these join
# it to its port and none of them overlaps an obstruction. The overlap is checked here
# because the router takes an obstruction over a pin for the pin's own metal and wires
# into it without a violation, where the block may have other nets.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        continue
      }
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set boxes {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend shapes $boxes
    }
  }
  return $shapes
}

proc touching {a b} {
  foreach box_a $a {
    lassign $box_a layer_a ax0 ay0 ax1 ay1
    foreach box_b $b {
      lassign $box_b layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

proc joined {shapes from to} {
  set pending [list $from]
  set rest $shapes
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[touching $current $to]} {
      return 1
    }
    set left {}
    foreach shape $rest {
      if {[touching $current $shape]} {
        lappend pending $shape
      } else {
        lappend left $shape
      }
    }
    set rest $left
  }
  return 0
}

proc obstruction_overlap {shapes obstructions} {
  foreach shape $shapes {
    foreach box $shape {
      lassign $box layer x0 y0 x1 y1
      if {![dict exists $obstructions $layer]} continue
      foreach obstruction [dict get $obstructions $layer] {
        lassign $obstruction ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
          return [list $layer [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}]]
        }
      }
    }
  }
  return {}
}

proc location {box} {
  lassign $box layer x0 y0
  return [format "%s at %.3f %.3f" $layer [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}

set reached [dict create]
set pin_total [dict create]
set missed 0
foreach pin [lsort -dictionary -index 0 $pins] {
  lassign $pin name side layer pin_box port_box
  dict incr pin_total "$side $layer"
  dict incr reached "$side $layer" 0
  set shapes [net_shapes [$block findNet $name]]
  set overlap [obstruction_overlap $shapes $obstructions]
  if {![joined $shapes [list $pin_box] [list $port_box]]} {
    puts "FAIL top: $name ($side edge, [location $pin_box]) is not joined to its port"
    incr missed
  } elseif {$overlap ne ""} {
    puts "FAIL top: $name ($side edge, [location $pin_box]) is reached across an obstruction, from [location $overlap] on"
    incr missed
  } else {
    dict incr reached "$side $layer"
  }
}

# Result
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
foreach side {west east north south} {
  foreach layer {M4 M5} {
    if {[dict exists $pin_total "$side $layer"]} {
      puts [format "top: %s %s %d of %d pins reached" $side $layer [dict get $reached "$side $layer"] \
        [dict get $pin_total "$side $layer"]]
    }
  }
}
puts [format "top: %d of %d pins reached, global route overflow %d (H %d, V %d), %d router DRC violations, %.1f s" \
  [expr {[llength $pins] - $missed}] [llength $pins] $overflow $overflow_h $overflow_v $violations $seconds]
if {$missed > 0 || $overflow > 0 || $violations > 0} {
  error "top: the routing trial failed"
}
