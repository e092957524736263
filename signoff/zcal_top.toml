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

# The chip's bumps as 16 um pads on the top's M9 straps, written by scripts/power_sources.py from the top's floorplan
[power]
# Each partition at its own sign-off run's power (dac-final-4)
macro_mw.zcal_dac = 48.6
sources.VDD = [["M9", 24.540, 17.000], ["M9", 24.540, 19.000], ["M9", 24.540, 21.000], ["M9", 24.540, 23.000], ["M9", 24.540, 25.000], ["M9", 24.540, 27.000], ["M9", 24.540, 29.000], ["M9", 24.540, 31.000], ["M9", 82.140, 17.000], ["M9", 82.140, 19.000], ["M9", 82.140, 21.000], ["M9", 82.140, 23.000], ["M9", 82.140, 25.000], ["M9", 82.140, 27.000], ["M9", 82.140, 29.000], ["M9", 82.140, 31.000], ["M9", 139.740, 17.000], ["M9", 139.740, 19.000], ["M9", 139.740, 21.000], ["M9", 139.740, 23.000], ["M9", 139.740, 25.000], ["M9", 139.740, 27.000], ["M9", 139.740, 29.000], ["M9", 139.740, 31.000], ["M9", 197.340, 17.000], ["M9", 197.340, 19.000], ["M9", 197.340, 21.000], ["M9", 197.340, 23.000], ["M9", 197.340, 25.000], ["M9", 197.340, 27.000], ["M9", 197.340, 29.000], ["M9", 197.340, 31.000], ["M9", 254.940, 17.000], ["M9", 254.940, 19.000], ["M9", 254.940, 21.000], ["M9", 254.940, 23.000], ["M9", 254.940, 25.000], ["M9", 254.940, 27.000], ["M9", 254.940, 29.000], ["M9", 254.940, 31.000], ["M9", 312.540, 17.000], ["M9", 312.540, 19.000], ["M9", 312.540, 21.000], ["M9", 312.540, 23.000], ["M9", 312.540, 25.000], ["M9", 312.540, 27.000], ["M9", 312.540, 29.000], ["M9", 312.540, 31.000], ["M9", 370.140, 17.000], ["M9", 370.140, 19.000], ["M9", 370.140, 21.000], ["M9", 370.140, 23.000], ["M9", 370.140, 25.000], ["M9", 370.140, 27.000], ["M9", 370.140, 29.000], ["M9", 370.140, 31.000], ["M9", 427.740, 17.000], ["M9", 427.740, 19.000], ["M9", 427.740, 21.000], ["M9", 427.740, 23.000], ["M9", 427.740, 25.000], ["M9", 427.740, 27.000], ["M9", 427.740, 29.000], ["M9", 427.740, 31.000], ["M9", 485.340, 17.000], ["M9", 485.340, 19.000], ["M9", 485.340, 21.000], ["M9", 485.340, 23.000], ["M9", 485.340, 25.000], ["M9", 485.340, 27.000], ["M9", 485.340, 29.000], ["M9", 485.340, 31.000], ["M9", 24.540, 65.000], ["M9", 24.540, 67.000], ["M9", 24.540, 69.000], ["M9", 24.540, 71.000], ["M9", 24.540, 73.000], ["M9", 24.540, 75.000], ["M9", 24.540, 77.000], ["M9", 24.540, 79.000], ["M9", 82.140, 65.000], ["M9", 82.140, 67.000], ["M9", 82.140, 69.000], ["M9", 82.140, 71.000], ["M9", 82.140, 73.000], ["M9", 82.140, 75.000], ["M9", 82.140, 77.000], ["M9", 82.140, 79.000], ["M9", 139.740, 65.000], ["M9", 139.740, 67.000], ["M9", 139.740, 69.000], ["M9", 139.740, 71.000], ["M9", 139.740, 73.000], ["M9", 139.740, 75.000], ["M9", 139.740, 77.000], ["M9", 139.740, 79.000], ["M9", 197.340, 65.000], ["M9", 197.340, 67.000], ["M9", 197.340, 69.000], ["M9", 197.340, 71.000], ["M9", 197.340, 73.000], ["M9", 197.340, 75.000], ["M9", 197.340, 77.000], ["M9", 197.340, 79.000], ["M9", 254.940, 65.000], ["M9", 254.940, 67.000], ["M9", 254.940, 69.000], ["M9", 254.940, 71.000], ["M9", 254.940, 73.000], ["M9", 254.940, 75.000], ["M9", 254.940, 77.000], ["M9", 254.940, 79.000], ["M9", 312.540, 65.000], ["M9", 312.540, 67.000], ["M9", 312.540, 69.000], ["M9", 312.540, 71.000], ["M9", 312.540, 73.000], ["M9", 312.540, 75.000], ["M9", 312.540, 77.000], ["M9", 312.540, 79.000], ["M9", 370.140, 65.000], ["M9", 370.140, 67.000], ["M9", 370.140, 69.000], ["M9", 370.140, 71.000], ["M9", 370.140, 73.000], ["M9", 370.140, 75.000], ["M9", 370.140, 77.000], ["M9", 370.140, 79.000], ["M9", 427.740, 65.000], ["M9", 427.740, 67.000], ["M9", 427.740, 69.000], ["M9", 427.740, 71.000], ["M9", 427.740, 73.000], ["M9", 427.740, 75.000], ["M9", 427.740, 77.000], ["M9", 427.740, 79.000], ["M9", 485.340, 65.000], ["M9", 485.340, 67.000], ["M9", 485.340, 69.000], ["M9", 485.340, 71.000], ["M9", 485.340, 73.000], ["M9", 485.340, 75.000], ["M9", 485.340, 77.000], ["M9", 485.340, 79.000], ["M9", 24.540, 113.000], ["M9", 24.540, 115.000], ["M9", 24.540, 117.000], ["M9", 24.540, 119.000], ["M9", 24.540, 121.000], ["M9", 24.540, 123.000], ["M9", 24.540, 125.000], ["M9", 24.540, 127.000], ["M9", 82.140, 113.000], ["M9", 82.140, 115.000], ["M9", 82.140, 117.000], ["M9", 82.140, 119.000], ["M9", 82.140, 121.000], ["M9", 82.140, 123.000], ["M9", 82.140, 125.000], ["M9", 82.140, 127.000], ["M9", 139.740, 113.000], ["M9", 139.740, 115.000], ["M9", 139.740, 117.000], ["M9", 139.740, 119.000], ["M9", 139.740, 121.000], ["M9", 139.740, 123.000], ["M9", 139.740, 125.000], ["M9", 139.740, 127.000], ["M9", 197.340, 113.000], ["M9", 197.340, 115.000], ["M9", 197.340, 117.000], ["M9", 197.340, 119.000], ["M9", 197.340, 121.000], ["M9", 197.340, 123.000], ["M9", 197.340, 125.000], ["M9", 197.340, 127.000], ["M9", 254.940, 113.000], ["M9", 254.940, 115.000], ["M9", 254.940, 117.000], ["M9", 254.940, 119.000], ["M9", 254.940, 121.000], ["M9", 254.940, 123.000], ["M9", 254.940, 125.000], ["M9", 254.940, 127.000], ["M9", 312.540, 113.000], ["M9", 312.540, 115.000], ["M9", 312.540, 117.000], ["M9", 312.540, 119.000], ["M9", 312.540, 121.000], ["M9", 312.540, 123.000], ["M9", 312.540, 125.000], ["M9", 312.540, 127.000], ["M9", 370.140, 113.000], ["M9", 370.140, 115.000], ["M9", 370.140, 117.000], ["M9", 370.140, 119.000], ["M9", 370.140, 121.000], ["M9", 370.140, 123.000], ["M9", 370.140, 125.000], ["M9", 370.140, 127.000], ["M9", 427.740, 113.000], ["M9", 427.740, 115.000], ["M9", 427.740, 117.000], ["M9", 427.740, 119.000], ["M9", 427.740, 121.000], ["M9", 427.740, 123.000], ["M9", 427.740, 125.000], ["M9", 427.740, 127.000], ["M9", 485.340, 113.000], ["M9", 485.340, 115.000], ["M9", 485.340, 117.000], ["M9", 485.340, 119.000], ["M9", 485.340, 121.000], ["M9", 485.340, 123.000], ["M9", 485.340, 125.000], ["M9", 485.340, 127.000]]
sources.VSS = [["M9", 65.340, 29.000], ["M9", 65.340, 31.000], ["M9", 65.340, 33.000], ["M9", 65.340, 35.000], ["M9", 65.340, 37.000], ["M9", 65.340, 39.000], ["M9", 65.340, 41.000], ["M9", 65.340, 43.000], ["M9", 122.940, 29.000], ["M9", 122.940, 31.000], ["M9", 122.940, 33.000], ["M9", 122.940, 35.000], ["M9", 122.940, 37.000], ["M9", 122.940, 39.000], ["M9", 122.940, 41.000], ["M9", 122.940, 43.000], ["M9", 180.540, 29.000], ["M9", 180.540, 31.000], ["M9", 180.540, 33.000], ["M9", 180.540, 35.000], ["M9", 180.540, 37.000], ["M9", 180.540, 39.000], ["M9", 180.540, 41.000], ["M9", 180.540, 43.000], ["M9", 238.140, 29.000], ["M9", 238.140, 31.000], ["M9", 238.140, 33.000], ["M9", 238.140, 35.000], ["M9", 238.140, 37.000], ["M9", 238.140, 39.000], ["M9", 238.140, 41.000], ["M9", 238.140, 43.000], ["M9", 295.740, 29.000], ["M9", 295.740, 31.000], ["M9", 295.740, 33.000], ["M9", 295.740, 35.000], ["M9", 295.740, 37.000], ["M9", 295.740, 39.000], ["M9", 295.740, 41.000], ["M9", 295.740, 43.000], ["M9", 353.340, 29.000], ["M9", 353.340, 31.000], ["M9", 353.340, 33.000], ["M9", 353.340, 35.000], ["M9", 353.340, 37.000], ["M9", 353.340, 39.000], ["M9", 353.340, 41.000], ["M9", 353.340, 43.000], ["M9", 410.940, 29.000], ["M9", 410.940, 31.000], ["M9", 410.940, 33.000], ["M9", 410.940, 35.000], ["M9", 410.940, 37.000], ["M9", 410.940, 39.000], ["M9", 410.940, 41.000], ["M9", 410.940, 43.000], ["M9", 468.540, 29.000], ["M9", 468.540, 31.000], ["M9", 468.540, 33.000], ["M9", 468.540, 35.000], ["M9", 468.540, 37.000], ["M9", 468.540, 39.000], ["M9", 468.540, 41.000], ["M9", 468.540, 43.000], ["M9", 526.140, 29.000], ["M9", 526.140, 31.000], ["M9", 526.140, 33.000], ["M9", 526.140, 35.000], ["M9", 526.140, 37.000], ["M9", 526.140, 39.000], ["M9", 526.140, 41.000], ["M9", 526.140, 43.000], ["M9", 65.340, 77.000], ["M9", 65.340, 79.000], ["M9", 65.340, 81.000], ["M9", 65.340, 83.000], ["M9", 65.340, 85.000], ["M9", 65.340, 87.000], ["M9", 65.340, 89.000], ["M9", 65.340, 91.000], ["M9", 122.940, 77.000], ["M9", 122.940, 79.000], ["M9", 122.940, 81.000], ["M9", 122.940, 83.000], ["M9", 122.940, 85.000], ["M9", 122.940, 87.000], ["M9", 122.940, 89.000], ["M9", 122.940, 91.000], ["M9", 180.540, 77.000], ["M9", 180.540, 79.000], ["M9", 180.540, 81.000], ["M9", 180.540, 83.000], ["M9", 180.540, 85.000], ["M9", 180.540, 87.000], ["M9", 180.540, 89.000], ["M9", 180.540, 91.000], ["M9", 238.140, 77.000], ["M9", 238.140, 79.000], ["M9", 238.140, 81.000], ["M9", 238.140, 83.000], ["M9", 238.140, 85.000], ["M9", 238.140, 87.000], ["M9", 238.140, 89.000], ["M9", 238.140, 91.000], ["M9", 295.740, 77.000], ["M9", 295.740, 79.000], ["M9", 295.740, 81.000], ["M9", 295.740, 83.000], ["M9", 295.740, 85.000], ["M9", 295.740, 87.000], ["M9", 295.740, 89.000], ["M9", 295.740, 91.000], ["M9", 353.340, 77.000], ["M9", 353.340, 79.000], ["M9", 353.340, 81.000], ["M9", 353.340, 83.000], ["M9", 353.340, 85.000], ["M9", 353.340, 87.000], ["M9", 353.340, 89.000], ["M9", 353.340, 91.000], ["M9", 410.940, 77.000], ["M9", 410.940, 79.000], ["M9", 410.940, 81.000], ["M9", 410.940, 83.000], ["M9", 410.940, 85.000], ["M9", 410.940, 87.000], ["M9", 410.940, 89.000], ["M9", 410.940, 91.000], ["M9", 468.540, 77.000], ["M9", 468.540, 79.000], ["M9", 468.540, 81.000], ["M9", 468.540, 83.000], ["M9", 468.540, 85.000], ["M9", 468.540, 87.000], ["M9", 468.540, 89.000], ["M9", 468.540, 91.000], ["M9", 526.140, 77.000], ["M9", 526.140, 79.000], ["M9", 526.140, 81.000], ["M9", 526.140, 83.000], ["M9", 526.140, 85.000], ["M9", 526.140, 87.000], ["M9", 526.140, 89.000], ["M9", 526.140, 91.000], ["M9", 65.340, 125.000], ["M9", 65.340, 127.000], ["M9", 65.340, 129.000], ["M9", 65.340, 131.000], ["M9", 65.340, 133.000], ["M9", 65.340, 135.000], ["M9", 65.340, 137.000], ["M9", 65.340, 139.000], ["M9", 122.940, 125.000], ["M9", 122.940, 127.000], ["M9", 122.940, 129.000], ["M9", 122.940, 131.000], ["M9", 122.940, 133.000], ["M9", 122.940, 135.000], ["M9", 122.940, 137.000], ["M9", 122.940, 139.000], ["M9", 180.540, 125.000], ["M9", 180.540, 127.000], ["M9", 180.540, 129.000], ["M9", 180.540, 131.000], ["M9", 180.540, 133.000], ["M9", 180.540, 135.000], ["M9", 180.540, 137.000], ["M9", 180.540, 139.000], ["M9", 238.140, 125.000], ["M9", 238.140, 127.000], ["M9", 238.140, 129.000], ["M9", 238.140, 131.000], ["M9", 238.140, 133.000], ["M9", 238.140, 135.000], ["M9", 238.140, 137.000], ["M9", 238.140, 139.000], ["M9", 295.740, 125.000], ["M9", 295.740, 127.000], ["M9", 295.740, 129.000], ["M9", 295.740, 131.000], ["M9", 295.740, 133.000], ["M9", 295.740, 135.000], ["M9", 295.740, 137.000], ["M9", 295.740, 139.000], ["M9", 353.340, 125.000], ["M9", 353.340, 127.000], ["M9", 353.340, 129.000], ["M9", 353.340, 131.000], ["M9", 353.340, 133.000], ["M9", 353.340, 135.000], ["M9", 353.340, 137.000], ["M9", 353.340, 139.000], ["M9", 410.940, 125.000], ["M9", 410.940, 127.000], ["M9", 410.940, 129.000], ["M9", 410.940, 131.000], ["M9", 410.940, 133.000], ["M9", 410.940, 135.000], ["M9", 410.940, 137.000], ["M9", 410.940, 139.000], ["M9", 468.540, 125.000], ["M9", 468.540, 127.000], ["M9", 468.540, 129.000], ["M9", 468.540, 131.000], ["M9", 468.540, 133.000], ["M9", 468.540, 135.000], ["M9", 468.540, 137.000], ["M9", 468.540, 139.000], ["M9", 526.140, 125.000], ["M9", 526.140, 127.000], ["M9", 526.140, 129.000], ["M9", 526.140, 131.000], ["M9", 526.140, 133.000], ["M9", 526.140, 135.000], ["M9", 526.140, 137.000], ["M9", 526.140, 139.000]]

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words on word addresses, so the bridge ignores the byte address bits 1:0 (interface specification, port table)"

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

[[crossing]]
scheme = "reset"
from = ["bridge_ready_reg", "u_core_reset.sync_q_reg"]
modes = ["func"]
reason = "the core's view of the bridge reset and the synchronized core reset enter the other domain only through its own two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["req_reg", "ack_reg", "irq_level_reg"]
reason = "the bridge's four-phase request and acknowledge and the interrupt level, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["req_write_reg", "req_wdata[*]_reg", "req_addr[*]_reg"]
to = ["u_regs.access_write_reg", "u_regs.access_wdata[*]_reg", "u_regs.access_addr[*]_reg", "regs_trim_index[*]_reg"]
reason = "the bridge holds the access from the request until the acknowledge, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ack_error_reg", "ack_rdata[*]_reg"]
to = ["apb_slverr_reg", "apb_rdata[*]_reg"]
reason = "the core holds the answer from the acknowledge until the request falls, and the bridge captures it on the synchronized acknowledge"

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
