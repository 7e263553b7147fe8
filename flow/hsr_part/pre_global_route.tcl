# LAYER ADJUSTMENTS
# M2 carries the cells' pin access and left most of the detailed router's
# end-of-line and short markers, so it keeps more of its tracks free. M4 and
# M5 were under half used at global route, so they give up less than the
# platform's 0.25 and take the wires that M2 and M3 shed.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
