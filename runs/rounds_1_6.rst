Dense rounds over 900 cycles
============================

A sequence of 34 dense rounds at d = 15, one beat every 900 cycles, ended with a step of 909 cycles at the header
(LATE set against LIMIT 900) and 915 cycles from its beat to the last correction beat, on release 1.5's RTL. The
step's window needed eight iterations. Every record was correct. The sequence is now the case tests/cases/dense_late,
run by tests/rounds/ufd_dense_late_tb.sv (``make check-dense-late``, and its twin on release 1.5's RTL).

Cause
-----

A probe of the round controller, the arbiter, the forest, the egress and each tile's phase on that step gave LOAD,
eight ITER passes (67 cycles, then 102 six times, then 106) and a FINAL pass of 116 cycles. A 102-cycle pass with 28
unions spent 4 cycles in the command path, 44 until the slowest tile (tile 7) had settled, assigned its slots and
registered, 12 waiting at the arbiter, 2 in stalls, 4 from the last union to PARITY and 8 from PARITY to the next
command.

The 12 cycles came from the arbiter's union rule, which took a union only when every participating tile had
registered and showed a union or END, and then the smallest (slice, tile). Tiles 1 and 2 had unions ready 20 cycles
before tile 7 sent its first. The ITER pass answers only the classes' parities, which do not depend on the order of
the unions. Only the forest of the final pass does.

::

   pass 1, release 1.5   command 0, last REG 48, first union 60, last union 90, PARITY 94, next command 102
   pass 1, release 1.6   command 0, last REG 48, first union 48, last union 80, PARITY 84, next command 92

Three changes to the final pass were tried on the same step and saved nothing: every tile's REG written in one
cycle, PARITY sent from the table's next state, and a per-tile floor that lets the ordered rule run ahead of a tile
whose next union cannot come earlier. Its unions are bound by the tiles' own streams, and PARITY by the END after the
last union.

Fix
---

In an ITER pass the arbiter takes the union head of the lowest tile whose other tile has registered or does not take
part (rtl/ufd_merge.sv). The final pass keeps the wait for a head or END from every tile and the (slice, tile) order.
The change adds no register. The protocol document and the core document state the rule, and the plan's Round cycle
budget gives the new bound.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.5
     - release 1.6
   * - the 34 rounds: last step's count at the header, beat to last correction beat
     - 909, 915
     - 835, 841
   * - the same step: ITER passes 2 to 7, FINAL
     - 102 each, 116
     - 92 each, 116
   * - 2,000 dense rounds, seed 715016: round_cycles mean, worst
     - 397, 924 (one over 900)
     - 372, 789
   * - 2,000 dense rounds, seed 715008: mean, worst
     - not run
     - 370, 739
   * - ITER fixed part (pass length less its unions), mean and worst
     - 67.6, 104
     - 60.1, 90
   * - round 1303 of seed 715088 (8 iterations, 298 unions)
     - not run
     - 864
   * - testbench dense_workload: worst round_cycles, MAX_CYCLES
     - 508, 502
     - 468, 462

Every record of every run matched the model bit for bit.

How the bound was measured
--------------------------

The simulator ran the top's RTL on two segments of 2,000 dense rounds at d = 15 (model/workload.py,
random_workload(15, 0.05, 2000, seed)) and one each at d = 13 and 11. Over the 4,000 rounds at d = 15, round_cycles
fits 85.5 + 53.6 n + 1.35 U, with n the ITER passes and U the unions sent over all passes, a standard deviation of 16
and a largest excess of 92 cycles over the fit. scripts/round_tail.py decodes 199,700 rounds at d = 15 and 19,970 at
each smaller distance with the model, counts the unions the tiles send after dropping repeated slot pairs (equal to
the RTL's count on every pass of the 4,000 rounds), and applies the fit. At most eight iterations occurred at d = 15
(52 rounds). Five rounds came within 92 cycles of 900 by the fit; their segments were run on the RTL and took 794,
795, 828, 845 and 864 cycles. The plan's table gives the figures at every distance.

Not checked: the fit at d = 13 and 11 was made on an earlier form of the change, which still waited for every REG
(largest excess 79 and 73 cycles). A round of ten iterations with more than about 205 unions would exceed 900; none
appeared in the model's 200,000 rounds.
