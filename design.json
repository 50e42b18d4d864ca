{
  "top": "silba_cci",
  "files": [
    "rtl/cci_sync.v",
    "rtl/cci_reset_sync.v",
    "rtl/cci_clock_gate.v",
    "rtl/cci_sram_512x32.v",
    "rtl/cci_async_fifo.v",
    "rtl/cci_packet_port.v",
    "rtl/cci_registers.v",
    "rtl/cci_carrier_nco.v",
    "rtl/cci_line_sequencer.v",
    "rtl/cci_downconverter.v",
    "rtl/cci_sync_slicer.v",
    "rtl/cci_timing_tracker.v",
    "rtl/cci_carrier_tracker.v",
    "rtl/cci_template_updater.v",
    "rtl/cci_template_store.v",
    "rtl/cci_interpolator.v",
    "rtl/cci_gain_lms.v",
    "rtl/cci_remodulator.v",
    "rtl/cci_sample_path.v",
    "rtl/cci_envelope.v",
    "rtl/cci_product_rows.v",
    "rtl/cci_carry_save_tree.v",
    "rtl/cci_lms_update.v",
    "rtl/silba_cci.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "msg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "adc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "msg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "silba_cci_tb",
    "files": [
      "tb/cci_tb_pkg.sv",
      "tb/silba_cci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=reset_adc",
      "+test=reset_msg",
      "+test=reset_sweep",
      "+test=overrange",
      "+test=lock_slip",
      "+test=carrier_offset",
      "+test=line_stretch",
      "+test=line_inc_zero",
      "+test=lms_back_to_back"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cci_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/silba_cci_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 3
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
