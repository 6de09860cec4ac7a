Decoder tile
============

ufd_tile holds 16 x WINDOW vertex units, one for each stabilizer of its 4x4 patch in each slice of the window, and the
units that load them, join them to the neighbouring tiles and peel their corrections. The vertex array does the work
that grows with the patch: growth, the settle, piece parity, and the spanning forest of the peel all run in every vertex
at once, one step a cycle. The other units only sequence the array, assign slots and format beats. The ports and the
commands are specified in `the interface <interface.rst>`_, the decoding rules in `the plan <plan.rst>`_, and the halo
and merge protocol in `the protocol <protocol.rst>`_.

Units
-----

Cell counts come from a first synthesis in RVT cells at the slow corner, before placement, at WINDOW 4. The whole tile
flattened gives about 24,700 cells, of which about 3,100 are flip-flops. The unit figures were taken with the units
other than the vertices kept apart, which adds about 1,000 cells in total.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15

   * - module
     - function
     - cells
   * - ufd_vertex (x 64)
     - label register and seven-way minimum, growth of the owned edges, piece flags, parent and stripping state, the
       vertex's correction marks
     - 19,400 with the array wiring
   * - ufd_loader
     - input registers, the window of round-slices, carry of the timelike corrections, active positions and edges
     - 500
   * - ufd_halo, ufd_halo_bank (x 4)
     - one bank per side with an outbound slice register and WINDOW inbound slices
     - 2,700
   * - ufd_peel
     - slot assignment, registration beat, parity answer, joining marks, correction beat
     - 1,600
   * - ufd_tile_union
     - owned cross-tile edges in union order, duplicate pairs dropped
     - 1,000
   * - ufd_tile_ctrl
     - command decode, phase sequence, reductions over the array, merge beats, status
     - 600

The vertex of slice s, local row lr and local column lc has index s*16 + lr*4 + lc, as its label does. Its neighbours
are indexed W, E, N, S, T- (older slice) and T+ (newer slice). Sides are those of the mesh in the tile's own frame: n
faces row 0, s higher rows, w column 0 and e higher columns.

Vertex unit
-----------

.. list-table:: Registers of one vertex
   :header-rows: 1
   :widths: 22 10 68

   * - register
     - bits
     - contents
   * - label
     - LABEL_W
     - the settle label, then the value flooded from the label vertex (slot, odd code or all ones), then the reached
       flag of the wave in FINAL
   * - parent
     - 6
     - one-hot direction of the parent in the last settle or wave, zero at a root
   * - takes, preset_q
     - 7
     - the six compare results and the preset flag of the last cycle
   * - growth_w
     - 2
     - W edge, the W boundary edge at c = 0, or the own half of the W cross-tile edge at lc = 0
   * - growth_n
     - 2
     - N edge, or the own half of the N cross-tile edge at lr = 0
   * - growth_t, growth_f
     - 2 each
     - T edge (slices 1 and up), F edge (newest slice only)
   * - growth_e
     - 2
     - E_b edge (lc = 1 and 3), or the own half of the E cross-tile edge (lc = 3)
   * - growth_s
     - 2
     - own half of the S cross-tile edge (lr = 3 only)
   * - odd
     - 1
     - the vertex's cluster was odd at the last answer
   * - needs_slot, bflag
     - 1 each
     - OR over the piece of the slot rule and of the full boundary edges
   * - done, subtree_parity
     - 1 each
     - stripping state

Edges grow only at the grow cycle of ITER, by the odd flags of their vertex ends, capped at 2. An edge that touches an
inactive vertex never grows, so full always implies active. needs_slot and bflag take the OR of the vertex's own bit and
those of its neighbours over full edges in every clocked cycle, except that needs_slot holds in EXCHANGE, whose inbound
halves belong to the next iteration. Pieces only merge within a step, so these flags are never cleared between LOAD and
LOAD.

Label loop
~~~~~~~~~~

The loop runs from the label register of each neighbour through an OR with the inverse of the edge's full flag, which
turns a neighbour across a growing edge into all ones, then through three levels of compare-select, then through the
preset multiplexer back into the label register. The first level compares self with W, E with N and S with T-, the
second the first two results and T+ with the third, the last the two survivors. A strict compare keeps the earlier input
on a tie, so the winner is the first input in the order self, W, E, N, S, T-, T+ that holds the minimum.

Nothing else sits in the loop. The full flags and the presets come from registers that do not change during a settle.
The six compare results are registered, and the parent and the change flag are decoded from them a cycle later. One
vertex synthesized alone in RVT at the slow corner gives 15 cells and 0.82 to 0.90 ns from register to register before
placement, against 1.04 ns left after the clock uncertainty and the setup time. In the flattened tile it is the longest
path outside the fanout of the control registers.

Phases
------

S below is the number of settle steps that change a label, which is the largest distance from a label vertex to a
vertex of its piece, and S_w the same for the wave of FINAL. Each command reaches the phase sequence two cycles after
ctl_valid, through the input register and the decode.

.. list-table:: ITER
   :header-rows: 1
   :widths: 18 20 62

   * - phase
     - cycles
     - work
   * - grow and settle
     - S + 4
     - Edges grow and every label is preset to its own index in the same cycle. The minimum then runs until a step
       changes nothing, which the control sees two cycles later through the registered change flags and their OR.
   * - slots
     - WINDOW + 4
     - Every label is set to all ones, the slots are assigned one slice of label vertices a cycle, and each label vertex
       with a slot is preset to it.
   * - flood
     - S, at least 1
     - The minimum spreads each slot over its piece, after which every vertex of a slotted piece holds its slot.
       With the cycle in which the last slots are preset, each slot has S + 1 cycles.
   * - strip
     - at most S + 5, beside the slots and the flood
     - Stripping over the settle tree gives each label vertex the parity of its piece. The tree is at most S high, so
       the strip ends at least WINDOW cycles before the exchange. When it ends, each label vertex of an odd piece
       without a slot is preset to the odd code, which the minimum spreads over the piece in S + 1 cycles, and the
       registration scan reads four slots a cycle.
   * - exchange and merge
     - about WINDOW + 3 for the beats, then one a union
     - The banks send and take one beat a slice on each side from the end of the flood. REG goes out when the
       registration scan ends, the unions when every inbound beat has arrived, then END. The tile then waits for PARITY
       and for the odd code to have spread.
   * - apply
     - 1
     - The answer is applied, and sts_done rises with sts_odd.

.. list-table:: LOAD, CLEAR and FINAL
   :header-rows: 1
   :widths: 18 20 62

   * - phase
     - cycles
     - work
   * - LOAD, CLEAR
     - 3 to sts_done
     - The loader shifts the window (or empties it), then every vertex clears its growth, flags, parent and marks, and
       takes its event as its odd flag.
   * - FINAL merge
     - about 5 + unions
     - REG from the register of the last ITER, the same unions, END.
   * - wave
     - S_w + 4
     - Sources are preset to 0, every other label to all ones, and the minimum spreads from the sources.
   * - marks
     - until MARK_END
     - MARK beats have already set the joining marks while the wave ran.
   * - strip
     - about S_w + 4
     - Stripping over the wave's forest with the residuals.
   * - emit
     - 2 or more
     - The correction beat is registered and held until cor_ready. The carries are kept for the next LOAD.

On the dense workload at distance 15 and WINDOW 4, S averages about 5. A tile sends its REG 24 cycles after the
start of its grow on average, and its exchange takes WINDOW + 3 cycles when its neighbours start theirs at the same
time, as a third of the exchanges did in a run of 4,000 rounds. The others wait for a slower neighbour.

Phase register
~~~~~~~~~~~~~~

The phases above are the states of the control unit's phase register. The last two columns say whether the clock gates
of the vertex array and of the peel unit are open in each state (see the plan, section Clock gating).

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 10

   * - state
     - covers
     - array
     - peel
   * - IDLE
     - waiting for a command; NOP answers at once
     - closed
     - closed
   * - RESET
     - LOAD and CLEAR after the window has moved
     - open
     - open
   * - SETTLE
     - grow and settle of ITER
     - open
     - closed
   * - PIECES
     - slots, strip
     - open
     - open
   * - FLOOD
     - flood of the slots, end of the strip
     - open
     - open
   * - EXCHANGE
     - halo exchange, registration and unions, wait for PARITY and for the odd code's flood
     - open until the odd code has spread
     - open
   * - APPLY
     - the parity answer applied
     - open
     - open
   * - MERGE
     - FINAL merge (REG, unions, END)
     - closed
     - open
   * - WAVE
     - wave of FINAL
     - open
     - open
   * - MARKS
     - wait for MARK_END
     - closed
     - open
   * - STRIP
     - strip of FINAL
     - open
     - open
   * - CAPTURE
     - the correction beat registered
     - open
     - open
   * - EMIT
     - the correction beat held until taken
     - closed
     - open

The merge input register, the decode of the beats that the tile waits for and sts_error are in the control unit on the
free clock. A PARITY, MARK or MARK_END beat that the tile does not wait for sets sts_error and changes nothing else.
The peel unit takes PARITY only in EXCHANGE and MARK only from the end of the merge to MARK_END, when its gate is open.

Decoding rules
--------------

Pieces and labels
~~~~~~~~~~~~~~~~~

Every settle starts from the vertex's own index, so a label reaches a vertex at its distance from the label vertex, and
the parent recorded at the last change is the first neighbour, in the order above, that is one step nearer. The parents
thus form a breadth-first tree of each piece, and the label vertex is the only vertex of its piece whose parent stays
zero. The tile identifies label vertices by that zero parent from then on.

Piece parity, boundary flag and slot rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A vertex is done once all its children are done, and then takes as subtree parity its residual XOR those of its
children. In ITER the residual is the event, so each label vertex ends with its piece's parity. The flags bflag and
needs_slot reach the label vertex over full edges within S steps, so they are complete when the settle ends. A
vertex's own slot bit is set when it has an active cross-tile edge on any side whose own half, or whose other half in
the inbound bank, is not 0. The inbound bank still holds the previous exchange at that point, because its ready rises
only after the flood.

Slots
~~~~~

The peel unit reads the requests (label vertex with needs_slot) of one slice a cycle, in ascending label order. Each
request gets the count of requests before it in the slice plus the running base. A count of 16 or more gives no slot,
sets sts_overflow, and leaves the piece even: its label stays all ones, so it grows no edge, its halo beats carry slotted
0 and it joins no union. Once the strip has ended, the registration beat is built four slots a cycle: the label vertex
whose label equals the slot number contributes its parity and bflag.

Unions
~~~~~~

ufd_tile_union forms a candidate for every owned cross-tile edge (W side at lc = 0 with tx >= 1, N side at lr = 0
with ty = 1) that is active, whose own half plus the received half is at least 2, and whose two ends have slots. It
takes the candidates in the order slice, side (W before N), position, one a cycle, and drops a pair of slots equal to
one of the last four pairs it sent in the pass. The other slot is the neighbour's tile index (k-2 on W, k-1 on N) with
the four slot bits of the beat.

Parity answer
~~~~~~~~~~~~~

In one cycle every vertex applies the answer. A vertex with a slot takes the answer's bit of its slot, and a vertex
without one is odd when its label holds the odd code, which only a piece with parity 1, no boundary flag and no
slot request receives. sts_odd is the OR over the label vertices of that same condition.

Final pass and peel
~~~~~~~~~~~~~~~~~~~

FINAL has no grow, so the pieces, slots, halves and inbound banks of the last ITER are unchanged, and the union
generator produces the same list from them. The labels still hold the slots until the wave starts, which is after END.
Each MARK beat sets a joining mark at (slice, side, position), and a vertex's residual is its event XOR its joining
marks.

The wave presets as sources every vertex with a full boundary edge and every label vertex whose bflag is 0, which is
the label vertex of each piece without the boundary flag. The minimum over the reached flags then gives each vertex the
first reached neighbour in the order W, E, N, S, T-, T+ as parent, because ties keep the earlier input. Stripping over
this forest marks the edge to the parent when the subtree parity is 1. A source with a full boundary edge passes it into
the first of W, E_b and F that is full. A source without one keeps it, which only LIMIT or OVERFLOW can leave set.

A W or N edge inside the tile is marked when either end marked it toward the other. The correction beat takes the W and
N marks of slice 0, the W boundary and E_b marks of the slice-0 sources, the joining marks of slice 0 on the owned W
and N sides, and the T marks of slice 1 as carries. The loader adds the carries to the events of the new slice 0 at
the next LOAD.

Halo banks
----------

Each bank sends the beats of slices 0 to WINDOW-1 from its outbound register, loading a beat only while the register is
empty, and takes WINDOW beats into its inbound slices while its ready is high. Both start with the exchange, after the
flood. A received beat is compared with the tile's own stamp of that slice and with its own view of each edge's active
bit, and a mismatch sets sts_error. The W and N banks keep the half, the slotted bit and the slot of each field, the E
and S banks only the half. LOAD and CLEAR clear the inbound slices, so that the first iteration of a window sees no
halves.

Status
------

sts_done is registered and falls in the second cycle after ctl_valid. sts_error is sticky until reset and is set by a
halo mismatch and by a PARITY, MARK or MARK_END beat that the tile does not wait for. sts_overflow is cleared by LOAD
and CLEAR.
