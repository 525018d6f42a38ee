# -----------------------------------------------------------------------------
# top_settings.tcl  Layout settings of the top level
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# ---- Regions ----------------------------------------------------------------
# Lane K's ingress, egress entries, training and status registers
# are fenced into the north strip over module K, the boundaries falling in
# the middle of the channels. The fences leave the lowest region_free_rows
# rows of the strip open. The link state machine and the configuration
# decoder are fenced at the centre of the strip, which is cut out of lanes 3
# and 4. The decoder's capture registers stay with lane 0, whose fabric pins
# carry the configuration fields. Patterns match instance names without
# the escapes of the netlist, so a bracket of the name is written \[.
set lane_count        8
set lane_members {
    {u_lane%K%.*}
    {u_egress.g_lane\[%K%\].*}
}
set lane0_members {
    {u_cfg_decoder.select_q*}
    {u_cfg_decoder.index_q*}
    {u_cfg_decoder.config_type_q*}
    {u_cfg_decoder.data_q*}
    {u_cfg_decoder.u_capture_gate.*}
}
set centre_members    {{u_link_fsm.*} {u_cfg_decoder.*}}
set centre_width      30.0
set region_free_rows  6

# ---- Pins -------------------------------------------------------------------
# Pins nearest the centre of the north edge, in this order, so that the two
# handshake inputs, which load every lane, stand at the middle.
set centre_first_pins {fab_in_valid fab_out_ready core_clk fab_in_ready fab_out_valid}
set centre_pin_span   60.0
# Lane K's own chain and status pins stand over the middle of module K.
set lane_pin_patterns {
    {scan_in[%C%]}
    {scan_out[%C%]}
    {lnk_retry[%K%]}
    {lnk_lock[%L0%]}
    {lnk_lock[%L1%]}
    {lnk_lock[%L2%]}
    {lnk_lock[%L3%]}
}

# ---- Scan -------------------------------------------------------------------
# One core_clk chain per lane strip, chain 48 + K over module K
set top_chain_first   48
set top_chain_clock   core_clk
set top_chain_column  2.0

# ---- Placement --------------------------------------------------------------
set top_place_density 0.65

# ---- Common steps -----------------------------------------------------------
proc lane_pattern {pattern lane} {
    set first_slice [expr {4 * $lane}]
    return [string map [list %K% $lane %C% [expr {$::top_chain_first + $lane}] \
        %S0% $first_slice %S1% [expr {$first_slice + 1}] \
        %S2% [expr {$first_slice + 2}] %S3% [expr {$first_slice + 3}] \
        %L0% [expr {4 * $lane}] %L1% [expr {4 * $lane + 1}] \
        %L2% [expr {4 * $lane + 2}] %L3% [expr {4 * $lane + 3}]] $pattern]
}

# The x range of lane K's strip, in database units: from the middle of the
# channel on its west to the middle of the channel on its east, or to the
# core edge for the outer lanes.
proc lane_span {lane} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    foreach name $::top_blocks {
        lappend boxes [[$block findInst $name] getBBox]
    }
    set box [lindex $boxes $lane]
    if {$lane == 0} {
        set low [$core xMin]
    } else {
        set low [expr {([[lindex $boxes [expr {$lane - 1}]] xMax] + [$box xMin]) / 2}]
    }
    if {$lane == [llength $boxes] - 1} {
        set high [$core xMax]
    } else {
        set high [expr {([$box xMax] + [[lindex $boxes [expr {$lane + 1}]] xMin]) / 2}]
    }
    return [list $low $high]
}
