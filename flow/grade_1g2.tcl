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
    top_settings {
        lane_members {
            {u_lane%K%.*}
            {u_egress.g_lane\[%K%\].*}
            {u_egress.accept_q\[%K%\]*}
        }
    }
    top_backend {
        hold_margin         10
        top_ingress_advance 24.0
        top_lead_tolerance  6.0
    }
    top_eco {
        eco_skew_launch     25
        eco_skew_port_bound 37
        eco_fast_input_cell BUFx2_ASAP7_75t_R
        eco_leaf_lag        6
        eco_launch_signoff  1
    }
    top_pdn {
        m7_core_pitch 5.4
    }
}
