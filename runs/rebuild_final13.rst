Rebuild with whole-layout wire checks (dac-final-13, top-14)
============================================================

The top's GDS of top-13 broke the kit's rule that M5 and M6 may not bend, in
the three channels between partitions, and the sign-off DRC did not see it,
because on a die of this size it reads a sample of its windows. This build
mends the cause, measures bends and line-end gaps of M4 to M7 over each whole
layout, and takes out the supply stacks that left wire ends too close to
their pads. Both levels were built again from an empty ``build/``.

Commands, at 263c41a::

    make dac-final dac-views
    make top-final top-final-png dac-final-png TOP_THREADS=12
    make views-build
    make signoff RECORD=1

The partition ran at 6 threads and the top at 12, which is now the
Makefile's default. The partition's route stage ran at 7e0db0a and its
supply-gap stage at 263c41a; the top's stages up to the ECO ran at 7e0db0a
and 3e0e3b1, and its supply-gap, final and GDS stages at 263c41a.

Bends in the channels: cause and fix
------------------------------------

At the top's floorplan, an M5 strap of pdngen ends inside an M6 strap in each
channel between partitions, at y = 139.6 um. The strap script joins crossing
straps with single-cut vias, centred on the overlap. There the overlap was
clipped by the M5 strap's end, so the VIA56's M5 pad stood 12 nm past that
end and its M6 pad 2 nm below the M6 strap. Both left a step in the merged
metal:

.. code-block:: text

   50 zcal_top (183.744,26.707;183.744,139.613;183.864,139.613;183.864,26.707)   M5 strap
   50 VIA_VIA56 (183.792,139.571;183.792,139.625;183.816,139.625;183.816,139.571) its pad
   60 zcal_top (0.54,139.584;0.54,139.616;537.03,139.616;537.03,139.584)         M6 strap
   60 VIA_VIA56 (183.781,139.582;183.781,139.614;183.827,139.614;183.827,139.582) its pad

``flow/lib/straps.tcl`` now places a via only where both of its pads lie
inside the shapes that it joins (7e0db0a). The top's floorplan then has 3
fewer VIA56 (17,003) and no bend on M4 to M7; the partition's floorplan is
the same (3,703 VIA56, none left out).

.. list-table::
   :header-rows: 1

   * - top floorplan, bends (inner corners)
     - M4
     - M5
     - M6
     - M7
   * - before (156b9a8)
     - 0
     - 6
     - 6
     - 0
   * - after (7e0db0a)
     - 0
     - 0
     - 0
     - 0

Line-end gaps
-------------

``scripts/check_wires.py`` also measures the gap between facing line ends
on the same or an adjacent track, which the kit's rules M4.S.2 to M7.S.4 hold
to 40 nm. The sign-off command does not judge M4.S.3 to M7.S.5, because
stock blocks break them, and the kit's deck sizes M5 and M7 along their own
direction in those rules. On the partition's first GDS of this build, whose
routing is dac-final-12's, the check found 13 gaps on M4, of 3 to 39 nm. In
each, a wire end stood a few nm from the M4 pad of a VIA34 and VIA45 stack
from an M2 rail to an M5 strap, on the next track. The kit's deck, run on a
2 um clip around the first, reports it as M4.S.3.

The technology LEF gives the router no such rule. The new stage
``flow/lib/supply_gaps.py`` runs ahead of the final stage at both levels. It
measures the gaps on the database as the check does, and takes out the
VIA34, the VIA45 and any small M4 piece of each stack whose pad makes one,
where the rail keeps two other stacks. The rail keeps the stack's VIA23 and
M3 piece. With those taken out too, sign-off's grid check found the M3
pieces cut off, and the extraction of the wires beside them moved the
partition's views by up to 0.006 ps.

.. list-table::
   :header-rows: 1

   * - level
     - gaps under 40 nm (M4)
     - stacks taken out
     - gaps left
     - ``check_wires.py`` on the final GDS
   * - ``zcal_dac``
     - 13
     - 13 (26 vias, all VDD)
     - 0
     - PASS, M4 to M6
   * - ``zcal_top``
     - 34
     - 32 (nine on the north band's top row)
     - 0
     - PASS, M4 to M7, partitions merged

No gap was found on M5 to M7 at either level, and none between two signal
wires. The stage takes 26 s on the partition and 116 s on the top.

Timing and views
----------------

The stacks carry no signal, and the rail's M3 pieces stay, so the extracted
timing is unchanged. The partition's LEF and its Liberty views at SS, TT and
FF, and the top's, are equal byte for byte to those of dac-final-12 and
top-13 in ``views/``. The top's ECO stage gave the same figures as top-13:

.. code-block:: text

   stage eco_routed       wns     -5.1 ps  tns       -5.1 ps  hold      8.7 ps
   eco: round 0, 23 cells on 4 setup paths given SLVT
   eco: 9 drivers of 9 slew misses at SS given SLVT
   eco_hold: 0 hold misses and 0 nets over the slew limit after the flavour swaps
   stage eco_repaired     wns     21.9 ps  tns        0.0 ps  hold      8.7 ps

Detailed routing ended clean at both levels: the partition after seven
iterations (5,744, 445, 193, 3, 1, 1 and 0), the top after five (11,165,
1,218, 707, 7 and 0), as in top-13.

Stage times
-----------

From ``build/LEVEL/runtime.txt`` (seconds). The partition's clock-tree stage
was started twice, the first time before the strap fix, and the top's
tree-to-route stages shared the machine with a CI run and a partition
sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - ``zcal_dac``
     - ``zcal_top``
   * - synthesis
     - 30
     - 38
   * - floorplan
     - 4
     - 28
   * - placement
     - 124
     - 201
   * - scan
     - 3
     - 6
   * - clock tree
     - 124
     - 510
   * - trunk
     - 76
     - 945
   * - route
     - 2,227
     - 3,577
   * - ECO
     - 61
     - 96
   * - supply gaps
     - 26
     - 116
   * - final and GDS
     - 64
     - 105

Sign-off
--------

``make signoff RECORD=1`` took 42 minutes (13:42 to 14:24 UTC) and ended
with ``24 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - IR drop
   * - ``zcal_dac``
     - SIGNOFF PASS, 29 checks
     - +10.3 ps
     - +0.6 ps (FF)
     - 0.78%
   * - ``zcal_top``
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30, bar 26)
     - +21.9 ps
     - +8.7 ps (FF)
     - 1.41%

The own checks gave the same figures as on top-13: flat timing +12.8 ps
setup at SS and +0.6 ps hold at FF, flat insertion 532.6 ps and skew 65.3 ps
at SS, and zero on the three manufacturability rules. The wire-shape check
passed on both final layouts and failed on both bad inputs:

.. code-block:: text

   check_wires: M4 134723 polygons, 269446 line ends, 0 bends, 0 line-end gaps under 40 nm
   check_wires: M5 17747 polygons, 35494 line ends, 0 bends, 0 line-end gaps under 40 nm
   check_wires: M6 6436 polygons, 12872 line ends, 0 bends, 0 line-end gaps under 40 nm
   check_wires: M7 2144 polygons, 4288 line ends, 0 bends, 0 line-end gaps under 40 nm
   check_wires: PASS 0 faults

A run of the DRC alone on top-14 with ``--seed 40`` (its own output
folder) also passed. Its window 158 spans x = 178.6 to 189.7 um and y = 132.1
to 141.1 um, so it holds the first of the three channel places.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1316 s
           note: the deck ran on 162 of the die's 810 windows; --seed draws others
           note: 127583 markers lie in 14 rules that stock blocks break too, and are not judged

The sign-off DRC still reads a sample of the windows, 162 of the top's 810,
and judges none of M4.S.3 to M7.S.5. The wire-shape check covers the two
rules above over the whole layout; the other rules of the kit's deck are
judged in the sample only. The layouts' pictures are
``runs/images/zcal_dac_final13.png`` and ``runs/images/zcal_top_final14.png``,
and the channel's via before and after the fix is in
``runs/images/zcal_top_channel_via_top13.png`` and
``runs/images/zcal_top_channel_via_top14.png`` (M5 blue, M6 green, V5 red,
V4 purple).
