# DEF and netlist of a saved stage

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
