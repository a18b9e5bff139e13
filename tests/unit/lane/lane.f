../../../sim/models/fakeram_256x64.v
../../../sim/models/ICGx1_ASAP7_75t_R.v
../../../rtl/pwl_sram.sv
../../../rtl/pwl_clock_gate.sv
../../../rtl/pwl_booth_tree.sv
../../../rtl/pwl_magnitude_adder.sv
../../../rtl/pwl_leading_zero_count.sv
../../../rtl/pwl_prefix_carry.sv
../../../rtl/pwl_fma.sv
../../../rtl/pwl_recip.sv
../../../rtl/pwl_breakpoint_check.sv
../../../rtl/pwl_segment_state.sv
../../../rtl/pwl_matrix_load.sv
../../../rtl/pwl_lu_solver.sv
../../../rtl/pwl_lane_ctrl.sv
../../../rtl/pwl_lane.sv
tb_lane.sv
