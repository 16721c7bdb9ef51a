source $::env(FLOW_SCRIPTS)/root_clock_gate.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
