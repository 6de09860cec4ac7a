Dense rounds over 900 cycles, release 1.7
=========================================

Three sequences of dense rounds at d = 15, each from a CLEAR and one beat every 900 cycles, ended with a step that ran
past 900 cycles on release 1.6's RTL: 940, 918 and 926 cycles from the beat to the last correction beat (the first
934 at the header, LATE set). Each step's window needed eight iterations, and every record was correct. They are now
segments 1 to 3 of tests/cases/dense_late, run by ``make check-dense-late``, whose twin runs release 1.6's RTL and
must see a round over 900.

Cause
-----

A probe of the round controller, each tile's phase register and merge beats, and the forest gave, for the
940-cycle step: LOAD 3 cycles after the beat, the first ITER 6 after LOAD, ITER passes 66, 97, 97, 99, 99, 101, 99
and 107 cycles apart, and the header 161 cycles after FINAL. In the second pass (97 cycles):

::

   command 0, slowest tile (tile 3): grow 3, pieces 20, flood 38, exchange 52, REG 54
   tiles 1, 2 and 5 (its neighbours): all beats taken at 62, first union 66
   18 unions at one a cycle 66 to 85, PARITY at the tiles 89, apply 91 to 95, next command 97

Three parts of every pass were slower than they had to be. The exchange sent one beat every two cycles, because the
tile's outbound register and the spine stage each took a beat only while empty, so the slowest tile's four slices took
11 cycles to reach its neighbours, whose unions wait for every inbound beat. The PARITY answer took four cycles to
apply, four slots a cycle. In the final pass the forest's walks took 53 of its 72 cycles: every odd slot walked to its
tree's root, and several walks climbed the same chain of slots to the same root.

The plan's bound of release 1.6 added to a fitted cost the largest excess over the fit that 4,000 rounds showed. The
fit did not hold in the tail, so its conclusion that no round of 200,000 would exceed 900 did not either.

Fix
---

- The tile applies the answer in one cycle: every vertex reads its slot's bit of the answer register
  (rtl/ufd_tile_ctrl.sv, rtl/ufd_vertex.sv, rtl/ufd_peel.sv).
- The tile's outbound halo register loads the next slice in the cycle its beat is taken (rtl/ufd_halo_bank.sv), and
  each spine link direction and each mesh-edge responder is a queue of two entries whose ready is the inverse of its
  second entry's valid flop (rtl/ufd_link_fifo.sv, rtl/ufd_spine_link.sv, rtl/ufd_boundary_responder.sv). A link
  carries a beat every cycle, and no ready crosses the spine as a combinational path.
- A walk that reaches a slot still waiting for its own walk stops there and clears it, since both walks flip the same
  edges above it (rtl/ufd_merge_forest.sv).

The step of 940 cycles, measured after each change was added:

.. list-table::
   :header-rows: 1

   * - RTL
     - beat to last correction beat
   * - release 1.6
     - 940
   * - walks stop at a waiting slot
     - 930
   * - and the answer applied in one cycle
     - 906
   * - and a halo beat every cycle (release 1.7)
     - 884

Its ITER passes now take 60, 91, 91, 93, 93, 95, 93 and 101 cycles and the header comes 152 cycles after FINAL. A
second walker that climbed from the highest waiting slot beside the first took the step to 864 cycles, but it added
2,508 cells to the merge arbiter at the spine's centre. Its top layout demanded up to 136% of the tracks there after
global routing, and detailed routing stayed at about 200 violations for five iterations, so the run was stopped and
the second walker taken out. The layout without it routed clean.

The change adds registers to the spine: 9,505 cells and 1,362.0 um2 synthesized against 5,181 cells and 733.6 um2 in
release 1.6, almost all in the queues' second entries. Storing only the bits that each receiving bank reads would
take about half of that back, and is not done in this release.

How the bound is measured
-------------------------

``make rounds-tail`` (scripts/dense_tail.py) decodes 50,000 sequences of 40 dense rounds at d = 15 with the model,
each from a clear window (seed 1,500,000 + i), and keeps the 398 whose hardest window needs seven or more iterations
(12 with seven, 386 with eight; no sequence needed more). It took 71 minutes on 8 workers. The bench runs them on the
RTL in four folders, one beat every 900 cycles, and checks every record against the model.

::

   sequences run 398, rounds checked 14726
   worst round 873 cycles, seed 1525844 (tail2 segment 51)
   rounds over 900 cycles: 0, in 0 sequences
   longest round of each sequence, by 25-cycle bins:
      800 or less  381
      801 to  825  12
      826 to  850  3
      851 to  875  2
   rounds tail PASS

On release 1.6's RTL the same 398 sequences gave two rounds over 900 (911 and 921 cycles, seeds 1,508,599 and
1,525,844). ``make rounds-distances`` runs two sequences of 1,000 rounds at each of d = 13, 11, 9, 7, 5 and 3; the
worst rounds took 627, 535, 481, 399, 278 and 152 cycles. Two sequences of 2,000 rounds at d = 15 (seeds 715008 and
715016) gave a mean of 348 cycles and a worst of 737, against 372 and 789 on release 1.6, with every record equal to
the model's; the core document's Cycle budget breaks them down.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - tests/cases/dense_late, segments 0 to 3
     - 841, 940, 918, 926
     - 787, 884, 862, 872
   * - the 398 sequences of the tail, worst round
     - 921 (two over 900)
     - 873
   * - 4,000 rounds at d = 15, mean and worst
     - 372, 789
     - 348, 737
   * - ITER fixed part, mean and worst
     - 60, 90
     - 54, 83
   * - forest phases, mean and worst
     - 33, 71
     - 30, 61

Not checked: rounds beyond the 2,000,000 of the tail's model run. The worst round seen leaves 16 cycles, and a window
of nine iterations, which did not occur, would not fit in them.
