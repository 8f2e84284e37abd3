{
  "top": "rob_top",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_mux.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_reset_ctrl.sv",
    "rtl/rob_cfg_copy.sv",
    "rtl/rob_snapshot.sv",
    "rtl/rob_ring_node.sv",
    "rtl/rob_desc_cross.sv",
    "rtl/rob_tracker.sv",
    "rtl/rob_slot_table.sv",
    "rtl/rob_depcheck.sv",
    "rtl/rob_release.sv",
    "rtl/rob_buffer_ram.sv",
    "rtl/rob_buffer.sv",
    "rtl/rob_link_mem.sv",
    "rtl/rob_output_stage.sv",
    "rtl/rob_counters.sv",
    "rtl/rob_core.sv",
    "rtl/rob_fifo_ram.sv",
    "rtl/rob_rsp_fifo.sv",
    "rtl/rob_out_queue.sv",
    "rtl/rob_top.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "nclk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "rclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "nrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "tb/rob_ref.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=chains +seed=1",
      "+test=collide +seed=1",
      "+test=exhaust +seed=1",
      "+test=backpressure +seed=1",
      "+test=resets_noc +seed=1",
      "+test=resets_link +seed=1",
      "+test=ring +seed=1",
      "+test=starvation +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=edges +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/rob_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rsp_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
