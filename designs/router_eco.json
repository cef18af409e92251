{
  "top": "router",
  "files": [
    "build/eco/src/rtl/router_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/flit_fifo.sv",
    "build/eco/src/rtl/rr_arbiter.sv",
    "build/eco/src/rtl/lfsr.sv",
    "build/eco/src/rtl/destination_table.sv",
    "build/eco/src/rtl/route_head.sv",
    "build/eco/src/rtl/input_unit.sv",
    "build/eco/src/rtl/row_lane.sv",
    "build/eco/src/rtl/row_buffer.sv",
    "build/eco/src/rtl/subswitch.sv",
    "build/eco/src/rtl/output_lane.sv",
    "build/eco/src/rtl/output_unit.sv",
    "build/eco/src/rtl/router_tile.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/spine_register.sv",
    "build/eco/src/rtl/congestion_fold.sv",
    "build/eco/src/rtl/flit_counter.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/ring_stop.sv",
    "build/eco/src/rtl/router.sv"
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
      "build/eco/src/tb/router_ref_pkg.sv",
      "build/eco/src/tb/router_tb.sv"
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
  "model": "build/eco/src/tb/router_ref_pkg.sv",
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
