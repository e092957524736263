Rebuild with the partition clock pin on M6 (dac-final-8, top-final-8)
=====================================================================

Command, from a checkout of b438d2e with ``build/`` empty::

    make -j2 signoff RECORD=1

It started at 12:45 UTC on 2026-12-22, with the Makefile's thread counts
(partition 6, top 10). b438d2e holds the two fixes that top-final-7 waited
for: the partition's ``clk`` pin on M6 under an M7 riser (design review R25)
and the route stage's padding in the top's ECO stage.

The top's ECO stage stopped in the timer on its first run, and the same
command was started again at b4cbb9a. Every stage before the top's ECO stage
was built once, from empty, in the first run. The partition's ECO stage ran
again on the changed script and wrote a database equal to the earlier one, so
its final layout and views stayed as they were.

ECO stop in the timer
---------------------

The ECO stage read the routed top at -22.9 ps of setup at SS and -12.8 ps of
hold at FF, swapped flavours on 15 setup paths and 27 hold paths, and then
stopped:

.. code-block:: text

   eco: round 0, 31 cells on 15 setup paths given SLVT
   eco: 18 buffers on 27 hold paths given RVT
   stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
    6# sta::Path::prevArc(sta::StaState const*) const
    9# sta::Properties::getProperty(sta::PathEnd*, ...)

The step after the buffer swaps loops over the remaining hold misses and, for
each, calls ``find_timing_paths`` on the launching register. Each
``find_timing_paths`` frees the path ends of the one before, so the loop read
the startpoint of a freed path end from its second miss on. On top-final-7 the
loop had one miss and never did. The startpoints are now read before the loop.
Scratch sessions on this route's database repeated the stop with the old step
(signal 11 at 4 threads, signal 6 at 10), still stopped with the timer's
arrivals invalidated after the swaps, and passed with the fix:

.. code-block:: text

   eco: 15 launching registers of 18 hold misses given RVT

On the restart the stage went on:

.. code-block:: text

   eco: 5 drivers of 5 slew misses at SS given SLVT
   eco_hold: 3 hold misses after the flavour swaps
   eco_hold: 3 delay cells added, 0 misses left
   eco_hold: 489 masters padded
   eco_hold: 10 nets routed again
   stage eco_repaired     wns     18.1 ps  tns        0.0 ps  hold      0.1 ps

Its detailed routing ended with no violation after five iterations (338, 320,
320, 11 and 0), without a DRT-1231 stop and with an empty marker report.

Stage times
-----------

From ``build/LEVEL/runtime.txt`` (seconds):

.. list-table::
   :header-rows: 1

   * - stage
     - ``zcal_dac``
     - ``zcal_top``
   * - synthesis
     - 24
     - 28
   * - floorplan
     - 2
     - 20
   * - placement
     - 87
     - 173
   * - scan
     - 3
     - 5
   * - clock tree
     - 76
     - 459
   * - trunk
     - 47
     - 565
   * - route
     - 1,562
     - 5,008
   * - ECO
     - 45 (48 on the restart)
     - 3,218 (on the restart)
   * - final
     - 43
     - 112
   * - GDS
     - 6
     - 26
   * - views, each corner
     - 19, 16, 15
     - 109 in all (``scripts/handoff.sh``)

Detailed routing ended with no violation on both levels: the partition after
six iterations (5,265, 430, 168, 4, 4 and 0) and the top after seven (11,250,
1,085, 575, 29, 5, 5 and 0).

Figures
-------

The sign-off step of the command ran both configurations and the project's own
checks on the final layouts (``build/signoff_all/``), and the release runs were
repeated with the committed views (``runs/zcal_dac_release_final8.txt`` and
``runs/zcal_top_release_final8.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``zcal_dac``
     - ``zcal_top``
   * - setup slack at SS
     - +12.2 ps
     - +18.1 ps
   * - hold slack at FF
     - +1.7 ps
     - +0.06 ps
   * - static IR drop
     - 0.78% (5.45 mV)
     - 1.41% (9.84 mV)
   * - lines, branches, mutants, control mutants
     - 99.4%, 98.0%, 86.7%, 85.0%
     - 98.7%, 97.4%, 83.3% (open), 85.0%
   * - cell area
     - 4,343.9 um2
     - 5,755.6 um2
   * - verdict
     - FAIL: ``electrical`` (28 passed)
     - FAIL: ``routing``, ``drc``, ``levels``, open ``mutants`` (26 passed)

The partition fails one item of fanout: ``clkbuf_leaf_35_clk_regs/Y`` drives
22 pins against a limit of 20, in both modes at every corner. The tree builder
fills most register leaves to 20 sinks (``Fanout distribution ... 20:46``),
and the clock-tree stage then moved two registers from the upper tree net
``clknet_3_6_0_clk_regs`` onto that leaf:

.. code-block:: text

   cts: bank_data\[152\]_reg moved from clknet_3_6_0_clk_regs to clknet_leaf_35_clk_regs
   cts: g_bank\[0\].u_fold_lane.mask_low_q_reg moved from clknet_3_6_0_clk_regs to clknet_leaf_35_clk_regs

The stage now passes over full leaves and, where every leaf under the net is
full, takes the nearest leaf of the same tree with room. A scratch build of
the partition from its clock tree with that change (4 threads, so not the
recorded layout) moved the two registers to ``clknet_leaf_39_clk_regs`` and
``clknet_leaf_5_clk_regs`` and passed ``signoff run --only electrical``
(19 of 19 items), with setup +10.6 ps and hold +2.4 ps at the end of its ECO
stage. Both levels need a rebuild on it.

The top fails the routing check and the kit deck at one place, x = 350.8 to
351.2 um and y = 26.6 um: 10 router-rule markers (cut spacing on V3 to V5,
end-of-line keep-out and spacing on M2) and 2 deck markers (V4 and V5
spacing). Each marker names one net, and the routing check's tile report
pairs no other: the shapes are two drops of one net. ``clock_pad_55_net``
drops to ``clock_pad_55/Y`` at x = 350.808 um and to ``clock_pad_127/A`` at
350.865 um, and ``clock_pad_127_net`` to ``clock_pad_127/Y`` at 351.186 um and
to ``clkbuf_3_4_0_clk_regs/A`` at 351.243 um, pins of abutted cells 0.057 um
apart. Each drop is a full via stack to M6, so the two stacks' V2 and V3 cuts
stand 0.036 um apart and their M2 pads 0.003 um. The trunk stage tests a drop
against the shapes of other nets only, and the detailed router reported no
violation there. The top's ``levels`` item fails because the partition's
verdict is FAIL.

The project's own checks, from the same step:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS and FF, ``func`` and ``shift``
     - pass: setup +14.2 ps at SS, hold +0.1 ps at FF
   * - flat insertion and skew
     - pass: 547.6 ps and 77.4 ps at SS, 353.5 ps and 57.8 ps at FF
   * - partition ``clk`` pins
     - 10.0 ps apart at SS, 8.5 ps at FF (252.9 to 263.0 ps at SS)
   * - rule check
     - 0 on every count at both levels, and on the two bad trunk inputs it
       fails as it must
   * - scan shift
     - pass, 4 chains in the partition and 19 through the top
   * - four-state reset check
     - pass
   * - floorplan, ``zcal_top``
     - pass: SLVT 9.2% of 45,946 cells, channels 10.56 um
   * - floorplan, ``zcal_dac``
     - fail: ``trim_value[239]`` has its register 10.6 um from its port
       (at most 10 um); SLVT 12.4% of 35,266 cells, 59.7% utilization with
       padding

The port register stood 4.9 um from its port up to the clock tree. The trunk
stage moved it 6.97 um along a row four rows down to free the clock pin drop
that it needs on the trunk net ``clknet_1_1__leaf_u_trim_regs.active_clk``,
because no place within 160 sites in the nearer rows freed it, and the move
search did not look at the port. The scratch build above made the same move.
The trunk stage now moves a register that serves a port only within 9.5 um of
that port, or no farther than it stood (d67d5c5). Its trunk stage on the
scratch build's clock tree then traded the register with a neighbour
(+1.458, -0.810 um), drew 46 of 46 nets and left every port register within
8.2 um, with the rule check at 0.

At SS the partition pins' clock slew is 64.3 to 75.7 ps (mean 69.9 ps) against
the 64.2 ps that the partition's views were written with, at FF 55.5 to 65.7 ps
(mean 60.4 ps) against 55.5 ps (``scripts/partition_clock_slew.tcl``). The two
west partitions see edges about 10 ps later and 10 ps slower than the east
pair. The trunk stage moved the centre buffer by 0.054 um this time, so
that move was not the cause of the spread.

Wall time
---------

From the first start to the end of the sign-off step, 266 minutes, of which
about 20 were spent between the ECO stage's stop and the restart. The
partition took 32 minutes to its views, the top 104 minutes from its floorplan
to the end of its route stage, the ECO stage 54 minutes on the restart, and the
sign-off step (both configurations, then the own checks beside the top's) 48
minutes. ``make views`` and ``make rules-report`` then ran on the final
databases; the views check passed 15 of 15 items and failed as it must on the
renamed LEF pin.

Trial of both partition fixes
-----------------------------

A scratch build of the partition from its clock tree with both fixes
(c11c9a4 and d67d5c5, on 4 threads, so not the layout that a rebuild at the
Makefile's 6 threads gives) ran to its views. On its final layout
``signoff run --only electrical,slack,routing`` passed 19, 42 and 5 items,
``scripts/check_floorplan.tcl`` passed 16 of 16 (worst port register 8.2 um)
and ``scripts/check_rules.py`` counted 0 on every rule, with setup +10.5 ps at
SS and hold +2.5 ps at FF at the end of its ECO stage. The other checks of the
sign-off command were not run on it, and the top was not built on it.
