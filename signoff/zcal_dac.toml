# Partition zcal_dac: implementation settings for sign-off
include = "signoff/zcal_dac.limits.toml"
design = "designs/zcal_dac.json"

[files]
synth = "build/zcal_dac/1_synth.v"
odb = "build/zcal_dac/6_final.odb"
gds = "build/zcal_dac/6_final.gds"

# Memories, with models of our own because the kit's OR each write into the array
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Bit 15 of the command argument is reserved in every command
[[allow]]
what = "unread_input"
names = ["cmd_arg[15]"]
reason = "bit 15 of cmd_arg belongs to no field of any command, so the partition ignores it"

[[mode]]
name = "func"
sdc = ["flow/constraints/zcal_dac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/zcal_dac_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset from the top is released through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n high through shift"

# Port budgets of the partition, derived from the top's in flow/constraints/zcal_dac_func.sdc
[[timing.port]]
name = "obs*"
input_ns = [-0.035, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "trim*"
output_ns = [-0.035, 0.51]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "twd*"
input_ns = [-0.035, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cmd*"
input_ns = [-0.035, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rsp*"
output_ns = [-0.035, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "sts*"
output_ns = [-0.035, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan ports, in every mode: the chains and the scan enable enter and leave at the south edge
[[timing.port]]
name = "scan_in*"
input_ns = [-0.035, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [-0.035, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [-0.035, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
# Every other port, clocks and test ports included, in every mode: drive and load only
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Partition-level bench, for behaviour that the top's ports cannot reach
[[extra_bench]]
top = "zcal_dac_tb"
files = ["tb/zcal_dac_tb.sv"]
plusargs = ["+test=results", "+test=back_to_back", "+test=errors", "+test=trims", "+test=slip", "+test=correlating", "+test=cancel"]

# The committed abstract and timing views equal the ones the build writes
[[rebuilt]]
committed = "views/zcal_dac.lef"
built = "build/zcal_dac/zcal_dac.lef"

[[rebuilt]]
committed = "views/zcal_dac_*.lib"
built = "build/zcal_dac/zcal_dac_*.lib"
