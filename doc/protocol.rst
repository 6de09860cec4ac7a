Halo and merge protocol
=======================

The halo links and the merge arbiter carry the only traffic between tiles. Two
Murphi models check this protocol before ufd_halo, ufd_spine and ufd_merge are
written. The first, ``murphi/halo_merge.m``, holds the messages. The second,
``murphi/root_table.m``, holds the root table pipeline of the arbiter cycle by
cycle. This document states the protocol as the RTL must build it, then what the
models hold, what they check and what they found.

Protocol
--------

Halo links
~~~~~~~~~~

Every halo link passes each beat through three places in each direction: the
sending tile's outbound bank register, the link queue in the spine and the
receiving tile's inbound bank. The link queue holds two entries and takes a beat
into its tail while the second entry is empty. Its ready toward the sender is
the inverse of the second entry's valid flop, so no ready crosses the spine as a
combinational path. The outbound register loads the next slice in the cycle its
beat is taken. A link therefore carries one beat a cycle, and an exchange of
WINDOW beats takes about WINDOW + 3 cycles. The receiving tile takes beats from
the head of the queue in the order they were sent.

A tile sends the beats of slices 0 to WINDOW-1 in that order on each of its four
sides during ITER, from the cycle in which its slots are assigned. Its inbound
ready on a side is high only while it is in ITER, its slots for this iteration
are assigned, and it has taken fewer than WINDOW beats on that side. The slot
rule reads the halves received in the previous exchange from the inbound bank,
so a beat of the new exchange must not be written before the slots are known. A
fast neighbour's beats wait in the link queue and its outbound register until
then.

The receiver checks each beat against its own window. The n-th beat of an
exchange must carry slice n, the stamp of its own slice n and an active bit
equal to its own view of the edge. A mismatch sets sts_error. Stamps cannot
tell two iterations of one round apart, so the protocol also guarantees that no
beat is left in any register or link queue when a command is issued.

The spine holds a boundary responder at every link end that does not face a
participating tile: the mesh edge, a tile that holds no active vertex at the
distance, and the switched row while ROW_ACTIVE is 0. The responder takes the
beat at the head of the queue toward that end and writes one beat with the same
stamp, active 0, slotted 0 and a zero half count into the tail of the other
direction's queue once that queue has room, so the slice order is kept. At the
mesh edge the responder is a single two-entry queue of stamps from the tile's
outbound port back to its inbound port. A responder never looks at the far
tile's valid or ready, which the clamps hold at 0. Every tile thus runs the same
exchange on all four sides.

Merge beats
~~~~~~~~~~~

A tile sends REG once per pass, as soon as its slots are assigned, its strip has
ended and its registration scan is done, while its exchange may still run. It sends its unions only after every inbound beat of the
exchange has arrived, because a union needs the other half and the other slot
from the beat. END follows the last union. FINAL sends REG, the unions and END in
the same way, without an exchange.

The arbiter keeps a two-entry input buffer per tile with a registered ready. Its
oldest entry is the tile's head. The arbiter takes a REG head at once. In the
final pass it takes a union only when every participating tile's REG has been
written and every participating tile has a union at its head or has sent END,
and then takes the union with the smallest (slice, tile index), because the
forest of joining edges depends on that order. The classes and parities that an
ITER pass answers do not depend on the order, so an ITER pass takes the union
head of the lowest tile whose other tile has registered. Tiles that do not take
part are never waited for. A union or END before REG, a second REG, or any beat outside a
pass is a protocol error.

The answers PARITY, MARK and MARK_END have no ready. The arbiter sends them only
when every participating tile has sent END and the union pipeline is empty, so
every tile is then waiting for them. PARITY goes to every participating tile in
one cycle. After FINAL, the marks of each tile follow, then MARK_END to all.

Round controller
~~~~~~~~~~~~~~~~

The round controller issues LOAD, ITER or FINAL to every participating tile in
the same cycle through the spine, and issues the next command only when every
participating tile shows sts_done and the arbiter is idle. Because sts_done falls
only when the command reaches the tile, the controller ignores sts_done for the
fixed number of cycles that the command and the status take through their spine
stages.

A change of the participating tile set performs CLEAR, exactly as a change of
distance does. This covers a write of POWER.ROW_ACTIVE as well as of DIST. Such a
change is accepted only while the decoder is idle and egress holds no part of a
record.

Root table pipeline
~~~~~~~~~~~~~~~~~~~

Reading root[a] and root[b] through a 128-to-1 multiplexer and comparing every
entry's root with both in one cycle does not fit 1.1111 ns. The arbiter therefore
splits a union over three stages, with one bypass and no stall inside the
pipeline.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work in the cycle
   * - select (S)
     - Takes the lowest tile's REG head if there is one and writes that tile's 16
       entries at the end of the cycle (root = own index, parity and bflag from
       the beat, registered = slotted bit). Otherwise, when the union rule above
       holds, takes the union head that it chooses into the read register.
   * - read (R)
     - Reads root, parity and bflag of a and of b through the multiplexers.
       Applies the bypass, then registers root_a, root_b, parity_a, parity_b,
       bflag_a, bflag_b and accept = (root_a != root_b) into the update register.
   * - update (U)
     - If accept, every registered entry whose root equals root_a or root_b takes
       root min(root_a, root_b), parity parity_a XOR parity_b and bflag bflag_a OR
       bflag_b. In the final pass the union is recorded as a joining edge.

The bypass acts in R on each of the two reads separately. When U holds a union
with accept set and the root read from the table equals U's root_a or root_b, R
uses U's merged root, parity and bflag instead of the table's. The bypass must be
qualified by accept. A rejected union has root_a = root_b, and its merged parity
is zero.

A union is taken only after the REGs of both its tiles have been written, so it
reads them two cycles later at the earliest and REG needs no bypass. A REG
writes entries that no union has reached, so it never meets an update of the
same entries. A union can leave S every
cycle. When every participating tile's head is END and R and U are empty, the
odd flags (parity AND NOT bflag) of the table form the PARITY beats in the next
cycle. A forwarding compare in U was the alternative. It was not taken because
the bypass keeps the multiplexer and the 128 broadcast compares in different
cycles.

Models
------

Both models are built by ``make model`` with rumur, compiled with
``cc -O2 -mcx16``, and run with four threads and deadlock detection on states
without any enabled rule. ``make model-faults`` builds each broken variant by
setting the constant FAULT in a copy of the model and fails unless every variant
is caught. Fields that a state does not use are undefined, so that such states
merge.

.. list-table:: Contents of the models
   :header-rows: 1
   :widths: 16 42 42

   * - model
     - contains
     - leaves out
   * - halo_merge
     - Three tiles, A (tile 0), B (tile 1) and C (the switched row), with links
       A-B and A-C. WINDOW 2 and two round stamps. Outbound register, the
       two-entry link queue and inbound ready per link and direction. The
       boundary responder on A-C while the row is off, which moves the head of
       the A-to-C queue into the tail of the C-to-A queue. REG, UNION and END
       per tile, where each union names a freely chosen other tile, which may
       be one that does not take part. The take rules of both passes: an ITER
       pass takes a union once its other tile has registered or does not take
       part, and the final pass waits for a union or END from every
       participating tile. A union pipeline of two, PARITY, MARK and MARK_END.
       LOAD, ITER and FINAL with the barrier, correction beats to egress, and
       switching the row with its CLEAR.
     - Beat contents other than slice, stamp and active. A full link queue,
       because at WINDOW 2 one queue holds a whole exchange, so no sender or
       responder waits for room. Tile B's other sides and the mesh-edge
       responders, which follow the A-C rule. Cycle timing (every step is a
       separate interleaved event, and a command reaches every tile and clears
       its sts_done in one step). At most one union per tile and pass. The
       geometry of a union's other tile (B and C may join, although they share
       no link). The order in which unions are taken, which root_table checks.
       The odd flags are free, so iteration counts are unbounded and the
       iteration limit is covered. Flush, the syndrome queue, AHB, BIST and
       resets of one domain.
   * - root_table
     - Three tiles with two slots each (6 entries), two slices. Passes of both
       kinds, chosen freely at each start. Each tile sends REG, up to two
       unions and END, at free times, with at most four unions in a final pass
       (in slice order) and three in an ITER pass. The take rules of both
       passes, so that in an ITER pass a REG can be taken while unions of other
       tiles are in R and U, and in the same cycle as a union. The S, R and U
       stages clocked together, the bypass, the parallel update of root, parity
       and bflag, and an untimed union-find beside them. Parity and bflag are
       held as the set of entries whose REG values they combine, so one run
       covers every REG value.
     - The geometry of which tile may join which (any slot of another tile is
       allowed). Leaf stripping and the MARK contents, which read the finished
       forest after the pass. Unslotted entries, and tiles that do not take
       part. The slice of an ITER pass's unions, which its take rule does not
       read. The second entry of the input buffer, so that a tile's next beat
       waits for its head to be taken. A fourth union in an ITER pass, which
       took the run past five minutes.

.. list-table:: Properties checked
   :header-rows: 1
   :widths: 30 70

   * - property
     - model and check
   * - unexpected message
     - halo_merge: a halo beat toward a tile that is not in its exchange or has
       all its beats, REG, UNION or END outside a pass, UNION or END before REG,
       PARITY, MARK or MARK_END to a tile that is not waiting, a beat from a tile
       that does not take part.
   * - order and data of halo beats
     - halo_merge: slice order, stamp and active bit of every beat taken from
       the head of a link queue, including the beats that the responder turns
       around, and the inbound bank not written before the slots read it.
   * - nothing lost or left over
     - halo_merge: every beat sent was taken and every link queue and register
       is empty when a command is issued, and a tile never ends ITER with beats
       unsent.
   * - ownership
     - halo_merge: the switched-off tile drives no beat, and no union is taken
       before its other tile has registered, unless that tile does not take
       part. root_table: no union
       reads an entry that no REG has written. In the final pass no REG is
       taken while a union is in flight, and in an ITER pass no REG writes the
       entries of a tile that a union in R or U has read.
   * - records
     - halo_merge: the beats of one record carry one round's stamp.
   * - reach
     - halo_merge: some state of an ITER pass has a union in the pipeline while
       a participating tile has not yet registered. Rumur reports a cover
       property that is never hit as an error, so the run fails without it.
   * - deadlock and progress
     - halo_merge: no state without an enabled rule, and from every state a
       FINAL can be reached. root_table: the same for the end of the pass.
   * - table equals union-find
     - root_table: after every cycle, each registered entry's root is the
       smallest member of its class and its parity and bflag sets equal its
       class.
   * - forest
     - root_table: a union is accepted exactly when the untimed union-find joins
       two classes, and the count of accepted unions equals entries minus
       classes once every tile is registered.
   * - order
     - root_table: in the final pass, unions enter R in ascending (slice, tile
       index).
   * - answer of a pass
     - root_table: when a pass answers, every union sent has passed U, and each
       entry's parity and bflag sets equal its class in the union-find of the
       unions sent. In an ITER pass this holds for every order in which the take
       rule lets the unions in.

Results
-------

The runs below were measured with rumur 2025.02.02 on four threads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - model
     - states
     - rules fired
     - time (s)
     - state size (bits)
   * - halo_merge
     - 2,891,572
     - 18,939,904
     - 272
     - 224
   * - root_table
     - 2,612,614
     - 4,911,342
     - 160
     - 334

Most of the time goes to the progress check. Without it, halo_merge explores
the same states in 28 s. The halo_merge run took between 233 s and 272 s with
the machine's load, which is close to the limit of five minutes. The cover
property of halo_merge is hit 224,736 times.

Broken variants
~~~~~~~~~~~~~~~

Each variant below fails. The traces are short, and each gives a directed test.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - model, FAULT
     - change
     - counterexample
   * - halo_merge 1
     - the link queue writes every beat into its head entry, while its ready
       still counts two entries
     - Tile C sends slices 0 and 1 toward A before A takes either. Slice 1 is
       written over slice 0 in the head entry, and A takes slice 1 as its first
       beat: "halo beat out of slice order". A queue that overwrites its tail
       when full is not caught, because no queue fills at WINDOW 2.
   * - halo_merge 2
     - inbound ready from the ITER command
     - B assigns its slots and sends slice 0 to A while A is still growing. A
       takes it, then assigns its slots from a bank that already holds the new
       exchange: "inbound bank overwritten before the slots read it".
   * - halo_merge 3
     - the row is switched on without CLEAR
     - One round runs with all three tiles, the row is switched off and on
       again, and the next LOAD leaves A's slice 0 filled while C's is empty.
       A's first beat to C carries active 1: "halo active bit disagrees".
   * - halo_merge 4
     - the arbiter waits for switched-off tiles too (for a head in the final
       pass, for the REG of a union's other tile in an ITER pass)
     - With the row off, A and B finish their exchange through the responder,
       register, and each send a union toward C. The ITER pass waits for a REG
       from C, which never comes: deadlock after 33 steps.
   * - halo_merge 5
     - an ITER pass takes a union before its other tile has registered
     - B or C takes both of A's beats, completes its exchange, registers and
       sends a union toward A before the arbiter has taken a REG from A. The
       arbiter takes the union: "union taken before its other tile's REG". With
       four threads the trace differs between runs (15 to 24 steps).
   * - root_table 1
     - no bypass
     - Tile 0 sends the same union (its slot 0 to tile 1's slot 0) twice in a
       row. The second reads tile 1's slot as its own root while the first, in
       U, is joining the two, and is accepted again: "accept differs from the
       untimed union-find", a cycle in the forest.
   * - root_table 2
     - bypass not qualified by accept
     - Tile 0 sends the same union twice, then tile 2 joins its slot 0 to tile
       0's slot 0. The second copy is rejected in U, and its merged parity
       (zero) is passed to the third union, which writes a class parity that
       leaves out the parities of tile 0's and tile 1's slots: "table equals the
       untimed union-find" fails.
   * - root_table 3
     - a union is taken once every REG is in, without a head from every tile
     - Tile 2's slice 0 union is taken while tile 1 has not yet presented its
       own slice 0 union. That union is taken next, after one of a higher tile
       index in the same slice: "union taken out of (slice, tile) order".
   * - root_table 4
     - an ITER pass takes a union before its other tile has registered
     - Tile 1 registers and sends a union from its slot 0 to tile 0's slot 1
       before tile 0 has sent REG. The union is taken and reaches R: "union
       reads an entry that no REG has written".
   * - root_table 5
     - an ITER pass answers while a union is still in U
     - Tiles 0 and 1 register, tile 0 sends a union to tile 1's slot 0, which
       is taken in the same cycle as tile 2's REG. Every tile then ends, and the
       pass answers with the union in U: "answered classes differ from the
       union-find of the unions sent".

With FAULT 0 both models pass, so the protocol as stated above shows no error at
these sizes. The variants show that its less obvious rules are needed: the
inbound bank waits for the slots, a switched-on row joins only through CLEAR, the
arbiter waits only for participating tiles, the bypass is qualified by
accept, and an ITER pass waits for the REG of a union's other tile and answers
only once U is empty.

Decisions
~~~~~~~~~

The models fixed the following points, which the RTL must follow.

- The inbound bank's ready waits for the slot assignment of the iteration.
- The boundary responder turns each beat around with its stamp and active 0, and
  answers the mesh edges as well as inactive and switched-off tiles.
- REG may overlap the exchange, and unions wait for every inbound beat.
- The arbiter waits only for participating tiles, and answers only after every
  END with the pipeline empty.
- A change of POWER.ROW_ACTIVE performs CLEAR, like a change of distance, and is
  accepted only while idle with no partial record at egress.
- The controller masks sts_done for the command and status latency.
- The root table uses the S, R and U stages above, with the bypass qualified by
  accept and no stall inside the pipeline.

Directed tests
--------------

Each counterexample becomes a testbench case, compared bit for bit with the
reference model.

#. Two identical unions back to back (two grown cross-tile edges in one slice
   joining the same two pieces), then a third union into the same cluster. The
   second must be rejected, and the joining forest must keep one edge.
#. A rejected duplicate union followed in the next cycle by a union into the same
   cluster, where that cluster's parity is odd. The PARITY answer must keep the
   cluster odd.
#. One tile presents its slice 0 union late while another tile's slice 1 union
   waits. The arbiter must hold the slice 1 union, which shows in the marks of
   the final pass.
#. A tile whose settle phase is long (a long in-tile chain) beside a tile that
   settles at once, so that the fast tile's beats wait in the link queue and in
   its outbound register. Every beat must arrive in order and sts_error must
   stay 0.
#. The same pair of tiles where a piece needs a slot only through the other half
   received in the previous exchange. The slot must still be assigned.
#. At distance 9, rounds with ROW_ACTIVE 0, then the row brought up and
   ROW_ACTIVE set between rounds, then rounds at distance 15 and back. Records
   must match the model and PROTOCOL_ERROR must stay clear.
#. At distance 9 with the row off, a round with grown edges from tiles 2 and 3
   toward the switched row and unions from both. The round must end without
   waiting for tiles 4 to 7.
#. A round that needs three or more iterations, so that exchanges of one round
   follow each other with equal stamps and no beat may be left over.
