Integration notes
=================

``zcal_top`` is delivered as a hard macro of 537.6 by 142.08 um. The chip
places two instances, one for each group of four transmit DACs. Each instance
contains its four ``zcal_dac`` partitions (``u_dac0`` to ``u_dac3``, origins at
x = 70.08 + 119.04 N um and y = 28.8 um) and 24 SRAMs, and the chip sees no
inner hierarchy. The ports and registers are specified in the Interface
specification.

Figures taken from the layout name the run that they come from, as listed in
``runs/runs.rst``. The figures are from runs top-final-10 and dac-final-9.
The partition is signed off; the top is not yet. Its open items stand in
``signoff/pending``, and none of them changes a pin or a budget of the macro.

Placement
---------

Place each instance unrotated (R0), with its north edge toward the DACs and
its origin on a multiple of 0.96 um in chip coordinates. Your tracks must
follow the kit's pattern (``openRoad/make_tracks.tcl``): the first M4 and M5
track at 0.012 um with a pitch of 0.048 um, and the first M6 and M7 track at
0.016 um with a pitch of 0.064 um. The 0.96 um step is the least common
multiple of these pitches and of the 0.32 um period of the reserved tracks. The
macro's pins then lie on your M4 and M5 tracks, and its reserved tracks on
your M6 and M7 tracks 0, 5, 10 and so on. A mirrored instance loses this
alignment, because the reserved tracks are counted from the macro's south and
west edges.

Pin map
-------

Every signal pin is a 0.024 um by 0.3 um shape at the outline, centred on a
track of its layer. Positions are the pin centres along the edge, from
top-final-10 (the abstract is the same as top-final-8's).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
   * - north
     - M5
     - ``obsN_data[63:0]``, ``obsN_valid``, ``obsN_start``,
       ``trimN_value[239:0]``, ``trimN_update`` for DAC ``N`` (0 to 3)
     - x = 71.244 + 119.04 N to 177.372 + 119.04 N
   * - west
     - M4
     - ``rst_n``, ``presetn``, ``pclk``, ``apb_sel``, ``apb_enable``,
       ``apb_write``
     - y = 1.260 to 4.140
   * - west
     - M4
     - ``apb_addr[11:0]``, ``apb_wdata[31:0]``, ``apb_rdata[31:0]``
     - y = 4.668 to 47.196
   * - west
     - M4
     - ``apb_ready``, ``apb_slverr``, ``irq``, ``tone_select[2:0]``,
       ``tone_enable``
     - y = 47.724 to 51.132
   * - south
     - M5
     - ``clk``
     - x = 1.500
   * - south
     - M5
     - ``scan_en``, ``test_mode``
     - x = 7.884 and 15.660
   * - south
     - M5
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - x = 23.388 to 62.220
   * - south
     - M5
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]`` for partition ``N``
     - x = 159.564 + 119.04 N to 173.580 + 119.04 N

Each DAC's pins lie directly above its partition. Within the group,
``obsN_data`` and ``trimN_value`` run in bit order from west to east,
interleaved so that both buses span the partition, and ``obsN_valid``,
``obsN_start`` and ``trimN_update`` sit at the east end. The west pins follow
the order of the table from south to north. The supply pins are described
under Power. ``scripts/check_views.py`` prints this map from the abstract.

Clocks
------

``clk`` runs at 909 ps (1.1 GHz) and ``pclk`` at 10 ns, asynchronous to
``clk``. In scan shift both run at 10 ns. ``clk`` enters at the southwest
corner into one root buffer, which drives the trunk to the partitions and the
delay chain of the top's own register trees. The table gives the pins as the
timing views see them, from top-final-10 on dac-final-9.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` slew at the pin assumed by the views (ps)
     - 16
     - 12
     - 9
   * - ``clk`` pin capacitance (fF)
     - 2.43
     - 2.61
     - 2.88
   * - ``clk`` latency to the earliest register, early OCV (ps)
     - 413.1
     - 315.1
     - 255.9
   * - ``clk`` latency to the latest register, late OCV (ps)
     - 539.6
     - 414.9
     - 344.0
   * - mean ``clk`` arrival at the top's registers (ps)
     - 515.1
     - 388.6
     - 316.9
   * - ``pclk`` slew at the pin assumed by the views (ps)
     - 58
     - 42
     - 33
   * - ``pclk`` pin capacitance (fF)
     - 12.78
     - 12.96
     - 13.24
   * - mean ``pclk`` arrival at its registers (ps)
     - 109.5
     - 85.7
     - 73.3

The slews are those that a ``BUFx2_ASAP7_75t_L`` gives at each pin, which is
the driver that the macro's sign-off assumes. Drive the pins with about these
slews, or write the views again at yours, which are set at the top of
``scripts/handoff.sh``. The latencies include the partitions' registers through
the partitions' timing views.

Timed flat from the netlists and parasitics of both levels, with the sign-off
driver on ``clk``, no register is later than 547.9 ps at SS and 351.5 ps at
FF (late arrivals, top-final-10). This is within the insertion limit of 600 ps,
with a skew of 75.9 ps at SS and 56.5 ps at FF against the limit of 100 ps.
The four partition ``clk`` pins lie within 14.6 ps of each other at SS and
12.8 ps at FF. TT was not timed flat.

The views carry the ``clk`` latency without OCV as ``min_clock_tree_path``
and ``max_clock_tree_path``. Note that the minimum at SS (230.0 ps) is far
below the earliest register in the table. On top-final-7 the minimum stopped
at the clock pin of a partition, because the timing-model writer leaves out
the latency inside a partition when a partition pin is the earliest sink.
Take the earliest latency from the table instead.

Port timing
-----------

Every budget is an external delay, counted from the mean clock arrival at the
macro's registers on that clock. In the SDC this arrival is the clock pin of
one register near the mean (``u_solver.accumulator[15]_reg`` on ``clk`` and
``req_wdata[29]_reg`` on ``pclk`` in top-final-10). Every minimum delay is 0.
The macro's timing assumes a ``BUFx2_ASAP7_75t_L`` on every input and 10 fF
on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``obsN_data``, ``obsN_valid``, ``obsN_start``
     - ``clk``
     - input 410 ps
     - input 410 ps
   * - ``trimN_value``, ``trimN_update``, ``tone_select``, ``tone_enable``
     - ``clk``
     - output 450 ps
     - output 450 ps
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``,
       ``apb_wdata``
     - ``pclk``
     - input 5 ns
     - input 5 ns
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``irq``
     - ``pclk``
     - output 5 ns
     - output 5 ns
   * - ``scan_in[17:0]``
     - ``clk``
     - input 100 ps
     - input 100 ps
   * - ``scan_out[17:0]``
     - ``clk``
     - output 300 ps
     - output 300 ps
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``pclk``
     - input 100 ps, output 300 ps
     - input 100 ps, output 300 ps
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - constant 0
     - input 100 ps
   * - ``test_mode``
     - ``clk``
     - constant 0
     - constant 1
   * - ``rst_n``
     - ``clk``
     - at most 909 ps from the pin to the synchronizer
     - at most 10 ns
   * - ``presetn``
     - ``pclk``
     - at most 10 ns from the pin to the synchronizer
     - at most 10 ns

The observation, trim and APB budgets are the block's targets. With a period
of 909 ps and 27 ps of setup uncertainty, an observation input leaves
909 - 410 - 27 = 472 ps inside the macro for the port buffer, the wire and the
register's setup time. Your path from your launching register to the pin may
take 410 ps. For a trim output the macro takes 909 - 450 - 27 = 432 ps from
its register's clock to the pin, and your path from the pin to your capturing
register may take 450 ps. The APB ports split the 10 ns period evenly between
the macro and the chip. The scan budgets allow 100 ps outside the macro on the
inputs and 300 ps on the outputs. With a minimum delay of 0 and 8 ps of hold
uncertainty, your data must not change before the mean clock arrival at the
macro's registers plus 8 ps.

These budgets hold only when your registers on these ports are clocked at the
macro's mean arrival. Balance your clock tree to the latency under Clocks, and
place your port registers near the pins.

Resets
------

Both resets are active low. Assertion is asynchronous, and release passes
through a two-flop synchronizer in the receiving domain, so you need no
sequencing between the two resets and no timing beyond the path limits above.
Each reset must be free of glitches and low for at least one period of its
clock.

.. list-table::
   :header-rows: 1

   * - reset
     - logic reset
     - behaviour when asserted alone
   * - ``rst_n``
     - the sequencer, gather, solver, core registers and all four partitions
       (each partition synchronizes it again)
     - ``trimN_value``, ``tone_select`` and ``tone_enable`` go to 0, and APB
       accesses end with ``apb_slverr``. After release every ``trimN_update``
       pulses once within 8 ``clk`` cycles with all trims at 0. An APB access
       that starts 8 ``pclk`` cycles or more after release completes normally.
   * - ``presetn``
     - the APB bridge and ``irq``
     - ``apb_ready``, ``apb_slverr`` and ``irq`` go low. A calibration run
       continues, and no core register changes. The first access after release
       is served normally.

In scan shift ``test_mode`` bypasses both synchronizers, so you must hold
``rst_n`` and ``presetn`` high throughout shift. The outcome of an access in
flight when a reset falls is given in the Interface specification, section
Clocks, resets and conventions.

Scan
----

The macro has full scan with 19 chains, and no chain mixes clocks. For shift,
set ``test_mode`` and ``scan_en`` to 1 and run both clocks at 10 ns. In
functional operation both are 0. ``test_mode`` must stay at 1 through a whole
test, while ``scan_en`` may switch between shift and capture on any cycle of
the 10 ns clocks, because it is timed as an input in mode ``shift``. The scan flop (``SDFHx1``) has only an
inverted output, so every chain inverts at each flop, and a chain with an odd
number of flops returns the pattern inverted. The reset synchronizer flops are
the only flops outside the chains.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - clock
     - flops per chain
     - place
   * - 4N to 4N+3 (partition ``N``)
     - ``clk``
     - 997
     - inside ``u_dacN`` (dac-final-9)
   * - 16 and 17
     - ``clk``
     - 2,757 and 2,756
     - the top's logic, west and east half (top-final-10)
   * - 18
     - ``pclk``
     - 86
     - the APB bridge (top-final-10)

A full load takes 2,757 shift cycles, set by chain 16.

Power
-----

The supply pins are the macro's M9 straps. Each is 1.92 um wide and runs from
y = 0.54 to 141.48 um. There are 88 straps of each net, with VDD at
x = 4.54 + 6k um and VSS at x = 7.54 + 6k um to the strap's west side
(k = 0 to 87). Feed them from your bumps. The macro's IR analysis assumes one
bump of each net on a grid of 57.6 by 48 um, VDD and VSS staggered by half a
pitch, each bump a 16 um pad that feeds every M9 strap of its net beneath it
(``scripts/power_sources.py`` writes these points). Check them against your
bump map.

The static drop limit of 3% is shared between the levels, because their drops
add. The macro uses its measured drop, and the rest is left to the chip for
everything between your supply and the macro's bump points. Figures are at TT
(0.70 V).

.. list-table::
   :header-rows: 1

   * - part
     - limit
     - VDD
     - VSS
   * - partition (dac-final-9)
     - 1%
     - 0.78% (5.45 mV)
     - 0.78% (5.45 mV)
   * - top, from the bumps to the partitions' pins (top-final-10)
     - 2%
     - 1.35% (9.42 mV)
     - 1.41% (9.84 mV)
   * - the macro in total
     -
     - 2.13%
     - 2.19%
   * - left to the chip
     -
     - 0.87% (6.1 mV)
     - 0.81% (5.7 mV)

One instance draws 229.4 mW at TT with the activity of the sustained
workload (top-final-10). Of this, 80 mW is the 24 memories at the fixed 3 mW
and 4 mW that the analysis gives them, so the figure is an estimate.

Routing around the macro
------------------------

The abstract obstructs M1 to M9 over the whole outline. Route nothing over the
macro except your DAC data buses on the reserved tracks, and bring every
signal to its pin from outside the outline on the pin's layer. The ``clk``
pin is on the south edge, 1.5 um from the corner. Keep your M8 and M9
power off the outline, because the macro's grid uses both layers.

One track in five on M6 and M7 is kept free of wire over the whole outline,
the partitions included: on M6 the horizontal tracks at
y = 0.016 + 0.32 j um (j = 0 to 443), and on M7 the vertical tracks at
x = 0.016 + 0.32 j um (j = 0 to 1679). ``scripts/check_rules.py`` counts no
wire on them at either level (top-final-10 and dac-final-9). The neighbouring tracks, 0.064 um away, can
carry the macro's wires and straps, so a wire on a reserved track must have
the minimum width of 0.032 um and be centred on the track. Because the
abstract obstructs these tracks too, add your DAC buses over the macro as
fixed wires before you route the rest of the chip, or open the M6 and M7
obstructions at these tracks in your copy of the abstract.

Hand-off views
--------------

``make views`` runs ``scripts/handoff.sh``, which writes the views of both
levels from their final databases into ``build/views/``, then checks them
with ``scripts/check_views.py``.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - partition
     - written by
   * - GDS
     - ``zcal_top.gds``
     - ``zcal_dac.gds``
     - the flow's final stream (``6_final.gds``). The top's contains the
       partitions' layout.
   * - LEF abstract
     - ``zcal_top.lef``
     - ``zcal_dac.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty
     - ``zcal_top_ss.lib``, ``_tt``, ``_ff``
     - ``zcal_dac_ss.lib``, ``_tt``, ``_ff``
     - ``write_timing_model``, one corner a session
   * - netlist
     - ``zcal_top.v``
     - ``zcal_dac.v``
     - the flow's final netlist. The top instantiates the four partitions.
   * - SPEF
     - ``zcal_top.spef``
     - ``zcal_dac.spef``
     - the flow's extraction (``6_final.spef``)
   * - SDC
     - ``zcal_top_func.sdc``, ``zcal_top_shift.sdc``
     - ``zcal_dac_func.sdc``, ``zcal_dac_shift.sdc``
     - ``write_sdc``

The kit's extraction rules hold a single process corner, so each level has
one SPEF, and it serves SS, TT and FF. The sign-off also uses one wire
capacitance at all three corners. ``scripts/handoff.sh`` stops if the rules
gain a corner, because the others would then need their own extraction.

The top's timing views are written from its final layout and SPEF, with the
partitions' views of the same corner and the functional constraints. The
clock pins get the slews of the Clocks table and no driving cell, because the
timing-model writer would add the driving cell's delay to every arc. VDD and
VSS appear in the Liberty views as input pins without arcs.

The SDC files are written from a session that read the final database, the
parasitics at SS and FF and the project's constraints, so they need no helper
script. Their port delays name the reference register with
``-reference_pin``. Each derate on the memories appears twice, once for each
corner's library, which does no harm.

The kit has no layout for the memories, so both GDS files hold them as empty
cells (``fakeram_256x64`` and ``fakeregfile_128x64``).

``scripts/check_views.py`` holds the views against each other. Every LEF pin
must have a Liberty pin of the same direction at all three corners, a netlist
port, and a GDS label of the same name on the pin's layer, inside the pin. The
top's GDS must place the partitions' layout four times, upright. Every top
pin must lie on the edge that the pin map gives, each DAC's pins above their
partition and ``clk`` within 5 um of the southwest corner. The SDC files must
call no helper. On an abstract with one pin renamed it fails, as
``tests/cases/bad_lef_pin.sh`` shows.
