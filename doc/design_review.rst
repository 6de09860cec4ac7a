Design review
=============

The plan was reviewed before design work, in three passes (ordinary operation, limits and mode changes, budgets) and
then in a second review of the decoding rules. The specification was then reviewed on its own (rows SP-1 to SP-11). Each row is a fault shown with a concrete case, the fix that the
specification now carries, and the test or run that must cover it. Cases are the vectors of tests/cases, which the
testbench compares bit for bit with the reference model, and bench runs are selected by the testbench's +test
argument.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At d = 9 the east boundary edge of column 7 was the west edge of column 8, in a switched-off tile, so about a
       quarter of the rounds lost a correction.
     - high
     - A vertex in the last active column owns its east boundary edge, which rides in the record's header.
     - bench run d9_swoff (cases d9 and east_boundary), the four-state d = 9 run on the final netlists
   * - DR-2
     - Subtree parity taken over union-find parent pointers marked only one of two chained joining edges (three pieces
       across tiles 2, 3 and 5), and a model with the same rule agreed.
     - high
     - Parent pointers serve finds only; a final merge pass builds the forest of joining edges, and marks come from
       stripping its leaves.
     - case three_pieces in the bench's directed run, and the bench's check that every record cancels the events of
       its commit round
   * - DR-3
     - A cluster that reached the boundary through its higher slot was rooted at the lower one, so a defect in tile 4
       stayed unpaired.
     - medium
     - Each tree is rooted at its smallest slot whose piece has the boundary flag.
     - case boundary_root in the directed run
   * - DR-4
     - The first round after a reset or a distance change formed its events against an unwritten or stale row, and
       commits of rounds that never arrived emitted records.
     - high
     - A first-round flag forms the events against zero; an empty commit slice emits no record.
     - bench runs reset_core and distance_change (case first_round), the four-state run after reset
   * - DR-5
     - A beat that arrived during a late round's peel shifted the window under the commit round.
     - medium
     - The round buffer is the queue, a round is loaded only at the barrier, and a full correction log holds the next
       step.
     - bench run backpressure (full queue, cor_ready held low until syn_ready falls, every step late under LIMIT 1)
   * - DR-6
     - Scan shift through the clamp and clock-gate enable registers clamped the switched outputs and stopped the row
       clock on about half the shift cycles.
     - medium
     - The row's clock gate has SE on scan_en, and under test_mode the clamp enable comes from a TAP bit off the chains.
     - scan shift simulation through every chain, with VDD_SW on and with the row off
   * - DR-7
     - With trst_n low and tck stopped the TAP kept its power-up state, so a start bit at 1 could run the BIST while
       decoding.
     - medium
     - The TAP controller and update registers reset asynchronously on trst_n; the BIST needs a core enable reset by
       rst_n and an idle decoder.
     - bench run reset_tap (power-up with tck stopped and trst_n low through decoding, trst_n in mid-BIST)
   * - DR-8
     - At WINDOW 5 a one-port table with a three-cycle update and a full parity answer took 910 to 1,020 cycles a round.
     - high
     - One union per distinct slot pair, entries owned per tile, one union a cycle with a parallel update, and a
       one-beat parity answer per tile.
     - bench run dense_workload (figure round_cycles), and the model's iteration and union counts at WINDOW 5
   * - DR-9
     - A seven-way minimum of 10-bit labels in LVT took about 1,050 ps against 1,025 ps available, so only SLVT met it.
     - medium
     - Labels are tile-local indices of 6 or 7 bits and the halo carries slots, for about 935 ps in LVT.
     - placed timing of the label loop at SS, and the SLVT share per level
   * - DR-10
     - The requirements settle a vertex over all six neighbours, while labels here cross no tile edge.
     - low
     - None to the design; the plan states the reading and its reason (slots name pieces only with tile-local labels).
     - the bit-exact compare of the directed and dense_workload runs
   * - DR-11
     - The port was called IEEE 1149.1 although it has no boundary-scan register or its instructions.
     - low
     - The port is described as having the 1149.1 state machine and instruction register only.
     - bench runs registers (BYPASS, IDCODE, an unused code), mbist and reset_tap (MBIST control and status)
   * - DR-12
     - About 850 wires pass the spine's centre against about 820 tracks of a 30 um spine, and the upper row's long
       links were understated.
     - low
     - The spine is sized from the largest wire count along it (1,380, between slots 2 and 3) and is 56.97 um; link
       lengths are stated.
     - the top's global route overflow map (a spine sized for the centre overflowed there)
   * - DR-13
     - Two 58 um tiles and a 30 um spine needed 146 um against a 145 um die.
     - low
     - The die height is derived from the tile rows, the spine and the edge margins.
     - the floorplan check in CI (make check-floorplan)
   * - SR-1
     - The newest slice had no open time boundary, so a lone measurement error there grew for 14 iterations and
       committed a false correction.
     - high
     - The future boundary edge F on every vertex of the newest slice, left out during a flush step and never emitted.
     - case newest_measurement in the directed run
   * - SR-2
     - Clusters grew into slices that had never received a round, and corrections routed through them were lost.
     - high
     - Vertices of empty slices are inactive, and no edge that touches them grows.
     - case west_chain in the directed run (events in the first round after reset, older slices empty)
   * - SR-3
     - Only the owning tile learned that a joining edge was marked, so the other end's half of the correction was lost.
     - high
     - Every mark goes to the tiles at both ends of the edge, with its position in each tile's frame.
     - case row_edges in the directed run
   * - SR-4
     - A full round buffer overwrote the previous round that the next events were formed against.
     - medium
     - The round controller keeps the previous syndrome in a register and never reads the buffer for it.
     - bench run backpressure (cor_ready held low until the queue fills with ENABLE clear), and ``make bench-stall``
       (queue_stall: the log and the queue full with decoding on, syn_ready low for 20 rounds, runs/bench_stall.rst)
   * - SR-5
     - The slot rule gave no slot to a cluster growing into a quiet vertex of the next tile, so its union was never
       sent.
     - high
     - A piece gets a slot when a cross-tile edge at it has grown from either side, counting the other half received
       in the previous exchange, which carries 0, 1 or 2.
     - case lone_event in the directed run
   * - SP-1
     - After a core reset DIST read 15 while the switched row was inactive, so a decoder enabled at once ran d = 15
       on four tiles.
     - high
     - DIST resets to 9, the largest distance the always-on row serves.
     - bench run registers (reset values)
   * - SP-2
     - The prose said rows 0 and R-1 have no boundary edge while the edge table gave them one.
     - medium
     - None to the design: boundary edges join only the first and last active columns. The prose is the rule.
     - the model's tests at d = 3 to 15 (case distances)
   * - SP-3
     - A piece left without a slot by OVERFLOW could set sts_odd, so an overflowing round would iterate to the limit.
     - medium
     - Such a piece is even and never sets sts_odd.
     - case overflow in the directed run (records equal the model's, no LIMIT flag)
   * - SP-4
     - A fast neighbour's halo beats could overwrite the halves of the previous exchange before a slow tile read them.
     - medium
     - Already handled: the inbound bank is ready only after the tile has used the previous exchange.
     - halo_merge Murphi model, broken variant 2
   * - SP-5
     - A FLUSH written with ENABLE at 0 waited for a queue that was never drained.
     - medium
     - A flush drains the queued rounds first, whatever ENABLE is.
     - bench run mbist: a FLUSH written with ENABLE at 0 behind queued rounds decodes them and commits, with ENABLE
       left at 0
   * - SP-6
     - The round budget needed duplicate unions dropped, but the rule was optional.
     - medium
     - A tile drops a union whose slot pair equals one of the last four it sent. The result does not depend on it.
     - FIGURE round_cycles of the dense_workload run
   * - SP-7
     - The window depth was chosen on area alone, though WINDOW 5 overflows 18.6% of dense rounds.
     - medium
     - WINDOW 4 is nearest the planned size and overflows 2.7% of dense rounds (runs/window.rst).
     - the model's statistics (doc/model.rst)
   * - SP-8
     - The periphery's BIST start condition was weaker than the interface's and could overwrite queued rounds.
     - medium
     - The BIST starts only with CORE_ENABLE and the decoder idle, and syn_ready is low while it owns the SRAMs.
     - bench run mbist (START while decoding, and START with rounds queued and ENABLE at 0)
   * - SP-9
     - The BIST pass and fail bits could reach tck a cycle after done.
     - low
     - None yet: the crossing bound equals their lead. Listed.
     - bench run mbist (MBIST_STATUS captured every 13 tck cycles through a run, and a capture with done set must
       hold the final pass and fail bits)
   * - SP-10
     - The scan procedure left tms and trst_n free, so the TAP could reset and close the clamps during shift.
     - low
     - The TAP is loaded first, then tms is held 0 and trst_n 1 during shift and capture.
     - scan shift simulation (make check-scan)
   * - SP-11
     - LATE and MAX_CYCLES stop at the record's commit, about 10 cycles before the last correction beat.
     - low
     - None to the design: both counts are specified to the commit, and the bench's figure to the last beat.
     - bench run dense_workload

Clock gating
------------

The clock-gating plan of release 1.1 (the plan, section Clock gating) was reviewed before its RTL, against the
requirements and the specification alone. Rows CG-1 to CG-8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - A vertex and its timelike neighbours sit behind different slice gates, so the label loop's T- and T+ paths
       cross gated branches. With 14 ps of setup slack in release 1.0, 5% OCV on 120 to 170 ps of unshared tree or the
       skew between branches could each use it up, and short paths could miss hold at FF.
     - high
     - None to the gates: the routed tile with slice gates has +32.5 ps of setup and +11.0 ps of hold at sign-off with
       5% OCV. The plan now states the crossing.
     - the tile's sign-off slack and clocks items, make check-clocks
   * - CG-2
     - The arbiter's gate was described as closing when the pass ends, while the forest runs after the pass drains,
       so MARK_END would never be sent, and in ITER the PARITY valid would not fall.
     - high
     - The enable follows the arbiter's pass_active, which lasts through the forest to MARK_END, one cycle late, so
       the edge that returns the answer valid to 0 is clocked. The plan now says so.
     - make check-gating (every bench test, FINAL with and without unions in the directed run)
   * - CG-3
     - A core reset of one cycle opens the gates at its edge but reaches no register behind a gate that was closed.
       The interface gave no minimum width.
     - medium
     - The interface asks for rst_n low for at least three clk cycles, and the tile's rst_n for two. The BIST's
       state, done, pass and fail flags stay on the free clock, so its status clears at once.
     - bench runs reset_core and reset_tap under make check-gating
   * - CG-4
     - A PARITY or MARK that a tile does not wait for must set sts_error, which fails if the merge input register is
       behind the peel unit's gate.
     - medium
     - None needed: the merge input register and the beat decode are in the control unit on the free clock. The tile
       document's phase table now says where each lies.
     - make check-gating
   * - CG-5
     - The tile's chains were stitched by placement alone, so shift links cross between the new gated branches at
       nearly every link, which costs hold buffers.
     - medium
     - The tile's chains keep the registers of each clock gate together, as the top's do. Hold buffers of the trial
       tile fell from 1,006 to 234 (573 in release 1.0).
     - make check-scan, the tile's sign-off slack item
   * - CG-6
     - One BIST gate clocks both collars, about 500 um apart, while each SRAM has a gate of its own, so skew can
       appear on the collar to macro paths.
     - low
     - None: the tree builder balances the gated branches, and the top's mbist mode is timed at sign-off.
     - the top's sign-off slack item (mode mbist), make check-clocks
   * - CG-7
     - The plan named phase states that the tile document did not define, gave the enable rule in two forms, and
       claimed that needs_slot was the only register to differ.
     - low
     - The tile document lists the phase register's states with each gate's column, the plan gives one rule (open in
       the next phase or in this one), and the claim now covers only registers read before the next open phase.
     - make check-gating
   * - CG-8
     - The top's power parts did not add up to 12.15 mW, no figure after gating was given, and a backlog drain runs
       steps back to back at about 1.46 times the round rate.
     - low
     - runs/power.rst splits the 12.15 mW in full, and the plan gives the measured power after gating. The IR limit
       is taken at 1.25 times the dense workload's power, as the requirements state.
     - the sign-off power items of both levels

Spare cells
-----------

The spare-cell plan of release 1.2 (doc/physical.rst, section Spare cells) was reviewed against the requirements, the
plan and the flow that places the spares, with trial edits on copies of the placed and routed databases that were not
kept. Rows SC-1 to SC-5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SC-1
     - A fix that changes a compare in u_ctrl moves an existing gate's input onto a spare's output, so a register that
       is not a spare gets a new next state, and a frozen check that keeps logic fails every fix. The spares' do-not-
       touch mark also refused the reconnection until it was cleared.
     - high
     - The plan states the fix's configuration: base_layers, placement, clock_tree, pins, pin_order and outline kept
       against this release, spare* excepted, logic not kept, with equiv and rtl against the changed RTL; the fix
       script clears do-not-touch on the spares it uses.
     - the first metal-only fix's own sign-off (frozen, equiv, rtl)
   * - SC-2
     - The spares were RVT x1, and moving the compare in front of u_ingress/syn_ready (+20.3 ps) onto a group 7.7 um
       away gave -12.7 ps at SS; one 45 um away gave -200 ps.
     - high
     - The spare gates are LVT, like most of the control logic. The plan states what distance costs and that a fix on
       a path with less than about 40 ps of slack takes the nearest group and may need its logic resized. No margin is
       reserved in the base, which would cost every path of the release.
     - make check-spares (reach), the fix's own sign-off slack item
   * - SC-3
     - hclk and tck got one group each by register count (72 and 48 of 2,196), so two spare flip-flops a domain, and a
       sticky bit in u_regs set from clk (a two-stage synchronizer and the bit) could not be built on hclk.
     - medium
     - Every domain gets at least two groups, four flip-flops.
     - make check-spares (groups by clock in build/ufd_top/spares.txt)
   * - SC-4
     - The reach check measured each register to any complete group, so an hclk register near a clk group passed.
     - low
     - The check measures each register to the groups on its own chain's clock; its failing twin relabels the hclk
       groups clk and must fail.
     - make check-spares, check-spares-fails
   * - SC-5
     - A control input has a minimum input delay of 0, and at FF the path from mrg_i_data to u_ctrl's merge_data
       register missed hold by 8.6 ps before repair buffered it; a group had one BUFx4 to add delay.
     - low
     - Each group has two BUFx2 of the regular threshold for hold delay.
     - the fix's own sign-off slack item

Release 1.2.1 register change
-----------------------------

The register change of release 1.2.1 (STATUS.ROW_READY and EVENTS, doc/interface.rst) was reviewed from the
specification change, the RTL diff and the metal-only patch on release 1.2's netlist, with reset, scan shift, the
write-one-to-clear race, the read path and the VDD_SW-off mode as the areas to break. The reviewer ran scratch copies
of the new testbench on the RTL and on the patched netlist, an exhaustive check of the patched cones over their
registers, the scan shift and the four-state VDD_SW-off run on the patched netlist. Rows EV-1 to EV-4 are its
findings. The scan chains, the read decode of index 3 and 14, byte and halfword writes and the four-state run showed
no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
   * - EV-1
     - The patch's reset tap net11100 is a buffer of max_cycles' clear term, !rst_n or a read of MAX_CYCLES. With
       CLOG_FULL_SEEN at 1 and the log drained, a read of 0x030 cleared it, so the next read of EVENTS gave 0 where
       the RTL gives 1; 12 of 524,288 points of the flag's next state differed, and the equivalence check failed on
       spare_09_dff_0.
     - high
     - The reset is taken from u_regs/_0527_, the inverter of the core reset's tree, and every tap is now proved
       over all values of its cone's registers before the patch is applied (flow/ufd_top/eco_taps.txt).
     - make eco-nets, eco-nets-fails (net11100 refused); check-events-final reads every mapped offset with the flag
       set; the sign-off's equiv
   * - EV-2
     - The net search compared random signatures only, which the MAX_CYCLES term above passes in about 94% of seeds,
       while its description claimed a proof.
     - medium
     - scripts/eco_nets.py proves each tap by enumeration of its support and gives the failing values otherwise.
     - make eco-nets-fails
   * - EV-3
     - The specification said that polling misses no full period. A read of 1, a second full period that ends
       before the clearing write lands about 16 cycles later, and the write then clear both, and the next poll reads
       0.
     - low
     - The specification states that such a period is merged with the one read (Register map, EVENTS, and Requests
       that meet).
     - model/test_registers.py
   * - EV-4
     - In test mode the clamps follow the TAP's CLAMP_TEST_RELEASE, while ROW_READY follows POWER, so with the TAP's
       bit at 0 and POWER at 0x7, ROW_READY reads 1 with the clamps closed. ROW_ACTIVE behaves the same in 1.2.
     - low
     - No change: the specification states that ROW_READY follows POWER alone, also in test mode, where the
       decoder does not run.
     - none; the register is not read in test mode

Release 1.3 speed grade
-----------------------

The 1.0 GHz speed grade of release 1.3 (the plan, section Speed grade of release 1.3, with the sections on the label
loop, tile port budgets, chip ports, the round cycle budget and the clock table) was reviewed against the
specification, the constraints and sign-off configurations changed since 1af1374, the flow changes since then, and
release 1.2.1's failing-path analysis at 1,000 ps. The reviewer timed the current layouts of both levels at SS in func,
the top alone and flat, with the sign-off's extraction of the top; measured where each east-west spine link's
registers sit against the two tiles' pin groups on release 1.2.1's top and on the current one; compared the SLVT,
LVT and RVT views of the kit at TT and SS over about 170 cells; listed the commands of flow/ and constraints/ against
OpenROAD's own; and ran scripts/slvt_share.py on a netlist at 20% SLVT. Rows SG-1 to SG-5 are its findings. The
period arithmetic (919.0 ps for the label loop, 0.6 ns and 365 ps for the tile's ports, 2.8 us for the memory test),
the failing-path table against the analysis, the SDC changes (only the two core-period lines and the scan-shift crossing
bound, every other bound following clk_period, no new exception inside clk), the tile's port entry and the period
goals of both configurations, the speed of an SLVT cell (a median of 17.5% faster than its LVT twin at SS), the SRAM
write paths of the new top (collar registers and macro clock pins within 4 ps) and the bench's round interval, which
follows the period, showed no fault. The new layouts close flat at SS in func, at +15.7 ps setup and +30.2 ps hold.
The FF corner, the other modes and the sign-off itself were not run for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
   * - SG-1
     - The tile's 60% split rests on each spine link's register stage sitting at the link's midpoint (longest halo
       leg 243 um) and on 50 to 60 ps per 100 um of buffered wire, which is said to leave the top 0.24 ns above its
       longest leg. Neither holds in the layouts. The link stages sit beside one tile, and
       g_east_west[4].u_link.to_a_data is 375 um from u_tile_6's west pins and 103 um from u_tile_4's (to_b_data
       345 and 135 um in release 1.2.1). Flat at SS, u_tile_6/u_halo/u_bank_w/o_data[43] to
       u_spine/g_east_west[4].u_link.to_a_data[43] spends 182 ps inside the tile and 611 ps in the top (15 repair
       buffers, the clamp and the link's input mux over 375 um, about 146 ps per 100 um), plus 36 ps of setup,
       against the top's 600 ps. It passes at +53.2 ps only because the tile uses half of its 365 ps. A tile that
       used all of its budget would miss flat by about 130 ps with both levels meeting their own constraints.
       Release 1.2.1's tile-boundary class (18 endpoints, -25.2 ps) is this effect.
     - high
     - The plan's tile port budgets now give the measured leg beside the estimate and say that the budget does not
       guarantee the top's legs; the top's sign-off, which times the tile by its Liberty view, and the flat timing
       hold them. Regions that keep each link stage at its midpoint are not made in release 1.3, whose rule allows a
       floorplan change only for a path that fails, and none does; the item is listed in the README.
     - the position of each link's registers against its two pin groups on the placed and the final top, within
       10% of the midpoint; flat timing at SS of every link in both directions, with the tile's and the top's share
       of each path beside the budget
   * - SG-2
     - The merge arbiter, root table and forest (381 endpoints, -80.1 ps) miss through clock skew, as the table
       says. Yet the plan mends them with synthesis and SLVT, and rules out balancing because the tree builder is
       said to balance gated against free branches by itself. Release 1.2.1 shows the opposite. Its launching
       registers are clocked at 606 to 618 ps and the captures behind u_merge_gate at 467 to 525 ps, with -83 ps of
       net skew on the worst path, more than its -80.1 ps miss. The 1.3 top keeps the skew. Of the arbiter's 5,023
       clock pins at SS, 572 are reached at 625 to 650 ps and 4,044 at 700 to 725 ps. The worst arbiter path,
       u_merge/u_table.read_b[0] (705.4 ps) to u_table.update_merged_root[1] (615.0 ps), closes at only +25.5 ps
       after 59 ps of reconvergence credit, so no step of the plan acts on the skew that takes the class's margin.
     - medium
     - The plan's paragraph on useful skew now says that the skew stays and the class closes by faster paths, at
       +25.5 ps, with delayed early leaf nets as the next step; listed in the README.
     - the arbiter's clock arrivals at SS after the tree and on the final top, as one group spread under 25 ps;
       the class's worst setup at SS; hold at FF into the delayed registers
   * - SG-3
     - The flow of commit 2622e3e calls a command and an option that only the router provides: the repair on
       extracted wires at line 23 of flow/ufd_tile/route.tcl and flow/ufd_top/route.tcl, and a repair_timing option
       in the SLVT pass at line 58 of flow/lib/kit.tcl. OpenROAD has neither, so the route step of both levels
       stops there, and so does every repair_setup that reaches its SLVT pass. The tool's own commands then stand
       outside tools/, against the project's rule that layout scripts keep to OpenROAD's commands. (The GDS writer
       in both final.tcl predates 1.3.)
     - medium
     - Both calls moved into hooks under tools/ (tools/hooks/routed_repair.tcl and slvt_swap.tcl) in a commit of
       their own, which flow/lib/stage.tcl's flow_hook sources from the folder that the make include names; the
       stages' checksums include the hooks, and tools/README.rst lists them.
     - a listing of the commands and repair_timing options in flow/ and constraints/ against OpenROAD's command
       list, with five uses today and none from 1.3 after the fix; both levels rebuilt from routing with routed
       setup and hold no worse than now (tile +6.0 and +13.0 ps, top +6.4 and +10.8 ps)
   * - SG-4
     - The plan sets SLVT ceilings of 15% at the tile and 10% at the top, but nothing holds them. check-slvt runs
       scripts/slvt_share.py with its default of 32%, the flow's SLVT pass has no cap, and neither configuration has
       an SLVT goal. A netlist at 20% SLVT passes check-slvt and is refused only with --limit 15 or 10. The current
       layouts stand at 0.28% and 0.10%, but the tile of c0fda6d had already reached 11.7%.
     - low
     - check-slvt passes --limit 15 for the tile and --limit 10 for the top, and its twin runs
       tests/cases/checks/slvt_fifth.v (20% SLVT), which passes at 32% and is refused at both ceilings.
     - make check-slvt on both final DEFs; check-slvt-fails with the 20% netlist refused at both ceilings
   * - SG-5
     - The leakage figure is given per level, but the top's power figure counts the tile's own figure eight times
       (power record, section Top). In the kit's TT views each swap adds a median of 12.0 nW and a mean of
       16.9 nW. An SLVT cell leaks 10.1 times its LVT twin and 96 times its RVT twin, and most cells that a swap
       can reach are RVT (23,137 of the tile's 31,604). At the ceilings (4,741 tile cells, 6,549 top cells) that
       is 57 to 80 uW a tile and 0.54 to 0.75 mW in the top's figure, 1.2 to 1.7% of 45.0 mW, against the plan's
       under 0.2%.
     - low
     - The plan states the leakage at each ceiling, at most 80 uW a tile and about 0.75 mW at the top with its eight
       tiles, 1.7% of 45.0 mW. The release's sign-off gives the power measured at 1.0 GHz.
     - the TT leakage of the final netlists' SLVT cells, summed from the kit's views; the sign-off's power at both
       levels at 1.0 GHz against 3.30 and 45.0 mW

Release 1.4 layout
------------------

Release 1.4's plan (the plan, section Release 1.4: the top's layout at its causes) was reviewed against the
specification, the flow of commit 022aec5 and the working layout of that flow. The reviewer read the flow's scripts,
the router's logs of the working top and the output of make check-budgets on it, and ran no timing or routing session
of its own. The budget delays of the flow (an input delay of the insertion plus 420 ps, an output delay of 385 ps less
the insertion, both from the tile's clock pin, which leave 580 ps), the tile's insertion of 335.3 ps, the view's
clock-to-output, which holds the insertion, and the longest link's legs (241.7 and 241.3 um, 446.4 and 477.9 ps)
showed no fault. Rows R14-1 to R14-3 are its findings. The rows SG-1 and SG-2 of release 1.3 are closed by this
release (the README's table gives their figures).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
   * - R14-1
     - With the router's crosstalk cures off, the repair at global routing buffers 23 nets where release 1.3's
       buffered 7,629, and nets of 240 to 520 um now run side by side in the spine up to the views' own slew
       limits. No check of the sign-off or of the project measures coupling, so a delay or glitch that neighbours
       cause cannot fail any run. The tile's SS view also tabulates input slew only up to 307.7 ps, while its pins
       allow up to 320 ps.
     - medium
     - Open, listed in the README. The sign-off's electrical check holds every net to the views' and the
       constraints' limits, and the flow keeps 20% of each slew limit in hand at global routing and 10% after
       detailed routing, so the flow aims every tile input at about 290 ps or less, inside the view's table. Coupling is not
       analysed for any release; release 1.3's cures were the router's own guess at it, not a measured margin.
     - none yet: a coupling bound (flat timing at SS with doubled coupling capacitance on the spine's long nets)
       is the next step
   * - R14-2
     - Each link's region holds only the 114 flip-flops whose names carry the link's name. The link's clock gates
       and input selects are held by no region, and on the working top the worst leg of g_east_west[0] ends at
       u_spine/clockgate$_24 (421.0 ps). The plan also gave the region's size as a quarter of the cells' area,
       where the code makes a square that the cells fill to a quarter.
     - low
     - The flow's budget delays hold those legs, and make check-budgets judges every path from a tile pin to a top
       register, clock-gate enables included, so a gate placed far away fails there. The plan and the script's
       comment now give the size as the code makes it.
     - make check-budgets on the final top (worst share 523.3 ps, every class within 600 ps)
   * - R14-3
     - Sizing the arbiter's leaves after detailed routing reopens routing. On the working top 290 clock cells were
       resized, their cells moved by up to 3.2 um, 624 nets were routed again with an overflow of 137, and detailed
       routing restarted from 1,170 violations and took 25 passes to reach none. Each resized cell's input net,
       which feeds sibling leaves already judged, is routed again without a new measurement, and the router's
       repair follows. The sizes offered are RVT alone, so a cell of another threshold would change threshold.
     - medium
     - The arbiter is measured again on the final top by make check-clocks, which fails over 25 ps (17.0 ps on
       the working top); detailed routing must end with no violation, which the sign-off's routing and DRC checks
       hold. Every clock cell of the top is RVT (the tree's buffers and the gates), so no threshold changes today.
       Routing only the leaf's output net is left for a later release.
     - make check-clocks on the final top; the sign-off's routing and drc checks

On the release layout of 1.4 (commit 674d699, whose ``make signoff`` on a clean checkout passed at both levels), the
tests that SG-1 and SG-2 ask for were run, and both rows are closed:

* SG-1: every halo link's register stage stands at 0.49 to 0.50 of the way between its two pin groups (make
  check-budgets' table of links), within the 10% asked for. make check-budgets read every path between a tile pin and
  a top register at SS in func mode and found none of the 3,352 budgeted pins over the 600 ps that the tile's budget
  leaves (worst 552.0 ps, u_tile_5/cor_valid to u_egress/beat_data[5][21]; the halo links' worst 486.4 ps, against
  797.1 ps in release 1.3). Flat timing met every mode at SS and FF (+4.5 ps setup, +10.2 ps hold).
* SG-2: the arbiter's 4,420 clock pins span 17.0 ps at SS on the final top and 11.7 ps at FF (make check-clocks,
  bound 25 ps), against 29.8 ps in release 1.3; the three gate depths' means lie within 1.3 ps at SS. At the top's
  sign-off the arbiter holds the top's worst setup in func at SS, +27.6 ps at u_merge/clockgate$_503/ENA, and its
  worst hold at FF is +10.2 ps at u_merge/head_data[3][12]/SI. No useful skew is planned or kept.

Release 1.5 plan
----------------

Release 1.5's plan (the plan, section Release 1.5: the chip's timing for hand-off) was reviewed against the
specification and release 1.4's rebuilt layouts. The reviewer read the flow's logs, the tile's three timing views pin
by pin, a partial sign-off run of the top, and the first runs of the path comparison, and ran timing sessions of its
own on both levels' databases and hand-off netlists, with the joint-input model on and off and with every coupling
doubled or removed. The tile's views showed no fault: every timed input's limit lies within its tables at SS, TT and
FF, and the clock pin's limit equals its axis (307.67 ps at SS). The plan's range for the data inputs was wrong
(319.09 to 319.85 ps at SS, not 319.6 to 319.8) and is corrected. Rows R15-1 to R15-5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
   * - R15-1
     - The plan said that a session reading a database does not apply the timer's joint-input model. It does, on
       other arcs: on the top's database the worst path through u_merge/_27010_, _27806_ and remap10044/B reads
       +36.2 ps with the model and +45.0 ps without, and on the tile's database the worst path from a vertex's growth
       register to a neighbour's label +20.4 ps with it and +34.3 ps without. With the model off, the database and
       the netlist sessions agree exactly (+18.43 ps worst setup on the top), so one setting makes them agree only
       if it is off everywhere the project times.
     - high
     - Every project session that times either a database or a netlist (flat timing, the path agreement, the path
       classes, check-budgets, the crosstalk check) sets the model off through one hook, as the Liberty tables are
       characterized and as the sign-off times. The circuit simulation covers the four arcs of the netlist session;
       at the path's own arrivals they add 2.6 ps in all. The flow's stages and the tile's views keep the timer's
       default, which only makes them more cautious; the views are not written again.
     - make path-agreement (database against netlist, 345 paths within 1.7 ps) and its twin with the model on in the
       flat session (13 paths over 5 ps); runs/flat_timing.rst, Release 1.5
   * - R15-2
     - make path-agreement, as first written, read the same hand-off netlist, SPEF and setting in both sessions, so it
       could not fail on the gap it was written for, and it failed by its own rule on 18 paths from cor_ready at FF
       (+10.7 ps), whose input delay counts from a mean clock arrival that the flat run takes over the tiles'
       registers too. The plan's count of agreeing pairs was also wrong (260 of 320 at 0.0 ps, not 302).
     - high
     - The top's session reads the final database, the flat session the hand-off netlists, each lists its own 20
       worst setup and hold paths clear of the tiles and the other times them, and a port path's flat slack is
       corrected by the difference of the two sessions' mean arrivals, which each writes. The twin turns the joint
       model on in the flat session.
     - make path-agreement and path-agreement-fails on the release layout
   * - R15-3
     - The crosstalk method is no bound and cannot pass. With every coupling of the views' SPEF doubled, flat setup
       in func falls from +4.5 to -91.5 ps on 220 endpoints (u_clog/u_macro/addr_in[2], whose last net has 31.1 fF of
       coupling against 22.1 fF to ground), and the capture clock of that path moves 22.1 ps later, a credit that a
       setup bound may not take. With every coupling removed, hold at FF falls to +1.7 ps, again with a capture
       clock 14.1 ps earlier. The tile alone with its couplings doubled fails by -10.1 ps, and the plan has no remedy
       for the tile, whose layout it keeps.
     - high
     - The check reads the couplings twice, doubled for late paths and left out for early ones, so that neither
       check takes a credit from its capture clock, and keeps every coupling pair. On the release layouts it fails
       by -457.1 ps of setup and -114.4 ps of hold, and 2,186 quiet nets exceed the noise margin. Three layouts of
       the top aimed at it (the router's cures at the route stage, twice the spacing on long nets, a 60 ps setup
       margin) reached -340.3 ps at best, and the tiles' own paths fail by -190.8 ps in all of them, which only a
       new tile layout can change. The bound stays a listed miss with these figures, the project's estimate and not
       the sign-off's.
     - make check-crosstalk and its twin on the release layouts; runs/layout_1_5.rst
   * - R15-4
     - The plan lets the top's cell area goal move to the reached figure plus 1% if crosstalk fixes need area, while
       its last paragraph keeps every target. The goal leaves 68.5 um2 over release 1.4's 6,635.5 um2, about 870
       buffers.
     - medium
     - The goal is the project's own guard on the area that release 1.4 reached (the plan, section Release 1.4), not
       a limit of the specification, and no limit of the specification moves. The goal moves only with the
       crosstalk check's report as its reason, stated in the README; no fix of this release needed it.
     - the top's sign-off, goal cell_area_um2
   * - R15-5
     - The plan counts only the nets that the arbiter's second routing changes, but the routed repair that follows
       it reopened more on release 1.4's flow: 2,400 hold buffers, 139 resizes, 1,440 routed nets without wires and
       a restart from 1,023 violations, and nothing showed whether the leaf sizing caused those hold misses.
     - medium
     - The leaves are now sized on a trial route that is taken back, so the one detailed route sees the sizes. The
       route stage was also run with the sizing off: the routed repair then inserted 2,409 hold buffers and left
       1,431 nets without wires, against 2,439 and 1,491 with it, so the repair's padding of narrow hold endpoints
       to its 5 ps margin, not the sizing, reopens those nets. The spread is 18.0 ps after detailed routing and
       17.9 ps after the last routing (20.4 and 20.2 ps without the sizing).
     - the route log's spread lines; make check-clocks on the final top; runs/layout_1_5.rst

On the release layout of 1.5 (commit 1b38b8b, whose ``make signoff`` on a clean checkout passed at both levels), the
rows of release 1.4 stand as follows:

* R14-1, views: closed. make check-views finds every timed limit of the tile's three views within its tables; the
  307.7 ps axis belongs to the clock pin, whose own limit it is.
* R14-1, crosstalk: open, now measured. make check-crosstalk fails by -457.1 ps of setup at SS, -114.4 ps of hold at
  FF and 2,186 quiet nets over the noise margin, and three top layouts aimed at it reached -340.3 ps at best (R15-3,
  runs/layout_1_5.rst). It stands in signoff/pending.
* R14-3: closed. The leaves are sized on a trial route that is taken back, the one detailed route sees the sizes, and
  the spread is 18.0 ps after detailed routing and 17.9 ps after the last routing at SS (13.1 ps at FF, make
  check-clocks).

Release 1.6 arbiter take rule
-----------------------------

Release 1.6 lets an ITER pass take a union as soon as both its tiles have registered (the plan, section Round cycle
budget, and the protocol document). The change was reviewed against the plan, the protocol and core documents and the
arbiter's RTL by a reviewer who had no part in it. The reviewer worked through a late tile's REG while unions of other
tiles flow, a REG and a union in one cycle, the bypass with unions out of order, order-free parity and boundary flags,
END and PARITY, protocol errors, tiles that do not take part and a clear in mid-pass, and found no fault in the RTL.
The same reviewer read the release's other three RTL changes (the flush, the register link under hresetn and the BIST
start) and found none. The select stage's timing at 1.0 GHz was left to the layout, whose sign-off passes. Rows
R16-1 and R16-2 are the findings.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R16-1
     - The message model halo_merge still took a union only when every tile showed a union or END, in both pass kinds,
       while its contents table claimed the arbiter's take rule. With three tiles in an ITER pass, A registered with a
       union toward B, B registered and C not yet registered, the RTL takes A's union and the model waits for C, so no
       explored state held a union in the pipeline before every REG.
     - low
     - Each UNION of halo_merge now carries a freely chosen other tile. An ITER pass takes it once that tile has
       registered or does not take part, and the final pass keeps the wait for every head. The model asserts the rule
       when a union is taken, and a cover fails the run unless some ITER state holds a union in flight before every
       REG. A new broken variant that skips the other tile's REG is caught (1,950,804 states, 180 s).
     - make model and make model-faults
   * - R16-2
     - No test forced the interleavings that the new rule allows: a REG in the cycle a union is taken, a late REG with
       unions in the read and update stages, a union held until its other tile registers. The top-level cases reach
       them only by chance, and the protocol model's two new broken variants were not tests.
     - low
     - tests/merge/ufd_merge_order_tb.sv drives the arbiter alone with tile 2 registering last, reaches each
       interleaving (it fails if one is missed), and checks every PARITY and MARK against a reference union-find, the
       take rule at the root table's ports and the final pass's (slice, tile) order. Its twins are the model's
       variants 4 and 5 made in the RTL, and both fail. On release 1.5's RTL the results agree and only the
       interleaving count fails, since the ordered rule cannot reach two of them.
     - make check-merge-order and check-merge-order-fails

Release 1.7 round length
------------------------

Release 1.7 shortens the step so that the dense rounds of the tail meet 900 cycles: the PARITY answer applied in one
cycle, a halo beat every cycle through two-entry link queues with a registered ready (also at the mesh-edge
responders), and a forest walk that stops at a slot still waiting for its own (the plan, section Round cycle budget;
the core, tile, interface and protocol documents). The change was reviewed against those documents and the RTL by a
reviewer who had no part in it. The reviewer drove the link, the responder and the banks at WINDOW 4 with receivers
starting 1 to 40 cycles late, 20 exchanges back to back, 300 random start skews, turn-arounds at each absent end and
40 core resets in mid-exchange, checked slice order, count, stamp and data with nothing left in a queue, and caught
two planted faults. The forest was compared cycle by cycle with release 1.6's and with an independent reference
(the subtree parity of the tokens) over about 9,000 random trees with reroots and boundary trees, in about 1,080 of
which the walker met the last waiting slot, and three planted faults were caught. The one-cycle apply keeps the
clock-gating argument of the plan (the array gate is open in APPLY, and sts_odd comes from the pieces). No fault was
found in the RTL. A form with a second walker, reviewed too, was not kept (runs/rounds_1_7.rst).

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R17-1
     - The top's own logic grows from 32,373 to 36,942 synthesized cells and by 675.8 um2, 628.4 um2 of it in the
       spine's second queue entries, against the cell area goal of 6,704 um2 that the last layout met by 63 um2.
     - high
     - The goal is the project's guard on the repair area, not a limit of the specification. It moves to 1% over
       the new layout's 7,232.0 um2 with the queues as its reason, and the plan's planned size to 37,000 cells; the
       repair buffers keep their own target. Storing only the bits that each receiving bank reads would take about
       half of the queues' area back, and is left open in the README.
     - the top's sign-off, goals cell_area_um2; make added-cells
   * - R17-2
     - The plan's Round cycle budget still gave release 1.6's fitted bound and its 36 cycles of room, and the core
       document's cycle table the figures of the two-walker form.
     - medium
     - The plan gives the tail measured on the RTL (make rounds-tail, 398 sequences of 50,000, worst 873 cycles, and
       make rounds-distances), and the core's table was measured again on the RTL that lands (mean 348, worst 737).
     - make rounds-tail, rounds-distances and check-dense-late
   * - R17-3
     - A tile's inbound ready now selects the load of all 56 bits of a link queue's head through the clamp, where it
       fed one valid flop before; after the clock tree it read +13.8 ps (u_tile_6/halo_w_i_ready to
       u_spine/g_east_west[4].u_link.u_to_b.head_data[46]).
     - low
     - A path from a tile port into a top register like the others, held by the tile's port budget and timed by the
       sign-off and the flat run on the routed layouts.
     - the top's sign-off, make flat-timing and check-budgets

Release 1.8 ITER pass
---------------------

Release 1.8 shortens each ITER pass of a tile with a long settle: the slots' flood starts when the slots are assigned
and the exchange when it ends, the strip runs beside them, the odd code spreads during the exchange before the answer
is applied, needs_slot holds in EXCHANGE, and the registration scan reads four slots a cycle (the tile document,
Phases; the plan, Clock gating and Round cycle budget). The change was reviewed against those documents and the RTL by
a reviewer who had no part in it. The reviewer ran release 1.7's and the new top side by side in one simulation and
compared, at every APPLY and at FINAL's capture, every vertex's label, flags, parent, stripping state, growth and odd
flag, the registration, the answer and the status, and every merge beat and record: 500 random segments at WINDOW 4
(d = 3 to 15, row on and off, with and without flush, gaps of 0 to 900 cycles, six stimulus kinds, about 101,000 ITER
and 41,250 FINAL tile passes), 40 at each of WINDOW 3 and 5, and every case of tests/cases. All matched. Two checkers
found no vertex or peel register taking a new value while its gate was closed. Variants that delay the strip's end by
up to 26 cycles and the odd code's spread by up to 24 also matched, and six of eight planted faults were caught; the
two that were not (the odd code's flood one cycle shorter, the flood of the slots started two cycles later) are
correct by the bounds below. No fault was found in the RTL. Core, AHB and TAP resets in mid-pass, BIST, scan mode and
the netlists were not part of the review; the project's benches and checks run them.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R18-1
     - The settle tree is at most S high, so the strip always ends at least WINDOW cycles before the exchange starts
       (3, 4 and 5 cycles at least at WINDOW 3, 4 and 5; 0 of about 101,000 passes later). The EXCHANGE term of the
       strip's detection, needs_slot's hold as a guard of the strip and the scan_done clear at assign_start therefore
       never act, and the comments and documents that gave them those reasons were wrong.
     - low
     - The guards stay, since they cost a few gates and keep the order safe without the bound. The comments, the tile
       document's phase tables and the plan's clock-gating text now give the bound, and needs_slot's hold is there so
       that it does not depend on how long the array's gate stays open in EXCHANGE. The netlist is unchanged.
     - the reviewer's stress variants (5,018 strip ends in EXCHANGE, all matching)
   * - R18-2
     - The protocol document said that a tile sends REG as soon as its slots are assigned; REG also waits for the
       strip and the registration scan of one to four cycles.
     - low
     - The sentence is corrected.
     - none needed
   * - R18-3
     - The odd code gets S + 1 cycles to spread and the slots S + 2 before the first beat is read, one and two more
       than the bound needs, so a pass could be up to two cycles shorter.
     - info
     - Not taken: the margin costs at most two cycles a pass, and the tail's worst round leaves more than that
       (the plan, Round cycle budget).
     - none
   * - R18-4
     - In both releases a vertex's bflag would take a new value in IDLE after a distance change, when a held east
       cross-tile growth becomes an east boundary edge (tiles 4 and 5 at d = 13), and the array's gate is closed
       there.
     - info
     - Harmless: the change of distance performs a CLEAR, whose clear_state resets the flag before it is read, and the
       free-running tile would differ from the gated one only until then.
     - none
