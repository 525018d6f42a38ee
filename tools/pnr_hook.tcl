# -----------------------------------------------------------------------------
# pnr_hook.tcl  Layout tool settings sourced by the back-end stages
# -----------------------------------------------------------------------------

# The layout tool buffers wires over hardened blocks against crosstalk, which
# no limit asks for: at the top it added 4,039 buffers and 17 slew misses.
set_signoff_parts -noise_cures 0
