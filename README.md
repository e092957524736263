# Zojila-CAL

Zojila-CAL is the interleave-mismatch calibration engine of a four-channel RF DAC transmit path, built on ASAP7 at 1.1 GHz. Each DAC interleaves eight sub-DACs. The engine averages each DAC's observation stream, correlates it against a training tone for every sub-DAC, measures how the offset, gain and skew trims move the result, and solves a 3x3 least-squares system per sub-DAC for new trims. It repeats until the residual falls below a programmed threshold. The block has two hardened levels: four identical partitions `zcal_dac` (one per DAC, with four 1R1W banks and a twiddle memory each) and the top `zcal_top` (APB, sequencer, measurement store, solver), with 24 SRAMs in all.

![Final zcal_dac](runs/images/zcal_dac_final.png)

The partition `zcal_dac` is **signed off**: `signoff run signoff/zcal_dac.toml` gives SIGNOFF PASS on its final layout (run dac-final-4). The top `zcal_top` is **not signed off**. Its placement, scan chains, clock tree and trunk and its global routing are built on the signed-off partition (run top-final-2), but its detailed routing had not finished when these results were recorded. So the top has no final layout or GDS yet, and its sign-off run and the flat checks across the hierarchy have not run. Open items stand in `signoff/pending`.

## Targets and results

Each figure names its run. Flow runs are listed in [runs/runs.rst](runs/runs.rst). Partition figures come from the sign-off command on dac-final-4, on extracted parasitics.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | `zcal_dac`: setup slack +28.4 ps. `zcal_top`: -25.0 ps after repair at global routing, detailed routing in progress | sign-off, dac-final-4; top-final-2 flow report |
| hold at FF (and SS), 8 ps uncertainty | met | `zcal_dac`: +2.2 ps. `zcal_top`: +9.3 ps at global routing | sign-off, dac-final-4; top-final-2 flow report |
| folding throughput | 4 samples per cycle per DAC | 4.0 | bench run `workload` |
| DFT pass, cycles times lanes | at most 512 | 512 (`LANES` = 1) | bench run `workload` |
| RTL coverage, lines and branches | 90% | `zcal_dac` 99.4% and 98.7% | sign-off, dac-final-4 |
| mutants caught | 85%, 70% in control logic | `zcal_dac` 96.7% and 90% | sign-off, dac-final-4 |
| cells at synthesis | ceilings 44,000 and 34,000 (1.5 times allowed) | 26,801 (`zcal_dac`), 35,201 (`zcal_top`) | sign-off, top synthesis |
| SLVT share per level | at most 32% | 13.9% (`zcal_dac`), 10.5% (`zcal_top` placed) | `scripts/check_floorplan.tcl` |
| partition utilization | starts at 54% | 54.1% at the floorplan, 57.8% with padding in the final layout | `scripts/check_floorplan.tcl` |
| channels between partitions | at most 12 um | 10.56 um | `scripts/check_floorplan.tcl` |
| insertion delay, any flop | at most 600 ps | `zcal_dac` alone: 254 ps at SS (mean 222 ps) from its pin. Flat design: not yet measured; on placement estimates the top registers sit at about 520 ps and the latest partition register at about 550 ps | partition views of dac-final-4; top-final-2 `4_cts.log` |
| skew across all flops | at most 100 ps | `zcal_dac` alone: 34.9 ps. Flat design: not yet measured; the four partition clock pins lie within 1 ps on placement estimates | sign-off, dac-final-4; top-final-2 `4_cts.log` |
| static IR drop | 1% partition, 2% top | `zcal_dac` 0.78%. `zcal_top`: not yet run | sign-off, dac-final-4 |
| manufacturability rule check | zero counts | `zcal_dac`: 0 wires on reserved tracks, 0 missing padding, 86 clock segments on M4 (listed as open). `zcal_top`: not yet run | `scripts/check_rules.py` |
| DRC and LVS | kit decks | `zcal_dac`: clean. `zcal_top`: not yet run | sign-off, dac-final-4 |

## Using the repository

You need these tools on the path, as installed on the project's machines:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command (`signoff help`); only its SIGNOFF PASS signs a level off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenSTA (`sta`) | floorplan, grid, scan, placement, clock tree, routing, views, flat timing |
| KLayout | GDS streaming |
| Verilator | testbench runs, through `signoff` |
| Icarus Verilog | the four-state reset check and the scan shift simulation |
| Python 3 with NumPy and pytest | reference model, case files, layout pictures |
| ASAP7 platform at `$FLOW_HOME/platforms/asap7` | cells, memories, technology |

The test command, which CI runs through `.ci/run`:

    make check

It runs the model tests, the case-file check, the four-state reset check, the partition through placement with its floorplan and rule checks, `signoff run --early` at both levels, and `signoff run --only lock,design,bench,mutants,coverage` at both levels. It closes with a line of passed and failed steps. Open items stand in `signoff/pending`.

The whole build and sign-off, which takes hours (the partition's detailed routing alone takes about 45 minutes on 8 threads):

    make signoff THREADS=8

It builds both levels from the RTL to GDS, runs `signoff run` on `signoff/zcal_dac.toml` and then `signoff/zcal_top.toml`, and then the project's own checks (`scripts/signoff.sh`). The stages can also be run one by one, with outputs in `build/zcal_dac/` and `build/zcal_top/`:

    make dac-synth dac-floorplan dac-place dac-scan dac-cts dac-route dac-final dac-views dac-final-png
    make top-synth top-floorplan top-place top-scan top-cts top-route top-final top-final-png

`runs/signoff.csv` is written by `signoff run --record` and holds the figures that later runs are compared with.

## RTL freeze

The RTL is frozen at commit aad5867 ("Answer an access in flight at a short core reset with apb_slverr"). Later RTL changes need a reason from a report, a review or a failing test.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the memory models used in simulation |
| `tb/` | the self-checking testbench of `zcal_top` (twelve runs) and the partition-level testbench of `zcal_dac` (seven runs, listed as its extra bench) |
| `model/` | the bit-accurate Python model, its tests and the generator of `tests/cases/` |
| `tests/` | case files, the benches of the own checks and bad inputs for them |
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock and trunk scripts, and the SDC of each mode |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | own checks, CI and sign-off steps, bump points and the layout picture |
| `doc/` | the specification, the interface specification, integration notes and the design review |
| `runs/` | the run table, run records, sign-off figures and layout pictures |

## Own checks

The sign-off command does not measure everything the specification asks for. These scripts cover the rest. Each has been seen to fail on a bad input; the column says where.

| script | checks | bad input |
|---|---|---|
| `scripts/check_floorplan.tcl` | macro columns and orientation, halos, pin sides, a register within 10 um of every partition port, utilization, SLVT share, reserved-track obstructions, routing layers, scan flops; at the top the partition row, channels and store block | `tests/cases/bad_floorplan.tcl`, in `make check` |
| `scripts/check_rules.py` | the manufacturability rules on a placed or routed database: wire on reserved M6 and M7 tracks, clock segments below the trunk layers other than pin access (within 3 um of a pin), padded cells without a free site on each side | `tests/cases/bad_reserved_wire.tcl`, in `make check` |
| `scripts/check_clock.tcl` | insertion delay (600 ps) and skew (100 ps) over every register clock pin, of one level or (`FLAT=1`) of the flat design, one corner a session | the placed partition without a tree (`make check`); `tests/cases/bad_clock_branch.sdc` (`make signoff`) |
| `scripts/flat_timing.tcl` | setup and hold of the flat design from both levels' netlists and SPEF, at SS and FF in both modes, with every loaded net annotated | `tests/cases/bad_spef_net.sh` (`make signoff`) |
| `scripts/scan_shift.sh` | a pattern shifted through every chain of a final netlist, the top with its partitions (19 chains) | `tests/cases/bad_scan_chain.tcl` and `bad_scan_netlist.tcl` |
| `scripts/reset_xcheck.sh` | no control output of `zcal_top` unknown after both resets and after each alone (Icarus, four-state) | `tests/cases/xcheck_lost_reset.patch`, in `make check` |
