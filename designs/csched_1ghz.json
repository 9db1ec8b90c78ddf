{
  "top": "csched",
  "files": [
    "build/v20/src/rtl/csched.v",
    "build/v20/src/rtl/csched_ahb_slave.v",
    "build/v20/src/rtl/csched_clock_gate.v",
    "build/v20/src/rtl/csched_control.v",
    "build/v20/src/rtl/csched_launch_reader.v",
    "build/v20/src/rtl/csched_launch_stage.v",
    "build/v20/src/rtl/csched_launch_writer.v",
    "build/v20/src/rtl/csched_march.v",
    "build/v20/src/rtl/csched_mbist_ctrl.v",
    "build/v20/src/rtl/csched_regs.v",
    "build/v20/src/rtl/csched_slice.v",
    "build/v20/src/rtl/csched_slice_former.v",
    "build/v20/src/rtl/csched_slice_free.v",
    "build/v20/src/rtl/csched_slice_list_fifo.v",
    "build/v20/src/rtl/csched_slice_pop.v",
    "build/v20/src/rtl/csched_slice_push.v",
    "build/v20/src/rtl/csched_slice_table.v",
    "build/v20/src/rtl/csched_slice_walker.v",
    "build/v20/src/rtl/csched_sram_desc.v",
    "build/v20/src/rtl/csched_sram_link.v",
    "build/v20/src/rtl/csched_sram_lq.v",
    "build/v20/src/rtl/csched_sram_state.v",
    "build/v20/src/rtl/csched_suspend_port.v",
    "build/v20/src/rtl/csched_sync.v",
    "build/v20/src/rtl/csched_tap.v",
    "build/v20/src/rtl/csched_xbar_tap.v",
    "build/v20/src/rtl/csched_xbar_arbiter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csched_tb",
    "files": [
      "build/v20/src/tb/csched_model.sv",
      "build/v20/src/tb/csched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.997",
      "+test=all_ids +period_ns=0.997",
      "+test=skew +period_ns=0.997",
      "+test=backpressure +then=age_limit_raise +period_ns=0.997",
      "+test=age_flush +then=age_order +period_ns=0.997",
      "+test=storage_full +period_ns=0.997",
      "+test=descriptors +period_ns=0.997",
      "+test=mbist +mbist_fault=u_state1:233:77:0,u_slice0.u_link0:90:28:1:170,u_slice0.u_link0:140:30:1,u_link1:200:26:0:100,u_link1:150:27:0:40,u_link1:253:28:0:250,u_desc:100:63:1,u_lq_g3_2:33:40:0:5 +then=mbist_status_done +period_ns=0.997",
      "+test=reset_core +then=mbist_refuse_end +period_ns=0.997",
      "+test=reset_ahb +then=scan_hold +macro_idle=9000:11200 +period_ns=0.997",
      "+test=reset_tap +period_ns=0.997",
      "+test=reset_random +period_ns=0.997"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/csched_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "csched_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csched_1ghz/config.mk",
    "sdc": [
      "constraints/csched.sdc"
    ]
  },
  "goal": {
    "figure": "bench_launch_lanes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
