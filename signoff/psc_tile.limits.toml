# Hyssop-PSC tile partition (psc_tile): limits from the specification
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.5, fakeram7_256x32 = 2.0 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 53% utilization of the routed tile's 11,739 um2 of cells, taps and SRAMs, with a 2.16 um
# margin round the core
[[goal]]
figure = "die_area_um2"
max = 23900
