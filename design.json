{
  "top": "pea_slice",
  "files": ["rtl/pea_pkg.sv", "rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/slice/*.sv", "rtl/pea_slice.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 8,  "target_ns": 8},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pea_slice_tb",
    "files": ["tb/pea_tb_pkg.sv", "tb/pea_apb_master.sv", "tb/pea_axis_source.sv", "tb/pea_axis_sink.sv", "tb/pea_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=add16", "+test=arith", "+test=apb+float", "+test=mesh", "+test=gaps", "+test=stalls +seed=1", "+test=stalls +seed=2 +ready=random", "+test=errors", "+test=idle", "+test=reset +power_on=split +verilator+rand+reset+2 +verilator+seed+5", "+test=illegal"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pea_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "pea_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/pea_slice_func.sdc"]},
  "goal": {"figure": "die_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
