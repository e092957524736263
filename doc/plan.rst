Zojila-CAL design specification
================================

Zojila-CAL measures and removes the interleave mismatch of four RF transmit
DACs. Each DAC interleaves eight sub-DACs, and their differences in offset,
gain and timing skew put image spurs next to the carrier. While the transmit
path plays a training tone, an observation receiver returns each DAC's output
as four 16-bit samples per core cycle. The engine averages that stream, finds
the complex tone amplitude and the DC level of each sub-DAC, measures how each
kind of trim moves them, and writes new trims to the DAC. It repeats until the
residual mismatch falls below a programmed threshold.

The block is built on ASAP7 at 1.1 GHz as two hardened levels. The partition
``zcal_dac`` serves one DAC and is placed four times (``u_dac0`` to
``u_dac3``, in DAC order). The top ``zcal_top`` holds the APB interface, the
sequencer, the measurement store and the solver. The chip contains two
instances of ``zcal_top``, one for each group of four DACs.

The ports, the registers and the exact arithmetic are given in the Interface
specification.

Calibration method
------------------

The mismatch model and the extraction follow the paper "Analog Assisted
Multichannel Digital Post-Correction for Time-Interleaved ADCs", sections IV.A
and V. Each channel has its own first-order error terms, and the terms of one
channel are found by least squares over a set of sine frequencies spread across
the Nyquist zone, with the tones stacked into one system of normal equations.
The paper corrects a receiver digitally after conversion. Only its model and
its normal-equation solve are used here, and the correction is applied through
the DAC's own analog trims.

For sub-DAC ``p`` the model has an offset, a gain error and a timing skew. With
a coherent tone at DFT bin ``m``, a correlation over the sub-DAC's own 64
samples of a record shows the gain error in phase with the tone, the skew in
quadrature with it (in proportion to the tone's frequency) and the offset in
the DC term. The reference is the mean over the eight sub-DACs, so only the
differences between sub-DACs are corrected. The DAC's common offset, gain and
delay are left alone.

The engine does not assume how far a trim code moves these terms. It measures
the sensitivities on the running DAC. For each tone it takes a nominal pass
and, for each kind of trim, one pass with the trims moved by ``+d s_p`` and one
with ``-d s_p``, where ``s_p`` is +1 for even and -1 for odd sub-DACs. The
pattern sums to zero over the sub-DACs, so the reference does not move. Half
the difference of the two passes, times ``s_p``, is one column of the tone's
sensitivity matrix ``J_t``, whose rows are the I, Q and DC components.

The residual ``r_t`` of a sub-DAC is its nominal amplitude minus the mean over
the sub-DACs. Over all tones the solver forms ``A = sum J_t^T J_t`` and
``b = sum J_t^T r_t`` and solves ``x = -A^-1 b``. Since the sensitivities were
measured with a step of ``d``, the trim update is ``x d 2^-G`` with loop gain
``2^-G``. Each kind of update is made zero-mean across the eight sub-DACs, and
each trim is clamped to ``-511 + d`` to ``511 - d`` so that the next
perturbation stays off the rails. A sub-DAC whose system is singular keeps
its trims. The run ends when the residual energy of all four DACs is below the
threshold, or at the iteration limit. The rounding and widths are given in the
Interface specification, sections Measurement store and Solve.

All seven passes of a tone come from one tone session in each iteration. A
tone that is selected again can restart at any phase relative to the record
(180 degrees for bin 17 restarted 256 samples later), and amplitudes from two
sessions cannot be combined. After each tone change and each trim commit the
partitions discard a programmed number of whole records, so that no pass mixes
two trim settings while the DAC and the receiver are still responding.

A tone bin must be nonzero, below 256 and not a multiple of 32. Each sub-DAC
sees samples ``n = p + 8q``, so at bin 32 its tone and its image fall on the
same DFT bin, and at bins 64, 128 and 192 the tone is constant per sub-DAC and
lands in the DC result. The reset bins are 17, 49, 81, 113, 145, 177, 209 and
241 (``32t + 17``), evenly spread over the Nyquist zone.

Partition ``zcal_dac``
----------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``obs_capture``
     - Registers the stream at the north pins, counts valid cycles within a
       record, flags short and long records
   * - ``fold_lane`` (4)
     - Read, add and masked write-back of one bank
   * - ``bank_ram`` (4)
     - Wrapper of ``fakeregfile_128x64`` (1R1W, bit write mask)
   * - ``correlator``
     - ``LANES`` complex multiply lanes and the 24 per-phase accumulators
   * - ``twiddle_ram``
     - Wrapper of ``fakeram_256x64`` (single port)
   * - ``trim_regs``
     - 24 shadow and 24 active 10-bit trims, update strobe
   * - ``dac_ctrl``
     - Command decode, pass sequencing, result buffer and read-out, status
   * - ``clock_gate``, ``reset_sync``
     - Wrappers of the ICG cell and of the reset synchronizer

Folding
~~~~~~~

A record is 512 samples, which arrive in 128 valid cycles. Lane ``j`` of valid
cycle ``k`` carries sample ``4k + j``, which belongs to sub-DAC
``(4k + j) mod 8`` and is kept in bank ``j`` at address ``k``. A bank word
holds two 32-bit accumulators. Bits 31:0 are half 0 and bits 63:32 are half 1.
An averaging pass adds ``2^S`` records into one half while the other half holds
the finished sum of the previous pass for the correlator. The first record of a
pass overwrites its half, and the write mask leaves the other half untouched.

The folding loop is five edges long: input register, bank read, read-data
register, sum register and bank write. A valid cycle captured at edge ``e`` is
read at ``e + 1`` and written back at ``e + 4``. An address is read again only
in the next record, at least 128 cycles later, so the loop needs no bypass. A
short record can bring an address back within four cycles and read a stale
sum. This is harmless because a short record marks all passes in flight as bad.

Correlator
~~~~~~~~~~

The bank read ports are busy in all valid cycles with folding, so the
correlator takes the finished half from the same reads. In sweep ``s`` of the
record address range, lane ``i`` uses bank ``LANES s + i``. A pass is
``4 / LANES`` sweeps, which is ``512 / LANES`` valid cycles. Reads continue
while folding is idle, so a pass needs only a running stream. The four banks
of a partition are read in every valid cycle of its stream and in no other
cycle, so the read ports draw no power in the gaps. The sample
operand is the finished sum scaled to 18 bits, and each of the 24 sub-DAC
accumulators (I, Q and DC for eight sub-DACs) is 40 bits wide.

Two lanes never serve the same sub-DAC in one cycle, because lane ``i`` in
cycle ``k`` serves sub-DAC ``(4k + LANES s + i) mod 8``. Each accumulator
therefore adds one lane's product through a select, which is the 40-bit add
and select that must close in one cycle.

A pass starts at the first record start after its averaging ends, once the
correlator is free. At its end the 24 accumulators are copied into a result
buffer, which the top reads over ``rsp_*`` while the next pass runs. A pass
that ends before the buffer has been read waits, and an averaging pass does
not start into the half that the correlator still reads.

Twiddles
~~~~~~~~

The twiddle word at address ``a`` holds ``W[2a]`` and ``W[2a + 1]`` for the
active tone bin. At ``LANES`` of 1 or 2 one word a cycle serves all lanes. At
``LANES = 4`` lanes 2 and 3 take lanes 0 and 1's twiddles multiplied by the
per-tone constant ``W[2]``, because one word a cycle cannot serve four lanes.
A twiddle write that arrives while ``sts_busy`` is high is dropped and flagged
(Interface specification, section Twiddle writes), so the top loads twiddles
only while all partitions are idle.

Trims
~~~~~

Commands write the 24 shadow trims, and a commit copies all of them to
``trim_value`` in one cycle with a one-cycle ``trim_update``. Outside reset the
outputs change at no other time. After a reset ``trim_update`` is high for one
cycle with all trims at zero, because the DAC loads only on the strobe.

Top ``zcal_top``
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``apb_bridge``
     - APB slave in the ``pclk`` domain, 4-phase request and acknowledge to the
       core domain, interrupt register
   * - ``sync_cell``
     - Two-flop synchronizer wrapper
   * - ``cal_regs``
     - Configuration and status registers, in the core domain
   * - ``cal_seq``
     - Iteration, tone and pass sequencer
   * - ``twiddle_gen``
     - Phase ``m n mod 512`` and a quarter-wave cosine table, two twiddles a
       cycle
   * - ``gather``
     - Reads the 25 result beats of each partition, rounds them and writes
       the store
   * - ``meas_ram`` (4)
     - Wrappers of ``fakeram_256x64``: nominal amplitudes and the offset, gain
       and skew sensitivities
   * - ``cmac``
     - The multiply-accumulate of ``A``, ``b`` and the residual energy,
       18-bit operands, 40-bit accumulators
   * - ``solver``
     - Sequenced 3x3 symmetric solve with one divider, trim update and clamp
   * - ``multiplier``
     - One 18 by 19 bit multiplier in three pipeline slices, which ``cmac``
       and ``solver`` take in turn
   * - ``bus_pipe``
     - Pipeline registers on ``twd_*``, ``cmd_*`` and ``rsp_*`` in the south
       strip

For each tone the sequencer waits for all partitions to be idle, broadcasts
the 256 twiddle words from ``twiddle_gen`` to all four partitions, raises
``tone_enable`` with ``tone_select`` and runs the seven passes in all four
partitions at once. Before each pass it writes and commits the pass's trims.
``gather`` stores each nominal result in ``meas_ram`` 0, each "+" result in
the store of its kind, and replaces it by the sensitivity when the matching
"-" result arrives. After the last tone ``cmac`` builds ``A``, ``b`` and the
residual energy for each of the 32 sub-DACs, ``solver`` computes the updates,
and the new trims are committed. ``cmac`` and ``solver`` never run at the same
time, so they share one multiplier, and each complex product is formed as its
real products in turn. Wider products of the solve are built from 18 by 19 bit
slices. This keeps about 5,000 cells out of the top, and the solve is not
throughput-critical. The order of steps, the repeat of a session
after a bad record and the end of a run are given in the Interface
specification, section Calibration run.

Throughput
----------

Folding runs at four samples per cycle on all four DACs at once, which is the
full rate of the observation stream. The testbench measures it as the samples
of an averaging pass divided by the cycles from the start of its first averaged
record to the end of its last, with ``obs_valid`` continuously high and the
results equal to the model's. It prints the lowest value over the four DACs as
``FIGURE fold_samples_per_cycle``, which must be at least 4.

A DFT pass takes ``512 / LANES`` valid cycles, which is 512 at the chosen
``LANES = 1`` (see Size). The testbench prints ``FIGURE dft_pass_cycles``, counted from the
pass's first correlator read to its last, inclusive (``PASS_CYCLES``), and
``FIGURE correlator_lanes``. Their product must be at most 512.

For a rough idea of the run time, a pass at the reset values (``S = 2``,
``SETTLE = 1``) takes about 6 records. Each commit comes a few tens of cycles
after the previous pass's last averaged record, so the record then in progress
is lost almost whole. At ``LANES = 1`` a tone session is then about
7 x 6 + 4 = 46 records, with four for the last correlation, or 5,888 cycles,
plus 256 cycles of twiddle load. One iteration over eight tones is about
49,200 cycles (45 us). This is an estimate that assumes a continuous stream
and leaves out the solve. A run at the reset values with ``ITER_LIMIT = 1``
takes 46.7 records per tone session and 78,420 cycles (71 us) from the
``CONTROL.RUN`` write to its end, the solve included.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 909 ps (1.1 GHz) in ``func``, 10 ns in ``shift``
     - folding, correlator, sequencer, store, solver, core registers
   * - ``pclk``
     - 10 ns in both modes, asynchronous to ``clk``
     - APB bridge and ``irq`` register

Each level synchronizes its own reset with asynchronous assertion and
synchronous release, and the top passes its synchronized core reset to the
partitions. All other registers use a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. The outcome of a reset of either
domain alone, and of an access in flight, is given in the Interface
specification, section Clocks, resets and conventions.

The only clock-domain crossings are the bridge's 4-phase handshake, the status
and interrupt synchronizers and the resets. The data and status crossings go
through ``sync_cell`` and the resets through ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 909 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

``test_mode`` bypasses the reset synchronizers and enables all clock gates.
The design has full scan, and no chain mixes clocks. Each partition has four
chains on ``clk``, and the top has two on ``clk`` and one on ``pclk``, which
gives the 19 chains of ``scan_in`` and ``scan_out``. The chains are stitched
after placement. ASAP7's ``SDFHx1`` has only a QN output, so the chains
invert at each flop, and the shift simulation expects this. The reset
synchronizer flops are the only flops left out of scan.

Floorplan
---------

Every partition origin lies on a 0.96 um grid of the top. This grid is the
least common multiple of the M4 and M5 pitch (0.048 um), the M6 and M7 pitch
(0.064 um) and the reserved-track period (0.32 um), so a partition's tracks and
reserved tracks line up with the top's. The partition outline is also a whole
number of 8.64 um steps, which is a multiple of the 0.96 um grid, of the row
height (0.27 um) and of the site width (0.054 um).

Partition size
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - basis
   * - banks
     - 1,124
     - 4 x 8.36 x 33.6 um
   * - twiddle macro
     - 702
     - 16.72 x 42.0 um
   * - cells with scan flops and padding (first synthesis)
     - 4,358
     - 27,653 cells at ``LANES = 1``, 3,374 um2 as synthesized
   * - total
     - 6,184
     -

Padding applies to all cells with five or more LEF pins, supply pins
included, so only inverters, buffers, ties, taps, fillers and decaps go
without it. The floorplan step sums the netlist's cells with each plain flop
widened to its scan flop and each padded cell widened by two sites. At 54%
utilization the core needs 6,184 / 0.54 = 11,450 um2, which is 107.0 um square.
With the core margin and rounded up to the 0.96 um grid the outline is
108.48 um square. The first estimate (2,500 um2 of cells, 95.04 um square) was
replaced by these figures after the first synthesis. Note that the sign-off
utilization figure counts cells without their padding and reads about 49.5%
for this outline. The 54% target includes padding.

Partition placement
~~~~~~~~~~~~~~~~~~~

Positions are measured from the partition's southwest corner.

.. list-table::
   :header-rows: 1

   * - object
     - place
     - orientation
   * - ``bank_ram`` 0 and 1
     - west edge, bank 0 above bank 1, from about y = 12 um to 83 um
     - MY, pins facing east
   * - ``bank_ram`` 2 and 3
     - east edge, bank 2 above bank 3, at the same heights
     - R0, pins facing west
   * - ``twiddle_ram``
     - south edge, its west side near the centre line (x = 47.5 um)
     - R0, pins facing west
   * - north band
     - full width above the bank columns (about 12 um)
     - input and trim registers
   * - south band
     - full width below the bank columns (about 12 um), except the twiddle
       macro
     - bus and status registers
   * - fold lanes
     - beside bank ``j``
     -
   * - correlator and accumulators
     - the middle, west of the twiddle macro, at lower placement density
     -

The macros keep the R0 and MY family, because their M4 pins lose access when
they are turned. The macros are flush with the core edge, with a 5 um halo on
its pin edge and 2 um elsewhere. The bank column is 12 + 33.6 + 4 + 33.6 =
83.2 um tall, which leaves an 11.8 um north band (about 43 rows) for 307 port
registers and the shadow trims. The correlator's accumulators are the densest
flop group, and padding raises local density around them further, so the
middle gets a lower density target than the rest.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``obs_data[63:0]``, ``obs_valid``, ``obs_start``
     - 66
   * - north
     - ``trim_value[239:0]``, ``trim_update``
     - 241
   * - south
     - ``clk``, ``rst_n``
     - 2
   * - south
     - ``twd_wr``, ``twd_addr[7:0]``, ``twd_data[63:0]``
     - 73
   * - south
     - ``cmd_valid``, ``cmd_op[3:0]``, ``cmd_arg[15:0]``
     - 21
   * - south
     - ``rsp_valid``, ``rsp_data[39:0]``, ``sts_busy``, ``sts_done``,
       ``sts_error``
     - 44
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10

All pins are on M5 except ``clk``, which is a 0.07 by 0.032 um M6 shape on the
lowest M6 track that is not reserved (0.064 um inside the south edge). It is
centred on one of the two middle M7 tracks between two reserved ones, which
the top's M7 straps leave free, so the top's trunk reaches it from M7 with a
single V6 cut. The north edge carries 307 pins over 95 um, about one per six
M5 tracks. Lanes 0 and 1 of ``obs_data`` sit over the west bank column,
lanes 2 and 3 over the east column, and ``trim_value`` in bit order between
them. The south edge carries 150 pins. ``clk`` and ``rst_n`` sit just east of
the twiddle macro's halo (about x = 68 um), at the same place in all
partitions, and the scan pins are east of them. The bus and status pins share
the 42 um of edge west of the twiddle macro's halo. Each partition port has a
register within 10 um of its pin.

Top floorplan
~~~~~~~~~~~~~

The four partitions stand in a row along the north edge, in DAC order from
west to east, with plain channels of 10.56 um (at most 12 um allowed) that
hold no cells. A channel of about 10 um also separates the west column from
``u_dac0``. Each partition's north pins lie directly below the top's
``obsN`` and ``trimN`` pins.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - west column
     - x = 0 to about 62 um, full height
     - ``apb_bridge`` next to its pins, the four ``meas_ram`` as a 2 by 2
       block, ``cal_regs``, ``cal_seq``, ``gather``, ``cmac``, ``solver``
   * - partitions
     - origins at x = 72.0 + 105.6 N um, y = 24.96 um
     - ``u_dac0`` to ``u_dac3``, R0
   * - south strip
     - y = 0 to about 25 um, under the partitions
     - ``bus_pipe``, ``twiddle_gen`` near the middle, the interface registers
       under each partition, the clock trunk
   * - north margin
     - about 5.8 um above the partitions
     - the top's buffers at the observation and trim pins

In the ``meas_ram`` block the west pair is mirrored (MY) and the east pair is
R0, so that all four pin edges face the logic between them. The width is
72.0 + 3 x 105.6 + 95.04 = 483.84 um to the east side of ``u_dac3``, and with
a 5.76 um east margin the outline is about 489.6 by 125.8 um at the estimated
partition size. With the measured partition of 108.48 um, a west column of
70.08 um, channels of 10.56 um and a south strip of 28.8 um, the flow's outline
is 537.60 by 142.08 um. The top's own cells (35,013 at the first synthesis,
about 4,400 um2) and macros (2,809 um2) fill only a small part of the area
outside the partitions, because the outline is set by the row of partitions.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``obsN_data``, ``obsN_valid``, ``obsN_start``, ``trimN_value``,
       ``trimN_update`` for N = 0 to 3
     - 1,228
   * - west
     - ``clk`` at the south end, on M6 at the height of the trunk
     - 1
   * - west
     - ``rst_n``, ``pclk``, ``presetn``, APB (81 pins), ``irq``,
       ``tone_select[2:0]``, ``tone_enable``
     - 89
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - 40

North and south pins are on M5, and west pins on M4, except ``clk``.

Clock tree
----------

The ``clk`` pin is at the southwest corner. A trunk on M6 runs east along the
south strip to the midpoint between the ``clk`` pins of partitions 0 and 3,
about x = 298 um with the sizes above. There it splits into a balanced H, to
the midpoints of partitions 0 and 1 and of 2 and 3 (105.6 um each way) and then
to points below each partition's ``clk`` pin (52.8 um each way), with M7
risers to the pins. All partitions are thus the same wire length from the
root, about 470 um. The trunk is repeated about every 100 um.

The split is placed by the partitions' pins, not at the die's midpoint,
because the west column shifts the row east. Arms split at the die's
midpoint differ by 50 to 70 um, which is 30 to 44 ps and breaks the budget
below.

Inside a partition a trunk on M5 and M6 runs from the pin to the centre and
then as an H to the four quadrants, which feeds the leaf clusters. A leaf whose
registers spread over more than 60 um (half-perimeter of their box) is split
after the tree is built into two leaves driven from the same parent, so that
no leaf's clock-pin slew depends on a long leaf net. The top's own
registers hang on the same root, and the partitions' ``clk`` pins are given
the partition's measured insertion delay, so the top's leaves are balanced to
the partitions' total latency. A delay buffer at the root of the top's register
trees stays only if the latest leaf then ends at most 20 ps after the
partitions' registers. Every leaf more than 25 ps before the latest leaf is
then padded with delay buffers at its input, against the latest leaf as it
stood before any padding, on placement estimates at SS.

.. list-table::
   :header-rows: 1

   * - budget
     - value
     - measured at SS (FF), top-final-10
   * - root to partition ``clk`` pin
     - 260 ps
     - 254.2 to 268.8 ps (171.9 to 184.7 ps)
   * - partition pin to its flops
     - 200 ps
     - 217.8 to 271.7 ps
   * - insertion to any flop
     - at most 600 ps, planned 460 ps
     - 547.9 ps (351.5 ps)
   * - skew inside a partition
     - 35 ps
     - 53.6 ps (39.3 ps), over the budget
   * - partition pins against each other, at SS and FF
     - 15 ps
     - 14.6 ps (12.8 ps)
   * - top registers against the partitions' registers
     - 35 ps
     - 26.9 ps between the means (1.4 ps)
   * - margin
     - 15 ps
     -
   * - skew across all flops
     - at most 100 ps (35 + 15 + 35 + 15)
     - 75.9 ps (56.5 ps)

The budgets were estimates before the first clock tree; the measured column
is from ``scripts/check_clock.tcl`` with ``FLAT=1`` on top-final-10 with
dac-final-9. The skew inside a partition exceeds its 35 ps. The total stays
under 100 ps because the partition pins arrive within 14.6 ps of each other
and the top's registers 26.9 ps after the partitions' at SS. The pins were
0.5 ps apart on top-final-6; the trunk's centre buffer has since stood east
of the midpoint between the branch buffers, so the west pair arrives later.
The 600 ps cap leaves 52 ps above the measured insertion at SS. The port registers of each level
are held to within 30 ps of the level's mean clock arrival, which meets the
sign-off timing window for port registers on ASAP7.

The trunk of a level is the distribution from its ``clk`` pin to the roots of
its local trees. In the top these are the nets through the root buffer, the
repeaters, the centre and branch buffers to the four partition ``clk`` pins,
and the delay chain to the roots of the top's register trees. In a partition
they are the nets from the pin through the centre buffer and the H to the
quadrant buffers. Every other clock net that reaches, through any number of
buffers or inverters, a clock sink more than 40 um (Manhattan) from its
driver is trunk too, so a long run cut into short nets stays trunk. A clock
sink is a flop, a clock gate, a memory or a partition ``clk`` pin.

The nets are classified once, after the tree is built, by
``flow/lib/trunk_route.py``. The script stores the list in the database as
the block property ``zcal_trunk_nets``, fixes every cell on a trunk net and
marks the nets and cells do-not-touch, so that no later repair or
legalization moves a pin. It then draws the trunk as fixed wires before
signal routing:

* Each pin gets a drop from its own layer to the lower trunk layer, with at
  most one track pitch of wire on each layer between. The drops of all pins
  are reserved before any longer wire is drawn. A cell whose pins find no
  free drop, for example one that sits between a strap pair, is moved a few
  sites along its row (or to a neighbouring row) to the nearest gap that
  frees them, or trades places with a nearby cell of the same master.
* A drop meets its pin inside a global routing cell (0.57 um square at both
  levels) that holds one of the pin's access points, as the detailed router
  computes them. The router's workers are whole routing cells, and a worker
  that holds a drop's touch on a pin but none of that pin's access points
  stops the router (DRT-1231). The script computes pin access before the
  drawing and again after it, and fails if a drawn drop breaks this, and
  the route stage fails if its global router lays cells of another size.
* Each net has one bus on the lower trunk layer (M5 in a partition, M6 in
  the top) and one riser on the upper trunk layer (M6 in a partition, M7 in
  the top) from each drop, reached by a short jog along the bus layer.
* Every bus and riser longer than 1 um is minimum width on a free track, and
  its neighbouring tracks are blocked for other wire, leaving out 0.6 um at
  each end where the drops and vias crowd. A supply strap may be the
  neighbour, since it shields the trunk as well as an empty track.
* Cuts between the two trunk layers stand at least 0.1 um (centre to
  centre) from the supply's cuts, from other nets' cuts and from the net's
  own, or coincide with them. Where a pin's straight run to an upper bus
  would end too close to another pin's, that pin takes another of its free
  drops.
* A net that finds no bus track that serves every pin is tried with its bus
  on the upper layer and straight risers on the lower, then as an L of two
  buses joined by a via (one on each trunk layer, each pin joining the one
  it reaches), and then all three ways again without blocking the
  neighbouring tracks. A net that no pattern
  serves stays in the list, is left to the router, and is counted by the
  rule check.

A double-width wire is not used, because the kit's DRC deck rejects an M5,
M6 or M7 width that is an even multiple of the minimum, and the next width in
the layer's width table (0.16 um on M6 and M7) does not fit between two
reserved tracks. Trunk wires stay off the reserved tracks and the straps.

An earlier flow held every clock net above the leaf level to the trunk layers
in the router. In the top the 503 such nets then overflowed global routing
(top-final-1), and with M4 allowed the router left 1,246 segments of them
below the trunk layers. The trunk is therefore defined by structure and reach
and drawn by script, and the leaf level routes on M2 to M5 as before.

Power grid
----------

A partition has M1 and M2 rails, vertical M5 straps and horizontal M6 straps,
with its supply pins on the M6 straps. The top adds vertical M7, horizontal M8
and vertical M9 straps over the whole die, reaches the partitions' M6 pins
from M7, and is fed at the chip's bump positions on its M9 straps, which its
sign-off configuration lists as ``power.sources``.

The static drop limit of 3% is split between the levels, because their drops
add. A partition's check feeds it at its own M6 pins, and the top's check sees
each partition as a load at those pins.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - at 0.70 V (typical corner)
   * - partition
     - 1%
     - 7 mV
   * - top
     - 2%
     - 14 mV
   * - total
     - 3%
     - 21 mV

For IR analysis each ``fakeregfile_128x64`` counts 3 mW and each
``fakeram_256x64`` 4 mW, which is 16 mW of macros in each partition and 16 mW
in the top.

No strap lies on a reserved track. The reserved M6 and M7 tracks repeat every
5 x 0.064 = 0.32 um, and a minimum-width wire on one leaves a free span of
0.32 - 0.032 = 0.288 um. A wire wider than the minimum needs 0.072 um of
spacing, so a single strap in the span is at most 0.288 - 2 x 0.072 =
0.144 um wide. The layer's width table allows 0.032 um and then 0.16 um, so
no wide width fits. M6 and M7 straps are therefore groups of minimum-width
wires on the four free tracks of each period. Lateral current goes on M5 in a
partition and on M8 in the top, and the IR estimate uses these widths.

In the top, one VDD and one VSS wire stand in every second period on M6 and
M7 (0.64 um apart for each net). M8 and M9 carry VDD and VSS straps of
1.92 um at a pitch of 6 um for each pair, 1.08 um apart: the deck's widest
wire is 2 um, and wires longer than 1 um keep 1 um apart. Going by the
current map of the sign-off IR check, the top's analysis feeds each
partition's current into the middle of each of its M6 pin straps, so the
drop at a partition follows the distance from there to the nearest M7 wire
of the net as well as the M8 and M9 straps. With M8 and
M9 straps of 0.8 and 1.6 um at 9.6 and 19.2 um and M7 wires in every fourth
period, the top dropped 5.06% on VDD and 6.25% on VSS (top-eco-1); with
the grid above, 1.35% and 1.41% (top-final-5).

The flow drops single-cut vias between straps of neighbouring layers where
they cross, and only where both of the via's metal pads lie inside the two
straps. A pad that stands out of a strap makes a step in the merged metal,
which the kit forbids on M4 to M7 (a wire may not bend). In the top's channels
between partitions, some M5 straps of pdngen end inside an M6 strap, so that
crossing has no via.

Manufacturability rules
-----------------------

The flow applies three rules by script at both levels. They only block or pad,
so the kit's own decks still apply.

.. list-table::
   :header-rows: 1

   * - rule
     - how it is applied
   * - padding
     - One site on each side of scan flops, clock gates and cells with five
       or more LEF pins (supply pins included), at each legalization
   * - reserved tracks
     - A routing obstruction on one M6 and M7 track in five (index a multiple
       of 5, from the first track at 0.016 um), on one grid over the whole
       outline
   * - clock trunk layers
     - The trunk (section Clock tree) is drawn only on M6 and M7 in the top
       and on M5 and M6 in a partition, apart from the drop at each pin

The rule-check script reads the routed database and reports three counts,
which must all be zero: trunk segments below the trunk layers, cells with
missing padding, and wires on reserved tracks. It reads the stored trunk
list and fails when the database holds none, or when a clock net outside the
list now reaches more than 50 um. On a trunk net it counts every wire segment
below the trunk layers except the drop at a pin: the vias, and on each layer
between the pin's layer and the trunk at most one track pitch of wire (M2 and
M3 0.036 um, M4 and M5 0.048 um), measured along the centreline outside the
net's own pin shapes. Minimum-area patches are not segments. The check is
seen to fail on a wire on a reserved track, on a 1 um M4 jog on a trunk net,
and on a long clock run split into three short nets that are not listed.

Two of the kit's wire rules are also measured over each whole final GDS, the
top with its partitions merged, by ``scripts/check_wires.py``. The sign-off
DRC reads only a sample of windows on a die of this size, and the kit's deck
sizes M5 and M7 along their own direction where it checks line ends on
adjacent tracks, so it measures no such gap on those layers.

.. list-table::
   :header-rows: 1

   * - rule
     - measured as
   * - M4.AUX.3 to M7.AUX.3, a wire may not bend
     - inner corners of the merged metal of each layer
   * - M4.S.2 to M7.S.4, 40 nm at a line end
     - the gap between facing line ends (edges across the routing direction,
       up to 0.5 um long) on the same or an adjacent track

The check fails on a strap end with a via pad standing out of it, and on two
M7 line ends 20 nm apart on adjacent tracks (``tests/cases/bad_wires.py``).

The technology LEF gives the router no rule for line ends on adjacent tracks,
and it ends wires a few nm from the M4 pads of the supply's stacks from the
M2 rails to the M5 straps. Ahead of the final stage, the flow measures these
gaps on the routed database as the check does, and takes out each stack whose
pad makes one, as long as its rail keeps two other stacks. A gap between two
signal wires is left for the check to report.

Timing
------

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - use
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - FF
     - 0.77 V, 0 C
     - hold and setup
   * - TT
     - 0.70 V, 25 C
     - power and static IR drop

All corners have 5% OCV derates on cells and nets, 27 ps of setup uncertainty
and 8 ps of hold uncertainty. The ``fakeram`` and ``fakeregfile`` views are
typical only, so they are derated by 10%, and any figure that depends on them
is an estimate.

External delays are measured from the mean clock arrival at each level's
registers. The observation inputs and the trims cross the partition boundary
by wire alone, because the partition's own port registers serve the top. Each
partition budget is therefore the top's budget plus 35 ps for the difference
between the top's and the partition's mean arrival and 25 ps for the top's
port buffer and about 6 um of wire. The south buses are registered on both
sides of the boundary, and the period is split between them.

.. list-table::
   :header-rows: 1

   * - ports
     - top budget
     - partition budget
   * - ``obs*``
     - input 410 ps
     - input 470 ps
   * - ``trim*``
     - output 450 ps
     - output 510 ps
   * - ``twd_*``, ``cmd_*``
     - registered in ``bus_pipe``
     - input 450 ps
   * - ``rsp_*``, ``sts_*``
     - registered in ``bus_pipe``
     - output 450 ps
   * - ``tone*``
     - output 450 ps
     -
   * - ``apb_*``, ``irq``
     - input and output 5 ns
     -

Inside the partition this leaves 909 - 470 - 27 = 412 ps from an observation
pin to its register and 909 - 510 - 27 = 372 ps from a trim register to its
pin. For hold, the partition ports have a minimum delay of -35 ps, which is the
top's 0 ps less the 35 ps by which the two levels' mean arrivals may differ.
The south-strip buses get one or two pipeline stages, so no path crosses more
than about 200 um in a cycle.

Primary VT is LVT. SLVT cells may make up at most 32% of the standard cells of
each level, counted without fillers, taps and decaps, and each level counts
only its own cells. The top's sign-off times the partitions through their
Liberty views, so each partition is also timed flat inside the top from the
routed netlists and parasitics of both levels.

Size
----

The estimates are 22,000 cells per partition, of which the correlator is about
half at ``LANES = 2``, and 17,000 cells in the top. The sign-off ``cells``
ceilings are twice these estimates. They catch gross growth only, since
synthesis settings alone move a count by half. Cells are counted at the first
synthesis, and ``LANES`` is then set to 1, 2 or 4 to come nearest 22,000 cells
per partition. The outline of each level is then derived from the measured
cell area at 54% utilization.

The first synthesis gave 33,708 cells at ``LANES = 2`` and 28,211 at
``LANES = 1``, so ``LANES`` is 1. The top came to 35,013 cells, about twice its
estimate, mostly in the solver, the shared multiplier and ``cmac``. Both are
within the locked ceilings. The whole block is then about 150,000 placed cells
against the 105,000 of the estimates.

Verification
------------

A bit-accurate Python model in ``model/`` covers folding, the correlator,
gather rounding, ``cmac`` and the solver, and writes expected values to
``tests/cases/``. The self-checking testbench of ``zcal_top`` is written from
the specifications, not from the RTL. It drives a behavioural eight-way
interleaved DAC with programmed offset, gain and skew mismatch that responds to
the trim outputs and loads them only on ``trim_update``, so the loop closes.
The same bench tests the partitions where they stand.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - Sustained full-rate traffic on all four DACs, the three throughput
       figures, and the activity for power
   * - ``calibrate``
     - A closed-loop run that must converge, with the tone restarting at a new
       phase in every session and a receiver latency in the loop
   * - ``solve``
     - Back-to-back passes at ``S = 0``, a trim clamped at its range, and a
       singular sub-DAC
   * - ``solve_s1``
     - Back-to-back passes at ``S = 1``
   * - ``registers``
     - Register access, refused values and bins, read-only and unmapped
       addresses
   * - ``core_reset``
     - A core reset alone in mid-traffic, the ``trim_update`` after it, and an
       access in the first cycle after it ends
   * - ``apb_reset``
     - An APB reset alone during a run, and an access in the first cycle
       after it ends
   * - ``records``
     - Short and long records, the repeated session, and that no averaged
       record holds a sample from before a commit and its settle records
   * - ``twiddle_drop``
     - A twiddle load while a partition is busy

The project's own scripts cover what the sign-off command does not measure: a
scan shift simulation through all chains, a four-state Icarus run in which no
control output is unknown after reset, flat timing across the hierarchy,
insertion delay and skew to all flops (``scripts/check_clock.tcl``), the SLVT
share, the floorplan and scan settings (utilization, channel widths, pin sides,
macro orientation, port-register distance, chains and routing layers, in
``scripts/check_floorplan.tcl``) and the manufacturability rules
(``scripts/check_rules.py``).
