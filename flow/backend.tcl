# -----------------------------------------------------------------------------
# backend.tcl  Corners and common steps after placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# ---- Corners ----------------------------------------------------------------
# Setup is closed at SS and hold at SS and FF. TT is read only for the
# timing views. The replay macro has one typical view, used at every corner
# under the SDC's macro derates.
set corner_tags {ss SS tt TT ff FF}

proc corner_libs {corner} {
    set tag [dict get $::corner_tags $corner]
    set files {}
    foreach vt $::vt_tags {
        set vt_name ${vt}VT
        lappend files \
            $::lib_dir/asap7sc7p5t_AO_${vt_name}_${tag}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt_name}_${tag}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${tag}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        lappend files $::lib_dir/$macro.lib
    }
    return $files
}

# ---- Clock tree -------------------------------------------------------------
# Clock wires are estimated as M5, where the tree is routed, because the
# platform's default clock value (51 ohm/um) is nearly three times that.
set clock_estimate_layer M5
# Wide buffers and a 45 ps slew aim keep the trees shallow. phy_rx_data is
# timed from the phy_rx_clk pin edge with a minimum delay of 0 ps, so every
# ps of receive insertion delay comes back as hold padding on 256 inputs.
set clock_root_buffer    BUFx24_ASAP7_75t_R
set clock_buffers        {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_max_skew       30
set clock_max_slew       45

# ---- Repair -----------------------------------------------------------------
# Hold is repaired with 10 ps in hand, for the few ps by which flat timing at
# the top reads a module's hold worse than the module alone.
set setup_margin 5
set hold_margin  10

# The module's functional paths are lifted to core_setup_margin at global
# route, where detailed routing and extraction still take a few ps.
set core_setup_margin 40

# The HB delay cells are barred with the other small cells of the platform
# and are freed for hold repair alone. One stands for about 70 ps at SS,
# where a buffer gives 20.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set port_buffer BUFx2_ASAP7_75t_R

# ---- Routing ----------------------------------------------------------------
set route_layer_adjustment 0.25
set fill_masters {}
foreach vt $vt_tags {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set rc_rules     $platform_dir/rcx_patterns.rules

# ---- Common steps -----------------------------------------------------------
# Once the tree is built the SDC is read with clock_tree_built set, so that
# the port delays count from the registers' mean clock arrival.
proc open_corners {db_file corners {tree_built 1}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $db_file
    set ::clock_tree_built $tree_built
    read_stage_sdc
    set_routing_layers -signal $::min_routing_layer-$::max_signal_layer \
        -clock $::min_clock_layer-$::max_signal_layer
    set_wire_rc -clock -layer $::clock_estimate_layer

    # Estimates then follow the extraction rules, which sign-off also
    # uses, in place of the layer values alone. Without them the global
    # routes of the top's clock tree read up to 250 ps later than they
    # extract, and hold repair padded paths that met.
    set_extraction_rules_file $::rc_rules
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Every cell added after the power grid, scan flops and buffers among them,
# gets its supply pins joined here.
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# Every data input must reach its logic through a buffer. Hold repair puts
# one on most of them, and an input whose net still runs straight into logic
# gets one here, kept from later repairs by dont_touch.
proc buffer_bare_inputs {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set direct 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set direct 1
            }
        }
        if {$direct} {
            set buffer [insert_buffer -net [$net getName] -buffer_cell $::port_buffer \
                            -buffer_name port_buffer -net_name port_net]
            set_dont_touch $buffer
            puts "buffer_bare_inputs: [$bterm getName] through [get_full_name $buffer]"
        }
    }
}

# Each output that module_output_pins names gets a buffer of its own beside
# its pin, and the module's own loads stay on the old driver. The top's wire
# behind such a pin is long, and the pin then no longer waits on a small
# driver that also serves the module's logic. The constraints give these
# outputs a tighter budget than the rest, so that the repair keeps the path
# fast: with the common budget it took out a scan output's buffer by its
# chain's last flip-flop, which then drove the module's whole height of wire.
set module_output_pins {}
set module_output_cell BUFx6f_ASAP7_75t_R

proc buffer_output_pins {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::module_output_cell]
    set depth [expr {round(2.0 * [$block getDefUnits])}]
    foreach name $::module_output_pins {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            error "buffer_output_pins: no output port $name"
        }
        set outer [$bterm getNet]
        set label [regsub -all {\W} $name _]
        set inner [odb::dbNet_create $block pin_net_$label]
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block $master pin_buffer_$label]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
        lassign [$bterm getFirstPinLocation] found x y
        set core [$block getCoreArea]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $depth)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "buffer_output_pins: $name through [$buffer getName]"
    }
}

proc report_corners {stage corners} {
    set summary [open $::reports_dir/${stage}_timing.rpt w]
    foreach corner $corners {
        foreach {side name} {max setup min hold} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            set line [format "%s: %s %s worst slack %s ps" $stage $corner $name $slack]
            puts $line
            puts $summary $line
        }
        report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
            -fields {slew cap fanout} > $::reports_dir/${stage}_${corner}_setup.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
            > $::reports_dir/${stage}_${corner}_hold.rpt
        set worst [open $::reports_dir/${stage}_${corner}_worst.rpt w]
        foreach side {max min} {
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 60 \
                              -endpoint_path_count 1 -sort_by_slack] {
                puts $worst [format "%s %9.1f  %-60s %s" $side [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        foreach path [find_timing_paths -path_delay max -scenes $corner -from [all_registers] \
                          -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
            puts $worst [format "reg %9.1f  %-60s %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        close $worst
    }
    foreach side {max min} {
        with_output_to_variable text [list report_tns -$side]
        set line "$stage: [string trim $text]"
        puts $line
        puts $summary $line
    }
    puts $summary "$stage: instances [llength [[ord::get_db_block] getInsts]]"
    close $summary
    report_design_area
}

apply_grade backend
