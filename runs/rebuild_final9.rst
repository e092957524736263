Rebuild with the clock-tree, trunk and view fixes (dac-final-9, top-final-9)
===========================================================================

Command, from a checkout of 2270b57 with ``build/`` empty::

    make -j2 signoff RECORD=1

It started at 19:33 UTC on 2026-12-22, with the Makefile's thread counts
(partition 6, top 10). Against dac-final-8 and top-final-8 it holds:

* the clock-tree stage's pass over full leaves (c11c9a4), for the partition's
  leaf of 22 sinks;
* the trunk stage's move rule for port registers (d67d5c5), for the partition
  register that the trunk moved 10.6 um from its port;
* the partition's timing views written at the clock slews measured at the
  partition pins of top-final-8 (SS 69.9, FF 60.4, TT 62.8 ps, from 64.2,
  55.5 and 57.7; 2270b57);
* from the top's trunk stage on, 5196ddf: drops to different pins of one net
  keep metal and cut spacing from each other, and the port-register move rule
  holds in the partition only.

5196ddf was committed while the partition routed and before the top's trunk
stage read the script, so the partition's stages ran on the script of 2270b57
and the top's trunk stage on that of 5196ddf. The partition's trunk stage on
the clock tree of this build gives a byte-identical database with either
script (a scratch run of 5196ddf's script at 6 threads, compared with
``cmp``), so a rebuild at 5196ddf repeats dac-final-9.

Trunk stage
-----------

The partition's trunk stage drew 46 of 46 nets and moved 61 cells, every port
register within the plan's 10 um (worst 8.2 um in the final floorplan check).

The top's trunk stage drew 92 of 94 nets:

.. code-block:: text

   trunk_route: no gap frees the pins of u_solver.u_gate.u_cell
   trunk_route: u_solver.gated_clk: no pin drop at u_solver.u_gate.u_cell/GCLK
   trunk_route: clknet_leaf_24_clk: no pin drop at u_solver.u_gate.u_cell/CLK
   trunk_route: 2 of 94 nets not drawn, left to the router: u_solver.gated_clk clknet_leaf_24_clk

The clock gate of the solver has both pins on the trunk. Its ``CLK`` pin is an
M2 bar, and from the row that the tree left it in (y = 13.23 um) and the six
rows on either side, no drop from that bar reached M6 at a place with room
for the cell within 160 sites: a scratch run of the stage with a trace at that
pin found no drop to M6 at 244 of its trial places (each step of a drop runs
at most one pitch to the next layer's track), and drops blocked by M6 straps
and blockages at the rest. On top-final-8's tree the same cell had moved 8.2 um to a place that
served. Both nets were routed by the router, below the trunk layers.

After the build, the stage tries such a cell again within 12 rows and 320
sites (e30c7d1). A scratch run of that script on this build's
clock tree (4 threads) placed the gate 5.5 um east and 1.35 um south and drew
94 of 94 nets; on the partition's clock tree it gave a database byte-identical
to dac-final-9's. The top was not rebuilt on it.

Drops of one net
----------------

On top-final-8 two drops of one net stood at abutted pins 0.057 um apart, each
a full via stack, and broke cut and metal spacing (10 routing-check and 2 deck
markers). 5196ddf gives each drop an owner of its own (net and pin): two drops
of one net may merge their metal, but not stand closer than the clearance, and
their cuts coincide or stand 40 dbu (V1, V2) or 96 dbu (V3 to V5) apart; the
routing check had flagged V3 to V5 cuts 36 and 48 dbu apart and passed V4 cuts
96 apart. On top-final-8's clock tree the stage then moved ``clock_pad_55`` by
-1.35 um and ``clock_pad_127`` by -0.756 um and drew 84 of 84 nets. A scratch
count of the trunk nets' cut pairs of one net closer than 90 dbu and not
coincident, taken from the stage's database, gave 8 pairs on top-final-8's
trunk (all at the two drops) and none with the fix; on this build's trunk it
gives 2, both V1 and V2 pairs 33 to 72 dbu apart at ``clock_pad_111``, which
is within the 40 dbu room of those layers. The scratch count is not part of
the project; the sign-off routing check and the kit deck judge the layout.

The same change first held the top's port registers to the partition's move
rule: on top-final-8's tree ``dac_cmd_arg[52]`` and ``[54]`` then found no
place, because every move took them farther from some top port, and their
leaf net went undrawn (83 of 84). The top's ports have no register-distance
rule, so the rule now holds in the partition only.

ECO stage
---------

The top's ECO stage read the routed top at -9.2 ps of setup at SS and -4.7 ps
of hold at FF and closed both with flavour swaps alone, so no wire was
redrawn:

.. code-block:: text

   stage eco_routed       wns     -9.2 ps  tns       -9.2 ps  hold     -4.7 ps
   eco: 2 clock gates on setup misses given SLVT
   eco: round 0, 5 cells on 1 setup paths given SLVT
   eco: 5 buffers on 11 hold paths given RVT
   eco: 7 launching registers of 7 hold misses given RVT
   eco: 6 drivers of 6 slew misses at SS given SLVT
   eco_hold: 0 hold misses after the flavour swaps
   stage eco_repaired     wns     10.7 ps  tns        0.0 ps  hold      0.3 ps

The partition's ECO stage swapped 37 cells on 3 setup paths (+1.9 to
+10.5 ps at SS, hold +2.5 ps at FF).

Stage times
-----------

From ``build/LEVEL/runtime.txt`` (seconds):

.. list-table::
   :header-rows: 1

   * - stage
     - ``zcal_dac``
     - ``zcal_top``
   * - synthesis
     - 26
     - 32
   * - floorplan
     - 2
     - 19
   * - placement
     - 99
     - 168
   * - scan
     - 3
     - 5
   * - clock tree
     - 85
     - 520
   * - trunk
     - 60
     - 805
   * - route
     - 1,636
     - 6,669
   * - ECO
     - 48
     - 105
   * - final
     - 46
     - 85
   * - GDS
     - 6
     - 22
   * - views, each corner
     - 19, 16, 17
     - 82 in all (``scripts/handoff.sh``)

Detailed routing ended with no violation on both levels: the partition after
seven iterations (5,317, 412, 170, 4, 1, 1 and 0) and the top after nine
(11,487, 935, 486, 23, 12, 6, 5, 5 and 0). The top's route stage ran beside
scratch runs of the trunk stage and the partition's release run, so its time
is longer than on top-final-8 (5,008 s).

Wall time
---------

From the start at 19:33 to the end of the sign-off step at 23:14, 221 minutes:
the partition 34 minutes to its views, the top 136 minutes from its floorplan
to the end of its route stage, its ECO, final and GDS stages 4 minutes, the
hand-off views 1.5 minutes, and the sign-off step 45 minutes.

Figures
-------

The sign-off step ran both configurations and the project's own checks on the
final layouts (``build/signoff_all/``). The release runs, with the views
committed beside this record, are in ``runs/zcal_dac_release_final9.txt`` and
``runs/zcal_top_release_final9.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``zcal_dac``
     - ``zcal_top``
   * - setup slack at SS
     - +10.5 ps
     - +10.7 ps
   * - hold slack at FF
     - +2.5 ps
     - +0.3 ps
   * - static IR drop
     - 0.78% (5.45 mV)
     - 1.41% (9.84 mV, VSS)
   * - lines, branches (sign-off step)
     - 99.4%, 98.7%
     - 98.7%, 97.4%
   * - mutants, control mutants (main bench, release run)
     - 86.7%, 85.0%
     - 83.3% (open), 85.0%
   * - cell area
     - 4,344.6 um2
     - 5,740.4 um2
   * - verdict of the sign-off step
     - PASS (30 passed)
     - FAIL: ``routing``, open ``mutants`` (28 passed)

The top's routing check finds 3 end-of-line keep-out markers on M5 at
x = 224.59 to 224.62 um, y = 15.90 um, all on ``clock_pad_111_net``. The net
has two pins in adjacent rows, ``clock_pad_111/Y`` and
``clkbuf_leaf_33_u_solver.gated_clk/A``, and the trunk stage drew a full
drop to each. Under 5196ddf two drops of one net may touch. A scratch run of
the trunk stage on this build's clock tree with that allowance removed (every
shape of two drops of one net kept apart unless identical) drew 94 of 94 nets
and the same shapes at these two pins, so the markers do not come from two
drops touching, and the allowance was left as it is. The net's wire in the
final database shows the cause: the net is a short M7 bus at x = 224.592 um,
and both drops run on one M5 track (x = 224.604 um), one from y = 15.824 to
15.852 um and the other from 15.952 to 15.996 um, so their line ends face each
other about 0.1 um apart between via centres. The trunk stage tests a drop's
clearance but no end-of-line spacing; for two drops of one net it could join
the two pieces. The kit deck passes the top (``drc`` 3 of 3), and the two drop
pairs of top-final-8 are gone.

The project's own checks, from the same step:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS and FF, ``func`` and ``shift``
     - pass: setup +10.7 ps at SS, hold +0.3 ps at FF and +20.0 ps at SS
   * - flat insertion and skew
     - pass: 553.7 ps and 78.9 ps at SS, 350.9 ps and 55.2 ps at FF
   * - partition ``clk`` pins
     - 11.6 ps apart at SS, 10.2 ps at FF (256.9 to 268.6 ps at SS)
   * - rule check, ``zcal_dac``
     - pass: 0 on every count
   * - rule check, ``zcal_top``
     - fail: 26 trunk segments below the trunk layers, 19 on
       ``clknet_leaf_24_clk`` and 7 on ``u_solver.gated_clk`` (the two nets
       the trunk stage left to the router); 0 wire on reserved tracks, 0
       missing padding, no unlisted clock net over 50 um
   * - rule check on the two bad trunk inputs
     - fails as it must
   * - scan shift
     - pass, 4 chains in the partition and 19 through the top
   * - four-state reset check
     - pass
   * - floorplan, ``zcal_top``
     - pass: SLVT 9.4% of 45,764 cells, channels 10.56 um
   * - floorplan, ``zcal_dac``
     - pass: SLVT 12.5% of 35,276 cells, 59.7% utilization with padding,
       every port register within 10 um (worst 8.2 um)

After the build, ``make views`` and ``make rules-report`` ran on the final
databases. ``make views`` ran the partition's trunk stage again, since its
script had changed since the partition's run (2270b57 to 5196ddf); the stage
wrote the same database, so no later stage ran. The views check passed 15 of
15 items and failed as it must on the renamed LEF pin. ``runs/rules_report.txt``
holds the rule report of both final layouts.

The release runs gave SIGNOFF PASS for the partition (30 passed) and SIGNOFF
FAIL for the top (29 passed; ``mutants`` at 25 of 30 and ``routing`` with the
3 markers above; ``drc``, ``lvs`` and ``levels`` pass). A CI rehearsal from a
fresh clone of abcc2ad with an empty ``HOME`` passed 17 of 17 steps in about
11 minutes.

Not run: a top built on the trunk stage's wider search (e30c7d1), and a fix
for the facing line ends at ``clock_pad_111_net``.
