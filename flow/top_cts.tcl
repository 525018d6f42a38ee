# -----------------------------------------------------------------------------
# top_cts.tcl  Clock tree of core_clk at the top
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]
open_top_corners $::env(FLOW_STAGE_IN) {ss} 0

connect_supplies

# ---- Tree -------------------------------------------------------------------
# The sinks of core_clk are the top's registers, the clock gates with the
# registers behind them, and the eight module pins, whose insertion delay
# comes from the module views. The top's registers are therefore clocked
# about that much later than the module pins.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
report_cts -out_file $reports_dir/8_cts.rpt

# The receive clocks reach no register of the top, only their port buffer
# and the module's pin, so the buffers that the tree builder put on them
# come out again. The buffer next to the port counts as a port buffer for
# remove_buffers, so each is taken out by joining its output's loads to its
# input net.
set block [ord::get_db_block]
set receive_roots {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [string match phy*_rx_clk [source_port [$inst findITerm A]]]} {
        lappend receive_roots $inst
    }
}
foreach inst $receive_roots {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    odb::dbNet_destroy $output
}
puts "top_cts: [llength $receive_roots] tree buffers taken off the receive clocks"

# ---- Constraints after the tree ---------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
set_propagated_clock [all_clocks]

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
