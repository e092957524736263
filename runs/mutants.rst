Mutants on the main bench
=========================

The release bar counts only the main bench of each configuration, which is
the top's bench ``tb/zcal_tb.sv`` at both levels (the partition stands at
``dut.u_dac0``). The partition's own bench is listed as an extra bench and
counts only outside a release. Both configurations were run with
``signoff run CONFIG --only mutants`` before and after the bench changes, and
the partition once more with its extra bench left out of a scratch copy of
its configuration.

Cause and fix
-------------

Three survivors could be reached from the ports and now fail a run:

* Partition, bank 2 ``mask_low`` stuck at 1. The ``solve_s1`` run now uses a
  settle count of 0, so the next pass writes the other half of a bank while
  the correlator still reads the first. The store and trims then differ from
  the case files. With the unmodified RTL they still match exactly.
* Partition, ``session_slip_q`` stuck at 0. In the ``slip`` run DAC 0 now
  loses two cycles just before the record that starts the correlation of pass
  3 in the third tone session. The specification requires that session to be
  repeated, and the mutant reports one repeat instead of two. The DAC model
  gained an input that places the slip a set number of records after a
  commit.
* Top, timers that keep running in IDLE and ABORT. ``check_abort`` now waits
  out the pass time while idle and expects no trim strobe and an unchanged
  ``STATUS``. The mutant aborts again from IDLE.

The bench still has twelve runs, together 19.8 s of simulation.

.. list-table::
   :header-rows: 1

   * - configuration
     - before, all and control logic
     - after, all and control logic
   * - ``zcal_top``
     - 25 of 30, 16 of 20
     - 25 of 30, 17 of 20
   * - ``zcal_dac`` with its extra bench
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - ``zcal_dac``, main bench alone
     - 24 of 30, 17 of 20
     - 26 of 30, 17 of 20

Survivors
---------

No input sequence at the top's ports makes any of the top's five survivors
change an output, as read from the RTL:

* DAC 1's bank read enable held high. The extra reads on cycles without a
  valid sample read the current address (after ``obs_start`` the next valid
  read is address 0, not that one). The fold lane captures read data only one
  edge after a valid-cycle read. The extra data does reach the correlator's
  multiply pipeline in unused slots, but the accumulators are clocked only by
  the slots of valid samples, so it is never added.
* The solver's ``step`` cleared in WAIT_CMAC instead of SCALE. WAIT_CMAC is
  the only way into SCALE, nothing is issued in either state, and ``step`` is
  0 on entry to PRODUCT either way.
* DAC 2's twiddle-drop flag. The top writes twiddles only from idle, or after
  it has seen ``sts_busy`` low, and every pass is read or cancelled before the
  top is idle.
* ``reading_last`` cleared at every START. It is read only in READ_WAIT, and
  every path into a read assigns it first.
* ``pass_gathered`` without its READ_WAIT term. ``gather_done`` arrives
  outside READ_WAIT only after a time-out, when ABORT has stopped both timers
  and no START can follow before IDLE.

The top therefore stays at 25 of 30 against a bar of 26, which stands in
``signoff/pending``. The partition's survivors on its main bench need
behaviour that the top never produces (a new-session START while a pass of the
old session is in flight, a held half at START, a copy into a full result
buffer), or change nothing because every pass reloads the accumulators. One
partition survivor could in principle be reached from the ports: a record's
delay in averaging when DAC 0's stream has a gap, which changes a result only
with record-dependent stream content. No test was written for it.

Two more attempts on the top's survivors
----------------------------------------

The same five survivors came back at b438d2e, with the same numbers (0, 6,
20, 26 and 29) in ``mutants/mutants.csv``; 2 other mutants were proved
equivalent and 13 were set aside by the command's rule for RAM pins and
redrawn. Survivor 0, the bank read enable, changes only reads of a kit memory
(``fakeregfile_128x64``) that no output uses, which is the class that the
command sets aside, but its analysis did not decide it on this design.

* With ``patience = 5`` in a scratch copy of the configuration, the mutants
  check gave the same 25 of 30 and the same survivors, so the analysis is not
  limited by its time-out.
* The specification now states that the banks are read in every valid cycle
  and in no other (Correlator). A bench monitor bound to the memory type
  counted the reads of all sixteen banks and compared them, read by read, with
  the valid cycles of each stream. It caught survivor 0 in all twelve runs
  (for example 1,185,088 reads against 1,181,440 valid-cycle reads in
  ``workload``) and brought the top to 26 of 30 and 17 of 20, with the
  unmodified RTL passing every run. It was not kept, because the command's
  design check refuses a bench that reaches inside the design
  (``bench/inside``, the ``bind``), and the release bar counts only that
  bench.

Survivor 0 therefore stays, with the other four, and the top stays at 25 of
30.

Times: the top's mutants check took 18.6 minutes and the partition's 11.2
minutes at ``-j 2``; the bench with coverage 3.6 minutes per configuration.
Coverage after the change: ``zcal_top`` 98.7% of lines and 97.4% of branches,
``zcal_dac`` 99.4% and 98.7% (99.4% and 98.0% by the main bench alone).

A third look on top-final-10
----------------------------

The release run on top-final-10 left the same five survivors. Each was then
built again by hand in a scratch copy of the RTL (survivors 0 and 20 in all
four partitions, which gives them more chances to show) with the command's
own simulator line, and every top output (trims and strobes, tone, APB read
data and error, ``irq``) was traced. The scratch models and traces are not
part of the project.

* All twelve bench runs gave traces identical to the unmodified RTL for every
  mutant.
* Random episodes (40 per seed, 13 seeds for survivors 20, 26 and 29, 7 for 0
  and 6) mixed short pass time-outs, stopped streams, short and long records,
  core reset pulses, and commands written back to back or just after ``irq``
  (``LOAD_TWIDDLE``, MEASURE, RUN, COMMIT_TRIMS, CLEAR_ERRORS). The traces
  were identical in every case.
* A monitor on the unmodified RTL saw no twiddle write into a busy partition,
  and ``gather_done`` outside READ_WAIT once, in TRIMS after an abort, with
  both timers already stopped.

The arguments above hold, with two additions. For survivor 6, the mutant's
``step`` changes the solver's operand outputs during WAIT_CMAC while the
complex MAC uses the shared multiplier, but the multiplier takes the solver's
operands only on ``solver_issue``, so the change never reaches it. For
survivor 20, the argument depends on the abort path (CANCEL to all four
partitions, then 24 trim writes and the commit, about 26 cycles before
``STATUS.BUSY`` falls) being longer than CANCEL takes to clear a partition
(about 6 cycles), and on CANCEL never being refused. That is a weak point
rather than a proof. The specification's promise that a twiddle write into a
busy partition is dropped and flagged can be tested only by the partition's
own bench, which the release bar does not count. The bench was not changed,
and the top stays at 25 of 30. The mutant check took 535 s at ``-j 12`` in the
release run.

