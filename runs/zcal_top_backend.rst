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

Not checked yet
---------------

- ``make signoff`` as one command from a clean checkout. Every stage of both
  levels was built from an empty ``build/`` in this pass, stage by stage, and
  the sign-off runs and own checks were started one by one.
- A detailed look at why the trunk branches spread by 26.5 ps after routing.
