# Zojila-CAL

Zojila-CAL is the interleave-mismatch calibration engine of a four-channel RF DAC transmit path, built on ASAP7 at 1.1 GHz. Each DAC interleaves eight sub-DACs. The engine averages each DAC's observation stream, correlates it against a training tone for every sub-DAC, measures how the offset, gain and skew trims move the result, and solves a 3x3 least-squares system per sub-DAC for new trims. It repeats until the residual falls below a programmed threshold. The block has two hardened levels: four identical partitions `zcal_dac` (one per DAC, with four 1R1W banks and a twiddle memory each) and the top `zcal_top` (APB, sequencer, measurement store, solver), with 24 SRAMs in all.

![Final zcal_dac](runs/images/zcal_dac_final.png)

![Final zcal_top](runs/images/zcal_top_final.png)

The partition `zcal_dac` is **signed off**: `signoff run signoff/zcal_dac.toml` gives SIGNOFF PASS on its final layout (run dac-final-4, rebuilt unchanged from an empty `build/` in the first pass, and judged again by `make signoff` in the second). The top `zcal_top` is **not signed off**. It is built to GDS on that partition (run top-final-5: a power grid of 1.92 um M8 and M9 straps, a clock tree balanced leaf by leaf, routed with no router violation, and a flavour-swap ECO for setup and slew). Its sign-off run (`signoff run signoff/zcal_top.toml`, 27 checks passed) ended SIGNOFF FAIL on two items: mutants stay open (25 of 30 caught against a bar of 26, the five survivors changing no port of the top), and `electrical` failed only because its pending row for eight slews was still listed after the ECO had fixed them; that row is removed, and `electrical` passed alone afterwards (`signoff run --only electrical`, 19 of 19 items). The project's own flat timing misses hold by 6.4 ps at FF across the boundary of `u_dac3`, and its rule check counts clock segments below the trunk layers at both levels. Open items stand in `signoff/pending`, each with its figure.

## Targets and results

Each figure names its run. Flow runs are listed in [runs/runs.rst](runs/runs.rst). Figures come from the sign-off command on extracted parasitics unless the last column names a script.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | setup slack `zcal_dac` +28.4 ps, `zcal_top` +23.1 ps (flat design +23.1 ps) | sign-off, dac-final-4 and top-final-5; `scripts/flat_timing.sh` |
| hold at FF and TT, 8 ps uncertainty | met | `zcal_dac` +2.2 ps, `zcal_top` +2.9 ps at FF and +11.2 ps at TT. Flat design -6.4 ps at FF and -3.3 ps at SS from `u_dac3` into the top (open); +0.5 ps inside the partitions | sign-off; `scripts/flat_timing.sh`, top-final-5 |
| folding throughput | 4 samples per cycle per DAC | 4.0 | bench run `workload` |
| DFT pass, cycles times lanes | at most 512 | 512 (`LANES` = 1) | bench run `workload` |
| RTL coverage, lines and branches | 90% | `zcal_dac` 99.4% and 98.7%, `zcal_top` 98.7% and 97.4% | sign-off |
| mutants caught | 85%, 70% in control logic | `zcal_dac` 96.7% and 90%, `zcal_top` 83.3% and 80% (open) | sign-off |
| cells at synthesis | ceilings 44,000 and 34,000 (1.5 times allowed) | 26,801 (`zcal_dac`), 35,149 (`zcal_top`); 136,318 cells in all levels | sign-off, top-final-5 |
| SLVT share per level | at most 32% | 13.9% (`zcal_dac`), 9.3% (`zcal_top`, top-final-4; top-final-5 has eight more) | `scripts/check_floorplan.tcl` |
| partition utilization | starts at 54% | 54.1% at the floorplan, 57.8% with padding in the final layout | `scripts/check_floorplan.tcl` |
| channels between partitions | at most 12 um | 10.56 um | `scripts/check_floorplan.tcl` |
| insertion delay, any flop of the flat design | at most 600 ps | 569.5 ps at SS; partitions' registers 494 to 568 ps, the top's 490 to 570 ps | `scripts/check_clock.tcl` (flat), top-final-5 |
| skew across all flops of the flat design | at most 100 ps | 79.1 ps at SS, 82.5 ps at FF; `zcal_dac` alone 34.9 ps | `scripts/check_clock.tcl` (flat), top-final-5 |
| static IR drop | 1% partition, 2% top | `zcal_dac` 0.78%, `zcal_top` 1.35% VDD, 1.41% VSS | sign-off, top-final-5 |
| manufacturability rule check | zero counts | wires on reserved tracks 0 and missing padding 0 at both levels. Clock segments below the trunk layers: 86 in `zcal_dac`, 1,246 in `zcal_top` (open) | `scripts/check_rules.py`, top-final-4 |
| DRC and LVS | kit decks | clean at both levels (the top's DRC on sampled windows, top-final-5) | sign-off |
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

The whole build and sign-off takes about four hours, going by the stage times of the last passes: the partition to its views in 35 minutes on 6 threads; the top on 10 threads in 5 minutes of placement, 10 of clock tree, 77 of routing (most of it detailed routing) and 5 for the ECO, final layout and GDS; then `make signoff` in about 90 minutes on 10 threads (the partition's sign-off run 12 minutes, the top's 36, the own checks the rest, of which the top's scan shift takes 20). Routing repeats exactly only at the same thread count: the recorded partition runs used `THREADS=6` and the top's `THREADS=10`, so build the partition first. `make signoff THREADS=10 RECORD=1` ran as one command on top-final-4 with both levels already built; it has not been run from a clean checkout.

    make dac-final dac-views THREADS=6
    make signoff THREADS=10

It builds both levels from the RTL to GDS, runs `signoff run` on `signoff/zcal_dac.toml` and then `signoff/zcal_top.toml`, and then the project's own checks (`scripts/signoff.sh`). The stages can also be run one by one, with outputs in `build/zcal_dac/` and `build/zcal_top/`:

    make dac-synth dac-floorplan dac-place dac-scan dac-cts dac-route dac-final dac-views dac-final-png
    make top-synth top-floorplan top-place top-scan top-cts top-route top-eco top-final top-final-png

`top-eco` swaps cell flavours on the routed top to close setup and slew (`flow/zcal_top/eco.tcl`), and the top's final layout is built from its result. With `RECORD=1`, `make signoff` also writes the sign-off figures to `runs/signoff.csv`.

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
| `flow/` | the Tcl flow library, per-level setup, floorplan, clock, trunk, clock-balancing and ECO scripts, and the SDC of each mode |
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
