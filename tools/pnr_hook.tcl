# -----------------------------------------------------------------------------
# pnr_hook.tcl  Layout tool settings sourced by the back-end stages
# -----------------------------------------------------------------------------

# The layout tool buffers wires over hardened blocks against crosstalk, which
# no limit asks for: at the top it added 4,039 buffers and 17 slew misses.
set_signoff_parts -noise_cures 0

# Hold repair pads ends that meet its margin narrowly unless told to repair
# only those that miss it. On release 1.4's global routes it made 3,806
# delay cells of 355 ends under the margin; missed ends alone took 383.
set ::hold_repair_options {-hold_missed_only}
