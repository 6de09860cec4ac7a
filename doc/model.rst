Reference model
===============

The reference model is an untimed Python decoder that produces the same correction records as the RTL, bit for bit,
except for the LATE flag and the iteration count of the header. It carries out the decoding rules of the plan step by
step as the hardware does: pieces per tile, slots, half counts exchanged one iteration late, unions in the global
order, the root table with its minimum root, the final pass, the forest of joining edges with its root rule, leaf
stripping, marks to both ends and the local peel of each piece. It needs Python 3 and its standard library only, and
reads WINDOW from ``rtl/ufd_pkg.sv`` unless it is given on the command line.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/ufd_model.py``
     - the decoder (class ``Decoder`` with ``push``, ``flush`` and ``clear``, and ``run`` for a whole segment), and
       a command that decodes a file of syndrome beats
   * - ``model/workload.py``
     - the error model, the random workloads with fixed seeds and the directed cases
   * - ``model/make_cases.py``
     - writes ``tests/cases/`` and, with ``--check``, compares it with the files on disk
   * - ``model/test_model.py``
     - unit tests and the independent checker
   * - ``model/statistics.py``
     - the figures of this section

A segment is decoded from the command line as follows. The output is the record stream in the format of
``cor.hex``, with LATE written as zero, and ``--masked`` also writes the iteration count as zero::

   python3 model/ufd_model.py tests/cases/dense/seg0/syn.hex --config tests/cases/dense/seg0/config.hex --masked

Choices of the model
--------------------

The half counts received in the exchange start at zero in every window, because LOAD resets the growth. The slot rule
of the first iteration of a window therefore sees only the tile's own halves.

The iteration count is the number of grow steps. A window whose carry-adjusted events leave no odd cluster has a count
of zero and runs only the final pass. A controller that always issues one ITER reaches the same records, because an
ITER without an odd cluster grows nothing and assigns no slot.

Round stamps start at 0 after reset and count the accepted beats modulo 256. The first beat after reset or after a
distance change forms its events against zero. With the switched row inactive the distance is at most 9, so no active
vertex lies in tiles 4 to 7 and their record bits are zero.

Independent checks
------------------

``python3 -m unittest model/test_model.py`` runs the tests below in about 30 seconds. The checker of the records reads
only syndromes and records, never the model's state.

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - shown to fail by
   * - cancellation
     - For every record, the parity of the emitted corrections at each active vertex of the commit round (W and N
       edges, west and east boundary bits, outgoing carry) equals its event XOR the incoming carry. No bit is set
       outside the active graph, and the stamp counts the rounds.
     - a flipped edge bit, a flipped carry bit, a flipped syndrome bit
   * - flush
     - The last record of a segment that ends with a flush has no carry.
     - a carry bit set in that record
   * - even clusters
     - In every window without OVERFLOW or LIMIT, every cluster over the final full edges is even or touches the
       boundary.
     - a flipped event of a vertex away from the boundary
   * - global rule
     - The final growth of every edge and the iteration count equal those of the plain cluster-growth rule without
       pieces or slots.
     - a changed growth value
   * - closed residual
     - On directed cases, the injected data errors plus every spatial correction form a closed chain that crosses
       the west boundary an even number of times.
     - a removed boundary correction, and an added chain from west to east

The checks run on every case at WINDOW 3, 4 and 5, on a 120-round dense run, and on every committed vector. Records
with OVERFLOW or LIMIT are exempt from the cancellation check and are counted apart.

Statistics
----------

The figures below come from 2,000 rounds of the dense workload (d = 15, p = 0.05, seed 2026, the last round free of
measurement errors, then a flush) at each window depth, made by this command in about three minutes::

   python3 model/statistics.py --rounds 2000 --runs 40 --run-rounds 50

Rates and counts per round are taken over the windows whose slices are all filled (1,998, 1,997 and 1,996 windows).
An iteration's unions are the unions sent, one per full owned cross-tile edge whose ends have slots. Slot pairs are the
same with repeated pairs of one tile dropped. Unions per round add the final pass, which repeats the last iteration's
unions.

.. list-table::
   :header-rows: 1

   * - figure
     - WINDOW 3
     - WINDOW 4
     - WINDOW 5
   * - iterations per round, mean
     - 3.19
     - 3.26
     - 3.38
   * - iterations per round, 99th percentile
     - 6
     - 6
     - 6
   * - iterations per round, max
     - 6
     - 6
     - 6
   * - unions per iteration, mean
     - 20.7
     - 27.5
     - 34.8
   * - unions per iteration, max
     - 70
     - 92
     - 112
   * - slot pairs per iteration, max
     - 39
     - 41
     - 48
   * - unions per round, mean
     - 95.9
     - 129.5
     - 168.5
   * - unions per round, max
     - 265
     - 341
     - 438
   * - pieces needing a slot in one tile, 99th percentile
     - 14
     - 18
     - 21
   * - pieces needing a slot in one tile, max
     - 19
     - 22
     - 24
   * - OVERFLOW rate
     - 0.15%
     - 2.70%
     - 18.6%
   * - LIMIT rate
     - 0
     - 0
     - 0

The consistency checks found no fault in these runs. All 2,000 records of each run cancel their events, the flush
leaves no carry, no cluster is odd at the end of a window without OVERFLOW, and every such window grows exactly as the
plain cluster rule does. No record with OVERFLOW failed to cancel either, because the pieces that lose their slot have
the largest labels and so lie in the newest slices.

OVERFLOW still changes the corrections. In a separate 600-round dense run decoded once with 16 slots and once with
enough slots for every piece, 4 records differ at WINDOW 4 (16 flagged) and 89 differ at WINDOW 5 (106 flagged).

Decoding quality
----------------

These figures are given for information. A record equals the injected errors when its edge bits are exactly the data
errors of its round, and its carries exactly the measurement errors of that round. A logical failure is a short run
(50 rounds, the last free of measurement errors, then a flush) whose residual chain crosses from the west to the east
boundary an odd number of times. Forty runs were made at each depth.

.. list-table::
   :header-rows: 1

   * - figure
     - WINDOW 3
     - WINDOW 4
     - WINDOW 5
   * - dense, records whose edges equal the data errors
     - 0.05%
     - 0.15%
     - 0.20%
   * - dense, records whose carries equal the measurement errors
     - 0.40%
     - 0.30%
     - 0.80%
   * - dense, runs with a logical failure
     - 26 of 40
     - 17 of 40
     - 19 of 40
   * - sparse (p = 0.005), records whose edges equal the data errors
     - 91.4%
     - 94.2%
     - 94.2%
   * - sparse, records whose carries equal the measurement errors
     - 87.8%
     - 97.3%
     - 97.4%
   * - sparse, runs with a logical failure
     - 0 of 40
     - 0 of 40
     - 0 of 40

The dense workload is far above the threshold of a union-find decoder with measurement errors, so its logical failures
say nothing about the design. It serves as a load for cycle counts and power only.

Two properties of the decoding rules show in the directed cases. A defect that is farther from the west and east
boundaries than from the future boundary of the newest slice is committed as a carry, and keeps moving to the next
round until another defect or a flush pairs it (``west_chain`` and ``lone_event`` at WINDOW 4). Because unions are
taken oldest slice first, the forest tends to join pieces through the commit slice, so a defect in a newer slice can
produce corrections and carries in the commit round (second segment of ``newest_measurement``).
