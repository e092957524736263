Rebuild from an empty build/ and sign-off (dac-final-6, top-final-6)
===================================================================

Command, from a checkout of b590a9d with ``build/`` empty, as a new user would
run it::

    make -j2 signoff RECORD=1

Started 04:36:49 UTC on 2026-12-21, on this machine (15 cores, 48 GiB), with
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
step of the same ``make``; their results are not in this record yet.
