# longspur-ufd

longspur-ufd is a distributed union-find decoder for one stabilizer basis of a distance-15 surface-code patch,
built for ASAP7 at 0.9 GHz. Eight hardened tiles, each holding a 4x4 stabilizer patch over a window of four
rounds, sit in two rows around a spine with a merge arbiter, two 256x128 SRAMs (the round buffer and the correction
log), a 32-bit AHB-Lite register port, and memory BIST behind a test access port. The four tiles of the upper row are
on a switchable supply, VDD_SW, that the board turns off at distance 9 and below.

![Routed ufd_top, run top-4 at commit 9ef790c](doc/figures/ufd_top_final.png)

*Routed ufd_top (562 x 184 um), run top-4, from the sources of commit 9ef790c: u_rbuf and u_clog at the ends, the
upper row of tiles mirrored, the spine between the rows.*

The design is **not signed off**. The whole sign-off gives SIGNOFF OPEN at both levels: every check passes at the
top but `levels`, which follows the tile's verdict, and every check passes at the tile but one item of `rtl`, which
stands in `signoff/pending` as a fault of the command. That item reports the loader's east_boundary register as
different from the RTL, while the routed tile is proved equal to the RTL from reset (`make equiv-tile-final`) and a
simulation of every value of that register's sources agrees. The equivalence proof is the check that stands in for
it. Run records are in [runs/](runs/README.rst).

## Targets and measured results

Figures of the whole sign-off runs on the layouts of commit 9ef790c (tile-4 and top-4), unless the row says
otherwise. Setup is at SS, hold the worst of SS and FF.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | OPEN at both levels (tile: rtl, a fault of the command; top: levels) | tile-4, top-4, 9ef790c |
| core clock 0.9 GHz, tile | setup and hold met in func and scan_shift | setup +8.1 ps, hold +7.0 ps | tile-4, 9ef790c |
| core clock 0.9 GHz, top | setup and hold met in all four modes | setup +62.4 ps, hold +8.1 ps | top-4, 9ef790c |
| flat timing, all modes | met at SS and FF | setup +20.6 ps, hold +8.1 ps | make flat-timing, 9ef790c |
| worst dense round | at most 900 cycles | 508 cycles | bench, 9ef790c |
| tile size | about 26,000 instances | 27,759 logic cells (28,507 synthesized, 30,692 placed) | tile-4, 9ef790c |
| top's own logic | planned 32,000 (first estimate 16,000) | 30,815 logic cells (31,753 synthesized, 57,610 placed) | top-4, 9ef790c |
| whole design | about 224,000 instances | 252,887 logic cells at all levels | top-4, 9ef790c |
| tile utilization, aspect | 52%, about 2:1 | 52% floorplan, 54.9% routed; 119.7 x 61.3 um | tile-4, 9ef790c |
| channels | at most 12 um | 4.32 um | make check-floorplan, 9ef790c |
| SLVT share | at most 32% per level | 0% at both levels | make check-slvt, 9ef790c |
| clock skew at port registers | ASAP7: 5% of the period, or 30 ps | tile 29.2 ps, top 22.1 ps from the mean | make check-clocks, 9ef790c |
| static IR drop | 3% per rail at 1.25 times the power | 2.07% (VDD_SW: top 1.52% + tile 0.14%, times 1.25) | make check-ir-split, 9ef790c |
| power, dense workload at TT | none | tile 4.41 mW, top 53.3 mW | tile-4, top-4, 9ef790c |
| d = 9 with the switched row unknown | decodes, no unknown in an always-on flip-flop | 16 records equal, 21,799 flip-flops clean | make check-swoff, 9ef790c |
| BIST on both SRAMs, final netlists | passes; fails on a stuck cell | passes; fails on u_rbuf with one stuck cell | make check-bist, 9ef790c |
| scan shift, every chain | flushes with VDD_SW on and off | 20 chains on, 12 on and 8 clamped off | make check-scan, 9ef790c |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 17, tile 27 and 16 | top-4, tile-4, 9ef790c |
| coverage | 90% of lines and branches | top 98.6% and 95.9%, tile 98.8% and 97.8% | top-4, tile-4, 9ef790c |

## RTL freeze

The RTL is frozen at commit 512d5e8, whose last change let a pending flush drain the queue (SP-5 of the
specification review). After it, an RTL change needs a reason from a report, a review or a failing test, and CI runs
coverage.

## Open points and known limits

- `ufd_tile:rtl:registers` stays in signoff/pending as a fault of the command (see above).
- The power intent names one isolation strategy for the switched row with the enable `u_power/clamp_enable[0]`.
  Each tile's clamps take their own copy of the enable, and u_power holds the four copies equal; OpenROAD's UPF reader
  takes no `-elements` on `set_isolation`, so one strategy a tile could not be checked.
- Survivors of the mutant draws: three at the top (a halo slot bit that no receiver reads, the row clock gate's test
  pin, one condition of the forest walk) and seven at the tile, each with its reason in runs/mutants.rst.
- The backpressure run fills the queue with ENABLE clear, because the longest case has fewer rounds than decoding at
  full rate would need to fill it (doc/verification.rst).
- The DRC deck runs on windows that the command draws: 217 of 1,083 at the top and 36 of 84 at the tile.
- SRAM timing and power rest on the typical-only view and 3 mW per SRAM, and are estimates.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks that the generated vectors are current, and then three parts side by side:
`signoff` with lock, design, bench, mutants and coverage at each level, and the flow of the tile through global
placement, the equivalence proof of that netlist, the floorplan and scan check, `signoff --early` at both levels and
the project's quick checks with their failing twins. The project needs the installed `signoff` command, the ASAP7 kit
under `$FLOW_HOME`, Verilator, OpenROAD, Python 3 and the tools named in [tools/README.rst](tools/README.rst).
`make model` runs the Murphi models (Debian package rumur) outside CI. CI took 10 minutes on a clean checkout of
commit e002b9b, on 15 cores.

`make signoff` rebuilds both levels to GDS and their hand-off views, runs the whole sign-off of the tile and then of
the top, and the project's checks on the final netlists (doc/checks.rst). On a clean checkout of commit 85deedf it
took 47 minutes on 15 cores and ended with both levels OPEN as above, every project check passing and every failing
twin failing, and figures equal to those in the table. `make views` writes the hand-off views of both
levels into build/LEVEL/views/ (GDS, LEF and Liberty of each corner for the tile, netlist, SPEF of each corner and SDC
of each mode). Build output goes to `build/`.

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
