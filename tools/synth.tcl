# gatesyn script: dunnock_pwl and dunnock_pwl4 at SS
#
# gatesyn tools/synth.tcl -top NAME -out DIR -sdc FILE -cells DIR -lanes N -threads N -effort E RTL_FILES..

array set option {-top dunnock_pwl -out build/synth -sdc constraints/func.sdc -cells build/cells -lanes 4 -threads 8 -effort medium}
set rtl_files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  if {[info exists option($word)]} {
    set option($word) [lindex $argv [incr i]]
  } else {
    lappend rtl_files $word
  }
}
if {[llength $rtl_files] == 0} {
  error "synth.tcl: no RTL files given"
}
set out $option(-out)
file mkdir $out
set_thread_count $option(-threads)

# Libraries
# All three thresholds: with RVT and LVT alone the FMA's second stage missed the clock by
# 41 ps on the layout estimate, and with SLVT by 24 ps, at 7% SLVT cells. That leaves most
# of the 32% SLVT share to repair in layout. The macro comes last because the first file
# sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach family {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Cell list
# Flops without a scan twin of the same polarity (DFFHQx4) and the scan flops themselves
# are barred as well, because the layout swaps DFFHQNx* for SDFHx* after the floorplan.
proc read_names {path} {
  set channel [open $path]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $names
}
set barred [concat [read_names $option(-cells)/dont_use.txt] [read_names $option(-cells)/synthesis_dont_use.txt]]
set_dont_use -quiet $barred

# Design rules
# Logic is optimized across module borders, and each cell is then put back in its module,
# so flat names carry the unit path for the per-unit counts.
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $option(-top) -parameter LANES=$option(-lanes) $rtl_files
link_design

# Constraints
# The fan-out limit is for synthesis alone: without it the wide nets (resets, table write
# data) are left unbuffered for layout, and the netlist can't be timed as it stands.
read_sdc -read_dir /opt/signoff $option(-sdc)
set_max_fanout 24 [current_design]

# Instantiated clock gates stay, the always-enabled ones too
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# Build
file delete -force $out/stages
synthesize -effort $option(-effort) -stages $out/stages

# Results
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 -group_path_count 5 > $out/worst_paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$option(-top).v
