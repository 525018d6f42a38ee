# -----------------------------------------------------------------------------
# top_pdn.tcl  Top power grid, M8 and M9 straps, module feeds
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

# ---- Supply nets ------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Top grid ---------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.8   -spacing 0.8   -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.8   -spacing 0.8   -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8}
add_pdn_connect -grid core -layers {M8 M9}

# ---- Module feeds -----------------------------------------------------------
# The module's supply pins are M6 stripes. M7 straps over each module join
# them to the M8 straps, denser over the macro columns at both ends.
define_pdn_grid -name block -voltage_domains CORE -macro -cells $top_block_master \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid block -layer M7 -width 0.416 -spacing 0.416 -pitch 5.4 -offset 1.0
add_pdn_connect -grid block -layers {M6 M7}
add_pdn_connect -grid block -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
