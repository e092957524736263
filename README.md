# Zojila-CAL

Zojila-CAL is the interleave-mismatch calibration engine of a four-channel RF DAC transmit path, built on ASAP7 at 1.1 GHz. Each DAC interleaves eight sub-DACs. The engine averages each DAC's observation stream, correlates it against a training tone for every sub-DAC, measures how the offset, gain and skew trims move the result, and solves a 3x3 least-squares system per sub-DAC for new trims. It repeats until the residual falls below a programmed threshold. The block has two hardened levels: four identical partitions `zcal_dac` (one per DAC, with four 1R1W banks and a twiddle memory each) and the top `zcal_top` (APB, sequencer, measurement store, solver), with 24 SRAMs in all.

![Final zcal_dac](runs/images/zcal_dac_final.png)

![Final zcal_top](runs/images/zcal_top_final.png)

The partition `zcal_dac` is **signed off**: `signoff run signoff/zcal_dac.toml` gives SIGNOFF PASS on its final layout (run dac-final-4, rebuilt unchanged from an empty `build/` in top-eco-1's pass). The top `zcal_top` is **not signed off**. It is built to GDS on that partition (run top-eco-1: routed with no router violation, setup closed by a flavour-swap ECO), and its sign-off run fails on hold at FF and TT (-11.4 ps on two scan inputs), clock port skew and pclk slew, five signal slews and two clock fanouts, and static IR drop (5.06% on VDD and 6.25% on VSS against 2%). Open items stand in `signoff/pending`, each with its figure.

## Targets and results

Each figure names its run. Flow runs are listed in [runs/runs.rst](runs/runs.rst). Figures come from the sign-off command on extracted parasitics unless the last column names a script.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | setup slack `zcal_dac` +28.4 ps, `zcal_top` +13.8 ps (flat design +13.8 ps) | sign-off, dac-final-4 and top-eco-1; `scripts/flat_timing.sh` |
| hold at FF and TT, 8 ps uncertainty | met | `zcal_dac` +2.2 ps. `zcal_top` -11.4 ps at FF, -3.4 ps at TT (open). Flat design -11.4 ps, and -0.2 ps inside `u_dac0` (open) | sign-off; `scripts/flat_timing.sh` |
| folding throughput | 4 samples per cycle per DAC | 4.0 | bench run `workload` |
| DFT pass, cycles times lanes | at most 512 | 512 (`LANES` = 1) | bench run `workload` |
| RTL coverage, lines and branches | 90% | `zcal_dac` 99.4% and 98.7%, `zcal_top` 98.7% and 97.4% | sign-off |
| mutants caught | 85%, 70% in control logic | `zcal_dac` 96.7% and 90%, `zcal_top` 83.3% and 80% (open) | sign-off |
| cells at synthesis | ceilings 44,000 and 34,000 (1.5 times allowed) | 26,801 (`zcal_dac`), 35,149 (`zcal_top`); 136,318 cells placed in all levels | sign-off, top-eco-1 |
| SLVT share per level | at most 32% | 13.9% (`zcal_dac`), 10.4% (`zcal_top`) | `scripts/check_floorplan.tcl` |
| partition utilization | starts at 54% | 54.1% at the floorplan, 57.8% with padding in the final layout | `scripts/check_floorplan.tcl` |
| channels between partitions | at most 12 um | 10.56 um | `scripts/check_floorplan.tcl` |
| insertion delay, any flop of the flat design | at most 600 ps | 600.4 ps at SS at the store clocks (open); partitions' registers 489 to 568 ps | `scripts/check_clock.tcl` (flat), top-eco-1 |
| skew across all flops of the flat design | at most 100 ps | 169.8 ps at SS, 144.2 ps at FF (open); `zcal_dac` alone 34.9 ps | `scripts/check_clock.tcl` (flat), top-eco-1 |
| static IR drop | 1% partition, 2% top | `zcal_dac` 0.78%. `zcal_top` 5.06% VDD, 6.25% VSS (open) | sign-off |
| manufacturability rule check | zero counts | wires on reserved tracks 0 and missing padding 0 at both levels. Clock segments below the trunk layers: 86 in `zcal_dac`, 1,310 in `zcal_top` (open) | `scripts/check_rules.py` |
| DRC and LVS | kit decks | clean at both levels (the top's DRC on sampled windows) | sign-off |
| scan shift | every chain | 4 chains of 997 flops in `zcal_dac`, 19 chains through the whole design | `scripts/scan_shift.sh` |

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

The whole build and sign-off takes about four and a half hours, going by the stage times of this pass (the partition to its views in 35 minutes on 6 threads, the top's detailed routing in 75 minutes on 10 threads, each level's sign-off run 45 to 60 minutes). Routing repeats exactly only at the same thread count: the recorded partition runs used `THREADS=6` and the top's `THREADS=10`, so build the partition first. `make signoff` itself has not yet been run as one command.

    make dac-final dac-views THREADS=6
    make signoff THREADS=10

It builds both levels from the RTL to GDS, runs `signoff run` on `signoff/zcal_dac.toml` and then `signoff/zcal_top.toml`, and then the project's own checks (`scripts/signoff.sh`). The stages can also be run one by one, with outputs in `build/zcal_dac/` and `build/zcal_top/`:

    make dac-synth dac-floorplan dac-place dac-scan dac-cts dac-route dac-final dac-views dac-final-png
    make top-synth top-floorplan top-place top-scan top-cts top-route top-eco top-final top-final-png

`top-eco` swaps cell flavours on the routed top to close setup (`flow/zcal_top/eco.tcl`), and the top's final layout is built from its result.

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
