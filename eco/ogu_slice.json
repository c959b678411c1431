{
  "top": "ogu_slice",
  "files": [
    "build/eco/src/rtl/ogu_pkg.sv",
    "build/eco/src/rtl/ogu_clock_gate.sv",
    "build/eco/src/rtl/ogu_reset_sync.sv",
    "build/eco/src/rtl/ogu_sync.sv",
    "build/eco/src/rtl/ogu_ring_node.sv",
    "build/eco/src/rtl/ogu_slice_regs.sv",
    "build/eco/src/rtl/ogu_mbist.sv",
    "build/eco/src/rtl/ogu_grid_ram.sv",
    "build/eco/src/rtl/ogu_list_ram.sv",
    "build/eco/src/rtl/ogu_bank.sv",
    "build/eco/src/rtl/ogu_slice_in.sv",
    "build/eco/src/rtl/ogu_local_xbar.sv",
    "build/eco/src/rtl/ogu_chg_list.sv",
    "build/eco/src/rtl/ogu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "ogu_tb",
    "files": [
      "build/eco/src/rtl/ogu_chg_merge.sv",
      "build/eco/src/rtl/ogu_ray_in.sv",
      "build/eco/src/rtl/ogu_spine_xbar.sv",
      "build/eco/src/rtl/ogu_top.sv",
      "build/eco/src/rtl/ogu_top_regs.sv",
      "build/eco/src/rtl/ogu_walker.sv",
      "build/eco/src/tb/ogu_tb_pkg.sv",
      "build/eco/src/model/ogu_ref_pkg.sv",
      "build/eco/src/tb/ogu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=resets +seed=3",
      "+test=reset_edge",
      "+test=ring",
      "+test=bist",
      "+test=order +seed=4",
      "+test=list_full",
      "+test=alias"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ogu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ogu_slice_common.sdc",
      "constraints/ogu_slice_func.sdc",
      "constraints/ogu_slice_shift.sdc",
      "constraints/ogu_slice_bist.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
