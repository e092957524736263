# Zojila-CAL

Zojila-CAL is the interleave-mismatch calibration engine of a four-channel RF DAC transmit path, built on ASAP7 at 1.1 GHz. Each DAC interleaves eight sub-DACs. The engine averages each DAC's observation stream, correlates it against a training tone for every sub-DAC, measures how the offset, gain and skew trims move the result, and solves a 3x3 least-squares system per sub-DAC for new trims. It repeats until the residual falls below a programmed threshold. The block has two hardened levels: four identical partitions `zcal_dac` (one per DAC, with four 1R1W banks and a twiddle memory each) and the top `zcal_top` (APB, sequencer, measurement store, solver), with 24 SRAMs in all.

![Final zcal_top, top-14](runs/images/zcal_top_final14.png)

The clock-trunk rule is the specification's: the trunk is every clock net that reaches a clock sink more than 40 um from its driver, classified after the tree and stored with the database, and it is drawn by script as fixed wires on the trunk layers before signal routing (`flow/lib/trunk_route.py`). The partition's `clk` pin stands on M6 under an M7 riser, so the top's trunk meets it without a segment below M6. The partition's Liberty views carry the clock slew measured at the partition pins in the routed top.

**`zcal_dac` is signed off at the current constraints; `zcal_top` is not: its sign-off is OPEN on the mutant check alone.** Since d1c36d8 the partition's port budgets are those of the design specification (section Timing: `obs*` 470 ps, `trim*` 510 ps, the south buses 450 ps, and -35 ps minimum on every partition port), and `scan_en` is timed in the shift mode at both levels, in flat timing and in the timing views. Before that, the partition was constrained to 440, 480 and 300 ps with a minimum of 0, and `scan_en` was held at 1 in shift, so its switch between shift and capture had no check.

The current layouts are dac-final-13 and top-14, both built from an empty `build/` at 7e0db0a with the supply-gap stage of 263c41a ([runs/rebuild_final13.rst](runs/rebuild_final13.rst)). Their routing and timing are those of dac-final-12 and top-13. The top's grid no longer puts a via where one strap ends inside another, which had made M5 and M6 bend in the channels between partitions, and each level takes out the supply stacks whose M4 pads left wire ends under 40 nm away (13 in the partition, 32 in the top). `make signoff RECORD=1` on them, 2026-12-25, took 42 minutes and gave:

- dac-final-13: SIGNOFF PASS, 29 checks, setup +10.3 ps, hold +0.6 ps ([runs/zcal_dac_signoff_final13.txt](runs/zcal_dac_signoff_final13.txt)).
- top-14, on dac-final-13's views: SIGNOFF OPEN, 29 passed, open: mutants ([runs/zcal_top_signoff_top14.txt](runs/zcal_top_signoff_top14.txt)); setup +21.9 ps, hold +8.7 ps. The `signoff` step of `make signoff` counts an OPEN verdict as passed, because the command exits 0; only SIGNOFF PASS signs a level off.
- Own checks on the same layouts, all 24 steps passed: the wire-shape check finds no bend and no line-end gap under 40 nm on M4 to M7 over either whole layout, and fails on both of its bad inputs; flat timing meets setup (+12.8 ps at SS) and hold (+0.6 ps at FF, inside the partitions; `scan_en` into the top's multiplier +17.9 ps at FF) in both modes; the flat clock check gives insertion 532.6 ps and skew 65.3 ps at SS (343.7 and 55.7 ps at FF); the rule check counts zero on all three rules at both levels; scan shift passes through all 19 chains; the four-state reset check and the floorplan checks pass.

The views in `views/` are those of dac-final-13 and top-14, equal byte for byte to those of dac-final-12 and top-13. The open item:

| level | item | figure | state |
|---|---|---|---|
| `zcal_top` | mutants on the main bench | 25 of 30, bar 26 | open: the five survivors change no port ([runs/mutants.rst](runs/mutants.rst)); in `signoff/pending` |

The sign-off DRC reads a sample of the top's windows, and the kit's deck reports no line-end gap on adjacent M5 or M7 tracks, so `scripts/check_wires.py` measures both rules over each whole layout; it stands beside the sign-off, which does not judge the line-end rules. The testbench also runs at four correlator lanes in `make check` (`scripts/lanes_bench.sh`), because the sign-off bench runs only at the package's `LANES = 1`.

Release 1.0 is therefore not declared.

## Targets and results

All figures are from dac-final-13 and top-14 and the sign-off step of 2026-12-25 (`make signoff RECORD=1`, [runs/rebuild_final13.rst](runs/rebuild_final13.rst)), except the mutant figures on the main bench alone, which are from the release runs on the build of 2270b57; this sign-off step gave the top the same 83.3% and 85%. Flow runs are listed in [runs/runs.rst](runs/runs.rst). Figures come from the sign-off command on extracted parasitics unless the last column names a script.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | setup slack `zcal_dac` +10.3 ps, `zcal_top` +21.9 ps; flat design +12.8 ps | sign-off; `scripts/flat_timing.sh` |
| hold at FF and TT, 8 ps uncertainty | met | `zcal_dac` +0.6 ps, `zcal_top` +8.7 ps, sign-off; flat design +0.6 ps at FF and +19.2 ps at SS in both modes | sign-off; `scripts/flat_timing.sh` |
| folding throughput | 4 samples per cycle per DAC | 4.0 | bench run `workload` |
| DFT pass, cycles times lanes | at most 512 | 512 (`LANES` = 1) | bench run `workload` |
| RTL coverage, lines and branches | 90% | `zcal_dac` 99.4% and 98.0%, `zcal_top` 98.7% and 97.4% | sign-off |
| mutants caught | 85%, 70% in control logic | `zcal_dac` 86.7% and 85% on its main bench alone, `zcal_top` 83.3% and 85% (open) | sign-off release runs; [runs/mutants.rst](runs/mutants.rst) |
| cells at synthesis | ceilings 44,000 and 34,000 (1.5 times allowed) | 26,801 (`zcal_dac`), 36,024 (`zcal_top`) | sign-off |
| clock fanout | at most 20 | met at both levels | sign-off |
| SLVT share per level | at most 32% | 12.4% (`zcal_dac`), 11.5% (`zcal_top`) | `scripts/check_floorplan.tcl` |
| partition utilization | starts at 54% | 54.0% at the floorplan, 60.2% with padding in the final layout | sign-off; `scripts/check_floorplan.tcl` |
| register within 10 um of each partition port | every port | worst 4.9 um | `scripts/check_floorplan.tcl` |
| channels between partitions | at most 12 um | 10.56 um | `scripts/check_floorplan.tcl` |
| insertion delay, any flop of the flat design | at most 600 ps | 532.6 ps at SS, 343.7 ps at FF; partition `clk` pins within 2.3 ps at SS | `scripts/check_clock.tcl` (flat) |
| skew across all flops of the flat design | at most 100 ps | 65.3 ps at SS, 55.7 ps at FF | `scripts/check_clock.tcl` |
| static IR drop | 1% partition, 2% top | `zcal_dac` 0.78%, `zcal_top` 1.41% (9.84 mV, the worse of VDD and VSS) | sign-off |
| manufacturability rule check | zero counts | 0 on all three rules at both levels (`zcal_top`: 106 trunk nets, 2,577 segments and patches below the trunk layers examined), and no unlisted clock net over 50 um at either level | `scripts/check_rules.py`, [runs/rules_report.txt](runs/rules_report.txt) |
| DRC and LVS | kit decks | DRC, LVS and the sign-off routing check clean at both levels | sign-off |
| kit wire rules over the whole layout | no bend on M4 to M7, 40 nm between line ends on the same or an adjacent track | 0 bends and 0 gaps at both levels, after 13 and 32 supply stacks were taken out | `scripts/check_wires.py` |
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

It runs the model tests, the case-file check, the four-state reset check, the testbench at four correlator lanes, the wire-shape check on its bad inputs, the partition through placement with its floorplan and rule checks, `signoff run --early` at both levels, and `signoff run --only lock,design,bench,mutants,coverage` at both levels. It closes with a line of passed and failed steps. Open items stand in `signoff/pending`.

A plain `make signoff` builds both levels from the RTL to GDS, writes the hand-off views, and then runs `scripts/signoff.sh`: `signoff run` on `signoff/zcal_dac.toml`, then on `signoff/zcal_top.toml` on 10 threads beside the project's own checks on 5. Its default layout thread counts are those of the recorded runs (the partition on 6 threads, the top on 12), because routing repeats exactly only at the same count. `make -j2 signoff` lets the top's synthesis run beside the partition.

    make -j2 signoff RECORD=1

The stages can also be run one by one, with outputs in `build/zcal_dac/` and `build/zcal_top/`:

    make dac-synth dac-floorplan dac-place dac-scan dac-cts dac-trunk dac-route dac-final dac-views dac-final-png
    make top-synth top-floorplan top-place top-scan top-cts top-trunk top-route top-eco top-final top-final-png

`dac-trunk` and `top-trunk` classify the clock trunk after the tree and draw it as fixed wires (`flow/lib/trunk_route.py`, report in `build/LEVEL/reports/trunk.txt`). `top-eco` swaps cell flavours on the routed top to close setup and slew, and puts a buffer on any net still over the slew limit and delay cells on hold misses (with a 12 ps margin on paths from the top's input ports), routing only the touched nets again (`flow/zcal_top/eco.tcl`, `flow/lib/eco_hold.tcl`), and the top's final layout is built from its result. Ahead of the final stage, each level takes out the supply's stacks from an M2 rail to an M5 strap whose M4 pad leaves a line end of another wire less than 40 nm away on the same or an adjacent track, where the rail keeps two other stacks (`flow/lib/supply_gaps.py`, report in `build/LEVEL/reports/supply_gaps.txt`). The router is given no rule for such gaps. With `RECORD=1`, `make signoff` also writes the sign-off figures to `runs/signoff.csv`, which `signoff run --record` keeps for later runs to be compared with.

On the build of 2270b57 (dac-final-9 and top-final-9), the partition took 34 minutes from an empty `build/` to its views on 6 threads (routing 27 of them), the top 136 minutes from its floorplan to the end of its route stage on 10 threads (routing 111, beside other runs), its ECO, final and GDS stages 4 minutes, and the sign-off step 45 minutes: 221 minutes from the start to the end of the sign-off step ([runs/rebuild_final9.rst](runs/rebuild_final9.rst)). The top, redone from its trunk stage on that build (top-final-10), took 153 minutes to the end of the sign-off step: trunk 14, route 95, ECO to GDS 4, views 1.5 and sign-off 39 ([runs/rebuild_final10.rst](runs/rebuild_final10.rst)). Earlier builds on slower machines took up to 2.5 times as long ([runs/rebuild_final7.rst](runs/rebuild_final7.rst)).

Two more targets read the final layouts:

    make views          # hand-off views of both levels in build/views/, checked against each other
    make rules-report   # the rule-check report, runs/rules_report.txt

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
| `scripts/check_rules.py` | the manufacturability rules on a placed or routed database: wire on reserved M6 and M7 tracks; on the stored trunk list, segments below the trunk layers other than the drop at a pin (vias and at most one track pitch a layer), and clock nets outside the list that reach more than 50 um; padded cells without a free site on each side | `tests/cases/bad_reserved_wire.tcl` (`make check`), `bad_trunk_jog.py` and `bad_trunk_split.py` (`make signoff`) |
| `scripts/check_wires.py` | over each whole final GDS, the top with its partitions merged: no bend on M4 to M7, and 40 nm between facing line ends on the same or an adjacent track (the sign-off DRC reads only a sample of the top's windows, and its deck measures no line ends on adjacent M5 and M7 tracks) | `tests/cases/bad_wires.py` (`make check` and `make signoff`) |
| `scripts/rules_report.sh` | the rule-check report of both final layouts, with the objects checked and the trunk nets | a missing count fails it |
| `scripts/check_views.py` | every LEF pin of both levels has a Liberty pin at SS, TT and FF, a netlist port and a GDS label, the top's pins lie on their planned edges, and the SDC stands alone | `tests/cases/bad_lef_pin.sh` (`make views`) |
| `scripts/view_arcs.tcl` | the worst hold and setup slack through each partition's `cmd_*`, `twd_*` and `rsp_data[13]` pins, over the partition's timing view or flat, for comparing the two | none: it reports figures and judges nothing |
| `scripts/partition_clock_slew.tcl` | the clock slew and arrival at the four partition `clk` pins of the routed top at one corner, against the slew that the partition's views were written with | a missing input or pin fails it; it judges nothing |
| `scripts/check_clock.tcl` | insertion delay (600 ps) and skew (100 ps) over every register clock pin, of one level or (`FLAT=1`) of the flat design, one corner a session | the placed partition without a tree (`make check`); `tests/cases/bad_clock_branch.sdc` (`make signoff`) |
| `scripts/flat_timing.tcl` | setup and hold of the flat design from both levels' netlists and SPEF, at SS and FF in both modes, with every loaded net annotated and, in shift, timed paths from `scan_en` into the top and each partition | `tests/cases/bad_spef_net.sh`, `tests/cases/bad_scan_enable.sdc` (`make signoff`) |
| `scripts/scan_shift.sh` | a pattern shifted through every chain of a final netlist, the top with its partitions (19 chains) | `tests/cases/bad_scan_chain.tcl` and `bad_scan_netlist.tcl` |
| `scripts/reset_xcheck.sh` | no control output of `zcal_top` unknown after both resets and after each alone (Icarus, four-state) | `tests/cases/xcheck_lost_reset.patch`, in `make check` |
| `scripts/lanes_bench.sh` | the testbench runs `workload`, `calibrate`, `solve` and `solve_s1` on a copy of the RTL with `LANES` set to 4, against the `_lanes4` expected files | `tests/cases/correlator_lane1_twiddle.patch`, in `make check` |
