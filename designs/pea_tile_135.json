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
    "files": ["rtl/lib/pea_rstsync.sv", "rtl/lib/pea_sync.sv",
              "rtl/lib/pea_sram512x64.sv", "rtl/lib/pea_sram256x32.sv",
              "rtl/slice/*.sv", "rtl/pea_slice.sv",
              "tb/pea_tb_pkg.sv", "tb/pea_apb_master.sv",
              "tb/pea_axis_source.sv", "tb/pea_axis_sink.sv",
              "tb/pea_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload", "+test=add16", "+test=arith", "+test=apb+float", "+test=mesh", "+test=gaps", "+test=stalls +seed=1", "+test=stalls +seed=2 +ready=random", "+test=errors", "+test=idle", "+test=reset +power_on=split +verilator+rand+reset+2 +verilator+seed+5"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pea_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/pea_tile_func_135.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
