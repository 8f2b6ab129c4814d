# ==================================================================
#  pdn.tcl : l1d_bank power grid
# ==================================================================

# ---- supplies ------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---- core grid -----------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the bank's
# supply pins, which the top joins from M7.
define_pdn_grid -name core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_args $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_args $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- SRAMs ---------------------------------------------------------

# The SRAM supplies are M4 bars across the macro. M5 straps over it
# land on them, and the core's M6 straps pass above.
define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid sram -layer M5 {*}[dict_args $sram_m5_strap]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
