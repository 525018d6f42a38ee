# -----------------------------------------------------------------------------
# write_netlist.tcl  Logical netlist of a saved stage
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_STAGE_IN)

# Taps carry no logic and have no timing view, so they stay out.
write_verilog -remove_cells [list $tap_master] $::env(FLOW_NETLIST_OUT)
