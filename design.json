{
  "top": "body_demod",
  "files": [
    "rtl/lane_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_select.sv",
    "rtl/reset_sync.sv",
    "rtl/thru_pipe.sv",
    "rtl/apb_registers.sv",
    "rtl/cdc_apb_to_core.sv",
    "rtl/cdc_core_to_apb.sv",
    "rtl/sample_loader.sv",
    "rtl/carrier_unloader.sv",
    "rtl/si_decoder.sv",
    "rtl/sram_256x64.sv",
    "rtl/body_memory.sv",
    "rtl/pass_sequencer.sv",
    "rtl/operand_file.sv",
    "rtl/dft3_kernel.sv",
    "rtl/dft4_kernel.sv",
    "rtl/dft5_kernel.sv",
    "rtl/dft7_kernel.sv",
    "rtl/dft9_kernel.sv",
    "rtl/twiddle_mult.sv",
    "rtl/round_shift_sat.sv",
    "rtl/rounded_product.sv",
    "rtl/row_engine.sv",
    "rtl/column_engine.sv",
    "rtl/lane_array.sv",
    "rtl/body_core.sv",
    "rtl/body_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.91858,
      "target_ns": 0.91858
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "body_demod_tb",
    "files": [
      "tb/body_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=single",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=idle_reset",
      "+test=malformed",
      "+test=si_order",
      "+test=overflow",
      "+test=apb",
      "+test=thru"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "body_latency_slack_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Mixed Prime Factor FFT for Portable Digital Radio Mondiale Receiver"
    ]
  }
}
