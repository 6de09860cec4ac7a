# longspur-ufd

longspur-ufd is a distributed union-find decoder for one stabilizer basis of a distance-15 surface-code patch, built
for ASAP7 at 1.0 GHz. Eight hardened tiles, each holding a 4x4 stabilizer patch over a window of four rounds, sit in
two rows around a spine with a merge arbiter, two 256x128 SRAMs (the round buffer and the correction log), a 32-bit
AHB-Lite register port, and memory BIST behind a test access port. The four tiles of the upper row are on a
switchable supply, VDD_SW, that the board turns off at distance 9 and below. The current release is 1.8, commit
70007a4, signed off at both levels.

![Routed ufd_top, release 1.8 layout](doc/figures/ufd_top_final.png)

*Routed ufd_top (562 x 184 um), layout of release 1.8 (commit 70007a4, release run top-24 on the layout of the
working run top-t of runs/layout_1_8.rst): the tiles and SRAMs as outlines with their signal pins facing the spine,
the top's cells coloured by unit, the merge arbiter at the spine's centre, the halo links' two-entry stages in their
regions at the midpoints of their pin groups, the channels between the tiles hatched and the spare groups framed in
red. `make images` draws it.*

## Targets and measured results

Figures of release 1.8's release run (tile-24 and top-24, `make signoff` on the working build of 70007a4), unless
the row says otherwise. Setup is at SS, hold the worst of SS and FF, all at the 1,000 ps period.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS at both levels (tile 27 checks, top 29); `--release` not run for release 1.8 | release run |
| speed grade | clk at 1.0 ns at both levels, a goal of each configuration | period 1.0 ns at both levels, goals met | tile-24, top-24 |
| core clock, tile | setup and hold met in func and scan_shift | setup +26.0 ps, hold +8.8 ps | tile-24 |
| core clock, top | setup and hold met in all four modes | setup +8.5 ps (cor_ready to u_egress/occupancy[1] at SS), hold +6.4 ps | top-24 |
| flat timing, all modes, the chip's figure | met at SS and FF | setup +5.1 ps (SS), hold +6.3 ps (FF); the top's 320 worst paths clear of the tiles agree with the top alone within 5 ps | make flat-timing, make path-agreement |
| crosstalk (the project's bound, not sign-off) | no limit of the specification; the project's check | fails on release 1.6's layouts: setup -455.2 ps at SS, hold -141.5 ps at FF, 2,197 of 9,609 quiet nets over the noise margin (listed miss); not run on later layouts | make check-crosstalk |
| worst dense round | at most 900 cycles at every distance | d = 15: 874 cycles over the 93,832 rounds of the 2,536 hardest of 300,000 sequences (12,000,000 rounds), 821 on the five sequences of tests/cases/dense_late; d = 13 to 3: 572, 483, 438, 381, 254 and 144 cycles over 2,000 rounds each; none over 900, all on the RTL (the plan, Round cycle budget; runs/rounds_1_8.rst); 407 in the locked bench's 24 rounds | make rounds-tail, rounds-distances, check-dense-late, bench |
| power, dense workload at TT, at 1.0 GHz | tile at most 3.30 mW, top at most 45.0 mW (release 1.1's goals) | tile 1.81 mW, top 29.1 mW | tile-24, top-24 |
| top's share of each tile port path | within the 600 ps that the tile's port budget leaves, at SS | 3,352 pins, none over, worst 520.9 ps (u_tile_6/cor_data[9] to u_egress/beat_data[6][9]) | make check-budgets |
| top's layout buffers | 19,500 or fewer (a third below release 1.3's 29,255) | 8,960: setup repair 5,551, hold 1,047, electrical repair 594, clock tree 1,768 | make added-cells |
| top's cell area | at most 7,305 um2 (goal of the top's configuration, 6,704 um2 before release 1.7's link queues) | 7,213.7 um2 | top-24 |
| a flush against CLEAR, DIST and ROW_ACTIVE writes | every round of a flush gets its record; a write during the flush is ignored (doc/interface.rst, Requests that meet) | 135 trials, 405 records, on the RTL, the synthesized and the final netlists; release 1.5's RTL loses a round | make check-flush-race |
| a register write cut by hresetn | executed as issued or not at all | 63 trials at clk 1.0 and 1.1111 ns, 23 copies after the reset took hold, none differs; 23 of 23 differ on release 1.5's RTL | make check-link-reset |
| a core reset at the end of a step | ROUNDS, LATE_COUNT, OVERFLOW_COUNT, MAX_CYCLES and IRQ_STATUS read 0 after it (doc/interface.rst, Resets) | 11 resets, one at each clk edge before the first overflow interrupt, all read 0 on the RTL and both netlists at commit 40d6826; a round controller whose overflow event has lost its reset reads OVERFLOW_COUNT 1 | make check-event-reset |
| a beat offered at a BIST start | every beat taken gets its record | 19 offer cycles, 38 records, 11 starts dropped and run again, on the RTL and both netlists; release 1.5's RTL loses a beat | make check-bist-start |
| the arbiter's ITER take rule | the parities of the ordered rule, the final pass in (slice, tile) order | every interleaving reached, PARITY and MARK equal a reference union-find; both broken variants of the protocol model fail; the models pass (halo_merge 2,891,572 states with the two-entry link queues, root_table 2,612,614) | make check-merge-order, make model |
| STATUS.ROW_READY and EVENTS | as the Register map states, on RTL and netlists | tests/regs/ufd_events_tb.sv passes on the RTL, the synthesized and the final netlists, and fails on a register slave that reads them as release 1.2 did | make check-events |
| ports unchanged by the clock gates | every output equal to the ungated RTL's, cycle for cycle | 13 of 13 testbench runs equal | make check-gating |
| tile size | about 26,000 instances | 28,386 logic cells (29,303 synthesized), 33,636 placed without fill | tile-24 |
| top's own logic | planned 37,000 since release 1.7 (32,000 before, first estimate 16,000) | 36,621 logic cells (37,551 synthesized), 51,521 placed without fill | top-24 |
| whole design | about 224,000 instances | 263,709 logic cells at all levels | top-24 |
| tile utilization, aspect | 52%, about 2:1 | 55.3% placed; 119.7 x 61.3 um, aspect 1.95 | make check-floorplan |
| tile outline | at most 7,410 um2 (the specification's goal) | 7,337.5 um2, frozen since release 1.1 with its pins | tile-24 |
| spare cells | about 2% of the logic cells, every control register within about 25 um of a group | tile 567 in 27 groups, farthest register 11.9 um; top 882 in 42 groups, farthest 19.8 um; none used | make check-spares |
| channels | at most 12 um | 4.32 um | make check-floorplan |
| SLVT share | at most 32% per level; the plan's ceilings 15% (tile) and 10% (top) | tile 0.44%, top 0.00% | make check-slvt |
| clock skew at port registers | ASAP7: 5% of the period (50 ps), or 30 ps | tile +23.6 ps, top -26.1 ps (u_ingress/age[1][11] at SS) from the mean at worst, within the 50 ps window; the merge arbiter's 4,420 registers over 24.0 ps at SS and 17.3 ps at FF, against the project's 25 ps | make check-clocks |
| static IR drop | 3% per rail at 1.25 times the power | VDD_AO 1.03%, VDD_SW 0.97%, VSS 0.89% (top and tile drops added, times 1.25) | make check-ir-split |
| d = 9 with the switched row unknown | decodes, no unknown in an always-on flip-flop | 16 records equal, 22,602 flip-flops clean | make check-swoff |
| the same, every always-on flip-flop clocked | every one clocked after the resets, or listed with its reason | 40 records equal, no unknown; 1,494 not clocked, every one listed (slots of tiles 4 to 7, tile 0's second merge entry) | make check-swoff-clocked |
| BIST on both SRAMs, final netlists | passes; fails on a stuck cell | passes; fails on u_rbuf with one stuck cell | make check-bist |
| scan shift, every chain | flushes with VDD_SW on and off | 20 chains on, 12 on and 8 clamped off | make check-scan |
| power intent | each clamp under the strategy of its tile | 4 strategies, 1,400 clamps, synthesized and final netlists | make check-upf |
| full queue while decoding | syn_ready low for 20 rounds, every record correct | 18,436 cycles low, 400 of 400 records, at 0.9 GHz, on release 1.6's RTL | make bench-stall |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 17, tile 26 and 17; the two new survivors cannot change a port in a legal sequence, each with its reason in runs/mutants.rst | tile-24, top-24 |
| coverage | 90% of lines and branches | top 98.7% and 96.3%, tile 98.9% and 97.9% | tile-24, top-24 |
| DRC on every window | every tile window, 90% of the top's | draws of 1.8's GDS, every one passing: tile 82 of 84 windows (twelve draws of make drc-draws-tile), top 217 of 1,083 (20.0%, the release run's own draw); listed misses | make drc-draws-tile, drc-draws-top |

## Release 1.8

Release 1.8 is commit 70007a4: a tile's ITER pass shortened, so that the worst dense round of a tail six times larger
than release 1.7's meets its 900 cycles. `make signoff` on the working build of 70007a4 exited 0 after
160 min 57 s, with SIGNOFF PASS at both levels (tile 27 checks, top 29), every project check passing and every failing
twin failing, make flat-timing and make path-agreement among them (runs/release.rst).
`signoff run --release` and `make handoff` were not run for this release.

What changed:

- In each ITER pass a tile floods its slots as soon as they are assigned and starts its halo exchange when that flood
  ends, while the strip that gives each piece its parity runs beside it. The odd code of an odd piece without a slot
  then spreads during the exchange, before the answer is applied, and the registration scan reads four slots a cycle.
  Release 1.7 ran the settle, the strip and the flood one after another, so one tile with a long settle held every
  pass of its window, and a dense round whose window needed eight iterations took 920 cycles (runs/rounds_1_8.rst).
  It takes 821 now, and records are unchanged. The change was reviewed (doc/design_review.rst, Release 1.8 ITER pass).
- `make rounds-tail` decodes 300,000 sequences of 40 rounds at d = 15 with the model, which is about six times faster
  with the same results, and runs the 2,536 whose hardest window needs seven or more iterations on the RTL: worst 874
  cycles, in the one window of nine iterations found, and none over 900.
- The case overflow gains a segment in which one tile has exactly 16 slot requests, which catches a stuck slot
  request that the tile's new mutant draw left alive (runs/mutants.rst).
- Both levels were laid out afresh (runs/layout_1_8.rst). The top's flow calls the router again when a detailed route
  leaves violations, and moves a register to another clock leaf only from a leaf that it shares with other logic.
- The scripts of release 1.2.1's metal-only change are back in the tree, outside the build and CI (Earlier releases).

tests/rounds/ufd_dense_late_tb.sv runs the 37-round sequence of the 920-cycle round beside the four earlier ones, and
its twin (make check-dense-late-fails) runs release 1.7's RTL and sees that round over 900.

| figure | release 1.7 (6cba4b1) | release 1.8 (70007a4) |
|---|---|---|
| dense rounds: the five sequences of tests/cases/dense_late, worst round of each | 787, 884, 862, 872, 920 cycles | 735, 805, 765, 780, 821 cycles |
| dense rounds: the tail at d = 15 on the RTL | 398 hardest of 50,000 sequences, worst 873 | 2,536 hardest of 300,000 sequences, worst 874 |
| dense rounds: 4,000 at d = 15, mean and worst | 348, 737 cycles | 331, 673 cycles |
| dense rounds at d = 13 to 3, worst of 2,000 rounds each | 627, 535, 481, 399, 278, 152 | 572, 483, 438, 381, 254, 144 |
| locked bench's dense run, worst round | 439 cycles | 407 cycles |
| tile setup, hold (sign-off) | +14.0 ps, +11.0 ps | +26.0 ps, +8.8 ps |
| top setup, hold (sign-off) | +27.8 ps, +1.5 ps | +8.5 ps (cor_ready to u_egress/occupancy[1]), +6.4 ps (u_power/clamp_release[2] to a responder queue's scan input at FF) |
| tile's synthesized cells, cell area | 28,698, 3,898.6 um2 | 29,303, 3,950.2 um2 |
| top's synthesized cells, cell area (goal 7,305 um2) | 36,932, 7,232.0 um2 | 37,551, 7,213.7 um2 |
| power at TT, dense workload: tile, whole top | 1.86 mW, 29.7 mW | 1.81 mW, 29.1 mW |
| merge arbiter's clock spread at SS, FF (bound 25 ps) | 23.5 ps, 17.7 ps | 24.0 ps, 17.3 ps |
| mutants: top, tile (all and control) | 28 and 17, 26 and 16 | 28 and 17, 26 and 17 |
| flat setup, hold; paths alone against flat (5 ps) | +18.3 ps, +5.4 ps; 363 within 5 ps | +5.1 ps, +6.3 ps; 320 within 5 ps |
| sign-off verdict, make signoff | PASS at both levels; exit 0 | PASS at both levels; exit 0 |

Commit 40d6826 adds a test and changes no design file. tests/regs/ufd_event_reset_tb.sv resets the core at each
clk edge around the end of a step with OVERFLOW, and after every reset the counters, MAX_CYCLES and IRQ_STATUS must
read 0. No earlier test reset the core while an event pulse of the round controller was high, so a round controller
whose overflow event had lost its reset passed them all (runs/mutants.rst). The bench runs in CI as an extra bench
of the top's configuration, which the mutants and coverage checks run.

## Open points and known limits

- DRC on every window: both levels of release 1.8 were laid out afresh, so no draw of an earlier GDS carries. Twelve
  draws of make drc-draws-tile checked 82 of the tile's 84 windows (two corner windows were never drawn), and the release run's own draw 217 of the top's
  1,083 (20.0%), against every tile window and 90% of the top's; every draw passed with no marker outside the rules
  that stock blocks break (runs/drc.rst). Both stand in signoff/pending (drc-draws-tile, drc-draws-top).
- Crosstalk is not measured by the sign-off. The project's bound, make check-crosstalk, fails on the release layouts:
  setup -455.2 ps at SS and hold -141.5 ps at FF with every coupling doubled on late paths and left out on early ones,
  and 2,197 of 9,609 quiet nets over the kit's least noise margin. Coupling is about 80% of the nets' capacitance on
  the kit's extraction rules, the bound ignores timing windows, and the tiles' own paths fail it by -190.8 ps. Three
  top layouts of release 1.5 aimed at it (the router's cures, twice the spacing on long nets, a 60 ps setup margin)
  reached -340.3 ps at best and were not kept (runs/layout_1_5.rst); releases 1.6 and 1.7 aimed no layout at it.
  These are release 1.6's figures: the bound was not run on release 1.7's or 1.8's layouts. It stands in signoff/pending
  (check-crosstalk).
- The flow's stages keep the router's default model of gate inputs that switch together, which charges some arcs
  more than the tables do, so their repairs are more cautious than the sign-off needs; the tile's views were written
  with it. Every project timing session times inputs alone (runs/flat_timing.rst, Release 1.5). The circuit
  simulation gave up to 17.5 ps on one AND5 when all its inputs switch at once, which neither the tables nor the
  sign-off model; at the worst path's own arrivals it is 2.6 ps.
- The top's spine link queues, the arbiter's pass control and the ingress run on the free clock; the top's power rose
  from 26.8 to 29.7 mW in release 1.7, when the queues gained their second entries. Their
  inputs come from the tiles or the ports with no notice that a register of the top could see a cycle early, so a gate
  there would rest on the tiles keeping to their command sequence (doc/plan.rst, Top gates).
- In the d = 9 run with the switched row unknown, 1,494 always-on flip-flops are never clocked after the resets,
  because no legal sequence reaches them while the row is off: the arbiter's root-table and forest entries of slots 64
  to 127 and tile 0's second merge entry. An unknown reaching them is not seen (runs/swoff_clocked.rst). The
  responders facing tiles 4 to 7 are now clocked, since their two-entry queues load their input every cycle while
  empty, and their entries of the check's list match no flip-flop.
- The spare flip-flops run on the free clock of their domain and cost about 1 mW of the top's power with the tiles'
  (1.08 mW of 25.3 mW in release 1.2). A spare 8 to 25 um from a control path adds wire that a path with less than
  about 40 ps of slack may not absorb, and at 1,000 ps the top's setup slack is smaller than at 0.9 GHz
  (doc/physical.rst, Spare cells, with the ledger of used spares).
- The flow's own extraction and timing read port paths into clock gates and some slews up to 10 ps and 0.3% kinder
  than the sign-off, so the top's routed repair aims 15 ps past zero and keeps 10% of the slew limits in hand
  (runs/speed_grade_1_3.rst).
- The release bars count the locked testbench alone, which does not read STATUS.ROW_READY or EVENTS; their own test
  (tests/regs/ufd_events_tb.sv) counts for coverage and mutants as an extra bench. It checks the EVENTS race (a write
  of 1 in a cycle with the log still full) only where the log stays full after the write, since the ports cannot aim a
  write at the last full cycle, and checks ROW_READY's three- and five-cycle bounds only as the value read some cycles
  later. In test mode ROW_READY follows POWER, not the TAP's clamp bit (doc/design_review.rst, EV-4).
- The locked limits add 3 mW to each SRAM's Liberty figure, while the specification counts each SRAM at 3 mW, so the
  power and IR figures hold about 0.3 mW more than the specification's count; SRAM timing and power rest on the
  typical-only view and are estimates.
- Survivors of the mutant draws: five at the top and seven at the tile, each with its reason in runs/mutants.rst.
- The dense-round figure rests on the tail of 12,000,000 model rounds at d = 15: the 2,536 sequences whose hardest
  window needs seven to nine iterations ran on the RTL, and the worst round, in the one window of nine, left 26
  cycles. Rounds outside that set were not run on the RTL, and the iteration count ranks rounds only coarsely (2,526
  of the 2,536 stayed at or below 800 cycles), so a rarer window than this set holds could take longer; a window of
  ten iterations did not occur (the plan, Round cycle budget).
- The link queues' second entries hold all 56 bits of a beat, though each receiving bank reads about half of them.
  Storing only those would take back about half of the 628.4 um2 that the queues add; it is not done in this release,
  and the top's cell area goal moved instead (doc/design_review.rst, R17-1).
- The protocol model halo_merge takes 233 to 272 s with the two-entry queues, close to the five minutes under which
  `make model` holds every model; nearly all of it is the liveness check.
- The new ITER take rule was model-checked at three tiles with at most three unions a pass in root_table, the size
  that stays under five minutes (doc/protocol.rst, Models).
- The top's layout adds 10,408 repair and tree buffers to its 36,932 synthesized cells (29,255 in release 1.3),
  besides 337 port buffers, the taps and the spares (`make added-cells` on the release layout;
  runs/top_cells.rst for release 1.1's count). Of release 1.4's buffers, 4,005 lay on nets into the tiles or SRAMs
  and 1,526 on ports; later releases' were not classed again.
- A core reset must hold rst_n low for at least three clk cycles, so that every gated register takes it
  (doc/interface.rst, Resets). A shorter pulse is outside the specification and is not tested.
- The top's setup margin is +8.5 ps at SS, on the input path from cor_ready to u_egress/occupancy[1] (+27.8 ps in
  release 1.7), and its hold margin +6.4 ps at FF (+1.5 ps in release 1.7); both pass the sign-off, and no layout was
  aimed at them.
- `signoff run --release` was not run for releases 1.7 and 1.8, for lack of time; the whole sign-off of both levels
  passed in each release run (runs/release.rst). Release 1.8's release run used the working build, whose stages'
  content stamps matched the commit, and no clean clone rebuilt its layouts.
- make path-agreement, which failed on release 1.6's layouts (57 of 374 paths more than 5 ps apart, cause not
  analysed), passed on release 1.7's (363 paths) and 1.8's (320 paths), none more than 5 ps apart. The 1.6 failure was not traced,
  so a later layout may show it again.
- The top's trial route for the arbiter's leaf sizing left one short after eleven rounds on release 1.8's layout, and
  only a second call of the router closed it; the top's routes take 15 to 25 minutes each (runs/layout_1_8.rst).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks that the generated vectors are current, and then three parts side by side:
`signoff` with lock, design, bench, mutants and coverage at each level, and the flow of the tile through global
placement, the equivalence proof of that netlist, the floorplan and scan check, `signoff --early` at both levels and
the project's quick checks with their failing twins, among them the lockstep run of the clock-gated RTL against its
ungated copy (`make check-gating`). The project needs the installed `signoff` command, the ASAP7 kit
under `$FLOW_HOME`, Verilator, OpenROAD, tclsh, Python 3 (with the klayout module for `make images`) and the tools
named in [tools/README.rst](tools/README.rst).
`make model` runs the Murphi models (Debian package rumur) outside CI. CI took 37.3 minutes on a clean checkout of
commit 7581516 with an empty HOME, on 15 cores shared with the release run; the top's mutants check, which runs the
four extra benches for every surviving mutant, took 34 of them. On a clean clone of 70007a4 with an empty HOME, CI
passed in 39.0 minutes on 15 cores shared with the release run's sign-off, and on one of d0cd59a, which adds a sixth
extra bench, in 21.9 minutes (21.5 of them in the top's mutants check) on 15 cores shared with another sign-off run.

`make signoff` rebuilds both levels to GDS and their hand-off views, runs the whole sign-off of the tile and then of
the top with their figures written to runs/signoff.csv, and the project's checks on the final netlists
(doc/checks.rst). `make handoff` then collects the views of both levels, the UPF, the bump map, the chain lists and
a manifest into build/handoff/ (doc/handoff.rst). `make bench-stall` runs the full-queue bench outside CI, `make
power-analysis` splits the sign-off's power by unit (runs/power.rst), `make added-cells` counts the cells that each
layout step adds at both levels, `make path-classes` times both levels and the whole chip a corner a session and
sorts the failing endpoints by class (the plan's table of release 1.2.1 at 1,000 ps), `make drc-draws-tile` and
`make drc-draws-top` run further DRC draws until the windows checked cover each die, `make check-crosstalk` bounds
crosstalk on the final layouts (the project's estimate, not sign-off; after `make cell-spice`, which
simulates the kit's cells in ngspice for the noise margins), and `make images` draws
the layout pictures. Build output goes to `build/`.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/, tests/cases/ | the reference model and the vectors it generates |
| murphi/ | the protocol models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, placement, clock, routing and ECO scripts |
| tools/ | the synthesis script and the tool-specific make include |
| upf/ | the power intent |
| signoff/, designs/ | sign-off configuration and the open items |
| scripts/, tests/ | the project's own checks |
| doc/ | the specification and its parts |
| runs/ | the run table and run records |

## Earlier releases

Each release stays buildable from its commit: `git clone` the repository, `git checkout` the commit, then `make signoff` and `make handoff` in that checkout (runs/release.rst). The sections below are as each release left them.

Scripts of layout changes that later layouts no longer need stay in the tree, outside the build and CI. Release 1.2.1's
metal-only change on release 1.2's routed top (flow/ufd_top/eco_patch.tcl, eco_metal.tcl, eco_reference.tcl and
eco_taps.txt, scripts/eco_nets.py and eco_paths.tcl, runs/eco_1_2_1.rst) runs at commit 118d45f with `make eco-top`,
`make eco-nets` and `make eco-paths`; commit 1af1374 is that release. flow/ufd_tile/eco.tcl and flow/ufd_top/eco.tcl,
a timing round on a routed level with the sign-off's parasitics, were written with the first flow (ef7c5bb); no make
target calls them, no release layout has needed them, and they were not run on release 1.8's layouts.

### Release 1.7

Release 1.7 is commit 6cba4b1: the decoder's step shortened so that the dense rounds of the workload's tail meet
their 900 cycles, and the top's crossing reasons made true of the RTL. `make signoff` on a clean checkout of 6cba4b1 exited 0 after
142 min 24 s, with SIGNOFF PASS at both levels (tile 26 checks, top 28), every project check passing and every
failing twin failing, make path-agreement among them (runs/release.rst). `signoff run --release` and `make handoff`
were not run for this release.

What changed:

- The tile applies the arbiter's PARITY answer in one cycle instead of four, its halo banks load the next slice in
  the cycle a beat is taken, and each spine link direction and each mesh-edge responder is a queue of two entries with
  a registered ready, so a link carries a beat every cycle. A walk of the arbiter's forest stops at a slot still
  waiting for its own walk, since both would flip the same edges above it. The dense round of 940 cycles that release
  1.6 ran takes 884, and none of the 14,726 rounds of the tail (the 398 hardest of 50,000 sequences of 40 rounds at
  d = 15) takes over 873 (runs/rounds_1_7.rst, the plan's Round cycle budget). The change was reviewed
  (doc/design_review.rst, Release 1.7 round length), and the protocol model checks the queues.
- The reasons of the rst_n and hresetn crossings in signoff/ufd_top.toml say that each enters a ufd_sync as data, so
  both assertion and release take hold at the third rising edge of its clock, and the held transfer's reason says that
  its flip-flops have no reset, are held until the next transfer's address phase and are copied by clk only while
  request_sync is 1 with its acknowledge at 0.
- Both levels were laid out afresh (runs/layout_1_7.rst). The link stages' regions at the spine became boxes twice as
  wide as high, and two steps of the top's clock flow keep the arbiter's spread under 25 ps. The top's cell area goal
  moved to 7,305 um2, because the queues add 628.4 um2 of registers (doc/design_review.rst, R17-1).

tests/rounds/ufd_dense_late_tb.sv runs the three sequences that ran over 900 cycles on release 1.6 beside the
34-round one, and its twin (make check-dense-late-fails) runs release 1.6's RTL. `make rounds-tail` runs the tail on
the RTL (78 minutes, most of it the model) and `make rounds-distances` the smaller distances; both stand outside make
checks.

| figure | release 1.6 (793e440) | release 1.7 (6cba4b1) |
|---|---|---|
| dense rounds: the four sequences of tests/cases/dense_late, worst round of each | 841, 940, 918, 926 cycles | 787, 884, 862, 872 cycles |
| dense rounds: the 398 hardest of 50,000 sequences at d = 15, on the RTL | two rounds over 900 (911 and 921) | worst 873, none over 900 |
| dense rounds: 4,000 at d = 15, mean and worst | 372, 789 cycles | 348, 737 cycles |
| locked bench's dense run, worst round | 468 cycles | 439 cycles |
| top setup, hold (sign-off) | +30.0 ps, +7.0 ps | +27.8 ps (u_merge/u_forest.fifo_head[0] to u_merge/clockgate$_361/ENA), +1.5 ps (syn_data[66] to u_ingress/write_data[66] at FF) |
| tile setup, hold (sign-off) | +9.6 ps, +12.6 ps | +14.0 ps (rst_n to u_loader/slice_events[55]), +11.0 ps |
| top's synthesized cells: own logic, spine, merge arbiter | 32,275, 5,181, 18,462 | 36,932, 9,505, 18,779 |
| top's cell area (goal) | 6,640.7 um2 (6,704) | 7,232.0 um2 (7,305) |
| power at TT, dense workload: tile, whole top | 1.86 mW, 26.8 mW | 1.86 mW, 29.7 mW |
| merge arbiter's clock spread at SS, FF (bound 25 ps) | 16.7 ps, 12.8 ps | 23.5 ps, 17.7 ps |
| mutants: top, tile (all and control) | 29 and 17, 27 and 16 | 28 and 17, 26 and 16 |
| DRC windows checked | tile 84 of 84 (release 1.3's GDS), top 217 of 1,083 | the release run's own draws: tile 36 of 84, top 217 of 1,083 |
| flat setup, hold; paths alone against flat (5 ps) | +22.2 ps, +7.1 ps; 57 of 374 apart (fails) | +18.3 ps, +5.4 ps; 363 within 5 ps |
| sign-off verdict, make signoff | PASS at both levels; exit 2 (path-agreement) | PASS at both levels; exit 0 |

### Release 1.6

Release 1.6 is commit 793e440: four faults of release 1.5's RTL mended, with the specification's wording corrected where
the design was right and the documents were not. `make signoff` on a clean checkout of 793e440 gave SIGNOFF PASS at both
levels (tile 26 checks, top 28) and passed every project check, its failing twins failing, but for make path-agreement,
which failed on 57 of 374 paths, so the run exited 2 after 170 min 39 s; `make handoff` and `signoff run --release` at
the tile passed, and the top's `--release` run was stopped unfinished for time (runs/release.rst). The tile's RTL and
layout are release 1.5's, and its GDS is the same file. The top was synthesized and laid out afresh with release 1.5's
flow and settings (runs/layout_1_6.rst).

What changed:

- A flush keeps the distance, the participating tiles and any clear that is taken as it starts until its last
  commit, and STATUS.IDLE reads 0 from its first step to its last commit, the cycle between two steps included.
  Release 1.5 was idle for one cycle between flush steps, so a write of CLEAR, DIST or ROW_ACTIVE in that cycle
  cleared the window and lost the flush's remaining rounds (doc/interface.rst, Requests that meet).
- In an ITER pass the merge arbiter takes a union as soon as both its tiles have registered, since the parities that
  the pass answers do not depend on the order; the final pass keeps the (slice, tile) order that its forest needs.
  A dense round whose window needs eight iterations took 915 cycles in release 1.5 and takes 841 now
  (runs/rounds_1_6.rst, the plan's Round cycle budget). The change was reviewed, and both protocol models check the
  new rule (doc/design_review.rst, Release 1.6 arbiter take rule).
- The register link's held address, write flag and data have no reset, so a transfer cut by hresetn is executed in
  clk as it was issued or not at all. Release 1.5 cleared them while the request could still be crossing, so clk
  could take a mixture of the old and the cleared bits.
- A BIST start is judged a cycle after its rise, with syn_ready held at 0 from that rise, so a beat taken meanwhile
  drops the start. Release 1.5 could take a beat in the cycle of the start and then lose it to the march.
- The reasons of the rst_n and hresetn crossings in the top's sign-off configuration were meant to say that both the
  assertion and the release pass the two-flop synchronizers, but release 1.6 left them, and the held transfer's
  reason, as in release 1.5; release 1.7 changes all three.

Each fault has a bench that fails on release 1.5's RTL and passes on release 1.6's, run by make checks with its twin in
make checks-fail: tests/flush/ufd_flush_race_tb.sv, tests/rounds/ufd_dense_late_tb.sv, tests/regs/ufd_link_reset_tb.sv
(with a watch on the clk side's copy, since an RTL simulation changes every bit at once) and
tests/bist/ufd_bist_start_tb.sv. All four are extra benches of the top's sign-off configuration and count for its
coverage and mutants, the link bench there without its watch. tests/merge/ufd_merge_order_tb.sv drives the arbiter alone
through the interleavings that the new take rule allows.

| figure | release 1.5 (1b38b8b) | release 1.6 (793e440) |
|---|---|---|
| dense rounds: the 34-round sequence's last step, beat to last correction beat | 915 cycles (909 at the header, LATE) | 841 cycles |
| dense rounds: longest of 200,000 model rounds at d = 15, on the RTL | not measured (one of 2,000 took 924) | 864 cycles |
| locked bench's dense run, worst round | 508 cycles | 468 cycles |
| top setup, hold (sign-off) | +29.5 ps, +10.2 ps | +30.0 ps, +7.0 ps |
| flat setup, hold | +19.7 ps, +10.5 ps | +22.2 ps, +7.1 ps |
| top's paths alone against flat (make path-agreement, 5 ps) | 345 paths within 1.7 ps | fails: 57 of 374 differ by more than 5 ps |
| top's layout buffers: setup, hold, electrical, clock tree | 12,729 (6,379, 4,066, 537, 1,747) | 11,909 (5,204, 4,432, 666, 1,607) |
| top's synthesized cells, cell area (goal 6,704 um2) | 32,207, 6,637.8 um2 | 32,265, 6,640.7 um2 |
| power at TT, dense workload, whole top | 27.24 mW | 26.8 mW |
| merge arbiter's clock spread at SS (bound 25 ps) | 17.9 ps | 16.7 ps at SS, 12.8 ps at FF |
| crosstalk bound: setup, hold, quiet nets over the margin | -457.1 ps, -114.4 ps, 2,186 | -455.2 ps, -141.5 ps, 2,197 |
| DRC windows of the top | 438 of 1,083 (40.4%) in 4 passing draws of 1.5's GDS | 217 of 1,083 windows (20.0%), the release run's own draw of 1.6's GDS |
| sign-off verdict | PASS at both levels, `--release` passes at both levels | PASS at both levels, `--release` passes at the tile, the top's not completed |

The top's hold margin fell from +10.2 to +7.0 ps on a scan path into one of the register link's held flip-flops,
which lost their reset. The crosstalk bound's hold figure fell on the new routing, and the bound stays a listed miss.

### Release 1.5

Release 1.5 is commit 1b38b8b: the chip's timing made fit for hand-off, at 1.0 GHz with every target of releases 1.0
to 1.4 kept (doc/plan.rst, Release 1.5). The RTL, the constraints, the tile's layout and the top's netlist,
floorplan, placement and clock tree are release 1.4's; the tile's GDS is release 1.4's byte for byte. `make signoff`
on a clean checkout of 1b38b8b, run alone, exited 0 after 76 min 58 s with SIGNOFF PASS at both levels (tile 26
checks, top 28) and every project check passing, its failing twins failing; `make handoff` and `signoff run
--release` at both levels passed (runs/release.rst). The crosstalk bound that the release adds is the project's own
estimate, not part of the sign-off, and it fails (below).

What changed:

- The flat run's 46 ps on the top's worst path were traced: 39.1 ps were the timer's model of gate inputs that switch
  together, which it applied only to the netlist it read in the flat run, 6.0 ps the project's extraction against
  the sign-off's, and 1.4 ps the two timers. A circuit simulation of the four gates with the kit's device models gave
  2.6 ps at the path's own arrivals, so every project timing session now times each gate input alone, as the Liberty
  tables and the sign-off do (runs/flat_timing.rst, runs/cell_spice.rst). `make path-agreement` holds the top's
  worst paths clear of the tiles within 5 ps between the top alone and flat, in every mode at SS and FF. The flat
  run's figure is now the chip's figure.
- `make check-crosstalk` bounds crosstalk on the final layouts of both levels (doc/checks.rst, Crosstalk). It fails,
  and three layouts of the top aimed at it did not bring it near a pass (runs/layout_1_5.rst). It stays a listed miss.
- `make check-views` holds every pin limit of the tile's timing views within its tables; they already were, so the
  views are release 1.4's.
- The merge arbiter's clock leaves are sized on the extracted wires of a trial route that is then taken back, so the
  one detailed route sees the sizes (flow/ufd_top/route.tcl); release 1.4 sized them after detailed routing and routed
  again from 1,342 violations.

| figure | release 1.4 (674d699) | release 1.5 (1b38b8b) |
|---|---|---|
| flat setup, worst path | +4.5 ps, u_merge/u_forest.phase[1] to u_merge/u_table.update_root_a[3] (the joint-input model on) | +19.7 ps, u_merge/got_end[4] to u_merge/head_data[1][42] (sign-off +30.7 ps on that endpoint) |
| flat hold, worst path | +10.2 ps | +10.5 ps, u_merge/u_forest.mark[26] to u_merge/head_data[3][12]/SI at FF |
| top's paths alone against flat (make path-agreement) | not compared | 345 paths in 4 modes at SS and FF, within 1.7 ps |
| top setup, hold (sign-off) | +27.6 ps at u_merge/clockgate$_503/ENA, +10.2 ps at u_merge/head_data[3][12]/SI | +29.5 ps at u_ingress/syn_ready from syn_valid, +10.2 ps at u_merge/head_data[1][33]/SI |
| tile setup, hold (sign-off) | +9.6 ps, +12.6 ps | +9.6 ps at u_loader/events_q[9] from rst_n, +12.6 ps at u_ctrl/mrg_o_type[0]/SI (same layout) |
| crosstalk bound, setup at SS and hold at FF (make check-crosstalk) | not measured | -457.1 ps (23,653 endpoints in func), -114.4 ps (15,379); the tiles alone -190.8 and -35.3 ps |
| crosstalk bound, glitch on quiet nets | not measured | 2,186 of 9,825 nets over the 212.9 mV noise margin, worst 706.9 mV |
| nets treated for crosstalk | none | none kept; three trial layouts in runs/layout_1_5.rst |
| top's layout buffers: setup, hold, electrical, clock tree | 6,379, 4,027, 535, 1,747 (12,688) | 6,379, 4,066, 537, 1,747 (12,729) |
| top's cell area (goal 6,704 um2) | 6,635.5 um2 | 6,637.8 um2 |
| power at TT, dense workload: top's own cells, clock, whole top | 6.04 mW, 3.53 mW, 27.24 mW | 6.04 mW, 3.53 mW, 27.24 mW |
| static IR at 1.25 times the power, tile and top added | VDD_AO 1.02%, VDD_SW 0.98%, VSS 0.79% | VDD_AO 1.02%, VDD_SW 0.98%, VSS 0.79% |
| SLVT share, tile and top | 0.28%, 0.12% | 0.28%, 0.13% |
| merge arbiter's clock spread, 4,420 registers (bound 25 ps) | 17.0 ps at SS, 11.7 ps at FF | 17.9 ps at SS, 13.1 ps at FF |
| worst share of a tile port path (budget 600 ps) | 552.0 ps | 548.1 ps, u_tile_5/cor_valid to u_egress/beat_data[5][21] |
| worst dense round | 508 cycles | 508 cycles |
| DRC windows | tile 84 of 84; top 570 of 1,083 (52.6%) | tile 84 of 84 (the same GDS); top 438 of 1,083 (40.4%) in 4 passing draws of 1.5's GDS |
| sign-off verdict | PASS at both levels, `--release` passes | PASS at both levels, `--release` passes at both levels (28 and 30 checks) |

Closed by this release: the flat run's gap (traced, fixed in the project's timing sessions, and held by make
path-agreement), R14-3 (the arbiter's leaves sized where no finished route is opened; spread 17.9 ps after the last
routing), and the view-coverage part of R14-1 (the tables cover every pin's limit, make check-views). Open: the
crosstalk part of R14-1, now measured by make check-crosstalk, which fails by -457.1 ps of setup, -114.4 ps of hold
and 2,186 quiet nets; the tiles' own paths fail it by -190.8 ps, which only a new tile layout could change (signoff/
pending, doc/design_review.rst R15-3). The release's timing margins therefore do not cover coupling, and
doc/handoff.rst, Flat timing and crosstalk, says what the integrator may rely on and how to repeat both analyses.

Releases 1.0 to 1.4 stay buildable from their commits: `git clone` the repository, `git checkout` the commit (674d699
for release 1.4, 745e770 for 1.3, the others as the Release 1.3 section says), then `make signoff` and `make handoff`
in that checkout (runs/release.rst).

### Release 1.4

Release 1.4 is commit 674d699: the top laid out again, at 1.0 GHz with every target of releases 1.0 to 1.3 kept, to
close release 1.3's review findings SG-1 (spine legs over the share that the tile's budget leaves to the top) and SG-2
(the merge arbiter's clock spread), and to recover the top's repair buffers at their causes (doc/plan.rst, Release
1.4; runs/layout_1_4.rst). The RTL, the tile's layout, the die, rows, channels, tile places and pins are release
1.3's; the tile's GDS is release 1.3's byte for byte. `make signoff` on a clean checkout of 674d699, run alone, exited
0 after 64 min 44 s with SIGNOFF PASS at both levels (tile 26 checks, top 28) and every project check passing, its
failing twins failing; `make handoff` and `signoff run --release` at both levels passed (runs/release.rst). What the
integrator may now rely on at the tile's boundary is in doc/handoff.rst, The tile's boundary.

What changed in the top's flow: a placement region for each halo link's register stage at the midpoint of its two
pin groups (flow/ufd_top/floorplan.tcl); the tiles' port budgets given to the flow's repairs
(flow/ufd_top/budgets.tcl); the scan outputs held by scan_en before global placement, so that the placer no longer
buffers for a 1.7 ns miss that stitching removes; the router's crosstalk cure on nets into or over blocks, which no
limit of the views asks for, left off; the arbiter's clock leaves sized towards its median after the tree and again
on extracted wires (flow/ufd_top/arbiter_leaves.tcl); and hold on global routes repaired to misses alone, with the
padding of narrow endpoints left to the repair on extracted wires (flow/ufd_top/route.tcl). New checks: `make
check-budgets` (every path between a tile pin and a top register at SS against the tile's 600 ps share) and the
arbiter's spread in `make check-clocks` (25 ps), each with a twin that fails; the top's configuration holds the cell
area with a goal of 6,704 um2.

| figure | release 1.3 (745e770) | release 1.4 (674d699) |
|---|---|---|
| halo links' worst share of the top, side a and side b (budget 600 ps at SS) | east_west[0] 767.2, 477.7; [1] 401.7, 382.3; [2] 494.2, 500.4; [3] 463.6, 583.9; [4] 614.3, 797.1; [5] 442.5, 744.1; north_south[0] 439.3, 334.5; [1] 501.5, 480.4; [2] 514.6, 580.9; [3] 566.1, 680.2 ps | east_west[0] 409.0, 419.9; [1] 322.6, 410.6; [2] 415.9, 445.1; [3] 422.8, 418.2; [4] 440.4, 452.4; [5] 452.6, 462.4; north_south[0] 299.0, 342.5; [1] 418.6, 446.4; [2] 427.2, 432.3; [3] 404.5, 486.4 ps |
| all tile port paths against the 600 ps share | 281 of 3,352 pins over, worst 797.1 ps | none over, worst 552.0 ps (u_tile_5/cor_valid to u_egress) |
| link stages, place between their pin groups | beside one tile | fraction 0.49 to 0.50 of the way (10% allowed) |
| merge arbiter's clock spread, 4,420 registers | 29.8 ps at SS | 17.0 ps at SS (bound 25 ps), 11.7 ps at FF |
| setup, hold at the tile | +9.6 ps, +12.6 ps | +9.6 ps, +12.6 ps (same layout) |
| setup, hold at the top | +20.7 ps, +4.6 ps | +27.6 ps, +10.2 ps |
| setup, hold flat across the hierarchy (make flat-timing) | +19.3 ps, +4.8 ps | +4.5 ps, +10.2 ps |
| top's layout buffers: setup repair, hold, electrical repair, clock tree | 14,583, 4,135, 9,051, 1,486 (29,255) | 6,379, 4,027, 535, 1,747 (12,688) |
| top's placed cells, cell area | 61,496, 8,102.8 um2 | 45,255, 6,635.5 um2 (goal at most 6,704) |
| power at TT, dense workload: top's own cells, clock, whole top | 5.67 mW, 3.10 mW, 26.87 mW | 6.04 mW, 3.53 mW, 27.24 mW |
| static IR at 1.25 times the power, tile and top added | VDD_AO 1.03%, VDD_SW 0.98%, VSS 0.79% | VDD_AO 1.02%, VDD_SW 0.98%, VSS 0.79% |
| SLVT share, tile and top (ceilings 15% and 10%) | 0.28%, 0.25% | 0.28%, 0.12% |
| spares | top 882 in 42 groups, farthest register 19.4 um; tile 546 in 26 | top 966 in 46 groups, farthest 20.1 um; tile 546 in 26, 11.6 um; none used |
| worst dense round | 508 cycles | 508 cycles |
| DRC windows | tile 83 of 84; top 217 of 1,083 (20.0%) | tile 84 of 84; top 570 of 1,083 windows (52.6%) in 7 passing draws of 1.4's GDS |
| sign-off verdict | PASS at both levels, `--release` passes | PASS at both levels, `--release` passes at both levels |

SG-1 and SG-2 are closed on the release layout (doc/design_review.rst). The buffer target of 19,500 is met with
12,688, and the clock tree is the one class that grew. The top's own power rose by 0.37 mW, of it 0.43 mW in the
clock: the tree has 261 more buffers than release 1.3's, with up to 17 levels on clk where 1.4's working layout g
had 15 and 1,550 buffers. Run g's placement differs from the release's only by the ties that scan stitching now
keeps, so the tree builder's clustering, not a changed setting, made the difference; no cause beyond that was found.
On runs g and i the tree builder reported that the margin it keeps back for later additions takes up the whole skew
limit of 30 ps, so it balances as tightly as it can. A wider limit was not tried, since the port windows (50 ps) and
the arbiter's bound (25 ps) need the balance. Flat setup at SS fell from +19.3 to +4.5 ps and passes. Its worst
path, u_merge/u_forest.phase[1] to u_merge/u_table.update_root_a[3], lies inside the top, and the top's own sign-off
times it at +51.0 ps; the 46 ps between the two readings were not analysed and are listed under Open points. The
crosstalk that the router's cure guarded against is not measured by the sign-off (doc/design_review.rst, R14-1), and
stays open.

Release 1.3 stays buildable from commit 745e770, and releases 1.0 to 1.2.1 from their commits as the Release 1.3
section says: `git clone` the repository, `git checkout` the commit, then `make signoff` and `make handoff` in that
checkout (runs/release.rst).

### Release 1.3

Release 1.3 is commit 745e770, the design's 1.0 GHz speed grade: the core clock runs at 1,000 ps, for a control system whose
digitizer runs at 500 MHz. Everything else in the specification stands: the uncertainty, derates and corners, hclk,
tck and scan shift, the port budgets in nanoseconds, the four modes, the one-cycle vertex update, the halo link of at
most four cycles from tile to tile, and every target of releases 1.0 to 1.2.1. The RTL is release 1.2.1's, with no
change. Both levels were synthesized and laid out afresh at 1,000 ps: the tile in its frozen outline with every pin
where release 1.2.1 has it, the top in its floorplan. Both configurations hold the period with a goal of at most
1.0 ns, and the locked limits keep the 0.9 GHz period as the floor of the constraints.

The plan came from release 1.2.1's layouts timed at 1,000 ps, which failed setup at SS by 76.3 ps at the tile (the
vertex label loop) and 80.1 ps at the top (the merge arbiter) and nowhere else (doc/plan.rst, Speed grade of release
1.3). Synthesis for the new period, setup repairs that aim past zero and swap to SLVT only the cells of paths still
short, routing-driven placement at the top, where the arbiter's wires had overfilled the spine's centre, and a repair
on the extracted wires after routing closed both levels with no RTL or floorplan change (runs/speed_grade_1_3.rst).

| figure | release 1.2.1 (1af1374) | release 1.3 |
|---|---|---|
| core period | 1,111.1 ps (0.9 GHz) | 1,000 ps (1.0 GHz) |
| setup, hold at the tile | +30.2 ps, +9.9 ps | +9.6 ps, +12.6 ps |
| setup, hold at the top | +47.3 ps, +4.7 ps | +20.7 ps, +4.6 ps |
| setup, hold flat across the hierarchy | +31.0 ps, +5.7 ps | +19.3 ps, +4.8 ps |
| SLVT share, tile and top (ceilings 15% and 10%) | 0%, 0% | 0.28% (89 cells), 0.25% (156 cells) |
| tile cells: synthesized, logic, placed | 28,272, 27,368, 31,138 | 28,561, 27,652, 31,604 |
| top's own cells: synthesized, logic, placed | 32,402, 31,504, 62,360 | 32,207, 31,265, 61,496 |
| tile's layout buffers: setup repair, hold, electrical, clock tree | 2,507, 321, 7, 419 | 2,607, 577, 6, 438 |
| top's layout buffers: setup repair, hold, electrical, clock tree | 12,937, 3,530, 11,508, 1,635 | 14,583, 4,135, 9,051, 1,486 |
| spares | top 819 in 39 groups (13 used), tile 546 in 26 | top 882 in 42 groups, tile 546 in 26, none used |
| power at TT, dense workload, tile and top | 1.68 mW, 25.3 mW | 1.86 mW, 26.9 mW |
| static IR at 1.25 times the power, tile and top added | VDD_AO 0.99%, VDD_SW 0.88%, VSS 0.71% | VDD_AO 1.03%, VDD_SW 0.98%, VSS 0.79% |
| worst dense round | 508 cycles | 508 cycles |
| DRC windows | tile 84 of 84; top 502 of 1,083 (46.4%) | tile 83 of 84 in 21 draws, window 10,6 listed; top 217 of 1,083 (20.0%), the release run's own draw of 1.3's GDS |
| sign-off verdict | PASS at both levels, `--release` passes | PASS at both levels, `--release` passes at both levels |

At the top, setup repair grew by 1,646 buffers with the shorter period, and hold buffers by 605: the repairs at
1,000 ps moved the top to 29% LVT cells from 21%, which shortened short paths too, and the hold buffers on paths
between the top's own registers went from 1,531 to 2,386 while those on port paths fell from 1,217 to 823.
Electrical repair fell by 2,457 and the clock tree by 149 cells; their causes were not analysed. At the tile, hold
buffers grew by 256 (1,218 more LVT cells, and the routed repair's hold margin of 5 ps) and setup repair by 100. The
counts are `make added-cells` on the final and earlier stages of both releases' layouts (runs/speed_grade_1_3.rst).

Release 1.2.1 stays buildable from commit 1af1374, whose `make signoff` rebuilds release 1.2 inside its build from
9ff3a4d; releases 1.0, 1.1 and 1.2 from 1d8a451, 761cc4d and 9ff3a4d. In each case `git clone` the repository, `git
checkout` the commit, then `make signoff` and `make handoff` in that checkout, as runs/release.rst describes.
