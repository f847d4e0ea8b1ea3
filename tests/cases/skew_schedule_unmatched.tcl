# expect: ^skew_schedule_table: slow: group u_context_engine.g_bank\*.u_sram matches no sink of clk_core
# the context-bank macros named as they would be behind a wrapper that the layout does not have
set skew_schedule {
    u_context_engine.g_bank*.u_sram {
        offset 0.0
        plan "early, up to -0.8"
        reason "context-bank macros, both ports"
    }
    g_lane*.u_lane.shadow_data_q* {
        offset 0.0
        plan "late, up to +0.6"
        reason "lane shadow registers"
    }
}

set balanced_sinks {
    g_lane*.u_buffer.u_macro
}
