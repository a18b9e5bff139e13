
# The west input budget given without the clock arrival at the slow corner
set_input_delay -clock clk -max 600 [get_ports {west_data[*] west_valid west_strobe}]
