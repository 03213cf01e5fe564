{
  "top": "obu_top",
  "files": [
    "rtl/luzon_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/lane_adapt.sv",
    "rtl/lane_coder.sv",
    "rtl/lane_carry.sv",
    "rtl/lane_packer.sv",
    "rtl/tile_lane.sv",
    "rtl/lane_pair.sv",
    "rtl/packer_resolver.sv",
    "rtl/packer_reader.sv",
    "rtl/packer_output.sv",
    "rtl/top_packer.sv",
    "rtl/top_reg_port.sv",
    "rtl/top_regfile.sv",
    "rtl/top_bist.sv",
    "rtl/top_shift_phase.sv",
    "rtl/obu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "obu_tb",
    "files": [
      "tb/obu_tb_pkg.sv",
      "tb/obu_tb_clock.sv",
      "tb/obu_tb_ports.sv",
      "tb/obu_tb_regs.sv",
      "tb/obu_tb_links.sv",
      "tb/obu_tb_stream.sv",
      "tb/obu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=smoke",
      "+test=contexts",
      "+test=carries",
      "+test=limits",
      "+test=tiles",
      "+test=early_close",
      "+test=stalls",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=bist",
      "+test=shift",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/luzon_model.py",
  "macros": [
    "fakeram_256x128",
    "lane_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/obu_top/config.mk",
    "sdc": [
      "constraints/obu_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}