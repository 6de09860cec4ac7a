DRC on every window
===================

On ASAP7 the sign-off runs the flow's DRC deck on a draw of the die's 10 um windows: 36 of the tile's 84 and 217 of
the top's 1,083 in a whole run. ``signoff run signoff/NAME.toml --only drc --seed N --out build/drc/NAME-N`` draws
others. ``make drc-draws-tile`` and ``make drc-draws-top`` run seeds 1, 2, ... on the final GDS of each level until
the windows checked cover the whole tile and 90% of the top, and scripts/drc_windows.py places each drawn window on
the die's grid from the shapes in its window file. Each release's draws ran on a working build whose final GDS of
both levels equals that release run's byte for byte. Draws run side by side (``DRC_PARALLEL``, default 3) on
``DRC_CORES`` cores each (default 4).

Release 1.4
-----------

Release 1.4 keeps the tile's layout, whose GDS equals release 1.3's byte for byte (md5 3e19777c215989ffe174ff97a54a5f12),
so its draws carry over. Draws 22 to 31 of ``make drc-draws-tile`` on that GDS passed, each with no marker outside the
rules that stock blocks break, and draw 31 took window 10,6, the last one unchecked::

   draw 31 (build/drc/ufd_tile-31): drc pass, drc_violations 0, drc_stock_markers 19822, 36 windows in 415.9 s
   coverage: 84 of 84 windows (100.0%) in 31 draws

The top of release 1.4 (commit 674d699, final.gds 4fdb404ff1bc05f5, the same in the release run and the working
build): the release run's own draw (seed 0, within ``make signoff``) passed, and ``make drc-draws-top`` ran seeds 1 to
3 on the working build after the release runs, three at a time on four cores each (about 50 minutes a draw). Every draw
passed with no marker outside the 16 rules that stock blocks break. scripts/drc_windows.py over the four::

   draw 0 (release run): drc pass, drc_violations 0, drc_stock_markers 169093, 217 windows in 1622.7 s
   draw 1 (build/drc/ufd_top-1): drc pass, drc_violations 0, drc_stock_markers 170828, 217 windows in 2994.0 s
   draw 2 (build/drc/ufd_top-2): drc pass, drc_violations 0, drc_stock_markers 170581, 217 windows in 2942.7 s
   draw 3 (build/drc/ufd_top-3): drc pass, drc_violations 0, drc_stock_markers 166732, 217 windows in 2961.2 s
   coverage: 446 of 1083 windows (41.2%) in 4 draws

The top's coverage of 1.4's GDS is 41.2%, against 90%, and drc-draws-top stays listed in signoff/pending.

Release 1.3
-----------

Release 1.3 lays both levels out afresh, so no window carries an earlier result. The tile's draws ran on a working
build whose final GDS equals the release run's byte for byte (c9591e03800e119e), and the top's on the release run's
own GDS (585c92f101574494).

The tile: seeds 1 to 21 of ``signoff run signoff/ufd_tile.toml --only drc`` (36 windows each), every one passing
with no marker outside the rules that stock blocks break, checked 83 of its 84 windows. Window 10,6 (x 99.8 to
109.7 um, y 52.5 to 61.3 um, under the pin edge, with 57 cells of the north halo bank and the control) was taken by
none of them. Had the draws chosen windows alike, 21 draws would have missed it with a chance of about one in
100,000, so the command's choice gives it little weight; more seeds were stopped when the release's time ran out. It
is listed, unchecked, in signoff/pending with the top's row.

The top: the release run's own draw (seed 0, within ``make signoff``) checked 217 of the 1,083 windows (20.0%) and
passed, as did the same draw in ``signoff run --release``. Seeds 1 and 2 were started after the release run and
stopped unfinished when the release's time ran out, so the top's coverage of 1.3's GDS is 20.0%, against 90%.

Release 1.2.1
-------------

Release 1.2.1 changes the top in metal alone and leaves the tile as it was, so the tile's 84 windows keep their 1.2
results (its GDS is equal byte for byte). For the top, a window whose shapes are equal in both releases carries its
1.2 result, and the others need a draw of 1.2.1's own GDS. ``make drc-carry-top`` (scripts/drc_carry.py) compares the
two final GDS cell by cell and by a flat XOR of every layer, and marks a window as changed when a differing shape
touches it grown by 1.6 um (the cut's 0.6 um and 1 um of rule reach). Run on the two final GDS with no draw of 1.2.1
and no reasons, it refused the change, as it must: 370 shapes and vias of 1.2 only and 767 of 1.2.1 only, on M1 to M7
and V1 to V6, in 26 windows, all at the west end between spare groups 02 and 09, and it exited 4 naming them. Its
own twin, ``make drc-carry-fails``, plants shapes in known windows of a copy and finds exactly those.

Five draws ran on 1.2.1's GDS: the working sign-off's own (run top-15) and seeds 1 to 4 of ``signoff run --only drc``,
about an hour each beside the release run. Each passed with no marker outside the rules that stock blocks break.

.. list-table::
   :header-rows: 1

   * - windows of 1.2.1's top
     - count
     - top signal wire
     - vias
   * - drawn on 1.2.1's GDS
     - 449
     - 731,035 um (92.8%)
     - 693,241 (97.6%)
   * - unchanged, carried from a passing 1.2 draw
     - 53
     - 12,318 um (1.6%)
     - 6,113 (0.9%)
   * - changed and not drawn, listed with their reasons
     - 5
     - 1,248 um (0.2%)
     - 740 (0.1%)
   * - never checked
     - 576
     - 43,326 um (5.5%)
     - 10,362 (1.5%)

Coverage is 502 of 1,083 windows (46.4%), drawn or carried. Of the 26 changed windows, 21 are in a passing draw of
1.2.1. The other five lie over the round-buffer SRAM at the west edge (1,1 and 1,5 to 1,8), where the change's M6 and
M7 wires between groups 09 and 02 pass; they are listed with their reasons in tests/cases/drc/ufd_top_1_2_1_windows.txt,
which the target reads. The router reported no violation on the rerouted nets.

The 90% target is missed again, on the third attempt, by a different route. The draw weights windows by their top
wiring: in the table below of the 1.2 draws, a window among the tenth with the most top wire is taken in 91% of draws,
one among the tenth with the least in 3%, and one with no top wire in 4%. The 576 windows never checked hold 5.5% of
the top's signal wire and 1.5% of its vias, mostly over the tiles and the SRAMs, where the top has few wires of its
own. Reaching 90% would take on the order of fifty more draws of an hour each. The item stays in signoff/pending as
drc-draws-top.

.. code-block:: text

   group     wire um  windows   drawn   share  per draw  covered
    none         0-0      590     145   24.6%      3.9%    24.6%
       1        4-69       50      10   20.0%      3.1%    20.0%
       5    771-1137       49      41   83.7%     25.7%    83.7%
      10   3683-6132       49      49  100.0%     91.3%   100.0%

Release 1.2
-----------

The draws of release 1.2 ran on the working build of commits 17480cb to 9ff3a4d, whose final GDS of both levels equals
the release run's (runs/release.rst), beside the release run.

Tile
~~~~

Seeds 1 to 32 of ``make drc-draws-tile`` checked all 84 windows of the tile: 57 after two draws, 80 after ten, 83
after 20 and the last, a window on the die's west edge, in draw 32. Every draw passed: no marker lies outside the
twelve rules that stock ASAP7 blocks also break, so no marker needed a fix. The windows of each draw and the tally of
the unjudged markers, as scripts/drc_windows.py printed them:

.. code-block:: text

   draw 1 (build/drc/ufd_tile-1): drc pass, drc_violations 0, drc_stock_markers 18643, 36 windows in 485.6 s
     8,2 2,2 9,4 3,5 9,1 6,4 8,1 6,2 2,4 9,3 5,2 5,4 4,1 9,2 2,1 4,2 3,1 10,3 7,3 7,6 3,0 6,1 4,0 6,0 10,2 7,0 2,0 1,4 10,5 10,1 1,5 0,2 11,3 11,2 11,0 11,1
   draw 2 (build/drc/ufd_tile-2): drc pass, drc_violations 0, drc_stock_markers 20552, 36 windows in 502.8 s
     9,5 7,2 3,5 9,1 2,3 7,4 8,1 8,4 3,6 9,3 5,2 5,4 7,1 4,6 4,1 9,2 5,5 10,4 5,3 5,6 10,3 7,3 4,5 4,4 7,6 5,0 3,0 6,5 6,0 8,6 7,0 6,6 9,6 0,1 0,4 11,2
   draw 3 (build/drc/ufd_tile-3): drc pass, drc_violations 0, drc_stock_markers 19133, 36 windows in 405.9 s
     7,5 2,2 9,4 9,5 7,2 2,5 3,4 3,5 9,1 8,1 6,2 8,3 9,3 5,2 3,3 4,6 4,1 4,3 10,4 8,0 3,2 5,6 5,0 3,0 9,0 10,2 7,0 10,5 10,1 1,5 0,1 0,3 0,2 11,3 0,0 11,0
   draw 4 (build/drc/ufd_tile-4): drc pass, drc_violations 0, drc_stock_markers 19984, 36 windows in 414.5 s
     8,5 7,5 9,4 9,5 9,1 2,3 6,4 8,4 6,2 8,3 9,3 7,1 3,3 5,1 2,1 10,4 8,0 5,6 7,3 4,5 4,4 7,6 5,0 6,1 1,3 9,0 6,0 8,6 7,0 6,6 10,1 1,5 9,6 1,1 11,4 11,6
   draw 5 (build/drc/ufd_tile-5): drc pass, drc_violations 0, drc_stock_markers 19504, 36 windows in 517.2 s
     7,5 8,2 2,2 9,4 9,5 2,3 7,4 8,1 2,4 5,4 7,1 4,6 4,1 9,2 5,1 5,5 2,1 8,0 3,2 7,3 4,5 3,0 4,0 9,0 6,0 10,2 8,6 7,0 1,2 10,5 6,6 9,6 1,6 0,1 11,0 11,1
   draw 6 (build/drc/ufd_tile-6): drc pass, drc_violations 0, drc_stock_markers 19875, 36 windows in 521.4 s
     2,2 9,4 9,5 7,2 2,5 3,4 9,1 6,4 8,1 6,2 3,6 8,3 3,3 4,6 9,2 5,1 4,2 3,1 5,3 3,2 10,3 7,3 4,4 5,0 3,0 6,1 6,5 7,0 1,4 10,1 1,5 1,1 1,6 0,2 11,4 11,0
   draw 7 (build/drc/ufd_tile-7): drc pass, drc_violations 0, drc_stock_markers 20110, 36 windows in 451.6 s
     9,4 9,5 7,2 3,5 9,1 2,3 6,4 8,1 8,4 3,6 2,4 5,2 3,3 9,2 3,1 8,0 5,3 3,2 4,4 7,6 6,1 6,5 1,3 2,6 9,0 8,6 7,0 2,0 10,5 6,6 10,1 9,6 1,1 0,4 11,4 10,0
   draw 8 (build/drc/ufd_tile-8): drc pass, drc_violations 0, drc_stock_markers 20876, 36 windows in 450.5 s
     8,5 7,5 8,2 9,4 9,5 2,5 3,4 9,1 7,4 6,4 8,1 6,2 3,6 9,3 5,2 5,4 3,3 5,1 5,5 4,3 4,2 5,3 5,6 4,5 3,0 9,0 6,3 8,6 7,0 1,2 2,0 1,4 10,5 6,6 0,4 11,0
   draw 9 (build/drc/ufd_tile-9): drc pass, drc_violations 0, drc_stock_markers 20709, 36 windows in 467.5 s
     7,5 9,5 7,2 3,4 9,1 7,4 6,4 8,1 8,4 6,2 3,6 8,3 9,3 3,3 4,6 4,1 5,1 5,5 2,1 4,3 10,4 8,0 5,3 3,2 5,6 10,3 7,3 4,4 3,0 4,0 2,6 8,6 1,2 1,5 0,6 0,1
   draw 10 (build/drc/ufd_tile-10): drc pass, drc_violations 0, drc_stock_markers 20064, 36 windows in 462.2 s
     7,5 9,5 7,2 2,5 3,5 7,4 8,1 6,2 3,6 8,3 2,4 9,3 5,2 7,1 9,2 5,1 2,1 3,1 3,2 10,3 7,3 4,5 4,4 5,0 6,1 2,6 9,0 6,0 10,2 6,3 1,2 1,4 6,6 10,1 0,6 11,4
   draw 11 (build/drc/ufd_tile-11): drc pass, drc_violations 0, drc_stock_markers 20193, 36 windows in 303.0 s
     2,2 9,5 7,2 2,5 3,4 9,1 2,3 7,4 8,1 3,6 2,4 9,3 5,4 7,1 3,3 4,3 3,2 5,6 10,3 7,3 4,4 7,6 5,0 6,5 1,3 4,0 2,6 9,0 10,2 8,6 1,2 2,0 6,6 10,1 0,4 11,6
   draw 12 (build/drc/ufd_tile-12): drc pass, drc_violations 0, drc_stock_markers 20699, 36 windows in 312.9 s
     8,5 7,5 2,2 9,5 7,2 3,4 3,5 2,3 7,4 8,1 6,2 3,6 2,4 9,3 5,4 7,1 4,6 4,1 5,1 5,5 2,1 5,3 3,2 10,3 7,3 7,6 5,0 1,3 4,0 6,3 7,0 1,2 2,0 6,6 9,6 1,1
   draw 13 (build/drc/ufd_tile-13): drc pass, drc_violations 0, drc_stock_markers 20728, 36 windows in 433.1 s
     8,5 7,5 8,2 2,2 9,5 2,5 3,4 3,5 9,1 2,3 7,4 6,2 9,3 3,3 4,6 5,1 2,1 4,3 3,2 5,6 7,3 4,4 7,6 3,0 6,5 4,0 2,6 9,0 6,0 10,2 7,0 1,4 6,6 10,1 1,1 1,6
   draw 14 (build/drc/ufd_tile-14): drc pass, drc_violations 0, drc_stock_markers 19944, 36 windows in 432.3 s
     8,5 8,2 2,2 9,4 9,5 7,4 6,4 8,4 6,2 3,6 8,3 5,2 5,4 7,1 3,3 9,2 2,1 4,3 3,2 4,5 5,0 6,1 6,5 1,3 4,0 2,6 6,3 8,6 7,0 1,4 10,1 1,5 0,3 10,0 0,0 11,0
   draw 15 (build/drc/ufd_tile-15): drc pass, drc_violations 0, drc_stock_markers 19963, 36 windows in 732.2 s
     8,5 8,2 2,2 9,5 7,2 2,5 3,4 2,3 7,4 8,1 6,2 2,4 5,2 4,6 4,1 9,2 5,1 4,3 10,4 8,0 5,3 10,3 7,3 4,5 5,0 6,1 9,0 10,2 6,3 7,0 2,0 6,6 1,6 0,4 11,0 11,1
   draw 16 (build/drc/ufd_tile-16): drc pass, drc_violations 0, drc_stock_markers 20023, 36 windows in 730.9 s
     7,5 8,2 9,4 9,5 3,4 3,5 9,1 2,3 7,4 8,4 6,2 3,6 9,3 5,2 7,1 3,3 4,6 5,3 3,2 5,6 7,3 4,5 7,6 3,0 6,1 6,5 1,3 9,0 6,0 2,0 1,4 1,1 1,6 0,4 0,3 11,5
   draw 17 (build/drc/ufd_tile-17): drc pass, drc_violations 0, drc_stock_markers 21113, 36 windows in 636.5 s
     7,5 2,2 9,5 7,2 3,4 3,5 7,4 6,4 8,1 8,4 6,2 3,6 8,3 9,3 5,4 4,6 5,1 4,3 4,2 3,1 8,0 5,6 4,5 7,6 6,1 2,6 9,0 6,0 10,2 8,6 10,5 6,6 1,5 9,6 0,1 11,4
   draw 18 (build/drc/ufd_tile-18): drc pass, drc_violations 0, drc_stock_markers 19490, 36 windows in 648.4 s
     8,5 8,2 2,2 9,4 2,5 6,4 8,1 8,4 6,2 8,3 2,4 5,2 5,4 7,1 3,3 4,1 2,1 4,3 10,4 4,2 8,0 10,3 4,5 7,6 10,2 8,6 7,0 2,0 10,5 10,1 9,6 1,1 0,6 0,2 11,2 0,0
   draw 19 (build/drc/ufd_tile-19): drc pass, drc_violations 0, drc_stock_markers 18520, 36 windows in 499.0 s
     8,5 2,2 9,4 2,5 3,5 9,1 6,4 8,4 6,2 9,3 4,6 5,1 5,5 2,1 4,2 3,1 8,0 5,3 7,6 3,0 4,0 9,0 7,0 1,2 2,0 10,5 6,6 10,1 1,5 1,1 1,6 0,6 0,1 0,4 11,6 11,5
   draw 20 (build/drc/ufd_tile-20): drc pass, drc_violations 0, drc_stock_markers 19685, 36 windows in 505.0 s
     7,5 9,4 9,5 7,2 2,5 3,4 7,4 6,2 3,6 4,6 9,2 5,1 5,5 2,1 10,4 3,1 8,0 5,3 3,2 5,6 10,3 7,3 4,5 7,6 3,0 4,0 6,3 1,2 6,6 9,6 1,1 1,6 0,6 0,4 1,0 11,3
   draw 21 (build/drc/ufd_tile-21): drc pass, drc_violations 0, drc_stock_markers 21038, 36 windows in 413.9 s
     8,5 7,5 2,2 9,5 7,2 2,5 3,4 3,5 9,1 6,4 8,1 8,4 9,3 4,6 9,2 2,1 4,3 10,4 4,2 8,0 5,3 5,6 4,5 7,6 5,0 6,1 6,5 1,3 9,0 10,2 6,3 8,6 7,0 2,0 10,5 0,0
   draw 22 (build/drc/ufd_tile-22): drc pass, drc_violations 0, drc_stock_markers 20737, 36 windows in 408.5 s
     8,5 8,2 2,2 9,4 9,5 3,4 9,1 7,4 8,4 6,2 3,6 5,2 7,1 3,3 4,1 9,2 5,5 10,4 4,2 3,1 8,0 5,3 10,3 7,3 4,4 7,6 5,0 3,0 1,3 6,0 10,2 8,6 1,2 2,0 9,6 0,0
   draw 23 (build/drc/ufd_tile-23): drc pass, drc_violations 0, drc_stock_markers 19971, 36 windows in 433.0 s
     8,5 8,2 9,5 3,5 2,3 7,4 8,4 8,3 7,1 3,3 5,1 5,5 2,1 4,3 10,4 8,0 5,3 3,2 10,3 4,5 4,4 5,0 3,0 6,1 6,5 1,3 2,6 6,0 10,2 6,3 8,6 1,4 6,6 1,6 0,3 11,6
   draw 24 (build/drc/ufd_tile-24): drc pass, drc_violations 0, drc_stock_markers 21104, 36 windows in 433.5 s
     8,5 7,5 8,2 2,2 7,2 3,5 9,1 2,3 6,4 6,2 3,6 8,3 2,4 3,3 4,1 5,5 10,4 4,2 3,1 8,0 5,3 3,2 7,3 4,4 7,6 5,0 6,5 4,0 2,6 9,0 6,0 10,2 8,6 7,0 10,5 6,6
   draw 25 (build/drc/ufd_tile-25): drc pass, drc_violations 0, drc_stock_markers 20222, 36 windows in 411.1 s
     8,5 7,5 9,4 9,5 2,5 3,4 3,5 2,3 7,4 6,4 6,2 5,2 7,1 4,1 9,2 5,5 4,2 3,1 8,0 5,3 3,2 7,3 4,4 7,6 5,0 3,0 4,0 2,6 6,3 7,0 2,0 6,6 9,6 0,6 11,3 10,0
   draw 26 (build/drc/ufd_tile-26): drc pass, drc_violations 0, drc_stock_markers 19885, 36 windows in 412.5 s
     7,5 9,4 7,2 3,4 7,4 8,1 6,2 3,6 8,3 2,4 9,3 5,4 4,6 5,5 4,3 4,2 8,0 5,3 3,2 10,3 7,3 5,0 6,5 1,3 4,0 2,6 9,0 8,6 7,0 1,2 2,0 1,4 6,6 1,5 9,6 11,2
   draw 27 (build/drc/ufd_tile-27): drc pass, drc_violations 0, drc_stock_markers 20867, 36 windows in 415.5 s
     8,5 7,5 8,2 7,2 2,5 3,4 3,5 9,1 2,3 7,4 6,4 8,1 3,6 8,3 5,4 7,1 3,3 4,6 2,1 4,3 3,1 5,6 10,3 7,3 4,4 5,0 3,0 6,1 6,5 1,3 9,0 10,2 6,3 2,0 11,2 11,1
   draw 28 (build/drc/ufd_tile-28): drc pass, drc_violations 0, drc_stock_markers 20610, 36 windows in 418.8 s
     8,5 7,5 8,2 9,1 2,3 7,4 6,4 8,4 6,2 8,3 2,4 9,3 5,2 5,4 4,6 9,2 5,5 4,3 10,4 3,2 5,6 7,3 6,1 6,5 1,3 4,0 2,6 9,0 10,2 8,6 10,5 6,6 1,5 9,6 1,1 11,5
   draw 29 (build/drc/ufd_tile-29): drc pass, drc_violations 0, drc_stock_markers 20841, 36 windows in 388.4 s
     8,5 2,2 9,4 9,5 7,2 3,4 9,1 2,3 7,4 6,2 3,6 9,3 5,2 5,4 7,1 3,3 4,6 9,2 10,4 4,2 5,3 3,2 5,6 10,3 4,4 5,0 6,1 2,6 9,0 6,0 6,3 1,4 6,6 9,6 1,1 0,5
   draw 30 (build/drc/ufd_tile-30): drc pass, drc_violations 0, drc_stock_markers 21352, 36 windows in 395.7 s
     8,5 7,5 8,2 2,2 9,5 2,5 3,5 9,1 7,4 6,4 8,1 8,4 6,2 8,3 5,2 5,4 3,3 4,6 9,2 5,5 4,3 10,4 4,2 3,1 8,0 5,6 4,5 4,4 6,1 6,5 9,0 10,2 7,0 1,2 1,4 10,1
   draw 31 (build/drc/ufd_tile-31): drc pass, drc_violations 0, drc_stock_markers 20273, 36 windows in 391.8 s
     8,5 7,5 9,4 9,5 3,4 3,5 2,3 6,4 3,6 8,3 2,4 9,3 5,2 5,4 4,6 4,1 9,2 5,1 5,5 4,3 10,4 5,3 5,6 6,1 1,3 2,6 10,2 6,3 8,6 7,0 1,2 1,4 6,6 0,4 10,6 11,0
   draw 32 (build/drc/ufd_tile-32): drc pass, drc_violations 0, drc_stock_markers 19201, 36 windows in 387.8 s
     8,5 8,2 9,4 9,5 7,2 2,5 3,5 9,1 6,2 2,4 5,4 3,3 4,6 4,1 2,1 10,4 4,2 3,1 8,0 3,2 5,6 4,4 3,0 4,0 2,6 10,2 6,3 7,0 1,4 10,1 1,5 1,1 0,6 11,5 11,0 11,1
   die 119.718 x 61.290 um, 12 x 7 windows of 9.9765 x 8.7557 um
   coverage: 84 of 84 windows (100.0%) in 32 draws
   never checked (0): none
   markers by rule over 32 draws, all in rules that stock blocks break, since every drc check passed:
     rule                   markers    places
     GATE.S.1                  1298        77
     LIG.LISD.S.7             71942      4668
     LIG.S.4-5                49191      3354
     M1.S.2                   49083      3354
     M4.S.3                     341        21
     M4.S.4                     309        19
     M4.S.5                   39510      2462
     M5.S.5                   11824       718
     V0.S.1                   19526      1291
     V2.M3.AUX.2              68129      4840
     V4.M5.AUX.2             136258      9680
     V5.M6.AUX.2             198498     12537
     total                   645909     43021

Top
~~~

The release run's own draw and seeds 1 to 6 checked 503 of the top's 1,083 windows (46.4%), against the target of
90%: 408 after the release run's draw and seeds 1 to 3, and 95 more from seeds 4 to 6. The draws favour the windows of
the spine, where the top's wires are, and seldom take those over the tiles, which hold only the grid's straps, so the
new windows a draw adds keep falling. Under the release run's load a draw took about an hour on four cores. Every
draw passed: no marker lies outside the sixteen rules that stock ASAP7 blocks also break, so no marker needed a fix.
The item stays in signoff/pending as drc-draws-top. The draws' windows and markers, as scripts/drc_windows.py printed
them (the release run's draw counted as draw 0):

.. code-block:: text

   draw 1 (build/drc/ufd_top-1): drc pass, drc_violations 0, drc_stock_markers 170835, 217 windows in 3792.9 s
     26,8 28,8 30,9 27,8 28,9 32,8 27,10 32,9 28,10 30,8 24,9 26,9 27,9 24,10 24,8 25,9 29,10 29,9 30,10 26,10 25,7 24,11 23,8 24,7 25,10 33,11 22,9 29,8 23,9 26,7 23,10 33,8 28,7 22,11 22,10 28,11 29,11 25,11 23,7 33,7 22,8 34,11 23,11 31,9 27,7 3,7 32,7 22,7 33,9 35,11 36,8 34,9 30,7 26,11 31,10 32,10 21,11 36,11 37,9 37,8 36,10 36,9 21,7 37,11 35,10 37,7 21,10 29,6 34,10 32,6 27,6 30,11 33,10 30,12 21,8 35,9 33,12 37,10 21,9 32,12 31,12 44,12 45,12 17,12 18,12 17,6 27,12 2,4 34,6 25,6 18,11 37,12 24,6 34,7 18,6 7,7 43,11 17,11 4,7 16,12 31,11 19,12 4,8 24,12 14,12 36,12 31,6 13,12 15,6 26,6 29,12 42,11 14,6 12,12 19,11 38,6 22,12 37,6 38,11 2,5 23,6 22,6 45,11 23,12 28,12 7,8 19,6 36,6 20,12 6,8 41,6 38,7 55,14 40,7 45,7 15,12 14,7 48,12 12,6 2,0 39,7 16,11 38,8 20,6 2,8 42,6 1,14 55,15 6,6 4,6 8,8 54,10 48,6 20,7 49,12 39,11 13,11 15,11 50,6 9,12 54,5 43,6 2,9 55,5 8,6 54,12 56,14 10,6 54,6 2,12 56,5 2,1 49,11 5,6 50,11 14,8 41,7 12,7 52,11 17,8 5,7 39,8 42,9 42,8 49,10 15,8 19,10 0,4 53,10 52,7 54,3 18,10 46,10 8,10 55,10 42,2 44,15 10,2 3,16 22,4 15,18 40,14 25,14 31,3 11,15 50,15 35,14 39,13 34,3 24,14 19,5 43,13 15,2 49,1 30,17 52,0 43,4
   draw 2 (build/drc/ufd_top-2): drc pass, drc_violations 0, drc_stock_markers 171188, 217 windows in 3763.7 s
     26,8 28,8 30,9 27,8 32,8 27,10 32,9 28,10 30,8 24,9 26,9 27,9 24,10 25,8 24,8 25,9 29,10 29,9 30,10 26,10 25,7 24,11 23,8 24,7 33,11 22,9 29,8 32,11 23,9 26,7 23,10 33,8 28,7 22,11 27,11 31,8 28,11 29,11 25,11 23,7 33,7 22,8 34,11 23,11 31,9 27,7 3,7 32,7 22,7 33,9 35,11 36,8 34,9 30,7 34,8 32,10 21,11 37,8 36,10 36,9 33,6 21,7 37,11 35,10 37,7 21,10 29,6 28,6 32,6 30,11 21,8 35,9 33,12 30,6 37,10 21,9 32,12 29,7 43,12 44,12 45,12 6,7 17,12 17,6 27,12 34,6 25,6 18,11 37,12 34,7 18,6 7,7 43,11 2,3 17,11 16,12 34,12 31,11 19,12 4,8 24,12 36,12 35,8 31,6 13,12 15,6 29,12 16,6 42,11 14,6 17,7 19,11 38,6 22,12 38,12 38,11 44,11 22,6 45,11 23,12 28,12 15,7 46,12 21,12 7,8 48,11 20,11 40,6 35,6 3,6 20,12 6,8 31,7 18,7 21,6 44,6 2,6 13,6 45,6 40,7 15,12 41,12 7,12 12,6 2,0 41,11 42,6 6,6 54,9 4,6 54,8 8,8 54,10 19,7 1,4 54,11 20,7 56,3 11,12 39,11 47,11 51,6 46,6 14,11 2,10 54,5 40,11 8,6 47,6 2,1 49,11 2,13 40,10 43,10 47,7 9,8 3,3 56,1 0,14 11,8 4,9 20,10 56,0 5,8 54,3 1,15 1,2 0,8 11,10 1,3 1,18 41,17 26,4 47,18 8,13 36,0 29,18 19,15 26,1 6,13 22,5 46,15 29,4 19,4 38,3 25,5 43,13 10,16 40,5 15,0 32,15 5,18 28,18 14,1 26,5 24,16 25,18
   draw 3 (build/drc/ufd_top-3): drc pass, drc_violations 0, drc_stock_markers 168514, 217 windows in 3819.1 s
     26,8 28,8 30,9 27,8 28,9 32,8 27,10 32,9 28,10 30,8 24,9 26,9 27,9 24,10 25,8 24,8 29,10 29,9 30,10 26,10 25,7 24,11 23,8 24,7 25,10 33,11 22,9 29,8 32,11 23,9 26,7 23,10 33,8 28,7 22,11 22,10 27,11 31,8 28,11 29,11 25,11 23,7 33,7 22,8 23,11 31,9 27,7 3,7 22,7 33,9 35,11 34,9 30,7 26,11 34,8 32,10 21,11 36,11 37,9 37,8 36,9 33,6 21,7 37,11 35,10 37,7 21,10 29,6 28,6 34,10 32,6 27,6 30,11 33,10 30,12 21,8 33,12 36,7 30,6 37,10 21,9 32,12 29,7 31,12 43,12 45,12 17,12 18,12 27,12 34,6 25,6 18,11 37,12 24,6 34,7 25,12 43,11 17,11 4,7 16,12 34,12 35,12 19,12 36,12 35,8 31,6 13,12 15,6 26,6 29,12 16,6 26,12 35,7 17,7 38,6 22,12 37,6 38,11 23,6 44,11 23,12 28,12 46,12 21,12 7,8 48,11 20,11 1,0 35,6 3,6 19,6 16,7 39,6 6,8 31,7 21,6 41,6 44,6 38,7 2,6 47,12 40,7 45,7 15,12 14,7 48,12 2,7 39,7 38,9 41,11 55,15 6,6 4,6 54,10 19,7 20,7 11,12 6,12 39,11 46,11 2,10 54,5 3,5 54,12 10,6 47,6 49,11 50,12 5,12 48,9 50,7 14,8 56,15 53,7 2,13 12,7 40,10 56,16 47,7 8,11 4,9 40,9 46,8 19,10 47,8 17,10 16,9 12,9 0,13 0,11 10,10 2,15 54,0 1,10 51,8 33,15 24,14 13,2 17,2 23,17 39,17 12,17 4,1 19,0 42,13 18,1 28,17 22,17 11,15 43,17 35,4 34,14 10,13 12,2 39,1 22,1 55,2
   draw 4 (build/drc/ufd_top-4): drc pass, drc_violations 0, drc_stock_markers 172883, 217 windows in 3495.2 s
     26,8 28,8 30,9 27,8 28,9 32,8 27,10 32,9 28,10 30,8 24,9 26,9 27,9 24,10 24,8 25,9 29,10 29,9 30,10 26,10 25,7 24,11 23,8 25,10 22,9 32,11 23,9 26,7 23,10 33,8 28,7 22,11 22,10 27,11 28,11 29,11 25,11 23,7 33,7 22,8 23,11 27,7 3,7 32,7 22,7 33,9 35,11 36,8 34,9 30,7 26,11 31,10 34,8 32,10 36,11 37,9 37,8 36,10 36,9 33,6 21,7 37,11 35,10 37,7 21,10 29,6 28,6 32,6 30,11 33,12 30,6 37,10 21,9 32,12 29,7 31,12 43,12 44,12 45,12 6,7 17,12 18,12 27,12 2,4 25,6 18,11 24,6 34,7 18,6 25,12 43,11 2,3 17,11 4,7 16,12 34,12 35,12 31,11 19,12 4,8 24,12 14,12 35,8 29,12 16,6 42,11 26,12 14,6 35,7 17,7 12,12 19,11 38,6 22,12 38,12 38,11 2,5 23,6 22,6 45,11 23,12 28,12 15,7 21,12 7,8 48,11 1,0 35,6 19,6 16,7 36,6 39,6 20,12 6,8 31,7 18,7 13,6 45,6 47,12 40,7 45,7 15,12 2,7 39,12 12,6 39,7 56,4 38,8 7,6 20,6 1,14 4,6 54,8 10,12 54,11 3,8 11,12 49,12 39,11 13,11 8,12 51,6 46,6 54,5 43,6 55,5 54,12 56,14 54,6 2,12 46,7 2,1 50,12 5,6 50,11 51,7 41,7 4,12 18,8 3,3 50,9 39,9 42,9 14,9 10,8 45,8 49,7 12,9 0,13 53,15 42,5 38,2 46,1 14,3 47,15 45,0 21,17 44,5 49,14 2,16 7,17 8,4 20,18 36,2 7,2 45,14 34,5 44,14 22,13 13,15 14,4 50,2 16,15 10,4 47,1 40,0 42,4
   draw 5 (build/drc/ufd_top-5): drc pass, drc_violations 0, drc_stock_markers 170636, 217 windows in 3435.8 s
     26,8 28,8 30,9 27,8 28,9 32,8 27,10 32,9 28,10 30,8 24,9 27,9 24,10 25,8 24,8 25,9 29,10 29,9 30,10 26,10 25,7 24,11 23,8 25,10 33,11 22,9 29,8 32,11 23,9 26,7 33,8 28,7 22,11 27,11 31,8 28,11 29,11 25,11 33,7 22,8 34,11 23,11 27,7 3,7 32,7 22,7 33,9 35,11 36,8 34,9 30,7 26,11 31,10 34,8 32,10 21,11 36,11 37,9 37,8 36,9 33,6 21,7 37,11 35,10 37,7 21,10 28,6 34,10 32,6 27,6 30,11 33,10 30,12 21,8 35,9 33,12 30,6 37,10 21,9 32,12 29,7 31,12 43,12 44,12 6,7 17,12 18,12 27,12 2,4 25,6 18,11 24,6 34,7 18,6 7,7 43,11 17,11 16,12 34,12 35,12 31,11 19,12 4,8 14,12 36,12 35,8 31,6 13,12 15,6 16,6 14,6 35,7 17,7 19,11 22,12 37,6 38,12 38,11 2,5 44,11 45,11 23,12 28,12 46,12 7,8 48,11 35,6 3,6 42,12 16,7 36,6 39,6 6,8 18,7 21,6 41,6 44,6 38,7 55,14 45,6 47,12 40,7 14,7 7,12 2,7 40,12 12,6 2,0 56,4 16,11 41,11 7,6 2,8 55,15 6,6 54,8 10,12 8,8 54,10 12,11 19,7 1,4 54,11 56,3 11,12 6,12 13,11 54,7 46,11 2,10 9,12 43,6 44,7 2,9 2,12 56,5 47,6 50,12 48,9 3,4 2,2 41,7 53,11 44,8 40,10 52,6 43,10 9,8 51,11 10,11 42,8 0,2 47,8 1,7 1,18 50,13 18,16 5,2 48,3 19,18 9,18 4,17 4,13 50,2 18,17 19,1 20,1 30,18 27,1 25,15 30,17 28,14 20,5 34,0 26,17 24,16 39,18
   draw 6 (build/drc/ufd_top-6): drc pass, drc_violations 0, drc_stock_markers 173874, 217 windows in 3469.7 s
     26,8 28,8 30,9 27,8 28,9 32,8 27,10 32,9 28,10 30,8 24,9 26,9 27,9 24,10 25,8 24,8 25,9 29,10 29,9 30,10 25,7 24,11 23,8 24,7 25,10 33,11 22,9 29,8 23,9 26,7 33,8 28,7 22,11 22,10 27,11 31,8 28,11 29,11 25,11 23,7 33,7 22,8 34,11 23,11 31,9 27,7 3,7 32,7 22,7 33,9 35,11 36,8 34,9 30,7 26,11 31,10 34,8 21,11 36,11 37,9 37,8 36,10 36,9 21,7 37,11 37,7 29,6 28,6 34,10 32,6 30,11 33,10 30,12 21,8 35,9 33,12 36,7 30,6 37,10 21,9 32,12 29,7 31,12 43,12 44,12 45,12 6,7 17,12 18,12 17,6 27,12 34,6 25,6 18,11 37,12 34,7 25,12 7,7 2,3 17,11 4,7 16,12 34,12 35,12 19,12 14,12 36,12 31,6 13,12 15,6 29,12 16,6 42,11 26,12 35,7 17,7 38,6 22,12 37,6 38,12 38,11 2,5 23,6 44,11 22,6 23,12 28,12 15,7 46,12 21,12 7,8 48,11 1,0 35,6 3,6 42,12 16,7 39,6 20,12 6,8 31,7 18,7 21,6 41,6 38,7 55,14 2,6 45,6 47,12 40,7 38,10 15,12 48,12 41,12 7,12 40,12 12,6 2,0 56,4 38,9 2,8 42,6 1,14 6,6 54,9 12,11 48,6 1,4 3,8 39,11 47,11 11,6 46,6 54,5 43,6 2,14 44,7 40,11 8,6 55,5 56,14 54,6 46,7 5,12 9,6 48,9 48,7 51,7 56,16 3,3 10,11 11,8 3,12 12,10 56,12 53,5 1,13 55,6 31,17 26,0 11,3 51,3 6,15 45,2 46,16 8,1 45,17 23,15 47,14 11,17 9,13 5,5 29,4 52,18 38,13 45,1 33,4
   draw 0 (/var/cache/longspur/rel12b/build/signoff/ufd_top): drc pass, drc_violations 0, drc_stock_markers 167219, 217 windows in 2152.7 s
     26,8 28,8 30,9 27,8 28,9 32,8 32,9 28,10 30,8 24,9 26,9 27,9 24,10 25,8 24,8 25,9 29,10 29,9 30,10 26,10 25,7 24,11 24,7 25,10 33,11 22,9 29,8 32,11 23,9 26,7 23,10 28,7 22,11 27,11 31,8 28,11 29,11 25,11 23,7 33,7 22,8 34,11 23,11 3,7 22,7 33,9 35,11 36,8 30,7 31,10 32,10 36,11 37,9 37,8 36,10 36,9 33,6 21,7 37,11 35,10 37,7 21,10 29,6 34,10 32,6 27,6 30,11 33,10 21,8 35,9 33,12 36,7 30,6 37,10 21,9 32,12 29,7 31,12 43,12 44,12 45,12 6,7 17,12 18,12 27,12 2,4 34,6 18,11 24,6 18,6 25,12 7,7 4,7 34,12 31,11 19,12 4,8 24,12 14,12 36,12 35,8 13,12 15,6 26,6 29,12 16,6 26,12 14,6 35,7 17,7 12,12 19,11 38,6 22,12 37,6 38,12 23,6 44,11 22,6 45,11 23,12 28,12 21,12 7,8 48,11 20,11 40,6 1,0 3,6 42,12 39,6 20,12 6,8 38,7 13,6 45,6 47,12 40,7 38,10 15,12 14,7 48,12 40,12 12,6 2,0 56,4 16,11 38,9 38,8 41,11 20,6 42,6 54,9 4,6 54,10 19,7 48,6 1,4 56,3 11,12 39,11 47,11 11,6 54,5 43,6 3,5 54,12 56,14 2,1 51,12 55,4 50,7 3,4 9,7 2,2 48,10 11,7 46,9 56,1 50,9 55,3 10,8 42,10 43,8 40,8 8,9 53,10 0,1 10,9 1,15 0,8 55,11 53,13 32,17 17,4 47,14 31,0 9,17 41,14 26,5 31,17 31,14 28,17 15,16 32,14 5,10 14,1 43,4 33,18 48,15 47,5 21,14 14,18 23,13 43,13 17,2 53,1
   die 562.032 x 183.870 um, 57 x 19 windows of 9.8602 x 9.6774 um
   coverage: 503 of 1083 windows (46.4%) in 7 draws
   never checked (580): 0,0 3,0 4,0 5,0 6,0 7,0 8,0 9,0 10,0 11,0 12,0 13,0 14,0 16,0 17,0 18,0 20,0 21,0 22,0 23,0 24,0 25,0 27,0 28,0 29,0 30,0 32,0 33,0 35,0 37,0 38,0 39,0 41,0 42,0 43,0 44,0 46,0 47,0 48,0 49,0 50,0 51,0 53,0 55,0 1,1 3,1 5,1 6,1 7,1 9,1 10,1 11,1 12,1 13,1 15,1 16,1 17,1 21,1 23,1 24,1 25,1 28,1 29,1 30,1 31,1 32,1 33,1 34,1 35,1 36,1 37,1 38,1 40,1 41,1 42,1 43,1 44,1 48,1 50,1 51,1 52,1 54,1 55,1 3,2 4,2 6,2 8,2 9,2 11,2 14,2 16,2 18,2 19,2 20,2 21,2 22,2 23,2 24,2 25,2 26,2 27,2 28,2 29,2 30,2 31,2 32,2 33,2 34,2 35,2 37,2 39,2 40,2 41,2 43,2 44,2 46,2 47,2 48,2 49,2 51,2 52,2 53,2 54,2 56,2 0,3 4,3 5,3 6,3 7,3 8,3 9,3 10,3 12,3 13,3 15,3 16,3 17,3 18,3 19,3 20,3 21,3 22,3 23,3 24,3 25,3 26,3 27,3 28,3 29,3 30,3 32,3 33,3 35,3 36,3 37,3 39,3 40,3 41,3 42,3 43,3 44,3 45,3 46,3 47,3 49,3 50,3 52,3 53,3 4,4 5,4 6,4 7,4 9,4 11,4 12,4 13,4 15,4 16,4 18,4 20,4 21,4 23,4 24,4 25,4 27,4 28,4 30,4 31,4 32,4 34,4 36,4 37,4 38,4 39,4 40,4 41,4 44,4 45,4 46,4 47,4 48,4 49,4 50,4 51,4 52,4 53,4 54,4 0,5 1,5 4,5 6,5 7,5 8,5 9,5 10,5 11,5 12,5 13,5 14,5 15,5 16,5 17,5 18,5 21,5 23,5 24,5 27,5 28,5 29,5 30,5 31,5 32,5 33,5 35,5 36,5 37,5 38,5 39,5 41,5 43,5 45,5 46,5 48,5 49,5 50,5 51,5 52,5 0,6 1,6 49,6 53,6 56,6 0,7 8,7 10,7 13,7 42,7 43,7 55,7 56,7 1,8 12,8 13,8 16,8 19,8 20,8 41,8 48,8 49,8 50,8 52,8 53,8 55,8 56,8 0,9 1,9 3,9 5,9 6,9 7,9 9,9 11,9 13,9 15,9 17,9 18,9 19,9 20,9 41,9 43,9 44,9 45,9 47,9 49,9 51,9 52,9 53,9 55,9 56,9 0,10 3,10 4,10 6,10 7,10 9,10 13,10 14,10 15,10 16,10 39,10 41,10 44,10 45,10 47,10 50,10 51,10 52,10 56,10 1,11 2,11 3,11 4,11 5,11 6,11 7,11 9,11 11,11 56,11 0,12 1,12 52,12 53,12 55,12 3,13 5,13 7,13 11,13 12,13 13,13 14,13 15,13 16,13 17,13 18,13 19,13 20,13 21,13 24,13 25,13 26,13 27,13 28,13 29,13 30,13 31,13 32,13 33,13 34,13 35,13 36,13 37,13 40,13 41,13 44,13 45,13 46,13 47,13 48,13 49,13 51,13 52,13 54,13 55,13 56,13 3,14 4,14 5,14 6,14 7,14 8,14 9,14 10,14 11,14 12,14 13,14 14,14 15,14 16,14 17,14 18,14 19,14 20,14 22,14 23,14 26,14 27,14 29,14 30,14 33,14 36,14 37,14 38,14 39,14 42,14 43,14 46,14 48,14 50,14 51,14 52,14 53,14 54,14 0,15 3,15 4,15 5,15 7,15 8,15 9,15 10,15 12,15 14,15 15,15 17,15 18,15 20,15 21,15 22,15 24,15 26,15 27,15 28,15 29,15 30,15 31,15 34,15 35,15 36,15 37,15 38,15 39,15 40,15 41,15 42,15 43,15 45,15 49,15 51,15 52,15 54,15 0,16 1,16 4,16 5,16 6,16 7,16 8,16 9,16 11,16 12,16 13,16 14,16 16,16 17,16 19,16 20,16 21,16 22,16 23,16 25,16 26,16 27,16 28,16 29,16 30,16 31,16 32,16 33,16 34,16 35,16 36,16 37,16 38,16 39,16 40,16 41,16 42,16 43,16 44,16 45,16 47,16 48,16 49,16 50,16 51,16 52,16 53,16 54,16 55,16 0,17 1,17 2,17 3,17 5,17 6,17 8,17 10,17 13,17 14,17 15,17 16,17 17,17 19,17 20,17 24,17 25,17 27,17 29,17 33,17 34,17 35,17 36,17 37,17 38,17 40,17 42,17 44,17 46,17 47,17 48,17 49,17 50,17 51,17 52,17 53,17 54,17 55,17 56,17 0,18 2,18 3,18 4,18 6,18 7,18 8,18 10,18 11,18 12,18 13,18 16,18 17,18 18,18 21,18 22,18 23,18 24,18 26,18 27,18 31,18 32,18 34,18 35,18 36,18 37,18 38,18 40,18 41,18 42,18 43,18 44,18 45,18 46,18 48,18 49,18 50,18 51,18 53,18 54,18 55,18 56,18
   markers by rule over 7 draws, all in rules that stock blocks break, since every drc check passed:
     rule                   markers    places
     GATE.S.1                  6611      1683
     LIG.LISD.S.7             27506     13008
     LIG.S.4-5                62935     17028
     LIG.SDT.S.8                 60        13
     M1.S.2                   62910     17020
     M4.S.3                     505       140
     M4.S.4                     423       118
     M4.S.5                   55095     13822
     M5.S.5                   19668      4711
     V0.S.1                   13143      4576
     V1.S.4                     114        26
     V2.M3.AUX.2              88645     28965
     V4.M5.AUX.2             183388     61004
     V5.M6.AUX.2             325058     83056
     V6.M7.AUX.2             117123     39908
     V7.M8.AUX.2             231965     79205
     total                  1195149    364283
   coverage 46.4% is short of 90%

Release 1.1
-----------

The draws favour windows with many wires. The tile's windows along the die's edge came up rarely, so the whole tile
took 31 draws: 36 windows after the first, 76 after five, 82 after 21 and all 84 after 31.

Tile, release 1.1
~~~~~~~~~~~~~~~~~

Every draw passed: no marker lies outside the twelve rules that stock ASAP7 blocks also break, so no marker needed a
fix. The windows of each draw, as columns and rows of the 12 x 7 grid of 9.98 x 8.76 um windows, and the tally of the
unjudged markers (a place counts a marker once where overlapping windows repeat it), as scripts/drc_windows.py
printed them:

.. code-block:: text

   draw 1 (build/drc/ufd_tile-1): drc pass, drc_violations 0, drc_stock_markers 18474, 36 windows in 145.9 s
     2,2 8,2 9,4 9,1 3,5 6,4 2,4 5,4 8,1 9,3 6,2 4,1 2,1 9,2 4,2 3,1 5,2 10,3 7,3 6,1 4,0 7,6 6,0 3,0 10,2 7,0 2,0 1,4 10,5 10,1 1,5 0,2 11,2 11,3 11,0 11,1
   draw 2 (build/drc/ufd_tile-2): drc pass, drc_violations 0, drc_stock_markers 20339, 36 windows in 150.3 s
     9,5 7,2 9,1 2,3 3,5 8,4 7,4 5,4 7,1 8,1 9,3 3,6 4,1 4,6 5,5 9,2 10,4 5,2 5,3 4,5 4,4 6,5 10,3 7,3 5,0 7,6 5,6 6,0 3,0 8,6 7,0 6,6 9,6 0,4 0,1 11,2
   draw 3 (build/drc/ufd_tile-3): drc pass, drc_violations 0, drc_stock_markers 18779, 36 windows in 193.0 s
     7,5 2,2 9,4 9,5 7,2 9,1 3,5 6,4 3,4 2,5 8,1 9,3 6,2 4,1 4,6 8,3 3,2 10,4 5,2 4,3 3,3 8,0 5,0 3,0 10,2 9,0 7,0 10,5 10,1 1,5 0,1 0,3 0,2 11,3 0,0 11,0
   draw 4 (build/drc/ufd_tile-4): drc pass, drc_violations 0, drc_stock_markers 19551, 36 windows in 197.5 s
     7,5 8,5 9,4 9,5 9,1 2,3 8,4 6,4 7,1 9,3 6,2 8,3 5,1 2,1 10,4 3,3 8,0 4,5 4,4 7,3 5,0 1,3 7,6 5,6 6,0 1,2 9,0 8,6 7,0 6,6 10,1 1,5 9,6 1,1 11,4 11,6
   draw 5 (build/drc/ufd_tile-5): drc pass, drc_violations 0, drc_stock_markers 19288, 36 windows in 211.1 s
     7,5 2,2 8,2 9,4 9,5 2,3 7,4 2,4 5,4 7,1 8,1 4,1 4,6 5,5 5,1 2,1 9,2 3,2 8,0 4,5 7,3 4,0 6,0 3,0 10,2 1,2 9,0 8,6 7,0 10,5 6,6 9,6 1,6 0,1 11,0 11,1
   draw 6 (build/drc/ufd_tile-6): drc pass, drc_violations 0, drc_stock_markers 19853, 36 windows in 192.0 s
     2,2 9,4 9,5 7,2 9,1 6,4 3,4 2,5 8,1 6,2 3,6 4,6 5,5 8,3 5,1 9,2 3,2 4,2 3,1 3,3 5,3 4,4 6,5 10,3 7,3 5,0 6,1 3,0 7,0 1,4 10,1 1,5 1,1 11,4 0,2 11,0
   draw 7 (build/drc/ufd_tile-7): drc pass, drc_violations 0, drc_stock_markers 19632, 36 windows in 178.8 s
     9,4 9,5 7,2 9,1 2,3 3,5 8,4 6,4 7,4 2,4 9,2 3,2 3,1 5,2 3,3 8,0 5,3 4,4 6,5 6,1 1,3 2,6 7,6 10,2 9,0 8,6 7,0 2,0 10,5 6,6 10,1 9,6 1,1 0,4 11,4 10,0
   draw 8 (build/drc/ufd_tile-8): drc pass, drc_violations 0, drc_stock_markers 20269, 36 windows in 186.6 s
     7,5 8,5 9,4 9,5 9,1 6,4 3,4 2,5 7,4 5,4 8,1 9,3 6,2 3,6 5,5 5,1 4,2 5,2 4,3 3,3 8,0 5,3 4,5 5,6 3,0 1,2 9,0 6,3 8,6 7,0 2,0 1,4 10,5 6,6 0,4 11,0
   draw 9 (build/drc/ufd_tile-9): drc pass, drc_violations 0, drc_stock_markers 20528, 36 windows in 220.8 s
     7,5 9,5 7,2 9,1 8,4 6,4 3,4 7,4 8,1 9,3 6,2 3,6 4,1 4,6 5,5 8,3 5,1 2,1 3,2 10,4 4,3 3,3 8,0 5,3 4,4 10,3 7,3 4,0 2,6 5,6 3,0 1,2 8,6 1,5 0,6 0,1
   draw 10 (build/drc/ufd_tile-10): drc pass, drc_violations 0, drc_stock_markers 19880, 36 windows in 224.4 s
     7,5 9,5 7,2 3,5 2,5 7,4 2,4 7,1 8,1 9,3 6,2 3,6 8,3 5,1 2,1 9,2 3,2 3,1 5,2 4,5 4,4 10,3 7,3 5,0 6,1 2,6 6,0 10,2 1,2 9,0 6,3 1,4 6,6 10,1 0,6 11,6
   draw 11 (build/drc/ufd_tile-11): drc pass, drc_violations 0, drc_stock_markers 20160, 36 windows in 282.2 s
     2,2 9,5 7,2 9,1 2,3 3,4 2,5 7,4 2,4 5,4 7,1 8,1 9,3 3,6 3,2 4,3 3,3 4,4 6,5 10,3 7,3 5,0 4,0 1,3 2,6 7,6 5,6 10,2 1,2 9,0 8,6 2,0 6,6 10,1 0,4 11,6
   draw 12 (build/drc/ufd_tile-12): drc pass, drc_violations 0, drc_stock_markers 20474, 36 windows in 303.6 s
     7,5 2,2 8,5 9,5 7,2 2,3 3,5 3,4 7,4 2,4 5,4 7,1 8,1 9,3 6,2 3,6 4,1 4,6 5,5 5,1 2,1 3,2 5,3 10,3 7,3 5,0 4,0 1,3 7,6 1,2 6,3 7,0 2,0 6,6 9,6 1,1
   draw 13 (build/drc/ufd_tile-13): drc pass, drc_violations 0, drc_stock_markers 20361, 36 windows in 277.0 s
     7,5 2,2 8,5 8,2 9,5 9,1 2,3 3,5 3,4 2,5 7,4 9,3 6,2 4,6 5,1 2,1 3,2 4,3 3,3 4,4 6,5 7,3 4,0 2,6 7,6 5,6 6,0 3,0 10,2 9,0 7,0 1,4 6,6 10,1 1,1 1,6
   draw 14 (build/drc/ufd_tile-14): drc pass, drc_violations 0, drc_stock_markers 20102, 36 windows in 274.3 s
     2,2 8,5 8,2 9,4 9,5 8,4 6,4 7,4 5,4 7,1 6,2 3,6 8,3 2,1 9,2 3,2 5,2 4,3 3,3 4,5 6,5 5,0 6,1 1,3 4,0 2,6 6,3 8,6 7,0 1,4 6,6 10,1 1,5 0,3 10,0 11,0
   draw 15 (build/drc/ufd_tile-15): drc pass, drc_violations 0, drc_stock_markers 19577, 36 windows in 168.3 s
     2,2 8,5 8,2 9,5 7,2 2,3 3,4 2,5 7,4 2,4 8,1 6,2 4,1 4,6 5,1 9,2 10,4 5,2 4,3 8,0 5,3 4,5 10,3 7,3 5,0 6,1 10,2 9,0 6,3 7,0 2,0 6,6 1,6 0,4 11,0 11,1
   draw 16 (build/drc/ufd_tile-16): drc pass, drc_violations 0, drc_stock_markers 19801, 36 windows in 140.4 s
     7,5 8,2 9,4 9,5 9,1 2,3 3,5 8,4 3,4 7,4 7,1 9,3 6,2 3,6 4,6 3,2 5,2 3,3 5,3 4,5 4,4 6,5 7,3 6,1 1,3 7,6 5,6 6,0 3,0 2,0 1,4 1,1 1,6 0,4 0,3 11,5
   draw 17 (build/drc/ufd_tile-17): drc pass, drc_violations 0, drc_stock_markers 20745, 36 windows in 126.6 s
     7,5 2,2 9,5 7,2 3,5 8,4 6,4 3,4 7,4 5,4 8,1 9,3 6,2 3,6 4,6 8,3 5,1 4,2 3,1 4,3 8,0 4,5 6,1 2,6 7,6 5,6 6,0 10,2 9,0 8,6 10,5 6,6 1,5 9,6 0,1 11,4
   draw 18 (build/drc/ufd_tile-18): drc pass, drc_violations 0, drc_stock_markers 19213, 36 windows in 214.4 s
     2,2 8,5 8,2 9,4 8,4 6,4 2,5 2,4 5,4 7,1 8,1 6,2 4,1 8,3 2,1 4,2 10,4 5,2 4,3 3,3 8,0 4,5 10,3 7,6 10,2 8,6 7,0 2,0 10,5 10,1 9,6 1,1 0,6 0,2 11,2 0,0
   draw 19 (build/drc/ufd_tile-19): drc pass, drc_violations 0, drc_stock_markers 18262, 36 windows in 221.5 s
     2,2 8,5 9,4 9,1 3,5 8,4 6,4 2,5 9,3 6,2 4,6 5,5 5,1 2,1 3,2 4,2 3,1 5,3 6,5 4,0 7,6 3,0 1,2 9,0 7,0 2,0 6,6 10,1 1,5 1,1 1,6 0,6 0,4 0,1 11,6 11,5
   draw 20 (build/drc/ufd_tile-20): drc pass, drc_violations 0, drc_stock_markers 19153, 36 windows in 210.1 s
     7,5 9,4 9,5 7,2 3,4 2,5 7,4 6,2 3,6 4,6 5,5 5,1 2,1 9,2 3,2 10,4 3,1 5,2 8,0 5,3 4,5 10,3 7,3 4,0 7,6 3,0 1,2 6,3 6,6 9,6 1,1 1,6 0,6 0,4 1,0 11,3
   draw 21 (build/drc/ufd_tile-21): drc pass, drc_violations 0, drc_stock_markers 20892, 36 windows in 118.8 s
     7,5 2,2 8,5 9,5 7,2 9,1 3,5 8,4 6,4 3,4 2,5 8,1 9,3 4,6 2,1 9,2 4,2 10,4 4,3 8,0 5,3 4,5 6,5 5,0 6,1 1,3 7,6 5,6 10,2 9,0 6,3 8,6 7,0 2,0 10,5 0,0
   draw 22 (build/drc/ufd_tile-22): drc pass, drc_violations 0, drc_stock_markers 20577, 36 windows in 116.3 s
     2,2 8,5 8,2 9,4 9,5 9,1 8,4 3,4 7,4 7,1 6,2 3,6 4,1 5,5 9,2 4,2 10,4 3,1 5,2 3,3 8,0 5,3 4,4 10,3 7,3 5,0 1,3 7,6 6,0 3,0 10,2 1,2 8,6 2,0 9,6 0,0
   draw 23 (build/drc/ufd_tile-23): drc pass, drc_violations 0, drc_stock_markers 19826, 36 windows in 148.4 s
     8,5 8,2 9,5 2,3 3,5 8,4 7,4 7,1 5,5 8,3 5,1 2,1 3,2 10,4 4,3 3,3 8,0 5,3 4,5 4,4 6,5 10,3 5,0 6,1 1,3 2,6 6,0 3,0 10,2 6,3 8,6 1,4 6,6 1,6 0,3 11,6
   draw 24 (build/drc/ufd_tile-24): drc pass, drc_violations 0, drc_stock_markers 20681, 36 windows in 224.3 s
     7,5 2,2 8,2 7,2 9,1 2,3 3,5 6,4 2,4 6,2 3,6 4,1 5,5 8,3 3,2 4,2 10,4 3,1 3,3 8,0 5,3 4,4 6,5 7,3 5,0 4,0 2,6 7,6 6,0 10,2 9,0 8,6 7,0 1,4 10,5 6,6
   draw 25 (build/drc/ufd_tile-25): drc pass, drc_violations 0, drc_stock_markers 19905, 36 windows in 230.4 s
     7,5 8,5 9,4 9,5 2,3 3,5 6,4 3,4 2,5 7,4 7,1 6,2 4,1 5,5 9,2 3,2 4,2 3,1 5,2 8,0 5,3 4,4 7,3 5,0 4,0 2,6 7,6 3,0 6,3 7,0 2,0 6,6 9,6 0,6 11,3 10,0
   draw 26 (build/drc/ufd_tile-26): drc pass, drc_violations 0, drc_stock_markers 19698, 36 windows in 256.2 s
     7,5 9,4 7,2 3,4 7,4 2,4 5,4 8,1 9,3 6,2 3,6 4,6 5,5 8,3 3,2 4,2 4,3 8,0 5,3 6,5 10,3 7,3 5,0 4,0 1,3 2,6 1,2 9,0 8,6 7,0 2,0 1,4 6,6 1,5 9,6 11,2
   draw 27 (build/drc/ufd_tile-27): drc pass, drc_violations 0, drc_stock_markers 20615, 36 windows in 242.8 s
     7,5 8,5 8,2 7,2 9,1 2,3 3,5 6,4 3,4 2,5 7,4 5,4 7,1 8,1 3,6 4,6 8,3 2,1 3,1 4,3 3,3 4,4 6,5 10,3 7,3 5,0 6,1 1,3 5,6 3,0 10,2 9,0 6,3 2,0 11,2 11,1
   draw 28 (build/drc/ufd_tile-28): drc pass, drc_violations 0, drc_stock_markers 20365, 36 windows in 218.9 s
     7,5 8,5 8,2 9,1 2,3 8,4 6,4 7,4 2,4 5,4 9,3 6,2 4,6 5,5 8,3 9,2 3,2 10,4 5,2 4,3 6,5 7,3 6,1 1,3 4,0 2,6 5,6 10,2 9,0 8,6 10,5 6,6 1,5 9,6 1,1 11,5
   draw 29 (build/drc/ufd_tile-29): drc pass, drc_violations 0, drc_stock_markers 20692, 36 windows in 203.3 s
     2,2 8,5 9,4 9,5 7,2 9,1 2,3 3,4 7,4 5,4 7,1 9,3 6,2 3,6 4,6 9,2 3,2 4,2 10,4 5,2 3,3 5,3 4,4 10,3 5,0 6,1 2,6 5,6 6,0 9,0 6,3 1,4 6,6 9,6 1,1 0,5
   draw 30 (build/drc/ufd_tile-30): drc pass, drc_violations 0, drc_stock_markers 21035, 36 windows in 228.9 s
     7,5 2,2 8,5 8,2 9,5 9,1 3,5 8,4 6,4 2,5 7,4 5,4 8,1 6,2 4,6 5,5 8,3 9,2 4,2 10,4 3,1 5,2 4,3 3,3 8,0 4,5 4,4 6,5 6,1 5,6 10,2 1,2 9,0 7,0 1,4 10,1
   draw 31 (build/drc/ufd_tile-31): drc pass, drc_violations 0, drc_stock_markers 19989, 36 windows in 207.7 s
     7,5 8,5 9,4 9,5 2,3 3,5 6,4 3,4 2,4 5,4 9,3 3,6 4,1 4,6 5,5 8,3 5,1 9,2 10,4 5,2 4,3 5,3 6,1 1,3 2,6 5,6 10,2 1,2 6,3 8,6 7,0 1,4 6,6 0,4 10,6 11,0
   die 119.718 x 61.290 um, 12 x 7 windows of 9.9765 x 8.7557 um
   coverage: 84 of 84 windows (100.0%) in 31 draws
   never checked (0): none
   markers by rule over 31 draws, all in rules that stock blocks break, since every drc check passed:
     rule                   markers    places
     GATE.S.1                  1012        66
     LIG.LISD.S.7             66180      4460
     LIG.S.4-5                46973      3302
     M1.S.2                   46842      3302
     M4.S.3                     516        34
     M4.S.4                     288        18
     M4.S.5                   39263      2536
     M5.S.5                   10833       684
     V0.S.1                   18040      1239
     V2.M3.AUX.2              66111      4840
     V4.M5.AUX.2             132222      9680
     V5.M6.AUX.2             190436     12442
     total                   618716     42603

Top, release 1.1
~~~~~~~~~~~~~~~~

The top's draws take about 14 minutes each on 15 cores (827 s for seed 1), against about 2 minutes for the tile's,
and they overlap heavily: the whole sign-off's own draw and seed 1 together covered 305 windows, not 434, and seed 2
added 62 more. At 62 new windows a draw, 90% of the top's 1,083 windows would take ten more draws, and the new
windows a draw adds fall as the coverage grows, as they did at the tile. That is several hours of the machine, which this release did
not spend. Every draw that ran passed, with no marker outside the sixteen rules that stock
ASAP7 blocks also break.

The whole sign-off's own draw (draw 0) and seeds 1 and 2 checked 367 of the 1,083 windows (33.9%). Their windows and
markers, as scripts/drc_windows.py printed them, with columns and rows of the 57 x 19 grid:

.. code-block:: text

   draw 0 (the whole sign-off run of 761cc4d (--release)): drc pass, drc_violations 0, drc_stock_markers 168467, 217 windows in 2132.2 s
     29,9 34,8 33,10 34,10 29,8 34,9 29,10 33,9 33,8 30,8 31,8 32,10 27,9 31,10 32,8 27,8 25,9 30,9 29,7 36,9 32,9 25,8 30,7 30,10 28,9 32,11 35,11 33,11 35,10 35,7 31,11 36,8 31,7 34,11 30,11 25,10 28,8 29,11 23,7 36,10 37,8 3,7 35,9 37,9 33,7 28,10 35,8 26,8 24,8 25,11 37,10 24,7 36,7 7,7 27,6 37,11 27,11 37,7 28,11 4,7 22,7 38,10 33,6 24,11 38,7 24,10 35,6 24,9 34,6 25,12 18,12 31,12 22,8 14,12 32,12 32,6 26,6 26,7 29,6 30,6 34,12 33,12 13,12 24,6 24,12 17,12 2,4 26,10 36,11 25,7 22,9 19,12 23,11 19,11 17,7 38,8 23,9 7,8 29,12 4,8 18,11 23,12 27,12 38,9 22,12 21,9 26,12 23,10 44,12 38,12 23,6 45,12 20,11 21,8 3,6 12,12 18,6 37,6 21,10 43,12 38,6 20,12 21,7 39,6 21,12 16,6 22,6 45,6 36,12 6,7 48,11 28,12 15,12 19,7 40,6 15,6 1,0 20,6 47,12 56,4 42,12 45,11 4,6 11,12 13,6 2,0 44,11 39,11 48,12 1,4 42,6 54,9 6,8 40,12 43,6 12,6 40,7 48,6 56,3 41,7 10,8 11,6 2,1 3,5 8,7 56,14 47,11 41,11 54,12 45,10 3,4 55,4 39,10 51,12 5,8 48,10 42,10 43,8 11,7 15,8 50,7 55,3 40,8 2,2 53,10 0,1 0,8 10,9 55,11 53,13 1,15 5,10 32,17 17,4 47,14 31,0 9,17 41,14 26,5 31,17 31,14 28,17 15,16 32,14 14,1 43,4 33,18 48,15 47,5 21,14 14,18 23,13 43,13 17,2 53,1 33,1 34,3
   draw 1 (build/drc/ufd_top-1): drc pass, drc_violations 0, drc_stock_markers 169574, 217 windows in 826.7 s
     29,9 34,8 33,10 34,10 29,8 34,9 29,10 33,9 33,8 30,8 31,8 32,10 27,9 31,9 31,10 32,8 27,8 25,9 27,10 29,7 36,9 32,9 30,7 30,10 35,11 33,11 35,10 35,7 31,11 36,8 34,7 31,7 34,11 30,11 25,10 28,8 29,11 23,7 36,10 37,8 3,7 35,9 37,9 33,7 26,8 24,8 26,9 37,10 32,7 24,7 27,7 7,7 38,11 28,7 27,6 37,11 37,7 28,11 4,7 23,8 22,7 22,11 22,10 38,10 24,11 38,7 24,10 35,6 24,9 34,6 18,12 31,12 14,12 31,6 32,12 32,6 26,6 26,7 29,6 33,12 24,6 13,12 24,12 17,12 2,4 26,10 26,11 36,11 25,6 30,12 22,9 19,12 23,11 19,11 38,8 39,7 23,9 7,8 17,6 29,12 4,8 18,11 23,12 27,12 38,9 22,12 21,11 21,9 23,10 23,6 45,12 21,8 16,12 12,12 37,6 21,10 2,5 38,6 20,12 21,7 22,6 45,6 43,11 36,6 36,12 28,12 15,12 14,6 37,12 19,7 15,6 20,6 1,14 55,14 45,11 4,6 41,6 2,0 39,11 2,8 48,12 49,7 42,6 6,8 43,6 54,10 12,6 49,12 40,7 48,6 41,7 6,6 10,7 2,1 13,11 9,12 8,8 10,6 55,5 56,14 8,6 20,8 2,12 54,5 39,8 56,5 20,7 54,12 45,10 50,11 44,10 49,11 46,10 12,7 41,10 14,8 52,11 15,8 5,7 17,8 42,8 49,10 53,10 18,10 19,10 0,4 42,9 52,7 55,10 54,3 8,10 42,2 44,15 10,2 3,16 22,4 15,18 40,14 25,14 31,3 11,15 50,15 35,14 39,13 34,3 24,14 19,5 43,13 15,2 49,1 30,17 52,0 43,4 5,15 12,14 30,13 45,14
   draw 2 (build/drc/ufd_top-2): drc pass, drc_violations 0, drc_stock_markers 171149, 217 windows in 968.8 s
     29,9 34,8 33,10 34,10 29,8 34,9 29,10 33,9 33,8 30,8 31,8 32,10 27,9 31,9 31,10 32,8 27,8 25,9 27,10 30,9 29,7 36,9 32,9 25,8 30,7 30,10 32,11 35,11 33,11 35,10 31,11 36,8 34,7 31,7 34,11 30,11 28,8 29,11 23,7 36,10 37,8 3,7 35,9 33,7 28,10 35,8 26,8 24,8 25,11 26,9 37,10 32,7 24,7 27,7 7,7 38,11 28,7 37,11 28,6 27,11 37,7 28,11 23,8 22,7 22,11 33,6 24,11 24,10 35,6 24,9 34,6 22,8 31,6 32,12 32,6 26,7 29,6 34,12 33,12 13,12 24,12 17,12 26,10 25,6 25,7 22,9 19,12 23,11 19,11 17,7 38,8 39,7 23,9 7,8 17,6 29,12 4,8 18,11 2,3 23,12 38,9 22,12 21,11 23,10 38,12 46,12 45,12 20,11 21,8 18,7 16,12 3,6 18,6 21,10 43,12 38,6 20,12 21,7 21,12 22,6 45,6 36,12 6,7 28,12 15,12 14,6 19,7 40,6 15,6 44,6 46,6 49,6 21,6 4,6 45,11 11,12 7,12 2,0 54,8 47,6 14,11 44,11 2,6 39,11 1,4 42,6 54,9 42,11 6,8 17,11 54,10 12,6 54,11 56,3 43,10 41,12 56,15 2,1 2,10 8,8 8,6 20,8 54,5 47,11 20,7 41,11 40,11 44,10 5,8 43,8 49,11 2,13 47,7 1,3 11,8 9,8 40,10 3,3 56,1 56,0 20,10 11,10 51,8 0,8 1,2 1,15 1,18 41,17 26,4 47,18 8,13 36,0 29,18 19,15 26,1 6,13 22,5 46,15 29,4 19,4 38,3 25,5 43,13 10,16 40,5 15,0 32,15 5,18 28,18 14,1 26,5 24,16 25,18 34,1 37,13 22,2 31,13
   die 562.032 x 183.870 um, 57 x 19 windows of 9.8602 x 9.6774 um
   coverage: 367 of 1083 windows (33.9%) in 3 draws
   never checked (716): 0,0 3,0 4,0 5,0 6,0 7,0 8,0 9,0 10,0 11,0 12,0 13,0 14,0 16,0 17,0 18,0 19,0 20,0 21,0 22,0 23,0 24,0 25,0 26,0 27,0 28,0 29,0 30,0 32,0 33,0 34,0 35,0 37,0 38,0 39,0 40,0 41,0 42,0 43,0 44,0 45,0 46,0 47,0 48,0 49,0 50,0 51,0 53,0 54,0 55,0 1,1 3,1 4,1 5,1 6,1 7,1 8,1 9,1 10,1 11,1 12,1 13,1 15,1 16,1 17,1 18,1 19,1 20,1 21,1 22,1 23,1 24,1 25,1 27,1 28,1 29,1 30,1 31,1 32,1 35,1 36,1 37,1 38,1 39,1 40,1 41,1 42,1 43,1 44,1 45,1 46,1 47,1 48,1 50,1 51,1 52,1 54,1 55,1 0,2 3,2 4,2 5,2 6,2 7,2 8,2 9,2 11,2 12,2 13,2 14,2 16,2 18,2 19,2 20,2 21,2 23,2 24,2 25,2 26,2 27,2 28,2 29,2 30,2 31,2 32,2 33,2 34,2 35,2 36,2 37,2 38,2 39,2 40,2 41,2 43,2 44,2 45,2 46,2 47,2 48,2 49,2 50,2 51,2 52,2 53,2 54,2 55,2 56,2 0,3 4,3 5,3 6,3 7,3 8,3 9,3 10,3 11,3 12,3 13,3 14,3 15,3 16,3 17,3 18,3 19,3 20,3 21,3 22,3 23,3 24,3 25,3 26,3 27,3 28,3 29,3 30,3 32,3 33,3 35,3 36,3 37,3 39,3 40,3 41,3 42,3 43,3 44,3 45,3 46,3 47,3 48,3 49,3 50,3 51,3 52,3 53,3 4,4 5,4 6,4 7,4 8,4 9,4 10,4 11,4 12,4 13,4 14,4 15,4 16,4 18,4 20,4 21,4 23,4 24,4 25,4 27,4 28,4 30,4 31,4 32,4 33,4 34,4 35,4 36,4 37,4 38,4 39,4 40,4 41,4 42,4 44,4 45,4 46,4 47,4 48,4 49,4 50,4 51,4 52,4 53,4 54,4 0,5 1,5 4,5 5,5 6,5 7,5 8,5 9,5 10,5 11,5 12,5 13,5 14,5 15,5 16,5 17,5 18,5 20,5 21,5 23,5 24,5 27,5 28,5 29,5 30,5 31,5 32,5 33,5 34,5 35,5 36,5 37,5 38,5 39,5 41,5 42,5 43,5 44,5 45,5 46,5 48,5 49,5 50,5 51,5 52,5 53,5 0,6 1,6 5,6 7,6 9,6 19,6 50,6 51,6 52,6 53,6 54,6 55,6 56,6 0,7 1,7 2,7 9,7 13,7 14,7 15,7 16,7 42,7 43,7 44,7 45,7 46,7 48,7 51,7 53,7 54,7 55,7 56,7 1,8 3,8 12,8 13,8 16,8 18,8 19,8 41,8 44,8 45,8 46,8 47,8 48,8 49,8 50,8 52,8 53,8 55,8 56,8 0,9 1,9 2,9 3,9 4,9 5,9 6,9 7,9 8,9 9,9 11,9 12,9 13,9 14,9 15,9 16,9 17,9 18,9 19,9 20,9 39,9 40,9 41,9 43,9 44,9 45,9 46,9 47,9 48,9 49,9 50,9 51,9 52,9 53,9 55,9 56,9 0,10 1,10 3,10 4,10 6,10 7,10 9,10 10,10 12,10 13,10 14,10 15,10 16,10 17,10 47,10 50,10 51,10 52,10 56,10 0,11 1,11 2,11 3,11 4,11 5,11 6,11 7,11 8,11 9,11 10,11 11,11 12,11 15,11 16,11 46,11 51,11 53,11 56,11 0,12 1,12 3,12 4,12 5,12 6,12 8,12 10,12 35,12 39,12 50,12 52,12 53,12 55,12 56,12 0,13 1,13 3,13 4,13 5,13 7,13 9,13 10,13 11,13 12,13 13,13 14,13 15,13 16,13 17,13 18,13 19,13 20,13 21,13 22,13 24,13 25,13 26,13 27,13 28,13 29,13 32,13 33,13 34,13 35,13 36,13 38,13 40,13 41,13 42,13 44,13 45,13 46,13 47,13 48,13 49,13 50,13 51,13 52,13 54,13 55,13 56,13 0,14 2,14 3,14 4,14 5,14 6,14 7,14 8,14 9,14 10,14 11,14 13,14 14,14 15,14 16,14 17,14 18,14 19,14 20,14 22,14 23,14 26,14 27,14 28,14 29,14 30,14 33,14 34,14 36,14 37,14 38,14 39,14 42,14 43,14 44,14 46,14 48,14 49,14 50,14 51,14 52,14 53,14 54,14 0,15 2,15 3,15 4,15 6,15 7,15 8,15 9,15 10,15 12,15 13,15 14,15 15,15 16,15 17,15 18,15 20,15 21,15 22,15 23,15 24,15 25,15 26,15 27,15 28,15 29,15 30,15 31,15 33,15 34,15 35,15 36,15 37,15 38,15 39,15 40,15 41,15 42,15 43,15 45,15 47,15 49,15 51,15 52,15 53,15 54,15 55,15 0,16 1,16 2,16 4,16 5,16 6,16 7,16 8,16 9,16 11,16 12,16 13,16 14,16 16,16 17,16 18,16 19,16 20,16 21,16 22,16 23,16 25,16 26,16 27,16 28,16 29,16 30,16 31,16 32,16 33,16 34,16 35,16 36,16 37,16 38,16 39,16 40,16 41,16 42,16 43,16 44,16 45,16 46,16 47,16 48,16 49,16 50,16 51,16 52,16 53,16 54,16 55,16 56,16 0,17 1,17 2,17 3,17 4,17 5,17 6,17 7,17 8,17 10,17 11,17 12,17 13,17 14,17 15,17 16,17 17,17 18,17 19,17 20,17 21,17 22,17 23,17 24,17 25,17 26,17 27,17 29,17 33,17 34,17 35,17 36,17 37,17 38,17 39,17 40,17 42,17 43,17 44,17 45,17 46,17 47,17 48,17 49,17 50,17 51,17 52,17 53,17 54,17 55,17 56,17 0,18 2,18 3,18 4,18 6,18 7,18 8,18 9,18 10,18 11,18 12,18 13,18 16,18 17,18 18,18 19,18 20,18 21,18 22,18 23,18 24,18 26,18 27,18 30,18 31,18 32,18 34,18 35,18 36,18 37,18 38,18 39,18 40,18 41,18 42,18 43,18 44,18 45,18 46,18 48,18 49,18 50,18 51,18 52,18 53,18 54,18 55,18 56,18
   markers by rule over 3 draws, all in rules that stock blocks break, since every drc check passed:
     rule                   markers    places
     GATE.S.1                  2684      1474
     LIG.LISD.S.7             10292      7328
     LIG.S.4-5                26405     13329
     LIG.SDT.S.8                 19         7
     M1.S.2                   26373     13332
     M4.S.3                     213       114
     M4.S.4                     157        78
     M4.S.5                   22942     11106
     M5.S.5                    8377      4016
     V0.S.1                    5233      3049
     V1.S.4                      38        14
     V2.M3.AUX.2              38396     21257
     V4.M5.AUX.2              78736     44022
     V5.M6.AUX.2             134862     66427
     V6.M7.AUX.2              51449     29119
     V7.M8.AUX.2             103014     58193
     total                   509190    272865
   coverage 33.9% is short of 90%

The target stays open in signoff/pending under the key drc-draws-top, with the coverage reached. ``make drc-draws-top``
resumes from the draws in build/drc and stops when 90% is covered.
