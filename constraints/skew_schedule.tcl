# scheduled clk_core latency offsets of the four-lane derivative, in ns against the mean arrival of the clk_core
# flops without an offset at ss_100C_1v60; the clock step hangs each group of sinks on a tree net that gives this
# arrival
#
# an offset is applied only where a half-cycle path keeps less than 0.3 ns of setup slack at ss with ideal clocks
# at placement; the restore path (macro port 1 read data after the falling edge, bank mux, crossbar, lane mux,
# shadow register) kept 1.98 ns and the lane-buffer read 2.81 ns at the first placement, so both offsets stay at
# zero and the skew schedule document gives the restore path's slack in the routed layout

set skew_schedule {
    u_context_engine.g_bank*.u_macro {
        offset 0.0
        plan "early, up to -0.8"
        reason "context-bank macros, both ports; the restore path keeps 1.98 ns at placement without an offset"
    }
    g_lane*.u_lane.shadow_data_q* {
        offset 0.0
        plan "late, up to +0.6, within the 4.0 ns insertion limit"
        reason "lane shadow registers; the restore path keeps 1.98 ns at placement without an offset"
    }
}

# lane-buffer macros are held at the mean arrival too, since the tree builder can clock macro pins well ahead of
# the flops
set balanced_sinks {
    g_lane*.u_buffer.u_macro
}
