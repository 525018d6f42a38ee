# -----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed DEF
# -----------------------------------------------------------------------------

# ---- Libraries --------------------------------------------------------------
set lef_dir $::env(NETLIST_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef

# A top reads the hardened module as one more cell.
if {[info exists ::env(NETLIST_BLOCK_LEFS)]} {
    foreach lef $::env(NETLIST_BLOCK_LEFS) {
        read_lef $lef
    }
}

# ---- Layout -----------------------------------------------------------------
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
