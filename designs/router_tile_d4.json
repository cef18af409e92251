{
  "top": "router_tile",
  "files": [
    "build/d4/src/rtl/router_pkg.sv",
    "build/d4/src/rtl/clock_gate.sv",
    "build/d4/src/rtl/flit_fifo.sv",
    "build/d4/src/rtl/rr_arbiter.sv",
    "build/d4/src/rtl/lfsr.sv",
    "build/d4/src/rtl/destination_table.sv",
    "build/d4/src/rtl/route_head.sv",
    "build/d4/src/rtl/input_unit.sv",
    "build/d4/src/rtl/row_lane.sv",
    "build/d4/src/rtl/row_buffer.sv",
    "build/d4/src/rtl/subswitch.sv",
    "build/d4/src/rtl/output_lane.sv",
    "build/d4/src/rtl/output_unit.sv",
    "build/d4/src/rtl/router_tile.sv"
  ],
  "inc": [],
  "defines": [
    "ROUTER_BUFFER_DEPTH=4"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.676,
      "target_ns": 0.676
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "router_tb",
    "files": [
      "build/d4/src/rtl/reset_sync.sv",
      "build/d4/src/rtl/synchronizer.sv",
      "build/d4/src/rtl/spine_register.sv",
      "build/d4/src/rtl/congestion_fold.sv",
      "build/d4/src/rtl/flit_counter.sv",
      "build/d4/src/rtl/register_file.sv",
      "build/d4/src/rtl/ring_stop.sv",
      "build/d4/src/rtl/router.sv",
      "build/d4/src/tb/router_ref_pkg.sv",
      "build/d4/src/tb/router_tb.sv"
    ],
    "inc": [],
    "defines": [
      "ROUTER_BUFFER_DEPTH=4"
    ],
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
      "+test=par",
      "+test=link_fall",
      "+test=link_session",
      "+test=fairness"
    ],
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/d4/src/tb/router_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/router_tile/setup.tcl",
    "sdc": [
      "constraints/router_tile.func.sdc",
      "constraints/router_tile.shift.sdc"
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
