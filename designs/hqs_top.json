{
  "top": "hqs_top",
  "files": ["rtl/hqs_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv", "rtl/mcast/*.sv", "rtl/top/*.sv", "rtl/hqs_top.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hqs_tb",
    "files": ["tb/hqs_model_pkg.sv", "tb/hqs_traffic_pkg.sv", "tb/hqs_ring_pkg.sv", "tb/hqs_ops_pkg.sv",
              "tb/hqs_ring_bfm.sv", "tb/hqs_tb.sv"],
    "inc": ["tb"],
    "data": null,
    "plusargs": ["+test=workload", "+test=latency", "+test=bursts", "+test=enq_vs_dec", "+test=onu_block", "+test=multicast",
                 "+test=resets", "+test=stuck_framer", "+test=lanes", "+test=conflict", "+test=regs",
                 "+test=holds"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hqs_model_pkg.sv",
  "macros": [
    {"name": "hqs_slice", "model": null},
    {"name": "hqs_mcast", "model": null},
    {"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.v"},
    {"name": "fakeram7_256x34", "model": "models/fakeram7_256x34.v"},
    {"name": "fakeram_256x64", "model": "models/fakeram_256x64.v"},
    {"name": "fakeram7_256x32", "model": "models/fakeram7_256x32.v"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/hqs_top.cfg.tcl", "sdc": ["constraints/hqs_top.func.sdc", "constraints/hqs_top.shift.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Major timing and implementation challenges in multi-level hierarchical partitioning and modelling",
    "Designing a 45nm high-performance processor with IC Compiler (SNUG India 2008)"
  ]}
}
