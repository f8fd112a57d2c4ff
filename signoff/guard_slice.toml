# Rigel-LG guard slice: sign-off configuration
include = "signoff/guard_slice.limits.toml"
design = "designs/guard_slice.json"
patience = 3

# the flow's results; -D results=... reads another copy of them
[vars]
results = "build/flow/guard_slice/results/asap7/guard_slice/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/guard_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guard_slice.shift.sdc"]

# port budgets of the slice, derived from the top's in the specification
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "fabric_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# configuration comes from a broadcast register in the top's band
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# err_ready comes from the ready flop of the error channel stage placed
# above the slice's pins, so it takes the configuration bus's budget
[[timing.port]]
name = "err_ready"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# clock, reset, test and scan pins, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "synchroniser"
from = ["guard_rst_n"]
modes = ["func"]
reason = "asynchronous reset port, two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["guard_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer from the port"
