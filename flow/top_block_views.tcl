# -----------------------------------------------------------------------------
# top_block_views.tcl  Typical and fast views of the placed module
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# ---- Corner libraries -------------------------------------------------------
# The top's early sign-off reads a view of the module at each corner. The
# replay macro has a typical view only, which serves every corner.
set corner [string toupper $::env(FLOW_VIEW_CORNER)]
foreach vt $vt_tags {
    set vt_name ${vt}VT
    foreach file [list \
        asap7sc7p5t_AO_${vt_name}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt_name}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt_name}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt_name}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/$file
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(FLOW_STAGE_IN)

# ---- Constraints without drivers --------------------------------------------
# set_driving_cell names a cell of the slow library, so the view is written
# from a copy of the constraints without it.
set view_lib $::env(FLOW_VIEW_LIB)
set view_sdc [file rootname $view_lib].sdc
set source [open $::env(FLOW_SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $view_sdc
source $platform_dir/setRC.tcl

# ---- View -------------------------------------------------------------------
estimate_parasitics -placement
write_timing_model -library_name ${design}_[string tolower $corner] $view_lib
