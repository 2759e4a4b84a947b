# ifd_slice, scan shift

create_clock -name test_clk -period 4000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

source constraints/ifd_slice/common.sdc

# Scan enable is high while shifting
set_case_analysis 1 [get_ports scan_en]

# Every port against the test clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 1000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# Receive stream early at FF, as in function
set_input_delay {*}$outside -min -50 [get_ports {rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser rx_tvalid}]
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
