{
  "top": "mayfly_ssu",
  "files": [
    "rtl/common/ssu_clock_gate.sv",
    "rtl/common/ssu_clock_mux.sv",
    "rtl/common/ssu_reset_sync.sv",
    "rtl/common/ssu_sync.sv",
    "rtl/common/ssu_sync_reset.sv",
    "rtl/mem/ssu_hold_data_ram.sv",
    "rtl/mem/ssu_hold_header_ram.sv",
    "rtl/mem/ssu_remap_ram.sv",
    "rtl/port/ssu_async_fifo.sv",
    "rtl/port/ssu_port_egress.sv",
    "rtl/port/ssu_port_ingress.sv",
    "rtl/port/ssu_port_stack.sv",
    "rtl/port/ssu_port_tracker.sv",
    "rtl/port/ssu_stack_clock_mux.sv",
    "rtl/port/ssu_rate_mux.sv",
    "rtl/port/ssu_port.sv",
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
    "rtl/top/mayfly_ssu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_stk_full_0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stk_full_1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stk_full_2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stk_full_3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stk_full_4",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stk_full_5",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stk_full_6",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stk_full_7",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stk_red_0",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "clk_stk_red_1",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "clk_stk_red_2",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "clk_stk_red_3",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "clk_stk_red_4",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "clk_stk_red_5",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "clk_stk_red_6",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "clk_stk_red_7",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_stk_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_stk_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_stk_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_stk_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_stk_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_stk_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_stk_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_stk_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mayfly_ssu_tb",
    "files": [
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
      "+test=rate,rate_reselect,rate_core_reset,rate_stack_reset",
      "+test=hold_full",
      "+test=retire_core_reset",
      "+test=registers,command_hold",
      "+test=refusal",
      "+test=random +seed=1",
      "+test=capture,test_mode_resets,capture_pulses"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssu_reference_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "macros/fakeram7_64x256.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.sv"
    },
    {
      "name": "ssu_port",
      "model": "rtl/port/ssu_port.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/mayfly_ssu/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
