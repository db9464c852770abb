kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"
macro_mw.fakeregfile_64x64 = 2.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: a 1.5:1 rectangle sized for 48% utilization
[[goal]]
figure = "die_area_um2"
max = 9460.0

# No power goal: the requirements bound power only through the IR-drop limit at 1.25 times the virus power.
