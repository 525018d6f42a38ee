# -----------------------------------------------------------------------------
# scan_enable_timing.tcl  scan_en changes at gates and scan flops
# -----------------------------------------------------------------------------
if {$::env(FLOW_DESIGN) eq "pibgorn_d2d"} {
    source [file join [file dirname [info script]] top_backend.tcl]
} else {
    source [file join [file dirname [info script]] backend.tcl]
}

# ---- Run --------------------------------------------------------------------
# One corner a session, on the final extraction, in the shift constraints.
set corner $::env(FLOW_TIMING_CORNER)
set timing_dir $::env(FLOW_TIMING_DIR)
file mkdir $timing_dir

define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
if {$::env(FLOW_DESIGN) eq "pibgorn_d2d"} {
    read_liberty -corner $corner [file join $::env(FLOW_BLOCK_VIEW_DIR) ${top_block_master}_$corner.lib]
}
read_db $::env(FLOW_STAGE_IN)
read_spef -corner $corner $::env(FLOW_TIMING_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_SHIFT_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# ---- scan_en as a changing input ---------------------------------------------
# Shift holds scan_en high by case analysis. Here it changes at the middle
# of every clock's low phase, as the test protocol applies it, and both the
# fall before capture and the rise after it are timed against every clock.
unset_case_analysis [get_ports $scan_enable_port]
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
foreach clock [all_clocks] {
    set_input_delay -clock $clock -add_delay $half_period [get_ports $scan_enable_port]
}

# ---- Ends -------------------------------------------------------------------
# Spare flops that still hold SE on their group's tie cell take no part.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set gate_pins {}
set flop_pins {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gate_pins [$inst getName]/SE
    } elseif {[string match SDF* $master] && [string match spare_* [$inst getName]] && [tied_low [$inst findITerm SE]]} {
        incr spare_flops
    } elseif {[string match SDF* $master]} {
        lappend flop_pins [$inst getName]/SE
    }
}
puts "scan_enable_timing: $spare_flops spare flops left out"
if {[llength $gate_pins] == 0 || [llength $flop_pins] == 0} {
    error "scan_enable_timing: [llength $gate_pins] gate and [llength $flop_pins] flop SE pins"
}

set summary [open $timing_dir/scan_enable_$corner.summary w]
set negative 0
foreach {kind pins} [list gates $gate_pins flops $flop_pins] {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -to [get_pins $pins] -path_delay $side -scenes $corner \
                       -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] != [llength $pins]} {
            error "scan_enable_timing: [llength $paths] timed paths to [llength $pins] $kind SE pins"
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < 0} {
            incr negative
        }
        set arrivals [lmap path $paths {expr {[get_property $path arrival] - $half_period}}]
        set line [format "%s %s %s %s: %d SE pins, worst slack %.1f ps, scan_en delay %.1f to %.1f ps" \
            $::env(FLOW_DESIGN) $corner $kind $check [llength $pins] $slack \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        puts $line
        puts $summary $line
        report_checks -to [get_pins $pins] -path_delay $side -scenes $corner -group_path_count 3 \
            -sort_by_slack > $timing_dir/scan_enable_${corner}_${kind}_$check.rpt
    }
}
# The modules' own trees start at their scan_en pins, which the module's
# run times from there, so the top gives the delay to each of those pins.
set module_delays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $scan_enable_port] ne "NULL"} {
        set pin [get_pins [$inst getName]/$scan_enable_port]
        lappend module_delays [expr {[get_property $pin arrival_max] - $half_period}]
    }
}
if {[llength $module_delays] > 0} {
    set line [format "%s %s module pins: %d scan_en pins, scan_en delay %.1f to %.1f ps" \
        $::env(FLOW_DESIGN) $corner [llength $module_delays] \
        [tcl::mathfunc::min {*}$module_delays] [tcl::mathfunc::max {*}$module_delays]]
    puts $line
    puts $summary $line
}
close $summary
if {$negative > 0} {
    file delete $timing_dir/scan_enable_$corner.summary
    error "scan_enable_timing: $negative checks with negative slack at $corner"
}
