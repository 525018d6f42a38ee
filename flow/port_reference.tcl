# -----------------------------------------------------------------------------
# port_reference.tcl  Port delays from the reference as sign-off reads it
# -----------------------------------------------------------------------------
# Sign-off counts a port delay from its reference register's clock arrival,
# the late one for a -max delay and the early one for a -min delay, and
# gives no credit for the clock path that the register shares with the
# other end of the path. The layout tool takes the early arrival for an
# output's -max delay and credits the shared path, which read the fabric
# outputs' setup at SS 66 ps worse than sign-off, and the fabric inputs'
# hold at FF 2.4 ps better (record top_hold_causes). In a session of one
# corner the reference's arrival is therefore folded into each port delay,
# which then counts from the clock's ideal edge.
#
# Sourced before the SDC. reference_words takes the place of the helper's
# at_mean_arrival words for a clock whose reference is a register.

namespace eval port_reference {
    variable arrivals [dict create]
}

proc port_reference::reference_words {clock pin} {
    variable arrivals
    with_output_to_variable text [list report_arrival $pin]
    if {![regexp "\\($clock \\^\\) r\\s+(\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "port_reference: no $clock arrival at [get_full_name $pin]"
    }
    dict set arrivals $clock [list $early $late]
    puts "port_reference: $clock from [get_full_name $pin], early $early ps, late $late ps"
    return [list -clock $clock -port_reference]
}

proc port_reference::apply {command words} {
    variable arrivals
    set mark [lsearch -exact $words -port_reference]
    if {$mark < 0} {
        return [::port_reference::base_$command {*}$words]
    }
    set words [lreplace $words $mark $mark]
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set late_side [expr {[lsearch -exact $words -max] >= 0}]
    if {$late_side == ([lsearch -exact $words -min] >= 0)} {
        error "port_reference: $command needs one of -min and -max: $words"
    }
    lassign [dict get $arrivals $clock] early late
    set arrival [expr {$late_side ? $late : $early}]
    set index -1
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {[string is double -strict $word] && ($i == 0 || [lindex $words [expr {$i - 1}]] ni {-clock -reference_pin})} {
            set index $i
            break
        }
    }
    if {$index < 0} {
        error "port_reference: no delay in $command $words"
    }
    set delay [lindex $words $index]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    return [::port_reference::base_$command {*}[lreplace $words $index $index $delay]]
}

foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_reference::base_$command
    proc ::$command {args} "port_reference::apply $command \$args"
}
