The top's layout of release 1.4
===============================

Release 1.4 lays out the top again from release 1.3's netlist, tile views and floorplan to close three findings at
their causes: spine legs that exceed the share of the period that the tile's constraints leave to the top, a merge
arbiter clocked over 29.8 ps, and 29,255 repair and tree buffers (doc/plan.rst, Release 1.4). The tile's layout is
unchanged, and its GDS is byte for byte release 1.3's (md5 3e19777c...). Each run below is the top's flow at 12
threads from the floorplan or the stage named, with the flow's slack of its route stage, then the project's checks
on the final top. check-budgets reads the tile's insertion as runs a to b did (368.4 ps, with the port driver of the
tile's constraints) or as from run c on (335.3 ps, without it); the classes that fail are the same either way.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route setup, hold
     - buffers (setup, hold, electrical, tree)
     - legs over 600 ps
     - arbiter spread
   * - release 1.3 (745e770)
     - none
     - +36.7, +5.2 ps
     - 29,255 (14,583, 4,135, 9,051, 1,486)
     - 281 pins, worst 797.1 ps
     - 29.8 ps
   * - x1
     - 1.3's clock stage routed again with the router's crosstalk cures off
     - +17.2, +5.4 ps
     - route stage's electrical repair 13 buffers in 10 nets, against 7,773 in 7,629
     - not run
     - not run
   * - x2
     - 1.3's placement with the cures off and a report after global placement
     - not routed
     - the placer's own repair at 7.1% of the cell area, against 21.6%
     - not run
     - not run
   * - a
     - link regions, cures off, scan outputs held before placement
     - +15.7, +12.7 ps
     - 14,064 (6,656, 5,163, 659, 1,586)
     - 42 pins, worst 686.8 ps (corrections)
     - 43.9 ps
   * - b
     - a, with the tiles' budgets in the flow
     - +15.7, +12.7 ps
     - 13,077 (6,608, 4,357, 562, 1,550)
     - none, worst 537.2 ps
     - 32.8 ps
   * - c
     - b, arbiter leaves sized after the tree by estimates
     - +30.1, +5.2 ps
     - about the same
     - not run
     - 28.8 ps
   * - d
     - c, and again on global routes
     - +34.6, +5.1 ps
     - about the same
     - not run
     - 31.6 ps
   * - e
     - c, and again on extracted wires after detailed routing
     - +30.0, +5.2 ps
     - about the same
     - not run
     - 26.7 ps
   * - f
     - e, with the cell that feeds a leaf alone sized too, within 2 ps
     - +19.7, +12.4 ps
     - 12,549 (6,402, 4,045, 552, 1,550)
     - none, worst 521.7 ps
     - 16.9 ps
   * - g
     - f, with chains traced through inverters
     - +28.3, +5.2 ps
     - 12,812 (6,558, 4,130, 574, 1,550)
     - none, worst 523.3 ps
     - 17.0 ps
   * - h
     - g, with stitching that keeps a shared tie (f4f00bb), from the floorplan
     - +15.7, +10.1 ps
     - 15,137 (6,379, 6,473, 538, 1,747)
     - none, worst 544.1 ps
     - 17.9 ps
   * - i
     - h, with hold on global routes repaired to misses alone (fedaf92), from the route stage
     - +17.5, +10.2 ps
     - 12,688 (6,379, 4,027, 535, 1,747)
     - none, worst 552.0 ps
     - 17.0 ps

**The router's crosstalk cures (x1, x2).** Release 1.3's route log reports ``Found 8662 net(s) into or over blocks
that need sharper edges`` and 7,773 buffers inserted in 7,629 nets by the repair at global routing, against 722 slew
violations. With the cures off, the same repair on 1.3's clocked top found 10 slew violations and inserted 13
buffers, and the setup repair after it started from -118.4 ps instead of -384.3 ps. At placement the placer's own
timing-driven repair fell from 21.55% to 7.12% of the cell area.

**The placer's miss of 1.7 ns (x2).** The report written right after global placement named the worst paths::

   Startpoint: u_tap/mbist_control[3]$_DFFE_PN0P_
   Endpoint: scan_out[11] (output port clocked by clk)
                               -1758.04   slack (VIOLATED)

The func mode gives the scan outputs 2,000 ps of output delay, and until the chains are stitched and the outputs
held by scan_en, logic drives them. Holding the outputs before global placement takes these paths out, and the
placer's repair then answers to the real paths.

**Legs (a, b).** With the regions alone, every link stage sits at its midpoint (fraction 0.50 in the table of
check-budgets), and the halo legs fell from 797.1 ps to 662.5 ps at worst, still 42 pins over: links' valid
outputs, which fan out to 57 registers' enables, and the corrections of u_tile_6 to the egress at the east end
(686.8 ps over 536 ps of leg). The flow's repairs read the tiles by their views, in which a tile uses far less than
its 400 ps, so they had no reason to shorten these legs. With each tile pin given the delay that the tile's budget
leaves (flow/ufd_top/budgets.tcl), every class met, the worst at 537.2 ps, for about a thousand fewer buffers.

**The arbiter's clock (c to f).** The three gate depths' means lie within 10 ps, but single leaves sit apart: on run b
the registers of clkbuf_leaf_169, 94, 103 and 105 (free registers) at 662 to 666 ps and those of the buffer behind
one second-level gate at 694 ps, about a median of 676 ps. The tree builder with -max_skew 0 or -no_timing, on b's
placement, spread the arbiter over 36.0 and 48.7 ps by estimates (34.2 ps as built), and a repair of the whole tree
to 20 ps reached only 72.4 ps over the whole clock. Sizing each leaf driver towards the arbiter's median worked
where the sizing could see the routed wires: by estimates after the tree the same drivers were judged within 4 ps
and stayed 5 to 15 ps off after routing (c, 28.8 ps), global routes read the clock 70 ps late (d, 31.6 ps), and
extracted wires after detailed routing, with the resized cells placed again and their nets routed again, reached
26.7 ps (e) and 16.9 ps once the cell that feeds a late buffer alone could be sized as well (f). Run g resized 290
cells there; detailed routing started again from 1,170 violations and ended with none.

**Chains (f, g).** make check-spares failed on run f with 1,818 registers in no chain: the chain file ended the two
clk chains after 187 and 211 stages, at u_spine/g_east_west[0].u_link.to_a_valid, whose QN net reached the next SI
through an INVx5 pair of the setup repair. The trace now passes inverters too (flow/lib/scan.tcl), and the spare
groups' splicing, which reads the same trace, changed with it, so run g differs from f in its spares and routing.
Run g's chains hold 3,946, 3,946, 76 and 52 stages and every control register lies within 20.1 um of a spare group.

**Sign-off of run f's top**, ``signoff run signoff/ufd_top.toml --only parasitics,slack,electrical,clocks,power,ir``:
all six groups passed, setup +30.9 ps and hold +12.2 ps over every mode and corner, power 26.95 mW, clock power
3.25 mW. Its cell area is 6,636.7 um2 against 8,102.8 um2 in release 1.3 (``--only size``), the figure that the
top's new goal holds. Run g is the release's layout; its sign-off is the release run's (runs/release.rst).

**The release run of 022aec5.** ``make signoff`` on a clean checkout of 022aec5 exited 2 after 2,964 s. The tile
signed off (26 checks). The top failed five checks::

   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_tile_0.tile_id[0]
   fail macros: 12 of 2646 macro inputs differ from the synthesised netlist: u_tile_6/tile_id[0], ...
   fail final/test=dense_workload: ... ERROR corrections: tests/cases/dense/seg0 record 0 header 0x0281000, model 0x0400000
   fail endpoints/func: 12 endpoints are unconstrained: u_tile_0/tile_id[0], ...

The RTL ties the top's own scan outputs low through buffers from the same TIELO net that gives the tiles the 0 bits
of their indices. With the outputs held before global placement, the placer dropped those buffers and merged the
nets, and stitching then removed the tie from the merged net, so twelve tile_id pins were left undriven and the
gate-level benches decoded with wrong tile indices. Stitching now removes an old driver only once nothing reads its
net (flow/lib/scan.tcl). On the placement of the fixed flow every tile_id pin is tied as in release 1.3 and the four
chains hold 3,948, 3,948, 76 and 52 stages; the later stages and the sign-off have not been run on it.

check-upf refused the same run's final netlist: 176 switched-tile outputs reached an inverter of the setup repair
before their clamp, and eight groups of clamps took their enable from such an inverter. Its trace passed buffers but
not inverters, which the repair uses as buffers. It now traces through buffers and inverters alike and refuses a
clamp reached, or an enable driven, through an odd number of inverters (scripts/check_upf.tcl). On 022aec5's final
netlist it passes (1,400 clamps, each enable from u_power/clamp_enable), and check-upf-fails still refuses both of its
damaged inputs; it has not been run on a final netlist of the fixed flow.

**The fixed flow's top (run h, commit 50c9c6a).** Placement, tree, routing and the final stage ran on the fixed flow
(route stage +15.7 ps setup, +10.1 ps hold by the flow's own extraction). make check-budgets passes (worst share
544.1 ps), make check-clocks passes (the arbiter over 17.9 ps), and every tile_id pin is tied. make check-upf fails on
its final netlist: the routed repair, to which SLVT is open, resized three clamps to cells that the isolation
strategies do not list::

   FAIL u_tile_4/mrg_o_data[9] reaches u_clamp/g_tile[0].g_bit[304].u_iso.u_cell (AND2x2_ASAP7_75t_SL), no clamp of iso_sw_4
   FAIL u_tile_6/cor_data[10] reaches u_clamp/g_tile[2].g_bit[272].u_iso.u_cell (AND2x2_ASAP7_75t_SL), no clamp of iso_sw_6
   FAIL u_tile_6/cor_valid reaches u_clamp/g_tile[2].g_bit[294].u_iso.u_cell (AND2x4_ASAP7_75t_SL), no clamp of iso_sw_6

The clamps must keep the cells that the power intent names, so the next step is to hold them out of the repairs'
resizing; no whole sign-off has run on this flow.

Holding every u_clamp instance with dont_touch at placement was tried and not kept: the placement stopped with
``[ERROR ODB-0370] Attempt to disconnect term Y of dont_touch instance u_clamp/g_tile\[0\].g_bit\[0\].u_iso.u_cell``,
since the scan outputs' hold step reconnects the clamped scan outputs of the upper row, and repair must still buffer
behind the clamps. The clamps' cells are to be held by their masters alone.

**The clamps' cells (run h).** The three clamps that the routed repair resized are AND2 cells of the SLVT library,
which the route stage opens to its last repair (flow/ufd_top/route.tcl). The power intent's comment already said that
the router may resize a clamp or change its threshold voltage and that every AND2 it can use is listed; the list
lacked the SLVT cells. The four strategies now list AND2x2, x4 and x6 in RVT, LVT and SLVT (upf/ufd_top.upf, bdcff0d).
make check-upf then passed on run h's synthesized and final netlists (1,400 clamps, each enable from
u_power/clamp_enable) and check-upf-fails still refused both damaged copies. On the same layout ``signoff run
signoff/ufd_top.toml --only structure,constrained,equiv,rtl,gatesim`` passed all five groups that the release run of
022aec5 had failed, and make checks passed except check-ir-split, which reads a whole sign-off's report.

**Area of run h.** ``--only`` of the layout groups on run h passed everything but the new goal: cell area 6,824.3 um2
against at most 6,704 (the working layout f's 6,636.7 um2 and 1%). Against run g, the release run's layout of 022aec5
(6,653.8 um2), the clock tree had 1,699 buffers on clk instead of 1,502 and 17 levels instead of 15, from a placement
that differs only by the ties that stitching now keeps, and the hold buffers were 6,473 against 4,130: 1,464 at the
clock stage (1,108), 4,455 at the repair on global routes (3,046) and the rest after detailed routing. The route log
showed where they came from. The repair on global routes started from a worst hold slack of +0.2 ps, so no endpoint
missed hold, yet it inserted 4,455 buffers; with a margin of 0 instead of 5 ps the router reported that it pads the
endpoints that meet hold narrowly (1,682 of them) unless the margin is just under zero, and inserted 3,226 buffers
(tools/log_excerpts.rst). Those paddings were made on estimated wires, before the repair on extracted wires that
follows detailed routing, which pads again with its own 5 ps margin.

Three trials from run h's databases, judged at the end of the route stage (area from the route stage's report, less
the macros):

.. list-table::
   :header-rows: 1

   * - trial
     - hold margin at the clock stage, on global routes
     - route setup, hold
     - top's own cell area
   * - run h
     - 5, 5 ps
     - +15.7, +10.1 ps
     - 6,824 um2
   * - h0
     - 5, 0 ps
     - +15.5, +12.7 ps
     - 6,736 um2
   * - b
     - 5, -0.1 ps
     - +17.5, +10.2 ps
     - 6,635 um2
   * - c
     - -0.1, -0.1 ps
     - +15.8, +7.6 ps
     - 6,655 um2

Trial b was kept as run i (flow/ufd_top/route.tcl, fedaf92): on global routes the repair fixes misses alone, and the
repair on extracted wires, with its 5 ps margin, started from five misses (worst -7.4 ps at u_clog/u_macro/wd_in[68],
an SRAM input) and inserted 2,400 hold buffers, against 3,046 and then more in run g. Trial c, which also stops the
padding at the clock stage, ended with less hold slack and more area than b; why was not analysed. Run i's route stage, run again at 12 threads through ``make final-top``, gave the
same slacks and area as trial b at 6 threads.

**Sign-off of run i's top**, ``signoff run signoff/ufd_top.toml --only size,goals,parasitics,slack,electrical,clocks,
sdc,exceptions,power,ir,placement,routing,macros,grid,structure,equiv,constrained``: every group passed but goals,
whose only miss was bench_round_cycles, which a run without the bench does not measure. Cell area 6,635.5 um2 (goal
6,704), setup +27.6 ps and hold +10.2 ps over every mode and corner, power 27.24 mW. This run was started without its
own --out and so wrote into, and first emptied, the working build's sign-off folder; that folder serves only the
working checks, and the release run is made on a clean checkout. make checks and make check-spares passed on run i:
check-budgets worst share 552.0 ps (u_tile_5/cor_valid to u_egress/beat_data[5][21]), the arbiter over 17.0 ps, 966
spare cells in 46 groups with every control register within 20.1 um of a group, check-upf on both netlists, the scan
chains with the row on and off, four-state d = 9, BIST through the TAP, gating and events.

**Power of the top's own cells.** scripts/power_units.py (the first step of ``make power-analysis``) on the sign-off
folders of the two release runs splits the dense workload's power at TT by unit. The top's own cells are the total
less the eight tiles (8 x 1.8629 mW, the tile's own report) and the two SRAMs (3.1571 and 3.1415 mW, each with the
3 mW that the locked limits add):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (745e770)
     - release 1.4 (674d699)
   * - whole top
     - 26.873 mW
     - 27.238 mW
   * - top's own cells
     - 5.672 mW
     - 6.037 mW
   * - of them the clock tree and glue buffers (unit "glue")
     - 3.033 mW (18,881 cells)
     - 3.441 mW (10,845 cells)
   * - data logic, all units
     - 0.312 mW
     - 0.242 mW
   * - u_spine, u_merge
     - 1.071, 0.689 mW
     - 1.060, 0.653 mW

The repair buffers that 1.4 removed carried little of the power: the data logic fell by 0.07 mW. The clock tree's
share rose by 0.43 mW (2.95 to 3.38 mW in the tree column), with 1,747 tree buffers against 1,486.
