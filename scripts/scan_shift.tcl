# ----------------------------------------------------------------
# scan_shift.tcl: netlist of a stitched database for simulation
# ----------------------------------------------------------------
read_db $::env(SCAN_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(SCAN_NETLIST)
