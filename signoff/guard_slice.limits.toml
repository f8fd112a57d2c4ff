# Rigel-LG guard slice: the specification's limits
kind = "block"
kit = "asap7"

# planned size 96,000 cells at ROUNDS = 2, held at twice that; synthesis
# showed that the interface's tables (64 slots, a 64-entry retry list, 16
# held requests, 16 ranges active and staged) need about 20,000 flops
cells = 192000

[timing]

# guard clock 1.125 GHz
[[timing.clock]]
name = "guard_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# slice share of the 19 mV (3% of 0.63 V) drop at 1.25 times peak power,
# checked at 1.0 times at SS; slice and top shares add to 2.35% of 0.63 V
# (14.8 mV) against the 2.40% that 1.25 times peak leaves
[limits]
ir_drop_pct = 1.00

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at peak load; the drop is solved at SS, where the stated SRAM
# power and the leakage at 100 C draw the most current
[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 1.2, fakeram7_64x28 = 0.3 }

# outline of the slice at 54% utilization of the routed cells and macros
[[goal]]
figure = "die_area_um2"
max = 42000
