{
  "top": "lemhi_dpd",
  "files": [
    "rtl/lemhi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/table_index.sv",
    "rtl/gain_tables.sv",
    "rtl/complex_mult.sv",
    "rtl/branch_combiner.sv",
    "rtl/dac_fifo.sv",
    "rtl/dpd_branch.sv",
    "rtl/actuator_capture.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/capture_ctrl.sv",
    "rtl/capture_orx.sv",
    "rtl/capture_read.sv",
    "rtl/clock_regions.sv",
    "rtl/conj_mult.sv",
    "rtl/estimator.sv",
    "rtl/estimator_ctrl.sv",
    "rtl/lemhi_dpd.sv",
    "rtl/lemhi_observe.sv",
    "rtl/lemhi_regs.sv",
    "rtl/sample_ingress.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/table_loader.sv",
    "rtl/xbar_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_axi",
      "period_ns": 1.7776,
      "target_ns": 1.7776
    },
    {
      "port": "clk_dac0",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "clk_dac1",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "clk_dac2",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "clk_dac3",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "clk_orx",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_orx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dac0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dac1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dac2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dac3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lemhi_tb",
    "files": [
      "model/lemhi_model_pkg.sv",
      "tb/lemhi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=datapath+xbar_stop",
      "+test=loads",
      "+test=capture+capture_stop",
      "+test=estimator",
      "+test=fifo",
      "+test=resets_core+axi_core_reset",
      "+test=resets_other",
      "+test=strobes+enable_strobe",
      "+test=host",
      "+test=realign",
      "+test=dac_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lemhi_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "dpd_branch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lemhi_dpd/config.mk",
    "sdc": [
      "constraints/lemhi_dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
