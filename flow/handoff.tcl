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

# Constraints
# The view SDC is the functional one without its input driving cells, whose delay the
# model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $view_sdc

# Views
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

# Netlist, slow session only
# Fillers, decaps and taps are left out, as the die's netlist expects.
if {$corner eq "slow"} {
  set physical_masters {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
  write_verilog -remove_cells $physical_masters $out_dir/$design.v
}

# Abstract, slow session only
# The writer puts every shape of the grid, vias included, into the supply pins, and blocks
# the implant layers too. The die joins the supplies on the M9 straps alone, so the copy
# handed over keeps M9 in the supply pins and blocks only M1 to M9.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/work/abstract.lef

  set input [open $out_dir/work/abstract.lef]
  set output [open $out_dir/$design.lef w]
  set section header
  set keep 1
  set supply_rects 0
  set last_line ""
  foreach line [split [read $input] \n] {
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
    } elseif {[lindex $words 0] in {END PORT}} {
      set keep 1
    }
    if {$section eq "supply" && [lindex $words 0] eq "VIA"} continue
    if {!$keep} continue
    if {$section eq "supply" && [lindex $words 0] eq "RECT"} { incr supply_rects }
    if {$line eq "" && $last_line eq ""} continue
    puts $output $line
    set last_line $line
  }
  close $input
  close $output
  if {$supply_rects == 0} {
    error "handoff: the abstract has no M9 supply shapes"
  }
}

# Flat figures for the model check
# The worst west input and east output are timed again with no external delay, against
# the clock edge at the block's pin, which is how the model's arcs are measured.
set input_port [get_full_name [[lindex [find_timing_paths -from [get_ports {west_data[*] west_valid west_strobe}] \
  -path_delay max -group_path_count 1 -sort_by_slack] 0] startpoint]]
set output_port [get_full_name [[lindex [find_timing_paths -to [get_ports {east_data[*] east_valid}] \
  -path_delay max -group_path_count 1 -sort_by_slack] 0] endpoint]]

set_input_delay 0 -clock clk [get_ports $input_port]
set_output_delay 0 -clock clk [get_ports $output_port]

proc port_slack {direction port delay} {
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
  return [format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

set figures [list \
  "input $input_port setup [port_slack from $input_port max] hold [port_slack from $input_port min]" \
  "output $output_port setup [port_slack to $output_port max] hold [port_slack to $output_port min]"]
set channel [open $out_dir/work/flat_$corner.txt w]
puts $channel [join $figures \n]
close $channel
puts "handoff $corner: [join $figures {; }]"

report_checks -from [get_ports $input_port] -path_delay min_max -format full_clock_expanded -digits 2 \
  > $out_dir/work/flat_$corner.rpt
report_checks -to [get_ports $output_port] -path_delay min_max -format full_clock_expanded -digits 2 \
  >> $out_dir/work/flat_$corner.rpt
