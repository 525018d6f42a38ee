# -----------------------------------------------------------------------------
# drill_pibgorn_d2d.edits  Spare buffer ahead of one egress entry register
# -----------------------------------------------------------------------------
# The BUFx4 of lane 3's third group goes in front of bit 1 of slice 14's
# first egress entry, next to the group.

report u_egress.g_lane\[3\].g_slice\[14\].entry0_q\[1\]$_DFF_P_ D

net drill_entry0_bit1
disconnect spare_top_x14_y1_buf A
connect    spare_top_x14_y1_buf A u_egress.g_lane\[3\].g_slice\[14\].entry0_q\[1\]$_DFF_P_/D
disconnect u_egress.g_lane\[3\].g_slice\[14\].entry0_q\[1\]$_DFF_P_ D
connect    u_egress.g_lane\[3\].g_slice\[14\].entry0_q\[1\]$_DFF_P_ D drill_entry0_bit1
connect    spare_top_x14_y1_buf Y drill_entry0_bit1
