{
  "top": "ssu_port",
  "files": [
    "rtl/common/ssu_clock_gate.sv",
    "rtl/common/ssu_clock_mux.sv",
    "rtl/common/ssu_reset_sync.sv",
    "rtl/common/ssu_sync.sv",
    "rtl/common/ssu_sync_reset.sv",
    "rtl/port/ssu_async_fifo.sv",
    "rtl/port/ssu_port_egress.sv",
    "rtl/port/ssu_port_ingress.sv",
    "rtl/port/ssu_port_stack.sv",
    "rtl/port/ssu_port_tracker.sv",
    "rtl/port/ssu_stack_clock_mux.sv",
    "rtl/port/ssu_rate_mux.sv",
    "rtl/port/ssu_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_stk_full",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stk_red",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "clk_scan",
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
      "port": "rst_stk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mayfly_ssu_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/mem/ssu_hold_data_ram.sv",
      "rtl/mem/ssu_hold_header_ram.sv",
      "rtl/mem/ssu_remap_ram.sv",
      "rtl/top/ssu_dispatch.sv",
      "rtl/top/ssu_hold_buffer.sv",
      "rtl/top/ssu_hold_check.sv",
      "rtl/top/ssu_ingress.sv",
      "rtl/top/ssu_merge_stage.sv",
      "rtl/top/ssu_register_block.sv",
      "rtl/top/ssu_remap.sv",
      "rtl/top/ssu_response_merge.sv",
      "rtl/top/ssu_stack_map.sv",
      "rtl/top/ssu_walker.sv",
      "rtl/top/mayfly_ssu.sv",
      "macros/fakeram_256x64.sv",
      "macros/fakeram7_64x256.sv",
      "macros/fakeregfile_128x64.sv",
      "model/ssu_reference_pkg.sv",
      "tb/ssu_tb_pkg.sv",
      "tb/ssu_fabric_driver.sv",
      "tb/ssu_fabric_monitor.sv",
      "tb/ssu_register_driver.sv",
      "tb/ssu_stack_controller.sv",
      "tb/mayfly_ssu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=retire",
      "+test=reset_core",
      "+test=reset_stack",
      "+test=reset_reg",
      "+test=rate",
      "+test=hold_full",
      "+test=retire_core_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssu_reference_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/ssu_port/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
