# scheduled clk_core latency offsets, in ns against the mean arrival of the clk_core flops without an offset at
# ss_100C_1v60; the clock tree step hangs each group of sinks on a tree net that gives this arrival
#
# both offsets of the restore path are held at zero: at the first placement the restore path (macro port 1 read
# data after the falling edge, bank mux, crossbar, lane mux, shadow register) had 2.00 ns of setup slack at the
# slow corner with ideal clocks, after the 0.36 ns uncertainty and the derates; the skew schedule document gives
# its slack in the released layout
# an early macro clock would take the same time from the address and write paths into the macros, and a late
# shadow clock would move hold into the grant and select paths at the fast corner, so neither is applied without
# a setup miss to cure

set skew_schedule {
    u_context_engine.g_bank*.u_macro {
        offset 0.0
        plan "early, up to -0.8"
        reason "context-bank macros, both ports; the restore path meets setup without an offset"
    }
    g_lane*.u_lane.shadow_data_q* {
        offset 0.0
        plan "late, up to +0.6"
        reason "lane shadow registers; the restore path meets setup without an offset"
    }
}

# lane-buffer macros are held at the mean arrival too, since the tree builder can clock macro pins well ahead of
# the flops
set balanced_sinks {
    g_lane*.u_buffer.u_macro
}
