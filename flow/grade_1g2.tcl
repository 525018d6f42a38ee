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
        hold_margin        16
        module_output_pins {rx_flit_valid tx_flit_ready scan_out[4] scan_out[5]}
    }
    pdn {
        core_m5_pitch  2.7
        macro_m5_pitch 1.8
    }
    top_backend {
        hold_margin 10
    }
    top_eco {
        eco_skew_launch 30
    }
    top_pdn {
        m5_pitch      2.7
        m7_core_pitch 5.4
        m8_pitch      8.0
    }
}
