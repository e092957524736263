Clock trunk drawn by script
===========================

Cause
-----

The first rule held every clock net above the leaf level to the trunk layers
in the router. In the top the 503 such nets overflowed global routing on M6
and M7 (top-final-1), so the top's clock nets were let onto M4, and the rule
check then counted 1,246 segments below the trunk layers in the top and 86 in
the partition (top-final-4, dac-final-4). The rule was also measured on single
nets, so a long run cut into short nets escaped it, and it exempted 3 um
around every pin, which passed short M4 jogs.

The rule now names the trunk by structure and reach (the specification,
sections Clock tree and Manufacturability rules). Read with the new check and
a list classified on those old layouts, the partition had 536 counted segments
on 49 trunk nets and the top 1,537 on 77.

Fix
---

``flow/lib/trunk_route.py`` runs as its own stage (``4_trunk``) between the
clock tree and routing. It classifies the trunk, stores the list as the block
property ``zcal_trunk_nets``, fixes every cell on a trunk net, marks the nets
and cells do-not-touch, and draws each net as fixed wire. The stage's report
(``build/LEVEL/reports/trunk.txt``) gives each net's reach, pins, bus and
wire length.

Four problems were met on the way, each on the partition's tree with a route
stage in a scratch folder:

* Pins between a strap pair, or under the rails' via stacks, found no drop
  within one track pitch a layer. The script moves such a cell a few sites
  along its row or to a neighbouring row, or trades places with a nearby cell
  of the same master that is not on the trunk (26 cells moved and one traded
  in the partition).
* Long risers drawn first blocked the pins of later nets. All drops are now
  reserved, with a short jog to a riser track, before any bus or riser is
  drawn.
* The detailed router stopped with DRT-0206 (``pin not visited``) on nets
  whose wire was written from the bus down to the pins. Its reader takes the
  layer after each via from the layer that the path began on, so a path that
  goes down through two vias lands on the wrong layer. Every path is now
  written upward, from each pin to the bus or its riser, with one via path
  at each junction and each patch as a path of its own. Pieces shorter than
  the layer's width are no longer drawn.
* The detailed router's repair also resized and swapped cells on trunk nets,
  which left pins off their drops; the do-not-touch marks stop that.
* The first partition built with the drawn trunk (the first rebuild of this
  pass, stopped before the top) had two shorts in the sign-off LVS: drops onto
  the clock pins of scan flops crossed the flops' own internal M2, which the
  drawing did not know. It also had 34 clock pins over the 60 ps slew limit at
  TT on the trim registers' leaf nets, whose 21 flops spread over the whole
  partition width and were drawn as a vertical bus with 21 long risers (441 um
  of trunk wire for one net). Drops now keep clear of every cell's metal above
  M1, and a net whose pins spread across the lower layer's direction takes its
  bus on the upper layer first (118 um for the same net).

In the top two of 77 nets found no pattern on the development tree
(``clknet_3_2_0_clk_regs``, from a buffer at the east end of the south strip
to three buffers in the west column 140 um away, and
``clknet_0_u_cmac.gated_clk``, whose loads spread over 65 um of the crowded
west column). A single bus with straight risers cannot serve them in either
orientation, and they need an L-shaped bus. They stay in the list and are left
to the router, and the rule check counts them.

Result
------

The partition was rebuilt from an empty ``build/`` with the drawn trunk (run
dac-final-5, ``make -j2 signoff RECORD=1``, restarted after each of the fixes
above, then ``make dac-final dac-views`` for the ECO stage).
All 49 trunk nets are drawn: 25 with their bus on M6 and 24 on M5, 4,151 um of
trunk wire in all, with 43 cells moved a few sites and two traded. The detailed
router finished with no violation, and the rule check on the final layout
reads:

.. code-block:: text

   check_rules: zcal_dac from build/zcal_dac/6_final.odb
   count reserved_track_wires 0
   count unlisted_long_clock_nets 0
   count trunk_segments_below_trunk_layers 0
   count missing_padding 0
   check_rules: PASS

.. list-table::
   :header-rows: 1

   * - level
     - trunk segments below the trunk layers, before
     - after
   * - ``zcal_dac``
     - 536 on 49 nets (dac-final-4, new check, list classified on it)
     - 0 (dac-final-5)
   * - ``zcal_top``
     - 1,537 on 77 nets (top-final-5, the same way)
     - not rebuilt in this pass

The bad cases fail the check as they must on dac-final-5:

.. code-block:: text

   bad_trunk_jog: PASS the check failed with trunk_segments_below_trunk_layers 0 -> 1
   bad_trunk_split: PASS the check failed with unlisted_long_clock_nets 0 -> 2

Routing took 40 minutes against 28 before (6 threads), and the route stage's
hold repair at a 20 ps margin added about 2,500 buffers (36,806 cells against
34,328). The partition alone, with the constraints' driving cell on ``clk``,
has an insertion delay of 305.4 ps and a skew of 56.1 ps at SS (178.4 and
37.0 ps at FF), against 34.9 ps of skew before; the latest pin is a bank
memory's ``wclk``, and the specification's 35 ps for the skew inside a
partition is exceeded, while the flat limit of 100 ps is not yet measured on
a rebuilt top.

The sign-off run of dac-final-5 (``signoff run signoff/zcal_dac.toml``,
run by hand beside the top's build) passed LVS, clocks (the slew misses are
gone), electrical, grid, equivalence, bench and coverage, and its hold passed
after the ECO stage. Its routing check found 15 violations, all on the drawn
trunk:

.. code-block:: text

   fail rules/Cut_Short/V5: 7 ... clknet_0_u_correlator.g_subdac[0].accumulate_clk at 74.220 59.728 um ...
   fail rules/Lef58CutSpacingTable/V5: 3 ... clknet_3_1_0_clk_regs at 14.388 44.752 um ...
   fail rules/Min_Area/M5: 5 ... clknet_1_0__leaf_u_trim_regs.shadow_clk at 47.340 102.984 um ...

The cut shorts are two identical vias at one junction, written once for each
of two pins whose risers shared it; the cut-spacing misses are vias of one net
on neighbouring M5 tracks; the minimum-area misses are straight M5 risers of
20 to 40 nm on nets whose bus is on M6, which got no patch. Commit ebe4d9c
fixes all three in the drawing (junction vias written once, no riser shorter
than 0.1 um, 0.1 um between trunk cuts and from the supply's cuts, a patch on
short straight risers). On the partition's tree that leaves no duplicate cut
and two close pairs by a rough count of cut centres, so the cut-spacing rule
needs one more look; the layout has not been rebuilt with it.

The first top rebuild on dac-final-5 stopped in detailed routing
----------------------------------------------------------------

The top was rebuilt on dac-final-5 as far as routing. Its trunk stage drew 74
of 76 trunk nets on the new tree, moving 172 cells, and left ``net9430`` and
``clknet_0_u_cmac.gated_clk`` to the router. Global routing repaired setup to
+9.8 ps (from -143.6 ps before repair), and the detailed router then stopped
at 20% of its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin delaybuf_6_clk/Y does not have access point

Cause: the detailed router splits the layout into workers of whole global
routing cells (0.57 um at both levels). A worker that holds a route object
touching a pin, here the first via of the drawn drop on ``delaybuf_6_clk/Y``,
takes that pin into its net and looks for one of the pin's access points
inside the worker. The drop's via stood at x = 271.323 um, 3 nm east of the
cell edge at 271.320 um, while the pin's access points lay west of it, on the
pin's horizontal bars. Pin access itself was complete (``pin_access`` on the
trunk stage's database: 149,776 pins, none without an access point).

Fix (2fc827a and b590a9d): the trunk stage runs pin access before the
drawing, after the cell moves and after the drawing. Each drop must touch its
pin inside a routing cell that holds one of the pin's preferred access points
for the instance's class (master, orientation and offset to the tracks); a
cell that moved into a class with no instance yet takes the points of the
class that differs only along the rows. A drop that misses is chosen again,
and its cell moves again where none is free; a cell that finds no place at
all is placed without the restriction and named in the log. The stage lists
the pins whose touch still lies outside the cells of their preferred points
(preferred points change with the instance that stands for the class, so the
list is conservative; the router accepts any of the class's points). The
route stage checks that its global router laid 0.57 um cells. A scan of the
supply's cuts, which made the top's stage run past 30 minutes, now uses bins.

On the development trees (``build/*/4_cts.odb`` of this pass, trunk stage in a
scratch folder):

.. list-table::
   :header-rows: 1

   * - level
     - drawn nets
     - cells moved
     - pins outside their preferred access cells
   * - ``zcal_dac``
     - 49 of 49
     - 69 (3 moved again)
     - 0
   * - ``zcal_top``
     - 73 of 76
     - 230 (25 moved again)
     - 6 (two buffers' outputs and the four partition ``clk`` pins, whose
       blocks report no preferred point)

The L-shaped bus now draws ``net9430`` (a bus on M6 joined to one on M7 at
26.704 um, 494 um of trunk wire for 12 pins).

Rebuild from an empty ``build/`` (dac-final-6, top-final-6)
-----------------------------------------------------------

``make -j2 signoff RECORD=1`` from an empty ``build/`` at b590a9d, started
04:37 UTC (wall time in `signoff_run.rst <signoff_run.rst>`_).

.. list-table::
   :header-rows: 1

   * - level
     - trunk nets drawn
     - cells moved (again for access)
     - pins outside their preferred access cells
     - stage time
   * - ``zcal_dac`` (dac-final-6)
     - 49 of 49, 25 with the bus on M6 and 24 on M5, 4,184 um of trunk wire
     - 69 and 2 traded (3)
     - 0
     - 85 s
   * - ``zcal_top`` (top-final-6)
     - 84 of 85
     - 211 (20)
     - 7: ``clock_delay_1/Y``, ``clkbuf_0_clk/A`` and ``/Y``, the four
       partition ``clk`` pins
     - 647 s

The partition's detailed router finished with no violation (2,626 s on 6
threads). Its rule check on the final layout:

.. code-block:: text

   count reserved_track_wires 0
   count unlisted_long_clock_nets 0
   count trunk_segments_below_trunk_layers 0
   count missing_padding 0
   check_rules: PASS

The sign-off routing check (``signoff run signoff/zcal_dac.toml --only
routing,...`` beside the top's build) now finds 2 violations on the trunk
against 15 on dac-final-5, both ``Lef58CutSpacingTable`` on V5:

.. code-block:: text

   Lef58CutSpacingTable/V5: clknet_3_1_0_clk_regs at 14.388 44.752 um
   Lef58CutSpacingTable/V5: clknet_0_u_correlator.g_subdac[1].accumulate_clk at 68.316 51.120 um

Cause: both nets have their bus on M6 (the upper layer), and two of their
pins drop onto neighbouring M5 tracks, so their straight runs end in two V5
cuts 48 nm apart on the bus (x = 14.364 and 14.412 um at y = 44.752 um). The
drawing keeps its cuts 0.1 um from other nets' cuts and from the supply's, but
did not compare a net's own cuts with each other. A trial that rejects such a
bus position (in a scratch copy of the script) leaves one partition net with
no pattern at all, so the fix needs a second drop for one of the two pins; it
is not in this build.

The top's one undrawn net, ``clock_pad_102_net`` (2 pins, 118.7 um reach),
found no bus track, no upper bus and no L. A trial that takes a failing net's
neighbours out, draws it first and draws them again (scratch copy, on the
development tree's ``clknet_0_u_cmac.gated_clk``) found no room either: the
pins' own reserved drops and their escape jogs block each other at the
driving cell.

The top's detailed router finished with no violation on this layout: DRT-1231
did not recur, and the route stage took 5,727 s on 10 threads (first pass
10,473 markers, then 1,187, 547, 35, 3 and 0). The rule check on the routed top
(``build/zcal_top/5_route.odb``, before the ECO stage, which adds three delay
cells and touches no trunk net):

.. code-block:: text

   count reserved_track_wires 0
   count unlisted_long_clock_nets 0
   info  85 trunk nets checked, 2158 segments and patches on M1, M2, M3, M4, M5 examined
   count trunk_segments_below_trunk_layers 2  e.g. clock_pad_102_net:M3:0.432um, clock_pad_102_net:M2:0.324um
   count missing_padding 0
   check_rules: FAIL

Both counted segments belong to the one net the stage left to the router.

With the drawn trunk the four partition ``clk`` pins of top-final-6 have one
arrival within 0.5 ps (245.2 to 245.7 ps at SS, 167.1 to 167.5 ps at FF,
``scripts/partition_clock_slew.tcl``), against a spread of 23 ps and 298 ps
of trunk delay on top-final-5; the plan gave 260 ps at SS.

.. list-table::
   :header-rows: 1

   * - level
     - trunk segments below the trunk layers, before
     - after
   * - ``zcal_dac``
     - 536 on 49 nets (dac-final-4, new check, list classified on it)
     - 0 (dac-final-5, dac-final-6)
   * - ``zcal_top``
     - 1,537 on 77 nets (top-final-5, the same way)
     - 2 on 1 net of 85 (top-final-6, routed, before the ECO stage)

The layouts of this build also hold seven pairs of one net's V6 cuts 64 nm
apart in the top and the two V5 pairs above in the partition (found by a
count of cut centres on ``4_trunk.odb``); f8a5fbe keeps a net's own cuts
apart and leaves none on trials on both trees, but is not in this build.

Geometry faults of top-final-6
------------------------------

The sign-off routing check of top-final-6 found three kinds of fault on the
drawn trunk besides the close cut pairs, each traced to the drawing:

* **M6 spacing to the partitions (15 markers).** ``clock_branch_west_net``,
  ``clock_branch_east_net`` and ``clknet_3_3_0_clk_regs`` ran their M6 buses
  on the track at y = 28.752 um, 32 nm below the partitions' south edge. The
  partition's abstract covers its whole outline with an obstruction on every
  layer up to M6, and the technology's spacing table asks 0.072 um beside a
  shape wider than the minimum width. The drawing kept only the minimum
  spacing (0.032 um) from every blockage. It now keeps 0.072 um on the trunk
  layers from any shape wider than the minimum (a partition's obstruction, a
  wide strap), and a drop to a block pin may put its first via up to three
  pitches from the pin, so that a partition ``clk`` pin is reached from the
  track at 28.688 um.
* **M7 short with a blockage (1 marker).** ``clknet_0_u_multiplier.gated_clk``
  has two risers on neighbouring M7 tracks (x = 42.000 and 42.064 um). The
  first riser's quiet neighbouring tracks were blocked while the net was
  recorded, before the second riser was added, so the second was drawn over
  a blockage of its own net. A net's neighbouring tracks are now blocked once
  all its shapes are recorded, and a track that the net itself takes gets no
  blockage.
* **Duplicate V6 cuts (3 markers, Cut Short).** Two pins of
  ``clock_split_1_net`` on either side of its M7 bus ran on one M6 track to
  the same point of the bus (y = 95.120, 108.560 and 140.048 um), and each run
  ended in its own cut. A run that ends where the net already has a cut now
  ends on M6 without another.

A probe of the drawn wires (written out of the trunk stage's database as DEF,
in a scratch folder, not part of the project's checks) counted on top-final-6's
``4_trunk.odb`` and on a trunk drawn by the new script from the same clock
tree (``4_cts.odb`` of top-final-6):

.. list-table::
   :header-rows: 1

   * - count
     - top-final-6
     - new drawing, same tree
   * - cuts of one net at one point
     - 3 (``clock_split_1_net``)
     - 0
   * - trunk wire over a blockage on its layer
     - 1 (``clknet_0_u_multiplier.gated_clk``)
     - 0
   * - M6 trunk segments within 0.072 um of a partition
     - 9
     - 0
   * - pairs of one net's V5 or V6 cuts under 0.1 um apart
     - 7 on V6 (``4_trunk.odb``), 2 on V5 in the partition
     - 0 and 0 (partition 0 and 0)
   * - trunk nets drawn
     - 84 of 85
     - 84 of 85 (``clock_pad_102_net`` left to the router)

The partition's drawing from its own clock tree came out with 49 of 49 nets
and the same report as before.

Rebuild with these fixes (dac-final-7, top-final-7)
----------------------------------------------------

``make -j2 signoff RECORD=1`` from an empty ``build/`` at ac75f80, which holds
the three fixes above.

The partition drew 49 of 49 trunk nets (trunk stage 128 s). Its router
finished with no violation, and the sign-off routing check, which found 2 V5
cut-spacing misses on dac-final-6, found none. ``scripts/check_rules.py`` on
the routed layout:

.. code-block:: text

   count unlisted_long_clock_nets 0
   info  49 trunk nets checked, 1419 segments and patches on M1, M2, M3, M4 examined
   count trunk_segments_below_trunk_layers 0
   info  22127 padded cells checked
   count missing_padding 0
   check_rules: PASS

The partition's sign-off with the release bars then passed every check
(``runs/zcal_dac_release_final7.txt``). Its detailed routing took 88 minutes
on 6 threads, against 44 on dac-final-6, and the cause was not looked into.

The top drew 79 of 80 trunk nets. The one left to the router is
``clknet_0_u_cmac.gated_clk`` (5 pins, 95.9 um reach), for which the
drawing found no free bus track near either of its candidate lines:

.. code-block:: text

   trunk_route: clknet_0_u_cmac.gated_clk: no free bus track on M7 near 63.948 um
   trunk_route: clknet_0_u_cmac.gated_clk: no free bus track near 49.808 um
   trunk_route: clknet_0_u_cmac.gated_clk: no L of buses found
   trunk_route: 79 of 80 nets drawn, wrote build/zcal_top/4_trunk.odb

The clock tree of this build differs from top-final-6's (80 trunk nets
against 85, with the fanout split after the reach buffers), and every
``clock_pad`` net of it is drawn, so the one undrawn net moved to another
part of the tree rather than went away. Its segments will count in the rule
check of the routed top.

Why ``clknet_0_u_cmac.gated_clk`` found no bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The net's driver and four loads lie around ``u_dac0``'s southwest corner
(the partition covers x 70.08 to 178.56 um and y 28.80 to 137.28 um, and its
abstract blocks M5 and M6):

.. list-table::
   :header-rows: 1

   * - pin
     - drop at x, y (um)
   * - ``clkbuf_0_u_cmac.gated_clk/Y`` (driver)
     - 63.948, 50.512
   * - ``clkbuf_2_0__f_u_cmac.gated_clk/A``
     - 44.796, 49.808
   * - ``clkbuf_2_1__f_u_cmac.gated_clk/A``
     - 34.812, 76.560
   * - ``clkbuf_2_2__f_u_cmac.gated_clk/A``
     - 71.244, 11.280
   * - ``clkbuf_2_3__f_u_cmac.gated_clk/A``
     - 80.940, 22.160

Each pattern failed for its own reason. The M6 bus search takes the 600
tracks nearest the pins' middle, y 30.6 to 68.9 um, all of them level with the
partition, and a bus that reaches x 71.2 and 80.9 um ends on its blockage.
On an M7 bus near the driver, each pin's straight M6 run is stopped by the
drop of the other trunk net of the same buffer, less than 1 um away. The L of
two buses is held near the driver and the farthest pin, and every corner that
was free failed on ``clkbuf_2_3``'s run, which crosses the drops of
``clknet_0_u_multiplier.gated_clk``.

``flow/lib/trunk_route.py`` now tries a fourth pattern after the other three
fail: the M6 bus on the rest of the tracks between the outermost pins. Nets
drawn before never reach it, so their drawing cannot change. On this build's
clock trees (``4_cts.odb`` of both levels, in a scratch folder):

.. list-table::
   :header-rows: 1

   * - level
     - nets drawn before
     - nets drawn with the fourth pattern
     - other report lines changed
   * - ``zcal_top``
     - 79 of 80
     - 80 of 80
     - none
   * - ``zcal_dac``
     - 49 of 49
     - 49 of 49
     - none (same report)

The new line is ``clknet_0_u_cmac.gated_clk reach 95.9 pins 5 bus M6 at
28.112 from 34.960 to 81.040 trunk_wire 161.41``, a bus 0.69 um below the
partition with M7 risers of 6.0 to 48.4 um. The risers make the wire to
``clkbuf_2_1`` about 99.8 um for a 55.2 um distance, and the skew between
the four ``u_cmac`` quadrant buffers was not checked, nor were routing, DRC
and the rule check run on this drawing. The change came after the trunk stage of
top-route-7, the stopped first attempt, and is in top-final-7, the restart.

Drops at the partition ``clk`` pins (top-final-7)
--------------------------------------------------

``scripts/check_rules.py`` on top-final-7's routed database
(``5_route.odb``) and on its trunk stage's database (``4_trunk.odb``) gives
the same counts:

.. code-block:: text

   count reserved_track_wires 0
   info  80 stored trunk nets, 989 clock nets with a sink
   count unlisted_long_clock_nets 0
   info  80 trunk nets checked, 2102 segments and patches on M1, M2, M3, M4, M5 examined
   count trunk_segments_below_trunk_layers 4  e.g. clock_branch_east_net:M5:0.112um, clock_branch_east_net:M5:0.112um, clock_branch_west_net:M5:0.112um
   count missing_padding 0
   check_rules: FAIL

The four segments are the drops to the four partition ``clk`` pins, one
0.124 um M5 wire each from the V5 via at y = 28.688 um to the pin, of which
0.112 um lies outside the pin (x = 135.036, 254.076, 373.116 and 492.156 um).
The router left them as drawn.

Cause: the partition's ``clk`` pin is an M5 shape on its south edge
(y = 28.8 to 29.1 um), and its abstract covers the whole outline with an
M6 obstruction. The drop's via pad on M6 must keep 0.072 um from that
obstruction (the fix for top-final-6's 15 spacing markers above), so the
nearest M6 track it may use is 28.688 um, two tracks below the edge. The
M5 wire from there to the pin is 0.112 um, more than the one track pitch of
M5 (0.048 um) that the rule exempts at a pin. On top-final-6 the buses ran on
the track at 28.752 um, which kept the drop's M5 wire inside the exemption
but put the bus 32 nm from the obstruction, and the sign-off routing check
counted it. The kit's spacing table
and the rule's exemption cannot both be met at an M5 pin under an M6
obstruction: no drop from M6 reaches such a pin within one pitch of M5.

The rule check keeps counting them as the specification defines it. The
fix lies in the partition: a ``clk`` pin on M6 under a top trunk on M7, which
the partition leaves free, makes the drop a single V6 cut. That moves the
partition's pin, its own trunk and its views, so it needs a rebuild of both
levels, which is not started. The four segments stand in ``signoff/pending``.

The M6 ``clk`` pin, tried on copies of the rebuilt databases
-------------------------------------------------------------

The fix moves the partition's ``clk`` pin onto M6. The floorplan places it
after the other south-edge pins as a 0.070 by 0.032 um shape (the M6 minimum
area at minimum width, longer than the VIA67 pad of 0.054 um) on the lowest M6
track that is not reserved (y = 0.064 to 0.096 um, since track 0 is
reserved), centred on an M7 track that is second or third after a reserved
one. The top's M7 straps use the first and fourth, so such a track stays
free wherever a partition is placed on the 0.96 um grid. In the trunk
script, a pin on the riser layer is its own riser start, and metal on the bus
layer that lies inside a pin counts as the pin's own, so the top's drop is a
V6 on the pin under an M7 riser. ``scripts/check_floorplan.tcl`` and
``scripts/check_views.py`` take a pin within 0.1 um of an edge as on it.

The change was tried without a rebuild, on copies of the databases of the
build that repeated dac-final-7 and top-final-7:

.. list-table::
   :header-rows: 1

   * - step
     - input
     - result
   * - partition trunk stage
     - ``4_cts.odb`` with ``clk`` moved as the floorplan moves it
     - 49 of 49 nets drawn, the report equal except ``clk`` (bus from
       y = 0.080 um, 69.69 um of wire against 69.45)
   * - partition route stage, 4 threads
     - that trunk database
     - no router violation (5,578, 429, 195, 1, 0 after each iteration, as
       in dac-final-7), setup +3.0 ps and hold +42.7 ps at global route
   * - partition abstract
     - that routed database
     - equal to dac-final-7's except ``PIN clk`` (M6, 64.813 0.064 64.883 0.096)
   * - top trunk stage
     - top ``4_cts.odb`` with the partitions on that abstract
     - 80 of 80 nets drawn, only the two branch nets changed (133.63 um of
       wire each against 133.25)
   * - one partition routed alone
     - the new abstract, with the reserved-track obstructions
     - the router chose the same drop (V6 at the pin, M7 riser) with no
       violation, and flagged the control drawing with the bus at 28.752 um

Each drop is now a VIA67 inside the pin, whose M6 pad lies wholly inside
the pin shape, a 0.192 um M7 riser on a track that is neither reserved nor a
strap, and a VIA67 onto the M6 bus at y = 28.688 um, 0.096 um from the
partition's obstruction:

.. list-table::
   :header-rows: 1

   * - database
     - reserved-track wires
     - unlisted clock nets over 50 um
     - trunk segments below the trunk layers
     - missing padding
   * - top ``4_trunk.odb``, M5 pin (the build)
     - 0
     - 0
     - 4
     - 0
   * - top ``4_trunk.odb``, M6 pin
     - 0
     - 0
     - 0
     - 0
   * - partition ``4_trunk.odb`` and ``5_route.odb``, M6 pin
     - 0
     - 0
     - 0
     - 0

Not run: the rebuild of both levels, so neither level's ECO, final layout,
views, detailed routing of the top or sign-off has seen the new pin, and both
clock trees were built for the old pin 0.108 um away. The trunk script does
not keep the partition's ``clk`` wire clear of the other south-edge M5 pins
by rule, although the router found no violation there.

Rebuild on the M6 pin (top-final-8)
-----------------------------------

Both levels were built from an empty ``build/`` at b438d2e
(`Rebuild with the partition clock pin on M6 <rebuild_final8.rst>`_). The
top's trunk stage classified 84 trunk nets and drew all of them, and the rule
check counts 0 on every rule at both levels of the final layouts
(``runs/rules_report.txt``). The partition pins' arrivals spread by 10.0 ps
at SS in the flat timing (252.9 to 263.0 ps), within the 15 ps budget.

The sign-off routing check and the kit deck each find one place on the top's
trunk: the drops to the ``A`` and ``Y`` pins of ``clock_pad_127``, a
``BUFx4`` between two abutted delay cells of the chain, whose V3 to V5 stacks
stand 0.34 um apart. Each marker lies between two drops of one net
to pins of abutted cells, 0.057 um apart (``clock_pad_55/Y`` and
``clock_pad_127/A``, ``clock_pad_127/Y`` and ``clkbuf_3_4_0_clk_regs/A``),
whose separate via stacks put cuts 0.036 um apart. The script tests a drop
against other nets' shapes only. The detailed router reported nothing there.
It stays open in ``signoff/pending`` until the script shares one stack
between such pins or tests a net's own cuts.
