Top rebuilt from its tree stage with the balancing mended (top-13)
==================================================================

top-12 (`Rebuild with the trim-clock leaf split and the bus pipelines kept
apart <rebuild_final12.rst>`_) left three misses that its sign-off step
showed: the flat clock skew at SS, one slew pin, and hold from the scan ports
into the top's multiplier in flat timing. top-13 is the top built again from
its tree stage on the same placement and on dac-final-12's views, which did
not change.

Commands, on the cached build of 06cad6e::

    make top-cts TOP_THREADS=14
    make top-final TOP_THREADS=14
    make views-build
    make signoff RECORD=1

The tree stage ran at the content of cfe18f6, the route stage at cfe18f6, and
the ECO and final stages at b67c7f8. All of the top's stages from the tree
on ran at 14 threads (the Makefile's default is 10). ``flow/lib/eco_hold.tcl``
changed at b67c7f8, so the partition's ECO stage ran again and wrote the same
database, and its views stayed equal byte for byte.

Clock skew: cause
-----------------

The flat clock check on top-12 read a skew of 110.6 ps at SS (limit 100),
with the top's registers 60.0 ps after the partitions' (budget 35). The
tree stage's log of top-12 shows the cause. It is the root delay chain, not
the reach buffers as the top-12 record had it. The 15 reach buffers were
already in place at the first line below:

.. code-block:: text

   trunk: latest leaf at 522.4 ps, partitions' registers at 538.7 ps, 0 delay buffers
   trunk: latest leaf at 572.9 ps, partitions' registers at 534.7 ps, 1 delay buffers
   balance: round 1, 460 leaves of clk from 475.9 to 572.9 ps
   ...
   balance: round 8, 460 leaves of clk from 559.9 to 591.5 ps
   balance: 387 delay buffers; leaves of clk from 565.0 to 594.7 ps

The chain predicted a 30 ps step from a first guess, but one ``BUFx4``
driving both register trees added 50.5 ps, which put the latest leaf 38 ps
after the partitions' registers. Each balancing round then padded the
leaves below the latest, and the pads raised the latest leaf again, so the
window rose by about 3 ps a round.

Clock skew: fix
---------------

cfe18f6 changes the top's tree stage only:

- ``flow/zcal_top/trunk.tcl`` adds a delay buffer, measures, and takes the
  buffer back if the latest leaf then ends more than the allowance (20 ps)
  after the partitions' registers.
- ``flow/zcal_top/balance.tcl`` pads against the latest leaf of the first
  round, which stays fixed.

On the same placement:

.. code-block:: text

   trunk: latest leaf at 522.4 ps, partitions' registers at 538.7 ps, 0 delay buffers
   trunk: latest leaf at 572.9 ps, partitions' registers at 534.7 ps, 1 delay buffers
   trunk: delay buffer 1 taken back, latest leaf at 522.4 ps with 0
   balance: round 1, 460 leaves of clk from 422.9 to 522.4 ps, ceiling 522.4 ps
   balance: round 7, 460 leaves of clk from 497.5 to 526.0 ps, ceiling 522.4 ps
   balance: 160 delay buffers; leaves of clk from 497.5 to 526.0 ps

The leaves end 13 to 41 ps before the partitions' registers on placement
estimates. The trunk to the partitions reads about 40 ps later on estimates
than routed, and the top's own tree about 25 ps later (top-12), so the
routed top was expected to lie near the partitions. The flat clock check
below gives the routed figures.

Route stage fault
-----------------

The first route stage on this tree (at 14 threads, and again at 10) stopped
in the hold repair at global route:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net net12162. The following pins are not covered: hold12162/Y .
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (429, 37) usage=65534 limit=3400

The warning comes from the setup repair. The gcell (429, 37) at 570 dbu is
the one at (244.5, 21.1) um, where ``hold12162`` (a hold buffer from the
tree stage) drives a scan input and an inverter, all three pins within
0.5 um, across a gcell corner. After the failed restore, the first reroute
of the hold repair took that net's usage below zero.

The fix is ``flow/zcal_top/route.tcl`` (cfe18f6). It runs the shared
routing script, but ends the incremental global-routing session and starts
a new one ahead of the hold repair. The Makefile runs a level's own route
script where it has one, so the partition's route stage is unchanged. A
scratch run of it (4 threads) passed the repair with the figures that the
build then repeated.

ECO stage
---------

b67c7f8 adds two things to the ECO stage.

- A buffer halfway between driver and loads on every net still over the
  slew limit at SS after the flavour swap. On top-12's routed database it
  found ``net6755`` alone, the net of the sign-off slew miss.
- A 12 ps hold margin on the top's paths from its input ports
  (``eco_port_hold_margin``). The flat design counts port budgets from the
  mean clock arrival over every register, the partitions' included. On
  top-12, whose registers were clocked after the partitions', flat timing
  read hold from ``scan_en`` 11.3 ps worse than the top's sign-off did. On
  top-12's routed database, the ECO's hold query with that margin gave the
  multiplier's SE pins at -6.9, -3.2, -1.0 and -0.4 ps. Flat timing had
  given -7.0, -3.2 and -1.1 ps on the first three.

On top-13 the stage found nothing left for either:

.. code-block:: text

   stage cts              wns    -12.7 ps  tns      -54.4 ps  hold     19.8 ps  cells   50650
   stage route_global     wns   -106.9 ps  tns    -9461.9 ps  hold    -62.3 ps  cells   50650
   stage route_repaired   wns     -8.8 ps  tns      -10.7 ps  hold     19.2 ps  cells   51221
   stage eco_routed       wns     -5.1 ps  tns       -5.1 ps  hold      8.7 ps
   eco: round 0, 23 cells on 4 setup paths given SLVT
   eco: 9 drivers of 9 slew misses at SS given SLVT
   eco_hold: 0 hold misses and 0 nets over the slew limit after the flavour swaps
   stage eco_repaired     wns     21.9 ps  tns        0.0 ps  hold      8.7 ps

Detailed routing ended clean after five iterations (11,165, 1,218, 707, 7
and 0). Stage times in seconds: tree 1,330, trunk 1,721, route 5,723 (the
first 25 minutes beside a niced scratch ECO run), ECO 163, final 134,
GDS 39.

Clock slew at the partitions' ``clk`` pins of the routed top
(``scripts/partition_clock_slew.tcl``, one corner a session), rise. It is
within 0.4 ps of the slew that the views were written with at every corner,
so the partition's views stand:

.. list-table::
   :header-rows: 1

   * - corner
     - pins (rise)
     - mean
     - views
     - arrival at the pins
   * - SS
     - 69.6 to 71.3 ps
     - 70.3 ps
     - 69.9 ps
     - 260.4 to 262.8 ps
   * - FF
     - 60.1 to 61.8 ps
     - 60.8 ps
     - 60.4 ps
     - 177.2 to 179.3 ps
   * - TT
     - 62.5 to 64.2 ps
     - 63.2 ps
     - 62.8 ps
     - 207.0 to 209.2 ps

The slew pending rows of top-12 were removed before the sign-off step, since
the ECO stage found no net over the limit.

Sign-off
--------

``make signoff RECORD=1`` ran on dac-final-12 and top-13 from 09:30 to
11:13 UTC on 2026-12-24 (``THREADS=10``, the own checks on 5). The top's
views of top-13 had been copied into ``views/`` first. The tally was 18
steps passed and 0 failed.

- dac-final-12: SIGNOFF PASS, 29 checks, with the same figures as before
  (setup +10.3 ps, hold +0.6 ps).
- top-13: SIGNOFF OPEN, 29 passed, open: mutants (the pending row of 25 of
  30). Setup +21.9 ps at SS, hold +8.7 ps at FF, 33,532 timed endpoints
  (``runs/zcal_top_signoff_top13.txt``). Electrical passes 19 of 19, so no
  pin is over the slew limit. Crossings pass 11 of 11 and slack 42 of 42,
  both with the shift constraints of 7ad5254. The step counts the OPEN
  verdict as passed because the command exits 0. It is not a sign-off.

Both runs wrote their figures to ``runs/signoff.csv``.

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - top-13
     - top-12
   * - flat clock, SS
     - pass: insertion 532.6 ps, skew 65.3 ps; the top's registers' mean
       495.8 ps, 1.8 ps before the partitions' 497.6 ps; partition pins
       261.9 to 264.3 ps
     - fail: insertion 585.7 ps, skew 110.6 ps; the top's registers 60.0 ps
       after the partitions'
   * - flat clock, FF
     - pass: insertion 343.7 ps, skew 55.7 ps; the top's registers 10.7 ps
       before the partitions'
     - pass: 360.1 ps, 56.0 ps; 21.4 ps after
   * - flat timing, setup at SS
     - +12.8 ps (functional mode)
     - passed
   * - flat timing, hold
     - +0.6 ps at FF and +19.2 ps at SS in both modes, inside the
       partitions; ``scan_en`` to ``u_multiplier.partial_low[0]_reg/SE``
       +17.9 ps at FF in shift
     - -7.0 ps at FF in shift on that pin, -0.3 ps at FF in the
       functional mode from ``scan_in[16]``
   * - rule check, top
     - 0 on all three rules; 106 trunk nets, 2,577 segments and patches
       below the trunk layers examined
     - 0 on all three rules
   * - scan shift, reset, floorplan
     - pass (19 chains; SLVT 11.5% of the top's cells)
     - pass

The scan enable's hold into the multiplier improved by 24.9 ps at FF with no
delay cell. The ECO stage found no port path under its 12 ps margin. The
levels' mean arrivals now differ by 1.8 ps at SS and 10.7 ps at FF, with the
top's registers the earlier, so the flat design's reference register is no
longer earlier than the top's own. Which leaves of the multiplier's gated
tree changed was not read.

The layout of top-13 (``scripts/layout_png.py`` on the final DEF):

.. image:: images/zcal_top_final13.png
