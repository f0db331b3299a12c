{
  "top": "wde",
  "files": [
    "rtl/wde.sv",
    "rtl/wde_act_buffer.sv",
    "rtl/wde_act_ram.sv",
    "rtl/wde_aligner.sv",
    "rtl/wde_apb_regs.sv",
    "rtl/wde_clock_gate.sv",
    "rtl/wde_lane.sv",
    "rtl/wde_pass_ctrl.sv",
    "rtl/wde_reset_sync.sv",
    "rtl/wde_result_fifo.sv",
    "rtl/wde_ring.sv",
    "rtl/wde_ring_ram.sv",
    "rtl/wde_scale_acc.sv",
    "rtl/wde_sequencer.sv",
    "rtl/wde_slice_mac.sv",
    "rtl/wde_stall_copy.sv",
    "rtl/wde_status_link.sv",
    "rtl/wde_stream_count.sv",
    "rtl/wde_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wde_tb",
    "files": [
      "model/wde_model.sv",
      "tb/wde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=widths +seed=2",
      "+test=widths +seed=12",
      "+test=backpressure +seed=3",
      "+test=backpressure +seed=13",
      "+test=decode +seed=4",
      "+test=config +seed=5",
      "+test=stop +seed=8",
      "+test=stop +seed=18",
      "+test=resets +seed=6",
      "+test=resets +seed=16",
      "+test=apb +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wde_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wde_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 576
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
