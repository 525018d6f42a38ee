# -----------------------------------------------------------------------------
# top_cts.tcl  Clock trunk and lane trees of core_clk at the top
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]
open_top_corners $::env(FLOW_STAGE_IN) {ss} 0

connect_supplies
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Sinks by lane ----------------------------------------------------------
# Module K's clock pin belongs to lane K. Every other sink on the port's net,
# register or clock gate, belongs to the lane whose strip it stands in, and
# to the centre between lanes 3 and 4.
proc sink_lane {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set lane 0} {$lane < $::lane_count} {incr lane} {
        lassign [lane_span $lane] low high
        if {$x >= $low && $x < $high} {
            return $lane
        }
    }
    return centre
}

set clock_net [[$block findBTerm $top_tree_clock] getNet]
set branches {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend branches $lane
}
lappend branches centre
foreach branch $branches {
    dict set sinks $branch {}
}
set module_pins [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set index [lsearch -exact $top_blocks [$inst getName]]
    if {$index >= 0} {
        dict set module_pins $index $iterm
    } else {
        dict lappend sinks [sink_lane $inst] $iterm
    }
}
# The fabric input registers of lane K form a branch of their own, clocked
# top_ingress_advance ahead of the lane, because their inputs are timed from
# the mean arrival of all registers and need hold delay for every ps that
# they stand after it.
proc sink_branch {inst} {
    set lane [sink_lane $inst]
    set name [string map {\\ {}} [$inst getName]]
    if {$lane ne "centre" && [string match [lane_pattern $::top_ingress_pattern $lane] $name]} {
        return ingress$lane
    }
    return $lane
}

set lanes $branches
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend branches ingress$lane
    dict set sinks ingress$lane {}
}
foreach branch $lanes {
    set kept {}
    foreach iterm [dict get $sinks $branch] {
        set target [sink_branch [$iterm getInst]]
        if {$target eq $branch} {
            lappend kept $iterm
        } else {
            dict lappend sinks $target $iterm
        }
    }
    dict set sinks $branch $kept
}
set lanes [lrange $lanes 0 end-1]
foreach branch $branches {
    puts "top_cts: branch $branch, [llength [dict get $sinks $branch]] sinks"
}

# ---- Trunk ------------------------------------------------------------------
# A binary trunk in the free rows of the north strip, from the port at the
# middle of the north edge to one tap over each module's clock pin. Every
# path from the root to a tap has the same stages and the same wire length,
# because the modules stand at one x step: a repeater halfway to each half's
# node, that node, one node per pair of lanes, and the tap.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set module_top [[[$block findInst [lindex $top_blocks 0]] getBBox] yMax]
set row_dbu [expr {round($row_height * $dbu)}]
set trunk_y [expr {[$core yMin] + (($module_top - [$core yMin] + $row_dbu - 1) / $row_dbu + $top_trunk_row) * $row_dbu}]

proc clock_cell {name master x} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x) - $width / 2}] $::trunk_y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    return $net
}

proc drive {net inst} {
    [$inst findITerm A] connect $net
}

foreach lane [dict keys $module_pins] {
    set box [[dict get $module_pins $lane] getBBox]
    dict set tap_x $lane [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set root [clock_cell clock_root $clock_root_buffer $centre_x]
[$root findITerm A] connect $clock_net
set root_net [clock_net clock_root_net $root]
set trunk_cells [list $root]

set side_count [expr {$lane_count / 2}]
foreach side {west east} first [list 0 $side_count] {
    set side_lanes [lrange $lanes $first [expr {$first + $side_count - 1}]]
    set half_x [expr {([tcl::mathop::+ {*}[lmap lane $side_lanes {dict get $tap_x $lane}]]) / double($side_count)}]
    set repeater [clock_cell clock_repeater_$side $top_trunk_buffer [expr {($centre_x + $half_x) / 2.0}]]
    drive $root_net $repeater
    set half [clock_cell clock_half_$side $top_trunk_buffer $half_x]
    drive [clock_net clock_repeater_${side}_net $repeater] $half
    set half_net [clock_net clock_half_${side}_net $half]
    lappend trunk_cells $repeater $half
    foreach {lane_a lane_b} $side_lanes {
        set pair_x [expr {([dict get $tap_x $lane_a] + [dict get $tap_x $lane_b]) / 2.0}]
        set pair [clock_cell clock_pair_${lane_a}_$lane_b $top_trunk_buffer $pair_x]
        drive $half_net $pair
        set pair_net [clock_net clock_pair_${lane_a}_${lane_b}_net $pair]
        lappend trunk_cells $pair
        foreach lane [list $lane_a $lane_b] {
            set tap [clock_cell clock_tap_$lane $top_tap_buffer [dict get $tap_x $lane]]
            drive $pair_net $tap
            dict set taps $lane $tap
            dict set feeds $lane $pair_net
            dict set feeds ingress$lane $pair_net
            lappend trunk_cells $tap
        }
    }
}

# The centre's registers get a chain of the same stages beside the root,
# with short wires, so the centre starts a little early and is trimmed below.
set driver_net $root_net
set offset 0
foreach {level master} [list repeater $top_trunk_buffer half $top_trunk_buffer pair $top_trunk_buffer tap $top_tap_buffer] {
    set offset [expr {$offset + 3.0 * $dbu}]
    set cell [clock_cell clock_${level}_centre $master [expr {$centre_x + $offset}]]
    drive $driver_net $cell
    if {$level ne "tap"} {
        set driver_net [clock_net clock_${level}_centre_net $cell]
    }
    if {$level eq "pair"} {
        dict set feeds centre $driver_net
    }
    lappend trunk_cells $cell
}
dict set taps centre $cell

# ---- Lane roots -------------------------------------------------------------
# Each tap drives its module's clock pin alone. The lane's registers and
# clock gates hang on a lane root in the middle of the lane's strip, and its
# fabric input registers on one of their own, both fed from the pair node
# ahead of the tap, so that the module's tree and the lane's part at the
# pair node.
set tree_nets {}
foreach branch $branches {
    if {[string match ingress* $branch]} {
        lassign [lane_span [string range $branch 7 end]] low high
        set root_x [expr {($low + 3 * $high) / 4.0}]
    } elseif {$branch ne "centre"} {
        set tap_net [clock_net clock_tap_${branch}_net [dict get $taps $branch]]
        [dict get $module_pins $branch] connect $tap_net
        lassign [lane_span $branch] low high
        set root_x [expr {($low + $high) / 2.0}]
    } else {
        set tap_net [clock_net clock_tap_centre_net [dict get $taps centre]]
        set root_x [expr {$centre_x + 16.0 * $dbu}]
    }
    set lane_root [clock_cell clock_lane_root_$branch $top_tap_buffer $root_x]
    drive [dict get $feeds $branch] $lane_root
    set lane_net [clock_net clock_lane_${branch}_net $lane_root]
    foreach iterm [dict get $sinks $branch] {
        $iterm connect $lane_net
    }
    dict set lane_roots $branch $lane_root
    lappend tree_nets [$lane_net getName]
    lappend trunk_cells $lane_root
}

# Nets behind the lanes' clock gates get trees of their own. The tree
# builder does not size the gates on the nets that it is given, and behind an
# ICGx1 it builds three levels where a strong gate needs one, so every gate
# takes top_gate_cell first.
set gate_master [[ord::get_db] findMaster $top_gate_cell]
foreach branch $branches {
    foreach iterm [dict get $sinks $branch] {
        set gate [$iterm getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            $gate swapMaster $gate_master
            set gated [[$gate findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend tree_nets [$gated getName]
            }
        }
    }
}
connect_supplies
set_dont_touch [lmap cell $trunk_cells {$cell getName}]
puts "top_cts: trunk of [llength $trunk_cells] cells, [llength $tree_nets] nets for the tree builder"

# ---- Trees ------------------------------------------------------------------
# The tree builder balances a clock's gated branches only when it builds
# from that clock's source, and from the port it would build the trunk
# again. Each lane root is therefore made the source of a clock of its own
# for this step alone, in place of the SDC's clocks.
foreach clock [all_clocks] {
    delete_clock $clock
}
foreach branch $branches {
    create_clock -name lane_tree_$branch -period 1000 [get_pins clock_lane_root_$branch/Y]
}
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
report_cts -out_file $reports_dir/8_cts.rpt

# ---- Constraints after the tree ---------------------------------------------
foreach branch $branches {
    delete_clock lane_tree_$branch
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
set_propagated_clock [all_clocks]

# ---- Lane balance and module lead -------------------------------------------
# Every lane's registers and the centre's are brought to the latest lane's
# arrival by delay buffers in front of their roots, and the fabric input
# registers to top_ingress_advance before it.
# Each module's clock pin is then delayed until the lane's registers are
# clocked top_module_lead after it, so that the module's boundary registers
# stand at the lane's arrival. The trunk gives every module pin the same
# arrival before that.
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss $pin]
    if {![regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "top_cts: no core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Every eighth register of a branch stands for it.
foreach branch $branches {
    dict set samples $branch {}
}
set index 0
foreach pin [all_registers -clock_pins -clock $top_tree_clock -edge_triggered] {
    set inst [get_property $pin instance]
    if {![get_property $inst is_macro] && [incr index] % 8 == 0} {
        dict lappend samples [sink_branch [$block findInst [get_full_name $inst]]] $pin
    }
}

proc lane_arrival {branch} {
    set times [lsort -real [lmap pin [dict get $::samples $branch] {arrival $pin}]]
    return [lindex $times [expr {[llength $times] / 2}]]
}

proc delay_before {pin_name} {
    set load [get_property [get_pins $pin_name] instance]
    unset_dont_touch $load
    set buffer [insert_buffer -load_pins [list $pin_name] -buffer_cell $::top_delay_buffer \
                    -buffer_name clock_delay -net_name clock_delay_net]
    set_dont_touch $buffer
    if {[string match clock_* [get_full_name $load]]} {
        set_dont_touch $load
    }
    [[[$::block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
}

# A run may allow each loop fewer steps, to see it stop the flow.
set lane_steps $top_lead_steps
set pin_steps  $top_lead_steps
if {[info exists ::env(FLOW_LANE_STEPS)]} {
    set lane_steps $::env(FLOW_LANE_STEPS)
}
if {[info exists ::env(FLOW_PIN_STEPS)]} {
    set pin_steps $::env(FLOW_PIN_STEPS)
}

# A run may also ask a lead that every lane exceeds, so that the pin loop
# must take a step whatever the tree.
set pin_lead $top_module_lead
if {[info exists ::env(FLOW_PIN_LEAD)]} {
    set pin_lead $::env(FLOW_PIN_LEAD)
}

# The lanes' goal. A lane short of it by more than top_lead_tolerance takes
# a delay buffer of some top_delay_step, so it ends within about half a step
# of the goal either way. Taking the latest lane as the goal left release
# 1.4's lanes 20.8 ps apart at SS: lanes 4 and 6 stood 12.6 and 14.7 ps short
# after one buffer and took a second. The goal is therefore the arrival,
# within one step below the latest lane, that the buffers bring the lanes
# closest around, the latest such one where several do equally well.
proc lane_goal {times} {
    set latest [tcl::mathfunc::max {*}$times]
    set best ""
    foreach time $times {
        for {set goal $time} {$goal <= $latest + 0.001} {set goal [expr {$goal + $::top_delay_step}]} {
            if {$goal < $latest - $::top_delay_step} {
                continue
            }
            set ends {}
            foreach start $times {
                set end $start
                while {$end < $goal - $::top_lead_tolerance} {
                    set end [expr {$end + $::top_delay_step}]
                }
                lappend ends $end
            }
            set spread [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}]
            if {$best eq "" || $spread < $best_spread - 0.05 || (abs($spread - $best_spread) <= 0.05 && $goal > $best)} {
                set best $goal
                set best_spread $spread
            }
        }
    }
    puts [format "top_cts: lane goal %.1f ps, %.1f ps below the latest lane, lanes expected %.1f ps apart" \
        $best [expr {$latest - $best}] $best_spread]
    return $best
}

# Each loop measures once more after its last step, and a branch still
# short of its goal then stops the flow, because it would show only later
# as hold cells.
estimate_parasitics -placement
set target ""
for {set step 0} {1} {incr step} {
    set times [dict create]
    foreach branch $branches {
        dict set times $branch [lane_arrival $branch]
    }
    if {$target eq ""} {
        set target [lane_goal [lmap lane $lanes {dict get $times $lane}]]
        foreach lane $lanes {
            dict set goals $lane $target
            dict set goals ingress$lane [expr {$target - $top_ingress_advance}]
        }
        dict set goals centre $target
    }
    set short {}
    foreach branch $branches {
        if {[dict get $times $branch] < [dict get $goals $branch] - $top_lead_tolerance} {
            lappend short $branch
        }
    }
    puts [format "top_cts: step %d, lanes %.1f to %.1f ps, centre %.1f ps, fabric inputs %.1f to %.1f ps, delayed: %s" \
        $step [tcl::mathfunc::min {*}[lmap lane $lanes {dict get $times $lane}]] \
        [tcl::mathfunc::max {*}[lmap lane $lanes {dict get $times $lane}]] [dict get $times centre] \
        [tcl::mathfunc::min {*}[lmap lane $lanes {dict get $times ingress$lane}]] \
        [tcl::mathfunc::max {*}[lmap lane $lanes {dict get $times ingress$lane}]] $short]
    if {[llength $short] == 0} {
        break
    }
    if {$step == $lane_steps} {
        error "top_cts: after $lane_steps steps the branches $short are short of their goal"
    }
    foreach branch $short {
        delay_before [[dict get $lane_roots $branch] getName]/A
    }
    estimate_parasitics -placement
}

foreach branch $branches {
    puts [format "top_cts: branch %s at %.1f ps, goal %.1f ps" $branch [dict get $times $branch] [dict get $goals $branch]]
}

for {set step 0} {1} {incr step} {
    set early {}
    foreach lane $lanes {
        set module_pin [get_pins [[[dict get $module_pins $lane] getInst] getName]/$top_tree_clock]
        set lead [expr {[dict get $times $lane] - [arrival $module_pin]}]
        puts [format "top_cts: lane %s registers %.1f ps after the module pin" $lane $lead]
        if {$lead > $pin_lead + $top_pin_tolerance} {
            lappend early $module_pin
        }
    }
    if {[llength $early] == 0} {
        break
    }
    if {$step == $pin_steps} {
        error "top_cts: after $pin_steps steps the module pins [lmap pin $early {get_full_name $pin}] are early"
    }
    foreach pin $early {
        delay_before [get_full_name $pin]
    }
    estimate_parasitics -placement
}

# ---- Legalize ---------------------------------------------------------------
connect_supplies
detailed_placement
check_placement -verbose

# ---- Tree report ------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $reports_dir/8_clock_skew.rpt
report_clock_skew -hold >> $reports_dir/8_clock_skew.rpt
report_tree_balance $reports_dir/8_tree_balance.rpt ss
report_corners 8_cts {ss}

save_stage 8_cts
