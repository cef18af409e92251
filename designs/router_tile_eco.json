{
  "top": "router_tile",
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
    "build/eco/src/rtl/router_tile.sv"
  ],
  "inc": [],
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
      "build/eco/src/rtl/reset_sync.sv",
      "build/eco/src/rtl/synchronizer.sv",
      "build/eco/src/rtl/spine_register.sv",
      "build/eco/src/rtl/congestion_fold.sv",
      "build/eco/src/rtl/flit_counter.sv",
      "build/eco/src/rtl/register_file.sv",
      "build/eco/src/rtl/ring_stop.sv",
      "build/eco/src/rtl/router.sv",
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
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/router_ref_pkg.sv",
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
