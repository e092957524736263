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
sources.VDD = [["M9", 35.500, 17.000], ["M9", 35.500, 19.000], ["M9", 35.500, 21.000], ["M9", 35.500, 23.000], ["M9", 35.500, 25.000], ["M9", 35.500, 27.000], ["M9", 35.500, 29.000], ["M9", 35.500, 31.000], ["M9", 29.500, 17.000], ["M9", 29.500, 19.000], ["M9", 29.500, 21.000], ["M9", 29.500, 23.000], ["M9", 29.500, 25.000], ["M9", 29.500, 27.000], ["M9", 29.500, 29.000], ["M9", 29.500, 31.000], ["M9", 23.500, 17.000], ["M9", 23.500, 19.000], ["M9", 23.500, 21.000], ["M9", 23.500, 23.000], ["M9", 23.500, 25.000], ["M9", 23.500, 27.000], ["M9", 23.500, 29.000], ["M9", 23.500, 31.000], ["M9", 89.500, 17.000], ["M9", 89.500, 19.000], ["M9", 89.500, 21.000], ["M9", 89.500, 23.000], ["M9", 89.500, 25.000], ["M9", 89.500, 27.000], ["M9", 89.500, 29.000], ["M9", 89.500, 31.000], ["M9", 83.500, 17.000], ["M9", 83.500, 19.000], ["M9", 83.500, 21.000], ["M9", 83.500, 23.000], ["M9", 83.500, 25.000], ["M9", 83.500, 27.000], ["M9", 83.500, 29.000], ["M9", 83.500, 31.000], ["M9", 149.500, 17.000], ["M9", 149.500, 19.000], ["M9", 149.500, 21.000], ["M9", 149.500, 23.000], ["M9", 149.500, 25.000], ["M9", 149.500, 27.000], ["M9", 149.500, 29.000], ["M9", 149.500, 31.000], ["M9", 143.500, 17.000], ["M9", 143.500, 19.000], ["M9", 143.500, 21.000], ["M9", 143.500, 23.000], ["M9", 143.500, 25.000], ["M9", 143.500, 27.000], ["M9", 143.500, 29.000], ["M9", 143.500, 31.000], ["M9", 137.500, 17.000], ["M9", 137.500, 19.000], ["M9", 137.500, 21.000], ["M9", 137.500, 23.000], ["M9", 137.500, 25.000], ["M9", 137.500, 27.000], ["M9", 137.500, 29.000], ["M9", 137.500, 31.000], ["M9", 209.500, 17.000], ["M9", 209.500, 19.000], ["M9", 209.500, 21.000], ["M9", 209.500, 23.000], ["M9", 209.500, 25.000], ["M9", 209.500, 27.000], ["M9", 209.500, 29.000], ["M9", 209.500, 31.000], ["M9", 203.500, 17.000], ["M9", 203.500, 19.000], ["M9", 203.500, 21.000], ["M9", 203.500, 23.000], ["M9", 203.500, 25.000], ["M9", 203.500, 27.000], ["M9", 203.500, 29.000], ["M9", 203.500, 31.000], ["M9", 197.500, 17.000], ["M9", 197.500, 19.000], ["M9", 197.500, 21.000], ["M9", 197.500, 23.000], ["M9", 197.500, 25.000], ["M9", 197.500, 27.000], ["M9", 197.500, 29.000], ["M9", 197.500, 31.000], ["M9", 263.500, 17.000], ["M9", 263.500, 19.000], ["M9", 263.500, 21.000], ["M9", 263.500, 23.000], ["M9", 263.500, 25.000], ["M9", 263.500, 27.000], ["M9", 263.500, 29.000], ["M9", 263.500, 31.000], ["M9", 257.500, 17.000], ["M9", 257.500, 19.000], ["M9", 257.500, 21.000], ["M9", 257.500, 23.000], ["M9", 257.500, 25.000], ["M9", 257.500, 27.000], ["M9", 257.500, 29.000], ["M9", 257.500, 31.000], ["M9", 251.500, 17.000], ["M9", 251.500, 19.000], ["M9", 251.500, 21.000], ["M9", 251.500, 23.000], ["M9", 251.500, 25.000], ["M9", 251.500, 27.000], ["M9", 251.500, 29.000], ["M9", 251.500, 31.000], ["M9", 323.500, 17.000], ["M9", 323.500, 19.000], ["M9", 323.500, 21.000], ["M9", 323.500, 23.000], ["M9", 323.500, 25.000], ["M9", 323.500, 27.000], ["M9", 323.500, 29.000], ["M9", 323.500, 31.000], ["M9", 317.500, 17.000], ["M9", 317.500, 19.000], ["M9", 317.500, 21.000], ["M9", 317.500, 23.000], ["M9", 317.500, 25.000], ["M9", 317.500, 27.000], ["M9", 317.500, 29.000], ["M9", 317.500, 31.000], ["M9", 311.500, 17.000], ["M9", 311.500, 19.000], ["M9", 311.500, 21.000], ["M9", 311.500, 23.000], ["M9", 311.500, 25.000], ["M9", 311.500, 27.000], ["M9", 311.500, 29.000], ["M9", 311.500, 31.000], ["M9", 377.500, 17.000], ["M9", 377.500, 19.000], ["M9", 377.500, 21.000], ["M9", 377.500, 23.000], ["M9", 377.500, 25.000], ["M9", 377.500, 27.000], ["M9", 377.500, 29.000], ["M9", 377.500, 31.000], ["M9", 371.500, 17.000], ["M9", 371.500, 19.000], ["M9", 371.500, 21.000], ["M9", 371.500, 23.000], ["M9", 371.500, 25.000], ["M9", 371.500, 27.000], ["M9", 371.500, 29.000], ["M9", 371.500, 31.000], ["M9", 437.500, 17.000], ["M9", 437.500, 19.000], ["M9", 437.500, 21.000], ["M9", 437.500, 23.000], ["M9", 437.500, 25.000], ["M9", 437.500, 27.000], ["M9", 437.500, 29.000], ["M9", 437.500, 31.000], ["M9", 431.500, 17.000], ["M9", 431.500, 19.000], ["M9", 431.500, 21.000], ["M9", 431.500, 23.000], ["M9", 431.500, 25.000], ["M9", 431.500, 27.000], ["M9", 431.500, 29.000], ["M9", 431.500, 31.000], ["M9", 425.500, 17.000], ["M9", 425.500, 19.000], ["M9", 425.500, 21.000], ["M9", 425.500, 23.000], ["M9", 425.500, 25.000], ["M9", 425.500, 27.000], ["M9", 425.500, 29.000], ["M9", 425.500, 31.000], ["M9", 497.500, 17.000], ["M9", 497.500, 19.000], ["M9", 497.500, 21.000], ["M9", 497.500, 23.000], ["M9", 497.500, 25.000], ["M9", 497.500, 27.000], ["M9", 497.500, 29.000], ["M9", 497.500, 31.000], ["M9", 491.500, 17.000], ["M9", 491.500, 19.000], ["M9", 491.500, 21.000], ["M9", 491.500, 23.000], ["M9", 491.500, 25.000], ["M9", 491.500, 27.000], ["M9", 491.500, 29.000], ["M9", 491.500, 31.000], ["M9", 485.500, 17.000], ["M9", 485.500, 19.000], ["M9", 485.500, 21.000], ["M9", 485.500, 23.000], ["M9", 485.500, 25.000], ["M9", 485.500, 27.000], ["M9", 485.500, 29.000], ["M9", 485.500, 31.000], ["M9", 35.500, 65.000], ["M9", 35.500, 67.000], ["M9", 35.500, 69.000], ["M9", 35.500, 71.000], ["M9", 35.500, 73.000], ["M9", 35.500, 75.000], ["M9", 35.500, 77.000], ["M9", 35.500, 79.000], ["M9", 29.500, 65.000], ["M9", 29.500, 67.000], ["M9", 29.500, 69.000], ["M9", 29.500, 71.000], ["M9", 29.500, 73.000], ["M9", 29.500, 75.000], ["M9", 29.500, 77.000], ["M9", 29.500, 79.000], ["M9", 23.500, 65.000], ["M9", 23.500, 67.000], ["M9", 23.500, 69.000], ["M9", 23.500, 71.000], ["M9", 23.500, 73.000], ["M9", 23.500, 75.000], ["M9", 23.500, 77.000], ["M9", 23.500, 79.000], ["M9", 89.500, 65.000], ["M9", 89.500, 67.000], ["M9", 89.500, 69.000], ["M9", 89.500, 71.000], ["M9", 89.500, 73.000], ["M9", 89.500, 75.000], ["M9", 89.500, 77.000], ["M9", 89.500, 79.000], ["M9", 83.500, 65.000], ["M9", 83.500, 67.000], ["M9", 83.500, 69.000], ["M9", 83.500, 71.000], ["M9", 83.500, 73.000], ["M9", 83.500, 75.000], ["M9", 83.500, 77.000], ["M9", 83.500, 79.000], ["M9", 149.500, 65.000], ["M9", 149.500, 67.000], ["M9", 149.500, 69.000], ["M9", 149.500, 71.000], ["M9", 149.500, 73.000], ["M9", 149.500, 75.000], ["M9", 149.500, 77.000], ["M9", 149.500, 79.000], ["M9", 143.500, 65.000], ["M9", 143.500, 67.000], ["M9", 143.500, 69.000], ["M9", 143.500, 71.000], ["M9", 143.500, 73.000], ["M9", 143.500, 75.000], ["M9", 143.500, 77.000], ["M9", 143.500, 79.000], ["M9", 137.500, 65.000], ["M9", 137.500, 67.000], ["M9", 137.500, 69.000], ["M9", 137.500, 71.000], ["M9", 137.500, 73.000], ["M9", 137.500, 75.000], ["M9", 137.500, 77.000], ["M9", 137.500, 79.000], ["M9", 209.500, 65.000], ["M9", 209.500, 67.000], ["M9", 209.500, 69.000], ["M9", 209.500, 71.000], ["M9", 209.500, 73.000], ["M9", 209.500, 75.000], ["M9", 209.500, 77.000], ["M9", 209.500, 79.000], ["M9", 203.500, 65.000], ["M9", 203.500, 67.000], ["M9", 203.500, 69.000], ["M9", 203.500, 71.000], ["M9", 203.500, 73.000], ["M9", 203.500, 75.000], ["M9", 203.500, 77.000], ["M9", 203.500, 79.000], ["M9", 197.500, 65.000], ["M9", 197.500, 67.000], ["M9", 197.500, 69.000], ["M9", 197.500, 71.000], ["M9", 197.500, 73.000], ["M9", 197.500, 75.000], ["M9", 197.500, 77.000], ["M9", 197.500, 79.000], ["M9", 263.500, 65.000], ["M9", 263.500, 67.000], ["M9", 263.500, 69.000], ["M9", 263.500, 71.000], ["M9", 263.500, 73.000], ["M9", 263.500, 75.000], ["M9", 263.500, 77.000], ["M9", 263.500, 79.000], ["M9", 257.500, 65.000], ["M9", 257.500, 67.000], ["M9", 257.500, 69.000], ["M9", 257.500, 71.000], ["M9", 257.500, 73.000], ["M9", 257.500, 75.000], ["M9", 257.500, 77.000], ["M9", 257.500, 79.000], ["M9", 251.500, 65.000], ["M9", 251.500, 67.000], ["M9", 251.500, 69.000], ["M9", 251.500, 71.000], ["M9", 251.500, 73.000], ["M9", 251.500, 75.000], ["M9", 251.500, 77.000], ["M9", 251.500, 79.000], ["M9", 323.500, 65.000], ["M9", 323.500, 67.000], ["M9", 323.500, 69.000], ["M9", 323.500, 71.000], ["M9", 323.500, 73.000], ["M9", 323.500, 75.000], ["M9", 323.500, 77.000], ["M9", 323.500, 79.000], ["M9", 317.500, 65.000], ["M9", 317.500, 67.000], ["M9", 317.500, 69.000], ["M9", 317.500, 71.000], ["M9", 317.500, 73.000], ["M9", 317.500, 75.000], ["M9", 317.500, 77.000], ["M9", 317.500, 79.000], ["M9", 311.500, 65.000], ["M9", 311.500, 67.000], ["M9", 311.500, 69.000], ["M9", 311.500, 71.000], ["M9", 311.500, 73.000], ["M9", 311.500, 75.000], ["M9", 311.500, 77.000], ["M9", 311.500, 79.000], ["M9", 377.500, 65.000], ["M9", 377.500, 67.000], ["M9", 377.500, 69.000], ["M9", 377.500, 71.000], ["M9", 377.500, 73.000], ["M9", 377.500, 75.000], ["M9", 377.500, 77.000], ["M9", 377.500, 79.000], ["M9", 371.500, 65.000], ["M9", 371.500, 67.000], ["M9", 371.500, 69.000], ["M9", 371.500, 71.000], ["M9", 371.500, 73.000], ["M9", 371.500, 75.000], ["M9", 371.500, 77.000], ["M9", 371.500, 79.000], ["M9", 437.500, 65.000], ["M9", 437.500, 67.000], ["M9", 437.500, 69.000], ["M9", 437.500, 71.000], ["M9", 437.500, 73.000], ["M9", 437.500, 75.000], ["M9", 437.500, 77.000], ["M9", 437.500, 79.000], ["M9", 431.500, 65.000], ["M9", 431.500, 67.000], ["M9", 431.500, 69.000], ["M9", 431.500, 71.000], ["M9", 431.500, 73.000], ["M9", 431.500, 75.000], ["M9", 431.500, 77.000], ["M9", 431.500, 79.000], ["M9", 425.500, 65.000], ["M9", 425.500, 67.000], ["M9", 425.500, 69.000], ["M9", 425.500, 71.000], ["M9", 425.500, 73.000], ["M9", 425.500, 75.000], ["M9", 425.500, 77.000], ["M9", 425.500, 79.000], ["M9", 497.500, 65.000], ["M9", 497.500, 67.000], ["M9", 497.500, 69.000], ["M9", 497.500, 71.000], ["M9", 497.500, 73.000], ["M9", 497.500, 75.000], ["M9", 497.500, 77.000], ["M9", 497.500, 79.000], ["M9", 491.500, 65.000], ["M9", 491.500, 67.000], ["M9", 491.500, 69.000], ["M9", 491.500, 71.000], ["M9", 491.500, 73.000], ["M9", 491.500, 75.000], ["M9", 491.500, 77.000], ["M9", 491.500, 79.000], ["M9", 485.500, 65.000], ["M9", 485.500, 67.000], ["M9", 485.500, 69.000], ["M9", 485.500, 71.000], ["M9", 485.500, 73.000], ["M9", 485.500, 75.000], ["M9", 485.500, 77.000], ["M9", 485.500, 79.000], ["M9", 35.500, 113.000], ["M9", 35.500, 115.000], ["M9", 35.500, 117.000], ["M9", 35.500, 119.000], ["M9", 35.500, 121.000], ["M9", 35.500, 123.000], ["M9", 35.500, 125.000], ["M9", 35.500, 127.000], ["M9", 29.500, 113.000], ["M9", 29.500, 115.000], ["M9", 29.500, 117.000], ["M9", 29.500, 119.000], ["M9", 29.500, 121.000], ["M9", 29.500, 123.000], ["M9", 29.500, 125.000], ["M9", 29.500, 127.000], ["M9", 23.500, 113.000], ["M9", 23.500, 115.000], ["M9", 23.500, 117.000], ["M9", 23.500, 119.000], ["M9", 23.500, 121.000], ["M9", 23.500, 123.000], ["M9", 23.500, 125.000], ["M9", 23.500, 127.000], ["M9", 89.500, 113.000], ["M9", 89.500, 115.000], ["M9", 89.500, 117.000], ["M9", 89.500, 119.000], ["M9", 89.500, 121.000], ["M9", 89.500, 123.000], ["M9", 89.500, 125.000], ["M9", 89.500, 127.000], ["M9", 83.500, 113.000], ["M9", 83.500, 115.000], ["M9", 83.500, 117.000], ["M9", 83.500, 119.000], ["M9", 83.500, 121.000], ["M9", 83.500, 123.000], ["M9", 83.500, 125.000], ["M9", 83.500, 127.000], ["M9", 149.500, 113.000], ["M9", 149.500, 115.000], ["M9", 149.500, 117.000], ["M9", 149.500, 119.000], ["M9", 149.500, 121.000], ["M9", 149.500, 123.000], ["M9", 149.500, 125.000], ["M9", 149.500, 127.000], ["M9", 143.500, 113.000], ["M9", 143.500, 115.000], ["M9", 143.500, 117.000], ["M9", 143.500, 119.000], ["M9", 143.500, 121.000], ["M9", 143.500, 123.000], ["M9", 143.500, 125.000], ["M9", 143.500, 127.000], ["M9", 137.500, 113.000], ["M9", 137.500, 115.000], ["M9", 137.500, 117.000], ["M9", 137.500, 119.000], ["M9", 137.500, 121.000], ["M9", 137.500, 123.000], ["M9", 137.500, 125.000], ["M9", 137.500, 127.000], ["M9", 209.500, 113.000], ["M9", 209.500, 115.000], ["M9", 209.500, 117.000], ["M9", 209.500, 119.000], ["M9", 209.500, 121.000], ["M9", 209.500, 123.000], ["M9", 209.500, 125.000], ["M9", 209.500, 127.000], ["M9", 203.500, 113.000], ["M9", 203.500, 115.000], ["M9", 203.500, 117.000], ["M9", 203.500, 119.000], ["M9", 203.500, 121.000], ["M9", 203.500, 123.000], ["M9", 203.500, 125.000], ["M9", 203.500, 127.000], ["M9", 197.500, 113.000], ["M9", 197.500, 115.000], ["M9", 197.500, 117.000], ["M9", 197.500, 119.000], ["M9", 197.500, 121.000], ["M9", 197.500, 123.000], ["M9", 197.500, 125.000], ["M9", 197.500, 127.000], ["M9", 263.500, 113.000], ["M9", 263.500, 115.000], ["M9", 263.500, 117.000], ["M9", 263.500, 119.000], ["M9", 263.500, 121.000], ["M9", 263.500, 123.000], ["M9", 263.500, 125.000], ["M9", 263.500, 127.000], ["M9", 257.500, 113.000], ["M9", 257.500, 115.000], ["M9", 257.500, 117.000], ["M9", 257.500, 119.000], ["M9", 257.500, 121.000], ["M9", 257.500, 123.000], ["M9", 257.500, 125.000], ["M9", 257.500, 127.000], ["M9", 251.500, 113.000], ["M9", 251.500, 115.000], ["M9", 251.500, 117.000], ["M9", 251.500, 119.000], ["M9", 251.500, 121.000], ["M9", 251.500, 123.000], ["M9", 251.500, 125.000], ["M9", 251.500, 127.000], ["M9", 323.500, 113.000], ["M9", 323.500, 115.000], ["M9", 323.500, 117.000], ["M9", 323.500, 119.000], ["M9", 323.500, 121.000], ["M9", 323.500, 123.000], ["M9", 323.500, 125.000], ["M9", 323.500, 127.000], ["M9", 317.500, 113.000], ["M9", 317.500, 115.000], ["M9", 317.500, 117.000], ["M9", 317.500, 119.000], ["M9", 317.500, 121.000], ["M9", 317.500, 123.000], ["M9", 317.500, 125.000], ["M9", 317.500, 127.000], ["M9", 311.500, 113.000], ["M9", 311.500, 115.000], ["M9", 311.500, 117.000], ["M9", 311.500, 119.000], ["M9", 311.500, 121.000], ["M9", 311.500, 123.000], ["M9", 311.500, 125.000], ["M9", 311.500, 127.000], ["M9", 377.500, 113.000], ["M9", 377.500, 115.000], ["M9", 377.500, 117.000], ["M9", 377.500, 119.000], ["M9", 377.500, 121.000], ["M9", 377.500, 123.000], ["M9", 377.500, 125.000], ["M9", 377.500, 127.000], ["M9", 371.500, 113.000], ["M9", 371.500, 115.000], ["M9", 371.500, 117.000], ["M9", 371.500, 119.000], ["M9", 371.500, 121.000], ["M9", 371.500, 123.000], ["M9", 371.500, 125.000], ["M9", 371.500, 127.000], ["M9", 437.500, 113.000], ["M9", 437.500, 115.000], ["M9", 437.500, 117.000], ["M9", 437.500, 119.000], ["M9", 437.500, 121.000], ["M9", 437.500, 123.000], ["M9", 437.500, 125.000], ["M9", 437.500, 127.000], ["M9", 431.500, 113.000], ["M9", 431.500, 115.000], ["M9", 431.500, 117.000], ["M9", 431.500, 119.000], ["M9", 431.500, 121.000], ["M9", 431.500, 123.000], ["M9", 431.500, 125.000], ["M9", 431.500, 127.000], ["M9", 425.500, 113.000], ["M9", 425.500, 115.000], ["M9", 425.500, 117.000], ["M9", 425.500, 119.000], ["M9", 425.500, 121.000], ["M9", 425.500, 123.000], ["M9", 425.500, 125.000], ["M9", 425.500, 127.000], ["M9", 497.500, 113.000], ["M9", 497.500, 115.000], ["M9", 497.500, 117.000], ["M9", 497.500, 119.000], ["M9", 497.500, 121.000], ["M9", 497.500, 123.000], ["M9", 497.500, 125.000], ["M9", 497.500, 127.000], ["M9", 491.500, 113.000], ["M9", 491.500, 115.000], ["M9", 491.500, 117.000], ["M9", 491.500, 119.000], ["M9", 491.500, 121.000], ["M9", 491.500, 123.000], ["M9", 491.500, 125.000], ["M9", 491.500, 127.000], ["M9", 485.500, 113.000], ["M9", 485.500, 115.000], ["M9", 485.500, 117.000], ["M9", 485.500, 119.000], ["M9", 485.500, 121.000], ["M9", 485.500, 123.000], ["M9", 485.500, 125.000], ["M9", 485.500, 127.000]]
sources.VSS = [["M9", 62.500, 29.000], ["M9", 62.500, 31.000], ["M9", 62.500, 33.000], ["M9", 62.500, 35.000], ["M9", 62.500, 37.000], ["M9", 62.500, 39.000], ["M9", 62.500, 41.000], ["M9", 62.500, 43.000], ["M9", 56.500, 29.000], ["M9", 56.500, 31.000], ["M9", 56.500, 33.000], ["M9", 56.500, 35.000], ["M9", 56.500, 37.000], ["M9", 56.500, 39.000], ["M9", 56.500, 41.000], ["M9", 56.500, 43.000], ["M9", 50.500, 29.000], ["M9", 50.500, 31.000], ["M9", 50.500, 33.000], ["M9", 50.500, 35.000], ["M9", 50.500, 37.000], ["M9", 50.500, 39.000], ["M9", 50.500, 41.000], ["M9", 50.500, 43.000], ["M9", 122.500, 29.000], ["M9", 122.500, 31.000], ["M9", 122.500, 33.000], ["M9", 122.500, 35.000], ["M9", 122.500, 37.000], ["M9", 122.500, 39.000], ["M9", 122.500, 41.000], ["M9", 122.500, 43.000], ["M9", 116.500, 29.000], ["M9", 116.500, 31.000], ["M9", 116.500, 33.000], ["M9", 116.500, 35.000], ["M9", 116.500, 37.000], ["M9", 116.500, 39.000], ["M9", 116.500, 41.000], ["M9", 116.500, 43.000], ["M9", 110.500, 29.000], ["M9", 110.500, 31.000], ["M9", 110.500, 33.000], ["M9", 110.500, 35.000], ["M9", 110.500, 37.000], ["M9", 110.500, 39.000], ["M9", 110.500, 41.000], ["M9", 110.500, 43.000], ["M9", 176.500, 29.000], ["M9", 176.500, 31.000], ["M9", 176.500, 33.000], ["M9", 176.500, 35.000], ["M9", 176.500, 37.000], ["M9", 176.500, 39.000], ["M9", 176.500, 41.000], ["M9", 176.500, 43.000], ["M9", 170.500, 29.000], ["M9", 170.500, 31.000], ["M9", 170.500, 33.000], ["M9", 170.500, 35.000], ["M9", 170.500, 37.000], ["M9", 170.500, 39.000], ["M9", 170.500, 41.000], ["M9", 170.500, 43.000], ["M9", 236.500, 29.000], ["M9", 236.500, 31.000], ["M9", 236.500, 33.000], ["M9", 236.500, 35.000], ["M9", 236.500, 37.000], ["M9", 236.500, 39.000], ["M9", 236.500, 41.000], ["M9", 236.500, 43.000], ["M9", 230.500, 29.000], ["M9", 230.500, 31.000], ["M9", 230.500, 33.000], ["M9", 230.500, 35.000], ["M9", 230.500, 37.000], ["M9", 230.500, 39.000], ["M9", 230.500, 41.000], ["M9", 230.500, 43.000], ["M9", 224.500, 29.000], ["M9", 224.500, 31.000], ["M9", 224.500, 33.000], ["M9", 224.500, 35.000], ["M9", 224.500, 37.000], ["M9", 224.500, 39.000], ["M9", 224.500, 41.000], ["M9", 224.500, 43.000], ["M9", 290.500, 29.000], ["M9", 290.500, 31.000], ["M9", 290.500, 33.000], ["M9", 290.500, 35.000], ["M9", 290.500, 37.000], ["M9", 290.500, 39.000], ["M9", 290.500, 41.000], ["M9", 290.500, 43.000], ["M9", 284.500, 29.000], ["M9", 284.500, 31.000], ["M9", 284.500, 33.000], ["M9", 284.500, 35.000], ["M9", 284.500, 37.000], ["M9", 284.500, 39.000], ["M9", 284.500, 41.000], ["M9", 284.500, 43.000], ["M9", 350.500, 29.000], ["M9", 350.500, 31.000], ["M9", 350.500, 33.000], ["M9", 350.500, 35.000], ["M9", 350.500, 37.000], ["M9", 350.500, 39.000], ["M9", 350.500, 41.000], ["M9", 350.500, 43.000], ["M9", 344.500, 29.000], ["M9", 344.500, 31.000], ["M9", 344.500, 33.000], ["M9", 344.500, 35.000], ["M9", 344.500, 37.000], ["M9", 344.500, 39.000], ["M9", 344.500, 41.000], ["M9", 344.500, 43.000], ["M9", 338.500, 29.000], ["M9", 338.500, 31.000], ["M9", 338.500, 33.000], ["M9", 338.500, 35.000], ["M9", 338.500, 37.000], ["M9", 338.500, 39.000], ["M9", 338.500, 41.000], ["M9", 338.500, 43.000], ["M9", 410.500, 29.000], ["M9", 410.500, 31.000], ["M9", 410.500, 33.000], ["M9", 410.500, 35.000], ["M9", 410.500, 37.000], ["M9", 410.500, 39.000], ["M9", 410.500, 41.000], ["M9", 410.500, 43.000], ["M9", 404.500, 29.000], ["M9", 404.500, 31.000], ["M9", 404.500, 33.000], ["M9", 404.500, 35.000], ["M9", 404.500, 37.000], ["M9", 404.500, 39.000], ["M9", 404.500, 41.000], ["M9", 404.500, 43.000], ["M9", 398.500, 29.000], ["M9", 398.500, 31.000], ["M9", 398.500, 33.000], ["M9", 398.500, 35.000], ["M9", 398.500, 37.000], ["M9", 398.500, 39.000], ["M9", 398.500, 41.000], ["M9", 398.500, 43.000], ["M9", 464.500, 29.000], ["M9", 464.500, 31.000], ["M9", 464.500, 33.000], ["M9", 464.500, 35.000], ["M9", 464.500, 37.000], ["M9", 464.500, 39.000], ["M9", 464.500, 41.000], ["M9", 464.500, 43.000], ["M9", 458.500, 29.000], ["M9", 458.500, 31.000], ["M9", 458.500, 33.000], ["M9", 458.500, 35.000], ["M9", 458.500, 37.000], ["M9", 458.500, 39.000], ["M9", 458.500, 41.000], ["M9", 458.500, 43.000], ["M9", 524.500, 29.000], ["M9", 524.500, 31.000], ["M9", 524.500, 33.000], ["M9", 524.500, 35.000], ["M9", 524.500, 37.000], ["M9", 524.500, 39.000], ["M9", 524.500, 41.000], ["M9", 524.500, 43.000], ["M9", 518.500, 29.000], ["M9", 518.500, 31.000], ["M9", 518.500, 33.000], ["M9", 518.500, 35.000], ["M9", 518.500, 37.000], ["M9", 518.500, 39.000], ["M9", 518.500, 41.000], ["M9", 518.500, 43.000], ["M9", 512.500, 29.000], ["M9", 512.500, 31.000], ["M9", 512.500, 33.000], ["M9", 512.500, 35.000], ["M9", 512.500, 37.000], ["M9", 512.500, 39.000], ["M9", 512.500, 41.000], ["M9", 512.500, 43.000], ["M9", 62.500, 77.000], ["M9", 62.500, 79.000], ["M9", 62.500, 81.000], ["M9", 62.500, 83.000], ["M9", 62.500, 85.000], ["M9", 62.500, 87.000], ["M9", 62.500, 89.000], ["M9", 62.500, 91.000], ["M9", 56.500, 77.000], ["M9", 56.500, 79.000], ["M9", 56.500, 81.000], ["M9", 56.500, 83.000], ["M9", 56.500, 85.000], ["M9", 56.500, 87.000], ["M9", 56.500, 89.000], ["M9", 56.500, 91.000], ["M9", 50.500, 77.000], ["M9", 50.500, 79.000], ["M9", 50.500, 81.000], ["M9", 50.500, 83.000], ["M9", 50.500, 85.000], ["M9", 50.500, 87.000], ["M9", 50.500, 89.000], ["M9", 50.500, 91.000], ["M9", 122.500, 77.000], ["M9", 122.500, 79.000], ["M9", 122.500, 81.000], ["M9", 122.500, 83.000], ["M9", 122.500, 85.000], ["M9", 122.500, 87.000], ["M9", 122.500, 89.000], ["M9", 122.500, 91.000], ["M9", 116.500, 77.000], ["M9", 116.500, 79.000], ["M9", 116.500, 81.000], ["M9", 116.500, 83.000], ["M9", 116.500, 85.000], ["M9", 116.500, 87.000], ["M9", 116.500, 89.000], ["M9", 116.500, 91.000], ["M9", 110.500, 77.000], ["M9", 110.500, 79.000], ["M9", 110.500, 81.000], ["M9", 110.500, 83.000], ["M9", 110.500, 85.000], ["M9", 110.500, 87.000], ["M9", 110.500, 89.000], ["M9", 110.500, 91.000], ["M9", 176.500, 77.000], ["M9", 176.500, 79.000], ["M9", 176.500, 81.000], ["M9", 176.500, 83.000], ["M9", 176.500, 85.000], ["M9", 176.500, 87.000], ["M9", 176.500, 89.000], ["M9", 176.500, 91.000], ["M9", 170.500, 77.000], ["M9", 170.500, 79.000], ["M9", 170.500, 81.000], ["M9", 170.500, 83.000], ["M9", 170.500, 85.000], ["M9", 170.500, 87.000], ["M9", 170.500, 89.000], ["M9", 170.500, 91.000], ["M9", 236.500, 77.000], ["M9", 236.500, 79.000], ["M9", 236.500, 81.000], ["M9", 236.500, 83.000], ["M9", 236.500, 85.000], ["M9", 236.500, 87.000], ["M9", 236.500, 89.000], ["M9", 236.500, 91.000], ["M9", 230.500, 77.000], ["M9", 230.500, 79.000], ["M9", 230.500, 81.000], ["M9", 230.500, 83.000], ["M9", 230.500, 85.000], ["M9", 230.500, 87.000], ["M9", 230.500, 89.000], ["M9", 230.500, 91.000], ["M9", 224.500, 77.000], ["M9", 224.500, 79.000], ["M9", 224.500, 81.000], ["M9", 224.500, 83.000], ["M9", 224.500, 85.000], ["M9", 224.500, 87.000], ["M9", 224.500, 89.000], ["M9", 224.500, 91.000], ["M9", 290.500, 77.000], ["M9", 290.500, 79.000], ["M9", 290.500, 81.000], ["M9", 290.500, 83.000], ["M9", 290.500, 85.000], ["M9", 290.500, 87.000], ["M9", 290.500, 89.000], ["M9", 290.500, 91.000], ["M9", 284.500, 77.000], ["M9", 284.500, 79.000], ["M9", 284.500, 81.000], ["M9", 284.500, 83.000], ["M9", 284.500, 85.000], ["M9", 284.500, 87.000], ["M9", 284.500, 89.000], ["M9", 284.500, 91.000], ["M9", 350.500, 77.000], ["M9", 350.500, 79.000], ["M9", 350.500, 81.000], ["M9", 350.500, 83.000], ["M9", 350.500, 85.000], ["M9", 350.500, 87.000], ["M9", 350.500, 89.000], ["M9", 350.500, 91.000], ["M9", 344.500, 77.000], ["M9", 344.500, 79.000], ["M9", 344.500, 81.000], ["M9", 344.500, 83.000], ["M9", 344.500, 85.000], ["M9", 344.500, 87.000], ["M9", 344.500, 89.000], ["M9", 344.500, 91.000], ["M9", 338.500, 77.000], ["M9", 338.500, 79.000], ["M9", 338.500, 81.000], ["M9", 338.500, 83.000], ["M9", 338.500, 85.000], ["M9", 338.500, 87.000], ["M9", 338.500, 89.000], ["M9", 338.500, 91.000], ["M9", 410.500, 77.000], ["M9", 410.500, 79.000], ["M9", 410.500, 81.000], ["M9", 410.500, 83.000], ["M9", 410.500, 85.000], ["M9", 410.500, 87.000], ["M9", 410.500, 89.000], ["M9", 410.500, 91.000], ["M9", 404.500, 77.000], ["M9", 404.500, 79.000], ["M9", 404.500, 81.000], ["M9", 404.500, 83.000], ["M9", 404.500, 85.000], ["M9", 404.500, 87.000], ["M9", 404.500, 89.000], ["M9", 404.500, 91.000], ["M9", 398.500, 77.000], ["M9", 398.500, 79.000], ["M9", 398.500, 81.000], ["M9", 398.500, 83.000], ["M9", 398.500, 85.000], ["M9", 398.500, 87.000], ["M9", 398.500, 89.000], ["M9", 398.500, 91.000], ["M9", 464.500, 77.000], ["M9", 464.500, 79.000], ["M9", 464.500, 81.000], ["M9", 464.500, 83.000], ["M9", 464.500, 85.000], ["M9", 464.500, 87.000], ["M9", 464.500, 89.000], ["M9", 464.500, 91.000], ["M9", 458.500, 77.000], ["M9", 458.500, 79.000], ["M9", 458.500, 81.000], ["M9", 458.500, 83.000], ["M9", 458.500, 85.000], ["M9", 458.500, 87.000], ["M9", 458.500, 89.000], ["M9", 458.500, 91.000], ["M9", 524.500, 77.000], ["M9", 524.500, 79.000], ["M9", 524.500, 81.000], ["M9", 524.500, 83.000], ["M9", 524.500, 85.000], ["M9", 524.500, 87.000], ["M9", 524.500, 89.000], ["M9", 524.500, 91.000], ["M9", 518.500, 77.000], ["M9", 518.500, 79.000], ["M9", 518.500, 81.000], ["M9", 518.500, 83.000], ["M9", 518.500, 85.000], ["M9", 518.500, 87.000], ["M9", 518.500, 89.000], ["M9", 518.500, 91.000], ["M9", 512.500, 77.000], ["M9", 512.500, 79.000], ["M9", 512.500, 81.000], ["M9", 512.500, 83.000], ["M9", 512.500, 85.000], ["M9", 512.500, 87.000], ["M9", 512.500, 89.000], ["M9", 512.500, 91.000], ["M9", 62.500, 125.000], ["M9", 62.500, 127.000], ["M9", 62.500, 129.000], ["M9", 62.500, 131.000], ["M9", 62.500, 133.000], ["M9", 62.500, 135.000], ["M9", 62.500, 137.000], ["M9", 62.500, 139.000], ["M9", 56.500, 125.000], ["M9", 56.500, 127.000], ["M9", 56.500, 129.000], ["M9", 56.500, 131.000], ["M9", 56.500, 133.000], ["M9", 56.500, 135.000], ["M9", 56.500, 137.000], ["M9", 56.500, 139.000], ["M9", 50.500, 125.000], ["M9", 50.500, 127.000], ["M9", 50.500, 129.000], ["M9", 50.500, 131.000], ["M9", 50.500, 133.000], ["M9", 50.500, 135.000], ["M9", 50.500, 137.000], ["M9", 50.500, 139.000], ["M9", 122.500, 125.000], ["M9", 122.500, 127.000], ["M9", 122.500, 129.000], ["M9", 122.500, 131.000], ["M9", 122.500, 133.000], ["M9", 122.500, 135.000], ["M9", 122.500, 137.000], ["M9", 122.500, 139.000], ["M9", 116.500, 125.000], ["M9", 116.500, 127.000], ["M9", 116.500, 129.000], ["M9", 116.500, 131.000], ["M9", 116.500, 133.000], ["M9", 116.500, 135.000], ["M9", 116.500, 137.000], ["M9", 116.500, 139.000], ["M9", 110.500, 125.000], ["M9", 110.500, 127.000], ["M9", 110.500, 129.000], ["M9", 110.500, 131.000], ["M9", 110.500, 133.000], ["M9", 110.500, 135.000], ["M9", 110.500, 137.000], ["M9", 110.500, 139.000], ["M9", 176.500, 125.000], ["M9", 176.500, 127.000], ["M9", 176.500, 129.000], ["M9", 176.500, 131.000], ["M9", 176.500, 133.000], ["M9", 176.500, 135.000], ["M9", 176.500, 137.000], ["M9", 176.500, 139.000], ["M9", 170.500, 125.000], ["M9", 170.500, 127.000], ["M9", 170.500, 129.000], ["M9", 170.500, 131.000], ["M9", 170.500, 133.000], ["M9", 170.500, 135.000], ["M9", 170.500, 137.000], ["M9", 170.500, 139.000], ["M9", 236.500, 125.000], ["M9", 236.500, 127.000], ["M9", 236.500, 129.000], ["M9", 236.500, 131.000], ["M9", 236.500, 133.000], ["M9", 236.500, 135.000], ["M9", 236.500, 137.000], ["M9", 236.500, 139.000], ["M9", 230.500, 125.000], ["M9", 230.500, 127.000], ["M9", 230.500, 129.000], ["M9", 230.500, 131.000], ["M9", 230.500, 133.000], ["M9", 230.500, 135.000], ["M9", 230.500, 137.000], ["M9", 230.500, 139.000], ["M9", 224.500, 125.000], ["M9", 224.500, 127.000], ["M9", 224.500, 129.000], ["M9", 224.500, 131.000], ["M9", 224.500, 133.000], ["M9", 224.500, 135.000], ["M9", 224.500, 137.000], ["M9", 224.500, 139.000], ["M9", 290.500, 125.000], ["M9", 290.500, 127.000], ["M9", 290.500, 129.000], ["M9", 290.500, 131.000], ["M9", 290.500, 133.000], ["M9", 290.500, 135.000], ["M9", 290.500, 137.000], ["M9", 290.500, 139.000], ["M9", 284.500, 125.000], ["M9", 284.500, 127.000], ["M9", 284.500, 129.000], ["M9", 284.500, 131.000], ["M9", 284.500, 133.000], ["M9", 284.500, 135.000], ["M9", 284.500, 137.000], ["M9", 284.500, 139.000], ["M9", 350.500, 125.000], ["M9", 350.500, 127.000], ["M9", 350.500, 129.000], ["M9", 350.500, 131.000], ["M9", 350.500, 133.000], ["M9", 350.500, 135.000], ["M9", 350.500, 137.000], ["M9", 350.500, 139.000], ["M9", 344.500, 125.000], ["M9", 344.500, 127.000], ["M9", 344.500, 129.000], ["M9", 344.500, 131.000], ["M9", 344.500, 133.000], ["M9", 344.500, 135.000], ["M9", 344.500, 137.000], ["M9", 344.500, 139.000], ["M9", 338.500, 125.000], ["M9", 338.500, 127.000], ["M9", 338.500, 129.000], ["M9", 338.500, 131.000], ["M9", 338.500, 133.000], ["M9", 338.500, 135.000], ["M9", 338.500, 137.000], ["M9", 338.500, 139.000], ["M9", 410.500, 125.000], ["M9", 410.500, 127.000], ["M9", 410.500, 129.000], ["M9", 410.500, 131.000], ["M9", 410.500, 133.000], ["M9", 410.500, 135.000], ["M9", 410.500, 137.000], ["M9", 410.500, 139.000], ["M9", 404.500, 125.000], ["M9", 404.500, 127.000], ["M9", 404.500, 129.000], ["M9", 404.500, 131.000], ["M9", 404.500, 133.000], ["M9", 404.500, 135.000], ["M9", 404.500, 137.000], ["M9", 404.500, 139.000], ["M9", 398.500, 125.000], ["M9", 398.500, 127.000], ["M9", 398.500, 129.000], ["M9", 398.500, 131.000], ["M9", 398.500, 133.000], ["M9", 398.500, 135.000], ["M9", 398.500, 137.000], ["M9", 398.500, 139.000], ["M9", 464.500, 125.000], ["M9", 464.500, 127.000], ["M9", 464.500, 129.000], ["M9", 464.500, 131.000], ["M9", 464.500, 133.000], ["M9", 464.500, 135.000], ["M9", 464.500, 137.000], ["M9", 464.500, 139.000], ["M9", 458.500, 125.000], ["M9", 458.500, 127.000], ["M9", 458.500, 129.000], ["M9", 458.500, 131.000], ["M9", 458.500, 133.000], ["M9", 458.500, 135.000], ["M9", 458.500, 137.000], ["M9", 458.500, 139.000], ["M9", 524.500, 125.000], ["M9", 524.500, 127.000], ["M9", 524.500, 129.000], ["M9", 524.500, 131.000], ["M9", 524.500, 133.000], ["M9", 524.500, 135.000], ["M9", 524.500, 137.000], ["M9", 524.500, 139.000], ["M9", 518.500, 125.000], ["M9", 518.500, 127.000], ["M9", 518.500, 129.000], ["M9", 518.500, 131.000], ["M9", 518.500, 133.000], ["M9", 518.500, 135.000], ["M9", 518.500, 137.000], ["M9", 518.500, 139.000], ["M9", 512.500, 125.000], ["M9", 512.500, 127.000], ["M9", 512.500, 129.000], ["M9", 512.500, 131.000], ["M9", 512.500, 133.000], ["M9", 512.500, 135.000], ["M9", 512.500, 137.000], ["M9", 512.500, 139.000]]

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
scheme = "reset"
from = ["bridge_ready_reg"]
modes = ["shift"]
reason = "with the scan enable free in shift, the functional path of the core's view of the bridge reset into its two-flop reset synchronizer is seen in that mode too; the synchronizer is the one of the functional mode"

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

# The scan enable, timed in shift only
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.1]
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

# The committed abstract and timing views equal the ones the hand-off step writes
[[rebuilt]]
committed = "views/zcal_top.lef"
built = "build/views/zcal_top.lef"

[[rebuilt]]
committed = "views/zcal_top_*.lib"
built = "build/views/zcal_top_*.lib"
