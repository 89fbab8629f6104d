# Extraction and figures of the ECO sessions

# The same rules and via resistance as the finish stage, whose figures match the sign-off's.
proc extract {spef} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

proc timing_line {label} {
    format "%s setup_wns_ss_ps %.1f setup_tns_ss_ps %.1f hold_wns_ff_ps %.1f hold_wns_ss_ps %.1f" $label \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]
}

# Electrical misses of func, counted over both corners with the kit's Liberty limits
# The kit sets no fanout limit, and the timer's fanout count crashed on it.
proc electrical_line {label} {
    format "%s slew_violations %d cap_violations %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
