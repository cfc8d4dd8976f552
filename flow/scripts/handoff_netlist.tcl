# Netlist of a stage's database, without the physical-only cells as in the final netlist

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_VERILOG)
