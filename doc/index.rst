longspur-ufd documentation
==========================

longspur-ufd is a distributed union-find decoder for one stabilizer basis of a distance-15 surface-code patch, built in
ASAP7 at 0.9 GHz. Eight tiles hold the decoding graph of a sliding window of rounds, and a top level joins them through
a pipelined halo spine and a merge arbiter, with syndrome ingress, correction egress, an AHB-Lite register port and
memory BIST behind a test access port.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `Plan <plan.rst>`_
     - the specification: decoding graph and rules, units, memories, clocks and modes, floorplan and its derivations,
       budgets, power grid, test and sign-off levels
   * - `Interface <interface.rst>`_
     - every port of ufd_top and ufd_tile, the register map, the TAP, record, halo and merge formats, resets
   * - `Integration notes <integration.rst>`_
     - views, pins, supplies and bumps, power sequencing, clamps, clocks, constraints per mode, scan chains
   * - `Hand-off <handoff.rst>`_
     - the files that make handoff collects, the bump map and IR drop per rail, scan chain lengths, the BIST procedure
       and what the sign-off did not check
   * - `Design review <design_review.rst>`_
     - faults found by review, their fixes and the tests that cover them
   * - `Physical design <physical.rst>`_
     - the flow of both levels, constraints by mode, synthesis and scan, floorplans, grids and measured results
   * - `Tile <tile.rst>`_
     - the tile's units and their cycle counts
   * - `Core <core.rst>`_
     - the spine, the merge arbiter and the round controller
   * - `Periphery <periphery.rst>`_
     - ingress, egress, register file, TAP, BIST and power control
   * - `Protocol <protocol.rst>`_
     - the model-checked halo and merge protocol
   * - `Model <model.rst>`_
     - the reference model and its workload statistics
   * - `Verification <verification.rst>`_
     - the testbench, its runs and what they check
   * - `Project checks <checks.rst>`_
     - the checks beyond the sign-off command (power intent, SLVT share, clock trees, flat timing, reset state, d = 9
       with the switched row off, memory test, scan shift, IR split), their bad inputs and results
