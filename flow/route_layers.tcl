# track reserve by layer
# M2 carries most pin access and the rails' neighbours, so it keeps the
# largest reserve for the detailed router
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
