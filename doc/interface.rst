Interface specification
=======================

This document describes what you see at the ports and registers of the two
hardened levels, ``zcal_top`` and its partition ``zcal_dac``. It gives every
number that a testbench needs. Where two requests can meet on one address or
resource, the outcome is stated, or it is stated that the order is free.

Clocks, resets and conventions
------------------------------

``clk`` is the core clock (909 ps in mode ``func``) and ``pclk`` the APB clock
(10 ns). The two are asynchronous. In mode ``shift`` both run at 10 ns with
``test_mode`` held at 1, and ``scan_en`` is timed as an input on both clocks.
``pclk`` may stop between accesses.
A run goes on meanwhile, and ``irq`` follows ``STATUS.DONE`` once ``pclk``
runs again.

All numbers are two's complement unless marked unsigned. ``floor`` rounds
toward minus infinity, and ``round(v / 2^k)`` means ``floor((v + 2^(k-1)) / 2^k)``.
``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit signed number.
A cycle is one period of ``clk`` unless stated otherwise.

``rst_n`` and ``presetn`` are active low and asynchronous. Each level
synchronizes its own reset (assertion is immediate, release takes two edges of
the level's clock). ``zcal_top`` passes its synchronized core reset to the
``rst_n`` port of each partition. The reset of one domain alone behaves as
follows.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low, ``presetn`` high
     - The sequencer, the gather unit, the solver, the core registers and all
       four partitions return to their reset state. Trim outputs become 0
       during reset, and ``tone_select`` and ``tone_enable`` become 0. APB
       accesses complete with ``apb_slverr`` while the core is in reset.
       ``STATUS.DONE`` clears, so ``irq`` falls within 4 ``pclk`` cycles.
   * - ``rst_n`` released
     - Each ``trimN_update`` is high for exactly one cycle within 8 cycles
       after ``rst_n`` rises, with ``trimN_value`` all zero. An APB access
       that starts 8 ``pclk`` cycles or more after the release completes
       normally. One that starts earlier may still end with ``apb_slverr``,
       and then has no effect.
   * - ``presetn`` low, ``rst_n`` high
     - The APB bridge and ``irq`` return to their reset state
       (``apb_ready``, ``apb_slverr`` and ``irq`` low). A run in progress
       continues, and no core register changes because of the reset.
   * - ``presetn`` released
     - The first access after the release is served normally. ``irq``
       rises again within 8 ``pclk`` cycles if ``STATUS.DONE`` and
       ``IRQ_ENABLE`` are still set.
   * - APB access in flight when ``rst_n`` falls
     - The access completes with ``apb_slverr`` within 8 ``pclk`` cycles.
       The access never takes effect, however short the reset. This holds
       when ``rst_n`` falls at least 2 ``pclk`` cycles before the edge at
       which ``apb_ready`` would rise. An access that the core domain had
       already answered can still end normally within those 2 cycles, and
       the reset then clears what its write did.
   * - APB access in flight when ``presetn`` falls
     - The access is abandoned. A write that had reached the core domain
       before the reset takes effect, otherwise it does not. Both outcomes
       are allowed. The core domain accepts no further part of it.

No port accepts a transfer while the logic behind it is in reset: the
observation streams are ignored and commands to a partition have no effect.

Top level ``zcal_top``
----------------------

Ports
~~~~~

Every output is driven by a register. Port delays are measured from the mean
clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock and reset
   * - ``pclk``, ``presetn``
     - in
     -
     - APB clock and reset
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - ``pclk``
     - APB control
   * - ``apb_addr[11:0]``
     - in
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_wdata[31:0]``
     - in
     - ``pclk``
     - write data
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - ``pclk``
     - read data, transfer done, error
   * - ``irq``
     - out
     - ``pclk``
     - interrupt, active high, level
   * - ``tone_select[2:0]``, ``tone_enable``
     - out
     - ``clk``
     - training tone request to the transmit path
   * - ``obsN_data[63:0]``, ``obsN_valid``, ``obsN_start``
     - in
     - ``clk``
     - observation stream of DAC ``N`` (0 to 3)
   * - ``trimN_value[239:0]``, ``trimN_update``
     - out
     - ``clk``
     - trims of DAC ``N`` and their load strobe
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable, test mode
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, out
     -
     - scan chains; bits 4N to 4N+3 belong to partition ``N``, bits 16
       and 17 to the top's ``clk`` chains, bit 18 to its ``pclk`` chain

In functional operation ``scan_en`` and ``test_mode`` are 0. The RTL drives
``scan_out`` low; the chains are stitched after placement.

APB
~~~

The slave follows the AMBA APB protocol with wait states. ``apb_ready`` is
high for exactly one ``pclk`` cycle at the end of each access, together with
``apb_slverr`` and, for a read, ``apb_rdata``. An access takes 5 to 7
``pclk`` cycles, counted from its setup cycle to the cycle with ``apb_ready``
inclusive. Most of them are taken by the handshake into the core domain. A
read of ``TRIM_N_t`` during a run can take up to 9, because it waits while the
sequencer reads the trims. An access that starts while ``rst_n`` is low ends
with ``apb_slverr`` after 3. A new access may start in the cycle after
``apb_ready``.

An access ends with ``apb_slverr`` high, and has no effect, when it is a
write of a refused value, a write to a read-only register, an access to an
unmapped address, an access that the register table marks as refused during
a run, or any access while the core is in reset. ``apb_rdata`` is 0 for a
refused access.

Registers
~~~~~~~~~

All registers are in the core domain. Unused bits read 0 and ignore writes.
"During a run" means while ``STATUS.BUSY`` is 1, which includes the
commands of ``CONTROL``. A write to ``STATUS`` without bit 1 set has no
effect and is not refused.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - see fields
     - [2:0] ``LANES`` (correlator lanes per partition), [7:4] number of
       DACs (4), [15:8] register map version (2)
   * - 0x004
     - ``CONTROL``
     - WO, reads 0
     - 0
     - [0] ``RUN``: start a calibration run. [1] ``MEASURE``: start a
       measurement run (nominal passes only, no solve). [2]
       ``COMMIT_TRIMS``: send the trim registers to the partitions and
       commit them. [3] ``LOAD_TWIDDLE``: load the twiddle table of tone
       ``TEST.TONE`` into all partitions at once, without waiting for the
       correlators. [4] ``CLEAR_ERRORS``: clear the partitions' error
       flags. ``COMMIT_TRIMS`` and ``LOAD_TWIDDLE`` change no ``STATUS``
       bit other than ``BUSY``. Writing 1 to more than one of bits 0 to 4,
       or to any of bits 0 to 3 while ``STATUS.BUSY`` is 1, is refused.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY``: a run or a command of ``CONTROL`` is in progress.
       [1] ``DONE`` (W1C): a run has ended. [2] ``CONVERGED``: the last run
       ended below the threshold. [3] ``LIMIT``: the last run ended at the
       iteration limit. [4] ``SINGULAR``: some sub-DAC was singular in the
       last iteration. [5] ``CLAMPED``: some bit of ``CLAMP_N`` is set.
       [6] ``ABORTED``: the last run or measurement was aborted.
       [11:8] ``DAC_ERROR``: ``sts_error`` of each partition. [15:12]
       ``ABORT_DAC``: bit ``N`` set for each partition named by the abort
       (see Abort). [23:16] ``ITERATIONS``: iterations completed in the last
       run.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``irq`` follows ``STATUS.DONE`` when set
   * - 0x010
     - ``CONFIG``
     - RW, write refused during a run
     - 0x0800_3102
     - [4:0] ``AVG_SHIFT`` ``S``, records averaged per pass are ``2^S``
       (0 to 16, larger values refused). [11:8] ``SETTLE``, records
       discarded before each averaging pass (0 to 15). [14:12]
       ``PERTURB`` ``D``, perturbation step ``d = 2^D``. [19:16]
       ``LOOP_GAIN`` ``G``, update scaled by ``2^-G``. [27:24]
       ``NUM_TONES``, tones per iteration (1 to 8, others refused).
   * - 0x014
     - ``ITER_LIMIT``
     - RW, write refused during a run
     - 16
     - [7:0] iterations per run (1 to 255, 0 refused)
   * - 0x018
     - ``THRESHOLD``
     - RW, write refused during a run
     - 0x0000_1000
     - [31:0] residual energy threshold, unsigned
   * - 0x01C
     - ``PASS_INFO``
     - RO
     - 0
     - [9:0] ``PASS_CYCLES``: the last pass cycle count reported by
       partition 0. [23:16] ``REPEATS``: tone sessions repeated in the last
       run, saturating at 255.
   * - 0x020 + 4t
     - ``TONE_BIN_t`` (t = 0 to 7)
     - RW, write refused during a run
     - 32t + 17
     - [7:0] DFT bin ``m_t`` of tone ``t``. A write of 0, of 256 or
       more, or of a multiple of 32 is refused.
   * - 0x040 + 4N
     - ``RESIDUAL_N``
     - RO
     - 0
     - [31:0] residual energy of DAC ``N`` from the last iteration
   * - 0x050 + 4N
     - ``CLAMP_N``
     - RO
     - 0
     - [23:0] bit ``t`` set when trim ``t`` of DAC ``N`` was clamped in the
       last iteration, or by the run-start clamp while no iteration of the
       run has completed
   * - 0x060
     - ``SINGULAR``
     - RO
     - 0
     - bit ``8N + p`` set when sub-DAC ``p`` of DAC ``N`` was singular in
       the last iteration
   * - 0x064
     - ``TEST``
     - RW
     - 0
     - [2:0] ``TONE``: tone used by ``CONTROL.LOAD_TWIDDLE``
   * - 0x068
     - ``MEAS_ADDR``
     - RW
     - 0
     - [7:0] word address ``{dac[1:0], tone[2:0], subdac[2:0]}``, [9:8]
       store (0 nominal, 1 offset, 2 gain, 3 skew sensitivity)
   * - 0x06C
     - ``MEAS_DATA_LO``
     - RO, refused during a run
     - undefined
     - bits 31:0 of the store word at ``MEAS_ADDR``
   * - 0x070
     - ``MEAS_DATA_HI``
     - RO, refused during a run
     - undefined
     - bits 63:32 of the store word at ``MEAS_ADDR``
   * - 0x074
     - ``LIMITS``
     - RW, write refused during a run
     - 0x0003_FFFF
     - [15:0] ``PASS_TIME``: the longest time one pass may take from its
       ``START`` to the last result beat of every partition, in units of
       1,024 cycles (0 refused). [19:16] ``REPEAT_LIMIT``: tone session
       repeats allowed per tone and iteration (0 to 15).
   * - 0x100 + 4(24N + t)
     - ``TRIM_N_t``
     - RW, write refused during a run
     - 0
     - [9:0] signed trim ``t`` of DAC ``N``, as the next commit sends it

Reads of ``TRIM_N_t`` during a run return the run's current trims, without
the perturbation of a pass. The solve writes each new trim there before the
commit of the update. ``MEAS_DATA_LO`` and ``MEAS_DATA_HI`` read the store
directly, so you read them while ``STATUS.BUSY`` is 0. No reset clears the
store, so a word is undefined until a run or a measurement writes it.

Writing ``STATUS`` with bit 1 set clears ``DONE``. ``irq`` is
``DONE and IRQ_ENABLE``, passed through a two-flop synchronizer and a
register in the ``pclk`` domain, so it follows a change within 4 ``pclk``
cycles of the core register.

Trim format
~~~~~~~~~~~

Trim ``t = 8k + p`` is kind ``k`` (0 offset, 1 gain, 2 skew) of sub-DAC
``p``. It is a signed 10-bit value on ``trimN_value[10t+9:10t]``. The DAC
loads all 24 trims when ``trimN_update`` is high. Outside reset,
``trimN_value`` changes only in a cycle in which ``trimN_update`` is high.

Calibration run
~~~~~~~~~~~~~~~

Writing ``CONTROL.RUN`` starts a run. ``STATUS.BUSY`` rises at once,
``DONE``, ``CONVERGED``, ``LIMIT``, ``ABORTED``, ``ABORT_DAC``, ``REPEATS``
and ``ITERATIONS`` clear, and the run proceeds as below.

The run first clamps every ``TRIM_N_t`` register to ``-511 + d`` to
``511 - d``, with ``d = 2^D`` from ``CONFIG``. The clamped values replace the
register values. In ``CLAMP_N`` the bit of each trim that the clamp changed
is set and every other bit is cleared, while ``SINGULAR`` and ``RESIDUAL_N``
are kept. All 96 trims are then sent to the partitions and committed, so
each ``trimN_update`` pulses once before the first tone session. These are
the run's trims at the start, and no perturbed trim of the run reaches the
10-bit limits.

Each iteration measures every tone ``t`` from 0 to ``NUM_TONES - 1`` in one
tone session:

1. Wait until every partition is idle (``sts_busy`` low), then write the
   256 twiddle words of bin ``m_t`` into all four partitions.
2. Set ``tone_select`` to ``t`` and raise ``tone_enable``. Both stay
   constant for the whole session.
3. Run seven passes in this order: nominal, offset +, offset -, gain +,
   gain -, skew +, skew -. Before each pass the trims of every partition
   are set and committed. For the nominal pass they are the run's current
   trims. For a pass of kind ``k`` and sign ``+`` or ``-`` the trims of
   kind ``k`` of sub-DAC ``p`` become ``sat_10(trim + s_p d)`` or
   ``sat_10(trim - s_p d)``, with ``s_p = +1`` for even and ``-1`` for odd
   ``p``, and the other kinds keep the current trims. Each pass then runs
   with ``SETTLE`` and ``AVG_SHIFT`` from ``CONFIG``. A pass counts the
   records whose ``obsN_start`` is at the port in the cycle in which
   ``trimN_update`` of its commit is high or in a later cycle. The count
   starts one cycle later when a ``CONTROL.CLEAR_ERRORS`` write falls in the
   cycle of the pass's ``START``. An earlier record is not counted. The
   ``START`` of the nominal pass, which is the first of the session, has
   ``cmd_arg[12]`` set (new tone session), and the other six have it clear.
   A repeated session starts the same way.
4. After the last pass, wait for all results, then lower ``tone_enable``.
   If any partition reported a bad pass during the session (bit 4 of the
   status beat), the session is repeated from step 1, at most
   ``REPEAT_LIMIT`` times per tone and iteration, and each repeat is
   counted in ``REPEATS``. A session that is still bad after the last
   allowed repeat aborts the run. The sequencer never clears the
   partitions' error flags, so ``DAC_ERROR`` stays set until
   ``CONTROL.CLEAR_ERRORS``.

After the last tone the solver computes the update for every DAC and
sub-DAC, the run's trims take the new values, and the new trims are
committed to the partitions. The iteration is then complete.

The run ends after an iteration in which ``RESIDUAL_N`` is below
``THRESHOLD`` for all four DACs (``CONVERGED``), or after ``ITER_LIMIT``
iterations (``LIMIT``). When both hold, only ``CONVERGED`` is set. The
update of the last iteration is applied in both cases. ``BUSY`` falls,
``DONE`` rises and ``irq`` follows if enabled.

``CONTROL.MEASURE`` runs only the nominal pass of each tone, stores it, and
ends with ``DONE`` without a solve. Before each nominal pass it sends the
``TRIM_N_t`` registers as they stand, unclamped, and commits them. It clears
the status bits like a run, but it does not clamp or commit the trims at its
start, and leaves ``RESIDUAL_N``, ``CLAMP_N`` and ``SINGULAR`` unchanged. It
is repeated and aborted like a run.
``CONTROL.COMMIT_TRIMS`` sends all 96 trim registers and commits them.
``CONTROL.LOAD_TWIDDLE`` writes the twiddles of tone ``TEST.TONE`` at
once; a partition whose ``sts_busy`` is high drops the writes and flags them.

Abort
~~~~~

A run or a measurement aborts when a pass times out, or when a tone session
is still bad after ``REPEAT_LIMIT`` repeats. A pass times out when the
sequencer has not gathered the results of all four partitions
``1024 PASS_TIME`` cycles after it sent the pass's ``START``. The abort
begins within 8 cycles of that time, so a pass that ends at the limit may
still abort. At the ports the time is counted from the cycle in which
``trimN_update`` of the pass's commit is high, and ``tone_enable`` falls
within 8 cycles of its end.

On an abort the sequencer sends ``CANCEL`` to all four partitions and lowers
``tone_enable``. It then sends the run's current trims to every partition
and commits them. These are the trims of the iteration in progress, without
perturbation, because the update of an aborted iteration is never applied.
``BUSY`` then falls, ``DONE`` and ``ABORTED`` rise, and ``irq`` follows if
enabled. ``CONVERGED`` and ``LIMIT`` stay clear, and ``ITERATIONS`` counts
the iterations completed before the abort. The store keeps what the passes
before the abort wrote, and the words of the tone in progress may be
partly written.

On a time-out, ``ABORT_DAC`` names the partitions that the sequencer was
waiting for when the abort began. The sequencer reads the results of a pass
in DAC order, one partition at a time, so a partition that had not yet been
asked is not named.

.. list-table::
   :header-rows: 1

   * - abort
     - ``ABORT_DAC`` bits set
   * - time-out while the sequencer waits for the end of the pass's
       averaging
     - every partition whose ``sts_done`` is low
   * - time-out while the sequencer waits for the answer to a ``READ``
     - the partition read
   * - time-out at any other point of the pass
     - all four
   * - session still bad after the last allowed repeat
     - every partition that reported a bad pass in that session

With ``LIMITS`` at its reset value a pass may take 65,535 x 1,024 cycles
(61 ms in mode ``func``) before it times out.

Measurement store
~~~~~~~~~~~~~~~~~

Four stores of 256 words hold, at address ``{dac, tone, subdac}``, a word of
24-bit I in bits 23:0, 24-bit Q in bits 47:24 and 16-bit DC in bits 63:48.
Store 0 holds the nominal amplitudes. Stores 1 to 3 hold the offset, gain and
skew sensitivities.

A partition result ``a`` (40 bits) is rounded as ``sat_24(round(a / 2^15))``
for I and Q and ``sat_16(round(a / 2^2))`` for DC. The result of a + pass is
stored rounded. When the matching - pass arrives, each component becomes
``sens = s_p floor((plus - minus) / 2)``, saturated to its field.

Solve
~~~~~

For each DAC and tone, the mean of each component over the eight sub-DACs is
``mean = floor((sum + 4) / 8)``. The residual of sub-DAC ``p`` is
``r = sat_18(nominal - mean)`` per component, and each sensitivity
component is taken as ``sat_18(sens)``. For each sub-DAC, over the tones,

* ``A_kl = sum_t (S_k,I S_l,I + S_k,Q S_l,Q + S_k,DC S_l,DC)`` for
  ``k <= l``,
* ``b_k = sum_t (S_k,I r_I + S_k,Q r_Q + S_k,DC r_DC)``,
* and ``E = sum_t (r_I^2 + r_Q^2 + r_DC^2)``.

``A`` and ``b`` are 40-bit. ``RESIDUAL_N`` is ``min(2^32 - 1, floor(E_N / 2^10))``,
where ``E_N`` sums ``E`` over the eight sub-DACs of DAC ``N``.

``A`` and ``b`` are scaled by the smallest shift ``s`` (0 to 23) for which
the largest of ``|A_00|``, ``|A_11|``, ``|A_22|``, ``|b_0|``, ``|b_1|``,
``|b_2|`` divided by ``2^s`` (``floor``) is below ``2^17``. Every entry is
then ``floor(v / 2^s)``. From the scaled values, exactly,

* ``C_00 = A_11 A_22 - A_12^2``, ``C_01 = A_02 A_12 - A_01 A_22``,
  ``C_02 = A_01 A_12 - A_02 A_11``, ``C_11 = A_00 A_22 - A_02^2``,
  ``C_12 = A_01 A_02 - A_00 A_12``, ``C_22 = A_00 A_11 - A_01^2``,
* ``det = A_00 C_00 + A_01 C_01 + A_02 C_02``,
* ``N_k = sum_l C_kl b_l`` with ``C`` symmetric.

A sub-DAC with ``det <= 0`` is singular: its trims stay unchanged and its
bit in ``SINGULAR`` is set. Otherwise the update of kind ``k``, in trim steps
with 8 fraction bits, is
``u_k = -sign(N_k) min(floor(|N_k| 2^(8 + D) / (det 2^G)), 2^20 - 1)``,
with ``sign(0) = +1``.

For each kind the mean ``mu_k = floor(sum_p u_k,p / 8)`` is taken over the
non-singular sub-DACs (singular ones add 0), and each non-singular sub-DAC
gets ``trim + floor((u_k,p - mu_k + 128) / 256)``. That value is clamped to
``-511 + d`` to ``511 - d``. The trim's bit in ``CLAMP_N`` is set when the
clamp changed the value.

Twiddles
~~~~~~~~

The cosine table holds ``C[i] = round(32767 cos(2 pi i / 512))`` for ``i``
from 0 to 128, rounded half away from zero. For a phase ``phi`` from 0 to
511 with ``phi = 128 q + i``, the cosine is ``C[i]``, ``-C[128 - i]``,
``-C[i]`` or ``C[128 - i]`` for ``q`` from 0 to 3, and the sine of ``phi`` is
the cosine of ``(phi - 128) mod 512``. The twiddle of sample ``n`` for bin
``m`` is ``W[n] = cos(phi) - j sin(phi)`` with ``phi = m n mod 512``. Word
``a`` holds ``Re W[2a]`` in bits 15:0, ``Im W[2a]`` in bits 31:16,
``Re W[2a + 1]`` in bits 47:32 and ``Im W[2a + 1]`` in bits 63:48.

Partition ``zcal_dac``
----------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - function
   * - ``clk``, ``rst_n``
     - in
     - south
     - core clock, reset (from the top's synchronizer)
   * - ``obs_data[63:0]``
     - in
     - north
     - four samples; sample of lane ``j`` in bits ``16j+15:16j``
   * - ``obs_valid``, ``obs_start``
     - in
     - north
     - samples valid, first valid cycle of a record
   * - ``trim_value[239:0]``, ``trim_update``
     - out
     - north
     - active trims and their strobe
   * - ``twd_wr``, ``twd_addr[7:0]``, ``twd_data[63:0]``
     - in
     - south
     - twiddle write
   * - ``cmd_valid``, ``cmd_op[3:0]``, ``cmd_arg[15:0]``
     - in
     - south
     - command
   * - ``rsp_valid``, ``rsp_data[39:0]``
     - out
     - south
     - result beat
   * - ``sts_busy``, ``sts_done``, ``sts_error``
     - out
     - south
     - status
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - scan

Every input is registered at its pin and every output comes from a register.
In the timing below, edge ``e`` of an input is the edge at which the
partition's input register captures it.

Records and folding
~~~~~~~~~~~~~~~~~~~

A record is 128 valid cycles. A valid cycle with ``obs_start`` high starts a
record at index ``k = 0``, and each following valid cycle advances ``k``.
``obs_start`` in a cycle with ``obs_valid`` low is ignored. Valid cycles
before the first ``obs_start`` after reset belong to no record and are
ignored. Sample ``n = 4k + j`` of a record arrives in valid cycle ``k`` on
lane ``j`` and belongs to sub-DAC ``n mod 8``.

A record is short when the next ``obs_start`` comes before its 128th valid
cycle. It is long when a 129th valid cycle arrives without ``obs_start``. The
valid cycles of a long record after the 128th are ignored until the next
``obs_start``. A short or long record sets the matching error flag, and
marks every pass that is settling, averaging or correlating at that time as
bad.

The stream is locked to the DAC's samples. Every cycle stands for the next
four samples in time, whether ``obs_valid`` is high or not, so a cycle with
``obs_valid`` low loses its samples and does not delay the tone. A record
start must therefore come a whole multiple of 128 cycles after the previous
record start, counting every cycle. The partition counts the cycles from each
record start modulo 128, with or without a pass in flight. A record start at
a count other than 0 is a phase slip. It sets the ``SLIP`` flag and marks
every pass that is settling, averaging or correlating at that time as bad, as
a short record does. The first record start after reset, and the first one
captured after an accepted ``START`` with ``cmd_arg[12]`` set, only set the
reference and are never a slip. A record start captured at the same edge as
that ``START`` still belongs to the old session: it is checked against the old
reference, and the next record start sets the new one.

The partition also keeps a session slip bit, which every slip sets. Reset
and an accepted ``START`` with ``cmd_arg[12]`` set clear it, and the clear
wins over a slip captured at the same edge as that ``START``.

Bank ``j`` holds sample ``4k + j`` at address ``k``. The valid cycle captured
at edge ``e`` is read from the banks at edge ``e + 1`` and written back at
edge ``e + 4``.

Commands
~~~~~~~~

A command is one cycle with ``cmd_valid`` high. Commands take effect in the
order received, one per cycle, and no command is ever stalled. A command
that is refused has no effect but to set the ``REFUSED`` flag.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - name
     - ``cmd_arg``
     - effect
   * - 0
     - ``NOP``
     -
     - none
   * - 1
     - ``WRITE_TRIM``
     - [14:10] trim index ``t``, [9:0] value
     - writes shadow trim ``t``; refused for ``t`` above 23
   * - 2
     - ``COMMIT``
     -
     - copies all 24 shadow trims to ``trim_value`` and raises
       ``trim_update`` for one cycle, both at edge ``e + 1``. A commit
       while an averaging pass is settling or averaging sets
       ``COMMIT_IN_PASS`` and marks that pass bad.
   * - 3
     - ``START``
     - [4:0] ``S``, [11:8] ``settle``, [12] new tone session
     - requests one pass: discard ``settle`` whole records, then average
       ``2^S`` records, then correlate them. Refused while an earlier
       ``START`` has not finished averaging, or for ``S`` above 16. With
       [12] set it also clears the phase reference and the session slip
       bit.
   * - 4
     - ``READ``
     -
     - asks for the next pass's results; the 25 beats follow as soon as
       they are in the result buffer. Refused while an earlier ``READ`` is
       unanswered.
   * - 5
     - ``CLEAR``
     -
     - clears the error flags
   * - 6
     - ``CANCEL``
     -
     - abandons every pass in flight, an unanswered ``READ`` and the
       contents of the result buffer (see below)
   * - 7 to 15
     -
     -
     - refused

A pass goes through these phases.

* **Settle.** Records are counted from the first ``obs_start`` captured
  after the ``START``. The first ``settle`` records are discarded.
* **Averaging.** Averaging starts with the next record, and waits for
  further records while the half it will use is still held by the
  correlator. The pass uses the half that the previous pass did not use
  (half 0 after reset). Its first record overwrites the half with the
  samples, sign-extended to 32 bits, and each of the next ``2^S - 1``
  records adds its samples. The other half is never written.
* **Correlation.** The pass starts at the first record start after its
  averaging ends, once the correlator has finished the previous pass. The
  correlator finishes some cycles after its last read, so with a continuous
  stream a pass that waits for it starts one record after the previous
  pass's last sweep. Queued passes at ``S = 0`` therefore correlate every 5
  records at ``LANES = 1``. A pass takes ``4 / LANES`` records. In its sweep
  ``s`` (the ``s``-th record of the pass), lane ``i`` reads bank
  ``LANES s + i``. For each sample ``n`` it forms ``x = sat_18(v)``, where
  ``v`` is the finished sum times ``2^(2 - S)`` for ``S <= 2`` and
  ``round(sum / 2^(S - 2))`` otherwise.
  The accumulators of sub-DAC ``p = n mod 8`` add ``x Re W[n]`` (I),
  ``x Im W[n]`` (Q) and ``x`` (DC), in 40 bits. At ``LANES = 4`` the twiddles
  of lanes 2 and 3 are those of lanes 0 and 1 multiplied by ``W[2]``: each
  part is ``sat_16(round(p / 2^15))`` of the exact complex product.
* **End.** When the last read has passed through the correlator, the 24
  accumulators are copied into the result buffer, if it is free; if not,
  the pass waits until it is.

``PASS_CYCLES`` of a pass is the number of valid cycles from its first
correlator read to its last, inclusive. It is ``512 / LANES`` for a pass of
well-formed records.

A ``CANCEL`` captured at edge ``e`` abandons every accepted pass, whether it
is settling, averaging, waiting for the correlator, correlating or waiting
for the result buffer. It also abandons an unanswered ``READ`` and empties
the result buffer. From edge ``e + 1`` ``sts_busy`` and ``rsp_valid`` are low
and ``sts_done`` is high, and no further beat of an abandoned answer is sent.
The error flags, the trims, the phase reference and the session slip bit are
kept. The next ``START`` is accepted as from idle, and its pass uses the half
that the last accepted ``START`` did not use, as usual. A ``CANCEL`` while no
pass is in flight, no ``READ`` is unanswered and the result buffer is empty
has no effect.

Results
~~~~~~~

The answer to ``READ`` is 25 beats, one per cycle with ``rsp_valid`` high.

.. list-table::
   :header-rows: 1

   * - beat
     - ``rsp_data``
   * - 0
     - pass status: [0] short record, [1] long record, [2] commit during
       the pass, [3] twiddle write dropped, [4] bad (any of 0 to 3 and 20),
       [9:5] ``S``, [19:10] ``PASS_CYCLES``, [20] ``SLIP``: a slip marked
       the pass, or the session slip bit was set when its results were
       copied (a slip captured in the cycle of the copy counts)
   * - ``1 + 3p + c``
     - accumulator ``c`` (0 I, 1 Q, 2 DC) of sub-DAC ``p``, 40-bit

The result buffer is free again after beat 24.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``sts_busy``
     - high from the edge after a ``START`` is accepted until the results of
       every accepted pass are in the result buffer, or until a ``CANCEL``
   * - ``sts_done``
     - low from the edge after a ``START`` is accepted until the last
       write-back of that pass's last averaged record, or until a
       ``CANCEL``, high otherwise (high after reset)
   * - ``sts_error``
     - high while any error flag is set

The error flags are ``SHORT``, ``LONG``, ``COMMIT_IN_PASS``,
``TWIDDLE_DROPPED``, ``SLIP`` and ``REFUSED``. Each is set by its event and cleared
only by ``CLEAR`` or reset.

Twiddle writes
~~~~~~~~~~~~~~

A cycle with ``twd_wr`` high writes ``twd_data`` to twiddle word
``twd_addr``. A write captured while ``sts_busy`` is high is dropped and sets
``TWIDDLE_DROPPED``, and the bad bit of every pass in flight.

Trims
~~~~~

The shadow and active trims reset to 0. ``trim_update`` is high in the first
cycle after the partition's reset ends, and for one cycle after each
``COMMIT``. ``trim_value`` changes at no other time.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``WRITE_TRIM`` and ``COMMIT`` in consecutive cycles
     - the commit includes the write
   * - twiddle write during a correlator pass
     - dropped and flagged, the pass is bad
   * - ``COMMIT`` during settle or averaging
     - takes effect; the pass is bad and ``COMMIT_IN_PASS`` is set
   * - ``START`` while a pass is still averaging
     - refused
   * - ``READ`` while no results are pending
     - answered when the next pass ends
   * - a pass ends while the result buffer is full
     - the pass waits; the next averaging pass may proceed into the other
       half, but a pass after that waits for the held half
   * - ``CLEAR`` in the same cycle as an error event
     - the event's flag is set
   * - ``START`` with ``cmd_arg[12]`` set, captured at the same edge as a
       record start
     - the record start belongs to the old session and can be a slip. The
       next record start sets the new reference.
   * - a slip in the cycle in which a pass's results are copied
     - bit 20 of that pass's status is set
   * - ``CANCEL`` captured at the same edge as a record start
     - no pass counts the record. The record start is still checked for a
       short or long record and a slip, and the cycle count restarts.
   * - ``CANCEL`` in the cycle after an accepted ``START``
     - the new pass is abandoned. A new tone session that the ``START``
       began stays begun.
   * - ``START`` in the cycle after ``CANCEL``
     - accepted unless ``S`` is above 16
   * - ``CANCEL`` while the 25 beats of an answer are being sent
     - the beats stop at edge ``e + 1``. A later ``READ`` is answered by the
       next pass.
   * - ``CANCEL`` in the cycle in which a pass's results are copied
     - the results are discarded and the buffer is empty
   * - ``CANCEL`` in the same cycle as an error event
     - the event's flag is set
   * - ``CANCEL`` while idle
     - no effect
