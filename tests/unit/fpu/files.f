rtl/pwl_booth_tree.sv
rtl/pwl_prefix_carry.sv
rtl/pwl_magnitude_adder.sv
rtl/pwl_leading_zero_count.sv
rtl/pwl_fma.sv
rtl/pwl_recip.sv
tests/unit/fpu/pwl_fpu_tb.sv
