{
  "top": "muscatine_bhs",
  "files": [
    "build/muscatine_bhs4_eco1/source/rtl/bhs_pkg.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_clock_mux.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_clock_gate.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_reset_sync.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_sync.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_sram_256x32.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_sram_512x32.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_full_adder.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_half_adder.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_dadda_tree.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_baugh_wooley_multiplier.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_sine_table.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_complex_mixer.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_requantizer.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_chirp_nco.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_lane.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_context_bank.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_context_engine.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_symbol_writer.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_output_arbiter.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_beam_fifo.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_sample_switch.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_hop_scheduler.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_ahb_slave.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_ahb_bridge.sv",
    "build/muscatine_bhs4_eco1/source/rtl/bhs_control_registers.sv",
    "build/muscatine_bhs4_eco1/source/rtl/muscatine_bhs.sv"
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
      "build/muscatine_bhs4_eco1/source/tb/muscatine_bhs_tb.sv"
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
    "config": "flow/muscatine_bhs4_eco1/setup.tcl",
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
