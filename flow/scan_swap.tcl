# -----------------------------------------------------------------------------
# scan_swap.tcl  Functional flops replaced by their scan twins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Scan enable net --------------------------------------------------------
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ---- Swap -------------------------------------------------------------------
# The twin has extra SI and SE pins, so the instance is made anew under the
# same name with D, CLK and QN on their old nets. Reset synchronizer flops
# (DFFASRHQN) have no twin and stay out of the chains.
set swapped 0
set kept    [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+[A-Za-z]*x\d+)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} {
        continue
    }
    if {![dict exists $scan_map $base]} {
        if {[[$inst getMaster] isSequential]} {
            dict incr kept $master_name
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_map $base]$suffix]
    if {$twin eq "NULL"} {
        error "scan_swap: no master [dict get $scan_map $base]$suffix"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# ---- Supplies of the new instances ------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

puts "scan_swap: $swapped flops swapped to scan flops"
dict for {master count} $kept {
    puts "scan_swap: $count $master left as they are"
}

save_stage 4_scan_swap
