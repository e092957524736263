Rebuild from an empty build/ and sign-off (dac-final-6, top-final-6)
===================================================================

Command, from a checkout of b590a9d with ``build/`` empty, as a new user would
run it::

    make -j2 signoff RECORD=1

The whole command took 21,174 s (5 h 53 min) and ended with make's error on
the sign-off step: ``13 passed, 4 failed`` (the two sign-off runs, the top's
rule check and flat timing). Started 04:36:49 UTC on 2026-12-21, on this machine (15 cores, 48 GiB), with
the Makefile's thread counts (partition 6, top 10, sign-off and checks 10).
Two scratch runs shared the machine until 05:45 (a route stage of the
previous top tree and a hold-buffer ECO trial; the ECO trial was killed by
the kernel's out-of-memory guard at 22 GB, not the build).

Stage times
-----------

From ``build/LEVEL/runtime.txt`` (seconds):

.. list-table::
   :header-rows: 1

   * - stage
     - ``zcal_dac``
     - ``zcal_top``
   * - synthesis
     - 35
     - 49
   * - floorplan
     - 4
     - 30
   * - placement
     - 137
     - 303
   * - scan
     - 4
     - 8
   * - clock tree
     - 123
     - 871
   * - trunk
     - 85
     - 647
   * - route
     - 2,626
     - 5,727
   * - ECO
     - 81
     - 3,862 (SLVT on 41 cells of the setup paths and 5 slew drivers, then 3
       hold delay cells and 14 nets routed again: first pass 311 markers, 0
       after the fifth)
   * - final, GDS and views
     - 175
     -

The partition was complete at 05:28 (51 minutes). The top's route stage ended
at 07:40 with no router violation, and its ECO stage at 08:43 with setup
-8.8 ps at SS (from -27.3 ps, at the ``u_cmac`` clock gate's enable, whose
clock arrives 204 ps before the launching register's) and hold +1.0 ps at FF
with the flow's boundary uncertainty, on the stage's own extraction.

Sign-off so far
---------------

``signoff run signoff/zcal_dac.toml --only routing,antenna,placement,slack,clocks,electrical``
on dac-final-6, run beside the top's build with its own ``--out``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  placement    4 of 4 items passed
   PASS  clocks       10 of 10 items passed
   fail rules/Lef58CutSpacingTable/V5: 2 ... clknet_0_u_correlator.g_subdac[1].accumulate_clk at 68.316 51.120 um, clknet_3_1_0_clk_regs at 14.388 44.752 um
   figures: ... cell_area_um2=4330.5 ... setup_slack_ns=0.010832 hold_slack_ns=0.00029
   SIGNOFF PARTIAL zcal_dac (not signed off): 4 passed; open: routing; not applicable: antenna

The full sign-off of both levels and the project's own checks run as the last
step of the same ``make`` (``scripts/signoff.sh``, logs in ``build/signoff_all/``).

``zcal_dac`` (``signoff run signoff/zcal_dac.toml -j 10 --record``; its slowest step, mutants, ended at 842 s):

.. code-block:: text

   OPEN  routing      4 of 5 items passed
   FAIL  record       0 of 1 items passed
           fail pending/cell_area_um2: nothing fails under the pending row zcal_dac:record:cell_area_um2: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=26801 die_area_um2=11768 core_area_um2=11507 cell_area_um2=4330.5 wire_length_um=1.7423e+05 power_mw=48.775 period_ns=0.909 setup_slack_ns=0.010832 hold_slack_ns=0.00029 ...
   SIGNOFF FAIL zcal_dac (not signed off): 27 passed; failed: record; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, DRC, LVS, equivalence, timing, clocks, IR and
mutants among them. The record check failed only on a pending row that the
recorded run made stale; the row is removed, which leaves the routing
check's two V5 misses as the partition's one open item.

``zcal_top`` (``signoff run signoff/zcal_top.toml -j 10 --record``; its DRC step took 2,466 s):

.. code-block:: text

   FAIL  electrical   7 of 19 items passed
           fail slew/func/SS: 16 pins over; worst u_trims.g_trim[66].u_gate.u_cell/SE 0.7998 ns (at most 0.32) ...
           fail fanout/func/SS: 1 pins over; worst clkbuf_3_3_0_clk_regs/Y 21 (at most 20)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.008786 ns (at least 0), cmac_target[11]_reg/QN to u_cmac.u_gate.u_cell/ENA; 1 of 12250 endpoints miss
   FAIL  routing      4 of 8 items passed
           fail rules/Cut_Short/V6: 3 ... clock_split_1_net at 35.152 108.560 um, 35.152 140.048 um, 35.152 95.120 um
           fail rules/Lef58CutSpacingTable/V6: 7 ... clknet_0_u_multiplier.gated_clk at 42.032 22.800 um, clknet_3_3_0_clk_regs at 41.520 28.752 um ...
           fail rules/Metal_Spacing/M6: 15 ... clknet_3_3_0_clk_regs and inst:u_dac0 at 82.384 28.784 um ...
           fail rules/Short/M7: 1 ... clknet_0_u_multiplier.gated_clk and obstruction: ...
   FAIL  drc          3 of 5 items passed
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (138.40, 79.92) in zcal_top
           fail rule/V6.S.1-2-3: 6 of 'Min. spacing between V6 : 45nm' at (178.48, 17.17) ... (41.52, 28.75) ... and 3 more
   FAIL  levels       0 of 1 items passed
           fail zcal_dac: build/signoff/zcal_dac/report.json says FAIL
   OPEN  mutants      1 of 2 items passed
   figures: ... synth_cells=35149 die_area_um2=76382 core_area_um2=75613 cell_area_um2=5751.9 wire_length_um=3.157e+05 power_mw=229.4 period_ns=0.909 setup_slack_ns=-0.008786 hold_slack_ns=0.008336 ...
   SIGNOFF FAIL zcal_top (not signed off): 23 passed; failed: routing, drc, slack, electrical, levels; open: mutants

LVS, equivalence, gate-level simulation, clocks, IR, crossings and the rest
passed. What failed, and its cause as far as it is known:

* Setup, 8.8 ps at SS: the ``u_cmac`` clock gate's enable. The gate's clock
  arrives 204 ps before the launching registers'; flavour swaps are spent on
  this path. It needs the gate's clock later or a faster, rerouted enable
  path, which the ECO stage cannot yet do.
* Slew: ``net9073``, the scan enable of the trim registers' clock gates, runs
  from one BUFx3 to 21 pins spread over 279 um. The gates are trunk cells,
  fixed where their registers are; why the route stage's repair left the net
  is not yet found. Fanout: ``clkbuf_3_3_0_clk_regs`` drives 21 loads against
  20.
* Routing and DRC, all on the drawn trunk: the 7 close V6 pairs and the
  partition's V5 pair found before (f8a5fbe keeps them apart; the deck's V5
  marker at (138.40, 79.92) um is ``u_dac0``'s pair at 68.32, 51.12 um); three
  duplicate V6 cuts on ``clock_split_1_net``; 15 M6 spacing misses between
  ``clknet_3_3_0_clk_regs``'s bus and ``u_dac0``'s M6 shapes at its south
  edge; one M7 short of ``clknet_0_u_multiplier.gated_clk`` with blockages.
  None of the last three is understood yet.
* Levels: the partition's report read FAIL, from its stale pending row.

Own checks
----------

``scripts/signoff.sh`` in the same ``make``: the floorplan checks of both
levels, the partition's rule check, the two bad trunk cases, the four-state
reset check and the partition's scan shift passed; the top's rule check
failed (2 segments on ``clock_pad_102_net``, `Clock trunk drawn by script
<clock_trunk.rst>`_). The top's scan shift passed through all 19 chains
(``19 passed, 0 failed``), the bad flat-timing input failed as it must, and
flat timing failed on the one setup path below. The figures below are from
runs of the same scripts on the same layouts beside the step
(``scripts/flat_timing.sh`` on 4 threads, ``scripts/check_clock.tcl`` with
``FLAT=1``), which the step's own runs repeated:

.. code-block:: text

   flat_timing: SS func    FAIL setup -8.8 ps (the u_cmac clock gate)   PASS hold +22.4 ps
   flat_timing: SS shift   PASS setup +361.4 ps                         PASS hold +22.4 ps
   flat_timing: FF func    PASS setup +214.3 ps                         PASS hold +0.3 ps
   flat_timing: FF shift   PASS setup +580.1 ps                         PASS hold +0.3 ps

.. list-table::
   :header-rows: 1

   * - flat clock
     - SS
     - FF
   * - insertion delay (at most 600 ps)
     - 548.2 ps (569.5 on top-final-5)
     - 340.7 ps
   * - skew over all flops (at most 100 ps)
     - 81.4 ps (79.1)
     - 45.2 ps (82.5)
   * - partition ``clk`` pins
     - 246.8 to 247.2 ps
     - 169.2 to 169.6 ps
   * - registers inside one partition
     - 467.5 to 522.0 ps, spread 53.9 ps (35 ps planned)
     - not read
   * - top registers against the partitions', mean
     - 506.4 against 482.6 ps (23.7 ps, budget 35)
     - 316.8 against 310.7 ps (6.0 ps)

Flat hold, which missed by 6.4 ps at FF on top-final-5, passes at both
corners; flat setup misses only on the clock gate path that sign-off also
fails.
