# Scratch route of the nets that a change touched, with every other wire held as a special net
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF)
detailed_route -output_drc $::env(REPORTS_DIR)/route_held_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -no_timing -verbose 1
write_def $::env(HELD_ROUTED_DEF)
