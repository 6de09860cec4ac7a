Runs
====

Rows tile-1 and top-1 are the flow's own reports at WINDOW 4, from the RTL of commit 699f96e with the changes that
landed by commit 2f6c903. The later rows are whole sign-off runs (``signoff run``) on the final layouts of the commit
named, with the sign-off's own extraction. Setup is the worst over the modes at SS, hold the worst at SS and FF.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - cells
     - area (um2)
   * - tile-1
     - route
     - +14.0
     - 0
     - +7.9
     - 0
     - 0
     - 29,426 placed, 28,507 synthesized
     - not kept
   * - top-1
     - route
     - +35.1
     - 0
     - +9.2
     - 0
     - 0
     - 48,216 placed, 32,428 synthesized
     - not kept

   * - tile-2, ec1fe3b
     - sign-off, FAIL
     - +26.5
     - 0
     - +5.8
     - 0
     - 0
     - 28,507 synthesized
     - not kept
   * - tile-3, 711e4ac
     - sign-off, FAIL
     - +8.1
     - 0
     - +7.0
     - 0
     - 0
     - 28,507 synthesized
     - not kept
   * - top-2, 711e4ac
     - sign-off, FAIL
     - -1927 (scan_shift), +54.9 (func)
     - -13,630
     - +5.9
     - 0
     - 0
     - 31,712 synthesized
     - not kept
   * - top-3, 8115005
     - sign-off, stopped after ir
     - passed, figure not kept
     - 0
     - passed, figure not kept
     - 0
     - 0
     - 60,435 placed
     - not kept
   * - tile-4, 9ef790c
     - sign-off, OPEN
     - +8.1
     - 0
     - +7.0
     - 0
     - 0
     - 30,692 placed, 28,507 synthesized
     - 7,338 die, 3,788 cells
   * - top-4, 9ef790c
     - sign-off, OPEN
     - +62.4
     - 0
     - +8.1
     - 0
     - 0
     - 57,610 placed, 31,753 synthesized
     - 103,341 die, 7,638 cells
   * - tile-5, aa5eabe
     - sign-off, OPEN
     - +8.1
     - 0
     - +7.0
     - 0
     - 0
     - 30,692 placed, 28,507 synthesized
     - 7,338 die, 3,788 cells
   * - top-5, aa5eabe
     - sign-off, FAIL (record)
     - +70.0
     - 0
     - +11.6
     - 0
     - 0
     - 58,447 placed, 31,753 synthesized
     - 103,341 die, 7,651 cells
   * - tile-6, 1d8a451
     - sign-off, OPEN
     - +8.1
     - 0
     - +7.0
     - 0
     - 0
     - 30,692 placed, 28,507 synthesized
     - 7,338 die, 3,788 cells
   * - top-6, 1d8a451
     - sign-off, OPEN
     - +70.0
     - 0
     - +11.6
     - 0
     - 0
     - 58,447 placed, 31,753 synthesized
     - 103,341 die, 7,651 cells
   * - tile-7, e290493
     - sign-off, OPEN
     - +8.1
     - 0
     - +7.0
     - 0
     - 0
     - 30,692 placed, 28,507 synthesized
     - 7,338 die, 3,788 cells
   * - top-7, e290493
     - sign-off, FAIL (levels: tile sources changed in the work tree)
     - +70.0
     - 0
     - +11.6
     - 0
     - 0
     - 58,447 placed, 31,753 synthesized
     - 103,341 die, 7,651 cells
   * - tile-8, 2759b77 trial
     - sign-off, FAIL (record)
     - +23.6
     - 0
     - +6.0
     - 0
     - 0
     - 28,272 synthesized
     - 7,214 die
   * - tile-9, 2759b77
     - sign-off, FAIL (record)
     - +32.5
     - 0
     - +11.0
     - 0
     - 0
     - 28,272 synthesized
     - 7,214 die, 3,697 cells
   * - top-8, 2759b77 to 778e678
     - route, stopped (one short at u_tile_3's pins)
     - +59.6 (route stage)
     - 0
     - +11.9 (route stage)
     - 0
     - 1
     - 32,398 synthesized
     - not kept
   * - tile-10, 069cc26
     - sign-off, FAIL (record)
     - +19.5
     - 0
     - +11.1
     - 0
     - 0
     - 30,595 placed, 28,272 synthesized
     - 7,338 die, 3,739 cells
   * - top-9, 069cc26
     - sign-off, FAIL (levels, record)
     - +51.1
     - 0
     - +6.9
     - 0
     - 0
     - 60,979 placed, 32,398 synthesized
     - 103,341 die, 7,887 cells
   * - tile-11, 069cc26 (release run)
     - sign-off, PASS
     - +19.5
     - 0
     - +11.1
     - 0
     - 0
     - 30,595 placed, 28,272 synthesized
     - 7,338 die, 3,739 cells
   * - top-10, 069cc26 (release run)
     - sign-off, PASS
     - +51.1
     - 0
     - +6.9
     - 0
     - 0
     - 60,979 placed, 32,398 synthesized
     - 103,341 die, 7,887 cells
   * - tile-12, 761cc4d
     - sign-off --release, PASS
     - +19.5
     - 0
     - +11.1
     - 0
     - 0
     - 30,595 placed, 28,272 synthesized
     - 7,338 die, 3,739 cells
   * - top-11, 761cc4d
     - sign-off --release, PASS
     - +51.1
     - 0
     - +6.9
     - 0
     - 0
     - 60,979 placed, 32,398 synthesized
     - 103,341 die, 7,887 cells
   * - tile-13, 5d8b533 with spares of scheme 1 (runs/spares.rst)
     - sign-off, FAIL (record)
     - +23.8
     - 0
     - +7.9
     - 0
     - 0
     - not kept
     - 7,338 die, 3,808 cells
   * - top-12, 5d8b533 with spares of scheme 2
     - sign-off, stopped after the grid item failed
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not kept
   * - tile-14, 17480cb
     - sign-off, FAIL (record)
     - +30.2
     - 0
     - +9.9
     - 0
     - 0
     - 31,138 placed (546 spares), 28,272 synthesized
     - 7,338 die, 3,813 cells
   * - top-13, 17480cb
     - sign-off, FAIL (levels, record)
     - +47.3
     - 0
     - +4.7
     - 0
     - 0
     - 62,360 placed (819 spares), 32,398 synthesized
     - 103,341 die, 8,086 cells
   * - top-eco-1, ff58b85, first patch (reset from net11100)
     - --only frozen, equiv, rtl: FAIL (equiv, spare_09_dff_0)
     - not run
     - not run
     - not run
     - 0
     - 0
     - 62,360 placed (13 spares used), 32,402 synthesized
     - 103,341 die, 8,086 cells
   * - top-15, 1af1374, release 1.2.1's layout
     - sign-off, FAIL (levels: the tile's report predates the RTL change)
     - +47.3
     - 0
     - +4.7
     - 0
     - 0
     - 62,360 placed (13 spares used), 32,402 synthesized
     - 103,341 die, 8,086 cells
   * - tile-16, top-16, 1af1374, release run
     - sign-off, PASS at both levels
     - +30.2, +47.3
     - 0
     - +9.9, +4.7
     - 0
     - 0
     - as tile-14 and top-15
     - as tile-14 and top-15
   * - tile-17, top-17, 2622e3e at 1,000 ps (tile-d and top-c of runs/speed_grade_1_3.rst)
     - sign-off, FAIL (levels, record: the figures of 1.2.1 recorded); make check-spares failed at the top
     - +9.6, +4.5
     - 0
     - +12.6, +10.7
     - 0
     - 0
     - tile 31,604 placed (546 spares), 28,561 synthesized; top 65,494 placed (840 spares), 32,207 synthesized
     - 7,338 die; 103,341 die
   * - top-f to top-h, between bdb219b and 745e770 (runs/speed_grade_1_3.rst)
     - sign-off, --only timing; FAIL (slew of 37 scan enable pins; top-h setup -13.6 ps on syn_valid)
     - +2.6 (top-f), -13.6 (top-h)
     - not kept
     - +5.4 (top-f)
     - 0
     - 0
     - not kept
     - 103,341 die
   * - tile-18, top-18, 745e770, release run of 1.3 at 1,000 ps
     - sign-off, PASS at both levels
     - +9.6, +20.7
     - 0
     - +12.6, +4.6
     - 0
     - 0
     - tile 31,604 placed (546 spares), 28,561 synthesized; top 61,496 placed (882 spares), 32,207 synthesized
     - 7,338 die; 103,341 die
   * - top-a to top-i, between f5c1ba6 and fedaf92, release 1.4's top (runs/layout_1_4.rst)
     - route and --only groups; top-h FAIL (goals: cell area 6,824.3 um2)
     - +15.7 to +34.6 (flow's route stage)
     - 0
     - +5.1 to +12.7
     - 0
     - 0
     - see runs/layout_1_4.rst
     - 103,341 die
   * - tile-19, top-19, 674d699, release run of 1.4 (the tile is release 1.3's layout)
     - sign-off, PASS at both levels; --release PASS at both levels
     - +9.6, +27.6
     - 0
     - +12.6, +10.2
     - 0
     - 0
     - tile 31,604 placed (546 spares), 28,561 synthesized; top 45,255 placed (966 spares), 32,207 synthesized
     - 7,338 die, 3,842 cells; 103,341 die, 6,635 cells
   * - top-j, top-xa to top-xc, after 6d23a48, release 1.5's top (runs/layout_1_5.rst)
     - route; top-xa0 stopped in placement
     - +16.1 to +60.1 (flow's route stage)
     - 0
     - +5.2 to +10.5
     - 0
     - 0
     - see runs/layout_1_5.rst
     - 103,341 die
   * - tile-20, top-20, 1b38b8b, release run of 1.5 (the tile is release 1.3's layout)
     - sign-off, PASS at both levels; --release PASS at both levels
     - +9.6, +29.5
     - 0
     - +12.6, +10.2
     - 0
     - 0
     - tile 31,604 placed (546 spares), 28,561 synthesized; top 45,296 placed (966 spares), 32,207 synthesized
     - 7,338 die, 3,842 cells; 103,341 die, 6,638 cells
   * - top-k, 3ec5b59, release 1.6's top from synthesis (runs/layout_1_6.rst)
     - sign-off, every check passed but levels and record (no tile run in that build)
     - +30.0
     - 0
     - +7.0
     - 0
     - 0
     - top 32,265 synthesized
     - 103,341 die, 6,641 cells
   * - tile-21, top-21, 793e440, release run of 1.6 (the tile is release 1.3's layout)
     - sign-off, PASS at both levels; --release PASS at the tile, the top's --release stopped unfinished
     - +9.6, +30.0
     - 0
     - +12.6, +7.0
     - 0
     - 0
     - tile 31,604 placed (546 spares), 28,561 synthesized; top 44,564 placed (987 spares), 32,265 synthesized
     - 7,338 die, 3,842 cells; 103,341 die, 6,641 cells
   * - top-l to top-p, between ffb76a3 and 8fef324, release 1.7's top (runs/layout_1_7.rst)
     - route stage; top-l stopped in global placement, top-m in detailed routing (about 200 violations)
     - +16.2 to +17.5 in top-n to top-p (flow's own timing)
     - 0
     - +5.4 to +8.1
     - 0
     - 0 in top-n to top-p; top-m stopped at about 200
     - top 36,942 synthesized
     - 103,341 die, 7,232 cells (top-p)
   * - tile-22, top-22, 6cba4b1, release run of 1.7 (both levels laid out afresh)
     - sign-off, PASS at both levels
     - +14.0, +27.8
     - 0
     - +11.0, +1.5
     - 0
     - 0
     - tile 31,965 placed, 28,698 synthesized; top 47,471 placed, 36,932 synthesized
     - 7,338 die, 3,899 cells; 103,341 die, 7,232 cells
   * - tile-23, top-q to top-t, between 0853dd2 and e618b42, release 1.8's layouts (runs/layout_1_8.rst)
     - route stage; top-q and top-r stopped in the route stage (a short on the trial route, then a clock gate as a
       move's target), top-s routed with the arbiter's registers over 89.6 ps
     - tile +23.5; top +15.7 and +18.7 in top-s and top-t (flow's own timing)
     - 0
     - tile +8.8; top +5.3 and +6.3
     - 0
     - 0 after the router's second call on the trial routes
     - tile 29,303 synthesized; top 37,561 synthesized
     - not kept
   * - tile-24, top-24, 70007a4, release run of 1.8 (the working build of top-t)
     - sign-off, PASS at both levels
     - +26.0, +8.5
     - 0
     - +8.8, +6.4
     - 0
     - 0
     - tile 33,636 placed without fill, 29,303 synthesized; top 51,521 placed without fill, 37,551 synthesized
     - 7,338 die, 3,950 cells; 103,341 die, 7,214 cells

Records of the runs that decided something: `the window depth <window.rst>`_, `the spine height <spine.rst>`_, `the
mutant draws <mutants.rst>`_, `the whole sign-off of ufd_tile <signoff_tile.rst>`_, `the whole sign-off of ufd_top
<signoff_top.rst>`_, `flat timing across the hierarchy <flat_timing.rst>`_, `the cells that the top's layout adds
<top_cells.rst>`_, `the full queue while decoding <bench_stall.rst>`_, `the release run <release.rst>`_, `power by unit <power.rst>`_, `the clock gating of release 1.1 <gating.rst>`_, `the spare cells of release 1.2 <spares.rst>`_, `the metal-only change of release 1.2.1 <eco_1_2_1.rst>`_, `the 1.0 GHz speed grade <speed_grade_1_3.rst>`_, `the top's layout of release 1.4 <layout_1_4.rst>`_, `the top's layout of release 1.5 <layout_1_5.rst>`_, `the top's layout of release 1.6 <layout_1_6.rst>`_, `the dense rounds over 900 cycles <rounds_1_6.rst>`_, `the layouts of release 1.7 <layout_1_7.rst>`_, `the dense rounds of release 1.7 <rounds_1_7.rst>`_, `the layouts of release 1.8 <layout_1_8.rst>`_, `the dense
rounds of release 1.8 <rounds_1_8.rst>`_, `circuit simulations of the kit's cells <cell_spice.rst>`_ and `the d = 9 run
with every always-on flip-flop clocked <swoff_clocked.rst>`_. The
figures of the last sign-off run of each level are in signoff.csv, which the command writes with ``--record``.
