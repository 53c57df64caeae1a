{
  "top": "peq_slice",
  "files": [
    "rtl/common/peq_pkg.sv",
    "rtl/common/peq_clock_gate.sv",
    "rtl/common/peq_clock_mux.sv",
    "rtl/common/peq_reset_sync.sv",
    "rtl/common/peq_sync.sv",
    "rtl/lane/*.sv",
    "rtl/top/datapath/*.sv",
    "rtl/top/control/*.sv",
    "rtl/top/peq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "axi_clk", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "fwd_clk0", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "fwd_clk1", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "fwd_clk2", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "fwd_clk3", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "peq_tb",
    "files": ["tb/peq_ref_pkg.sv", "tb/peq_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/golden/kernel_set.hex",
      "tests/cases/golden/samples.hex",
      "tests/cases/golden/expected.hex",
      "tests/cases/clip/kernel_sets.hex",
      "tests/cases/clip/samples.hex",
      "tests/cases/clip/cases.hex"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=align +seed=1",
      "+test=align +seed=2",
      "+test=switch",
      "+test=freeze",
      "+test=axi",
      "+test=resets +verilator+rand+reset+2",
      "+test=lane_reset",
      "+test=clip",
      "+test=clip_traffic",
      "+test=trigger_missed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/peq_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "peq_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/peq_slice.mk", "sdc": ["constraints/peq_slice_func_1250.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 68},
  "lineage": {"kind": "own", "documents": []}
}
