{
  "top": "pea_slice",
  "files": ["build/eco/src/rtl/pea_pkg.sv", "build/eco/src/rtl/lib/*.sv", "build/eco/src/rtl/tile/*.sv", "build/eco/src/rtl/slice/*.sv", "build/eco/src/rtl/pea_slice.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 7.4,  "target_ns": 7.4},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pea_slice_tb",
    "files": ["build/eco/src_135/tb/pea_tb_pkg.sv", "build/eco/src_135/tb/pea_apb_master.sv", "build/eco/src_135/tb/pea_axis_source.sv", "build/eco/src_135/tb/pea_axis_sink.sv", "build/eco/src_135/tb/pea_slice_tb.sv"],
    "inc": [],
    "data": ["build/eco/src_135/tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload +cases=build/eco/src_135/tests/cases", "+test=add16 +cases=build/eco/src_135/tests/cases", "+test=arith +cases=build/eco/src_135/tests/cases", "+test=apb+float +cases=build/eco/src_135/tests/cases", "+test=mesh +cases=build/eco/src_135/tests/cases", "+test=gaps +cases=build/eco/src_135/tests/cases", "+test=stalls +seed=1 +cases=build/eco/src_135/tests/cases", "+test=stalls +seed=2 +ready=random +cases=build/eco/src_135/tests/cases", "+test=errors +cases=build/eco/src_135/tests/cases", "+test=idle +cases=build/eco/src_135/tests/cases", "+test=reset +power_on=split +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco/src_135/tests/cases", "+test=illegal +cases=build/eco/src_135/tests/cases"]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/pea_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "pea_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/pea_slice_func_135.sdc"]},
  "goal": {"figure": "die_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
