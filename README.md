# longspur-ufd

longspur-ufd is a distributed union-find decoder for one stabilizer basis of a distance-15 surface-code patch,
built for ASAP7 at 0.9 GHz. Eight hardened tiles, each holding a 4x4 stabilizer patch over a window of four
rounds, sit in two rows around a spine with a merge arbiter, two 256x128 SRAMs (the round buffer and the correction
log), a 32-bit AHB-Lite register port, and memory BIST behind a test access port. The four tiles of the upper row are
on a switchable supply, VDD_SW, that the board turns off at distance 9 and below.

![Placed top level, run top-1 at commit 2f6c903](doc/figures/ufd_top_place.png)

*Placed ufd_top, run top-1, from the sources of commit 2f6c903.*

The design is **not signed off**. Both levels have been routed by the project's flow, but no whole sign-off run has
been made; the open items are in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 0.9 GHz, setup at SS | tile +14.0 ps, top +35.1 ps (flow's routed timing) | tile-1, top-1, 2f6c903 |
| hold at FF | 8 ps uncertainty | tile +7.9 ps, top +9.2 ps (flow) | tile-1, top-1, 2f6c903 |
| worst dense round | at most 900 cycles | 508 cycles (bench) | bench, acf1924 |
| tile size | about 26,000 cells | 28,507 synthesized | tile-1, 2f6c903 |
| top's own logic | about 16,000 cells | 32,428 synthesized | top-1, 2f6c903 |
| tile utilization, aspect | 52%, about 2:1 | 52.8%, 1.95 | tile-1, 2f6c903 |
| channels | at most 12 um | 4.32 um | top-1, 2f6c903 |
| SLVT share | at most 32% per level | 0% at both levels | tile-1, top-1, 2f6c903 |
| global-route overflow | none | 0 at both levels | tile-1, top-1, 2f6c903 |
| static IR drop | 3% per rail at 1.25x power | not measured yet | |
| sign-off | SIGNOFF PASS at both levels | not run yet | |

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks that the generated vectors are current, runs `signoff` (lock, design, bench and
mutants at both levels), takes the tile through global placement, proves that netlist equal to the RTL, checks the
floorplan and scan targets, runs `signoff --early` at both levels, and the project's quick four-state and share
checks. The project needs the installed `signoff` command, the ASAP7 kit under `$FLOW_HOME`, Verilator, OpenROAD,
Python 3 and the tools named in [tools/README.rst](tools/README.rst). `make model` runs the Murphi models (Debian
package rumur) outside CI.

`make final-tile final-top` builds both levels to GDS; `make checks` runs the project's own checks on the results.
Build output goes to `build/`.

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
