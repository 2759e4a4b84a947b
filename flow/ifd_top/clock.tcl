# ifd_top clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The tree runs along the strip and down the channels on M5, which has 19 ohm/um
# against the platform's estimate of 51
set clock_wire_layer M5

# The slices stay on the tree as sinks. Their views give the tree builder their own
# insertion delay, which it balances against the top's registers.
set macro_clock_pins {}
set macro_clock_advance 0
set macro_clock_tolerance 20

set clock_gate_group 16
set clock_gate_leaf_cell ICGx4_ASAP7_75t_L

set clock_cluster_size 20
set clock_cluster_diameter 60
