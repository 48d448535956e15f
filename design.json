{
  "top": "dir_slice",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/way_sram.sv",
    "rtl/line_sram.sv",
    "rtl/pending_sram.sv",
    "rtl/mesh_ingress.sv",
    "rtl/mesh_egress.sv",
    "rtl/pending_table.sv",
    "rtl/directory_cache.sv",
    "rtl/protocol_engine.sv",
    "rtl/line_buffer.sv",
    "rtl/memory_port.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/dir_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "tb/dir_slice_tb_pkg.sv",
      "tb/memory_model.sv",
      "tb/ring_master.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/protocol_steps.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=3",
      "+test=fanout +seed=4",
      "+test=races +seed=5",
      "+test=misses +seed=6",
      "+test=credits,ingress +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=registers +seed=10",
      "+test=models +seed=11",
      "+test=overload +seed=12",
      "+test=wb_order,fill_header +seed=13,14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dir_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_request",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
