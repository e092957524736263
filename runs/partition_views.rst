Partition views at the boundary
===============================

Cause
-----

On top-final-5 the flat timing missed hold by 6.4 ps at FF and 3.3 ps at SS
from ``u_dac3/rsp_data[13]`` into ``u_pipe3``, while the top's own sign-off,
which times each partition through its Liberty view, passed the same path by
7.4 ps. ``scripts/view_arcs.tcl`` now reports the worst hold and setup slack
through each partition's ``cmd_*``, ``twd_*`` and ``rsp_data[13]`` pins, once
over the views (``VIEW=1``) and once flat (``VIEW=0``), so that the two can be
compared path for path.

On top-final-5 with the views of dac-final-4 (written with no clock driving
cell and no clock slew), the views were optimistic on every hold path into
the top and on most paths into the partition:

.. list-table::
   :header-rows: 1

   * - paths
     - view minus flat, hold slack at FF
     - view minus flat, hold slack at SS
   * - through ``rsp_data[13]``, all four partitions
     - +13.6 to +14.4 ps
     - +24.5 to +26.1 ps
   * - through ``cmd_*``
     - +8.6 to +18.6 ps
     - +12.6 to +33.7 ps
   * - through ``twd_*``
     - -9.5 to +8.8 ps
     - -14.4 to +12.7 ps

The ``rsp_data[13]`` differences scale with the corner (14 ps at FF and 25 ps
at SS, against an internal clock-to-output path of about 140 and 250 ps), as a
10% difference between the late and early delays would. A Liberty arc has one
delay, and the timing-model writer takes the late one, so the top's hold
check sees each partition output late.

Views with the clock slew
-------------------------

The specification asks for each view to be written with
``set_input_transition`` on ``clk`` equal to the slew at the partition pins
in the routed top, because the writer indexes no arc by clock slew. On
top-final-5 that slew was 65 to 94 ps (rise, mean of the four pins 84.6 ps at
SS, 77.0 at FF and 78.5 at TT, measured with the top's SPEF); those means are
set in ``flow/zcal_dac/setup.tcl``. A trial SS view of dac-final-4 written that
way, compared the same way:

* the input hold arcs came closer to flat timing (``cmd_*`` +14.6 to +18.6 ps
  on three partitions and -2.4 ps on the fourth, from +12.6 to +33.7 ps),
* the output arcs moved further from it (``rsp_data[13]`` +38.8 to +40.5 ps,
  from about +25 ps), because a slower clock edge delays the outputs too,
* and writing the view without the constraints' derates changed nothing, so
  the derates are not the cause.

The slew setting therefore stays, as the specification asks, and the top's
flow covers the late output arcs itself: the registers that capture a
partition output get 38 ps of hold uncertainty in the flow (8 ps of the
constraints and 30 ps for the views), applied by ``apply_boundary_hold_margin``
in the clock-tree and route stages. Sign-off keeps the constraints' 8 ps.

On the rebuilt pair (dac-final-6, top-final-6)
----------------------------------------------

The clock at the partition pins of top-final-6, from
``scripts/partition_clock_slew.tcl`` (one corner a session):

.. list-table::
   :header-rows: 1

   * - corner
     - rise slew at the four ``clk`` pins
     - slew the views were written with
     - arrival at the pins
   * - SS
     - 63.8 to 64.7 ps (mean 64.2)
     - 84.6 ps
     - 245.2 to 245.7 ps
   * - FF
     - 55.0 to 56.1 ps (mean 55.5)
     - 77.0 ps
     - 167.1 to 167.5 ps
   * - TT
     - 57.1 to 58.2 ps (mean 57.7)
     - 78.5 ps
     - 195.0 to 195.5 ps

The drawn trunk gives the four pins one slew and one arrival within 0.5 ps
(23 ps apart on top-final-5), and the slew is about 21 ps below the one the
views were written with, which came from top-final-5's routed trunk. The
views of dac-final-6 therefore use a slew 21 ps too slow; the next partition
build takes the new means.

``scripts/view_arcs.tcl`` on the pair, over the views (``VIEW=1``) and flat
(``VIEW=0``), worst slack of each group over the four partitions, view minus
flat:

.. list-table::
   :header-rows: 1

   * - paths
     - hold at SS
     - hold at FF
     - setup at SS
     - setup at FF
   * - through ``cmd_*``
     - +11.6 to +14.1 ps
     - +2.6 to +8.3 ps
     - +64.7 to +91.9 ps
     - +35.9 to +48.2 ps
   * - through ``twd_*``
     - -43.3 to -1.6 ps
     - -21.4 to +0.4 ps
     - +59.7 to +129.1 ps
     - +28.0 to +77.0 ps
   * - through ``rsp_data[13]``
     - +41.8 to +41.9 ps
     - +22.1 ps
     - -31.8 to -31.1 ps
     - -15.4 to -15.3 ps

The 2 ps agreement that the specification asks for is not met. The output
arc stays late by about 10% of the clock-to-output path (hold optimistic by
22 ps at FF and 42 ps at SS), the cause found on top-final-5, and the slower
clock slew of the views adds to it. Flat hold through ``rsp_data[13]`` now
passes with +10.7 ps at FF and +29.0 ps at SS (the worst of the four
partitions), since the top's flow holds those registers to 38 ps of hold
uncertainty; the flat minima of the other groups are +43.5 ps (``cmd_*``) and
+66.9 ps (``twd_*``) at FF.

Where the late output arc comes from
------------------------------------

The views are written by OpenSTA's timing-model writer (``write_timing_model``).
Its source, ``search/MakeTimingModel.cc`` in The-OpenROAD-Project/OpenSTA, was
read for this record; nothing was run against it beyond the comparisons above:

* The writer is built with ``min_max_`` set to ``MinMax::max()`` and never
  changes it. ``findClkedOutputPaths`` gathers the late and the early arrival
  of every clocked path at each output, and then makes the clock-to-output
  arc from ``delays.value(output_rf, min_max_)``, the late one alone. The
  early arrival is gathered and dropped.
* ``saveSdc`` moves the constraints' derates aside before the paths are
  searched, which agrees with the trial above in which the derates changed
  nothing.
* For the input checks, ``MakeEndTimingArcs::visit`` keeps the largest
  margin over all paths for setup and for hold alike ("Always max margin,
  even for min/hold checks"), so the input hold arcs are pessimistic, not
  optimistic; the ``cmd_*`` and ``twd_*`` hold differences of either sign
  come from the clock slew and the register each worst path ends at.

A Liberty timing arc carries one delay table, so a view written this way
cannot give the top both the late clock-to-output delay for setup and the
early one for hold. The output arcs stay late by the difference between the
longest and the shortest clocked path to each output, about 22 ps at FF and
42 ps at SS on ``rsp_data[13]``. This is a limit of the model writer, not of
the sign-off command; the 2 ps agreement is therefore not met, and is listed
as open. The top's flow covers the difference with the 30 ps of hold
uncertainty that ``apply_boundary_hold_margin`` adds on the registers that
capture a partition output, and ``scripts/flat_timing.sh`` checks the same
paths flat, without views.

On top-final-7
--------------

The views of dac-final-7 were written with the slews that
``scripts/partition_clock_slew.tcl`` measured on top-final-6. On top-final-7
(final layout, build at 4168f03) the same script gives:

.. list-table::
   :header-rows: 1

   * - corner
     - rise slew at the four ``clk`` pins
     - slew the views were written with
     - arrival at the pins
   * - SS
     - 64.1 to 66.3 ps (mean 65.3)
     - 64.2 ps
     - 252.7 to 262.8 ps
   * - FF
     - 55.3 to 57.4 ps (mean 56.5)
     - 55.5 ps
     - 169.8 to 178.8 ps
   * - TT
     - 57.5 to 59.6 ps (mean 58.6)
     - 57.7 ps
     - 199.5 to 209.0 ps

The views' slew is within 1.1 ps of the measured mean at every corner, so
the views were not written again. The arrivals spread by 10.1 ps at SS
(0.5 ps on top-final-6): ``u_dac0`` and ``u_dac1`` are 10 ps later than
``u_dac2`` and ``u_dac3``. The trunk's centre buffer was legalized at
x = 321.2 um, 7.6 um east of the midpoint between the two branch buffers
(313.6 um), so the west branch input sees 6.9 ps more wire delay (206.3 ps
against 199.4 ps at SS) and a slower edge. The trunk delay to the partition
pins is 252.7 to 262.8 ps at SS, against 260 ps planned.

``scripts/view_arcs.tcl`` over the views (``VIEW=1``) and flat (``VIEW=0``),
worst slack of each group over the four partitions, view minus flat:

.. list-table::
   :header-rows: 1

   * - paths
     - hold at SS
     - hold at FF
     - setup at SS
     - setup at FF
   * - through ``cmd_*``
     - +12.7 to +16.7 ps
     - +9.1 to +9.7 ps
     - +87.5 to +109.2 ps
     - +45.9 to +63.7 ps
   * - through ``twd_*``
     - -29.4 to -5.1 ps
     - -19.8 to +2.3 ps
     - +47.2 to +120.6 ps
     - +24.9 to +74.3 ps
   * - through ``rsp_data[13]``
     - +39.3 to +39.6 ps
     - +20.7 to +20.8 ps
     - -29.3 to -27.6 ps
     - -13.9 to -13.8 ps

The 2 ps agreement is still not met, for the cause above: the output arc
carries the late clock-to-output delay alone. Flat hold through
``rsp_data[13]`` passes with +11.6 ps at FF and +22.5 ps at SS (``u_dac3``),
covered by the 30 ps that the top's flow adds on those registers.

On top-final-8
--------------

The views of dac-final-8 were written with the same slews as those of
dac-final-7. On top-final-8 (the build at b438d2e, partition ``clk`` pin on
M6) ``scripts/partition_clock_slew.tcl`` gives:

.. list-table::
   :header-rows: 1

   * - corner
     - rise slew at the four ``clk`` pins
     - slew the views were written with
     - arrival at the pins
   * - SS
     - 64.3 to 75.7 ps (mean 69.9)
     - 64.2 ps
     - 251.4 to 261.4 ps
   * - FF
     - 55.5 to 65.7 ps (mean 60.4)
     - 55.5 ps
     - 168.6 to 177.0 ps
   * - TT
     - 57.7 to 68.3 ps (mean 62.8)
     - 57.7 ps
     - 198.2 to 207.3 ps

The east pair (``u_dac2``, ``u_dac3``) matches the views' slew within 1 ps,
and the west pair is about 10 ps slower and 10 ps later at every corner. The
centre buffer of the trunk moved by 0.054 um in this build, so its 7.6 um
offset on top-final-7 does not explain the spread, which has the same size
here. The west branch was not traced further. The mean differs from the
views' slew by 4.9 to 5.7 ps, so the views would be written again at the
measured slews on the next rebuild; they were not, because that changes the
partition's views and with them every stage of the top.
``scripts/view_arcs.tcl`` was not run on top-final-8.

On top-final-9
--------------

The views of dac-final-9 were written at the mean slews measured on
top-final-8 (SS 69.9, FF 60.4, TT 62.8 ps). The clock tree of top-final-9 is
new (c11c9a4), and ``scripts/partition_clock_slew.tcl`` on it gives:

.. list-table::
   :header-rows: 1

   * - corner
     - rise slew at the four ``clk`` pins
     - slew the views were written with
     - arrival at the pins
   * - SS
     - 64.7 to 67.7 ps (mean 65.8)
     - 69.9 ps
     - 255.4 to 267.1 ps
   * - FF
     - 55.4 to 58.9 ps (mean 56.9)
     - 60.4 ps
     - 172.0 to 182.2 ps
   * - TT
     - 57.7 to 61.0 ps (mean 59.0)
     - 62.8 ps
     - 201.9 to 212.7 ps

The four pins now agree within 3 ps of slew, and the views' slew is 3.5 to
4.1 ps above the measured mean. The arrivals still spread by 11.7 ps at SS,
the west pair (``u_dac0``, ``u_dac1``) later. The views were not written
again at these slews: that changes every stage of the top once more.

``scripts/view_arcs.tcl`` over the views (``VIEW=1``) and flat (``VIEW=0``)
on top-final-9, worst slack of each group over the four partitions, view minus
flat:

.. list-table::
   :header-rows: 1

   * - paths
     - hold at SS
     - hold at FF
     - setup at SS
     - setup at FF
   * - through ``cmd_*``
     - +5.7 to +15.8 ps
     - +5.0 to +9.4 ps
     - +64.1 to +87.4 ps
     - +39.8 to +54.1 ps
   * - through ``twd_*``
     - -34.5 to -3.4 ps
     - -21.0 to +1.4 ps
     - +50.4 to +112.8 ps
     - +26.3 to +68.4 ps
   * - through ``rsp_data[13]``
     - +39.1 to +39.4 ps
     - +20.2 to +20.3 ps
     - -29.8 to -24.7 ps
     - -14.0 to -13.8 ps

The 2 ps agreement is not met, with the same pattern as on top-final-7: the
output arc carries the late clock-to-output delay alone, so hold through
``rsp_data[13]`` reads 20 ps (FF) and 39 ps (SS) better over the view. Flat
hold through ``rsp_data[13]`` passes with +18.7 ps at FF (``u_dac3``) and
+41.0 ps at SS (``u_dac0``), inside the 38 ps hold uncertainty that the top's flow puts on
the registers fed by partition outputs.

On top-final-10
---------------

top-final-10 is top-final-9 redone from its trunk stage on the same clock
tree and the same partition views. ``scripts/partition_clock_slew.tcl``, one
corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - rise slew at the four ``clk`` pins
     - slew the views were written with
     - arrival at the pins
   * - SS
     - 64.5 to 67.6 ps (mean 65.7)
     - 69.9 ps
     - 252.7 to 267.3 ps
   * - FF
     - 55.1 to 58.7 ps (mean 56.8)
     - 60.4 ps
     - 169.9 to 182.8 ps
   * - TT
     - 57.5 to 60.9 ps (mean 59.0)
     - 62.8 ps
     - 199.6 to 213.3 ps

The slews agree with top-final-9's within 0.2 ps; the views' slew is still
3.6 to 4.2 ps above the measured mean. The arrivals spread 14.6 ps at SS, 3
ps more than on top-final-9, the west pair later again.

``scripts/view_arcs.tcl`` over the views (``VIEW=1``) and flat (``VIEW=0``),
worst slack of each group over the four partitions, view minus flat:

.. list-table::
   :header-rows: 1

   * - paths
     - hold at SS
     - hold at FF
     - setup at SS
     - setup at FF
   * - through ``cmd_*``
     - +3.2 to +15.8 ps
     - +3.8 to +9.4 ps
     - +85.0 to +107.7 ps
     - +48.5 to +64.3 ps
   * - through ``twd_*``
     - -33.7 to -2.3 ps
     - -19.8 to +1.4 ps
     - +51.7 to +103.7 ps
     - +23.8 to +70.9 ps
   * - through ``rsp_data[13]``
     - +39.2 to +39.4 ps
     - +20.2 ps
     - -29.8 to -24.7 ps
     - -14.0 to -13.7 ps

The 2 ps agreement is still not met, in the same pattern. Flat hold through
``rsp_data[13]`` passes with +18.2 ps at FF (``u_dac3``) and +41.8 ps at SS
(``u_dac0``), inside the 38 ps boundary hold uncertainty.
