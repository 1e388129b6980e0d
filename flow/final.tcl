# Fill, final checks and hand-off database

source $::env(FLOW_DIR)/kit.tcl
read_db $out/$::env(FINAL_FROM).odb
set block [ord::get_db_block]
set result $out/$::env(FINAL_TO)

# Fill the empty sites and connect their supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $out/reports/[file tail $::env(FINAL_TO)].antenna.rpt

# Write the database, a DEF for the stream-out and the netlist without physical-only cells
write_db $result.odb
write_def $result.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $result.v

# Write the abstract for the parent
write_abstract_lef -bloat_occupied_layers $result.lef
