source [file join [file dirname [info script]] modes.tcl]

# LAYER ADJUSTMENTS
# Crowded Metal2 slows the detailed router most, so the global router keeps
# most of it free; Metal4 and Metal5 carry the long crossings. The share of
# each layer that the global router leaves free comes from
# TXP_ROUTE_ADJUSTMENTS (Metal2, Metal3, Metal4 and Metal5) where a layout
# sets it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments {0.65 0.5 0.15 0.15}
if { [info exists ::env(TXP_ROUTE_ADJUSTMENTS)] } {
  set adjustments $::env(TXP_ROUTE_ADJUSTMENTS)
}
lassign $adjustments metal2 metal3 metal4 metal5
set_global_routing_layer_adjustment Metal2 $metal2
set_global_routing_layer_adjustment Metal3 $metal3
set_global_routing_layer_adjustment Metal4 $metal4
set_global_routing_layer_adjustment Metal5 $metal5
