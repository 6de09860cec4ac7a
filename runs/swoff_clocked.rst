Switched row off, every always-on flip-flop clocked
===================================================

In the d = 9 run with the switched row's outputs unknown (``make check-swoff``), many always-on flip-flops sit behind
clock gates that the run never opens, so an unknown that reached their inputs would not be seen. On the final
netlists with spare cells, built from the working tree after commit 5d8b533, that run leaves 2,099 of its 21,438
watched flip-flops unclocked from the moment the outputs turn unknown, and 2,349 unclocked after the resets have
ended. The design's gates are open during a core reset (the plan, section Clock gating), and so are the gates that
synthesis inferred for registers with a reset, so an edge in reset loads a reset value and proves little. The new run
therefore counts only the edges that come after all three resets have ended.

``make check-swoff-clocked`` runs tests/xprop/ufd_swoff_clocked_tb.sv on the same netlists and with the same parts as
check-swoff: the switched outputs forced unknown from the core reset on, random start levels in every flip-flop and
SRAM word, the flip-flop watch for unknowns, and the testbench's correction checker, AHB master and TAP driver. After
the d = 9 case of check-swoff it carries on as follows:

* Two segments at d = 9 with the switched row off, written by the reference model (tests/xprop/swoff_clocked_cases.py)
  into build/checks/swoff_clocked/cases, each six rounds and a flush after a CLEAR. Detection events stand on whole
  rows, so that all 16 slots of each of tiles 0 to 3 are assigned and become children in the arbiter's forest. Two
  records of the second segment carry OVERFLOW. cor_ready is high in 40% of the cycles, which fills the third entry
  of the egress queue.
* Every register over AHB, each writable one written with a value that leaves the decoder as it is, with the
  interrupts raised and cleared, and one row of the round buffer read through RBUF_ADDR and compared with the beat
  that was sent.
* A TAP session: IDCODE, BYPASS, the memory test of both SRAMs through MBIST_CTRL and MBIST_STATUS, and START written
  back to 0.
* The case east_boundary (two segments at d = 9) on the SRAMs that the memory test left at zero.

A flip-flop cell of the kit that no edge of its own clock reaches after the resets fails the run, unless the test's
list names it with a reason. The list names design registers with a range of their first index, never cell names.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - check-swoff
     - check-swoff-clocked
   * - records compared with the model
     - 16
     - 40
   * - clk cycles after the reset
     - 4,336
     - 18,603
   * - always-on flip-flops watched
     - 21,438
     - 21,438
   * - not clocked after the outputs turned unknown
     - 2,099
     - 1,542
   * - not clocked after the resets
     - 2,349
     - 1,542, all listed
   * - flip-flops that held an unknown
     - 0
     - 0
   * - wall time, four threads
     - 1 min 29 s
     - 5 min 38 s

Both runs read the same build/ufd_top/final.v and build/ufd_tile/final.v. The wall times were taken while layout DRC
and a sign-off build ran beside them. The run ends with::

   20819961 swoff_clocked: 40 records compared, 18603 clk cycles
   20819961 swoff_clocked: 21438 always-on flip-flops watched, 13416 switched left out
   20819961 swoff_clocked: 1542 not clocked since the switched outputs turned unknown
   20819961 swoff_clocked: 1542 not clocked after the resets, 1542 of them listed and 0 not
   20819961 swoff_clocked: 0 unknown outputs, 0 unknown samples in 0 always-on flip-flops
   SWOFF CLOCKED PASS

The flip-flops that check-swoff leaves unclocked after the resets, and what clocks them in the new run:

.. list-table::
   :header-rows: 1

   * - registers
     - flip-flops
     - clocked by
   * - root table and forest entries of slots 64 to 127 (tiles 4 to 7)
     - 1,472
     - nothing, listed
   * - forest entries of the 33 slots of tiles 0 to 3 that the d9 case never fills
     - 429
     - the two segments that fill every slot of tiles 0 to 3
   * - third entry of the egress queue (fifo_data[2])
     - 128
     - the stalls of cor_ready
   * - round buffer window (rbuf_data, rbuf_read_row)
     - 136
     - the read through RBUF_ADDR
   * - LIMIT (cfg_round_limit)
     - 16
     - its write
   * - BIST engine and both collars
     - 98
     - the memory test through the TAP
   * - mesh-edge responders facing tiles 4 to 7
     - 48
     - nothing, listed
   * - second merge input entry of tile 0
     - 22
     - nothing, listed

Flip-flops left unclocked
-------------------------

.. list-table::
   :header-rows: 1

   * - entry of the list
     - flip-flops
     - reason
   * - u_merge.u_table, index 64 to 127
     - 576
     - Global slots 64 to 127 belong to tiles 4 to 7. An entry is loaded only by a REG beat of its own tile or by a
       union that joins its cluster, and neither exists while the row is inactive.
   * - u_merge.u_forest, index 64 to 127
     - 896
     - The forest entries of the same slots are loaded only by a REG beat of their tile or by a final-pass union that
       names the slot.
   * - u_merge.second_data[0] and second_type[0]
     - 22
     - Tile 0 owns no cross-tile edge, so it sends only REG and END. The arbiter takes the REG of the lowest tile and
       every END in the cycle they reach the head, so no beat of tile 0 ever waits there and the second entry never
       loads, with the row on or off.
   * - u_spine.g_north_edge[2..3], g_south_edge[2..3], g_east_edge[0..1]
     - 48
     - These responders stand at the mesh edges of tiles 4 to 7 and load a stamp only from a halo beat of their tile.

Registers of the same kind that synthesis left without a clock gate of their own are clocked whenever their unit's
clock runs, and are watched like the others: the spine links between two switched tiles and the egress beat registers
of tiles 4 to 7 on the free clock, and the merge input entries of tiles 4 to 7 and the forest tokens of slots 64 to 127
behind the arbiter's gate. If a later synthesis gates them, the run fails and names them.

Bad inputs
----------

``make check-swoff-clocked-fails`` took 4 min 32 s and passes only when both runs fail as stated.

.. list-table::
   :header-rows: 1

   * - input
     - line that fails the run
   * - the top's netlist with every clamp cell turned into an OR2 cell, as in check-swoff-fails
     - ``ERROR unknown: flip-flop ...u_spine/g_north_edge[3].u_responder.toward_stamp[0]$_DFFE_PP_.u_watch holds x``,
       then ``107922 unknown samples in 9189 always-on flip-flops`` when the run stops itself
   * - the same run without the memory test (``+skip_memory_test``)
     - ``ERROR clocked: 98 always-on flip-flops were not clocked after the resets``, with u_mbist, u_rbuf_collar and
       u_clog_collar named

Without the memory test, the count from the moment the outputs turn unknown stays at 1,542, because the BIST gate is
open during the core reset. Only the count after the resets finds the engine and the collars.

Not checked
-----------

* An unknown that reaches one of the 1,542 listed flip-flops cannot be seen. The reasons rest on the RTL.
* The run covers d = 9 alone, one random start state and one phase of the three clocks, without timing.
* The resets are applied once, at the start. A reset in mid-run with the switched outputs unknown is not part of the
  run.
