{
  "top": "silba_cci",
  "files": [
    "build/a1/rtl/cci_sync.v",
    "build/a1/rtl/cci_reset_sync.v",
    "build/a1/rtl/cci_clock_gate.v",
    "build/a1/rtl/cci_sram_512x32.v",
    "build/a1/rtl/cci_async_fifo.v",
    "build/a1/rtl/cci_packet_port.v",
    "build/a1/rtl/cci_registers.v",
    "build/a1/rtl/cci_carrier_nco.v",
    "build/a1/rtl/cci_line_sequencer.v",
    "build/a1/rtl/cci_downconverter.v",
    "build/a1/rtl/cci_sync_slicer.v",
    "build/a1/rtl/cci_timing_tracker.v",
    "build/a1/rtl/cci_carrier_tracker.v",
    "build/a1/rtl/cci_template_updater.v",
    "build/a1/rtl/cci_template_store.v",
    "build/a1/rtl/cci_interpolator.v",
    "build/a1/rtl/cci_gain_lms.v",
    "build/a1/rtl/cci_remodulator.v",
    "build/a1/rtl/cci_sample_path.v",
    "build/a1/rtl/cci_envelope.v",
    "build/a1/rtl/cci_product_rows.v",
    "build/a1/rtl/cci_carry_save_tree.v",
    "build/a1/rtl/cci_lms_update.v",
    "build/a1/rtl/silba_cci.v"
  ],
  "inc": [
    "build/a1/rtl"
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
      "+test=a1_workload +revision=A1",
      "+test=a1_overrange_output +revision=A1",
      "+test=a1_write_stop +revision=A1",
      "+test=a1_first_pass +revision=A1",
      "+test=workload +revision=A1",
      "+test=packets +revision=A1",
      "+test=reset_adc +revision=A1",
      "+test=reset_msg +revision=A1",
      "+test=reset_sweep +revision=A1",
      "+test=lock_slip +revision=A1",
      "+test=carrier_offset +revision=A1",
      "+test=line_stretch +revision=A1"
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
