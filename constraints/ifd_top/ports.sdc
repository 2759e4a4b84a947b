# ifd_top port budgets of the functional modes, against $outside from the mode file

# Receive streams
set rx_in [get_ports {rx?_tdata[*] rx?_tkeep[*] rx?_tlast rx?_tuser rx?_tvalid}]
set_input_delay {*}$outside -max 340 $rx_in
set_input_delay {*}$outside -min 0 $rx_in
set_output_delay {*}$outside -max 340 [get_ports rx?_tready]
set_output_delay {*}$outside -min 0 [get_ports rx?_tready]

# Packet buffer writes
set pbw_out [get_ports {pbw?_data[*] pbw?_keep[*] pbw?_last pbw?_err pbw?_valid}]
set_output_delay {*}$outside -max 380 $pbw_out
set_output_delay {*}$outside -min 0 $pbw_out
set_input_delay {*}$outside -max 380 [get_ports pbw?_ready]
set_input_delay {*}$outside -min 0 [get_ports pbw?_ready]

# Engine links
set_output_delay {*}$outside -max 460 [get_ports {eng?_desc[*] eng?_valid}]
set_output_delay {*}$outside -min 0 [get_ports {eng?_desc[*] eng?_valid}]
set_input_delay {*}$outside -max 460 [get_ports eng?_credit]
set_input_delay {*}$outside -min 0 [get_ports eng?_credit]

# Neighbour bus
set_input_delay {*}$outside -max 420 [get_ports {nb_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {nb_in[*]}]
set_output_delay {*}$outside -max 420 [get_ports {nb_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {nb_out[*]}]

# Power control
set_input_delay {*}$outside -max 420 [get_ports {pc_sw_drain pc_sw_iso pc_sw_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {pc_sw_drain pc_sw_iso pc_sw_rst_n}]
set_output_delay {*}$outside -max 420 [get_ports pc_sw_idle]
set_output_delay {*}$outside -min 0 [get_ports pc_sw_idle]

# Scan chain ends, driven by live flops in function too
set_input_delay {*}$outside -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# Outside shift scan_en is 0, so every chain head takes D and its SI input selects
# nothing (Q = SE ? SI : D). The SI setup check that the library keeps whatever SE is
# therefore times no functional path here. Shift times these ports against test_clk.
set_false_path -setup -from [get_ports {scan_in[*]}]
# A chain's last flop drives its scan_out port in function too, but the chip's test
# controller reads scan_out only in shift, where test_clk times the same paths.
set_false_path -setup -to [get_ports {scan_out[*]}]

# rst_n is asynchronous and reaches only the reset synchronizer. Its bound counts from the
# clock's source, because the registers' mean arrival means nothing to an asynchronous pin.
set_input_delay 0 -clock clk_core [get_ports rst_n]
# The asynchronous reset keeps a bound of one period to the synchronizer's clear pins
set_max_delay 839.8 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer releases on its own clock edge, so the reset has no hold check
set_false_path -hold -from [get_ports rst_n]
