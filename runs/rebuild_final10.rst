Top rebuilt from its trunk stage with the drop fixes (top-final-10)
===================================================================

Command, on the build of dac-final-9 and top-final-9 (``make -j2 signoff
RECORD=1`` from an empty ``build/`` at 2270b57, ``runs/rebuild_final9.rst``),
from a checkout of b506066::

    make -j2 signoff RECORD=1

It started at 00:47 UTC on 2026-12-23, with the Makefile's thread counts
(partition 6, top 10). Make redoes a stage whose inputs' content changed, so
only the trunk stages ran again and, from the top's trunk stage on, every
stage of the top. The partition's trunk stage wrote a database byte-identical
to dac-final-9's, so no later stage of the partition ran. A whole rebuild from
an empty ``build/`` was not repeated on b506066.

Against top-final-9 the top's trunk stage holds two fixes:

* e30c7d1: a trunk cell that finds no place for its drops within 6 rows and
  160 sites is tried within 12 rows and 320 sites;
* b506066: drawn shapes keep the tech LEF's end-of-line keep-out
  (``LEF58_EOLKEEPOUT``: 48 dbu ahead of a minimum-width line end on M4 to
  M7, and 25 or 33 dbu beside it) as well as the clearance.

Cause of the end-of-line markers
--------------------------------

On top-final-9 the routing check found 3 end-of-line keep-out markers on M5
at ``clock_pad_111_net`` (x = 224.59 to 224.62 um, y = 15.90 um). The net's
wire in the trunk stage's database shows the two drops, to
``clock_pad_111/Y`` and ``clkbuf_leaf_33_u_solver.gated_clk/A``, on one M5
track at x = 224.604 um. The lower piece runs from the VIA56 at y = 15.824 to
the VIA45 at 15.852 um; its metal is short of the layer's minimum area
(0.002 um2), so the stage had drawn a patch of 85 dbu, from y = 15.794 to
15.879 um. The upper piece starts with the VIA56 pad at y = 15.925 um. The two
line ends stood 46 dbu apart: above the clearance of 40 dbu that the stage
tested, below the 48 dbu that the keep-out holds ahead of a line end. The
kit deck has no such rule and passed the top.

The stage now tests the keep-out between every two drawn shapes that stand
apart, of one net or of two. A scratch count of line ends closer than the
keep-out on the trunk nets of the stage's database (every shape of one net
that touches another counted as one) gave 2 pairs on top-final-9's trunk:
the pair above and, between two nets, line ends on neighbouring M5 tracks 46
dbu apart along the track, which the routing check had not flagged. On the
new trunk it gives none, and on the partition's trunk none before or after.
The scratch count is not part of the project; the routing check judges the
layout.

Trunk stage
-----------

The top's trunk stage drew 94 of 94 nets in 808 s. The solver's clock gate,
which found no drop place on top-final-9, now moved within the wider search:

.. code-block:: text

   trunk_route: u_solver.u_gate.u_cell moved +5.508 -1.350 um
   trunk_route: u_solver.u_gate.u_cell placed within 12 rows and 320 sites
   trunk_route: 94 of 94 nets drawn, wrote build/zcal_top/4_trunk.odb

A scratch run of the same script at 8 threads, before the build, wrote a
byte-identical database. The partition's trunk stage drew 46 of 46 nets, as
on dac-final-9.

Route and ECO stages
--------------------

Global route and the repair after it, and detailed routing with no violation
after eight iterations (11,086, 923, 569, 35, 28, 7, 7 and 0):

.. code-block:: text

   stage route_global     wns   -195.9 ps  tns   -11105.3 ps  hold    -41.1 ps  cells   49979
   stage route_repaired   wns      5.7 ps  tns        0.0 ps  hold     19.7 ps  cells   50562

The ECO stage read the routed top at +1.6 ps of setup at SS and -8.5 ps of
hold at FF and closed hold with flavour swaps alone, so no wire was redrawn:

.. code-block:: text

   stage eco_routed       wns      1.6 ps  tns        0.0 ps  hold     -8.5 ps
   eco: 1 clock gates on setup misses given SLVT
   eco: round 0, 13 cells on 5 setup paths given SLVT
   eco: 5 buffers on 7 hold paths given RVT
   eco: 6 launching registers of 6 hold misses given RVT
   eco: 8 drivers of 8 slew misses at SS given SLVT
   stage eco_repaired     wns     14.3 ps  tns        0.0 ps  hold      0.9 ps

Stage times (``build/zcal_top/runtime.txt``, seconds): trunk 808, route
5,671, ECO 110, final 87, GDS 20; the partition's trunk stage 50. The
hand-off views took 88 s.

Wall time
---------

From the start at 00:47 to the end of the sign-off step at 03:20, 153
minutes: the top's trunk stage 14 minutes, its route stage 95, its ECO, final
and GDS stages 4, the hand-off views 1.5, and the sign-off step 39.

Figures
-------

The sign-off step ran both configurations and the project's own checks on the
final layouts (``build/signoff_all/``), with the top's timing views of this
build committed in ``views/`` before its sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``zcal_dac`` (dac-final-9)
     - ``zcal_top`` (top-final-10)
   * - setup slack at SS
     - +10.5 ps
     - +14.3 ps
   * - hold slack at FF
     - +2.5 ps
     - +0.9 ps
   * - static IR drop
     - 0.78% (5.45 mV)
     - 1.41% (9.84 mV, VSS); VDD 1.35% (9.42 mV)
   * - power at TT
     - 48.8 mW
     - 229.4 mW
   * - cell area
     - 4,344.6 um2
     - 5,741.3 um2
   * - wire length
     - 173,746 um
     - 324,526 um
   * - verdict of the sign-off step
     - PASS (29 passed)
     - FAIL: ``routing`` on the pending row that nothing failed under any
       more, open ``mutants`` (28 passed)

The top's routing check found no marker; it failed only because the pending
row for the three markers of top-final-9 had nothing under it, and the row
was removed. ``drc`` (kit deck), ``lvs``, ``levels``, ``electrical`` and
``slack`` pass. ``mutants`` stays at 25 of 30 (bar 26), with the same
survivors (``runs/mutants.rst``).

The project's own checks, from the same step:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS and FF, ``func`` and ``shift``
     - pass: setup +12.9 ps at SS, hold +0.9 ps at FF and +20.0 ps at SS
   * - flat insertion and skew
     - pass: 547.9 ps and 75.9 ps at SS, 351.5 ps and 56.5 ps at FF
   * - partition ``clk`` pins
     - 14.6 ps apart at SS, 12.8 ps at FF (254.2 to 268.8 ps at SS)
   * - rule check, ``zcal_dac``
     - pass: 0 on every count
   * - rule check, ``zcal_top``
     - pass: 0 trunk segments below the trunk layers (94 trunk nets, 2,658
       segments and patches examined), 0 wire on reserved tracks, 0 missing
       padding (28,680 cells), no unlisted clock net over 50 um
   * - rule check on the two bad trunk inputs
     - fails as it must
   * - scan shift
     - pass, 4 chains in the partition and 19 through the top
   * - four-state reset check
     - pass
   * - floorplan, ``zcal_top``
     - pass, 16 of 16: SLVT 9.6% of 45,771 cells, channels 10.56 um
   * - floorplan, ``zcal_dac``
     - pass, 16 of 16: SLVT 12.5% of 35,276 cells, 59.7% utilization with
       padding, every port register within 10 um (worst 8.2 um)
   * - flat timing and insertion on bad inputs
     - fail as they must

After the build, ``make views`` passed 15 of 15 items and failed as it must on
the renamed LEF pin; ``make rules-report`` wrote ``runs/rules_report.txt``
from both final layouts (0 on all three counts at both levels). The
partition's views are unchanged; the top's LEF is unchanged and its Liberty
views are new.

The top's release run on this layout (``signoff run signoff/zcal_top.toml
--release -j 12``, ``runs/zcal_top_release_final10.txt``) gave SIGNOFF FAIL
with 30 items passed. Only ``mutants`` failed, at 25 of 30 with the same five
survivors. ``routing`` (5 of 5), ``drc`` (3 of 3), ``lvs``, ``levels``,
``slack`` and ``electrical`` pass.

Partition clock-pin slews and view arcs on this layout are in
``runs/partition_views.rst``.

Not run: a whole rebuild from an empty ``build/`` at b506066, and the
partition's release run, whose layout and views are those of dac-final-9.
