# Rigel-LG top: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic 14,000 cells, held at twice that
cells = 28000

[timing]

# guard clock 1.125 GHz
[[timing.clock]]
name = "guard_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# fabric clock 800 MHz, AHB-Lite
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.027]

# scan shift 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# link side, PHY adjacent
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# fabric side
[[timing.port]]
name = "fabric_req_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fabric_wr_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fabric_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# top share of the 19 mV (3% of 0.63 V) drop at 1.25 times peak power,
# checked at 1.0 times at SS; slice and top shares add to 2.35% of 0.63 V
[limits]
ir_drop_pct = 1.35

# the drop is solved at SS, where the slices draw the most current
[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one line checked every 144/ROUNDS cycles, ROUNDS = 2
[[goal]]
figure = "bench_line_check_cycles"
max = 72.0

# one request a cycle through the check
[[goal]]
figure = "bench_request_interval_cycles"
max = 1.0

# uncontended latency
[[goal]]
figure = "bench_read_request_latency_cycles"
max = 5

[[goal]]
figure = "bench_read_response_latency_cycles"
max = 4

# outline: eight slices at their outline goal in one row, channels of at
# most 12 um, the keep-out column and the north band
[[goal]]
figure = "die_area_um2"
max = 444000
