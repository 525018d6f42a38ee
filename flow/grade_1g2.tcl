# -----------------------------------------------------------------------------
# grade_1g2.tcl  Layout settings of the 1.2 GHz grade
# -----------------------------------------------------------------------------
# Values that differ from the 1.0 GHz settings, by the part of the settings
# that they change.

set grade_settings {
    settings {
        scan_out_buffer BUFx6f_ASAP7_75t_R
        scan_out_resize 1
    }
    backend {
        hold_margin 16
    }
    pdn {
        core_m5_pitch  2.7
        macro_m5_pitch 1.8
    }
    top_backend {
        top_module_outputs {scan_out*}
    }
    top_eco {
        eco_skew_launch     30
        eco_skew_passes     2
        eco_fast_input_cell BUFx2_ASAP7_75t_R
    }
    top_pdn {
        m5_pitch      2.7
        m7_core_pitch 5.4
        m8_pitch      8.0
    }
}
