# Top level zcal_top: implementation settings for sign-off
include = "signoff/zcal_top.limits.toml"
design = "design.json"

[files]
synth = "build/zcal_top/1_synth.v"
odb = "build/zcal_top/6_final.odb"
gds = "build/zcal_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The hardened partition, from its own build
[[macro]]
name = "zcal_dac"
lef = "build/zcal_dac/zcal_dac.lef"
gds = "build/zcal_dac/6_final.gds"
lib = { slow = "build/zcal_dac/zcal_dac_ss.lib", fast = "build/zcal_dac/zcal_dac_ff.lib", typical = "build/zcal_dac/zcal_dac_tt.lib" }

# The chip's bumps on the top's M9 straps, written by scripts/power_sources.py from the top's floorplan
[power]
sources.VDD = [["M9", 24.540, 24.000], ["M9", 82.140, 24.000], ["M9", 139.740, 24.000], ["M9", 197.340, 24.000], ["M9", 254.940, 24.000], ["M9", 312.540, 24.000], ["M9", 370.140, 24.000], ["M9", 427.740, 24.000], ["M9", 485.340, 24.000], ["M9", 24.540, 72.000], ["M9", 82.140, 72.000], ["M9", 139.740, 72.000], ["M9", 197.340, 72.000], ["M9", 254.940, 72.000], ["M9", 312.540, 72.000], ["M9", 370.140, 72.000], ["M9", 427.740, 72.000], ["M9", 485.340, 72.000], ["M9", 24.540, 120.000], ["M9", 82.140, 120.000], ["M9", 139.740, 120.000], ["M9", 197.340, 120.000], ["M9", 254.940, 120.000], ["M9", 312.540, 120.000], ["M9", 370.140, 120.000], ["M9", 427.740, 120.000], ["M9", 485.340, 120.000]]
sources.VSS = [["M9", 65.340, 36.000], ["M9", 122.940, 36.000], ["M9", 180.540, 36.000], ["M9", 238.140, 36.000], ["M9", 295.740, 36.000], ["M9", 353.340, 36.000], ["M9", 410.940, 36.000], ["M9", 468.540, 36.000], ["M9", 526.140, 36.000], ["M9", 65.340, 84.000], ["M9", 122.940, 84.000], ["M9", 180.540, 84.000], ["M9", 238.140, 84.000], ["M9", 295.740, 84.000], ["M9", 353.340, 84.000], ["M9", 410.940, 84.000], ["M9", 468.540, 84.000], ["M9", 526.140, 84.000], ["M9", 65.340, 132.000], ["M9", 122.940, 132.000], ["M9", 180.540, 132.000], ["M9", 238.140, 132.000], ["M9", 295.740, 132.000], ["M9", 353.340, 132.000], ["M9", 410.940, 132.000], ["M9", 468.540, 132.000], ["M9", 526.140, 132.000]]

[[mode]]
name = "func"
sdc = ["flow/constraints/zcal_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/zcal_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each domain releases its reset through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high through shift"

# Scan ports, in every mode: the tester's chains enter and leave at the south edge
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "obs*"
modes = ["shift"]
input_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "trim*"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tone*"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
