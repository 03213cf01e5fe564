{
  "top": "obu_top",
  "files": [
    "build/base_netlist/source/rtl/luzon_pkg.sv",
    "build/base_netlist/source/rtl/sync_2ff.sv",
    "build/base_netlist/source/rtl/reset_sync.sv",
    "build/base_netlist/source/rtl/clock_mux.sv",
    "build/base_netlist/source/rtl/clock_gate.sv",
    "build/base_netlist/source/rtl/sram_256x128.sv",
    "build/base_netlist/source/rtl/lane_adapt.sv",
    "build/base_netlist/source/rtl/lane_coder.sv",
    "build/base_netlist/source/rtl/lane_carry.sv",
    "build/base_netlist/source/rtl/lane_packer.sv",
    "build/base_netlist/source/rtl/tile_lane.sv",
    "build/base_netlist/source/rtl/lane_pair.sv",
    "build/base_netlist/source/rtl/packer_resolver.sv",
    "build/base_netlist/source/rtl/packer_reader.sv",
    "build/base_netlist/source/rtl/packer_output.sv",
    "build/base_netlist/source/rtl/top_packer.sv",
    "build/base_netlist/source/rtl/top_reg_port.sv",
    "build/base_netlist/source/rtl/top_regfile.sv",
    "build/base_netlist/source/rtl/top_bist.sv",
    "build/base_netlist/source/rtl/top_shift_phase.sv",
    "build/base_netlist/source/rtl/obu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/base_netlist/source/tb/obu_tb_pkg.sv",
      "build/base_netlist/source/tb/obu_tb_clock.sv",
      "build/base_netlist/source/tb/obu_tb_ports.sv",
      "build/base_netlist/source/tb/obu_tb_regs.sv",
      "build/base_netlist/source/tb/obu_tb_links.sv",
      "build/base_netlist/source/tb/obu_tb_stream.sv",
      "build/base_netlist/source/tb/obu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
