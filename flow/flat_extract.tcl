# -----------------------------------------------------------------------------
# flat_extract.tcl  One extraction of the top with every module inside
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]

set merged_def $::env(FLOW_MERGED_DEF)

# ---- Layout -----------------------------------------------------------------
# The libraries of the final stage's corners come first, because they set
# the units of the platform's layer and via values read below.
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $merged_def

# Every component and net that the merged DEF declares must be read.
set declared [dict create COMPONENTS 0 NETS 0]
set source [open $merged_def]
while {[gets $source line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) (\d+) ;} $line -> section count]} {
        dict incr declared [string map {SPECIALNETS NETS} $section] $count
    }
}
close $source
set block [ord::get_db_block]
dict set found COMPONENTS [llength [$block getInsts]]
dict set found NETS [llength [$block getNets]]
foreach section {COMPONENTS NETS} {
    if {[dict get $found $section] != [dict get $declared $section]} {
        error "flat_extract: [dict get $found $section] of [dict get $declared $section] $section read"
    }
}
puts "flat_extract: [dict get $found COMPONENTS] components and [dict get $found NETS] nets read"

# ---- Extraction -------------------------------------------------------------
# The rules and layer values of both levels' final stages. The extraction
# takes each via's resistance from the platform's values (17.2 ohm a V1
# cut), which a design read from DEF lacks until they are set again.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $rc_rules
write_spef [file rootname $merged_def].spef
write_verilog -remove_cells [concat $fill_masters $tap_master] [file rootname $merged_def].v
