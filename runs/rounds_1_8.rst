Dense round over 900 cycles, release 1.8
=========================================

A sequence of 37 dense rounds at d = 15, from a CLEAR and one beat every 900 cycles after the previous one was taken,
ended with a step that ran past 900 cycles on release 1.7's RTL: LOAD 3 cycles after the beat, the first ITER 6 cycles
after LOAD, seven more ITER passes 57, 102, 102, 102, 102, 102 and 101 cycles apart, FINAL 102 cycles after the last
ITER and the header 135 cycles after FINAL, with a count of 914 (LATE set) and the last correction beat 920 cycles
after the beat. The window needed eight iterations, as in the model, and the record was correct at clk periods of
1.0 and 1.1111 ns. The sequence is now segment 4 of tests/cases/dense_late, run by ``make check-dense-late``, whose
twin runs release 1.7's RTL and must see that step over 900 cycles.

Cause
-----

A probe of the round controller, each tile's phase register and the merge beats gave, for every ITER pass from the
second on, the same picture (cycles from the command):

::

   tile 4: settle 3 to 23, strip and slots 23 to 44, flood 44 to 61, exchange from 61, REG 63
   tiles 2, 5 and 6 (its neighbours): every inbound beat at 68
   20 unions of tiles 2, 4, 5 and 6 at one a cycle, 72 to 93, PARITY at tile 4 at 96, apply 99, next command 102

Tile 4 held a piece whose settle took S = 17 steps, and its pass ran three phases of about S cycles one after the
other: the settle, the strip that gives each piece its parity, and the flood that spreads each slot and the odd code
over its piece. Only the odd code depends on the strip. The slots are assigned WINDOW + 3 cycles after the settle,
and the halo beats and the unions read nothing else, but the flood waited for the strip, and the exchange for the
flood. The registration scan, one slot a cycle from the strip's end, took 17 cycles for this tile's 16 slots and would
have held REG back as long even without the flood. Every tile with a long settle pays this in every pass, and the
unions of its neighbours wait for its beats.

Fix
---

- The flood of the slots starts as soon as the slots are assigned, and the exchange as soon as it has run S + 1
  cycles, whether the strip has ended or not (rtl/ufd_tile_ctrl.sv).
- The strip runs beside the slots and the flood. At its end the odd code is preset as before and spreads over its
  piece during the exchange. The answer is applied only after it has had S + 1 cycles too, and the vertex array's
  clock gate stays open in EXCHANGE until then (rtl/ufd_tile_ctrl.sv).
- needs_slot holds in EXCHANGE, so that halves received in this pass's exchange cannot reach the strip of the same
  pass, which reads it at the label vertex (rtl/ufd_vertex.sv).
- The registration scan reads four slots a cycle, and its done flag falls at the slots' start, so that a REG waits for
  the scan of its own pass (rtl/ufd_peel.sv, rtl/ufd_vertex.sv).

The records are unchanged: the labels, slots, registration and answers of every pass are those of release 1.7, which
every case of both benches and the tail run check against the model.

The step now takes 821 cycles to the last correction beat: LOAD 3 cycles after the beat, ITER passes 53, 88, 88, 88,
88, 88 and 87 cycles apart, and FINAL 91 cycles after the last ITER. In each pass tile 4 enters EXCHANGE at cycle 47
and sends REG at 49, its neighbours have every beat at 54, and the 20 unions run from 58 to 79.

.. list-table::
   :header-rows: 1

   * - segment of tests/cases/dense_late
     - release 1.7
     - release 1.8
   * - 0 (34 rounds)
     - 787
     - 735
   * - 1 (30 rounds)
     - 884
     - 805
   * - 2 (18 rounds)
     - 862
     - 765
   * - 3 (27 rounds)
     - 872
     - 780
   * - 4 (37 rounds)
     - 920
     - 821

The tile grows from 28,698 to 29,303 synthesized cells, most of it in the four-lane scan of the 64 vertices.

How the bound is measured
-------------------------

``make rounds-tail`` (scripts/dense_tail.py) now decodes 300,000 sequences of 40 dense rounds at d = 15 with the
model, each from a clear window (seed 1,500,000 + i), six times as many as in release 1.7, and keeps the 2,536 whose
hardest window needs seven or more iterations (88 with seven, 2,447 with eight, one with nine). The model, six times
faster than release 1.7's with the same results, took 4,824 s on 8 workers, and the whole target 104 minutes on the
working tree of commit 0853dd2, on a machine shared with the top's layout. The bench ran them on the RTL in twelve
folders, one beat every 900 cycles, and checked every record against the model.

::

   sequences run 2536, rounds checked 93832
   worst round 874 cycles, seed 1573500 (tail9 segment 50)
   rounds over 900 cycles: 0, in 0 sequences
   longest round of each sequence, by 25-cycle bins:
      800 or less  2526
      801 to  825  7
      826 to  850  1
      851 to  875  2
   rounds tail PASS

The worst round belongs to the one window of nine iterations. The next longest sequences took 857, 834 and 822
cycles. The sequence of tests/cases/dense_late's fifth segment is not among the 300,000, since its first beat equals
the first beat of no sequence with a seed from 0 to 2,999,999; it runs in make check-dense-late (821 cycles). ``make
rounds-distances`` gave worst rounds of 572, 483, 438, 381, 254 and 144 cycles at d = 13, 11, 9, 7, 5 and 3
(11,964 rounds, 3.5 minutes).

Not run: the tail on release 1.7's RTL, so how many of the 2,536 sequences would have exceeded 900 cycles there is not
known beyond the five sequences of tests/cases/dense_late.
