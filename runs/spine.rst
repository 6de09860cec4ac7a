Spine height
============

The first top placement used a 35.64 um spine, sized for the 864 wires at the spine's centre. Global routing
overflowed on 2,487 gcell edges, 11.5% of the die was over capacity, and the worst spot at (326, 97) um reached 189%.
The peak crossing is between slots 2 and 3, where 1,380 wires pass. The spine was sized again from that peak to
56.97 um. The next run had no overflow, and its tightest gcells reached 117% on 5.3% of the die.

.. list-table::
   :header-rows: 1

   * - spine (um)
     - overflowed edges
     - worst gcell
   * - 35.64
     - 2,487
     - 189%
   * - 56.97
     - 0
     - 117%
