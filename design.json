{
  "top": "cbu",
  "files": [
    "rtl/cbu_sram.sv",
    "rtl/cbu_clock_gate.sv",
    "rtl/cbu_clock_mux.sv",
    "rtl/cbu_gated_clock_mux.sv",
    "rtl/cbu_sync.sv",
    "rtl/cbu_reset_sync.sv",
    "rtl/cbu_occ.sv",
    "rtl/cbu_reg_target.sv",
    "rtl/cbu_apb_bridge.sv",
    "rtl/cbu_adc_front.sv",
    "rtl/cbu_adc_regs.sv",
    "rtl/cbu_flag_cdc.sv",
    "rtl/cbu_vmem.sv",
    "rtl/cbu_loader.sv",
    "rtl/cbu_stream_buffer.sv",
    "rtl/cbu_prefetch.sv",
    "rtl/cbu_seq_ctrl.sv",
    "rtl/cbu_vout.sv",
    "rtl/cbu_pin_match.sv",
    "rtl/cbu_cond_tree.sv",
    "rtl/cbu_events.sv",
    "rtl/cbu_seq_regs.sv",
    "rtl/cbu_sequencer.sv",
    "rtl/cbu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "seq_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "seq_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cbu_tb",
    "files": [
      "tb/cbu_model.sv",
      "tb/cbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=registers",
      "+test=access_resets",
      "+test=loader",
      "+test=flags",
      "+test=branches",
      "+test=capture",
      "+test=apb_capture",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cbu_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/cbu.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}