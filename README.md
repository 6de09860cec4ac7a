# longspur-ufd

longspur-ufd is a distributed union-find decoder for one stabilizer basis of a distance-15 surface-code patch,
built for ASAP7 at 0.9 GHz. Eight hardened tiles, each holding a 4x4 stabilizer patch over a window of four
rounds, sit in two rows around a spine with a merge arbiter, two 256x128 SRAMs (the round buffer and the correction
log), a 32-bit AHB-Lite register port, and memory BIST behind a test access port. The four tiles of the upper row are
on a switchable supply, VDD_SW, that the board turns off at distance 9 and below.

![Routed ufd_top, release 1.2.1 layout at commit 1af1374](doc/figures/ufd_top_final.png)

*Routed ufd_top (562 x 184 um), layout of release 1.2.1 (commit 1af1374, run top-15): the tiles and SRAMs as outlines
with their signal pins facing the spine, the top's cells coloured by unit, the merge arbiter at the spine's centre,
the channels between the tiles hatched, the 39 spare groups framed in red and the 13 spares that release 1.2.1 used in
yellow, at the west end. `make images` draws it.*

## Release 1.2.1

Release 1.2.1 is commit 1af1374. It is the design's first change in function made in metal alone: two register fields
that software needs, STATUS[16] ROW_READY (the switched row's reset is released and its clamps are open, so
POWER.ROW_ACTIVE can be set) and EVENTS at 0x038 with CLOG_FULL_SEEN, which is set in every cycle in which the
correction log is full and cleared by a write of 1 (doc/interface.rst, Register map). Every other offset, bit, port
and cycle is as in 1.2. The RTL, the specification and the model carry the change as a new release would; the layout
is release 1.2's routed top, rebuilt from its own commit 9ff3a4d inside the build (`make eco-top`), with 13 spare
cells of groups 02 and 09 joined to 11 nets of release 1.2 that are proved to carry the terms the change needs, and 34
nets routed again (runs/eco_1_2_1.rst, flow/ufd_top/eco_patch.tcl). The tile is release 1.2's, byte for byte. The
change was reviewed before release (doc/design_review.rst, EV-1 to EV-4): the review found that the first patch took
its reset from a net that also carries MAX_CYCLES' clearing read, which the sign-off's equivalence check had refused
too, and the taps are now proved before the patch is applied.

The sign-off's frozen check compares the final layout with release 1.2's: **cells_added 0, cells_removed 0,
cells_moved 0, cells_resized 0, nets_rerouted 34**, with every cell, its place and the fill kept and the metal and via
layers frozen except on the 34 nets, each named in signoff/ufd_top.toml. A copy with one spare moved by a site is
refused (`make check-frozen-fails`).

The release run was `make signoff` on a clean checkout of the release commit 1af1374 itself, release 1.2 rebuilt
inside it (runs/release.rst). The release bars count the locked testbench alone, which does not read the new fields;
the new fields have their own test, tests/regs/ufd_events_tb.sv (`make check-events`, on the RTL, the resynthesized
netlist and the final netlists), which coverage and mutants count as an extra bench and which fails on release 1.2's
final netlist.

| figure | release 1.2 (9ff3a4d) | release 1.2.1 (1af1374) |
|---|---|---|
| top's own cells: synthesized, logic, placed | 32,398, 31,494, 62,360 | 32,402, 31,504 (resynthesized, for equivalence), 62,360 placed |
| tile cells: synthesized, logic, placed | 28,272, 27,368, 31,138 | the same layout |
| spares used, left | top 0 of 819, tile 0 of 546 | top 13 used, 806 left; tile 0 of 546 |
| setup, hold at the tile | +30.2 ps, +9.9 ps | +30.2 ps, +9.9 ps |
| setup, hold at the top | +47.3 ps, +4.7 ps | +47.3 ps, +4.7 ps; the changed paths +129.2 ps and +33.5 ps |
| setup, hold flat across the hierarchy | +31.0 ps, +5.7 ps | +31.0 ps, +5.7 ps |
| power at TT, dense workload, tile and top | 1.68 mW, 25.3 mW | 1.68 mW, 25.3 mW |
| static IR at 1.25 times the power, per rail, tile and top added | VDD_AO 0.99%, VDD_SW 0.88%, VSS 0.71% | VDD_AO 0.99%, VDD_SW 0.88%, VSS 0.71% |
| worst dense round | 508 cycles | 508 cycles |
| DRC windows of the top | 503 of 1,083 (46.4%) in 7 draws | 502 of 1,083 (46.4%): 449 in 5 draws of 1.2.1, 53 carried by XOR; 5 changed windows listed |
| sign-off verdict | PASS at both levels, `--release` passes | PASS at both levels, `--release` passes at both levels |

Releases 1.0, 1.1 and 1.2 stay buildable from their commits: `git clone` the repository, `git checkout 1d8a451`
(1.0), `git checkout 761cc4d` (1.1) or `git checkout 9ff3a4d` (1.2), then `make signoff` and `make handoff` in that
checkout, as runs/release.rst describes. Release 1.2.1's own `make signoff` rebuilds release 1.2 in build/base-1.2 by
`git archive` of 9ff3a4d, so it needs a clone with that commit.

## Targets and measured results

Figures of the release run (tile-16 and top-16, `make signoff` on a clean checkout of commit 1af1374), unless the row
says otherwise. The tile's layout is release 1.2's, and the top's is release 1.2's changed in metal alone. Setup is at SS, hold the worst of SS and FF.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS at both levels; `--release` passes at both levels | release run, 1af1374 |
| release 1.2.1 in metal alone | release 1.2's cells, places and fill kept | frozen check passes: cells added, removed, moved and resized 0, nets rerouted 34 | top-16, 1af1374 |
| STATUS.ROW_READY and EVENTS | as the Register map states, on RTL and netlists | tests/regs/ufd_events_tb.sv passes on the RTL, the resynthesized and the final netlists (15,171 cycles), fails on release 1.2's | make check-events, 1af1374 |
| core clock 0.9 GHz, tile | setup and hold met in func and scan_shift | setup +30.2 ps, hold +9.9 ps | tile-16, 1af1374 |
| core clock 0.9 GHz, top | setup and hold met in all four modes | setup +47.3 ps, hold +4.7 ps | top-16, 1af1374 |
| flat timing, all modes | met at SS and FF | setup +31.0 ps, hold +5.7 ps | make flat-timing, 1af1374 |
| worst dense round | at most 900 cycles | 508 cycles | bench, 1af1374 |
| power, dense workload at TT | tile at most 3.30 mW, top at most 45.0 mW (release 1.1's goals) | tile 1.68 mW, top 25.3 mW | tile-16, top-16, 1af1374 |
| ports unchanged by the clock gates | every output equal to the ungated RTL's, cycle for cycle | 13 of 13 testbench runs equal | make check-gating, 1af1374 |
| tile size | about 26,000 instances | 27,368 logic cells (28,272 synthesized, 31,138 placed, of them 546 spares) | tile-16, 1af1374 |
| top's own logic | planned 32,000 (first estimate 16,000) | 31,504 logic cells (32,402 synthesized), 62,360 placed, of them 819 spares | top-16, 1af1374 |
| whole design | about 224,000 instances | 250,448 logic cells at all levels | top-16, 1af1374 |
| tile utilization, aspect | 52%, about 2:1 | 51.1% floorplan, 54.8% routed with the spares; 119.7 x 61.3 um | tile-16, 1af1374 |
| tile outline | at most 7,410 um2 (the specification's goal) | 7,337.5 um2, frozen since release 1.1 with its pins | tile-16, 1af1374 |
| spare cells | about 2% of the logic cells, every control register within about 25 um of a group | tile 546 in 26 groups, farthest register 11.5 um, none used; top 819 in 39 groups, farthest 20.1 um, 13 used and 806 left | make check-spares, 1af1374 |
| channels | at most 12 um | 4.32 um | make check-floorplan, 1af1374 |
| SLVT share | at most 32% per level | 0% at both levels | make check-slvt, 1af1374 |
| clock skew at port registers | ASAP7: 5% of the period, or 30 ps | tile 16.6 ps, top 34.5 ps from the mean, within the 55.6 ps window | make check-clocks, 1af1374 |
| static IR drop | 3% per rail at 1.25 times the power | VDD_AO 0.99%, VDD_SW 0.88%, VSS 0.71% (top and tile drops added, times 1.25) | make check-ir-split, 1af1374 |
| d = 9 with the switched row unknown | decodes, no unknown in an always-on flip-flop | 16 records equal, 21,438 flip-flops clean | make check-swoff, 1af1374 |
| the same, every always-on flip-flop clocked | every one clocked after the resets, or listed with its reason | 40 records equal, no unknown; 1,542 listed (slots and responders of tiles 4 to 7, tile 0's second merge entry), none unlisted | make check-swoff-clocked, 1af1374 |
| BIST on both SRAMs, final netlists | passes; fails on a stuck cell | passes; fails on u_rbuf with one stuck cell | make check-bist, 1af1374 |
| scan shift, every chain | flushes with VDD_SW on and off | 20 chains on, 12 on and 8 clamped off | make check-scan, 1af1374 |
| power intent | each clamp under the strategy of its tile | 4 strategies, 1,400 clamps, synthesized and final netlists | make check-upf, 1af1374 |
| full queue while decoding | syn_ready low for 20 rounds, every record correct | 18,436 cycles low, 400 of 400 records | make bench-stall, 069cc26 (same RTL) |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 17, tile 27 and 16 | top-16, tile-16, 1af1374 |
| coverage | 90% of lines and branches | top 98.6% and 96.0%, tile 98.9% and 97.9% | top-16, tile-16, 1af1374 |
| DRC on every window | every tile window, 90% of the top's | tile: all 84 windows (release 1.2's draws, same GDS); top: 502 of 1,083 (46.4%), 449 in five draws of 1.2.1's GDS and 53 unchanged windows carried from 1.2's draws; every draw passes; five changed windows over u_rbuf listed | make drc-carry-top, 1af1374 |

## Open points and known limits

- DRC on every window: every window of the tile has been checked (32 draws of release 1.2, whose tile 1.2.1 keeps),
  but only 502 of the top's 1,083 (46.4%) against the target of 90%, after three attempts: more draws of 1.2, more
  draws with the spares, and for 1.2.1 five draws of its own GDS with the unchanged windows carried from 1.2 by a GDS
  XOR. The draws weight windows by the top's own wiring (a window of the most-wired tenth is drawn 91% of the time, one
  with no top wire 4%), and the 576 windows never checked hold 5.5% of the top's signal wire. Five windows over u_rbuf
  that the change's wires cross are not yet drawn and are listed with their reasons. The item stands in
  signoff/pending as drc-draws-top; every draw passed with no marker outside the rules that stock blocks break
  (runs/drc.rst).
- The top's spine link stages (about 2 mW), the arbiter's pass control and the ingress run on the free clock. Their
  inputs come from the tiles or the ports with no notice that a register of the top could see a cycle early, so a gate
  there would rest on the tiles keeping to their command sequence (doc/plan.rst, Top gates).
- In the d = 9 run with the switched row unknown, 1,542 always-on flip-flops are never clocked after the resets,
  because no legal sequence reaches them while the row is off: the arbiter's root-table and forest entries of slots 64
  to 127, the spine's responders facing tiles 4 to 7 and tile 0's second merge entry. An unknown reaching them is not
  seen (runs/swoff_clocked.rst).
- The spare flip-flops run on the free clock of their domain and cost 1.08 mW of the top's 25.3 mW (0.11 mW in each
  tile). Release 1.2.1's fix used 13 of the top's spares on paths with over 120 ps of setup slack; a spare 8 to 25 um
  from a control path adds wire that a path with less than about 40 ps of slack may not absorb (doc/physical.rst,
  Spare cells, which keeps the ledger of used spares).
- The release bars count the locked testbench alone, which does not read STATUS.ROW_READY or EVENTS; their own test
  (tests/regs/ufd_events_tb.sv) counts for coverage and mutants as an extra bench. It checks the EVENTS race (a write
  of 1 in a cycle with the log still full) only where the log stays full after the write, since the ports cannot aim a
  write at the last full cycle, and checks ROW_READY's three- and five-cycle bounds only as the value read some cycles
  later. In test mode ROW_READY follows POWER, not the TAP's clamp bit (doc/design_review.rst, EV-4).
- Release 1.2.1's `make signoff` rebuilds release 1.2 from commit 9ff3a4d inside the build, which adds about 20
  minutes and needs a clone that holds that commit.
- The locked limits add 3 mW to each SRAM's Liberty figure, while the specification counts each SRAM at 3 mW, so the
  power and IR figures hold about 0.3 mW more than the specification's count; SRAM timing and power rest on the
  typical-only view and are estimates.
- Survivors of the mutant draws: four at the top and seven at the tile, each with its reason in runs/mutants.rst.
- The top's layout adds about 29,100 cells to its 32,398 synthesized ones besides the 819 spares, most of them repair
  buffers on the spine's long nets and at the tiles' pin edges (runs/top_cells.rst).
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
power-analysis` splits the sign-off's power by unit (runs/power.rst), `make eco-top` rebuilds release 1.2 and
applies release 1.2.1's metal-only change to it (runs/eco_1_2_1.rst), `make eco-paths` reports the slack through the
spares it used, `make drc-carry-top` carries release 1.2's DRC windows whose shapes are unchanged, `make drc-draws-tile` and `make drc-draws-top`
run further DRC draws until the windows checked cover each die, and `make images` draws the layout pictures. Build output goes to `build/`.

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
