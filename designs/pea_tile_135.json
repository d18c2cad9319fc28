{
  "top": "pea_tile",
  "files": ["rtl/pea_pkg.sv", "rtl/lib/pea_clkgate.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.4, "target_ns": 7.4}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pea_slice_tb",
    "files": ["build/eco/src_135/rtl/lib/pea_rstsync.sv", "build/eco/src_135/rtl/lib/pea_sync.sv",
              "build/eco/src_135/rtl/lib/pea_sram512x64.sv", "build/eco/src_135/rtl/lib/pea_sram256x32.sv",
              "build/eco/src_135/rtl/slice/*.sv", "build/eco/src_135/rtl/pea_slice.sv",
              "build/eco/src_135/tb/pea_tb_pkg.sv", "build/eco/src_135/tb/pea_apb_master.sv",
              "build/eco/src_135/tb/pea_axis_source.sv", "build/eco/src_135/tb/pea_axis_sink.sv",
              "build/eco/src_135/tb/pea_slice_tb.sv"],
    "inc": [],
    "data": ["build/eco/src_135/tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload +cases=build/eco/src_135/tests/cases", "+test=add16 +cases=build/eco/src_135/tests/cases", "+test=arith +cases=build/eco/src_135/tests/cases", "+test=apb+float +cases=build/eco/src_135/tests/cases", "+test=mesh +cases=build/eco/src_135/tests/cases", "+test=gaps +cases=build/eco/src_135/tests/cases", "+test=stalls +seed=1 +cases=build/eco/src_135/tests/cases", "+test=stalls +seed=2 +ready=random +cases=build/eco/src_135/tests/cases", "+test=errors +cases=build/eco/src_135/tests/cases", "+test=idle +cases=build/eco/src_135/tests/cases", "+test=reset +power_on=split +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco/src_135/tests/cases"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pea_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/pea_tile_func_135.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
