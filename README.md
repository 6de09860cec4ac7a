# longspur-ufd

longspur-ufd is a distributed union-find decoder for one stabilizer basis of a distance-15 surface-code patch,
built for ASAP7 at 0.9 GHz. Eight hardened tiles, each holding a 4x4 stabilizer patch over a window of four
rounds, sit in two rows around a spine with a merge arbiter, two 256x128 SRAMs (the round buffer and the correction
log), a 32-bit AHB-Lite register port, and memory BIST behind a test access port. The four tiles of the upper row are
on a switchable supply, VDD_SW, that the board turns off at distance 9 and below.

![Routed ufd_top, release 1.2 layout at commit 9ff3a4d](doc/figures/ufd_top_final.png)

*Routed ufd_top (562 x 184 um), layout of release 1.2 (commit 9ff3a4d, run top-14): the tiles and SRAMs as outlines
with their signal pins facing the spine, the top's cells coloured by unit, the merge arbiter at the spine's centre,
the channels between the tiles hatched, and the 39 spare groups framed in red. `make images` draws it.*

## Release 1.2

Release 1.2 is commit 9ff3a4d. It adds spare cells to the base of both levels, so that a later fix of the control
logic can be made in metal alone on the routed databases: 26 groups (546 cells) in the tile and 39 groups (819 cells)
in the top's own logic, each group two scan flip-flops on the free-running clock of its domain, spliced into its
chain, and 19 gates and ties, within 25 um of every control register (doc/physical.rst, section Spare cells; the
plan's review is doc/design_review.rst, SC-1 to SC-5; the runs are runs/spares.rst). The RTL and the testbench are
those of release 1.1. The d = 9 run with the switched row unknown now goes on until every always-on flip-flop is
clocked after the resets, but for 1,542 that no sequence reaches while the row is off, each listed with its reason
(runs/swoff_clocked.rst).

The release run was `make signoff` on a clean checkout of the release commit 9ff3a4d itself: **SIGNOFF PASS at both
levels** (ufd_tile 26 checks passed, ufd_top 28, the rest not applicable), every project check passed and every
failing twin failed, in 73 minutes. `make handoff` then collected the views, and `signoff run --release` passes at both
levels (tile 27 checks passed, top 29). The final databases and GDS of both levels equal those of the working build
byte for byte, so they are the start of the next job's metal-only fix (runs/release.rst). The design is signed off.
DRC has checked all 84 of the tile's windows and 503 of the top's 1,083 (46.4%) against the 90% target, which
stays open (below).

| figure | release 1.1 (761cc4d) | release 1.2 (9ff3a4d) |
|---|---|---|
| tile cells: synthesized, logic, placed | 28,272, 27,368, 30,595 | 28,272, 27,368, 31,138 |
| of the tile's placed cells, spares | none | 546 (26 groups, 52 flip-flops) |
| top's own cells: synthesized, logic, placed | 32,398, 31,487, 60,979 | 32,398, 31,494, 62,360 |
| of the top's placed cells, spares | none | 819 (39 groups, 78 flip-flops) |
| tile cell area in the frozen core (6,951 um2) | 3,739 um2 (53.8%) | 3,813 um2 (54.8%) |
| setup, hold at the tile | +19.5 ps, +11.1 ps | +30.2 ps, +9.9 ps |
| setup, hold at the top | +51.1 ps, +6.9 ps | +47.3 ps, +4.7 ps |
| setup, hold flat across the hierarchy | +21.1 ps, +7.0 ps | +31.0 ps, +5.7 ps |
| power at TT, dense workload, tile | 1.61 mW | 1.68 mW (spares 0.11 mW) |
| power at TT, dense workload, top (eight tiles, SRAMs at Liberty plus 3 mW each) | 24.4 mW | 25.3 mW (spares of both levels 1.08 mW) |
| static IR at 1.25 times the power, per rail, tile and top added | VDD_AO 1.01%, VDD_SW 0.87%, VSS 0.74% | VDD_AO 0.99%, VDD_SW 0.88%, VSS 0.71% |
| worst dense round | 508 cycles | 508 cycles |
| always-on flip-flops not clocked in the d = 9 run with the row off | 2,099 of 21,152 | 1,542 of 21,438, each listed |
| DRC windows checked | tile 84 of 84, top 367 of 1,083 (33.9%) | tile 84 of 84 (32 draws), top 503 of 1,083 (46.4%, 7 draws) |
| sign-off verdict | PASS at both levels | PASS at both levels, `--release` passes |

Releases 1.0 and 1.1 stay buildable from their commits: `git clone` the repository, `git checkout 1d8a451` (1.0) or
`git checkout 761cc4d` (1.1), then `make signoff` and `make handoff` in that checkout, as runs/release.rst describes.

## Targets and measured results

Figures of the release run (tile-15 and top-14, `make signoff` on a clean checkout of commit 9ff3a4d), unless the row
says otherwise. Setup is at SS, hold the worst of SS and FF.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS at both levels; `--release` passes at both levels | release run, 9ff3a4d |
| core clock 0.9 GHz, tile | setup and hold met in func and scan_shift | setup +30.2 ps, hold +9.9 ps | tile-15, 9ff3a4d |
| core clock 0.9 GHz, top | setup and hold met in all four modes | setup +47.3 ps, hold +4.7 ps | top-14, 9ff3a4d |
| flat timing, all modes | met at SS and FF | setup +31.0 ps, hold +5.7 ps | make flat-timing, 9ff3a4d |
| worst dense round | at most 900 cycles | 508 cycles | bench, 9ff3a4d |
| power, dense workload at TT | tile at most 3.30 mW, top at most 45.0 mW (release 1.1's goals) | tile 1.68 mW, top 25.3 mW | tile-15, top-14, 9ff3a4d |
| ports unchanged by the clock gates | every output equal to the ungated RTL's, cycle for cycle | 13 of 13 testbench runs equal | make check-gating, 9ff3a4d |
| tile size | about 26,000 instances | 27,368 logic cells (28,272 synthesized, 31,138 placed, of them 546 spares) | tile-15, 9ff3a4d |
| top's own logic | planned 32,000 (first estimate 16,000) | 31,494 logic cells (32,398 synthesized, 62,360 placed, of them 819 spares) | top-14, 9ff3a4d |
| whole design | about 224,000 instances | 250,438 logic cells at all levels | top-14, 9ff3a4d |
| tile utilization, aspect | 52%, about 2:1 | 51.1% floorplan, 54.8% routed with the spares; 119.7 x 61.3 um | tile-15, 9ff3a4d |
| tile outline | at most 7,410 um2 (the specification's goal) | 7,337.5 um2, frozen since release 1.1 with its pins | tile-15, 9ff3a4d |
| spare cells | about 2% of the logic cells, every control register within about 25 um of a group | tile 546 in 26 groups, farthest register 11.5 um; top 819 in 39 groups, farthest 20.1 um | make check-spares, 9ff3a4d |
| channels | at most 12 um | 4.32 um | make check-floorplan, 9ff3a4d |
| SLVT share | at most 32% per level | 0% at both levels | make check-slvt, 9ff3a4d |
| clock skew at port registers | ASAP7: 5% of the period, or 30 ps | tile 16.6 ps, top 34.5 ps from the mean, within the 55.6 ps window | make check-clocks, 9ff3a4d |
| static IR drop | 3% per rail at 1.25 times the power | VDD_AO 0.99%, VDD_SW 0.88%, VSS 0.71% (top and tile drops added, times 1.25) | make check-ir-split, 9ff3a4d |
| d = 9 with the switched row unknown | decodes, no unknown in an always-on flip-flop | 16 records equal, 21,438 flip-flops clean | make check-swoff, 9ff3a4d |
| the same, every always-on flip-flop clocked | every one clocked after the resets, or listed with its reason | 40 records equal, no unknown; 1,542 listed (slots and responders of tiles 4 to 7, tile 0's second merge entry), none unlisted | make check-swoff-clocked, 9ff3a4d |
| BIST on both SRAMs, final netlists | passes; fails on a stuck cell | passes; fails on u_rbuf with one stuck cell | make check-bist, 9ff3a4d |
| scan shift, every chain | flushes with VDD_SW on and off | 20 chains on, 12 on and 8 clamped off | make check-scan, 9ff3a4d |
| power intent | each clamp under the strategy of its tile | 4 strategies, 1,400 clamps, synthesized and final netlists | make check-upf, 9ff3a4d |
| full queue while decoding | syn_ready low for 20 rounds, every record correct | 18,436 cycles low, 400 of 400 records | make bench-stall, 069cc26 (same RTL) |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 17, tile 27 and 16 | top-14, tile-15, 9ff3a4d |
| coverage | 90% of lines and branches | top 98.6% and 96.0%, tile 98.9% and 97.9% | top-14, tile-15, 9ff3a4d |
| DRC on every window | every tile window, 90% of the top's | tile: all 84 windows in 32 draws; top: 503 of 1,083 (46.4%) in 7 draws; every draw passes | make drc-draws-tile, drc-draws-top, 9ff3a4d |

## Open points and known limits

- DRC on every window: every window of the tile has been checked (32 draws), but only 503 of the top's 1,083 (46.4%,
  seven draws) against the target of 90%. The draws favour the spine's windows and seldom take those over the tiles,
  so each new draw adds fewer windows (seeds 4 to 6 added 95 between them), and a draw took about an hour beside the
  release run. The item stands in signoff/pending as drc-draws-top; every draw passed with no marker outside the
  rules that stock blocks break (runs/drc.rst).
- The top's spine link stages (about 2 mW), the arbiter's pass control and the ingress run on the free clock. Their
  inputs come from the tiles or the ports with no notice that a register of the top could see a cycle early, so a gate
  there would rest on the tiles keeping to their command sequence (doc/plan.rst, Top gates).
- In the d = 9 run with the switched row unknown, 1,542 always-on flip-flops are never clocked after the resets,
  because no legal sequence reaches them while the row is off: the arbiter's root-table and forest entries of slots 64
  to 127, the spine's responders facing tiles 4 to 7 and tile 0's second merge entry. An unknown reaching them is not
  seen (runs/swoff_clocked.rst).
- The spare flip-flops run on the free clock of their domain and cost 1.08 mW of the top's 25.3 mW (0.11 mW in each
  tile). No fix has yet been made with the spares, so the frozen check and the timing of a fix are untried; a spare 8
  to 25 um from a control path adds wire that a path with less than about 40 ps of slack may not absorb
  (doc/physical.rst, Spare cells).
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
`make model` runs the Murphi models (Debian package rumur) outside CI. CI took 10.4 minutes on a clean checkout of
commit 9e360c4 with an empty HOME, on 15 cores, the spare reach check on the placed levels included.

`make signoff` rebuilds both levels to GDS and their hand-off views, runs the whole sign-off of the tile and then of
the top with their figures written to runs/signoff.csv, and the project's checks on the final netlists
(doc/checks.rst). `make handoff` then collects the views of both levels, the UPF, the bump map, the chain lists and
a manifest into build/handoff/ (doc/handoff.rst). `make bench-stall` runs the full-queue bench outside CI, `make
power-analysis` splits the sign-off's power by unit (runs/power.rst), `make drc-draws-tile` and `make drc-draws-top`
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
