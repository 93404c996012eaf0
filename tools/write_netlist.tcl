read_db $env(STAGE_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $env(STAGE_NETLIST)
