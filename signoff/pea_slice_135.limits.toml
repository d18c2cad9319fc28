# Conchoid-PEA slice, 135 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 44000                  # twice the planned 22,000 of the slice's own logic

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the tile takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.4                # 135 MHz grade
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "start"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 3.5]

[[goal]]
figure = "bench_add16_cycles"            # FIGURE add16_cycles, start to done of the masked 16-bit add
max = 70

[[goal]]
figure = "bench_in_samples_per_kcycle"   # FIGURE in_samples_per_kcycle, sustained input stream
min = 1000

[[goal]]
figure = "bench_out_samples_per_kcycle"  # FIGURE out_samples_per_kcycle, sustained output stream
min = 1000

[[goal]]
figure = "die_area_um2"                  # the die plan's reservation for one slice
max = 7000000
