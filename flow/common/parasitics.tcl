# WIRE PARASITICS
set ::env(MIN_ROUTING_LAYER) [lindex [split $signal_layers -] 0]
set ::env(MAX_ROUTING_LAYER) [lindex [split $signal_layers -] 1]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
