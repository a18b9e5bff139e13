# Parasitics of the routed layout for the hand-off views
source flow/settings.tcl

set out_dir [setting HANDOFF_DIR build/handoff]
file mkdir $out_dir/work

# The layer values take the Liberty units, so one corner's cells are read first.
read_physical
foreach file [corner_libs SS] {
  read_liberty $file
}
read_def $pnr_dir/final.def
set_wire_values

# The kit has one set of extraction rules, so this one extraction serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/work/routed.spef

