# ============================================================================
# routing_layer.tcl : floorplan case with a signal pin on M8
# ============================================================================
# expect: FAIL routing_layers

place_pin -pin_name req_valid -layer M8 -location {0.25 120.016} -pin_size {0.5 0.04}
