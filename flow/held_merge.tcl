# Database of a held-net route

source $::env(FLOW_DIR)/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(HELD_OUT)

# Give the supplies back their connection rules, which DEF does not carry
source $::env(FLOW_DIR)/supplies.tcl
check_placement -verbose
write_db $::env(HELD_DB)
