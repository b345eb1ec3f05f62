# ROUTING OF A METAL-ONLY FIX
# laypnr's detailed router promotes nets to upper layers by slack, which put the fix's new nets
# on M6 and M7 and so would change two more masks. The fix's nets are held to the fix's layers
# in both routers and routed without timing, so that they keep to their guides. The router moves
# sound wires to make way, which moved one untouched net with wire on M6, so every net with wire
# in the fix's box goes first and gives way last as well.
proc hold_fix_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

proc route_fix {nets kept drc_file} {
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 \
    -first_nets [concat $nets $kept] -no_timing -verbose 0
}

# Opens, dead ends and rings found by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
