{
  "top": "scanner_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lane_tb",
    "files": ["tb/lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=basic", "+test=local_overlap", "+test=odd", "+test=errors", "+test=stall", "+test=reset",
                 "+test=states", "+test=headers", "+test=stored", "+test=trickle", "+test=contention",
                 "+test=carried_stored"]
  },
  "spec": "doc/specification.rst",
  "model": "model/scanner_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/scanner_lane/config.mk", "sdc": ["constraints/scanner_lane.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
