# Zojila-CAL

Zojila-CAL is the interleave-mismatch calibration engine of a four-channel RF DAC transmit path, built on ASAP7 at 1.1 GHz. Each DAC interleaves eight sub-DACs. The engine averages each DAC's observation stream, correlates it against a training tone for every sub-DAC, measures how the offset, gain and skew trims move the result, and solves a 3x3 least-squares system per sub-DAC for new trims. It repeats until the residual falls below a programmed threshold. The block has two hardened levels: four identical partitions `zcal_dac` (one per DAC, with four 1R1W banks and a twiddle memory each) and the top `zcal_top` (APB, sequencer, measurement store, solver), with 24 SRAMs in all.

![Placed zcal_top](runs/images/zcal_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at full size and meet setup at SS on placement parasitics. The partition has scan chains and a clock tree, and its routing reached zero violations once, but its final layout, GDS and views are not built yet. The top's back end and the full sign-off run are open.

## Targets and results

Each figure names its run. Flow runs are listed in [runs/runs.rst](runs/runs.rst), and bench figures come from `signoff run --only lock,design,bench` on the same commit. Placement timing is the flow's estimate with ideal clocks.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | WNS +4.5 ps (`zcal_dac`), +0.4 ps (`zcal_top`) after placement | runs dac-place-3, top-place-3 |
| hold at FF, 8 ps uncertainty | met | partition after its clock tree: +9.9 ps (placement estimates); top not built | run dac-cts-2 |
| folding throughput | 4 samples per cycle per DAC | 4.0 | bench run `workload` |
| DFT pass, cycles times lanes | at most 512 | 512 (`LANES` = 1) | bench run `workload` |
| RTL coverage, lines and branches | 90% | passed at both levels (partition's own bench alone: 99.4% lines, 97.7% branches) | `signoff run --only coverage` |
| cells at synthesis | ceilings 44,000 and 34,000 (1.5 times allowed) | 28,211 (`zcal_dac`), 35,013 (`zcal_top`) | [runs/lanes.rst](runs/lanes.rst), top synthesis |
| SLVT share per level | at most 32% | 16.4% and 10.7% of placed cells | placement reports |
| partition utilization | starts at 54% | 54.1% with padding at the floorplan | `scripts/check_floorplan.tcl` |
| channels between partitions | at most 12 um | 10.56 um | `scripts/check_floorplan.tcl` |
| insertion delay and skew | 600 ps and 100 ps overall; 200 ps and 35 ps planned inside a partition | partition alone: 370 ps and 97 ps at SS, 256 ps and 92 ps at FF (placement estimates), over its own budget | run dac-cts-2, `scripts/check_clock.tcl` |
| static IR drop | 1% partition, 2% top | not measured | |
| manufacturability rule check | zero counts | zero on the placed partition (supply stripes and padding of 22,564 cells); no routed database checked yet | `scripts/check_rules.py` in `make check` |
| DRC and LVS | kit decks | not run | |

## Using the repository

You need these tools on the path, as installed on the project's machines:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command (`signoff help`); only its SIGNOFF PASS signs a level off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, grid, scan replacement, placement, views |
| Verilator | testbench runs, through `signoff` |
| Icarus Verilog | the four-state reset check |
| Python 3 with NumPy and pytest | reference model, case files, layout pictures |
| ASAP7 platform at `$FLOW_HOME/platforms/asap7` | cells, memories, technology |

The test command, which CI runs through `.ci/run`:

    make check

It runs the model tests, the case-file check, the four-state reset check, the partition through placement with its floorplan check, `signoff run --early` at both levels, and `signoff run --only lock,design,bench,mutants,coverage` at both levels. It closes with a line of passed and failed steps. Open items stand in `signoff/pending`; the top's mutants (25 of 30 caught, 26 needed) are one of them.

The flow, by level and stage (outputs in `build/zcal_dac/` and `build/zcal_top/`):

    make dac-synth dac-floorplan dac-place dac-views dac-png
    make top-synth top-floorplan top-place top-png

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the memory models used in simulation |
| `tb/` | the self-checking testbench of `zcal_top` (ten runs) and the partition-level testbench of `zcal_dac` (four runs, listed as its extra bench) |
| `model/` | the bit-accurate Python model, its tests and the generator of `tests/cases/` |
| `tests/` | case files and bad inputs for the project's own checks |
| `flow/` | the Tcl flow library, per-level setup and floorplan, and the SDC of each mode |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | own checks (floorplan, four-state reset), CI steps and the layout picture |
| `doc/` | the specification, the interface specification and the design review |
| `runs/` | the run table, run records and layout pictures |

## Own checks

The sign-off command does not measure everything the specification asks for. These scripts cover the rest, and each is seen to fail on a bad input in `make check`:

| script | checks | bad input |
|---|---|---|
| `scripts/check_floorplan.tcl` | macro columns and orientation, halos, pin sides, a register within 10 um of every partition port, utilization, SLVT share, reserved-track obstructions, routing layers, scan flops; at the top the partition row, channels and store block | `tests/cases/bad_floorplan.tcl` |
| `scripts/check_rules.py` | the manufacturability rules: wire on reserved M6 and M7 tracks, clock trunk segments below the trunk layers, padded cells without a free site on each side; in CI on the placed partition, where only supply stripes and padding can be judged | `tests/cases/bad_reserved_wire.tcl` |
| `scripts/check_clock.tcl` | insertion delay (600 ps) and skew (100 ps) over every register clock pin of a level, one corner a session; at the top it will need the flat netlist | the placed partition, which has no clock tree |
| `scripts/reset_xcheck.sh` | no control output of `zcal_top` unknown after both resets and after each alone (Icarus, four-state) | `tests/cases/xcheck_lost_reset.patch` |

Still to be written: the scan shift simulation of every chain, flat timing across the hierarchy, and the flat form of the clock check. The rule check has not yet run on a routed database.
