The layouts of release 1.7
==========================

Release 1.7 changes the RTL of both levels (runs/rounds_1_7.rst), so both were synthesized and laid out afresh, at 12
threads, with the floorplans, pins and settings of release 1.6 except for what follows. The tile's outline and pins
are release 1.1's.

The tile
--------

The one-cycle apply and the bank's outbound register add 137 cells (28,698 synthesized against 28,561). The tile routed
in one run at +8.1 ps setup and +11.4 ps hold (the flow's own timing), against +6.0 and +13.0 ps for release 1.6's
tile on the same report, and its standard-cell area is 3,898.6 um2 against 3,842.4.

The top
-------

Five runs of the top decided the release. They differ only where the table says.

.. list-table::
   :header-rows: 1

   * - run
     - what it tried
     - result
   * - top-l
     - two forest walkers, the link stages' regions as squares filled to 25%
     - global placement stopped: the region of g_east_west[1] had no free row, because the four stages at the arbiter's
       column, now 228 cells each, took 18.4 um squares and stacked past the spine's 57 um
   * - top-m
     - regions twice as wide as high (25.9 x 13.0 um), still filled to 25%
     - global routing asked up to 136% of the tracks near (266.8, 73.0) um at the arbiter, and detailed routing stayed
       at about 200 violations from its fifth to its tenth iteration, most of them at x 220 to 270 um; stopped. The
       second walker's 2,508 cells sit in the arbiter, so it was taken out
   * - top-n
     - one walker
     - routed clean, +16.2 ps setup and +8.1 ps hold, but the arbiter's registers spread over 35.9 ps at SS against
       the project's 25 ps
   * - top-o
     - after the tree, a leaf one buffer deeper than the arbiter's others is taken out
     - spread 25.2 ps; routed clean, +16.3 ps and +7.3 ps
   * - top-p
     - on the trial route, a register that sizing leaves off the median joins the nearest good leaf
     - spread 23.5 ps after the last routing; routed clean, +17.5 ps and +5.4 ps; release 1.7's layout

In top-n the tree had put five of the arbiter's free-running registers (start, start_final, tile_mrg_o_ready[0] and
[1], second_valid[0]) behind clkbuf_leaf_140_clk, whose own input arrived at 645.1 ps while its registers arrived at
679.8 to 680.9 ps, against a median of 650.7 ps. No size of that buffer takes its own delay back, so the clock stage
now moves the sinks of such a leaf onto the buffer's input net and removes the buffer (flow/ufd_top/arbiter_leaves.tcl,
lift_arbiter_leaves):

::

   arbiter leaves: 96 resized, registers 668.4 to 694.8 ps about a median of 672.4 ps
   arbiter leaves: 1 lifted onto their input nets (clkbuf_leaf_140_clk)
   arbiter leaves: 6 resized, registers 668.4 to 679.9 ps about a median of 672.3 ps

A first form of the rule, which took out every late leaf whose input arrived by the median, took out 13 leaves and
left registers 36 ps before the median (636.4 ps against 672.3 ps on the estimates); that run was stopped at the clock
stage. In top-o one register,
u_merge/tile_mrg_o_ready[2], arrived 17 ps early on clkbuf_leaf_68_clk, which it shares with a link queue's valid
flip-flops 30 um away, and the 50 ps slew bound there kept the leaf at BUFx8. On the trial route the register now
joins the nearest leaf of the same clock source whose registers keep within half the tolerance, and the one detailed
route sees the move (move_arbiter_outliers):

::

   arbiter leaves: 396 resized, registers 634.5 to 663.8 ps about a median of 655.5 ps
   arbiter leaves: 1 registers moved to another leaf (u_merge/tile_mrg_o_ready\[2\]$_SDFF_PP0_)
   arbiter spread after detailed routing, SS: 4420 registers, 647.3 to 670.8 ps, 23.5 ps
   arbiter spread after the last routing, SS: 4420 registers, 647.4 to 671.0 ps, 23.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (top-k)
     - release 1.7 (top-p)
   * - synthesized cells: top's own logic, merge arbiter, spine
     - 32,275, 18,462, 5,181
     - 36,942, 18,779, 9,505
   * - synthesized area: merge arbiter, spine
     - 2,804.3, 733.6 um2
     - 2,855.9, 1,362.0 um2
   * - route stage: setup, hold (flow's own timing)
     - +20.5, +7.7 ps
     - +17.5, +5.4 ps
   * - arbiter spread at SS after the last routing
     - 16.7 ps
     - 23.5 ps
   * - standard-cell area (goal 7,305 um2 from this release, 6,704 before)
     - 6,640.7 um2
     - 7,232.0 um2

The working runs took 21 to 25 minutes each from the clock stage on. The sign-off figures of this layout are in
runs/release.rst, Release 1.7.
