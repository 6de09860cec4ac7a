Queue stall
===========

The queue_stall run of the testbench holds the correction egress off while the decoder keeps decoding, until the
round buffer is full and syn_ready stays low. Syndrome beats are offered one per round (900 clk cycles) with CTRL.ENABLE
set and cor_ready held low. The correction log fills first, after 64 records, and the decoder then starts no step, so
the queue takes the following rounds until it holds 256. The egress is held for 20 more rounds, and then cor_ready
goes to random ready (90%) and the queue, the log and a final flush drain. It runs outside CI, as ``make bench-stall``
in the four-state simulator. The figures below are from the RTL of commit e987e06 with the loader change that
follows it, and a run on e987e06 alone gave the same log.

The case, tests/cases/queue_stall, is the dense workload (d = 15, p = 0.05, the seed of the dense case) carried on for
400 rounds with a flush, written by the reference model with the other cases (``make cases``). Its first 21 records
are those of the dense case. Every record goes through the same checker as the other runs: all four beats against the model with
LATE masked, the stamp counted by the bench, the FLUSH flag, the cancellation of the committed round's events and the
graph check.

LIMIT stays at 900, its reset value. By the interface specification (register map, LIMIT, and correction records) a
step is late when its count, which starts when its round becomes one of the four oldest waiting, exceeds LIMIT. The
four oldest waiting rounds at the stall are timed through it, so the run requires LATE on their records (64 to 67).
Rounds before the stall arrive at the round rate, and their records must have LATE clear, as in the dense workload
run. Later rounds start their count after the release, and their LATE is only counted. LATE_COUNT must equal the
records flagged LATE, and MAX_CYCLES must be at least the stall, up to the saturated count of 65,535.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - simulated time
     - 486.7 us, 437,663 clk cycles (486 rounds)
   * - beats taken when syn_ready fell
     - 323 at 322.6 us, 256 queued, 67 steps started, correction log full
   * - syn_ready low with ENABLE set
     - 18,436 consecutive cycles (20.5 rounds), required 18,000
   * - records checked against the model
     - 400 of 400
   * - records checked against their events
     - 378, with 22 flagged OVERFLOW left out by the checker's rule
   * - records flagged LATE
     - 333, LATE_COUNT 333
   * - MAX_CYCLES
     - 65,535
   * - wall time, four threads
     - 7 to 8 s in the simulator

The log of ``make bench-stall``::

   run queue_stall, clk period 1.1111 ns, WINDOW 4
    322612.5 ns syn_ready low: 323 beats taken, 256 rounds queued, 67 steps started, correction log full 1
    322612.5 ns records 0 to 63 must be on time, 64 to 67 LATE
    343085.0 ns cor_ready released after 18431 cycles with syn_ready low
    486492.5 ns tests/cases/queue_stall/seg0: 400 beats, 400 records checked
    486492.5 ns syn_ready low for at most 18436 cycles (20 rounds) with ENABLE set
    486610.0 ns counters: 400 records since reset, 333 flagged LATE, 22 flagged OVERFLOW
    486682.5 ns MAX_CYCLES 65535, at least 18411 expected
   queue_stall: 400 records, 378 checked against their events, 22 skipped (OVERFLOW or LIMIT), most iterations 6
   BENCH PASS

The same run in the sign-off's Verilator build of the bench passes with the same lines, except that syn_ready is low
for 18,437 cycles, and takes 43 s on one thread.

Bad inputs
----------

``make bench-stall-fails`` runs the bench three times and passes only when each run fails with the line below. The
three runs and the passing run take 24 s together.

.. list-table::
   :header-rows: 1

   * - input
     - line that fails the run
   * - bit 0 of beat 1 of record 64 flipped in a copy of the model's vectors
     - ``ERROR corrections: ... record 64 beat 1 differs from the model in bits 0x0...01``
   * - egress held for 10 rounds (``+stall_rounds=10``)
     - ``ERROR queue_stall: syn_ready was low for at most 9488 cycles, fewer than 20 rounds``
   * - LIMIT at 65,535 (``+limit=65535``), which no saturated count exceeds
     - ``ERROR corrections: record 64 (stamp 64) is not flagged LATE``, and the same for 65 to 67

Not checked
-----------

* LATE on records 68 to 399. Their counts start after the release and depend on step times that the specification
  does not give.
* The run is on the RTL only, and not in CI.
