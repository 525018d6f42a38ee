# -----------------------------------------------------------------------------
# settings.tcl  Layout settings of the module and the top
# -----------------------------------------------------------------------------

set design       $::env(FLOW_DESIGN)
set platform_dir $::env(FLOW_PLATFORM_DIR)
set results_dir  $::env(FLOW_RESULTS_DIR)
set reports_dir  $results_dir/reports
file mkdir $reports_dir

# ---- Libraries --------------------------------------------------------------
# Setup is timed at SS (0.63 V, 100 C). Every threshold is read, and the
# SLVT share is held by the check.
set lib_dir   $platform_dir/lib/NLDM
set vt_tags   {R L SL}
set lib_files {}
foreach vt $vt_tags {
    set vt_name ${vt}VT
    lappend lib_files \
        $lib_dir/asap7sc7p5t_AO_${vt_name}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt_name}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib
}
set macro_masters {fakeram7_128x64}
foreach macro $macro_masters {
    lappend lib_files $lib_dir/$macro.lib
}

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend cell_lefs $platform_dir/lef/$macro.lef
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx*DC_*}

# ---- Floorplan --------------------------------------------------------------
set site              asap7sc7p5t
set row_height        0.270
set site_width        0.054
set target_util       0.52
# Module outline h = 1.6 w - 4, so that eight modules and the top's margins
# make a 5:1 die.
set aspect_slope      1.6
set aspect_offset     -4.0
# The core is sized from the standard-cell area after detailed placement,
# with scan flops, taps and repair buffers, as measured by the floorplan
# check. Without a measured figure the synthesized area is scaled by
# placed_area_factor.
set placed_cell_area   3545
set placed_area_factor 1.30
if {[info exists ::env(FLOW_PLACED_CELL_AREA)] && $::env(FLOW_PLACED_CELL_AREA) ne ""} {
    set placed_cell_area $::env(FLOW_PLACED_CELL_AREA)
}
set macro_halo        2.0
set core_margin       0.540

# ---- Taps -------------------------------------------------------------------
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# ---- Pins -------------------------------------------------------------------
# PHY pins alternate between M3 on every fifth track and M5 on every third,
# because 900 pins on one layer would need every second track.
set phy_pin_layers   {M3 M5}
set phy_pin_pitch    {M3 0.180 M5 0.144}
set north_pin_layers {M3 M5}
set north_pin_pitch  {M3 0.180 M5 0.144}
set pin_depth        {M3 0.216 M5 0.240}
set pin_width        {M3 0.018 M5 0.024}
set pin_edge_margin  1.0

set phy_ports   {phy_tx_data phy_rx_data phy_rx_clk phy_rx_rst_n}

# ---- Routing ----------------------------------------------------------------
# The module holds M1 to M6, but its signals stop at M5. M6 carries only the
# supply stripes, so the top can route across the module between them.
set min_routing_layer   M2
set max_routing_layer   M6
set max_signal_layer    M5
set min_clock_layer     M4
set supply_pin_layer    M6

# ---- Scan -------------------------------------------------------------------
# ASAP7's scan flops have QN only, so each DFFHQN maps to its SDFH twin and
# every chain inverts from flop to flop.
set scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_chains      {core_clk {0 1 2 3} phy_rx_clk {4 5}}
set scan_out_buffer  BUFx2_ASAP7_75t_R
# The port buffer that synthesis left on a scan output is kept at its size
# unless scan_out_resize is set.
set scan_out_resize  0
# First stages of synchronizers, by instance name, never end a chain.
set sync_first_stage_pattern {*sync*stage1*}

# ---- Placement --------------------------------------------------------------
set place_density 0.60

# ---- Spare cells ------------------------------------------------------------
# Grid pitch at most 17.6 um, so that no cell lies over 20 um (Manhattan)
# from a group's centre after legalization. A group moved off a macro keeps
# spare_clearance between its centre and the macro's halo.
set spare_pitch     17.6
set spare_clearance 1.0

# ---- Common steps -----------------------------------------------------------
proc open_stage {db_file} {
    foreach lib $::lib_files {
        read_liberty $lib
    }
    if {[info exists ::env(FLOW_BLOCK_LIB)]} {
        read_liberty $::env(FLOW_BLOCK_LIB)
    }
    read_db $db_file
    read_stage_sdc
}

proc read_stage_sdc {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc save_stage {name} {
    write_db  $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# A clock or enable pin is traced back through buffers, inverters and clock
# gates to the port that feeds it. The count of inverters on the way goes to
# the variable named by inversions_var.
proc source_port {iterm {inversions_var ""}} {
    if {$inversions_var ne ""} {
        upvar $inversions_var inversions
    }
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ---- Grade ------------------------------------------------------------------
# A faster grade of the block changes a few of these settings in its own
# file, flow/grade_NAME.tcl, named by FLOW_GRADE. Each part of the settings
# applies the grade's values for that part at its end.
proc apply_grade {part} {
    if {![info exists ::env(FLOW_GRADE)] || $::env(FLOW_GRADE) eq ""} {
        return
    }
    if {![info exists ::grade_settings]} {
        uplevel #0 [list source [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]]
    }
    if {![dict exists $::grade_settings $part]} {
        return
    }
    foreach {name value} [dict get $::grade_settings $part] {
        if {![info exists ::$name]} {
            error "apply_grade: $part has no setting $name"
        }
        set ::$name $value
        puts "grade $::env(FLOW_GRADE): $name $value"
    }
}
apply_grade settings
