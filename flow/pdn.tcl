# ============================================================================
# pdn.tcl : power grid from M1 rails to the M8 and M9 supply pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 rails doubled on M2, then straps on M5 to M9. M8 and M9 are the
# block's supply pins, which the chip's grid lands on.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

foreach layer {M5 M6 M7 M8 M9} {
  lassign $pdn($layer) width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7 break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch(M6)
add_pdn_connect -grid core -layers {M7 M8}
# Stock via arrays between M8 and M9 break the V8 spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch(M8)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 rails across their width; the core grid's
# M5 straps land on them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
