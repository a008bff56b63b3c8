# Capacity by layer for the router

# Metal2 is crowded by cell pins, and slows detailed routing when filled.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Clock trunks (clock nets that reach no register or macro clock pin) stay on
# Metal4 and Metal5, where the trunk rule of the clock tree step applies
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Layers of the clock trunks, where the router takes them net by net
if { [info exists ::env(TRUNK_LAYERS_TCL)] } {
  source $::env(TRUNK_LAYERS_TCL)
}
