# -----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one level
# -----------------------------------------------------------------------------

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top        $::env(SYNTH_TOP)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORT_DIR)
file mkdir $report_dir

set_thread_count [env_or SYNTH_THREADS 4]

# ---- Libraries --------------------------------------------------------------
# Standard cells come first because the first file sets the time unit, and
# the macro views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use [env_or SYNTH_DONT_USE {}]

# ---- Registers --------------------------------------------------------------
# Registers stay one to one with the RTL, in their own polarity, so that the
# sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---- Design -----------------------------------------------------------------
set read_options [list -top $top]
foreach parameter [env_or SYNTH_PARAMS {}] {
    lappend read_options -parameter $parameter
}
foreach box [env_or SYNTH_BLACKBOX {}] {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)
link_design $top

set sdc [env_or SYNTH_SDC {}]
if {$sdc ne ""} {
    read_sdc -read_dir [env_or SYNTH_SDC_DIR [file dirname $sdc]] $sdc
}

# ---- Build ------------------------------------------------------------------
# The inner stages guide the equivalence check of the later netlists.
set build_options [list -effort [env_or SYNTH_EFFORT medium]]
set stages_dir [env_or SYNTH_STAGES {}]
if {$stages_dir ne ""} {
    file mkdir $stages_dir
    lappend build_options -stages $stages_dir
}
synthesize {*}$build_options

write_netlist $netlist
report_results                > $report_dir/results.rpt
report_cell_usage -flat       > $report_dir/cell_usage.rpt
report_design_area            > $report_dir/area.rpt
report_estimate -path_count 20 > $report_dir/estimate.rpt
report_checks -path_count 20  > $report_dir/checks.rpt
