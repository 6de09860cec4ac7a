Plan of the longspur-ufd decoder
================================

longspur-ufd decodes one stabilizer basis of a distance-15 surface-code patch in real time with a distributed
union-find decoder. Eight identical tiles hold the decoding graph of a sliding window of rounds. A top level joins them
through a pipelined halo spine and a central merge arbiter, and holds the syndrome ingress, the correction egress, a
32-bit AHB-Lite register port, memory BIST behind a test access port, and two 256x128 SRAMs (the round buffer and the
correction log). The kit is ASAP7, the core clock is 1.0 GHz (release 1.3's speed grade; 0.9 GHz up to release 1.2.1), and the four tiles of the upper row sit on a switchable
supply, VDD_SW, which the board turns off at distance 9 and below.

This document is the specification. It fixes the decoding semantics that the reference model and the RTL share bit for
bit, the units, the clocks and modes, the floorplan with its derivations, and the budgets. What is seen at the ports and
registers is specified in `the interface <interface.rst>`_, and what chip integration needs in `the integration notes
<integration.rst>`_. The tile's units are described in `the tile <tile.rst>`_, the top's decoding units in `the core
<core.rst>`_, the interfaces, SRAMs, BIST and power control in `the periphery <periphery.rst>`_, the model-checked halo
and merge protocol in `the protocol <protocol.rst>`_, the reference model in `the model <model.rst>`_ and the testbench
in `the verification plan <verification.rst>`_. How the flow builds both levels is described in `the physical design
<physical.rst>`_, and review findings are kept in `the design review <design_review.rst>`_.

Decoding graph and its mapping
------------------------------

The graph of one round is a mesh of R = (d+1)/2 rows by C = d-1 columns of stabilizers (112 at d = 15, 40 at d = 9).
Each vertex has up to four spatial neighbours and two timelike ones, the same stabilizer one round earlier and one round
later, which are the six neighbours of the requirements. Boundary edges join the first and the last active column to a
virtual boundary vertex. Rows 0 and R-1 have no boundary edge. This mesh has the rotated code's stabilizer count and a
square neighbourhood, and it is the graph that the model and the RTL share.

The hardware mesh is 8 rows by 16 columns. Tile T(ty,tx), with ty in 0..1 and tx in 0..3, owns rows 4ty..4ty+3 and
columns 4tx..4tx+3 over WINDOW rounds. A distance d uses rows 0..R-1 and columns 0..C-1, and every other vertex is
inactive. Every d up to 9 fits inside tx 0..1, so the four tiles with tx 2..3 form the switched row. The instance index
is k = 2tx + ty, and the slot columns below are the physical positions from west to east.

.. list-table::
   :header-rows: 1

   * - instance
     - logical tile
     - supply
     - row and slot
     - orientation
   * - u_tile_0
     - T(0,0)
     - VDD_AO
     - lower, 0
     - R0
   * - u_tile_1
     - T(1,0)
     - VDD_AO
     - lower, 1
     - R0
   * - u_tile_3
     - T(1,1)
     - VDD_AO
     - lower, 2
     - R0
   * - u_tile_2
     - T(0,1)
     - VDD_AO
     - lower, 3
     - R0
   * - u_tile_6
     - T(0,3)
     - VDD_SW
     - upper, 0
     - MX
   * - u_tile_7
     - T(1,3)
     - VDD_SW
     - upper, 1
     - MX
   * - u_tile_5
     - T(1,2)
     - VDD_SW
     - upper, 2
     - MX
   * - u_tile_4
     - T(0,2)
     - VDD_SW
     - upper, 3
     - MX

Inside a tile, vertex (s, lr, lc) has the index s*16 + lr*4 + lc, where slice s = 0 is the oldest round (the commit
slice) and s = WINDOW-1 the newest. Its global position is row r = 4ty + lr and column c = 4tx + lc. Tile k owns
entries 16k to 16k+15 of the root table. The mesh has ten tile links. Eight join tiles that are side by side or face to
face across the spine, and T(0,0)-T(0,1) and T(0,2)-T(0,3) run three tile pitches along the spine.

Decode sequence
---------------

Rules of the window
~~~~~~~~~~~~~~~~~~~

The window has WINDOW slices, each of which holds a received round (filled) or is empty. A LOAD step drops slice 0,
moves slices 1 to WINDOW-1 down by one, and writes the new round into slice WINDOW-1, or an empty slice during a flush.
The detection events of the new slice 0 are then XORed with the carry bits that the previous commit produced. A carry
into an empty slice is dropped. After a reset, a CLEAR (a distance or row change) and a flush, every slice is empty and
the carry is zero.

A vertex is active when its slice is filled, r < R and c < C. An inactive vertex has no event, joins no cluster, and
no edge that touches it grows.

The events of round t are syn(t) XOR syn(t-1), where syn(t-1) is the last round loaded before it. The first round after
a reset or a CLEAR is taken against zero (the first-round flag). Bits of inactive positions are masked to zero. Events
are formed in the round controller from a 128-bit register that holds the previous syndrome, so the round buffer is
never read for the previous round. Bit 16r + c of a syndrome beat belongs to row r and column c.

A flush, requested by a register, waits until the queue is empty and then performs WINDOW-1 steps, each a LOAD of an
empty slice followed by a decode and a commit. The previous-syndrome register is kept, and the first-round flag is left
as it was. After the flush the window is empty.

Edges
~~~~~

For an active vertex v = (s, r, c), all of the following edges are owned by v.

.. list-table::
   :header-rows: 1

   * - edge
     - joins v to
     - exists when
   * - W(v)
     - (s, r, c-1), or the boundary for c = 0 (west boundary edge)
     - always
   * - N(v)
     - (s, r-1, c)
     - r >= 1
   * - E_b(v)
     - the boundary (east boundary edge)
     - c = C-1
   * - T(v)
     - (s-1, r, c)
     - s >= 1
   * - F(v)
     - the boundary (future boundary edge)
     - s = WINDOW-1 and the LOAD that built the window was not a flush step

An edge is active when every vertex that it touches is active. Each edge has a growth g of 0, 1 or 2 and is full at 2.
F edges are never emitted as corrections. They stand for the rounds not yet received, so that a lone measurement error
in the newest slice can pair with the future instead of growing across the whole window.

Growth
~~~~~~

A cluster is a connected component of active vertices over full edges. A full boundary edge joins the virtual boundary,
which belongs to no cluster but gives the cluster its boundary flag. The parity of a cluster is the XOR of the
carry-adjusted events of its vertices, and a cluster is odd when its parity is 1 and its boundary flag is 0.

The decode starts with every g at 0 and every vertex in a cluster of its own. While some cluster is odd, at most
MAX_ITER = 31 times, an iteration does two things. Every active edge grows by the number of its vertex ends that lie in
an odd cluster (a boundary edge has one end), capped at 2, with oddness as it stood at the end of the previous
iteration. The clusters, parities and boundary flags are then recomputed. That is the whole growth rule. The
distributed machinery below produces exactly this result except in the overflow case.

Pieces, slots and unions
~~~~~~~~~~~~~~~~~~~~~~~~

A piece is a connected component of one tile's active vertices over its full in-tile edges (W and N inside the tile,
and T). Full boundary edges (W at c = 0, E_b and F) give the piece its boundary flag. The label of a piece is its
smallest vertex index, so labels are 6 bits at WINDOW 4 and 7 at WINDOW 5. Each vertex settles on the smallest label
among itself and its in-tile neighbours over full edges, one step a cycle, until no label in the tile changes.
Neighbours across a tile edge are joined through the merge arbiter instead of by label. This is the specification's
reading of the six-neighbour rule of the requirements. It keeps labels tile-local, so that a slot names a piece.

A cross-tile edge is the W edge of a vertex with lc = 0 and tx >= 1, or the N edge of a vertex with lr = 0 and ty = 1.
Its owner is the tile of v (the east or the south tile), and its other end is the neighbour's vertex at lc = 3 (or
lr = 3). Each side keeps a half count h in 0..2 and adds 1 at each grow in which its own vertex's cluster is odd,
capped at 2. The edge's growth is min(2, h_owner + h_other), and each tile learns the other half in the exchange.
Whether a cross-tile edge is active is known locally from the distance, the tile position and the filled flags. The
active bit of the halo beat must agree, and a mismatch is a protocol error.

After each grow, a piece needs a slot when it has a vertex with an active cross-tile edge, on any side of the tile, for
which its own half after this grow plus the other half received in the previous exchange is above zero. This counts
growth from either side, so a cluster that grows into a quiet vertex of the next tile still gets its slot. Slots 0 to
15 go to the pieces that need one in ascending label order. A seventeenth such piece gets no slot: the round is flagged
OVERFLOW, and that piece is treated as even (it does not grow, joins no union, and its cross-tile edges are left out of
every union).

A tile sends one union for each full cross-tile edge that it owns whose two end pieces have slots, in the order slice
ascending, then W before N, then position (lr for W, lc for N) ascending. It may drop a repeated slot pair, which
changes only the cycle count. In the final pass the arbiter takes unions in a single global order: slice ascending,
then tile index k ascending, then each tile's own order. It waits until every participating tile has a union at its
head or has ended, and takes the smallest (slice, k). The forest of joining edges depends on that order. The classes
and parities that an ITER pass answers do not, so an ITER pass takes the union of the lowest tile whose other tile has
registered.

Entry e of the root table holds the root, parity and boundary flag of its cluster. At the start of each merge pass
every entry is cleared to root e, with the parity and boundary flag that its tile registered. Union(a, b) reads ra =
root[a] and rb = root[b]. When they are equal the union is rejected. Otherwise the new root is min(ra, rb), and every
entry whose root is ra or rb takes the new root, parity pa XOR pb and boundary flag ba OR bb, in one parallel update.
The arbiter pipelines this over three stages (select, read, update) with a bypass from the update to the read, so that
it takes one union every cycle with the same result. The protocol document gives the stages. An accepted union is a
joining edge. The parity answer gives each slot parity AND NOT boundary flag of its cluster. A piece without a slot
takes its own parity and flag.

Termination, forest and peel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When no cluster is odd, or after MAX_ITER iterations (flag LIMIT), one final merge pass runs with the same slots and
no grow. The table is cleared, the tiles register and send the same unions in the same order, and the accepted unions
form the forest of joining edges. The root of each tree is its smallest slot whose own piece has the boundary flag,
or, in a tree without the flag, its smallest slot. For each joining edge, the mark is the XOR of the piece parities on
the side of the edge away from the root. The root piece is left with the tree's parity, which is sunk into the
boundary in a boundary tree and left unmatched in an odd tree without it (only LIMIT or OVERFLOW can leave that).
Every marked joining edge is sent to the tiles at both of its ends, each with the edge's position in that tile's
frame.

Each tile then peels each of its pieces. The residual of a vertex is its event XOR the number of marked joining edges at
it, modulo 2. The sources of a piece with the boundary flag are its vertices with a full boundary edge, each tied to the
boundary by its first full boundary edge in the order W (c = 0), E_b, F. The source of any other piece is its label
vertex. A wave from the sources, one level a step, gives each vertex not yet reached that has a reached neighbour over a
full in-tile edge the first such neighbour as parent, in the order W, E, N, S, older slice, newer slice. Stripping from
the leaves up, a vertex whose children are done computes p = residual XOR the XOR of its children's marks, marks the
edge to its parent when p = 1, and passes p up. A source passes p into its boundary edge, which is marked when p = 1.
A non-boundary piece whose label vertex ends with p = 1 leaves it unmatched.

The corrections of a step are those of the commit slice: every marked W and N edge of a slice-0 vertex (in-tile or
joining, owned by the tile), every marked boundary edge W or E_b of a slice-0 vertex, and the carry bits. The carry bit
of (r, c) is 1 when T of vertex (1, r, c) is marked. F edges are never emitted. A commit slice that was filled produces
one correction record, and an empty one produces none.

Every choice among equals (labels, slots, union order, tree roots and parents) follows a fixed order, so the result of a
round does not depend on arrival times. The reference model is therefore untimed and bit-exact, and the testbench
compares every correction bit. Each vertex owns its west and north edges, and a vertex in the last active column also
owns its east boundary edge, so that edge never lies in a switched-off tile at d = 9.

Commands and phases
~~~~~~~~~~~~~~~~~~~

The round controller starts each phase with a command to the participating tiles and closes it on their status.

.. list-table::
   :header-rows: 1

   * - command
     - what the tiles do
   * - LOAD
     - shift the window, load the new slice's events and stamp, apply the carry, reset growth
   * - ITER
     - grow, settle, assign slots, exchange halo beats, register and send unions, wait for the parity answer, apply it
   * - FINAL
     - register and send the same unions, wait for the marks, peel, send the correction beat
   * - CLEAR
     - empty every slice and zero the carry

A step is LOAD, then at least one ITER, repeated while a tile reports an odd unslotted piece or the arbiter reports an
odd cluster, up to MAX_ITER, then FINAL and the commit of the record. A tile takes part in a step when it holds an
active vertex at the distance (8ty <= d and 4tx + 1 < d) and, in the switched row, while ROW_ACTIVE is 1. A tile that
does not take part gets no command, is not waited for, sends nothing, and its record bits are 0. The set changes only
with DIST or ROW_ACTIVE, which perform CLEAR. A step that takes longer than the LIMIT register, or that overflows,
still completes, and its record carries the flag.

Units
-----

The planned sizes are estimates. The tile's first synthesis (RVT at the slow corner, WINDOW 4, before placement, see
the tile document) gives the figures of the last column, about 23,700 cells for the whole tile, of which about 3,000
are flip-flops.

The flow's synthesis corrects both levels. ufd_tile came to 28,507 cells (3,465 registers) at WINDOW 4, the nearest
depth to the planned 26,000. The top's own logic came to 32,428 cells, about twice the planned 16,000, of which the
merge arbiter is 18,481 and the spine 5,233, because the root table and the forest keep every entry in flip-flops.
The top's planned size is therefore 32,000 cells, which is also the specification's ceiling for it. Release 1.7's
two-entry link queues bring the spine to 9,505 cells and the top's own logic to 36,942, so the planned size becomes
37,000; the size check allows 1.5 times the ceiling.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - role
     - planned
     - first synthesis
   * - tile
     - ufd_loader
     - window of WINDOW slices, event load, carry-in of timelike corrections
     - 1,000
     - 500
   * - tile
     - ufd_vertex (16 x WINDOW)
     - label register, growth state, one-cycle minimum over itself and its grown in-tile neighbours, peel state
     - 18,000
     - 19,400
   * - tile
     - ufd_halo, ufd_halo_bank (x 4)
     - four banks (N, E, S, W) beside their sides of the vertex array, WINDOW inbound slices and one outbound slice each
     - 3,500
     - 2,700
   * - tile
     - ufd_peel
     - slots, registration and parity answer, joining marks, correction beat
     - 3,000
     - 1,300
   * - tile
     - ufd_tile_union
     - owned cross-tile edges in union order, repeated pairs dropped
     - with the control
     - 900
   * - tile
     - ufd_tile_ctrl
     - command decode, phase sequence, reductions over the array, merge beats, status
     - 500
     - 600
   * - top
     - ufd_spine
     - one pipeline stage per halo link and direction (a two-entry queue), boundary responders, command and event
       distribution
     - 3,000
     -
   * - top
     - ufd_merge
     - merge arbiter, 128-entry root table, union ordering, joining-edge forest, parity and mark answers
     - 10,000
     -
   * - top
     - ufd_round_ctrl
     - phase sequencer, barrier, previous-syndrome register, cycle counter and limit
     - 500
     -
   * - top
     - ufd_ingress, ufd_egress
     - syndrome queue in the round buffer, correction records in the correction log
     - 1,500
     -
   * - top
     - ufd_ahb_regs
     - AHB-Lite slave and the register file, with the crossing into the core clock
     - 1,000
     -
   * - top
     - ufd_tap, ufd_mbist
     - test access port, March engine and a collar beside each SRAM
     - 1,000
     -
   * - top
     - ufd_clamp, ufd_power_ctrl
     - AND-gate clamps on every switched-tile output, switched-row clock gate, reset and clamp enable
     - 1,500
     -

WINDOW (3 to 5, planned 4) is a package parameter, never overridden at an instance, and is set after the first synthesis
to bring a tile nearest 26,000 instances. SRAMs, clock gates, synchronizers and clamps are instantiated only inside
their wrappers (ufd_sram_256x128, ufd_clock_gate, ufd_sync and ufd_iso_and).

Memories
--------

Both SRAMs are the kit's fakeram_256x128 (16.72 x 84.0 um, every pin on one long side in M4). Its Liberty view is
typical only, so paths to and from the macros carry a 10% derate and every figure that rests on them is an estimate.
The project's behavioural model replaces the word on a write and returns the old word on a read, with a registered
output, because the kit's model ORs writes.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - users, in order of priority
   * - u_rbuf (round buffer)
     - 256 rounds of syndromes, row = round stamp, also the input queue (load stamp and 9-bit count)
     - BIST while it owns the macro, ingress write, round controller read, register window read
   * - u_clog (correction log)
     - 64 records of four rows, the egress buffer
     - BIST while it owns the macro, record write, egress read

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - clk
     - 1.0 ns (1.0 GHz, twice the 500 MHz digitizer clock; 1.1111 ns up to release 1.2.1)
     - tiles, spine, arbiter, round controller, ingress, egress, register file, SRAMs, BIST engine
   * - hclk
     - 2.5 ns, asynchronous to clk
     - AHB slave
   * - tck
     - 10 ns, asynchronous to clk
     - TAP controller and its data registers

In scan shift every clock runs at 10 ns. Uncertainty is 35 ps for setup and 8 ps for hold on every clock, at SS
(0.63 V, 100 C) and, for hold, also at FF. The switched row's clock passes a clock gate in PD_AO whose SE input is
scan_en.

Every flip-flop has a synchronous reset, because the kit's scan flip-flops have no asynchronous pins. The exceptions
are the TAP controller, its instruction register, its MBIST_CTRL update register and its tdo register, which use the
kit's asynchronous-reset flip-flops on trst_n and stay off the scan chains, so that the port resets without tck. rst_n
and hresetn are asynchronous inputs, each taken through a two-flop synchronizer in its own domain. Each tile's rst_n
is a synchronous input driven by the top, and the switched row's reset is held from PD_AO. What each reset alone does
is specified in the interface.

.. list-table::
   :header-rows: 1

   * - level
     - modes (the first is the main one)
   * - ufd_top
     - func (all tiles), func_swoff (VDD_SW off, clamps closed, switched row inactive), scan_shift, mbist
   * - ufd_tile
     - func, scan_shift

Clock gating
------------

Release 1.0 spent almost all of its power on clock. At TT on the dense workload the tile's 4.41 mW was 2.13 mW in the
2,016 flip-flops of the vertex array, 1.62 mW in the clock tree and 0.25 mW in the 320 flip-flops of the peel unit,
against 0.11 mW of combinational logic (runs/power.rst). On the dense workload the array holds in 90% of the cycles
and the peel unit in 94%, and both take new values only while the phase sequence moves them, so both are clock-gated
from the phase sequence. The array's gates are closed in IDLE, MERGE, MARKS and EMIT, and in EXCHANGE once the odd
code has spread. Synthesis keeps inferring its own clock gates for register groups of eight bits
or more with a common enable, which already hold the halo banks, the loader's window and most of the union unit, and
those now sit behind the unit gates where they exist.

Every gate is a ufd_clock_gate (ICGx1) with SE on scan_en, so that every gate is transparent in scan shift and the
chains reach every flip-flop. Every enable is the output of a flip-flop clocked by the free clk, with no logic between
that flip-flop and the gate, so the gate's enable check at SS has nearly the whole cycle. Each enable register is set
while its domain's reset is asserted, so a gate is open from the first reset edge on, and the registers behind it take
the reset at the second edge. The interface therefore asks a core reset to hold rst_n low for at least three clk
cycles, which makes the synchronized reset at least two cycles long, and the switched row's reset lasts at least 16
row clocks by its power sequence.

A gate must open in the cycle in which its registers would first take a new value, and may close one cycle after the
last one. A tile's enable register therefore loads open(next phase) OR open(phase), where the next phase is the phase
register's own next value and open() is the state's column in the tile document's phase table. The gate then opens
in the first cycle of an open state and closes one cycle after it. Gating changes no cycle at any port, which is
checked by running the gated RTL in lockstep with a copy in which every gate is transparent (make check-gating).

Tile gates
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - gate
     - clocks
     - enable register
     - open in the phases
   * - g_slice[s].u_slice_gate (four)
     - the 16 vertices of slice s, about 504 flip-flops each
     - u_ctrl.array_on[s]
     - RESET, SETTLE, PIECES, FLOOD, APPLY, WAVE, STRIP, CAPTURE, and EXCHANGE until the odd code has spread
   * - u_peel_gate
     - ufd_peel, 320 flip-flops
     - u_ctrl.peel_on
     - every phase but IDLE and SETTLE

The four array enables are equal registers, one beside each gate, so that no enable wire crosses the tile, and
synthesis keeps them apart because it keeps every register. A vertex and its timelike neighbours now sit on different
gated branches, so the label loop's T- and T+ inputs cross between branches of the tree. The tree builder balances the
branches, and the routed tile keeps its setup and hold slack at sign-off with 5% OCV. The scan chains keep the
registers of each gate together, so that few shift links cross between branches. The array is closed in IDLE, MERGE,
MARKS and EMIT, and in EXCHANGE after the odd code has spread. In those cycles no vertex
register that is read changes:

- IDLE and EMIT follow the end of a command, when the labels, parents, growth, flags and stripping state are settled.
- In EXCHANGE the labels hold the slots and the odd code, and the halo banks, not the vertices, take the beats. The
  parity answer is taken by the peel unit and applied to the vertices in APPLY.
- In MERGE of FINAL the union unit reads the slots and halves, which do not change.
- In MARKS the MARK beats set the peel unit's joining marks, and the vertices read them only in STRIP.

needs_slot ORs in the vertex's own cross-tile activity, so a beat received in EXCHANGE, where the array's gate stays
open until the odd code has spread, could raise it at a boundary vertex. It is held through EXCHANGE
(u_ctrl.slot_hold), so that it does not depend on how long the gate stays open, rises in the first cycle of APPLY, and
is read next in PIECES of the next iteration, after a grow and a settle of S + 4 cycles over which it spreads over its
piece. No register that is read before the next open phase
differs between the gated and the free-running tile, and no port shows a difference.

The next value of array_on is 1 when the phase sequence enters or stays in one of the open phases, which are the
commands LOAD, CLEAR and ITER in IDLE, every cycle of EXCHANGE until the odd code has spread, the end of the exchange
(PARITY seen, both halo directions done, the odd code spread), the end of the
merge (END sent), the end of the marks (MARK_END seen), and every cycle of an open phase. FINAL and NOP leave the array
closed. Wake-up thus costs no cycle: the first cycle of RESET, SETTLE, APPLY, WAVE and STRIP is clocked. The peel unit
holds in IDLE and SETTLE, since its slot assignment starts with PIECES, and it wakes with RESET (clear_state) and with
PIECES (assign_start).

The cases at the edges:

- The first beat of the next round: LOAD reaches the phase sequence as a command in IDLE, which opens the array for
  RESET, whose clear_state the vertices take in their first clocked cycle.
- A halo beat at a bank: the banks are not behind a unit gate, so a beat arriving while the array is closed is taken
  as before. Beats are accepted only while a bank's ready is high, inside EXCHANGE.
- A flush: ctl_flush is taken by the loader's input register, which is free-running, and reaches the array only through
  the window at the next LOAD.
- A distance change: the distance is taken by the loader every cycle, and the array sees it at the CLEAR that the
  register file issues with the change, with the array open.
- The switched row's power-up: its reset is held for 16 or more row clocks, so every enable register is 1 and every
  vertex and the peel unit are reset before the reset ends. The row's own gate stays as it is, and the tile gates sit
  below it.
- Scan shift opens every gate through SE. In capture the gates follow their scanned enable registers.
- The memory BIST runs while the decoder is idle, with every tile in IDLE and its array closed.

The union unit (114 flip-flops, 0.06 mW) and the halo banks (708 flip-flops, 0.05 mW behind 88 inferred gates) are
left without a unit gate, because a gate of their own would save under 0.05 mW each. The loader's input registers
(about 70 flip-flops) sample the command and syndrome ports in every cycle and cannot be gated from a register without
adding a cycle at the port. The control unit runs in every cycle.

Top gates
~~~~~~~~~

The top's own netlist drew 12.15 mW in release 1.0: 4.84 mW at the two SRAMs' clock pins, 3.81 mW in the clock trees,
2.65 mW in flip-flops and 0.29 mW in clock gates, against 0.30 mW of logic. The sign-off adds 3 mW to each SRAM's
Liberty figure (6.0 mW in all), which no gate changes. The SRAM model's clock pin takes 1.345 pJ at each edge whatever
ce_in is, and an edge with ce_in at 0 changes neither the array nor rd_out (see the periphery, section SRAM model), so a
gate that removes edges without an access changes nothing at the macro.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - gate
     - clocks
     - enable register and its next value
   * - u_rbuf_gate (ufd_top)
     - the round buffer u_rbuf
     - ufd_ingress rbuf_on: a beat accepted, a round queued (count not 0), the BIST owning the buffer (rbuf_owned), or
       the register window's read request set or about to be set
   * - u_clog_gate (ufd_top)
     - the correction log u_clog
     - ufd_egress clog_on: the record writer not idle, an unread row in the log, or the BIST owning the log
       (clog_owned)
   * - u_merge_gate (ufd_merge)
     - the root table, the forest, the input buffers' data and type registers and the answer registers, about 4,360
       flip-flops
     - ufd_merge merge_on: the controller's pass_start, the arbiter's start, or the arbiter's pass active, which
       lasts through the union pipeline and, in FINAL, through the forest to MARK_END
   * - u_queue_gate (ufd_egress)
     - the output queue's data (fifo_data), 384 flip-flops
     - ufd_egress queue_on: a read of the log issued or in flight, or the queue not empty
   * - u_bist_gate (ufd_top)
     - the BIST engine's march registers and both collars, about 100 flip-flops
     - ufd_mbist bist_on: a start accepted, a run busy, or a compare still in either collar's pipeline

Each access has at least one cycle of notice in a register, which is what the enable register needs:

- A beat accepted at cycle t is written to the round buffer at t + 1. The head row is read only while rounds are
  queued. A register-window read can be granted in the first cycle its request is set, so ufd_ahb_regs gives the
  request's next value to the ingress.
- A record row is written only in the writer's states after WRITE_GATHER, and a row is read only while it is unread.
- The arbiter's table and forest clear at the third edge after ITER or FINAL is issued (pass_start, start, then the
  pass), and a tile's first REG beat comes at least six cycles after the command. The arbiter's pass_active falls
  with PARITY in ITER and with MARK_END in FINAL, after the forest, and merge_on follows it one cycle late, so the
  edge that returns the answer valid to 0 is clocked. Outside a pass the table and the forest rest, and a merge beat
  is a protocol error. The input buffers' valid flags stay on clk, so a beat outside a pass is still dropped and
  flagged as before.
- A row enters the output queue the cycle after its read is issued. cor_valid is decoded from the occupancy, which
  stays on clk, and so do the three fifo_last flags: behind the gate they would take a core reset one edge late, and
  a stale flag could show at cor_last for a cycle.
- A BIST start is known in the cycle it is accepted, and the march registers first change at the end of the next
  cycle. A run that is stopped (START or CORE_ENABLE falling, or a TAP reset) drops busy while compares can still be
  in a collar's four-stage compare pipeline, so the enable holds the gate open until each collar's pipeline is empty
  and its mismatch flag is 0. A gate on busy alone would leave a stale compare that the next run could report as a
  failure. The engine's state, busy, done, pass and fail flags and rbuf_owned and clog_owned stay on clk, so that a
  core reset clears the status at once.

The cases at the edges:

- Back-pressure: syn_ready at 0 stops writes to the round buffer. With cor_ready at 0 the output queue keeps its
  beats with its gate open, and unread rows keep the log's gate open. Such a state is correct and saves nothing.
- A flush writes no log rows for a commit slice that was never filled. A distance change issues CLEAR, which starts
  no pass and accesses no SRAM.
- The memory BIST opens the SRAM gates through rbuf_owned and clog_owned, which rise before the first march access
  and fall one cycle after the collar releases the macro. The decoder is idle, so the arbiter's gate stays closed.
- The switched row's power-up changes no enable: the registers behind the new gates see 0 from the clamps or from
  the tiles in reset.
- Scan shift opens every gate through SE, and the enable registers are ordinary clk flip-flops on the clk chains.
- The AHB and TAP resets change no enable, except that a TAP reset ends a BIST run as above.

Gates on the spine's link stages (about 1.0 mW), the spine's event stage (0.26 mW) and the egress's held correction
beats (0.43 mW) were considered and are not used. A tile's halo, merge and correction beats leave its flip-flops with
no earlier signal that the top could register, so such a gate would rest on the tile keeping to its command sequence
rather than on a register of the top, and the top meets the goal of its sign-off configuration (45.0 mW) without
them. The ingress registers take a beat in
any cycle with syn_ready at 1, and the command, status and register-file copies follow the core with no notice, so
they stay on the free clock.

Ports in summary
----------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - ports
     - die edge
   * - core clock and reset
     - clk
     - clk, rst_n
     - south, at the centre
   * - syndrome ingress
     - clk
     - syn_valid, syn_ready, syn_data[127:0]
     - west
   * - correction egress
     - clk
     - cor_valid, cor_ready, cor_data[127:0], cor_last
     - east
   * - AHB-Lite slave
     - hclk
     - hclk, hresetn, ahb_* (12-bit address, 32-bit data), ahb_irq
     - south, west end
   * - TAP
     - tck
     - tck, trst_n, tms, tdi, tdo
     - south, west end
   * - scan
     - every clock at 10 ns in scan shift
     - scan_en, test_mode, scan_in[19:0], scan_out[19:0]
     - south, west end

A tile has 646 signal pins, all on the long edge that faces the spine. The full list of both levels is in the
interface.

Partitions and power domains
----------------------------

ufd_tile is hardened once and placed eight times. Its grid is M1 to M6 with VDD and VSS pins on M6. At the top, the VDD
pins of u_tile_0 to u_tile_3 join VDD_AO and those of u_tile_4 to u_tile_7 join VDD_SW, and VSS is common. The top's
own logic, both SRAMs and the clamps are in PD_AO. The UPF has two domains, PD_AO (the top, both SRAMs, u_tile_0 to
u_tile_3) and PD_SW (u_tile_4 to u_tile_7), with no on-chip switch: the board switches VDD_SW.

Every output of a switched tile passes an AND2 clamp (ufd_iso_and) in PD_AO, placed in the spine beside the tile's pin
edge. That is 350 outputs a tile and 1,400 clamps. The clamp enable comes from the POWER register and resets to
clamped, and while test_mode is high it comes from a TAP update bit instead, which also resets to clamped. Links into
an inactive tile, and the twelve halo ports at the edge of the mesh, are answered by boundary responders in the spine,
so no active tile waits on a switched-off neighbour. The distance and the active row change only while the decoder is
idle.

Floorplan
---------

The figures below rest on an estimate of 3,400 um2 of tile cells and are recomputed from the synthesized cell area
when a synthesis run is recorded in runs/. The flow derives every size the same way from its own netlist, and the
physical design document gives its current figures (at WINDOW 4, 3,274.7 um2 with scan flip-flops and an outline of
114.91 x 58.86 um).

Tile
~~~~

The core takes the cell area with the scan flip-flops, plus 1.5% for tap cells, at 52% utilization, in a 2:1 rectangle
on whole rows (0.27 um) and sites (0.054 um), with a margin of four rows (1.08 um) on every side for pins and straps::

   core area   = 3,400 x 1.015 / 0.52           = 6,637 um2
   core height = sqrt(6,637 / 2) = 57.6 um      -> 214 rows = 57.78 um
   core width  = 6,637 / 57.78 = 114.87 um      -> 2,128 sites = 114.91 um
   outline     = (114.91 + 2.16) x (57.78 + 2.16) = 117.07 x 59.94 um

The pin edge is the north edge in the tile's own frame. Its 646 signal pins, listed in the interface, are
counted as follows: 4 halo groups of 116 (valid, ready, 48 data and 8 stamp bits each way), 71 merge pins, 62
correction pins, 38 command and syndrome pins with rst_n and tile_id, 4 status pins, clk and 6 scan pins. M5 runs
vertically on a 0.048 um pitch, so the core's 114.91 um of edge offer 2,393 tracks. The pins are spread evenly over
them, one every 0.178 um (3.7 tracks), which keeps a free track on each side of every pin and leaves the M5 straps
clear. At two tracks a pin the same edge would hold 1,196 pins, almost twice the count.

The pins follow the spine's bit order from west to east. Both rows share it, because the upper row's MX orientation
keeps x. Within a group the ports are in the listed order, and the bits of a bus ascend eastward.

.. list-table::
   :header-rows: 1

   * - group (west to east)
     - ports
     - pins
     - x in the tile (um)
   * - halo W
     - halo_w_o_valid, _o_ready, _o_data, _o_stamp, _i_valid, _i_ready, _i_data, _i_stamp
     - 116
     - 1.1 to 21.7
   * - halo N
     - the same for n
     - 116
     - 21.7 to 42.4
   * - command and syndrome
     - rst_n, tile_id, ctl_valid, ctl_op, ctl_dist, ctl_flush, syn_filled, syn_stamp, syn_events
     - 38
     - 42.4 to 49.1
   * - status and clock
     - sts_done, sts_odd, sts_overflow, sts_error, clk
     - 5
     - 49.1 to 50.0
   * - merge
     - mrg_o_valid, mrg_o_ready, mrg_o_type, mrg_o_data, mrg_i_valid, mrg_i_type, mrg_i_data
     - 71
     - 50.0 to 62.6
   * - corrections
     - cor_valid, cor_ready, cor_stamp, cor_data, cor_east, cor_time
     - 62
     - 62.6 to 73.7
   * - scan
     - scan_en, test_mode, scan_in, scan_out
     - 6
     - 73.7 to 74.7
   * - halo S
     - the same for s
     - 116
     - 74.7 to 95.4
   * - halo E
     - the same for e
     - 116
     - 95.4 to 116.0

The halo banks lie beside their own sides of the vertex array: N along the pin edge, S along the far edge, W and E along
the short edges. Only each bank's one-slice link (58 wires each way) crosses the tile to the pins, so the wide
round-slice buses stay beside the vertices that feed them. The vertex array fills the middle. Routing uses M1 to M6.

Top
~~~

The die holds two rows of four tiles facing a central spine, with the lower row at R0 (pins up) and the upper row at MX
(pins down). Positions stand on whole rows (0.27 um) and on a 0.432 um x pitch, at which both the sites and the M5
tracks repeat, so that the tiles' pins keep their tracks::

   edge margin  = 2.0 um on whole rows                                  =   2.16 um
   channel      = 4.0 um on the x pitch                                 =   4.32 um
   end region   = 4 (halo) + 16.72 (SRAM) + 4 (halo) + 8 (logic)        =  32.83 um each
   die width    = 2 x 2.16 + 2 x 32.83 + 4 x 117.07 + 3 x 4.32        = 551.23 um
   die height   = 2 x 2.16 + 2 x 59.94 + 56.97 (spine, derived below) = 181.17 um

The channels hold no cells, and no tile pin faces one, so no net needs a channel. Their 4.32 um keep the tiles'
straps and edge pins apart and leave room for the top grid's vias, within the 12 um limit. The logic width of an end
region is the area of its units at half density over the core's height, with 8 um at least, which the estimate of about
4,000 instances at the west end does not exceed. The halo of 4 um around each SRAM is room for its pin escape and for
the hold buffers that its inputs need.

.. list-table::
   :header-rows: 1

   * - object
     - x (um)
     - y (um)
     - orientation
   * - lower row, slots 0 to 3
     - 34.99, 156.38, 277.78, 399.17 (each 117.07 wide)
     - 2.16 to 62.10
     - R0
   * - spine
     - 2.16 to 549.07
     - 62.10 to 119.07
     -
   * - upper row, slots 0 to 3
     - as the lower row
     - 119.07 to 179.01
     - MX
   * - u_rbuf
     - 6.16 to 22.88
     - 48.60 to 132.60 (centred on the spine)
     - MY, pins facing east
   * - u_clog
     - 528.35 to 545.07
     - 48.60 to 132.60
     - R0, pins facing west

The west end holds the ingress and the round controller beside u_rbuf's pins, with the AHB slave, the TAP and the BIST
engine below them near the south pins. The east end holds the egress beside u_clog's pins. The spine holds each link's
register stage at the link's midpoint, the clamps along the upper row's pin edges, and the arbiter at the centre.
Top signals use M1 to M7. Over the tiles only M7 is free, and it runs vertically, so every horizontal bus stays in the
spine. The clock and core reset enter on the south edge at the die's centre and rise on M7 to the spine.

Spine tracks
~~~~~~~~~~~~

The spine's horizontal signal layers are M4 (0.048 um pitch) and M6 (0.064 um), and M2 serves its own cells. A spine
of height h offers h/0.048 + h/0.064 = 36.46 h tracks, of which two thirds are counted for the buses, and a third is
left to local wiring, the grid's via stacks, pin access and the scan wires. The demand at each x is the number of link
and bus wires whose two ends lie on opposite sides of x, with ends at the tiles' pin groups above, the arbiter at the
centre, the round controller in the west end and the egress in the east end:

.. list-table::
   :header-rows: 1

   * - wires crossing
     - at the centre, between slots 1 and 2
     - at the peak, between slots 2 and 3
   * - halo links (116 each)
     - 464 (four links)
     - 696 (six links)
   * - corrections of the four western tiles (62 each)
     - 248
     - 248
   * - commands, events and status of the four eastern tiles (38 each)
     - 152
     - 152
   * - merge requests and answers of the eastern tiles (71 each)
     - 0
     - 284
   * - total
     - 864
     - 1,380

The count at the centre agrees with the 850 wires of the first estimate, but the peak lies between slots 2 and 3,
where the merge buses of the eastern tiles and the two north-south links of slots 2 and 3 join the through traffic. A
36 um spine, sized for the centre, offers 36.12 x 36.46 x 2/3 = 878 tracks against 1,380 at the peak, and a first
placement of the top with a spine sized for the centre overflowed there. The spine height is therefore derived from
the peak::

   spine = 1,380 / (36.46 x 2/3) = 56.78 um  -> 211 rows = 56.97 um, 1,385 tracks for the buses

A different slot order (lower row T(0,0), T(0,1), T(1,0), T(1,1), upper row T(0,3), T(1,3), T(0,2), T(1,2)) would lower
the peak to about 1,140 and the longest link to about 375 um, and is kept in reserve.

Link lengths and the spine stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lengths are from pin group centre to pin group centre, along the spine plus half the spine's height for a link within
a row or its full height for a link across it. The tile-to-neighbour path is three cycles (outbound bank register,
spine register, inbound bank register), within the four that the requirements allow. The spine register sits at the
link's midpoint, so each leg is half the length.

.. list-table::
   :header-rows: 1

   * - link
     - tiles
     - length (um)
     - leg (um)
   * - T(0,0)-T(1,0), S to N
     - u_tile_0, u_tile_1
     - 97
     - 48
   * - T(0,1)-T(1,1), S to N
     - u_tile_2, u_tile_3
     - 203
     - 101
   * - T(0,2)-T(1,2), S to N
     - u_tile_4, u_tile_5
     - 203
     - 101
   * - T(0,3)-T(1,3), S to N
     - u_tile_6, u_tile_7
     - 97
     - 48
   * - T(0,0)-T(0,1), E to W
     - u_tile_0, u_tile_2
     - 298
     - 149
   * - T(0,1)-T(0,2), E to W
     - u_tile_2, u_tile_4
     - 151
     - 76
   * - T(0,2)-T(0,3), E to W
     - u_tile_4, u_tile_6
     - 487
     - 243
   * - T(1,0)-T(1,1), E to W
     - u_tile_1, u_tile_3
     - 56
     - 28
   * - T(1,1)-T(1,2), E to W
     - u_tile_3, u_tile_5
     - 151
     - 76
   * - T(1,2)-T(1,3), E to W
     - u_tile_5, u_tile_7
     - 244
     - 122

In the upper row tx runs westward while the E banks stay on the physical east side, which makes T(0,2)-T(0,3) the
longest link. The other tile ports have one leg each, to the round controller in the west end (events, commands and
status), to the arbiter at the centre, or to the egress in the east end (corrections). The longest of them, the
corrections of the slot 0 tiles, is 446 um.

Timing budgets
--------------

Label loop
~~~~~~~~~~

The vertex update is one cycle, from a label register through the seven-way minimum back to a label register. At SS
with 35 ps of setup uncertainty and a 5% late derate, the path has::

   (1,000 ps - 35 ps) / 1.05 = 919.0 ps

for clock-to-output, logic, wire and setup. A hand estimate of the path in LVT was about 935 ps, so the loop needs
synthesis for the shorter period and SLVT on its slowest cells (Speed grade below). One vertex synthesized alone in RVT gives about 0.86 ns from register to register before placement (tile
document), since the loop holds only the OR with the edge's full flag, three compare-select levels and the preset
multiplexer. After pessimism removal, the launching and capturing registers of neighbouring vertices share all but the
last branch of the clock tree, which costs a few picoseconds more. SLVT goes only on cells of failing paths, and at most
32% of the instances of each level.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile output leaves a flip-flop and every data input enters one, so each path from or to a tile port has two legs
in one cycle: the one inside the tile, between its register and its pin, and the one in the top, between the pin and
the spine's (or the controller's, arbiter's or egress's) register. The top's leg is estimated at 50 to 60 ps per 100 um
for a buffered M5/M6 wire in ASAP7 at SS, with about 80 ps of clock-to-output for the sending register, about 25 ps of
setup for the receiving one, and about 20 ps for a clamp on the outputs of the upper row. These are estimates::

   halo leg, 243 um:         wire 122 to 146 ps; in 80 + 146 = 226 ps; out 146 + 25 + 20 = 191 ps
   other legs, up to 446 um: wire 223 to 267 ps; in 80 + 267 = 347 ps; out 267 + 25 + 20 = 312 ps
   with the 5% derate:       top's leg at most 1.05 x 347 = 364 ps

The tile may therefore use up to 1,000 - 35 - 364 = 601 ps of its own leg. It needs much less, about 80 ps of
clock-to-output, 35 ps for the 60 um from the far (S) bank to the pins and 25 ps of output buffer, about 140 ps in all.
The budget in the tile's constraints gives the top 60% of the period on every signal port, an input and output delay
of 0.6 ns counted from the mean clock arrival at the tile's registers, with a minimum of 0. That leaves the top
0.24 ns above its longest leg for detours and the skew between the spine's and the tile's port registers, and the tile
1,000 - 35 - 600 = 365 ps against its 140 ps. In scan shift every port has 2.0 ns, a fifth of the test clock.

The estimate above takes each spine link's register stage at its link's midpoint, and the layouts do not keep it
there. The link stages stand beside one of their two tiles: in a working layout of release 1.3's top (top-c of
runs/speed_grade_1_3.rst), u_spine/g_east_west[4]'s registers lie 375 um from u_tile_6's west pins and 103 um from
u_tile_4's, and flat at SS the path from u_tile_6/u_halo/u_bank_w/o_data[43] spends 182 ps in the tile and 611 ps in
the top, about 146 ps per 100 um with its repair buffers, the clamp and the link's input select, more than the top's
600 ps. It passes at +53.2 ps because the tile uses half of its share. The tile's budget therefore does not guarantee
the top's legs. The top's sign-off, which times each tile by its own Liberty view, and the flat timing of the whole
chip hold the real paths, and a change of the tile that lengthens a halo output's leg must be judged flat
(doc/design_review.rst, SG-1).

Chip ports
~~~~~~~~~~

The syndrome inputs have 500 ps of input delay and the correction outputs 555 ps of output delay, because the link
block sits across the die. The AHB ports have 1.0 ns each way, and the test pins 2.0 ns. Every port is driven by a
BUFx4 and loaded with 10 fF.

Speed grade of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 runs the core clock at 1.0 GHz (1,000 ps) for a control system whose digitizer runs at 500 MHz. The
uncertainty, derates, corners, hclk, tck, scan shift, the port budgets in nanoseconds and every cycle count stay as
they are, so the vertex update stays one cycle and a halo beat still takes at most four cycles from tile to tile.
Only the core period and the figures derived from it change: the tile's port budgets (60% of the period, 0.6 ns), the
bound on the crossings (one core period) and the port registers' clock window (5%, 50 ps).

Release 1.2.1's routed layouts were timed at 1,000 ps with every other constraint unchanged, one corner a session,
at each level and flat. Setup fails at SS in func, func_swoff and mbist by up to 80 ps. Nothing fails at FF or in
scan shift, no hold check fails at either corner, and neither level has an SLVT cell. The failing endpoints by
class, func at SS (the other two modes differ by a few endpoints of the switched row and the SRAMs), as ``make
path-classes`` gives them on release 1.2.1's build folders (runs/speed_grade_1_3.rst):

.. list-table::
   :header-rows: 1

   * - level
     - class
     - failing endpoints
     - worst slack
     - cause
   * - tile
     - vertex label loop
     - 181 (1,456 flat)
     - -76.3 ps
     - 13 to 15 gates of the seven-way minimum, 991 ps of cells and 6 ps of wire, half of them LVT
   * - tile
     - rst_n into the units' clock gates
     - 158
     - -15.1 ps
     - the 600 ps input budget, then five to seven LVT buffers to enables checked at the gates' clock pins
   * - tile
     - halo banks, peel
     - 2, 1
     - -12.9 ps
     - halo input budget; 11 to 15 mostly RVT gates
   * - top
     - merge arbiter, root table, forest
     - 269, 12, 100
     - -80.1 ps
     - the launching registers sit 80 to 90 ps later in the tree than the gated capture registers, and the
       derates widen that; 16 to 18 gates on the cursor paths
   * - top
     - corrections out
     - 116
     - -30.5 ps
     - eight RVT buffers from u_egress to each cor_data pin with 104 ps of hold slack to spare
   * - top
     - SRAM write data
     - 11
     - -35.7 ps
     - 66 ps of skew from the collar's select register to the macro's clock pin, and the hold chain on wd_in
   * - top
     - syndrome in, AHB counters on clk, tile halo pins into the spine links, ingress, egress
     - 4, 2, 21, 4, 1
     - -37.9 ps
     - 9 gates after the 500 ps input budget; 23-gate increments; 215 to 357 um of wire from tiles 2 and 4

The spine's own stages, the round controller, the bounded crossings (49.6 ps to spare) and every test mode pass.

Each class is mended at its cause, in this order of cost:

* Synthesis for 1,000 ps. Both levels are synthesized again at the new period, so that the mapping of the label
  loop, the arbiter's selects and the counters is chosen for delay where it misses. Expected gain: 20 to 60 ps on
  the deep classes, for a few percent of area.
* Placement and repair in LVT and RVT, as before, with setup repair aiming 10 ps past zero after the tree and on
  global routes, so that the estimates' error does not eat the margin, and a repair on the extracted wires after
  detailed routing.
* SLVT by swap, only on the cells of paths still short after that, which covers the label loop's slowest gates, the
  rst_n tree to the clock gates' enables and the arbiter's cursor paths. An SLVT cell is about 15% faster than its
  LVT twin, which is worth 60 to 100 ps on a path of 13 to 15 gates.
* Routing-driven placement at the top. The arbiter's tables pack the spine's centre, and with the repairs that
  1,000 ps needs its wires would overfill that area (a first layout left 15,786 routing violations there).
* No RTL change, since no class misses by more than the gains above. A change in the RTL would need a 1,000 ps path
  report as its reason and would be listed here with that path. No floorplan change: the tile keeps its frozen
  outline and pins, and the top keeps its floorplan, as no path report points at it.
* Useful skew is not used, and the arbiter's skew is not mended at its cause. It comes from its clock gates: the tree
  builder leaves the registers behind one gate level about 75 ps earlier than those behind two (572 of the arbiter's
  5,023 clock pins at 625 to 650 ps at SS, 4,044 at 700 to 725 ps on the working layout top-c), and the class closes
  by faster paths instead, its worst at +25.5 ps. Delaying the early leaf nets after the tree is the next step if the
  class misses again (doc/design_review.rst, SG-2).

The SLVT ceiling is 15% of the instances at the tile and 10% at the top, well below the 32% that the specification
allows, so that a later fix has room; make check-slvt holds both. An SLVT cell of the kit leaks about ten times its
LVT twin and about 96 times its RVT twin at TT, so a swap adds 12 nW (median) to 17 nW (mean) of leakage. At the
ceilings, 4,741 cells of the tile and 6,549 of the top, that is at most 80 uW a tile and, with the eight tiles that
the top's power counts, about 0.75 mW at the top, 1.7% of its goal of 45.0 mW (doc/design_review.rst, SG-5).

Release 1.4: the top's layout at its causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps the 1.0 GHz grade, the RTL, the tile's layout and every constraint, and lays out the top again to
close three findings of release 1.3's layout at their causes: the spine's legs against the tile's port budget
(doc/design_review.rst, SG-1), the merge arbiter's clock spread (SG-2), and the buffers that the top's layout adds.
The figures below are from release 1.3's final top (745e770), read by the project's checks.

**Legs against the tile's budget.** The tile's constraints leave the top 600 ps of every path between a tile pin and
a top register, counted from the mean clock arrival at the tile's registers. ``make check-budgets`` reads every such
path on the final top in one session at SS in func mode, after the tree, with each tile as a macro by its SS view and
the wires extracted. The reference of a tile is the arrival at its clock pin plus its own mean insertion behind the
pin at SS (335.3 ps), from a clock session on the tile's final database whose constraints leave out the port driver,
since in the top the tile's clock pin is driven by a leaf of the top's tree. For an input pin, the top's share is the
latest arrival at the pin less the tile's reference. For an output pin, it is the period plus the reference, less the
arrival at the pin and the worst slack through it, which equals the leg to the capturing register plus setup and
uncertainty, less that register's clock arrival and the reconvergence credit. Every data pin that the tile's
constraints budget is judged against 600 ps. Pins held in func mode, tied, or read by neither side (1,808 of 5,160)
are listed with their reason, and a pin with no path that is not on that list fails.

On release 1.3, 281 of 3,352 pins are over. The link stages sit beside one of their two tiles, so one leg of four
links is long, and the merge requests and corrections of the far tiles run 470 to 500 um:

.. list-table::
   :header-rows: 1

   * - link (tiles)
     - pin groups apart
     - stage to side a, side b
     - worst share, side a, side b
   * - g_east_west[0] (0, 2)
     - 276 um
     - 241, 45 um
     - 767.2, 477.7 ps
   * - g_east_west[1] (1, 3)
     - 28 um
     - 7, 31 um
     - 401.7, 382.3 ps
   * - g_east_west[2] (2, 4)
     - 154 um
     - 79, 75 um
     - 494.2, 500.4 ps
   * - g_east_west[3] (3, 5)
     - 154 um
     - 32, 122 um
     - 463.6, 583.9 ps
   * - g_east_west[4] (4, 6)
     - 469 um
     - 136, 350 um
     - 614.3, 797.1 ps
   * - g_east_west[5] (5, 7)
     - 220 um
     - 24, 209 um
     - 442.5, 744.1 ps
   * - g_north_south[0] (0, 1)
     - 70 um
     - 64, 18 um
     - 439.3, 334.5 ps
   * - g_north_south[1] (2, 3)
     - 178 um
     - 113, 75 um
     - 501.5, 480.4 ps
   * - g_north_south[2] (4, 5)
     - 178 um
     - 83, 105 um
     - 514.6, 580.9 ps
   * - g_north_south[3] (6, 7)
     - 70 um
     - 51, 34 um
     - 566.1, 680.2 ps

The other classes over the budget are the merge requests (73 pins, worst 794.6 ps), the corrections (65, 759.1 ps),
the syndrome inputs (8, 658.9 ps) and the status (1, 665.2 ps). The top's repairs see the tiles by their views, in
which a tile uses well under its 400 ps, so they had no reason to shorten these legs.

**The arbiter's clock.** The arbiter's 4,420 registers sit behind no clock gate (48), one (926, behind u_merge_gate)
or two (3,446, behind 601 gates of four to eight registers). On release 1.3's final top at SS their late arrivals are:

.. list-table::
   :header-rows: 1

   * - gate depth
     - registers
     - arrival (ps), least, mean, most
     - spread
   * - 0
     - 48
     - 677.4, 694.0, 702.0
     - 24.6 ps
   * - 1
     - 926
     - 690.9, 696.0, 703.1
     - 12.2 ps
   * - 2
     - 3,446
     - 685.2, 695.2, 707.2
     - 22.0 ps
   * - all
     - 4,420
     - 677.4, 695.4, 707.2
     - 29.8 ps

The three depths' means lie within 2 ps, so the tree does balance the gated branches against the free ones. The
75 ps of SG-2 were read on a working layout over the arbiter's clock pins, clock gates included, and the level-2
gates' own pins are reached 30 to 40 ps before their registers. The 29.8 ps of the final top come from single
leaves: six free registers at 677 to 680 ps and the registers behind three level-2 gates at 705 to 707 ps.

**Buffers.** The top's layout added 29,255 buffers to its 32,207 synthesized cells (make added-cells): setup repair
14,583, hold 4,135, electrical repair 9,051 and the clock tree 1,486. By what their trees connect, 14,795 lie on
logic alone, 12,057 on nets into a tile or an SRAM and 1,250 on ports. The large groups and their causes:

* 7,773 electrical buffers at global routing on 8,662 nets into or over the tiles and SRAMs. The router cures such
  nets against crosstalk by default, to an edge of about 113 ps, half of the SRAM view's default limit of 227 ps.
  No view asks for it: the tile's SS view allows 303 to 320 ps at its inputs, the limit of their first cells, and
  the sign-off checks the views' and the constraints' limits. It is the router's setting.
* 14,617 buffers from the timing-driven global placement, which spent 21.6% of the cell area. Before the scan
  chains exist, the scan outputs are driven by logic and carry the functional mode's output delay of 2,000 ps, so
  the placer read the clock as missed by 1.7 ns and buffered for it. Once the outputs are held by scan_en these
  paths are gone.
* The hold buffers follow the scan links and the syndrome inputs (runs/top_cells.rst), and the clock tree follows
  the tile's insertion. Neither is changed.

**Fixes.**

* A region per link. Each link's register stage is placed in an inclusive region, a box twice as wide as it is high
  that its cells fill to 25%, at the midpoint of the two pin groups that it joins, the longest links first
  (flow/ufd_top/floorplan.tcl).
  The die, rows, channels, tile places and pins are unchanged. Expected gain: each leg of the longest link from
  350 to 240 um, within the budget. Cost: the four stages whose midpoints fall at the spine's centre take about
  1,350 um2 of the arbiter's area as regions (25.9 x 13.0 um each since release 1.7), which other cells may still use.
* Budgets in the flow. The flow's place, clock and route stages hold every tile pin to the share that the tile leaves:
  an input delay of 400 ps plus the tile's insertion on each tile output and an output delay that leaves 600 ps on
  each tile input, both from the tile's clock pin, with 20 ps in hand (flow/ufd_top/budgets.tcl). The tile's
  abstract writes its insertion for this. These delays are the flow's alone, and the sign-off keeps the tiles'
  views. Expected gain: every class within the budget, at a few hundred buffers on the far legs.
* The router's crosstalk cures off (tools/hooks/repair_scope.tcl). Expected gain: about 7,700 electrical buffers
  and the setup repair behind them. Cost: none that a check measures; the nets keep the libraries' limits, 20% of
  them in hand at global routing.
* Scan outputs held before global placement (flow/ufd_top/place.tcl). Expected gain: most of the placer's 21.6%.
* The arbiter's leaves evened out. After the tree, and again on extracted wires after detailed routing, every leaf
  driver of arbiter registers whose registers' mean arrival lies more than 4 ps (2 ps on extracted wires) from the
  arbiter's median is sized among the tree's buffers or the gate's sizes, and where that is not enough so is the
  cell that feeds it alone, with the registers' slew kept within 50 ps (flow/ufd_top/arbiter_leaves.tcl). The
  resized cells of the routed top are legalized with every other cell held and their nets routed again. Expected
  gain: the arbiter within 25 ps. Cost: a few hundred clock cells of other sizes, and no useful skew is kept.
  After the tree, a leaf buffer that stays late while its own input arrives nearer the median than its registers do
  is taken out and its registers join its input net, since it stands one buffer deeper than the other leaves and no
  size takes its delay back (release 1.7's tree put five free-running arbiter registers behind such a leaf).

The top's configuration holds the cell area reached with a goal (cell_area_um2 at most 6,704 um2, 1% over the
6,636.7 um2 of the first layout that met the rest), so that a later change that gives the area back fails. Release
1.7 moves the goal to 7,305 um2, 1% over its layout's 7,232.0 um2, because its link queues and walk rule add 675.8 um2
of synthesized cells (the spine from 733.6 to 1,362.0 um2); the repair buffers stay under their own target.

Release 1.5: the chip's timing for hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 keeps the 1.0 GHz grade, the RTL, every constraint and the tile's layout, and makes the chip's timing
figures hold for an integrator: the flat run and the top's own timing must read the top's paths alike, the crosstalk
that the sign-off does not analyse gets a bound of its own, and the tile's views must time no top arc beyond their
tables. The top is laid out again only where a fix needs it. The figures below are from release 1.4's final layouts
(674d699), rebuilt on this machine with the same GDS (tile md5 3e19777c...).

**The flat run's gap.** The flat run reads the top's worst setup path, u_merge/u_forest.phase[1] to
u_merge/u_table.update_root_a[3], at +4.5 ps and the top's sign-off at +51.0 ps. The same path was timed in five
ways, by one timer unless the sign-off is named, in func mode at SS:

.. list-table::
   :header-rows: 1

   * - run
     - netlist read from
     - parasitics
     - slack
   * - flat (make flat-timing)
     - both levels' hand-off netlists
     - the views' SPEF of both levels
     - +4.5 ps
   * - top alone
     - the top's hand-off netlist, tiles by their SS view
     - the top's views' SPEF
     - +4.5 ps
   * - top alone
     - the top's final database
     - the top's views' SPEF
     - +43.6 ps
   * - top alone
     - the top's final database
     - the sign-off's SPEF
     - +49.6 ps
   * - sign-off
     - the top's final layout
     - its own extraction
     - +51.0 ps

Nothing of the tiles enters the path, and the cell and wire delays of the first two runs agree to 0.1 ps. Between the
second and third run only the way the design is read differs. Read from a netlist, the timer's model of gate inputs
that carry one signal and switch together adds 6.3 ps, 10.3 ps, 10.7 ps and 9.9 ps at the four AND gates behind
u_merge/_27044_ (AND3x1 _27050_, AND5x1 _27758_, remap13431 and remap10044), 39.1 ps in all. Read from a database,
the same model charges other arcs and none of these four (R15-1 of the design review). With the model off, both
sessions give the same slack. The remaining 7.4 ps are the extraction (the project's extraction reads the path 6.0 ps
slower than the sign-off's) and 1.4 ps between the two timers on the same parasitics. The sign-off's timer and the
kit's Liberty tables time each input of a gate alone, with the others held at their non-controlling value.

The inputs of these gates are all launched by the one register, but their late arrivals lie 13 to 65 ps apart, and an
input that settles that early no longer slows the last one. Whether the added delay is real is decided from the
kit's device models: scripts/cell_spice.py simulates the four gates at SS with every input switching at the offsets
of the path, at once, and with the gap to the nearest input swept from 0 to 50 ps (runs/cell_spice.rst). If the
simulated delay at the path's offsets is within a third of the timer's added delay, or larger, the model stays in
every project timing run and the flow must be made to see it. Otherwise every project timing run times each input
alone, as the tables are characterized and as the sign-off does. In both cases the setting stands in one place
(tools/hooks/timing_model.tcl) that every project session reads, whether it reads a database or a netlist: the flat
run, the path agreement, the path classes, check-budgets and the crosstalk check. The flow's stages keep the timer's
default.

Test: ``make path-agreement`` times the top in every mode at SS and FF alone from its final database, with the
tile's views, and flat from the hand-off netlists, both on the views' SPEF. Each session lists its own 20 worst setup
and hold paths that touch no tile pin, the other times them again, and the check fails when any pair differs by more
than 5 ps. The sign-off's slack for the same endpoint stands beside each pair. The SDC counts port delays from the
mean clock arrival at the registers, and the flat run's registers include the tiles' own, behind their insertion, so a
port path's flat slack is corrected by the difference of the two means. Its twin turns the joint model on in the flat
session and must fail. The flat run's figure then becomes the chip's figure in the README.

**Crosstalk.** Release 1.4 turned the router's crosstalk cures off at the top, and no run measures coupling. The
check ``make check-crosstalk`` extracts both final layouts at SS and FF with the couplings kept by net pair and times
the whole chip flat in every mode, at SS with each coupling capacitance doubled for setup (an aggressor switching
against the victim) and at FF with couplings removed for hold (an aggressor switching with it). It also bounds the
glitch on every net whose noise could change state without a data path: nets into clock pins and the tree, the
asynchronous resets, the clock-gate enables, the scan enable, the clamps' isolation enable, and tile and SRAM pins held
constant in a mode. The bound is the smaller of the charge-sharing limit and the sum over aggressors of the victim's
holding resistance times the coupling capacitance times VDD over the aggressor's fastest transition at FF (Devgan,
"Efficient coupled noise estimation for on-chip interconnects", the noise metric). The threshold is the smallest DC
noise margin of the kit's receiving gates at FF, from a transfer-curve simulation of the kit's device models
(runs/cell_spice.rst). The method ignores timing windows, so every aggressor is taken to switch at the worst instant,
which is pessimistic. It does not see the coupling between the top's wires over a tile and the tile's wires below,
since neither level's extraction holds both, unless the check bounds it. Its twin raises one net's coupling until it
must fail.

Where a path or net fails the bound, it is fixed at its cause in the top's layout: wider spacing on that net by a
non-default rule, a repeater or a stronger driver, or the router's cure on those nets alone, and the count of nets so
treated, the buffers and the area are reported. The top's buffers stay at 19,500 or fewer. If the fixes need area,
the cell area goal moves to the reached figure plus 1%, with the check's report as its reason.

**The tile's views.** Release 1.4's review read the SS view's input slew axis, which ends at 307.7 ps, against pins
that allow 320 ps. Read pin by pin, the view already states each timed input's limit at its tables: every data
input's setup and hold tables run to its own max_transition (319.09 to 319.85 ps at SS), and the clock pin's axis ends
at 307.67 ps, its own max_transition. The pins at 320 ps are outputs, whose limit is their own slew, and 106 inputs
have no arc at all (scan_en, test_mode and halo bits the tile does not read). The same holds at TT and FF.
``make check-views`` reads the tile's three views and fails on any input whose limit exceeds its tables' transition
axis, or any output whose load limit exceeds its load axis, and its twin raises one pin's limit in a copy. The tile's
layout, GDS and views stay release 1.4's, and its sign-off runs again.

**The arbiter's leaves (R14-3).** On the rebuilt 1.4 top, 271 leaves were resized after detailed routing, the wires
of their nets were removed and routed again, and detailed routing restarted from 1,342 violations and ended clean in
12 passes. The flow will count the nets whose wiring that second routing changed beyond the resized cells' own, and
measure the arbiter's spread once more after the routed repair, the last step that touches the clock cells, so that
the spread the route log gives is that of the final wires. ``make check-clocks`` measures it again on the final
database. If the count shows that the routing reopened beyond the resized leaves' nets, the sizing moves to global
routes, with the spread measured after detailed routing.

Every target of releases 1.0 to 1.4 stands, with make check-budgets, the arbiter's 25 ps, the 19,500 buffers and
the cell area goal among them.

Round cycle budget
------------------

Each 1.0 us round of the dense-syndrome workload must converge and emit its corrections before the next round
arrives. The figure round_cycles counts from the syndrome beat accepted to the last correction beat accepted of its
record, and its worst value must not exceed 900, the cycles of one round at 0.9 GHz, also at 1.0 GHz. The dense workload flips each spatial and timelike edge with
probability 0.05 a round, so about 23% of the vertices carry events.

The budget at WINDOW 4 is measured on the RTL over the tail of the dense workload. scripts/dense_tail.py decodes
300,000 sequences of 40 dense rounds at d = 15 (12,000,000 rounds) with the model, each from a CLEAR (sequence i from
seed 1,500,000 + i), and keeps every sequence whose hardest window needs seven or more iterations: 2,536 sequences, 88
with seven, 2,447 with eight and one with nine. ``make rounds-tail`` runs them on the RTL with
tests/rounds/ufd_dense_late_tb.sv, one beat every 900 cycles after the previous one was taken, and checks every record
against the model and every round against 900 cycles. ``make rounds-distances`` does the same for two sequences of
1,000 rounds at each smaller distance.

.. list-table::
   :header-rows: 1

   * - run
     - rounds on the RTL
     - worst round_cycles
   * - d = 15, the 2,536 hardest of 300,000 sequences
     - 93,832
     - 874 (seed 1,573,500, the one window of nine iterations)
   * - d = 15, tests/cases/dense_late (34, 30, 18, 27 and 37 rounds)
     - 134
     - 821
   * - d = 15, two sequences of 2,000 rounds (the core document's Cycle budget)
     - 3,994
     - 673
   * - d = 13, 11, 9, 7, 5 and 3, two sequences of 1,000 rounds each
     - 1,994 each
     - 572, 483, 438, 381, 254 and 144

No round exceeds 900. Of the 2,536 sequences, the longest round of 2,526 took at most 800 cycles, of 7 between 801 and
825, of one between 826 and 850 and of 2 between 851 and 875 (857 and 874). The worst round seen leaves 26 cycles. Its
window needs nine iterations, the only such window in the 12,000,000 rounds, so a window of nine fits; ten did not
occur. The iteration count ranks rounds only coarsely, since the unions and the slowest tile's settle decide the rest:
2,526 of the 2,536 sequences stayed at or below 800 cycles.

The model, run by scripts/round_tail.py over 199,700 dense rounds at d = 15, also shows that 16 slots a tile overflow
on 18.6% of the dense rounds at WINDOW 5, against 2.7% at WINDOW 4 and 0.15% at WINDOW 3, which weighs against WINDOW 5
whatever the area.

Power grid, bumps and IR drop
-----------------------------

The tile's grid has M1 and M2 rails on every row, vertical M5 straps and horizontal M6 straps. The M6 straps are the
tile's supply pins, which the top reaches with via stacks. The top's grid is an M8 and M9 mesh with via stacks down to
the tiles' M6 pins, the SRAMs' M4 supply stripes and its own cells' rails. Over the upper row's tiles the M9 straps
carry VDD_SW and VSS, and M8 gives every third strap to VDD_SW beside VDD_AO and VSS. Elsewhere the mesh carries VDD_AO
and VSS, over the ends of the upper row too.

Bumps sit on a 50 um grid centred on the die. The grid has as many columns as whole pitches fit in the die's width
and as many rows as fit in its height, and the space left over is split evenly between opposite edges. On the built die
of 562.032 x 183.87 um (Physical design, Top floorplan) that gives::

   columns   = floor(562.032 / 50)          = 11
   rows      = floor(183.87 / 50)           = 3
   first x   = (562.032 - 10 x 50) / 2      = 31.016 um
   first y   = (183.87 - 2 x 50) / 2        = 41.935 um

The columns stand at x = 31.016 to 531.016 um and the rows at y = 41.935, 91.935 and 141.935 um, one row over each
tile row and one over the spine. Supply and VSS bumps alternate along every row and every column, with a supply bump
in the south-west corner. A bump lands on the M9 straps under its pad, so a supply bump whose centre lies
over the switched tiles is VDD_SW and every other one is VDD_AO. The upper row therefore has VDD_SW and VSS alternating
over its tiles and a VDD_AO bump at each end (B2_0 and B2_10 of the map), where it stands over an end region beyond the
tiles. The map holds 13 VDD_AO, 4 VDD_SW and 16 VSS bumps. Each tile sits under two or three bumps of its own row, at
least one of them its supply. The bump map is a generated file in the project and is also the sign-off's list of power
sources.

The static-drop limit is 3% per rail at 1.25 times the dense workload's power with all eight tiles decoding, each SRAM
counted at 3 mW on top of its Liberty figure. Static drop scales with power, and the drops of the two levels add::

   limit at the workload's own power = 3.0% / 1.25 = 2.4%
   top grid (bumps to tile and cell pins)     2.0%  = 14.0 mV at 0.70 V
   inside a tile (M6 pins to cell pins)       0.4%  =  2.8 mV at 0.70 V

Test
----

Scan replaces every flip-flop with SDFH and stitches the chains by placement. Chains never cross a power domain or a
clock domain: each tile has two chains, and the top has two chains of clk logic, one of hclk logic and one of tck logic,
20 in all. The switched tiles' chains reach their scan pins through their clamps. While test_mode is high the clamp
enable comes from the TAP, so scan runs either with VDD_SW on and the clamps open, or with VDD_SW off, the clamps
closed and only the always-on chains in use. The switched row's clock gate has SE on scan_en, so shift reaches the row.

The test access port has the IEEE 1149.1 state machine and instruction register (BYPASS, IDCODE, MBIST control and
status) and no boundary-scan register. The BIST takes the SRAMs only while a core enable bit, reset by rst_n, is set and
the decoder is idle, and runs March MS of the thesis summary "Methods and algorithms of built-in RAM testing"
(chapter 2) without its two delay elements::

   up(w0); up(r0,w1,w0,w1); up(r1); down(r1,w0,w1,w0); up(r0)

on each selected SRAM in turn, at clk, with all-zero and all-one words. The reference leaves the first, third and last
elements free in direction, and these run ascending. The direction marks of the second and fourth elements are hard to
read in the available text of the reference, and this specification reads them as ascending and descending, the usual
form of the test. One SRAM takes 11 x 256 = 2,816 operations, about 2.8 us at 1.0 GHz.

Sign-off
--------

The levels are ufd_tile and ufd_top, configured in signoff/ufd_tile.toml and signoff/ufd_top.toml, each including its
locked limits file. The tile's port budgets above, the crossings, utilization, skew and insertion are the project's.
The project's own scripts cover what the sign-off command does not measure: flat timing across the hierarchy, the SLVT
share per level, tile utilization and aspect, channel widths, pin edge and order, a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown after reset, the four-state d = 9 run on the
final netlists with the switched tiles' outputs unknown, BIST on both SRAMs in final-netlist simulation, and the IR
split between the levels. The dense workload's round_cycles figure, measured by the testbench, is a goal of the top's
sign-off with a maximum of 900.
