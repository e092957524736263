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

Detailed routing of top-final-2 is slower than the partition's: the first
pass ended with 10,468 violations after 35 minutes on 8 threads, and the
second was at 5,504 halfway through. It had not finished when this record
was written, so the top has no final layout, GDS, extracted timing or
sign-off run yet, and the flat timing, flat clock, scan shift and rule
checks of the top have not run on it.

Not checked yet
---------------

- Setup and hold of the top on extracted parasitics, and flat timing
  across the hierarchy.
- Insertion delay and skew over every flop of the flat design (600 ps and
  100 ps).
- The top's IR drop at the assumed bump points, its DRC and LVS, and the
  rule check on its routed layout.
