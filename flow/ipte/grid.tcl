source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_4_pins.odb

# WELL TAPS
# Rows are cut around each partition, so the top's cells stay in the strips and the row channel. The rows of the
# column channels are cut away whole (TAP_HALO_X of at least half a channel), since the channels take no cells.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(TAP_HALO_X) -halo_width_y $::env(MACRO_HALO)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails and M5 and M6 straps serve the top's own cells; M7, M8 and M9 straps run over the whole die. The M9
# straps are the supply pins, under the bumps. Sign-off reads M7 to M9 at 0.4 ohm a square, and with M8 and M9
# straps of 1.6 um (M8 every 12.8 um) the partitions' landings dropped 19 mV (2.7%) at the virus power. M8 and M9
# carry no signals, so M8 takes its widest straps twice as often and M9 took straps of 8 um every 25 um: 8.5 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $::env(M7_STRAP_PITCH) -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch $::env(M8_STRAP_PITCH) -offset 2.0
# The deck allows M9 wires of at most 2.0 um (M9.W.5), so the rails alternate in 2.0 um straps 3.125 um apart,
# which keeps that metal. Groups of one rail's straps side by side, 1 to 2 um apart, were dropped by pdngen.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch $::env(M9_STRAP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the V6 and V8 cut spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION LANDINGS
# The M7 straps land on each partition's M6 supply pins. The core grid stops a macro halo short of each partition,
# and GRID_HALO short of its south edge: at 1 um the M5 straps ended short of the south strip's top VDD rail, 1.08 um
# under the south partitions, and that rail's cells dropped 30 mV. On the east and west edges the halo stays, since
# at 0.5 um the core's M6 straps reached into the partition to meet M7 straps that straddle its edge.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ipte_part \
    -halo [list $::env(MACRO_HALO) $::env(GRID_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# SUPPLY CHECKS
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_grid
