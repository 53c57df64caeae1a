{
  "top": "peq_lane",
  "files": [
    "rtl/common/peq_pkg.sv",
    "rtl/common/peq_clock_gate.sv",
    "rtl/common/peq_clock_mux.sv",
    "rtl/common/peq_reset_sync.sv",
    "rtl/common/peq_sync.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "fwd_clk", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "peq_tb",
    "files": [
      "rtl/top/datapath/*.sv",
      "rtl/top/control/*.sv",
      "rtl/top/peq_slice.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/peq_ref_pkg.sv",
      "tb/peq_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/peq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/peq_lane.mk", "sdc": ["constraints/peq_lane_func_1250.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 68},
  "lineage": {"kind": "own", "documents": []}
}
