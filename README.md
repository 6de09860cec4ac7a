# longspur-ufd

longspur-ufd is a distributed union-find decoder for one stabilizer basis of a distance-15 surface-code patch,
built for ASAP7 at 1.0 GHz (release 1.3; 0.9 GHz up to release 1.2.1). Eight hardened tiles, each holding a 4x4
stabilizer patch over a window of four rounds, sit in two rows around a spine with a merge arbiter, two 256x128 SRAMs
(the round buffer and the correction log), a 32-bit AHB-Lite register port, and memory BIST behind a test access
port. The four tiles of the upper row are
on a switchable supply, VDD_SW, that the board turns off at distance 9 and below.

![Routed ufd_top, release 1.3 layout](doc/figures/ufd_top_final.png)

*Routed ufd_top (562 x 184 um), layout of release 1.3 (commit 745e770, run top-18): the tiles and SRAMs as outlines with their
signal pins facing the spine, the top's cells coloured by unit, the merge arbiter at the spine's centre, the channels
between the tiles hatched and the 42 spare groups framed in red. `make images` draws it.*

## Release 1.4, not yet signed off

Release 1.4 lays out the top again to close release 1.3's review findings SG-1 and SG-2 and to recover its repair
buffers (doc/plan.rst, Release 1.4). On the working layout of commit 022aec5 (runs/layout_1_4.rst, run g) every path
between a tile pin and a top register met the tile's 600 ps share (make check-budgets, worst 523.3 ps, against 281
pins over and 797.1 ps in release 1.3), the arbiter's 4,420 registers spanned 17.0 ps at SS (make check-clocks, bound
25 ps, 29.8 ps in release 1.3), and the layout added 12,549 buffers against 29,255 (setup 6,402, hold 4,045,
electrical 552, clock tree 1,550). The tile's layout and GDS are release 1.3's, and its window 10,6 was checked by the
31st DRC draw, so all 84 windows of the tile's GDS are in passing draws.

`make signoff` on a clean checkout of 022aec5 did not pass (exit 2 after 49 min). The tile signed off. The top failed
gatesim, equiv, rtl, structure and constrained: holding the scan outputs before placement moved the RTL's shared
constant-0 tie of the top's own scan outputs together with the tiles' tile_id pins that it also drove, and stitching
then removed that tie, leaving 12 tile_id pins undriven or wrong, so the gate-level benches decoded with wrong tile
indices. check-upf also refused the switched tiles' outputs and the clamp enables that repair had buffered with
inverter pairs, which its trace did not pass. Both are fixed in commits after 022aec5 (stitching keeps a tie that other
pins read; check-upf traces inverters as it traces buffers, with their count even), and neither fix has yet been through a whole sign-off. On the fixed flow's layout (runs/layout_1_4.rst, run h)
check-budgets and check-clocks pass and every tile_id pin is tied, but check-upf fails on three clamps that the routed
repair resized to SLVT cells the power intent does not list. Release 1.3 (745e770) stays the signed-off release.

## Release 1.3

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

## Targets and measured results

Figures of the release run (tile-18 and top-18, `make signoff` on a clean checkout of the release commit), unless the
row says otherwise. Setup is at SS, hold the worst of SS and FF, all at the 1,000 ps period.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS at both levels (tile 26 checks, top 28); `--release` passes at both levels (27 and 29 checks) | release run |
| speed grade | clk at 1.0 ns at both levels, a goal of each configuration | period 1.0 ns at both levels, goals met | tile-18, top-18 |
| core clock, tile | setup and hold met in func and scan_shift | setup +9.6 ps, hold +12.6 ps | tile-18 |
| core clock, top | setup and hold met in all four modes | setup +20.7 ps, hold +4.6 ps | top-18 |
| flat timing, all modes | met at SS and FF | setup +19.3 ps, hold +4.8 ps | make flat-timing |
| worst dense round | at most 900 cycles | 508 cycles | bench |
| power, dense workload at TT, at 1.0 GHz | tile at most 3.30 mW, top at most 45.0 mW (release 1.1's goals) | tile 1.86 mW, top 26.9 mW | tile-18, top-18 |
| STATUS.ROW_READY and EVENTS | as the Register map states, on RTL and netlists | tests/regs/ufd_events_tb.sv passes on the RTL, the synthesized and the final netlists, and fails on a register slave that reads them as release 1.2 did | make check-events |
| ports unchanged by the clock gates | every output equal to the ungated RTL's, cycle for cycle | 13 of 13 testbench runs equal | make check-gating |
| tile size | about 26,000 instances | 27,652 logic cells (28,561 synthesized, 31,604 placed, of them 546 spares) | tile-18 |
| top's own logic | planned 32,000 (first estimate 16,000) | 31,265 logic cells (32,207 synthesized), 61,496 placed, of them 882 spares | top-18 |
| whole design | about 224,000 instances | 252,481 logic cells at all levels | top-18 |
| tile utilization, aspect | 52%, about 2:1 | 53.7% placed, 55.6% routed with the spares; 119.7 x 61.3 um | tile-18, make check-floorplan |
| tile outline | at most 7,410 um2 (the specification's goal) | 7,337.5 um2, frozen since release 1.1 with its pins | tile-18 |
| spare cells | about 2% of the logic cells, every control register within about 25 um of a group | tile 546 in 26 groups, farthest register 11.6 um; top 882 in 42 groups, farthest 19.4 um; none used | make check-spares |
| channels | at most 12 um | 4.32 um | make check-floorplan |
| SLVT share | at most 32% per level; the plan's ceilings 15% (tile) and 10% (top) | tile 0.28%, top 0.25% | make check-slvt |
| clock skew at port registers | ASAP7: 5% of the period (50 ps), or 30 ps | tile +21.7 ps, top -21.2 ps from the mean at worst, within the 50 ps window | make check-clocks |
| static IR drop | 3% per rail at 1.25 times the power | VDD_AO 1.03%, VDD_SW 0.98%, VSS 0.79% (top and tile drops added, times 1.25) | make check-ir-split |
| d = 9 with the switched row unknown | decodes, no unknown in an always-on flip-flop | 16 records equal, 21,445 flip-flops clean | make check-swoff |
| the same, every always-on flip-flop clocked | every one clocked after the resets, or listed with its reason | 40 records equal, no unknown; 1,542 listed (slots and responders of tiles 4 to 7, tile 0's second merge entry), none unlisted | make check-swoff-clocked |
| BIST on both SRAMs, final netlists | passes; fails on a stuck cell | passes; fails on u_rbuf with one stuck cell | make check-bist |
| scan shift, every chain | flushes with VDD_SW on and off | 20 chains on, 12 on and 8 clamped off | make check-scan |
| power intent | each clamp under the strategy of its tile | 4 strategies, 1,400 clamps, synthesized and final netlists | make check-upf |
| full queue while decoding | syn_ready low for 20 rounds, every record correct | 18,436 cycles low, 400 of 400 records, at 0.9 GHz | make bench-stall, 069cc26 (same RTL) |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 17, tile 27 and 16 | tile-18, top-18 |
| coverage | 90% of lines and branches | top 98.6% and 95.9%, tile 98.9% and 97.9% | tile-18, top-18 |
| DRC on every window | every tile window, 90% of the top's | tile: 83 of 84 windows in 21 passing draws of the release GDS, window 10,6 listed; top: 217 of 1,083 (20.0%), the release run's own draw of 1.3's GDS, which passed | make drc-draws-tile, drc-draws-top |

## Open points and known limits

- DRC on every window: the tile's 21 passing draws of release 1.3's GDS checked 83 of its 84 windows; window 10,6,
  under the pin edge, was taken by none of them and is listed unchecked (runs/drc.rst). The top's coverage of 1.3's
  GDS is the release run's own draw, 217 of 1,083 windows (20.0%), against 90%; two further draws were stopped
  unfinished when the release's time ran out. Both stand in signoff/pending (drc-draws-tile, drc-draws-top), and
  every draw passed with no marker outside the rules that stock blocks break.
- The top's spine link stages (about 2 mW), the arbiter's pass control and the ingress run on the free clock. Their
  inputs come from the tiles or the ports with no notice that a register of the top could see a cycle early, so a gate
  there would rest on the tiles keeping to their command sequence (doc/plan.rst, Top gates).
- In the d = 9 run with the switched row unknown, 1,542 always-on flip-flops are never clocked after the resets,
  because no legal sequence reaches them while the row is off: the arbiter's root-table and forest entries of slots 64
  to 127, the spine's responders facing tiles 4 to 7 and tile 0's second merge entry. An unknown reaching them is not
  seen (runs/swoff_clocked.rst).
- The spare flip-flops run on the free clock of their domain and cost about 1 mW of the top's power with the tiles'
  (1.08 mW of 25.3 mW in release 1.2). A spare 8 to 25 um from a control path adds wire that a path with less than
  about 40 ps of slack may not absorb, and at 1,000 ps the top's setup slack is smaller than at 0.9 GHz
  (doc/physical.rst, Spare cells, with the ledger of used spares).
- The tile's port budget (60% of the period outside the tile) does not guarantee the spine's legs: the link stages
  stand beside one of their tiles, and in a working layout the longest halo leg in the top took 611 ps at SS against
  the top's 600 ps. It passes because the tile uses half of its share; the top's sign-off, which times each tile by
  its Liberty view, and the flat timing hold the real paths (doc/plan.rst, Tile port budgets; doc/design_review.rst,
  SG-1).
- The merge arbiter's registers behind one clock-gate level are clocked about 75 ps before those behind two, and the
  class closes by faster paths rather than by a balanced tree (doc/plan.rst, Speed grade of release 1.3; SG-2).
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
- Survivors of the mutant draws: four at the top and seven at the tile, each with its reason in runs/mutants.rst.
- The top's layout adds about 33,300 cells to its 32,207 synthesized ones besides the 882 spares, most of them repair
  buffers on the spine's long nets and at the tiles' pin edges (runs/top_cells.rst for release 1.1's count, `make
  added-cells` for this one's).
- A core reset must hold rst_n low for at least three clk cycles, so that every gated register takes it
  (doc/interface.rst, Resets). A shorter pulse is outside the specification and is not tested.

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
`make model` runs the Murphi models (Debian package rumur) outside CI. CI took 19.3 minutes on a clean checkout of
commit 74ff312 with an empty HOME, on 15 cores shared with the release run of 1.2.1 and two DRC draws (10.4 minutes
at 9e360c4 on an idle machine); the new register test now counts in its mutants and coverage.

`make signoff` rebuilds both levels to GDS and their hand-off views, runs the whole sign-off of the tile and then of
the top with their figures written to runs/signoff.csv, and the project's checks on the final netlists
(doc/checks.rst). `make handoff` then collects the views of both levels, the UPF, the bump map, the chain lists and
a manifest into build/handoff/ (doc/handoff.rst). `make bench-stall` runs the full-queue bench outside CI, `make
power-analysis` splits the sign-off's power by unit (runs/power.rst), `make added-cells` counts the cells that each
layout step adds at both levels, `make path-classes` times both levels and the whole chip a corner a session and
sorts the failing endpoints by class (the plan's table of release 1.2.1 at 1,000 ps), `make drc-draws-tile` and
`make drc-draws-top` run further DRC draws until the windows checked cover each die, and `make images` draws the
layout pictures. Build output goes to `build/`.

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
