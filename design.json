{
  "top": "kenora_ec",
  "files": [
    "rtl/kenora_tables_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/ec_lane.sv",
    "rtl/ec_history.sv",
    "rtl/ec_core.sv",
    "rtl/ce_writer.sv",
    "rtl/ce_reader.sv",
    "rtl/ce_window.sv",
    "rtl/ce_unit.sv",
    "rtl/tx_interp.sv",
    "rtl/cnv_link.sv",
    "rtl/ahb_regs.sv",
    "rtl/dsp_regs.sv",
    "rtl/kenora_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 9.435,
      "target_ns": 9.435
    },
    {
      "port": "cnv_clk",
      "period_ns": 28.306,
      "target_ns": 28.306
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cnv_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kenora_ec_tb",
    "files": [
      "model/kenora_ec_model_pkg.sv",
      "tb/kenora_ec_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/modulator.sv",
      "tb/converter_model.sv",
      "tb/kenora_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adsl",
      "+test=stops +seed=3",
      "+test=stops +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6",
      "+test=config",
      "+test=regs",
      "+test=lengths"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kenora_ec_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/kenora_ec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cnv_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}