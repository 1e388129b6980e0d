# Extraction of a routed stage's database at the slow and fast corners
#
# A session of its own, since extraction rewrites the wires' encoding in the database that it reads. Reads
# $out/RC_FROM.odb and writes $out/RC_TO_slow.spef and $out/RC_TO_fast.spef.

source $::env(FLOW_DIR)/kit.tcl
read_db $out/$::env(RC_FROM).odb
define_process_corner -ext_model_index 0 routed
foreach {corner rules} [list slow $::env(RCX_MAX) fast $::env(RCX_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $out/$::env(RC_TO)_$corner.spef
}
