source [file join [file dirname [info script]] modes.tcl]

# LAYER ADJUSTMENTS
# Crowded Metal2 slows the detailed router most, so the global router keeps
# most of it free; Metal4 and Metal5 carry the long crossings.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
