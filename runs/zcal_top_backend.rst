Top back end
============

The top was taken from placement through scan stitching, its clock tree and
trunk, and routing, on the views of the signed-off partition (dac-final-4).

Scan chains
-----------

The top's own 5,599 scan flops form three chains: ``scan_in[16]`` and
``scan_in[17]`` on ``clk`` (about 2,760 flops each, one for the west half and
one for the east half of the top's logic) and ``scan_in[18]`` on ``pclk`` (86
flops). Each chain starts and ends on the flop of its clock nearest its pin,
and no chain ends on a synchronizer's first stage. The partitions' chains
pass through ``scan_in[15:0]`` and ``scan_out[15:0]`` unchanged. The
floorplan check on the stitched top passes (partition row, 10.56 um
channels, store block, pin sides, SLVT 10.5%).

Clock tree and trunk
--------------------

The tree builder first builds the trees of the top's own registers, with the
partitions' and memories' clock pins set aside. The trunk is then drawn by
``flow/zcal_top/trunk.tcl``: a root buffer at the ``clk`` pin in the
southwest corner, three repeaters along the middle of the south strip, a
buffer at the centre of the partition row (x = 313.6 um) and one branch
buffer at the midpoint of partitions 0 and 1 and of 2 and 3, each driving
its two partitions' clock pins. The register trees hang on the same root
buffer behind a chain of delay buffers, which is lengthened until the top's
registers meet the partitions' mean latency.

The first trial (top-cts-1) left a tree buffer in the channel between two
partitions, where the legalizer's default window found no row
(``DPL-0036``). The trunk now moves tree buffers out of macros and
legalizes with a wider window. The second trial (top-cts-2) delayed only the
ungated register tree. The gated trees, on another branch of the port's net,
stayed 230 ps early and broke hold by 213 ps at FF, so every register tree
root now sits behind the delay chain.

Arrivals on placement estimates at SS (top-final-2, ``4_cts.log``)::

  trunk: clock_trunk_root/Y at 34.1 ps
  trunk: clock_trunk_centre/Y at 198.1 ps
  trunk: clock_branch_west/Y at 255.2 ps
  trunk: u_dac0/clk at 297.8 to 298.8 ps over the four partitions
  trunk: registers at 526.1 ps, partitions' registers at 517.4 ps, 3 delay buffers

The four partition clock pins arrive within 1 ps of each other. The trunk
takes 298 ps from the pin to the partitions against the plan's 260 ps, so
the top's registers sit at about 520 ps, and the latest partition register
at about 550 ps, inside the 600 ps limit but above the planned 460 ps.

Routing
-------

The first route (top-final-1) held every clock net to M6 and M7 under the
tree's non-default rule. Global routing did not converge: after 50 extra
iterations the router dropped the rule on the trunk and the trim gates'
trees and started another 50. Clock nets now use M4 to M7. Global routing
of top-final-2 then ended with no overflow (M2 27%, M4 25%, M6 15% used).
After repair on global-route parasitics, setup was -25.0 ps at SS (TNS
-227 ps) and hold +9.3 ps at FF. The worst path runs from
``regs_trim_index[1]_reg`` into the address of ``u_meas0``, and the next
ones from the sequencer's ``stage_op`` into the register read-back of the
trims.

Detailed routing of top-final-2 had not finished when that run was stopped.
top-final-3 repeats it from the same inputs on 10 threads (the stages up to
global routing gave the same figures) and takes it to the end. The router
needed five passes, 75 minutes in all:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 10,468
     - 1,172
     - 770
     - 18
     - 0

Most of the late violations were end-of-line keep-outs and spacing on M2
and M3 near cell pins. On extracted parasitics the final layout missed setup
by 32.4 ps at SS (64 endpoints, TNS -210 ps) and hold by 11.4 ps at FF
(``twiddle_bin[3]_reg`` to the scan input of ``u_trims.g_trim[45].value[1]_reg``,
and -0.5 ps on one more scan input).

Timing ECO
----------

The stage ``5_eco`` (``flow/zcal_top/eco.tcl``) works on the routed
database. It extracts the layout, gives every cell on a path within 10 ps of
failing setup at SS the SLVT flavour, and gives the buffers on hold misses
at FF the RVT flavour. The flavours of one cell share footprint and pins, so
no wire moves and the routing stays clean.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - cells swapped
   * - top-final-3 (routed)
     - -32.4
     - -210
     - -11.4
     -
   * - top-eco-1
     - +13.8
     - 0
     - -11.4
     - 153 to SLVT

The two hold misses stay. Both capture on a trim gate's tree, which the
clock tree builder left 80 ps later than the ungated tree that launches the
data, and the only buffer on the path (``hold10627``) is already RVT. They
need one more delay buffer each. Resizing and buffering in the ECO were
tried and set aside: the resizer's estimates from global routes built on the
routed database missed pins (``RSZ-0074``), placement estimates mixed with
the extracted parasitics stopped it (``EST-0104``), a fresh global route
made the detailed router start the whole layout over (about a million
violations in its first pass), and the resizer's own flavour swap stopped in
the global router's callback (signal 11). So the ECO swaps flavours along the
failing paths itself.

Sign-off
--------

``signoff run signoff/zcal_top.toml`` ran on top-final-3 and again on
top-eco-1, with the partition's own run (SIGNOFF PASS on the partition
rebuilt in this pass) under ``build/signoff/zcal_dac``. The first run also
failed ``structure`` (the unread ``apb_addr[1:0]``) and ``crossings`` (82
bridge crossings with no entry). Both are now listed with their reasons in
``signoff/zcal_top.toml`` and pass.

.. list-table::
   :header-rows: 1

   * - check
     - top-final-3
     - top-eco-1
   * - setup, SS
     - -32.4 ps
     - passes
   * - hold, FF and TT
     - -11.4 ps and -3.4 ps
     - -11.4 ps and -3.4 ps
   * - electrical
     - 5 slews over 0.32 ns, 2 clock fanouts over 20
     - the same
   * - clocks
     - port skew 78 ps (limit 45), pclk slew 111 ps at TT (limit 60)
     - the same
   * - IR drop, VDD and VSS
     - 9.1% and 10.6% (one 1.6 um point a bump)
     - 5.06% and 6.25% (each bump a 16 um pad)
   * - DRC, LVS, routing, grid, equivalence, crossings, power
     - pass (DRC on 162 of 810 windows)
     - see below
   * - mutants
     - 25 of 30 (bar 26), listed
     - the same
   * - levels
     - passes
     - fails: the partition's GDS was streamed again after its own run;
       passes once the partition's run is repeated on that GDS

Every miss stands in ``signoff/pending`` with its figure. The IR figure
changed with the bump model, not the layout. With one feed point a bump the
drop was spread over the whole grid (4.2% at the median top cell). Fed over
a pad, the worst drop sits at the partitions' supply pins on VDD and at the
northwest store block, 57 um from the nearest VSS bump, on VSS. Each
partition counts at its own run's 48.6 mW (228.7 mW in all). The full run of
top-eco-1 counted the partitions at nothing, because the partition's GDS had
been streamed again after its own run, which also failed ``levels``; the
IR figures above come from a repeat of ``power`` and ``ir`` with the
partitions' power set in the configuration. The rest of the drop is in the
thin M8 and M9 straps. The kit's deck asks for
1 um between M8 or M9 edges longer than 1 um, and the top's straps stand
0.4 um and 0.8 um apart. The deck marks them (``M8.S.8`` and ``M9.S.8`` in
the sampled windows), among the rules that the sign-off command does not
judge because stock blocks break them too. The straps are to be redrawn at
2 um with 1 um spacing in the next pass of the floorplan.

Own checks
----------

On top-eco-1 and the rebuilt partition (logs under ``build/checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.tcl``
     - 16 of 16 pass: partition row, 10.56 um channels, store block, pin
       sides, SLVT 10.4% of 41,845 cells
   * - ``scripts/check_rules.py``
     - reserved-track wires 0, missing padding 0, clock segments below M6
       and M7 1,310 (fails, listed)
   * - ``scripts/scan_shift.sh``
     - 19 chains pass on the final top and partition netlists (the top's
       chains 2,757, 2,756 and 86 flops)
   * - ``scripts/flat_timing.sh``
     - setup passes at SS and FF in both modes (+13.8 ps at SS); hold at
       FF fails by 11.4 ps on the top's path and by 0.2 ps inside
       ``u_dac0`` (listed); a partition SPEF with one net removed fails as
       it must
   * - ``scripts/check_clock.tcl``, flat
     - insertion 600.4 ps at SS (limit 600) and skew 169.8 ps at SS and
       144.2 ps at FF (limit 100), listed; with one partition's first clock
       buffer slowed it fails as it must

The flat clock check puts the top's earliest register
(``u_regs.response_value[14]_reg``) at 430.6 ps and the store clocks at
600.4 ps at SS. The partitions' registers lie between 489 and 568 ps, and
their clock pins spread by 26.5 ps (271 to 298 ps), against 1 ps on the
placement estimates of the trunk.

Second pass (top-final-4 and top-final-5)
-----------------------------------------

The top was built again from its floorplan on the same partition views
(dac-final-4), with a new power grid, a balanced clock tree and more repair
margin. top-final-4 is the whole chain, from the floorplan to the final
layout after the flavour-swap ECO, on 10 threads. top-final-5 runs its ECO
stage again, which now also gives the drivers of slew misses SLVT, and the
final stage after it.

Power grid
~~~~~~~~~~

Going by the current map of the ``ir`` check (the largest M6 currents sit at
the partitions' centre line), the top's IR analysis draws each partition's
current from the middle of each of its M6 pin straps. From there it flows along the 32 nm strap to the
nearest M7 wire of the net, then up to M8 and M9 and out to the bumps. Two
trials on the routed layout of top-eco-1, with the grid redrawn in a copy of
the database and ``signoff run --only ir`` on it, showed where the drop lay:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - top-eco-1: M8 0.8 um at 9.6 um, M9 1.6 um at 19.2 um, M7 wires in
       every fourth span
     - 5.06%
     - 6.25%
   * - M8 and M9 1.92 um at 6 um a pair, M7 as before
     - 1.94%
     - 2.05%
   * - the same, fed at every M9 strap (no bump map), M7 as before
     - 1.06%
     - 1.07%
   * - M8 and M9 1.92 um at 6 um a pair, M6 and M7 wires in every second
       span
     - 1.35%
     - 1.41%

The third row shows that about 7.5 mV (1.1%) lies below M8, between the
middle of the partitions' pin straps and the nearest M7 wire. The floorplan
now draws M8 and M9 straps of 1.92 um at 6 um a pair (1.08 um apart, as the
deck asks for wires over 1 um long) and the M6 and M7 wires in every second
span. M7 carries almost no signal (a demand of 28 on 346,846 global-routing
resources in this pass), and the use of M6 rose from 15.2% to 16.3%. The bump model is unchanged (57.6 by 48 um, 16 um pads), with its
feed points written again for the new M9 straps.

Clock tree
~~~~~~~~~~

On extracted parasitics, top-eco-1's own registers on ``clk`` arrived between
430.6 and 600.4 ps at SS. The spread was there on placement estimates too
(447 to 581 ps): the south strip, near the root, early; the west column and
the gated trees late. The per-leaf difference between the estimates and
extraction was 2.7 ps on average (13.7 ps standard deviation), so the tree
can be balanced on estimates in the clock stage. ``flow/zcal_top/balance.tcl``
now runs after the trunk:

- Clock nets over a fanout of 20 are halved onto a copy of their buffer
  (two, among them the wire buffer of ``repair_clock_nets`` with 23 loads).
- Sinks more than 40 um from their leaf buffer get a buffer of their own,
  driven from the leaf buffer's input (nine, among them the two pclk leaves
  that reached registers 110 and 114 um away).
- The delay chain at the root is lengthened only while the latest leaf
  stays within 20 ps after the partitions' registers (one buffer, against
  three before).
- Every leaf more than 25 ps before the latest gets a delay buffer at its
  input, one a round, for eight rounds. Where every load of a tree buffer or
  clock gate is early, the buffer goes in front of that driver instead.

In top-final-4 this placed 257 delay buffers (667 when each leaf was padded
on its own, in a trial) and left the leaves between 513 and 547 ps on
estimates. Hold is now repaired with 20 ps to spare (10 before), and slew
and capacitance with a 20% margin after the trunk. Detailed routing starts
at -50 ps at global routing or better, since the ECO recovers more than that.

.. list-table::
   :header-rows: 1

   * - top registers on ``clk``, SS, extracted
     - top-eco-1
     - top-final-4
   * - earliest
     - 430.6 ps
     - 490.4 ps
   * - 5th and 95th percentile
     - 447.7 and 574.6 ps
     - 509.8 and 555.0 ps
   * - latest
     - 600.4 ps (store clocks)
     - 569.5 ps
   * - partition clock pins
     - 269.8 to 296.2 ps
     - 275.0 to 298.4 ps
   * - pclk registers
     - 132.5 to 174.3 ps
     - 126.2 to 151.5 ps

Routing and ECO
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
   * - clock tree (placement estimates)
     - -12.0
     - -57
     - +18.8
   * - global route, repaired
     - -29.7
     - -30
     - +15.8
   * - routed, extracted
     - -14.5
     - -24
     - +2.9
   * - after the ECO (80 cells to SLVT)
     - +23.1
     - 0
     - +2.9

Global routing had no overflow (M2 27.6%, M4 25.6%, M6 16.3%). The detailed
router needed five passes (10,706, 1,313, 906, 21 and 0 violations) and 77
minutes. Stage times: placement 301 s, clock tree 609 s, routing 4,624 s,
ECO 118 s, final 115 s.

An ECO that inserts buffers was tried again on top-eco-1's routed database,
following the round of the sign-off command's notes (incremental global
routing around ``insert_buffer`` at the two hold misses, then detailed
routing). Four buffers closed hold on estimates (+2.3 ps), but the detailed
router took up the whole layout again: its first pass ran 32 minutes on 4
threads with 322 violations, about as long as a full detailed route. It was
stopped there, and the ECO stage still swaps flavours only.

Sign-off
~~~~~~~~

``make signoff THREADS=10 RECORD=1`` ran on top-final-4: it found both
levels' stages up to date, ran ``signoff run`` on the partition (SIGNOFF
PASS, 12 minutes) and on the top (36 minutes, DRC on sampled windows), and
then the own checks. top-final-5 repeats the ECO stage with the slew swaps
added, and its sign-off run and flat checks were repeated on it.

.. list-table::
   :header-rows: 1

   * - check
     - top-eco-1
     - top-final-4
     - top-final-5
   * - setup, SS
     - +13.8 ps
     - +23.1 ps
     - +23.1 ps
   * - hold, FF and TT
     - -11.4 ps and -3.4 ps
     - +2.9 ps and +11.2 ps
     - +2.9 ps and +11.2 ps
   * - IR drop, VDD and VSS (limit 2%)
     - 5.06% and 6.25%
     - 1.35% and 1.41%
     - 1.35% and 1.41%
   * - clocks: port skew (limit 45 ps), clock-pin slew at TT (limit 60 ps)
     - 78 ps, 111 ps
     - 24.8 ps, 42.1 ps
     - 24.8 ps, 42.1 ps
   * - electrical
     - 5 slews over 0.32 ns, 2 clock fanouts over 20
     - 8 slews over 0.32 ns at SS (worst ``place8588/Y``, 0.365 ns), no
       fanout over 20
     - no slew, capacitance or fanout miss; the full run failed the check only on the pending row of the eight slews, which it found fixed, and ``signoff run --only electrical`` passed with the row removed (19 of 19 items)
   * - DRC, LVS, routing, grid, equivalence, crossings, power, levels
     - pass (levels after a repeat of the partition's run)
     - pass (0 DRC violations beyond the stock block's classes)
     - pass (0 DRC violations beyond the stock block's classes)
   * - mutants
     - 25 of 30 (bar 26), listed
     - the same
     - the same

Worst setup path at SS in mode func (``build/signoff/zcal_top/timing/func/SS/setup.rpt``)::

  Startpoint: u_regs.access_addr[6]_reg, clock pin at 497.1 ps (clkbuf_leaf_98_clk_regs)
  Endpoint:   u_solver.trim_current[4]_reg, clock pin at 474.2 ps (gated, clkbuf_leaf_45_u_solver.gated_clk)
  data arrival 1327.7 ps, required 1350.9 ps, slack +23.1 ps
  on the path: three RVT hold buffers (hold16411, hold9561, hold16412) after the launching flop

Worst hold path at FF with the partition's timing view (``.../func/FF/hold.rpt``)::

  Startpoint: twiddle_bin[3]_reg, Endpoint: u_trims.g_trim[45].value[1]_reg (scan input)
  slack +2.9 ps; u_dac3/rsp_data[13] into u_pipe3.rsp_data[0][13]_reg +7.4 ps

The eight slews are the long nets from the south strip into the partitions'
twiddle data inputs, and four inverters behind them, all RVT. The
repair with a 20% margin in the clock stage did not hold: the route stage
repairs slew again without a margin, on global-route estimates that put
these nets under the limit. On top-final-4's extraction, SLVT on the eight drivers
brought them to 240 to 258 ps, so the ECO stage now gives the drivers of
slew misses at SS the SLVT flavour, like the cells on setup misses.

Own checks
~~~~~~~~~~

``make signoff`` ran the own checks on top-final-4 after the two sign-off
runs (logs under ``build/signoff_all``); 11 steps passed and 4 failed: the
top's sign-off run, both rule checks and flat timing. Flat timing and the
flat clock check were repeated on top-final-5 (logs under
``build/checks/own5``). The rest reads a layout that differs from
top-final-5 only in the flavour of eight drivers.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.tcl``
     - 16 of 16 pass at both levels; SLVT 9.3% of 45,590 cells in the top
       and 13.9% in the partition
   * - ``scripts/check_rules.py``
     - reserved-track wires 0 and missing padding 0 at both levels; clock
       segments below the trunk layers 86 in the partition and 1,246 on 503
       clock nets in the top (both fail, listed)
   * - ``scripts/reset_xcheck.sh``
     - 2 of 2 pass
   * - ``scripts/scan_shift.sh``
     - 4 chains of the partition and 19 through the whole design pass (3,013
       shift cycles, the longest chain 2,757 flops)
   * - ``scripts/flat_timing.sh``
     - setup passes at SS and FF in both modes (+23.1 ps at SS); hold fails by 6.4 ps at FF (3 endpoints) and 3.3 ps at SS, from ``u_dac3`` into the top (listed), and passes inside the partitions (+0.5 ps at FF); a partition SPEF with one net removed fails as it must (on top-final-4)
   * - ``scripts/check_clock.tcl``, flat
     - insertion 569.5 ps at SS and 383.3 ps at FF (limit 600), skew 79.1 ps at SS and 82.5 ps at FF (limit 100), pass; with one partition's first clock buffer slowed it fails as it must (on top-final-4)

The flat hold miss runs from ``u_dac3/rsp_data[13]_reg`` into
``u_pipe3.rsp_data[0][13]_reg``. The top's own sign-off passes the same
path with +7.4 ps at FF: its timing view of the partition gives clk to
``rsp_data[13]`` as 189.1 ps, the flat netlist 175.3 ps (the top times
the view with 89 ps of slew at ``u_dac3/clk``). The capturing leaf's delay
buffer (``clock_pad_224``) sits 109 um from the tree buffer that drives it,
and that wire and the buffer take 74 ps at FF.
The path has no top cell whose flavour could change, so it needs a delay
buffer and routing.

Not checked yet
---------------

- ``make signoff`` from a clean checkout. It ran as one command on top-final-4
  with both levels already built; the stages were last built from an empty
  ``build/`` in the first pass, and in this pass the top from its floorplan.
- An ECO that adds buffers. On this top the detailed router takes up the
  whole layout again after any netlist change, so a hold buffer costs about
  as much as the route stage.
- Why the partitions' clock pins spread by 23 ps after routing (276.7 to
  300.0 ps at SS), against 1 ps on the trunk's placement estimates. The
  trunk's two branches are drawn alike; their routes are not.
