# -----------------------------------------------------------------------------
# top_backend.tcl  Top corners and common steps after placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

# ---- Layers -----------------------------------------------------------------
# Signals route on M2 to M7, M1 serving pin access alone. Over the modules
# M6 is free between the module's supply stripes and M7 between the top's
# straps, so horizontal wiring can leave the north strip on M6.
set top_min_routing_layer M2
set top_min_clock_layer   M4

# Global routing capacity kept back by layer. M2 and M3 carry the pin
# access of the dense strip; the upper layers need little in reserve.
set top_route_layer_adjustments {M2 0.25 M3 0.15 M4 0.10 M5 0.10 M6 0.10 M7 0.10}

# ---- Clock tree -------------------------------------------------------------
# core_clk runs from its north pin through a balanced trunk in the second
# free row of the north strip to one tap per module pin, and from the pair
# nodes to the lane roots, under which the tree builder balances each lane
# (specification section 7.1). The lane's registers are brought to
# top_module_lead after the module pin at SS, the fabric input registers to
# top_ingress_advance before the lane, by up to top_lead_steps delay buffers
# per root (one buffer moves a lane by some 23 ps and a module pin by some
# 46). The receive clocks have no register at the top and run as plain
# wires from their south-edge pins to the modules.
set top_tree_clock      core_clk
set top_trunk_row       1
set top_trunk_buffer    BUFx16f_ASAP7_75t_R
set top_tap_buffer      BUFx12_ASAP7_75t_R
set top_delay_buffer    BUFx2_ASAP7_75t_R
set top_delay_step      23.0
set top_gate_cell       ICGx5_ASAP7_75t_R
set top_module_lead     150.0
set top_ingress_pattern {u_lane%K%.ingress_*}
set top_ingress_advance 40.0
set top_lead_tolerance  12.0
set top_pin_tolerance   25.0
set top_lead_steps      12

# ---- Repair -----------------------------------------------------------------
# The 2,048 fabric inputs need hold delay at FF beyond their port cell, which
# can take more delay cells than the repair's default share of buffers.
set hold_buffer_percent 40

# ---- Common steps -----------------------------------------------------------
# Each corner reads the module view written for it. Once the tree is built,
# the SDC takes its port reference from the registers' clock arrivals when
# it is read, so the wires are estimated before it, or read from an
# extraction as sign-off reads them: parasitics is placement, or spef and a
# file, or extract and the file to write.
proc open_top_corners {db_file corners {tree_built 1} {parasitics placement}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [file join $::env(FLOW_BLOCK_VIEW_DIR) ${::top_block_master}_$corner.lib]
    }
    read_db $db_file
    set ::clock_tree_built $tree_built
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::top_min_routing_layer-$::top_max_routing_layer \
        -clock $::top_min_clock_layer-$::top_max_routing_layer
    set_wire_rc -clock -layer $::clock_estimate_layer

    # Estimates then follow the extraction rules, which sign-off also
    # uses, in place of the layer values alone. Without them the global
    # routes of the top's clock tree read up to 250 ps later than they
    # extract, and hold repair padded paths that met.
    set_extraction_rules_file $::rc_rules
    if {$tree_built} {
        lassign $parasitics kind spef
        if {$kind eq "extract"} {
            extract_parasitics -ext_model_file $::rc_rules
            write_spef $spef
        }
        if {$kind in {extract spef}} {
            foreach corner $corners {
                read_spef -corner $corner $spef
            }
        } else {
            estimate_parasitics -placement
        }
    }
    read_stage_sdc
    free_scan_enable

    # Settings of the layout tool's own, such as leaving out its buffering
    # against crosstalk on the wires over the modules, stand in its hook.
    if {[info exists ::env(FLOW_PNR_HOOK)] && $::env(FLOW_PNR_HOOK) ne ""} {
        source $::env(FLOW_PNR_HOOK)
    }
    set_wire_rc -clock -layer $::clock_estimate_layer
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# The port reference that sign-off takes at one corner: the register
# nearest that corner's mean. A session with both corners loaded picks the
# register nearest the mean at both, whose early arrival at FF can differ by
# a few ps, which moves every fabric input's hold at FF by as much. The
# difference is returned in ps, positive where sign-off's register is later.
proc port_reference_offset {corner} {
    set words [at_mean_arrival core_clk]
    set session_pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set pins [dict get [::clock_arrival::sinks core_clk] $corner]
    set mean [::clock_arrival::mean $pins]
    set nearest ""
    dict for {pin time} $pins {
        if {$nearest eq "" || abs($time - $mean) < $distance} {
            set nearest $pin
            set distance [expr {abs($time - $mean)}]
        }
    }
    set early {}
    foreach pin [list $session_pin $nearest] {
        with_output_to_variable text [list report_arrival -scene $corner $pin]
        if {![regexp {\(core_clk \^\) r\s+([-\d.]+):} $text -> time]} {
            error "port_reference_offset: no core_clk arrival at [get_full_name $pin]"
        }
        lappend early $time
    }
    set offset [expr {[lindex $early 1] - [lindex $early 0]}]
    puts [format "port reference at %s: session %s, sign-off %s, early arrivals differ by %+.1f ps" \
        $corner [get_full_name $session_pin] [get_full_name $nearest] $offset]
    return $offset
}

# The port buffers are kept from removal and resizing, but hold repair
# leaves alone every path that passes a kept cell, and the fabric inputs
# need their hold delay after the buffer. They are therefore released for
# the hold repair alone, which adds cells and removes none.
proc keep_port_buffers {keep} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match port_buffer_* [$inst getName]]} {
            $inst setDoNotTouch $keep
            incr count
        }
    }
    return $count
}

# The layout tool's hook may give the repair options of its own. Its
# default pads ends that meet the margin narrowly too, which on the global
# routes of release 1.4 turned 355 ends under the margin into 3,806 delay
# cells, most of them on fabric inputs that ended 35 to 50 ps clear at FF
# (record top_hold_causes), and the hook limits it to missed ends.
proc repair_hold {margin {setup_margin 0}} {
    keep_port_buffers 0
    unset_dont_use $::hold_cells
    set options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$options \
        -max_buffer_percent $::hold_buffer_percent
    set_dont_use $::hold_cells
    keep_port_buffers 1
}

# Both sign-off modes hold scan_en by case analysis, so it is never timed
# there. With scan_en left free in the flow its own paths, timed against
# core_clk and every receive clock at 1 GHz, would take setup and hold
# buffers that no mode needs, so they are taken out of timing here.
# repair_design still buffers the net by fanout and slew.
proc free_scan_enable {} {
    if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
        set_false_path -from [get_ports $::scan_enable_port]
    }
}

# A data input gets a buffer where it runs straight into the top's logic.
# Inputs that reach module pins alone are skipped, as above.
proc buffer_top_inputs {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set direct 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
                set direct 1
            }
        }
        if {$direct} {
            set buffer [insert_buffer -net [$net getName] -buffer_cell $::port_buffer \
                            -buffer_name port_buffer -net_name port_net]
            set_dont_touch $buffer
            puts "buffer_top_inputs: [$bterm getName] through [get_full_name $buffer]"
        }
    }
}

# repair_timing leaves the module's scan inputs of the receive chains short
# of hold (RSZ-0064). At the top the receive clocks have no register, so
# their input delays count from the clock pin, while the module's view asks
# for about 100 ps after its own tree. Each module pin that still misses
# hold by the margin gets one delay cell at a time, in front of the pin.
set hold_pad_cell  HB4xp67_ASAP7_75t_R
set hold_pad_steps 4

proc pad_module_holds {corners} {
    for {set step 0} {$step < $::hold_pad_steps} {incr step} {
        set pins {}
        foreach corner $corners {
            foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $::hold_margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                if {[get_property [get_property $pin instance] is_macro] && [lsearch -exact $pins $pin] < 0} {
                    lappend pins $pin
                }
            }
        }
        if {[llength $pins] == 0} {
            break
        }
        unset_dont_use $::hold_pad_cell
        foreach pin $pins {
            set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $::hold_pad_cell \
                            -buffer_name hold_pad -net_name hold_pad_net]
            set_dont_touch $buffer
        }
        set_dont_use $::hold_pad_cell
        puts "pad_module_holds: step $step, [llength $pins] module pins padded"
        estimate_parasitics -placement
    }
}

# Repair buffers join no region, and the lowest rows of the strip, which
# are open to them, fill up with the hold buffers of the 2,048 fabric
# inputs. Before each legalization a new cell therefore joins the lane whose
# region holds every grouped cell on its nets; a chain of buffers joins over
# several passes. Only the hold, pad and port buffers join, no clock cell,
# and none into a lane whose region is filled to region_fill_limit.
set region_fill_limit 0.98

proc join_lane_regions {{passes 8}} {
    set block [ord::get_db_block]
    set room [dict create]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || ![string match lane* [$group getName]]} {
            continue
        }
        set area 0.0
        foreach box [$region getBoundaries] {
            set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        }
        set used 0.0
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
        dict set room [$group getName] [expr {$::region_fill_limit * $area - $used}]
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set joined 0
        set full 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(hold|hold_pad|port_buffer)\d*$} [$inst getName]]} {
                continue
            }
            set labels {}
            set clocked 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$net getSigType] eq "CLOCK"} {
                    set clocked 1
                    break
                }
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL"} {
                        lappend labels [$group getName]
                    }
                }
            }
            set labels [lsort -unique $labels]
            if {$clocked || [llength $labels] != 1 || ![dict exists $room [lindex $labels 0]]} {
                continue
            }
            set lane [lindex $labels 0]
            set area [expr {double([$master getWidth]) * [$master getHeight]}]
            if {[dict get $room $lane] < $area} {
                incr full
                continue
            }
            [$block findGroup $lane] addInst $inst
            dict set room $lane [expr {[dict get $room $lane] - $area}]
            incr joined
        }
        puts "join_lane_regions: pass $pass took $joined cells into lanes, $full left out of full lanes"
        if {$joined == 0} {
            break
        }
    }
    dict for {lane left} $room {
        puts [format "join_lane_regions: %s has %.1f um2 left" $lane [expr {$left / 1e6}]]
    }
}

# Clock arrival at the modules' core_clk pins and at the top's registers
proc report_tree_balance {file corner} {
    set report [open $file w]
    set block [ord::get_db_block]
    foreach name $::top_blocks {
        with_output_to_variable text [list report_arrival -scene $corner $name/$::top_tree_clock]
        regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late
        puts $report [format "%-12s %s pin  %s : %s ps" $name $::top_tree_clock $early $late]
    }
    set latencies {}
    foreach pin [all_registers -clock_pins -clock $::top_tree_clock -edge_triggered] {
        if {[get_property [get_property $pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner $pin]
        if {[regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
            lappend latencies [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $latencies]} {
        set latencies [lsort -real $latencies]
        puts $report [format "top registers  %d pins  %.1f to %.1f ps, median %.1f ps" \
            [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
            [lindex $latencies [expr {[llength $latencies] / 2}]]]
    }
    close $report
}

apply_grade top_backend
