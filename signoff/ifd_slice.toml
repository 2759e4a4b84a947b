# Dipper-IFD slice partition, hardened once and placed eight times
include = "signoff/ifd_slice.limits.toml"
design = "designs/ifd_slice.json"

[files]
synth = "build/ifd_slice/1_synth.v"
odb = "build/ifd_slice/6_final.odb"
gds = "build/ifd_slice/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ifd_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifd_slice/shift.sdc"]

# The slice does not know its place in the row, since it is placed eight times from one
# netlist, so it drives the descriptor's slice field as 0 and the top's crossbar fills it in
[[allow]]
what = "constant_output"
names = ["desc_data[58]", "desc_data[59]", "desc_data[60]"]
reason = "descriptor slice field, filled in by the top's crossbar for each slice"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into four chains after placement"

# Port budgets, derived from the top's in the specification (Sizes and margins)
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [-0.050, 0.420]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pbw_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [-0.050, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The slice's configuration requests only reach the top's broadcast, and a record's bits
# outside every register and table field never show at the top's ports, so a bench of the
# slice alone checks each request against the records of the packet
[[extra_bench]]
top = "ifd_slice_tb"
files = ["tb/ifd_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
