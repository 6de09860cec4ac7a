# longspur-ufd

longspur-ufd is a distributed union-find decoder for one stabilizer basis of a distance-15 surface-code patch,
built for ASAP7 at 0.9 GHz. Eight hardened tiles, each holding a 4x4 stabilizer patch over a window of four
rounds, sit in two rows around a spine with a merge arbiter, two 256x128 SRAMs (the round buffer and the correction
log), a 32-bit AHB-Lite register port, and memory BIST behind a test access port. The four tiles of the upper row are
on a switchable supply, VDD_SW, that the board turns off at distance 9 and below.

![Routed ufd_top, run top-9 at commit 069cc26](doc/figures/ufd_top_final.png)

*Routed ufd_top (562 x 184 um), layout of commit 069cc26 (run top-9): the tiles and SRAMs as outlines with their
signal pins facing the spine, the top's cells coloured by unit, the merge arbiter at the spine's centre, and the
channels between the tiles hatched. `make images` draws it.*

## Release 1.1

Release 1.1 is commit 761cc4d. It brings the dense workload's power down by clock gating: the tile from 4.41 to
1.61 mW and the top from 53.4 to 24.4 mW at TT, with every target of release 1.0 still met. The power analysis that
led to it is runs/power.rst, the gating plan is the specification's section Clock gating (doc/plan.rst), reviewed
before the RTL (doc/design_review.rst, CG-1 to CG-8), and the runs are recorded in runs/gating.rst.

The release run was `make signoff` on a clean checkout of commit 069cc26, whose layouts, views and sign-off
configurations are those of the release commit 761cc4d: **SIGNOFF PASS at both levels** (ufd_tile 26 checks passed,
ufd_top 28, the rest not applicable). Every project check passed, and every failing twin failed but one, the
register-state check's, whose two swapped bits had become equal in every start state; 761cc4d swaps two that differ,
and the project checks and `make handoff` were run again on its checkout with the same build, all passing. `signoff
run --release` passes at both levels (tile 28 checks passed, top 30). The design is signed off. What stays open is
listed below (runs/release.rst).

| figure | release 1.0 (1d8a451) | release 1.1 (761cc4d) |
|---|---|---|
| power at TT, dense workload, tile | 4.41 mW | 1.61 mW |
| power at TT, dense workload, top (eight tiles, SRAMs at Liberty plus 3 mW each) | 53.4 mW | 24.4 mW |
| of that, the top's netlist with the SRAMs' Liberty figure | 12.15 mW (SRAM clock pins 4.84 mW) | 5.48 mW (SRAM clock pins 0.01 mW) |
| tile cells: synthesized, logic, placed | 28,507, 27,759, 30,692 | 28,272, 27,368, 30,595 |
| tile registers | 3,465 | 3,302 |
| top's own cells: synthesized, logic, placed | 31,753, 30,815, 58,447 | 32,398, 31,487, 60,979 |
| tile outline | 7,337.5 um2 | 7,337.5 um2 (frozen) |
| setup, hold at the tile | +8.1 ps, +7.0 ps | +19.5 ps, +11.1 ps |
| setup, hold at the top | +70.0 ps, +11.6 ps | +51.1 ps, +6.9 ps |
| static IR, worst rail at 1.25 times the power, tile and top added | 2.07% (VDD_SW) | 1.01% (VDD_AO) |
| worst dense round | 508 cycles | 508 cycles |
| sign-off verdict | OPEN at both levels (the tile's rtl item) | PASS at both levels |

Release 1.0 stays buildable from its commit: `git clone` the repository, `git checkout 1d8a451`, then `make signoff`
and `make handoff` in that checkout, as runs/release.rst describes.

## Targets and measured results

Figures of runs tile-10 and top-9 on the layouts of commit 069cc26, which the release run rebuilt identically,
unless the row says otherwise. Setup is at SS, hold the worst of SS and FF.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS at both levels; `--release` passes at both levels | release run, 069cc26 and 761cc4d |
| core clock 0.9 GHz, tile | setup and hold met in func and scan_shift | setup +19.5 ps, hold +11.1 ps | tile-10, 069cc26 |
| core clock 0.9 GHz, top | setup and hold met in all four modes | setup +51.1 ps, hold +6.9 ps | top-9, 069cc26 |
| flat timing, all modes | met at SS and FF | setup +21.1 ps, hold +7.0 ps | make flat-timing, 069cc26 |
| worst dense round | at most 900 cycles | 508 cycles | bench, 069cc26 |
| power, dense workload at TT | tile at most 3.30 mW, top at most 45.0 mW (release 1.1's goals) | tile 1.61 mW, top 24.4 mW | tile-10, top-9, 069cc26 |
| ports unchanged by the clock gates | every output equal to the ungated RTL's, cycle for cycle | 13 of 13 testbench runs equal | make check-gating, 761cc4d |
| tile size | about 26,000 instances | 27,368 logic cells (28,272 synthesized, 30,595 placed) | tile-10, 069cc26 |
| top's own logic | planned 32,000 (first estimate 16,000) | 31,487 logic cells (32,398 synthesized, 60,979 placed) | top-9, 069cc26 |
| whole design | about 224,000 instances | 250,431 logic cells at all levels | top-9, 069cc26 |
| tile utilization, aspect | 52%, about 2:1 | 51.1% floorplan, 52.5% placed, 53.8% routed; 119.7 x 61.3 um | tile-10, 069cc26 |
| tile outline | at most 7,410 um2 (the specification's goal) | 7,337.5 um2 | tile-10, 069cc26 |
| channels | at most 12 um | 4.32 um | make check-floorplan, 069cc26 |
| SLVT share | at most 32% per level | 0% at both levels | make check-slvt, 069cc26 |
| clock skew at port registers | ASAP7: 5% of the period, or 30 ps | tile 33.5 ps, top 30.4 ps from the mean, within the 55.6 ps window | make check-clocks, 069cc26 |
| static IR drop | 3% per rail at 1.25 times the power | VDD_AO 1.01%, VDD_SW 0.87%, VSS 0.74% (top and tile drops added, times 1.25) | make check-ir-split, 069cc26 |
| d = 9 with the switched row unknown | decodes, no unknown in an always-on flip-flop | 16 records equal, 21,152 flip-flops clean | make check-swoff, 069cc26 |
| BIST on both SRAMs, final netlists | passes; fails on a stuck cell | passes; fails on u_rbuf with one stuck cell | make check-bist, 069cc26 |
| scan shift, every chain | flushes with VDD_SW on and off | 20 chains on, 12 on and 8 clamped off | make check-scan, 069cc26 |
| power intent | each clamp under the strategy of its tile | 4 strategies, 1,400 clamps, synthesized and final netlists | make check-upf, 069cc26 |
| full queue while decoding | syn_ready low for 20 rounds, every record correct | 18,436 cycles low, 400 of 400 records | make bench-stall, 069cc26 |
| mutants | 26 of 30, 14 of 20 in control | top 29 and 17, tile 27 and 16 | top-9, tile-10, 069cc26 |
| coverage | 90% of lines and branches | top 98.6% and 96.0%, tile 98.9% and 97.9% | top-9, tile-10, 069cc26 |
| DRC on every window | every tile window, 90% of the top's | tile: all 84 windows in 31 draws; top: 367 of 1,083 (33.9%) in 3 draws; every draw passes | make drc-draws-tile, drc-draws-top, 069cc26 |

## Open points and known limits

- DRC on every window: every window of the tile has been checked (31 draws), but only 367 of the top's 1,083
  (33.9%, three draws) against the target of 90%, because a top draw takes about 14 minutes and the draws overlap
  heavily. The item stands in signoff/pending as drc-draws-top; every draw so far passed with no marker outside the
  rules that stock blocks break (runs/drc.rst).
- The top's spine link stages (about 2 mW), the arbiter's pass control and the ingress run on the free clock. Their
  inputs come from the tiles or the ports with no notice that a register of the top could see a cycle early, so a gate
  there would rest on the tiles keeping to their command sequence (doc/plan.rst, Top gates).
- In the d = 9 run with the switched row unknown, 2,099 of the 21,152 always-on flip-flops watched were not clocked
  after the reset, because their clock gates stayed closed, so that run cannot see an unknown reach them.
- The locked limits add 3 mW to each SRAM's Liberty figure, while the specification counts each SRAM at 3 mW, so the
  power and IR figures hold about 0.3 mW more than the specification's count; SRAM timing and power rest on the
  typical-only view and are estimates.
- Survivors of the mutant draws: four at the top and seven at the tile, each with its reason in runs/mutants.rst.
- The top's layout adds about 28,600 cells to its 32,398 synthesized ones, most of them repair buffers on the spine's
  long nets and at the tiles' pin edges (runs/top_cells.rst).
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
`make model` runs the Murphi models (Debian package rumur) outside CI. CI took 10.8 minutes on a clean checkout of
commit f9138e1 with an empty HOME, on 15 cores.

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
