{
  "top": "csched_slice",
  "files": [
    "rtl/csched_slice.v",
    "rtl/csched_slice_former.v",
    "rtl/csched_slice_free.v",
    "rtl/csched_slice_list_fifo.v",
    "rtl/csched_slice_pop.v",
    "rtl/csched_slice_push.v",
    "rtl/csched_slice_table.v",
    "rtl/csched_slice_walker.v",
    "rtl/csched_sram_state.v",
    "rtl/csched_sram_link.v",
    "rtl/csched_march.v",
    "rtl/csched_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csched_tb",
    "files": [
      "rtl/csched.v",
      "rtl/csched_ahb_slave.v",
      "rtl/csched_control.v",
      "rtl/csched_launch_reader.v",
      "rtl/csched_launch_stage.v",
      "rtl/csched_launch_writer.v",
      "rtl/csched_mbist_ctrl.v",
      "rtl/csched_regs.v",
      "rtl/csched_sram_desc.v",
      "rtl/csched_sram_lq.v",
      "rtl/csched_suspend_port.v",
      "rtl/csched_sync.v",
      "rtl/csched_tap.v",
      "rtl/csched_xbar_tap.v",
      "tb/csched_model.sv",
      "tb/csched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=all_ids",
      "+test=skew",
      "+test=backpressure",
      "+test=age_flush",
      "+test=storage_full",
      "+test=descriptors",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=reset_random"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/csched_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csched_slice/config.mk",
    "sdc": [
      "constraints/csched_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
