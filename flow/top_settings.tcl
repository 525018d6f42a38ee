# -----------------------------------------------------------------------------
# top_settings.tcl  Layout settings of the top level
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# ---- Top --------------------------------------------------------------------
# Modules sit in a row above the south edge. Their x step is snapped to
# 0.432 um, a common multiple of the site and of the M3 and M5 pin pitches,
# so the top's PHY pins fall on the same tracks as the module pins above them.
# The strip under them holds eight rows for the PHY port buffers, and the
# north strip takes the rest of the 137.7 um frozen height.
set top_blocks           {u_module0 u_module1 u_module2 u_module3 u_module4 u_module5 u_module6 u_module7}
set top_block_master     d2d_module
set top_south_margin     2.7
set top_side_margin      4.0
set top_channel          6.0
set top_north_strip      11.35
set top_block_grid       0.432
set top_max_routing_layer M7
set top_supply_pin_layer  M9

# ---- Regions ----------------------------------------------------------------
# Lane K's ingress, egress entries, training and status registers
# are fenced into the north strip over module K. The fences leave the lowest region_free_rows
# rows of the strip open. The link state machine and the configuration
# decoder are fenced at the centre of the strip, between lanes 3 and 4. The
# decoder's capture registers stay with lane 0, whose fabric pins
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

# ---- Spare cells ------------------------------------------------------------
# Group pitch along the north fences and along the PHY port strip. A cell in
# the strips lies at most 6.2 um (north) or 1.1 um (south) above or below
# the groups' line, so these keep it within 20 um (Manhattan) of a group.
set top_spare_pitch_north 21.0
set top_spare_pitch_south 30.0

# ---- Pins -------------------------------------------------------------------
# Pins nearest the centre of the north edge, in this order, so that the two
# handshake inputs, which load every lane, stand at the middle.
set centre_first_pins {fab_in_valid fab_out_ready core_clk fab_in_ready fab_out_valid}
# The two handshake inputs, which load every lane
set top_handshake_ports {fab_in_valid fab_out_ready}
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

# ---- Port buffers -----------------------------------------------------------
# One buffer at each port, in port_rows rows beside the pins. A receive clock
# drives a module's clock pin, some 6.5 fF, and takes a BUFx6f, which at
# SS and FF is as fast there as a BUFx2 into a 1.5 fF data pin.
set top_port_buffer       BUFx2_ASAP7_75t_R
set top_clock_port_buffer BUFx6f_ASAP7_75t_R
set top_fabric_input_cell HB4xp67_ASAP7_75t_R
set top_handshake_buffer  BUFx16f_ASAP7_75t_R
set top_port_rows         6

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

# The x range of lane K's strip, in database units. The lanes west of the
# centre's region share the core from its west edge to that region in equal
# parts, and those east of it the rest, so that lanes 3 and 4 get as much
# room as the others. A lane then lies up to 13 um beside its module.
proc lane_span {lane} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set site_dbu [expr {round($::site_width * [$block getDefUnits])}]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set half     [expr {round($::centre_width / 2.0 / $::site_width) * $site_dbu}]
    set side     [expr {$::lane_count / 2}]
    if {$lane < $side} {
        set low_edge  [$core xMin]
        set high_edge [expr {$centre_x - $half}]
        set index $lane
    } else {
        set low_edge  [expr {$centre_x + $half}]
        set high_edge [$core xMax]
        set index [expr {$lane - $side}]
    }
    set width [expr {(($high_edge - $low_edge) / $side / $site_dbu) * $site_dbu}]
    set low [expr {$low_edge + $index * $width}]
    set high [expr {$index == $side - 1 ? $high_edge : $low + $width}]
    return [list $low $high]
}

# The x range of lane K's scan chain: its lane's strip, the two lanes beside
# the centre's region reaching into it up to its middle, so that the
# centre's flops go to the chains of lanes 3 and 4.
proc chain_span {lane} {
    lassign [lane_span $lane] low high
    set core [[ord::get_db_block] getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set side [expr {$::lane_count / 2}]
    if {$lane == $side - 1} {
        set high $centre_x
    } elseif {$lane == $side} {
        set low $centre_x
    }
    return [list $low $high]
}

apply_grade top_settings
