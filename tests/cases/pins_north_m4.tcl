# ============================================================================
# pins_north_m4.tcl : pin placement with north pins on M4 over the macros
# ============================================================================
# expect: blocked by a macro

set pin_layers(north) {M4}
source flow/pins.tcl
