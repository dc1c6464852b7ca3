{
  "top": "frltx",
  "files": [
    "rtl/frltx_pkg.sv",
    "rtl/frltx.sv",
    "rtl/frltx_capture_pipe.sv",
    "rtl/frltx_clock_gate.sv",
    "rtl/frltx_clock_mux.sv",
    "rtl/frltx_csr_port.sv",
    "rtl/frltx_csr_regs.sv",
    "rtl/frltx_encoder_16b18b.sv",
    "rtl/frltx_fault_log.sv",
    "rtl/frltx_fault_rule.sv",
    "rtl/frltx_gearbox.sv",
    "rtl/frltx_lane.sv",
    "rtl/frltx_lane_assembler.sv",
    "rtl/frltx_phy_fifo.sv",
    "rtl/frltx_phy_start.sv",
    "rtl/frltx_reset_sync.sv",
    "rtl/frltx_resets.sv",
    "rtl/frltx_rs_encoder.sv",
    "rtl/frltx_rule_bank.sv",
    "rtl/frltx_scrambler.sv",
    "rtl/frltx_sequencer.sv",
    "rtl/frltx_sram_128x64.sv",
    "rtl/frltx_sram_256x32.sv",
    "rtl/frltx_sram_256x34.sv",
    "rtl/frltx_sram_256x64.sv",
    "rtl/frltx_sram_pattern.sv",
    "rtl/frltx_sync.sv",
    "rtl/frltx_table_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "dma_clk",
      "period_ns": 1.33334,
      "target_ns": 1.33334
    },
    {
      "port": "phy_clk",
      "period_ns": 3.33334,
      "target_ns": 3.33334
    },
    {
      "port": "bus_clk",
      "period_ns": 0.83334,
      "target_ns": 0.83334
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frltx_tb",
    "files": [
      "tb/frltx_tb_ref_pkg.sv",
      "tb/frltx_tb_board_pkg.sv",
      "tb/frltx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_scenario"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=decode",
      "+test=burst",
      "+test=log",
      "+test=loads",
      "+test=resets",
      "+test=reset_min",
      "+test=three_lanes",
      "+test=capture",
      "+test=registers",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frltx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frltx_func.sdc",
      "constraints/frltx_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_chars_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
