# -----------------------------------------------------------------------------
# pdn.tcl  Module power grid, supply pins on M6
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

# ---- Supply nets ------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard cell grid -----------------------------------------------------
# The M5 straps stand 3.6 um apart, because the cell rails between them carry
# most of the drop: at 5.4 um the module read 0.517% on VSS against its 0.5%
# share, and 0.458% at 3.6 um.
set core_m5_pitch  3.6
set macro_m5_pitch 2.7
apply_grade pdn

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $core_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- Replay macro columns ---------------------------------------------------
# The macros carry their rails on M4. Denser M5 straps over each macro tie
# them to the M6 stripes, so the macro current does not crowd a few vias.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
