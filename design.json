{
  "top": "dfu_top",
  "files": ["rtl/dfu_slice.v", "rtl/dfu_top.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.94, "target_ns": 0.94}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "dfu_tb", "files": ["tb/dfu_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": "tb/dfu_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/dfu_top_func.sdc"]},
  "goal": {"figure": "power_mw", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
