# -----------------------------------------------------------------------------
# spare_cells.tcl  Spare cell groups for later metal-only fixes
# -----------------------------------------------------------------------------

# ---- Group content ----------------------------------------------------------
# Role, cell, tie net of its inputs and its input pins. The first six share
# one row and the other six the row above it.
set spare_roles {
    nand2_0 NAND2x1_ASAP7_75t_R  high {A B}
    nand2_1 NAND2x1_ASAP7_75t_R  high {A B}
    nor2_0  NOR2x1_ASAP7_75t_R   low  {A B}
    nor2_1  NOR2x1_ASAP7_75t_R   low  {A B}
    aoi22   AOI22x1_ASAP7_75t_R  high {A1 A2 B1 B2}
    oai22   OAI22x1_ASAP7_75t_R  low  {A1 A2 B1 B2}
    dff     SDFHx1_ASAP7_75t_R   low  {CLK D SE SI}
    inv_0   INVx2_ASAP7_75t_R    low  {A}
    inv_1   INVx2_ASAP7_75t_R    low  {A}
    buf     BUFx4_ASAP7_75t_R    low  {A}
    tiehi   TIEHIx1_ASAP7_75t_R  {}   {}
    tielo   TIELOx1_ASAP7_75t_R  {}   {}
}
set spare_row_split 6

# ---- One group --------------------------------------------------------------
# The group is centred on (x, y) in um and left to the legalizer. Every gate
# and its tie nets are dont_touch, so that no repair resizes, buffers or
# removes them. The flip-flop is left free, because the tree builder stops on
# a dont_touch flip-flop; its clock pin is tied low, so no tree reaches it.
proc make_spare_group {prefix x y {group_name ""}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set core  [$block getCoreArea]
    set row_dbu [$::spare_site getHeight]

    set region_group "NULL"
    if {$group_name ne ""} {
        set region_group [$block findGroup $group_name]
        if {$region_group eq "NULL"} {
            error "make_spare_group: no region group $group_name"
        }
    }

    set high [odb::dbNet_create $block ${prefix}_high]
    set low  [odb::dbNet_create $block ${prefix}_low]
    foreach net [list $high $low] {
        $net setSigType SIGNAL
    }

    set count 0
    set kept {}
    foreach row {0 1} footprint [spare_footprint $x $y] {
        lassign $footprint row_y left right
        set members [lindex [spare_rows] $row]
        set orient [expr {(($row_y - [$core yMin]) / $row_dbu) % 2 == 0 ? "R0" : "MX"}]
        foreach member $members {
            lassign $member role cell tie pins
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setOrient $orient
            $inst setLocation $left $row_y
            $inst setPlacementStatus PLACED
            if {$region_group ne "NULL"} {
                $region_group addInst $inst
            }
            foreach pin $pins {
                [$inst findITerm $pin] connect [expr {$tie eq "high" ? $high : $low}]
            }
            if {$role eq "tiehi"} {
                [$inst findITerm H] connect $high
            } elseif {$role eq "tielo"} {
                [$inst findITerm L] connect $low
            }
            incr left [$master getWidth]
            incr count
            if {$role ne "dff"} {
                lappend kept $inst
            }
        }
    }

    # dont_touch stops further connections, so it comes last
    foreach object [concat $kept [list $high $low]] {
        $object setDoNotTouch 1
    }
    return $count
}

# ---- Footprint --------------------------------------------------------------
# The group's members split into its two rows
proc spare_rows {} {
    set rows [list {} {}]
    set index 0
    foreach {role cell tie pins} $::spare_roles {
        set row [expr {$index < $::spare_row_split ? 0 : 1}]
        lset rows $row [concat [lindex $rows $row] [list [list $role $cell $tie $pins]]]
        incr index
    }
    return $rows
}

# Row y, left and right edge (database units) of each of the two rows of a
# group centred on (x, y) in um
proc spare_footprint {x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set site_dbu [$::spare_site getWidth]
    set row_dbu  [$::spare_site getHeight]
    set row_a [expr {[$core yMin] + int(round(($y * $dbu - [$core yMin]) / double($row_dbu) - 1.0)) * $row_dbu}]
    set footprint {}
    foreach row {0 1} members [spare_rows] {
        set width 0
        foreach member $members {
            set master [[ord::get_db] findMaster [lindex $member 1]]
            if {$master eq "NULL"} {
                error "spare_footprint: no cell [lindex $member 1]"
            }
            incr width [$master getWidth]
        }
        set left [expr {int(round(($x * $dbu - $width / 2.0) / $site_dbu)) * $site_dbu}]
        lappend footprint [list [expr {$row_a + $row * $row_dbu}] $left [expr {$left + $width}]]
    }
    return $footprint
}

# Centres (um) of count groups spread evenly along a line from low to high,
# with at most pitch between them
proc spare_line {low high pitch} {
    set count [expr {int(ceil(($high - $low) / $pitch))}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
    }
    return $points
}

# ---- Free points -------------------------------------------------------------
# A grid point on a macro or its halo moves to the nearest free height above
# or below it, with room for the group. Blocked spans that touch at the
# point's x are merged first, so that a column of macros counts as one.
proc spare_free_y {x y blocked clearance} {
    set spans {}
    foreach box $blocked {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high} {
            lappend spans [list $y_low $y_high]
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    foreach span $merged {
        lassign $span low high
        if {$y >= $low && $y <= $high} {
            set below [expr {$low - $clearance}]
            set above [expr {$high + $clearance}]
            return [expr {$y - $below <= $above - $y ? $below : $above}]
        }
    }
    return $y
}

set spare_site [[lindex [[ord::get_db_block] getRows] 0] getSite]
