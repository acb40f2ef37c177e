source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_4_pins.odb

# WELL TAPS
# Rows are cut around each SRAM by the macro halo, which is the keep-out for standard cells.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails, M5 and M6 straps; the M6 straps are the pins where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(GRID_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro; M5 straps over each SRAM join them to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SRAM_STRAP_PITCH) -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY CHECKS
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_grid
