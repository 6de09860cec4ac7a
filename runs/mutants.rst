Mutant draws
============

First draw
----------

``signoff run signoff/ufd_top.toml --only mutants`` took 861 s. The bench caught 21 of 30 mutants over all modules
(26 needed) and 13 of 20 in control logic (14 needed), with two more of each proved equivalent. Most survivors lie in
one vertex of one tile, for example a stuck ``active`` term in the slot need of u_tile_3's vertex (2,1,3), a stuck
``!bflag`` in the piece parity of u_tile_4's vertex (3,3,2), and an inverted growth bit on an east-boundary edge of
u_tile_4. Such a vertex is reached only by an error pattern that the twelve runs happen not to contain there. The
others are the switched row's clock gate test pin (scan_en inverted at SE), one condition of the arbiter's forest
walk, and the iteration counter's increment condition, which only the masked iteration field of the header shows.

The fix is better tests: directed cases that put a defect next to every boundary kind in the switched tiles, a
check of the header's iteration count against the model's statistics, and a scan-mode run. The design is not changed
to remove a survivor.

Both levels passed ``signoff --early`` on their placed DEF files (tile: lock, placement, exceptions, constrained and
sdc; top: the same, with 21 exceptions and the resets timed by set_max_delay alone).

Second draw
-----------

The draw is the same as the first, since the RTL did not change. It ran on commit cc22f8f with uncommitted bench,
vector and model generator changes, which add these checks:

* The header's iteration count is compared with the model's, instead of masked. The vectors now carry the model's
  count, and the bench expects at least 1. This alone catches the iteration counter's increment condition and the
  slot need of u_tile_3's vertex (2,1,3).
* The case edge_sweep (directed run) puts a pair of events on every inner spatial edge, single events on the
  boundary edges and timelike pairs at every position, each in a step of known iteration count, and lone events on
  the east boundary at d = 11, which lies in tile 4. A stuck growth of one edge then changes the count.
* The case mixed (power_cycle run) adds random rounds at d = 3, 13 and 15 with p = 0.08 to 0.1. The d = 3 rounds
  reach the east boundary of column 1, and the d = 15 rounds reach the forest's boundary toggle on slot 6 and a
  wave parent through the newer slice in u_tile_1.
* The registers run writes POWER = 0x7 at once and then ROW_ACTIVE within the row's 16 reset cycles, which must be
  refused. The mbist run starts the BIST with rounds queued and ENABLE at 0, which must be dropped.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 571 s
   all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   pending/* fail nothing fails under the pending row ufd_top:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - level and draw
     - first draw
     - second draw
     - needed
   * - ufd_top, all modules
     - 21 of 30
     - 28 of 30
     - 26
   * - ufd_top, control logic
     - 13 of 20
     - 17 of 20
     - 14
   * - ufd_tile, all modules
     - 27 of 30
     - 27 of 30
     - 26
   * - ufd_tile, control logic
     - 16 of 20
     - 16 of 20
     - 14

Five survivors remain at the top.

* 17, u_tile_4's west bank data bit 16 inverted before its clamp. The bit is a slot bit of the beat that tile 2's east
  bank receives, and east and south banks do not read slot fields, so no output of ufd_top depends on it.
* 25, the row clock gate's SE pin inverted, so the row clock runs while ROW_CLK_EN is 0. The row is held in reset
  whenever its enable is 0, gets 16 reset cycles after every restart and is clamped meanwhile, so no port of the RTL
  shows the clock. The tiles' scan chains, which would, exist only in the netlists.
* 99, the forest's token clear taken outside the walk's pick cycle. It can drop an odd slot that waits while another
  slot's walk runs, and no case produced a record that this changes.
* 103, the slot need of u_tile_6's vertex (2,3,0) stuck at 1. An extra slot for a piece without cross-tile growth
  changes no record unless the tile then overflows, which needs exactly 16 other pieces of tile 6 to need a slot.
* 105, ``!bflag`` stuck at 0 in the piece parity of u_tile_4's vertex (3,3,2). That vertex is the label of an
  unslotted piece only when the piece holds no other vertex than (3,3,3), and any growth of such an odd piece
  crosses into tile 5 or 6 and takes a slot, so the term appears unreachable.

The tile's draw (``signoff run signoff/ufd_tile.toml --only mutants``, 298 s, mutants placed in all eight
instances) keeps its seven survivors: the half growth of the north edge of vertex (3,1,3), where the newest slice's
future boundary is reached in the same iteration, the slot need terms ``growth_w != 0`` of (1,0,0) and
``other_n != 0`` of (3,0,0), the neighbour term of (0,0,3), preset_q stuck at 0 and its reset value, and
u_ctrl.answer_load stuck at 1. None of the new cases reaches them, and both bars are met without them.

The pending row ufd_top:mutants was removed with these tests (commit 512d5e8). The bench itself passes on the
RTL at both levels (``--only lock,design,bench``, 22.1 s for the twelve runs at the top and 22.3 s at the tile), and
coverage stays at 98.6% of lines and 95.9% of branches at the top and at 98.8% and 97.8% at the tile.

Third draw
----------

The RTL is unchanged, so the draw is the same. A loader variant that was tried for the rtl item (runs/signoff_tile.rst)
left one new survivor at the top, its row term of u_tile_2 stuck at 0, because no case placed an event on the east
boundary of tiles 2 and 3 (d = 7 and 9 in row 0). The case edge_sweep now also puts lone events on the east boundary
at d = 9 and 7 in every row (commit 5eb179c); the variant was taken back, and the test stays. The whole runs tile-5 and
top-5 (aa5eabe) and tile-6 and top-6 (1d8a451) give the same figures as the second draw: 28 of 30 and 17 of 20 at the
top, 27 of 30 and 16 of 20 at the tile, with the survivors listed above.

Fourth draw
-----------

Release 1.1 changed the RTL (clock gates at both levels, and the unloaded register bits of the tile taken out), so
the draws are new. The whole runs tile-10 and top-9 (commit 069cc26) catch 27 of 30 and 16 of 20 at the tile and 29
of 30 and 17 of 20 at the top. The survivors are the same faults as before under new numbers: at the tile the north
half growth of (3,1,3) (11), the slot need terms of (1,0,0) (19) and (3,0,0) (91), the neighbour term of (0,0,3) (99),
preset_q stuck at 0 and its reset value (23 and 100) and u_ctrl.answer_load stuck at 1 (98); at the top u_tile_4's
west bank bit 16 before its clamp (17), the forest's token clear (101), the slot need of u_tile_6's vertex (2,3,0)
(105) and ``!bflag`` in the piece parity of u_tile_4's vertex (3,3,2) (107), each for the reason given above. The
row clock gate's SE pin is no longer drawn. No survivor lies in a clock-gate enable: the lockstep check
(make check-gating) fails on a gate that opens one cycle late, which the bench alone would not see.

Resets of the round controller's events
---------------------------------------

One fault outside both draws passed every test of release 1.8: the overflow event of the round controller
(``event_overflow`` in rtl/ufd_round_ctrl.sv) without its reset. The event is a one-cycle pulse at the end of a step
whose round overflowed, and no test reset the core while it was high. Held through such a reset, it reaches the
register file once the reset ends, which counts an overflow that no round after the reset had. At power-up the
four-state runs load it with 0 at the first edge, while the synchronized reset is still unknown, so they do not show
it; runs of the bench under Verilator with random starts showed it in one of nine seeds.

tests/regs/ufd_event_reset_tb.sv (make check-event-reset, and an extra bench of the top's configuration, so the
mutants and coverage checks run it in CI) plays segment 0 of the case overflow once without a reset, then eleven
times with a core reset that takes hold at one of the eleven clk edges before that run's overflow interrupt. Copies
of the RTL with one reset removed, on commit 40d6826:

.. list-table::
   :header-rows: 1

   * - register without its reset
     - bench
   * - event_overflow
     - fails in trial 6 (reset taking hold 837 cycles after beat 0): OVERFLOW_COUNT 1, IRQ_STATUS 0x02, ahb_irq high
       with every source enabled
   * - event_record
     - fails in trial 6: ROUNDS 1
   * - event_late
     - fails in trial 6: LATE_COUNT 1, IRQ_STATUS 0x01, ahb_irq high
   * - event_round_end
     - passes
   * - event_round_cycles
     - passes
   * - event_round_end and event_round_cycles
     - fails in trial 6: MAX_CYCLES 825

No output can show either of the two passing faults alone. event_round_end held through a reset reaches MAX_CYCLES
with the register file's copy of the cycle count, which the reset cleared, and 0 is not greater than the 0 of
MAX_CYCLES. A clearing read in that cycle loads 0 as well. event_round_cycles is loaded in every cycle and read only with event_round_end, which
the reset clears. Nothing else reads either signal.

On a clone of 40d6826 with the overflow event's reset removed, ``signoff run signoff/ufd_top.toml --only mutants``,
the check that CI runs, failed after 397 s before drawing a mutant:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 397 s
           error run: with no mutant on, run default of ufd_event_reset_tb does not pass on the RTL as Yosys reads it:
           BENCH FAIL, after: 11542.5 ns ERROR event reset: trial 6: after the core reset ROUNDS 0 LATE_COUNT 0
           OVERFLOW_COUNT 1 MAX_CYCLES 0 IRQ_STATUS 0x02, expected all 0

CI on a clean clone of d0cd59a, with the bench among the extra benches, passed in 21.9 minutes. The draws are those
of the release run: 28 of 30 and 17 of 20 at the top, 26 of 30 and 17 of 20 at the tile, with the same survivors.

Release 1.8
-----------

Release 1.8 changed the tile's RTL (runs/rounds_1_8.rst), so both draws are new in part. Working runs on commit
0853dd2 (``--only lock,design,bench,mutants``) catch 26 of 30 and 17 of 20 at the tile, by the design's own bench
alone. Before the case overflow gained its second segment, the tile's draw caught 25 of 30 (83.3%, under the 85% bar)
and 16 of 20. The top's draw on the same RTL without that segment caught 28 of 30 and 17 of 20.
The release run (``make signoff`` at 70007a4) gives the same figures: 26 of 30 and 17 of 20 at the tile, 28 of 30
and 17 of 20 at the top, by the design's own bench alone too, with the survivors below.

At the tile the survivors are the east bank's o_valid reset (4), the north half growth of (3,1,3) (11), preset_q
stuck at 0 and its reset value (21 and 100), the slot need term ``other_n != 0`` of (3,0,0) (90) and u_ctrl.answer_load
stuck at 1 (97), for the reasons above. The slot need term ``growth_w != 0`` of (1,0,0) stuck at 1 (17) and the
neighbour term of (0,0,3) (99) are caught now: the case overflow holds a second segment of three rounds in which tile
4 has exactly 16 slot requests, and one request more overflows it (tests/cases/README.rst). One survivor is new:

* 29, ``slotted`` stuck at 0 in the registration's boundary flag of vertex (3,3,2), so a slot whose label vertex is
  (3,3,2) is registered without its boundary flag. Only a piece within (3,3,2) and (3,3,3) has that label vertex. A
  full boundary edge of either vertex (F, or E_b of (3,3,3)) needs two iterations in which that vertex is odd, and
  those fill its W edge to (3,3,1) or its N edge to (3,2,3) too, which puts a vertex of lower index into the piece.
  No label vertex at (3,3,2) therefore carries the boundary flag.

At the top the survivors are 14 and 17, the slot need of u_tile_6's vertex (2,3,0) (106) and ``!bflag`` in the piece
parity of u_tile_4's vertex (3,3,2) (108), for the reasons above, and one new one:

* 112, the phase term of u_tile_6's strip-end detection stuck at 1, so that the detection may fire in any phase while
  strip_seen is 0. strip_seen is 0 outside PIECES, FLOOD and EXCHANGE only from a core reset to the first strip end.
  After the reset every vertex's done flag rises at the first edge, since no parent is set and the array's gates
  reset open, so the mutant's detection fires in IDLE two edges after the reset, with the array closed and every
  event 0: it clocks no label and finds no odd root. Its flags are written again by the real detection of every ITER
  before they are read, and the first command reaches the tile at least about seven cycles after the reset. A copy
  of the RTL with the mutant in tile 6 alone gave the same port traces as the RTL in the dense-late bench, every test
  of the top bench and five cases with an adjacent odd pair in tile 6 in the first decode after a reset.

Release 1.7
-----------

Release 1.7 changed the RTL of both levels, so both draws are new in part. The release run catches 28 of 30 and 17 of
20 at the top and 26 of 30 and 16 of 20 at the tile, every figure by the design's own bench alone too.

At the top, three of the four earlier survivors remain: u_tile_4's west bank bit 16 before its clamp (17), the slot
need of u_tile_6's vertex (2,3,0) (106) and ``!bflag`` in the piece parity of u_tile_4's vertex (3,3,2) (108), for
the reasons above. The forest's token clear is caught now. Two survivors are new:

* 14, the pop of the north-edge responder of tile 2's column stuck at 1. A responder's queue holds only the beats of
  its tile's own exchange, which the tile takes while its inbound ready is 1 from the start of that exchange, so a
  pop with nothing ready never happens in a legal sequence.
* 93, the load condition of u_tile_2's north bank stuck at 1 for o_stamp alone. The register then takes a stamp after
  the last slice while o_valid is 0, and the responder beyond it copies the stamp only with o_valid, so no port of the
  top sees it.

At the tile, six of the seven earlier survivors remain (11, 19, 23, 91, 98 and 99 of the numbers above). One is new:
4, the reset of the east bank's o_valid lost. During a core reset the link queue beyond the bank is in reset too and
shows ready, while the bank's slice count is reset to its end, so the bank's valid falls within two cycles of the
reset without its own reset; no legal reset, at least three clk cycles long (doc/interface.rst, Resets), leaves it
set. A bench that resets the core while the east banks hold beats was written for it
(tests/resets/ufd_exchange_reset_tb.sv, make check-exchange-reset): it passes on the RTL and fails on a bank whose
valid is held through the reset, but run as an extra bench of the tile's configuration (``--only mutants``, 440 s) it
did not catch this mutant, for the reason above. It stays a project check, and not an extra bench.

Release 1.6
-----------

Release 1.6 changed the RTL of five top units and none of the tile's. The top's draw in the working run top-k and in
the release run catches 29 of 30 and 17 of 20, with the four new benches counted as extra benches, and its survivors
are the same four faults under the same numbers: u_tile_4's west bank bit 16 before its clamp (17), the forest's
token clear (101), the slot need of u_tile_6's vertex (2,3,0) (105) and ``!bflag`` in the piece parity of u_tile_4's
vertex (3,3,2) (107). The tile's draw is unchanged, with its seven survivors. The mutants check of the top took 66
minutes in run top-k, on a machine shared with DRC draws, since every surviving mutant runs every bench.
