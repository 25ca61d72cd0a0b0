{
  "top": "mistelbach_ni",
  "files": [
    "rtl/mni_pkg.sv",
    "rtl/mni_clock_gate.sv",
    "rtl/mni_sync.sv",
    "rtl/mni_sram_128x64.sv",
    "rtl/mistelbach_ni.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6667, "target_ns": 0.6667},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "mistelbach_ni_tb",
    "files": ["tb/mistelbach_ni_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mni_reference_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
