Core of the longspur-ufd top level
==================================

The core is the decoding logic of ufd_top outside the tiles. The ingress (ufd_ingress) writes each syndrome beat into
the round buffer, which is also the input queue. The round controller (ufd_round_ctrl) takes one queued round at a
time, forms its detection events and runs the step of LOAD, ITER and FINAL commands on the tiles. The spine
(ufd_spine) carries the commands, the events and the tile status, and holds the halo links between the tiles with a
boundary responder at every link end that faces no participating tile. The merge arbiter (ufd_merge) orders the tiles'
unions into the root table, answers the parity of every slot and, after the final pass, builds the forest of joining
edges and sends the marks. The egress (ufd_egress) gathers the tiles' correction beats into a record in the correction
log and streams the log out. Everything runs on clk and is reset synchronously by the synchronized core reset.

What is seen at the ports and registers is specified in `the interface <interface.rst>`_, and the halo and merge
protocol in `the protocol <protocol.rst>`_. This document describes how the core is built and what it costs in cycles.

Participating tiles
-------------------

A tile takes part in a step when it holds at least one active vertex at the distance and, for tiles 4 to 7, when
POWER.ROW_ACTIVE is 1. Tile k = 2tx + ty takes part when 8 ty <= d and 4 tx + 1 < d, which gives tile 0 alone at d = 3
and 5, tiles 0 and 2 at d = 7, tiles 0 to 3 at d = 9, tiles 0 to 5 at d = 11 and 13, and all eight at d = 15. The
controller latches this set, with the distance, whenever it is idle outside a flush, so both stay fixed through a step
and through every step of a flush. Every change of the set comes with a change of DIST or ROW_ACTIVE, which performs
CLEAR. A tile that does not take part gets no command, is not waited for, sends no union and no correction beat, and its
record bits are 0.

Round sequence
--------------

A step runs as follows. Cycle counts are from a run of 4,000 dense rounds at distance 15 with one beat every 900
cycles.

#. The beat is accepted and written to the round buffer one cycle later, at its stamp. The controller requests the
   head of the queue, the ingress reads that row in the next cycle without a write, and the controller issues LOAD in
   the cycle after. The row arrives in that cycle, and the events (row XOR the previous syndrome, or the row itself
   after the first-round flag, masked to the active patch) go straight into the spine's command stage. This takes 3
   cycles from acceptance to LOAD when the queue was empty.
#. LOAD reaches the tiles through the spine's command stage. The barrier closes 6 cycles after LOAD is issued.
#. ITER repeats while a participating tile reports sts_odd or the arbiter reports an odd cluster, at most 31 times.
   The mean ITER takes 67 cycles, of which 18 are unions at the arbiter.
#. FINAL takes a mean of 93 cycles to the last tile's status, with 24 unions, the forest phases and the tiles' strip
   after MARK_END.
#. The commit waits until every participating tile's correction beat is held, writes the record's four rows in four
   cycles when the commit slice was filled, and the egress sends its last beat 6 cycles after the header row is
   written, with an empty log and cor_ready held at 1.

The controller treats a tile as done only after it has seen the tile's sts_done low since the command was issued and
then high again. A tile drops sts_done one cycle after it takes a command, so this covers the fixed latency of the
command stage, the tile's input register and the status stage without a counter. The barrier also waits for the
arbiter to be idle.

The step's cycle count starts at the clock edge that accepts its beat and stops at the edge that writes the header row
to the correction log, or at the end of a step without a record. A flush step counts from its start. The count is
compared with LIMIT when it stops. The bench's figure round_cycles, from acceptance to the last correction beat
accepted, is therefore the step's count plus 6 cycles when the log is empty and cor_ready is 1.

The ingress times the four oldest queued rounds with a saturating age each. A round accepted behind four queued rounds
gets its age when it becomes the fourth, so its count leaves out the wait before that.

Flush and clear
~~~~~~~~~~~~~~~

A flush request waits until the controller is idle, no clear is pending and the queue is empty, whatever ENABLE is. Its
WINDOW-1 steps then run back to back, each a LOAD of an empty slice with ctl_flush set, and no queued round is taken
before the last one commits. The controller reports itself busy from the first flush step to the last commit, including
the cycle between two steps. A clear request, from CTRL.CLEAR or from an accepted change of DIST or ROW_ACTIVE, is held
until the controller is idle and runs before any other step, but after the last step of a flush that has started. It
issues CLEAR to the participating tiles, empties the controller's filled flags and sets the first-round flag.

Queue and record path
---------------------

The round buffer's single port serves, in order of priority, the BIST (through its collar), the ingress write of an
accepted beat, the controller's read of the head row and the register window's read. Each accepted beat is held one
cycle and written at its stamp. The ingress keeps the write stamp, the head stamp and a 9-bit count. syn_ready is a
flip-flop that is 1 when the count after the current cycle stays below 256, the core is out of reset and the BIST does
not own the round buffer. While the BIST owns it, the queue is emptied and the head moves to the next stamp. A register
window read waits while the controller requests a round, so it is served between steps.

The egress holds one correction beat per tile, taken on the tile's valid with a ready that is the inverse of the held
flag. At the commit it writes, when the commit slice was filled, the rows for tiles 0 to 3, tiles 4 to 7 and the
carries straight from the held beats, and the header last, so that the LATE bit reflects the count at the header
write. The east-boundary bits of the header are the OR of the tiles' cor_east for each row. The beats of tiles that
do not take part are taken as zero. The tiles' cor_stamp is not used, because the controller keeps the stamps of the
window slices itself.

The correction log holds 64 records of four rows. A record is freed when its last row is read. Reads take the log's
port in cycles without a record write, and feed a three-entry output queue whose head drives cor_data and cor_last.
Three entries cover the one-cycle read latency without a path from cor_ready to the SRAM, so the port sends one beat
per cycle. The controller starts a step only while the log has room for a record, so a full log holds the next step at
its barrier, and the commit itself never waits.

Spine
-----

The spine has one register stage for the commands and events toward the tiles and one for the tile status toward the
controller. The command stage copies ctl_valid to each participating tile and cuts the 128 event bits into each tile's
16, bit 4 lr + lc of tile k from bit 16 (4 ty + lr) + 4 tx + lc.

Each of the ten halo links has a pipeline stage in each direction (ufd_spine_link), a queue of two entries
(ufd_link_fifo) whose ready toward the sending tile is the inverse of its second entry's valid flop, so the ready is
registered as the protocol requires and a link carries one beat a cycle. A beat reaches the other tile one cycle after
it is taken when the queue was empty. When a link end's tile does not take part, that end turns each beat at the head
of the queue toward it around into the queue of the other direction, once that queue has room, with the beat's stamp,
zero data and valid to the absent tile held at 0. The twelve ends at the mesh edge have a boundary responder
(ufd_boundary_responder), one such queue that keeps only the stamps and sends each beat back, so every tile runs the
same exchange on all four sides.

.. list-table:: Halo links, tile k = 2 tx + ty
   :header-rows: 1

   * - link
     - end A
     - end B
   * - east-west, k = 0 to 5
     - tile k, E side
     - tile k + 2, W side
   * - north-south, tx = 0 to 3
     - tile 2 tx, S side
     - tile 2 tx + 1, N side
   * - mesh edge
     - N of tiles 0, 2, 4, 6, S of tiles 1, 3, 5, 7, W of tiles 0 and 1, E of tiles 6 and 7
     - responder

The merge and correction ports of the tiles have no spine stage. They run one leg to the arbiter's input buffers and
answer registers at the centre and to the egress's held beats at the east end.

Merge arbiter
-------------

The arbiter (ufd_merge) keeps a two-entry input buffer per tile with a registered ready. Only the first entry holds a
whole REG beat, because REG is the first beat of a pass. The controller's pass start is registered once more in the
arbiter before it clears the table, the forest and the per-tile flags, because that clear reaches about a thousand
flip-flops. A tile's first REG comes at least six cycles after the command, so the extra cycle costs nothing. The root table pipeline (ufd_merge_table) has the three stages
of the protocol.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - select
     - pops END heads at once, writes the lowest tile's REG head into its 16 entries, or takes a union head: in an
       ITER pass the lowest tile's whose other tile has registered, in the final pass the one with the smallest
       (slice, tile) when every participating tile has registered and shows a union or has ended
   * - read
     - reads root, parity and boundary flag of both ends through 128-to-1 multiplexers, applies the bypass from an
       accepted union in the update stage, and registers both roots, the merged root, parity and flag, and accept
   * - update
     - every registered entry whose root equals either root takes the merged state, and in the final pass the
       accepted union goes to the forest

A beat that breaks the pass rules (any beat outside a pass or from a tile that does not take part, a second REG, a
union or END before REG or after END, an undefined type) is dropped and flagged, and so is a union whose ends are not
registered. The controller keeps the flag as STATUS.PROTOCOL_ERROR. When every participating tile has ended and the
read and update stages are empty, the next cycle sends PARITY (parity AND NOT boundary flag of every slot) to every
participating tile and latches the arbiter's odd flag, the OR of those bits.

The table, the forest, the input buffers' type and data and the answer registers are clocked through the arbiter's
clock gate (u_merge_gate), which is open from the controller's pass start until one cycle after the pass ends, with
PARITY in ITER and with MARK_END in FINAL, after the forest. The pass control, the input buffers' valid flags, the
ready registers, the odd flag and the error flag stay on clk, so that a beat outside a pass is still dropped and
flagged.

Forest of joining edges
~~~~~~~~~~~~~~~~~~~~~~~

In the final pass the accepted unions pass through a four-entry queue into the forest builder (ufd_merge_forest),
which keeps a parent pointer, the edge's (slice, side, position) and a has-parent flag per slot. An edge (a, b) hangs b
below a when b has no parent, else a below b, and otherwise first reroots b's tree at b by turning each edge on the path
from b to its old root around, one edge per cycle. The select stage takes a union only while the queue has room for
every union in flight. In the dense run the reroots cost at most 11 cycles a step.

After the pass has drained, the forest runs four phases.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - work
   * - open trees
     - 1
     - the root entry of every odd cluster without the boundary flag toggles its own parity
   * - boundary trees
     - 1 per odd boundary cluster, plus 2
     - the cluster's root is broadcast to the table's compare array, and the smallest member with its own boundary
       flag toggles its own parity
   * - walks
     - 1 per edge walked, plus 1 per walk
     - each slot still odd and with a parent walks toward its tree's root, flipping the mark of every edge on the way
   * - marks
     - 1 per marked edge, plus 2
     - each marked edge sends MARK to its owner (the tile with the larger index, side W or N) and to the other end
       (side E or S) in the same cycle, then MARK_END goes to every participating tile

A walk that reaches a slot still waiting for its own walk stops there and clears that slot, since the two walks would
flip the same edges above it, and no walk starts in that cycle. The marks are therefore the same as with every walk
taken to the root, and a walk's cost is the depth of its slot below the nearest waiting slot or root. In the dense run
the four phases took 30 cycles on average and 61 at most, of which the walks took 17 on average and 42 at most.

Cycle budget
------------

The fixed part of each phase below comes from the design and was measured on 4,000 rounds of the dense workload
(d = 15, p = 0.05, two segments of 2,000 rounds with seeds 715008 and 715016) at WINDOW 4, with one beat every 900
cycles. Union counts come from the same run, in which the tiles drop repeated slot pairs, and every step ran as many
ITER passes as the model's iteration count (3.2 a step on average, 8 at most).

.. list-table::
   :header-rows: 1

   * - phase
     - cycles, mean
     - cycles, worst seen
     - of which
   * - beat to first ITER
     - 9
     - 9
     - write, head read, LOAD with the events, command stage, tile reset, status stage and barrier
   * - ITER, fixed part
     - 49 each
     - 69 each
     - the command stage and the slowest tile's grow, settle and slots until every REG is in (34 on average, 53 at
       most), the exchange with the slowest tile, at least 6 cycles from the last union leaving its tile to PARITY at
       the tiles, and 5 cycles from there to the next command
   * - unions of the step, all passes
     - 83
     - 192
     - one a cycle, of which 24 on average in the final pass, which repeats the last iteration's unions
   * - FINAL, fixed part
     - 69
     - 107
     - every REG in by cycle 15, forest phases (30 on average, 61 at most), the tiles' strip and capture after
       MARK_END, to the last tile's status
   * - commit and emission
     - 13
     - 13
     - status stage, commit request and check, four rows written, then 6 cycles to the last beat
   * - round_cycles
     - 331
     - 673
     -

Over these 4,000 rounds no step was late and every record matched the model. The plan's Round cycle budget gives the
worst rounds of the dense workload's tail, measured on the RTL. A union of an ITER pass flows as soon as the tiles at
both its ends have registered, so the unions of the tiles that have finished overlap the settle and the exchange of
the slowest tile, and the arbiter then takes one a cycle. Most of an iteration's fixed part is the slowest tile's
settle and slots and its exchange, at one halo beat a cycle. The final pass keeps the (slice, tile) order that its
forest needs, so its unions wait for a head from every tile, and the forest phases follow.
