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
