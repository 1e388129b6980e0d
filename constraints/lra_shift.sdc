# Link reassembler, scan shift mode

set lra_period 50.0
source [file join [file dirname [info script]] lra_clock.tcl]

# Budget every port at 40% of the period. Leave scan_en free, because this mode alone times its switch
# between the last shift edge and the capture edge.
array set lra_budget {link 20.0 strobe 20.0 out 20.0 scan_in 20.0 scan_out 20.0}
source [file join [file dirname [info script]] lra_ports.tcl]
