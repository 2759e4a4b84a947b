# ifd_slice, functional mode

create_clock -name clk_core -period 839.8 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

source constraints/ifd_slice/common.sdc

# Scan enable is low in function
set_case_analysis 0 [get_ports scan_en]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Receive stream, through the top's wiring and guard. The top's port paths share no clock
# path with the slices' pins, so on-chip variation moves them about 50 ps early at FF. The
# slice takes that hold on the branches that have setup to spare.
set rx_in [get_ports {rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser rx_tvalid}]
set_input_delay {*}$outside -max 420 $rx_in
set_input_delay {*}$outside -min -50 $rx_in
set_output_delay {*}$outside -max 440 [get_ports rx_tready]
set_output_delay {*}$outside -min 0 [get_ports rx_tready]

# Packet buffer write, through the strip's clamps
set pbw_out [get_ports {pbw_data[*] pbw_keep[*] pbw_last pbw_err pbw_valid}]
set_output_delay {*}$outside -max 480 $pbw_out
set_output_delay {*}$outside -min 0 $pbw_out
set_input_delay {*}$outside -max 440 [get_ports pbw_ready]
set_input_delay {*}$outside -min 0 [get_ports pbw_ready]

# Descriptor, configuration, reset and idle, registered in the strip
set strip_in [get_ports {desc_ready cfg_req_ready cfg_wr_valid cfg_wr_addr[*] cfg_wr_data[*] rst_n}]
set strip_out [get_ports {desc_data[*] desc_valid cfg_req_valid cfg_req_addr[*] cfg_req_data[*] cfg_wr_ready idle}]
set_input_delay {*}$outside -max 420 $strip_in
set_input_delay {*}$outside -min 0 $strip_in
set_output_delay {*}$outside -max 420 $strip_out
set_output_delay {*}$outside -min 0 $strip_out

# Scan chain ends, driven by live flops in function too
set_input_delay {*}$outside -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
