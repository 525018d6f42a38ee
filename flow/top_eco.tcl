# -----------------------------------------------------------------------------
# top_eco.tcl  Top timing ECO on the routed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]

# ---- Extracted parasitics ---------------------------------------------------
# Hold read about 12 ps worse after detailed routing than on the global
# routes, which leaves a few scan and port ends short at FF. They are
# repaired here on the extracted wires of the routed layout, which are read
# before the constraints, as sign-off reads them.
open_top_corners $::env(FLOW_STAGE_IN) {ss ff} 1 [list extract $results_dir/12_eco_start.spef]
report_corners 12_before {ss ff}

# ---- Placement before the ECO -----------------------------------------------
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---- Repair -----------------------------------------------------------------
# The flow's extraction reads up to 1 ps more hold at FF than sign-off's
# (record flow_signoff_timing). The 10 ps hold margin covers that and keeps
# FF hold clear of the thin figure of release 1.0 (record top_floorplan_rows). A new
# hold cell can be legalized up to 17 um from its place when the rows
# around it are full, which has cost one fabric input 110 ps of setup, so
# hold repair keeps 40 ps of setup in hand.
set eco_hold_margin  10
set eco_setup_margin 40
global_route -start_incremental

# ---- Useful skew at the far lanes -------------------------------------------
# The handshake inputs and the modules' flit outputs reach the egress and
# ingress control registers last, up to 300 um from their pins, while the
# paths that those registers launch, to the fabric outputs and their own
# lane, keep over 60 ps in hand. Such a register whose setup from one of
# those is under eco_skew_below gets a buffer in front of its clock pin,
# which moves its capture edge 25 to 34 ps later at SS. The fabric data
# registers are left alone, because the clocks check holds every port
# register near the mean arrival. A register that captures from a
# handshake input or launches to an output is a port register too, and
# keeps its buffer only while it stays within eco_skew_port_bound of the
# mean at SS, well inside the clocks check's limit. Its arrival is read
# from the timer with the buffer in place, which came within 4 ps of
# sign-off's reading, where a fixed step of 20 ps had read up to 14 ps
# short. A port register that the first cell of eco_skew_cells takes past
# the bound tries the next, faster one. Hold repair below sees the change
# at both corners.
set eco_skew_below      40
set eco_skew_launch     60
set eco_skew_cells      {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
set eco_skew_passes     2
set eco_skew_port_bound 35
set eco_fast_input_cell  {}
set eco_fast_input_below 20
set eco_leaf_lag         {}
set eco_launch_signoff   0
apply_grade top_eco
set ss_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks core_clk] ss]]

# This session times an output's -max delay from the port reference's early
# arrival and credits the clock path that the launching register shares
# with it, where sign-off takes the reference's late arrival and credits
# nothing, which reads up to 66 ps more slack at SS (specification, section
# 8). With eco_launch_signoff set, the launch check reads a path to an
# output as sign-off does, so that a register whose fabric outputs have
# time to spare at sign-off can still take a later clock.
if {$eco_launch_signoff} {
    set reference_words [at_mean_arrival core_clk]
    set reference_pin [lindex $reference_words [expr {[lsearch -exact $reference_words -reference_pin] + 1}]]
    with_output_to_variable text [list report_arrival -scene ss $reference_pin]
    if {![regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> reference_early reference_late]} {
        error "top_eco: no core_clk arrival at the port reference [get_full_name $reference_pin]"
    }
    set output_allowance [expr {$reference_late - $reference_early}]
}

proc launch_slack {register} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes ss -from $register -slack_max $::eco_skew_launch \
                      -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set end [get_property $path endpoint]
        if {[llength [get_ports -quiet [get_full_name $end]]] > 0} {
            with_output_to_variable text [list report_checks -path_delay max -scenes ss -from $register -to $end]
            set credit 0.0
            regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> credit
            set slack [expr {$slack + $::output_allowance - $credit}]
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A register that one buffer leaves under eco_skew_below takes a second in
# the next pass, while its launch slack and the port bound allow it.
set skewed {}
for {set pass 0} {$pass < $eco_skew_passes} {incr pass} {
    foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $eco_skew_below \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set start_name [get_full_name $start]
        if {[get_property $end lib_pin_name] ne "D"
            || ($start_name ni $top_handshake_ports && ![string match u_module* $start_name])} {
            continue
        }
        set register [get_cells -of_objects $end]
        if {$eco_launch_signoff} {
            set launch [launch_slack $register]
        } else {
            set launched [find_timing_paths -path_delay max -scenes ss -from $register]
            set launch [expr {[llength $launched] > 0 ? [get_property [lindex $launched 0] slack] : ""}]
        }
        if {$launch ne "" && $launch < $eco_skew_launch} {
            puts "top_eco: [get_full_name $register] keeps its clock, launch slack $launch ps"
            continue
        }
        set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
        set port_register [expr {$start_name in $top_handshake_ports
            || [llength [find_timing_paths -path_delay max -scenes ss -from $register -to [all_outputs]]] > 0}]
        set placed ""
        foreach cell $eco_skew_cells {
            insert_buffer -load_pins [list $clock_pin] -buffer_cell $cell \
                -buffer_name clock_skew -net_name clock_skew_net
            if {!$port_register} {
                set placed $cell
                break
            }
            with_output_to_variable text [list report_arrival -scene ss $clock_pin]
            if {![regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
                error "top_eco: no core_clk arrival at [get_full_name $clock_pin]"
            }
            set distance [expr {($early + $late) / 2.0 - $ss_mean}]
            if {$distance <= $eco_skew_port_bound} {
                set placed $cell
                break
            }
            set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
                -filter "direction == output"]]
            remove_buffers [get_full_name $buffer]
            puts [format "top_eco: %s, a port register, %.1f ps after the mean with %s" \
                [get_full_name $register] $distance $cell]
        }
        if {$placed eq ""} {
            puts "top_eco: [get_full_name $register] keeps its clock"
            continue
        }
        lappend skewed "[get_full_name $register] $placed"
    }
}
puts "top_eco: [llength $skewed] registers take a later clock: $skewed"

# ---- Late clock leaves ------------------------------------------------------
# The tree builder can leave one leaf of a branch several ps behind its
# sibling leaves, and where that leaf clocks port registers it widens the
# spread that the clocks check holds. A leaf whose sinks arrive more than
# eco_leaf_lag after those of its siblings at SS takes the fastest
# threshold of its buffer, which keeps the footprint and the routing. Hold
# repair below sees the earlier clock at both corners.
if {$eco_leaf_lag ne ""} {
    set leaf_times [dict create]
    dict for {pin time} [dict get [::clock_arrival::sinks core_clk] ss] {
        set net [get_nets -of_objects $pin]
        if {[string match clknet_leaf_* [get_full_name $net]]} {
            dict lappend leaf_times [get_full_name $net] $time
        }
    }
    set branches [dict create]
    dict for {leaf times} $leaf_times {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
        set parent [get_full_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]]
        dict set branches $parent $leaf [list $driver [::tcl::mathop::/ [::tcl::mathop::+ {*}$times] [llength $times]]]
    }
    set faster {}
    dict for {parent leaves} $branches {
        if {[dict size $leaves] < 2} {
            continue
        }
        dict for {leaf entry} $leaves {
            lassign $entry driver time
            set others {}
            dict for {sibling other} $leaves {
                if {$sibling ne $leaf} {
                    lappend others [lindex $other 1]
                }
            }
            set lag [expr {$time - [::tcl::mathop::+ {*}$others] / [llength $others]}]
            set master [get_property $driver ref_name]
            set fast_master [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
            if {$lag > $eco_leaf_lag && $fast_master ne $master} {
                puts [format "top_eco: %s %.1f ps after its siblings, %s to %s" $leaf $lag $master $fast_master]
                replace_cell $driver $fast_master
                lappend faster $leaf
            }
        }
    }
    puts "top_eco: [llength $faster] late clock leaves take the fastest threshold"
}

# ---- Fast fabric inputs -----------------------------------------------------
# Each fabric data input takes a delay cell as its port buffer, for the hold
# of its ingress register at FF (top_io.tcl). Where an input's setup is under
# eco_fast_input_below, to some other register of its lane, the port buffer
# becomes eco_fast_input_cell, and the hold repair below pads the branch to
# the ingress register alone. The margin covers the ECO's estimates, which
# read such ends up to 20 ps worse than the final extraction.
if {$eco_fast_input_cell ne ""} {
    keep_port_buffers 0
    set fast_inputs {}
    # The search reads one path to each end, so an input that shares its
    # ends with a worse one shows only once that one is fast. It repeats
    # until it finds no new input.
    for {set round 0} {$round < 16} {incr round} {
        set found {}
        foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $eco_fast_input_below \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set port [get_property $path startpoint]
            set port_name [get_full_name $port]
            if {![string match fab_in_data* $port_name] || $port_name in $fast_inputs} {
                continue
            }
            foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
                set buffer [get_cells -of_objects $load]
                if {[string match port_buffer_* [get_full_name $buffer]]} {
                    replace_cell $buffer $eco_fast_input_cell
                    lappend fast_inputs $port_name
                    lappend found $port_name
                }
            }
        }
        if {[llength $found] == 0} {
            break
        }
    }
    keep_port_buffers 1
    puts "top_eco: [llength $fast_inputs] fabric inputs take $eco_fast_input_cell: $fast_inputs"
}

# Pins under case analysis read no real slew in this timing, so the routed
# test_mode net, 139 um from its port buffer to 34 loads, went unrepaired
# and broke sign-off's slew limit at SS (0.397 ns for 0.32 ns, record
# release_v1_1). The case is lifted for the design repair alone.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_hold $eco_hold_margin $eco_setup_margin
repair_timing -setup -setup_margin 0

# A second setup pass lifts the functional paths, the handshake inputs'
# fan-out to the far lanes among them, to eco_core_setup_margin on the
# routed wires. scan_en's paths are out of timing here (free_scan_enable).
set eco_core_setup_margin 40
repair_timing -setup -setup_margin $eco_core_setup_margin
buffer_top_inputs

# Repair leaves a few scan inputs short of hold at FF where the rows near
# them are full (RSZ-0064). Each gets one small delay cell in front of its
# SI pin, which only the shift path passes. Padding data pins as well put
# the cells far from their ends in the full rows of lane 3 and cost up to
# 140 ps of setup.
set eco_pad_cell   HB1xp67_ASAP7_75t_R
set eco_pad_margin 2
for {set step 0} {$step < 3} {incr step} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $eco_pad_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] eq "SI" && [lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        break
    }
    unset_dont_use $eco_pad_cell
    foreach pin $pins {
        insert_buffer -load_pins [list $pin] -buffer_cell $eco_pad_cell \
            -buffer_name hold_pad -net_name hold_pad_net
    }
    set_dont_use $eco_pad_cell
    puts "top_eco: step $step, [llength $pins] scan inputs padded"
}

# An end reached from a core_clk input port launches at the port
# reference's early arrival. The receive data count from their clock's
# port edge instead and are left to the repair above. This session's reference differs from the one that sign-off
# picks at FF by port_reference_offset, and sign-off reads such ends up to
# 2.75 ps worse than the flow's timing of the fast corner alone at the tenth
# percentile, and 5.0 ps at worst, where register ends differ by 1.5 ps
# (record top_hold_causes). Such an end, a register's D or SI pin or a
# module's input pin, is padded until sign-off's reading would reach
# eco_hold_margin + eco_port_margin, where setup at SS leaves eco_pad_setup
# in hand.
set eco_port_margin 3
set eco_pad_setup   120
set port_offset [port_reference_offset ff]
for {set step 0} {$step < 3} {incr step} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes ff \
                      -slack_max [expr {$eco_hold_margin + $eco_port_margin - $port_offset}] \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[string match */* [get_full_name [get_property $path startpoint]]] || [lsearch -exact $pins $pin] >= 0
            || [get_full_name [get_property $path startpoint_clock]] ne $top_tree_clock} {
            continue
        }
        set block_pin [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $top_block_master}]
        if {!$block_pin && [get_property $pin lib_pin_name] ni {D SI}} {
            continue
        }
        set setup [find_timing_paths -path_delay max -scenes ss -to $pin]
        if {[llength $setup] > 0 && [get_property [lindex $setup 0] slack] < $eco_pad_setup} {
            puts "top_eco: [get_full_name $pin] left short of the port hold margin, setup [get_property [lindex $setup 0] slack] ps"
            continue
        }
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        break
    }
    unset_dont_use $eco_pad_cell
    foreach pin $pins {
        insert_buffer -load_pins [list $pin] -buffer_cell $eco_pad_cell \
            -buffer_name hold_pad -net_name hold_pad_net
    }
    set_dont_use $eco_pad_cell
    puts "top_eco: port step $step, [llength $pins] ends padded"
}

# ---- Legalize the new and resized cells -------------------------------------
# Cells that the ECO left alone are locked, so only new and resized cells
# move and the routed wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]
        && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
connect_supplies
join_lane_regions
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Touched nets -----------------------------------------------------------
# A net with a new, resized or moved cell on it loses its wires and is routed
# again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "top_eco: [dict size $touched] nets routed again, [expr {[$block getInsts] eq {} ? 0 : [llength [$block getInsts]] - [dict size $placed_before]}] cells added"
global_route -end_incremental -congestion_report_file $reports_dir/12_congestion.rpt

# ---- Routing ----------------------------------------------------------------
# The detailed router reroutes nets around the new cells, clock nets among
# them. One gated branch of lane 3 grew from 110 to 129 um that way and
# lost 8 ps of hold at FF (record top_floorplan_rows), so the clock nets'
# wires are marked fixed for this route.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
        $net setWireType FIXED
        lappend clock_nets $net
    }
}
puts "top_eco: [llength $clock_nets] clock nets kept as routed"

detailed_route \
    -output_drc $reports_dir/12_drc.rpt \
    -bottom_routing_layer $top_min_routing_layer \
    -top_routing_layer $top_max_routing_layer \
    -verbose 1

foreach net $clock_nets {
    $net setWireType ROUTED
}

set antenna_nets [check_antennas -report_file $reports_dir/12_antennas.rpt]
if {$antenna_nets > 0} {
    error "top_eco: $antenna_nets nets break the antenna rules"
}

# ---- Threshold swaps on the routed wires -------------------------------------
# A hold cell that legalizing put far from its path can leave a fabric input
# short of setup once routed. The routed layout is extracted again and such
# paths get faster cells of the same size, which keep every wire in place.
set routed_spef $results_dir/12_eco_routed.spef
extract_parasitics -ext_model_file $rc_rules
write_spef $routed_spef
foreach corner {ss ff} {
    read_spef -corner $corner $routed_spef
}
set swap_cells [lmap cell $hold_cells {string map {_R _SL} $cell}]
unset_dont_use $swap_cells
repair_timing -setup -sequence vt_swap -setup_margin 0
set_dont_use $swap_cells
report_corners 12_eco {ss ff}

save_stage 12_eco
