# Scratch route of the nets that a change touched, with every other wire held as a special net
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF)

# The final DEF carries no M7 reservation, so the change keeps below M7 and leaves every reserved
# track as the base left it. Global routes first, so that the nets take short ways around the
# held wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/route_held_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(ECO_TOP_LAYER) -no_timing -verbose 1
write_def $::env(HELD_ROUTED_DEF)
