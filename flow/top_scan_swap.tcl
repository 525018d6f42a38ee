# -----------------------------------------------------------------------------
# top_scan_swap.tcl  Top flops replaced by their scan twins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Scan enable net --------------------------------------------------------
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "top_scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ---- Swap -------------------------------------------------------------------
# The twin is made anew under the same name, on the old nets and in the old
# region group. The reset synchronizer's flops (DFFASRHQN) have no twin and
# stay out of the chains.
set swapped 0
set kept    [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![regexp {^([A-Z]+[A-Za-z]*x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
        continue
    }
    if {![dict exists $scan_map $base]} {
        if {[$master isSequential]} {
            dict incr kept [$master getName]
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_map $base]$suffix]
    if {$twin eq "NULL"} {
        error "top_scan_swap: no master [dict get $scan_map $base]$suffix"
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  [dict create]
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
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

puts "top_scan_swap: $swapped flops swapped to scan flops"
dict for {master count} $kept {
    puts "top_scan_swap: $count $master left as they are"
}

# Cells made in this step join the supply nets by the grid stage's rules
global_connect

save_stage 4_1_scan_swap
