# longspur-ufd

longspur-ufd is a distributed union-find decoder for one stabilizer basis of a distance-15 surface-code patch,
built for ASAP7 at 0.9 GHz. Eight hardened tiles, each holding a 4x4 stabilizer patch over a window of four
rounds, sit in two rows around a spine with a merge arbiter, two 256x128 SRAMs (the round buffer and the correction
log), a 32-bit AHB-Lite register port, and memory BIST behind a test access port. The four tiles of the upper row are
on a switchable supply, VDD_SW, that the board turns off at distance 9 and below.

![Routed ufd_top, run top-6 at commit 1d8a451](doc/figures/ufd_top_final.png)

*Routed ufd_top (562 x 184 um), layout of commit 1d8a451 (run top-6): the tiles and SRAMs as outlines with their
signal pins facing the spine, the top's cells coloured by unit, the merge arbiter at the spine's centre, and the
channels between the tiles hatched. `make images` draws it.*

## Release 1.0

Release 1.0 is commit 1d8a451. Its figures below come from `make signoff` and `make handoff` on a clean checkout of
that commit (runs top-6 and tile-6, runs/release.rst). The design is **not signed off**: the sign-off gives SIGNOFF
OPEN at both levels. At the tile every check passes but one item of `rtl`, which reports the loader's east_boundary
register as different from the RTL without naming a start state. The final netlist gives the RTL's next state in
every one of the 256 start states of that register's fan-in (`make check-register-states`), so the item stands in
`signoff/pending` as a fault of the command, and that check stands in for it. At the top every check passes but
`levels`, which follows the tile's verdict. Every project check on the final netlists passes, and each failing twin
fails. The hand-off views are built by `make handoff` (doc/handoff.rst). Run records are in [runs/](runs/README.rst).

## Targets and measured results

Figures of runs tile-6 and top-6 on the layouts of commit 1d8a451, unless the row says otherwise. Setup is at SS,
hold the worst of SS and FF.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | OPEN at both levels (tile: rtl, a fault of the command; top: levels) | tile-6, top-6, 1d8a451 |
| core clock 0.9 GHz, tile | setup and hold met in func and scan_shift | setup +8.1 ps, hold +7.0 ps | tile-6, 1d8a451 |
| core clock 0.9 GHz, top | setup and hold met in all four modes | setup +70.0 ps, hold +11.6 ps | top-6, 1d8a451 |
| flat timing, all modes | met at SS and FF | setup +20.6 ps, hold +8.1 ps | make flat-timing, 1d8a451 |
| worst dense round | at most 900 cycles | 508 cycles | bench, 1d8a451 |
| tile size | about 26,000 instances | 27,759 logic cells (28,507 synthesized, 30,692 placed) | tile-6, 1d8a451 |
| top's own logic | planned 32,000 (first estimate 16,000) | 30,815 logic cells (31,753 synthesized, 58,447 placed) | top-6, 1d8a451 |
| whole design | about 224,000 instances | 252,887 logic cells at all levels | top-6, 1d8a451 |
| tile utilization, aspect | 52%, about 2:1 | 52% floorplan, 54.9% routed; 119.7 x 61.3 um | tile-6, 1d8a451 |
| tile outline | at most 7,410 um2 (the specification's goal) | 7,337.5 um2 | tile-6, 1d8a451 |
| channels | at most 12 um | 4.32 um | make check-floorplan, 1d8a451 |
| SLVT share | at most 32% per level | 0% at both levels | make check-slvt, 1d8a451 |
| clock skew at port registers | ASAP7: 5% of the period, or 30 ps | tile 29.2 ps, top 28.0 ps from the mean | make check-clocks, 1d8a451 |
| static IR drop | 3% per rail at 1.25 times the power | VDD_SW 2.07%, VSS 1.74%, VDD_AO 1.66% (top and tile drops added, times 1.25) | make check-ir-split, 1d8a451 |
| power, dense workload at TT | none | tile 4.41 mW, top 53.4 mW | tile-6, top-6, 1d8a451 |
| d = 9 with the switched row unknown | decodes, no unknown in an always-on flip-flop | 16 records equal, 21,799 flip-flops clean | make check-swoff, 1d8a451 |
| BIST on both SRAMs, final netlists | passes; fails on a stuck cell | passes; fails on u_rbuf with one stuck cell | make check-bist, 1d8a451 |
| scan shift, every chain | flushes with VDD_SW on and off | 20 chains on, 12 on and 8 clamped off | make check-scan, 1d8a451 |
| power intent | each clamp under the strategy of its tile | 4 strategies, 1,400 clamps, synthesized and final netlists | make check-upf, 1d8a451 |
| full queue while decoding | syn_ready low for 20 rounds, every record correct | 18,436 cycles low, 400 of 400 records | make bench-stall, 5eb179c |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 17, tile 27 and 16 | top-6, tile-6, 1d8a451 |
| coverage | 90% of lines and branches | top 98.6% and 95.9%, tile 98.8% and 97.8% | top-6, tile-6, 1d8a451 |

## RTL freeze

The RTL is frozen at commit 512d5e8, whose last change let a pending flush drain the queue (SP-5 of the
specification review). After it, an RTL change needs a reason from a report, a review or a failing test, and CI runs
coverage. A loader variant written for the rtl item was tried and taken back (runs/signoff_tile.rst).

## Open points and known limits

- `ufd_tile:rtl:registers` stays in signoff/pending as a fault of the command (see above), so the tile's verdict and
  the top's `levels` item stay open.
- `signoff run --release` cannot pass while that item is open (runs/release.rst).
- Survivors of the mutant draws: five at the top and seven at the tile, each with its reason in runs/mutants.rst.
- The DRC deck runs on windows that the command draws: 217 of 1,083 at the top and 36 of 84 at the tile.
- SRAM timing and power rest on the typical-only view and 3 mW per SRAM, and are estimates.
- The top's layout adds 31,000 cells to its 31,753 synthesized ones, most of them repair buffers on the spine's long
  nets and at the tiles' pin edges (runs/top_cells.rst).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks that the generated vectors are current, and then three parts side by side:
`signoff` with lock, design, bench, mutants and coverage at each level, and the flow of the tile through global
placement, the equivalence proof of that netlist, the floorplan and scan check, `signoff --early` at both levels and
the project's quick checks with their failing twins. The project needs the installed `signoff` command, the ASAP7 kit
under `$FLOW_HOME`, Verilator, OpenROAD, tclsh, Python 3 (with the klayout module for `make images`) and the tools
named in [tools/README.rst](tools/README.rst).
`make model` runs the Murphi models (Debian package rumur) outside CI. CI took 13.5 minutes on a clean checkout of
commit 1d8a451 with an empty HOME, on 15 cores shared with a run of `make signoff`.

`make signoff` rebuilds both levels to GDS and their hand-off views, runs the whole sign-off of the tile and then of
the top with their figures written to runs/signoff.csv, and the project's checks on the final netlists
(doc/checks.rst). `make handoff` then collects the views of both levels, the UPF, the bump map, the chain lists and
a manifest into build/handoff/ (doc/handoff.rst). `make bench-stall` runs the full-queue bench outside CI, and `make
images` draws the layout pictures. Build output goes to `build/`.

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
