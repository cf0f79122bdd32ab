{
  "top": "deflate_scanner",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fabric_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "scanner_tb",
    "files": ["tb/scanner_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=english", "+test=literal_heavy", "+test=no_flush", "+test=errors", "+test=order",
                 "+test=backref_runs", "+test=stored_fixed", "+test=headers", "+test=odd_multi", "+test=reset_mid", "+test=reset_min"]
  },
  "spec": "doc/specification.rst",
  "model": "model/scanner_model.py",
  "macros": ["scanner_lane", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/deflate_scanner/config.mk", "sdc": ["constraints/deflate_scanner.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": 16.0},
  "lineage": {"kind": "own", "documents": []}
}
