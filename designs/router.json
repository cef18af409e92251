{
  "top": "router",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/flit_fifo.sv",
    "rtl/rr_arbiter.sv",
    "rtl/lfsr.sv",
    "rtl/destination_table.sv",
    "rtl/route_head.sv",
    "rtl/input_unit.sv",
    "rtl/row_lane.sv",
    "rtl/row_buffer.sv",
    "rtl/subswitch.sv",
    "rtl/output_lane.sv",
    "rtl/output_unit.sv",
    "rtl/router_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/synchronizer.sv",
    "rtl/spine_register.sv",
    "rtl/congestion_fold.sv",
    "rtl/flit_counter.sv",
    "rtl/register_file.sv",
    "rtl/ring_stop.sv",
    "rtl/router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.676,
      "target_ns": 0.676
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "router_tb",
    "files": [
      "tb/router_ref_pkg.sv",
      "tb/router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=ring_handshake",
      "+test=link_drop",
      "+test=tables",
      "+test=ring",
      "+test=par",
      "+test=contention",
      "+test=link_up"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/router_ref_pkg.sv",
  "macros": [
    "router_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/router/setup.tcl",
    "sdc": [
      "constraints/router.func.sdc",
      "constraints/router.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
