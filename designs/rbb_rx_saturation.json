{
  "top": "rbb_rx",
  "files": [
    "build/eco_saturation/src/rtl/rbb_accumulator.sv",
    "build/eco_saturation/src/rtl/rbb_accumulator_sets.sv",
    "build/eco_saturation/src/rtl/rbb_bank.sv",
    "build/eco_saturation/src/rtl/rbb_clock_gate.sv",
    "build/eco_saturation/src/rtl/rbb_dc_removal.sv",
    "build/eco_saturation/src/rtl/rbb_discriminator.sv",
    "build/eco_saturation/src/rtl/rbb_index_match.sv",
    "build/eco_saturation/src/rtl/rbb_ingress_fifo.sv",
    "build/eco_saturation/src/rtl/rbb_lane.sv",
    "build/eco_saturation/src/rtl/rbb_lanes.sv",
    "build/eco_saturation/src/rtl/rbb_power_estimate.sv",
    "build/eco_saturation/src/rtl/rbb_power_sum.sv",
    "build/eco_saturation/src/rtl/rbb_report_node.sv",
    "build/eco_saturation/src/rtl/rbb_rotator.sv",
    "build/eco_saturation/src/rtl/rbb_rx_control.sv",
    "build/eco_saturation/src/rtl/rbb_rx_ingress.sv",
    "build/eco_saturation/src/rtl/rbb_search.sv",
    "build/eco_saturation/src/rtl/rbb_serial_square.sv",
    "build/eco_saturation/src/rtl/rbb_sine_lookup.sv",
    "build/eco_saturation/src/rtl/rbb_stream_control.sv",
    "build/eco_saturation/src/rtl/rbb_sts_correlator.sv",
    "build/eco_saturation/src/rtl/rbb_sync_2ff.sv",
    "build/eco_saturation/src/rtl/rbb_tap_counter.sv",
    "build/eco_saturation/src/rtl/rbb_unpack.sv",
    "build/eco_saturation/src/rtl/rbb_window_register.sv",
    "build/eco_saturation/src/rtl/rbb_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8903,
      "target_ns": 0.8903
    },
    {
      "port": "adc_clk",
      "period_ns": 2.0032,
      "target_ns": 2.0032
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "core_ingress_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rbb_top_tb",
    "files": [
      "build/eco_saturation/src/rtl/rbb_cordic.sv",
      "build/eco_saturation/src/rtl/rbb_first_path.sv",
      "build/eco_saturation/src/rtl/rbb_top_add_pipe.sv",
      "build/eco_saturation/src/rtl/rbb_top_boundary.sv",
      "build/eco_saturation/src/rtl/rbb_top_chain.sv",
      "build/eco_saturation/src/rtl/rbb_top_chip_feed.sv",
      "build/eco_saturation/src/rtl/rbb_top_config.sv",
      "build/eco_saturation/src/rtl/rbb_top_engine.sv",
      "build/eco_saturation/src/rtl/rbb_top_result.sv",
      "build/eco_saturation/src/rtl/rbb_top_timebase.sv",
      "build/eco_saturation/src/rtl/rbb_window_ram.sv",
      "build/eco_saturation/src/rtl/rbb_top.sv",
      "build/eco_saturation/src/tb/rbb_top_tb.sv",
      "build/eco_saturation/src/tb/rbb_array_checks.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr01",
      "+test=dr02_phase",
      "+test=dr03_sts",
      "+test=dr03_outside",
      "+test=dr04_taps",
      "+test=dr10_adc_reset",
      "+test=dr10_core_reset",
      "+test=sof_early",
      "+test=sof_late",
      "+test=backpressure",
      "+test=malformed_cfg"
    ],
    "instance": "dut.u_rx0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_saturation/src/model/rx.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbb_rx/config.mk",
    "sdc": [
      "constraints/rbb_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "cir_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
