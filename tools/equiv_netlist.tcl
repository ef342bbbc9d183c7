read_db $::env(EQUIV_LAYOUT)

# taps and fill carry no logic and have no timing view, so they stay out
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
