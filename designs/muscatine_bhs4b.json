{
  "top": "muscatine_bhs",
  "files": [
    "rtl/bhs_pkg.sv",
    "rtl/bhs_clock_mux.sv",
    "rtl/bhs_clock_gate.sv",
    "rtl/bhs_reset_sync.sv",
    "rtl/bhs_sync.sv",
    "rtl/bhs_sram_256x32.sv",
    "rtl/bhs_sram_512x32.sv",
    "rtl/bhs_full_adder.sv",
    "rtl/bhs_half_adder.sv",
    "rtl/bhs_dadda_tree.sv",
    "rtl/bhs_baugh_wooley_multiplier.sv",
    "rtl/bhs_sine_table.sv",
    "rtl/bhs_complex_mixer.sv",
    "rtl/bhs_requantizer.sv",
    "rtl/bhs_chirp_nco.sv",
    "rtl/bhs_lane.sv",
    "rtl/bhs_context_bank.sv",
    "rtl/bhs_context_engine.sv",
    "rtl/bhs_symbol_writer.sv",
    "rtl/bhs_output_arbiter.sv",
    "rtl/bhs_beam_fifo.sv",
    "rtl/bhs_sample_switch.sv",
    "rtl/bhs_hop_scheduler.sv",
    "rtl/bhs_ahb_slave.sv",
    "rtl/bhs_ahb_bridge.sv",
    "rtl/bhs_control_registers.sv",
    "rtl/muscatine_bhs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_chan",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_chan_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "muscatine_bhs_tb",
    "files": [
      "model/bhs_model_pkg.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/muscatine_bhs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=hops",
      "+test=cuts",
      "+test=ahb",
      "+test=contexts",
      "+test=stream",
      "+test=packets",
      "+test=requantizer",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_random +verilator+rand+reset+2 +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bhs_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/muscatine_bhs4b/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 66
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Arithmetic, section 6.1"
    ]
  },
  "defines": [
    "BHS_LANES=4"
  ]
}