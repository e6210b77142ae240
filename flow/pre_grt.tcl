# ROUTING RESOURCES
# Signals use Metal2 to Metal5. Metal2 and Metal3 give up more of their tracks to cell pins and rails,
# which keeps the detailed router out of crowded tiles.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# SRAM ANTENNA DIODES
# The ECO sources this file on the routed database too, where every diode is in place already.
source $::env(SPF_ROOT)/flow/diodes.tcl
if {[::tcl::mathop::+ {*}[spf_diodes::place]] > 0} {
  detailed_placement
  check_placement -verbose
  global_connect
}
