# ------------------------------------------------------------------------------
# parasitics.tcl - wire estimates and routing layers
# ------------------------------------------------------------------------------

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
