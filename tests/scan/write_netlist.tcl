# Verilog netlist of a database, without taps, fillers and decaps (DB=... OUT=...)
read_db $::env(DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
