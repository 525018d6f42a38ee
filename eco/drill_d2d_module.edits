# -----------------------------------------------------------------------------
# drill_d2d_module.edits  Spare buffer ahead of one aligned-word register
# -----------------------------------------------------------------------------
# The centre group's BUFx4 goes between the rotator's output gate and the
# register of bit 57 of lane stage 1, word 0, next to the group.

report u_rx_align.stage1\[0\].aligned_word\[57\]$_DFF_P_ D

net drill_aligned_word_57
disconnect spare_module_x2_y3_buf A
connect    spare_module_x2_y3_buf A u_rx_align.stage1\[0\].aligned_word\[57\]$_DFF_P_/D
disconnect u_rx_align.stage1\[0\].aligned_word\[57\]$_DFF_P_ D
connect    u_rx_align.stage1\[0\].aligned_word\[57\]$_DFF_P_ D drill_aligned_word_57
connect    spare_module_x2_y3_buf Y drill_aligned_word_57

# The same group's NAND2 and AOI22 inputs move from its tie-high net to its
# tie-low net, as a fix that takes a constant low does. The tie-high net is
# left with its tie cell alone, and the spares' outputs stay unconnected.
disconnect spare_module_x2_y3_nand2_0 A
connect    spare_module_x2_y3_nand2_0 A spare_module_x2_y3_low
disconnect spare_module_x2_y3_nand2_0 B
connect    spare_module_x2_y3_nand2_0 B spare_module_x2_y3_low
disconnect spare_module_x2_y3_nand2_1 A
connect    spare_module_x2_y3_nand2_1 A spare_module_x2_y3_low
disconnect spare_module_x2_y3_nand2_1 B
connect    spare_module_x2_y3_nand2_1 B spare_module_x2_y3_low
disconnect spare_module_x2_y3_aoi22 A1
connect    spare_module_x2_y3_aoi22 A1 spare_module_x2_y3_low
disconnect spare_module_x2_y3_aoi22 A2
connect    spare_module_x2_y3_aoi22 A2 spare_module_x2_y3_low
disconnect spare_module_x2_y3_aoi22 B1
connect    spare_module_x2_y3_aoi22 B1 spare_module_x2_y3_low
disconnect spare_module_x2_y3_aoi22 B2
connect    spare_module_x2_y3_aoi22 B2 spare_module_x2_y3_low
