# Conchoid-PEA tile, 135 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 46000                  # twice the planned 23,000

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the slice takes the other half

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.4                # 135 MHz grade
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[goal]]
figure = "die_area_um2"
max = 800000                   # the 68% outline: about 527,000 um2 of routed cells over 775,000 um2 of core, with its margins
