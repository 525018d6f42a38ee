# -----------------------------------------------------------------------------
# undriven_net.edits  A fix that leaves a new net without a driver
# -----------------------------------------------------------------------------
net undriven_input
disconnect spare_module_x2_y3_inv_0 A
connect    spare_module_x2_y3_inv_0 A undriven_input
