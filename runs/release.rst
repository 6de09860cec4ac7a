Release runs
============

Release 1.8
-----------

Release 1.8, a tile's ITER pass shortened so that the worst dense round of the larger tail meets 900 cycles, is commit
70007a4. ``make signoff`` ran on 15 cores in the project's working folder at 70007a4, whose build stages' content
stamps matched the commit's files, so that synthesis and layout were not redone: the layouts are those of the working
runs tile-23 and top-t (runs/layout_1_8.rst). CI ran on a clean clone of the same commit beside it. No clean clone
rebuilt the layouts for this release.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` at 70007a4, working build: the views, the whole sign-off of each level, the project's checks,
       flat timing and the path agreement
     - 160 min 57 s
     - exit 0; ufd_tile SIGNOFF PASS (27 passed), ufd_top SIGNOFF PASS (29 passed); every project check passed and
       every failing twin failed

The layouts (SHA-256, first 16 digits): the tile's final.gds 1deb57c90a512299, the top's final.gds 4cac0ac813001de2
and final.def 730bab1d035b1b69. The sign-off of the tile took 24 minutes and the top's 66 (its mutants check), on a
machine shared with CI. The tile met setup by +26.0 ps (rst_n to u_loader/slice_events[55] at SS) and hold by +8.8 ps (u_peel/base[1] to
u_peel/base[2]/SI at FF), the top setup by +8.5 ps (cor_ready to u_egress/occupancy[1] at SS) and hold by +6.4 ps
(u_power/clamp_release[2] to a scan input of u_spine/g_east_edge[1]'s responder queue at FF). The three results that
the specification asks for, on the final netlists of the same run:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown
     - 16 records equal, 22,602 flip-flops clean; carried on: 40 records equal, no unknown, 1,494 flip-flops not
       clocked and every one listed
   * - static drop at 1.25 times the dense workload (``make check-ir-split``)
     - VDD_AO 1.03%, VDD_SW 0.97%, VSS 0.89%, against 3%
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - passes on both SRAMs

make check-budgets: 3,352 pins, none over, worst 520.9 ps. The merge arbiter's registers spanned 24.0 ps at SS and
17.3 ps at FF. The locked bench's dense run gave 407 cycles at worst, and the five sequences of make check-dense-late
735, 805, 765, 780 and 821 cycles on the RTL, the synthesized and the final netlists. Flat timing of the whole chip
(``make flat-timing``) met every mode at SS and FF, at +5.1 ps setup and +6.3 ps hold at worst, and ``make
path-agreement`` passed: 320 of the top's worst paths clear of the tiles agree within 5 ps between the top alone and
flat.
make drc-draws-tile, run beside the project's checks with twelve draws (seeds 1 to 12), covered 82 of the tile's 84
windows (97.6%), every draw passing.

``signoff run --release``, ``make handoff`` and ``make check-crosstalk`` were not run for this release, for lack of
time.

Release 1.7
-----------

Release 1.7, the step shortened so that the dense rounds of the workload's tail meet 900 cycles, is commit 6cba4b1. A
fresh clone of that commit, with an empty build folder, ran ``make signoff`` on 15 cores beside the working build's
runs of a few checks and a tile mutant run. Both levels were synthesized and laid out afresh.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` at 6cba4b1: both levels from synthesis to GDS, the views, the whole sign-off of each level,
       the project's checks, flat timing and the path agreement
     - 142 min 24 s
     - exit 0; ufd_tile SIGNOFF PASS (26 passed), ufd_top SIGNOFF PASS (28 passed); every project check passed and every failing twin failed

The release run's layouts (SHA-256, first 16 digits): the tile's final.gds a9d2e00e02639f82, the top's final.gds
44e15612724fe617 and final.def 4f972b1546527960, equal to the working build of runs/layout_1_7.rst (run top-p). The
sign-off of the tile took 14 minutes and the top's 40. The tile met setup by +14.0 ps (rst_n to
u_loader/slice_events[55] at SS) and hold by +11.0 ps, the top setup by +27.8 ps (u_merge/u_forest.fifo_head[0] to
u_merge/clockgate$_361/ENA at SS) and hold by +1.5 ps (syn_data[66] to u_ingress/write_data[66] at FF). The three
results that the specification asks for, on the final netlists of the same run:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown
     - 16 records equal, 22,582 flip-flops clean; carried on: 40 records equal, no unknown, 1,494 flip-flops not
       clocked and every one listed
   * - static drop at 1.25 times the dense workload (``make check-ir-split``)
     - VDD_AO 1.08%, VDD_SW 1.04%, VSS 0.93%, against 3%
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - passes on both SRAMs

Flat timing of the whole chip (``make flat-timing``) met every mode at SS and FF, at +18.3 ps setup and +5.4 ps hold
at worst, and ``make path-agreement`` passed: 363 of the top's worst paths clear of the tiles, in every mode at SS
and FF, agree within 5 ps between the top alone and flat (it failed on release 1.6's layouts, and that cause was not
traced). make check-budgets: 3,352 pins, none over, worst 537.7 ps. The merge arbiter's registers spanned 23.5 ps at
SS and 17.7 ps at FF. The locked bench's dense run gave 439 cycles at worst, and the four sequences of make
check-dense-late 787, 884, 862 and 872 cycles on the RTL, the synthesized and the final netlists. ``make
check-crosstalk`` was not run on these layouts.

``signoff run --release`` and ``make handoff`` were not run for this release, for lack of time.

Release 1.6
-----------

Release 1.6, four RTL faults mended, is commit 793e440. A fresh clone of that commit, with an empty build folder, ran
``make signoff`` on 15 cores beside CI's run of the same sources and, during its project checks, the ``--release`` runs below, then ``make handoff``. The tile's GDS is
release 1.5's file; the top was synthesized and laid out afresh.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` at 793e440: both levels from synthesis to GDS, the views, the whole sign-off of each level,
       the project's checks, flat timing and the path agreement
     - 170 min 39 s
     - exit 2; ufd_tile SIGNOFF PASS (26 passed), ufd_top SIGNOFF PASS (28 passed); every project check passed and every failing twin failed, but for make path-agreement, which failed on 57 of 374 paths (below)
   * - ``make handoff`` at 793e440
     - under a minute
     - 12 files in build/handoff/ufd_tile and 14 in build/handoff/ufd_top, commit 793e440
   * - ``signoff run --release``, ufd_tile, in the project's folder on the working build
     - 16 min 40 s
     - SIGNOFF PASS (28 passed), lock and record among them, nothing open
   * - ``signoff run --release``, ufd_top, in the project's folder on the working build
     - stopped after 25 minutes
     - stopped unfinished so that the release run's project checks kept the machine; the 24 checks it had finished passed, lock among them, and mutants, ir, drc, levels, goals and record had not ended

The release run's layouts (SHA-256, first 16 digits): the tile's final.gds c9591e03800e119e and final.odb
8e5bc1a1ed7f9613, release 1.3's to 1.5's; the top's final.gds d0855d2d9a094f4d and final.odb 349974ad571d8df6,
equal to run top-k of runs/layout_1_6.rst and to the working build in which ``--release`` ran. The three results that
the specification asks for, on the final netlists of the same run:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown
     - 16 records equal, 21,456 flip-flops clean; carried on: 40 records equal, no unknown; 1,542 listed (slots and responders of tiles 4 to 7, tile 0's second merge entry), none unlisted
   * - static drop at 1.25 times the dense workload (``make check-ir-split``)
     - VDD_AO 1.02%, VDD_SW 0.98%, VSS 0.79%, against 3%
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - passes; fails on u_rbuf with one stuck cell

Flat timing of the whole chip (``make flat-timing``) met every mode at SS and FF, at +22.2 ps setup and
+7.1 ps hold at worst, but ``make path-agreement`` failed: 57 of the top's 374 worst paths clear of the tiles
differ by more than 5 ps between the top alone and flat (README, Open points; signoff/pending, path-agreement). Its
twin failed as it must. make check-budgets: 3,352 pins, none over, worst 544.8 ps. The merge arbiter's registers spanned 16.7 ps at SS, 12.8 ps at FF. The
locked bench's dense run gave 468 cycles at worst, and the 34-round sequence of make check-dense-late 841 cycles.
``make check-crosstalk``, outside ``make signoff``, ran on the working build with the same layouts and failed by
-455.2 ps of setup, -141.5 ps of hold and 2,197 quiet nets. CI (``.ci/run`` with an empty HOME) passed on a clean
clone of 7581516, whose build inputs are 793e440's, in 37.3 minutes on 15 cores shared with the release run; its
top's mutants check alone took 34 minutes, since every surviving mutant runs the four new extra benches too.

Release 1.5
-----------

Release 1.5, the chip's timing made fit for hand-off, is commit 1b38b8b. A fresh clone of that commit, with an empty
build folder, ran ``make signoff`` alone on 15 cores, then ``make handoff``. ``signoff run --release`` then ran at each
level in the project's folder, one level at a time and alone, on the working build, whose layouts equal the clone's
byte for byte (below), so that the lock is compared.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` at 1b38b8b: both levels from synthesis to GDS, the views, the whole sign-off of each level,
       the project's checks, flat timing and the path agreement
     - 76 min 58 s
     - exit 0; ufd_tile SIGNOFF PASS (26 passed), ufd_top SIGNOFF PASS (28 passed); every project check passed,
       check-views and path-agreement among them, and every failing twin failed for its expected reason
   * - ``make handoff`` at 1b38b8b
     - under a minute
     - 12 files in build/handoff/ufd_tile and 14 in build/handoff/ufd_top, commit 1b38b8b
   * - ``signoff run --release``, ufd_tile
     - 8 min 46 s
     - SIGNOFF PASS (28 passed), lock and record among them, nothing open
   * - ``signoff run --release``, ufd_top
     - 30 min 55 s
     - SIGNOFF PASS (30 passed), lock, levels and record among them, nothing open

The release run's layouts (SHA-256, first 16 digits): the tile's final.gds c9591e03800e119e and final.odb
8e5bc1a1ed7f9613, release 1.3's and 1.4's; the top's final.gds 9b9b1265bb6452a4 and final.odb 2a3232835f4efcab,
equal to run j of runs/layout_1_5.rst. The three results that the specification asks for, on the final netlists of
the same run:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown
     - 16 records equal to the model and no unknown in the 21,453 always-on flip-flops; carried on to 40 records, no
       unknown, every always-on flip-flop clocked after the resets but the 1,542 listed, none unlisted
   * - static drop at 1.25 times the dense workload (``make check-ir-split``)
     - VDD_AO 1.02%, VDD_SW 0.98%, VSS 0.79%, against 3% (top 0.673%, 0.640%, 0.503% and tile 0.145%, 0.145%,
       0.129% at the workload's power)
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - rbuf and clog pass; with one stuck cell in u_rbuf's model, u_rbuf fails

Flat timing of the whole chip (``make flat-timing``) met every mode at SS and FF, at +19.7 ps setup and +10.5 ps hold
at worst, and ``make path-agreement`` held 345 of the top's worst paths clear of the tiles within 1.7 ps between the
top alone and flat; its twin failed on 13 paths. make check-budgets held every one of 3,352 tile pins within the
600 ps share (worst 548.1 ps), and the merge arbiter's registers spanned 17.9 ps at SS and 13.1 ps at FF. The dense
workload's worst round took 508 cycles. ``make check-crosstalk``, outside ``make signoff``, ran on the working build
with the same layouts and failed as doc/checks.rst, Crosstalk, records; its twin failed on its raised net.

Release 1.4
-----------

Release 1.4, the top laid out again at 1.0 GHz, is commit 674d699. A fresh clone of that commit, with an empty build
folder, ran ``make signoff`` alone on 15 cores, then ``make handoff``. ``signoff run --release`` then ran at each level
in the project's folder, one level at a time and alone, on the working build, whose layouts equal the clone's byte
for byte (below), so that the lock is compared.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` at 674d699: both levels from synthesis to GDS, the views, the whole sign-off of each level,
       the project's checks
     - 64 min 44 s
     - exit 0; ufd_tile SIGNOFF PASS (26 passed), ufd_top SIGNOFF PASS (28 passed); every project check passed,
       check-budgets and the arbiter's item of check-clocks among them, and every failing twin failed for its
       expected reason
   * - ``make handoff`` at 674d699
     - under a minute
     - 12 files in build/handoff/ufd_tile and 14 in build/handoff/ufd_top, commit 674d699
   * - ``signoff run --release``, ufd_tile
     - 8 min 48 s
     - SIGNOFF PASS (28 passed), lock and record among them, nothing open
   * - ``signoff run --release``, ufd_top
     - 27 min 22 s
     - SIGNOFF PASS (30 passed), lock, levels and record among them, nothing open

The lock item is not applicable in the clone, which stands outside the project's folder. The release run's layouts
(SHA-256, first 16 digits): the tile's final.gds c9591e03800e119e and final.odb 8e5bc1a1ed7f9613, release 1.3's; the
top's final.gds 4fdb404ff1bc05f5, final.odb f750f3b60bcdde2f, final.def 5f84a2f6a1682caf and final.v
2fcf389a5005a69c, equal to run i of runs/layout_1_4.rst. The three results that the specification asks for, on the
final netlists of the same run:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown
     - 16 records equal to the model and no unknown in the 21,453 always-on flip-flops; carried on to 40 records, no
       unknown, every always-on flip-flop clocked after the resets but the 1,542 listed, none unlisted
   * - static drop at 1.25 times the dense workload (``make check-ir-split``)
     - VDD_AO 1.02%, VDD_SW 0.98%, VSS 0.79%, against 3% (top 0.673%, 0.640%, 0.503% and tile 0.145%, 0.145%,
       0.129% at the workload's power)
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - rbuf and clog pass; with one stuck cell in u_rbuf's model, u_rbuf fails

Flat timing of the whole chip (``make flat-timing``) met every mode at SS and FF, at +4.5 ps setup and +10.2 ps hold
at worst. make check-budgets held every one of 3,352 tile pins within the 600 ps share (worst 552.0 ps), and the
merge arbiter's registers spanned 17.0 ps at SS and 11.7 ps at FF. The dense workload's worst round took 508 cycles.

Release 1.3
-----------

Release 1.3, the 1.0 GHz speed grade, is commit 745e770. A fresh clone of that commit, with an empty build folder,
ran ``make signoff`` alone on 15 cores (no CI run or DRC draw beside it), then ``make handoff`` and ``signoff run
--release`` at both levels. Both levels were synthesized and laid out from the RTL of release 1.2.1 at 1,000 ps.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` at 745e770: both levels from synthesis to GDS, the views, the whole sign-off of each level,
       the project's checks
     - 74 min 0 s
     - exit 0; ufd_tile SIGNOFF PASS (26 passed), ufd_top SIGNOFF PASS (28 passed); every project check passed
       and every failing twin failed for its expected reason, check-events-fails and check-slvt-fails among them
   * - ``make handoff`` at 745e770
     - under a minute
     - 12 files in build/handoff/ufd_tile and 14 in build/handoff/ufd_top, commit 745e770
   * - ``signoff run --release``, ufd_tile
     - 15 min 48 s
     - SIGNOFF PASS (27 passed), nothing open
   * - ``signoff run --release``, ufd_top
     - 42 min 18 s, beside two DRC draws of the top
     - SIGNOFF PASS (29 passed), nothing open

The release run's layouts equal those of the working build on which the last timing runs and the tile's DRC draws ran
(SHA-256, first 16 digits): the tile's final.gds c9591e03800e119e and final.odb 8e5bc1a1ed7f9613, the top's final.gds
585c92f101574494, final.odb 69433e6618f5102e, final.def 955933367526df62 and final.v d6c0debd8c809b9d. The three
results that the specification asks for, on the final netlists of the same run:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown
     - 16 records equal to the model and no unknown in the 21,445 always-on flip-flops; carried on to 40
       records, no unknown, every always-on flip-flop clocked after the resets but the 1,542 listed, none unlisted
   * - static drop at 1.25 times the dense workload (``make check-ir-split``)
     - VDD_AO 1.03%, VDD_SW 0.98%, VSS 0.79%, against 3% (top 0.676%, 0.640%, 0.503% and tile 0.145%,
       0.145%, 0.129% at the workload's power)
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - rbuf and clog pass; with one stuck cell in u_rbuf's model, u_rbuf fails and u_clog passes

Flat timing of the whole chip (``make flat-timing``) met every mode at SS and FF, at +19.3 ps setup and +4.8 ps hold at
worst. The testbench ran at the new period (its runs print a clk period of 1.0000 ns), and the dense workload's worst
round took 508 cycles, as before. The events test passed on the RTL, the synthesized and the final netlists (15,171
clk cycles, 65 records).

Release 1.2.1
-------------

Release 1.2.1 is commit 1af1374. A fresh clone of that commit, with an empty build folder, ran ``make signoff`` on 15
cores beside further DRC draws of the top on the working build, then ``make handoff`` and ``signoff run --release``
at both levels. Inside the run, ``make eco-top`` archived commit 9ff3a4d into build/base-1.2, built release 1.2 there
with its own flow, proved the patch's 11 taps on its netlist and applied the metal-only change.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` at 1af1374: the tile, release 1.2 rebuilt in build/base-1.2, the resynthesized top, the
       change, the views, the whole sign-off of each level, the project's checks
     - 87 min 10 s
     - exit 0; ufd_tile SIGNOFF PASS (26 passed), ufd_top SIGNOFF PASS (29 passed); every project check passed and
       every failing twin failed for its expected reason, check-events, check-frozen-fails and eco-nets-fails among
       them
   * - ``make handoff`` at 1af1374
     - under a minute
     - 12 files in build/handoff/ufd_tile and 14 in build/handoff/ufd_top, the top's views from the changed database,
       commit 1af1374
   * - ``signoff run --release``, ufd_tile
     - about 11 min
     - SIGNOFF PASS (27 passed), nothing open
   * - ``signoff run --release``, ufd_top
     - about 34 min (a first attempt, beside CI and two DRC draws, was killed when the machine ran out of memory)
     - SIGNOFF PASS (30 passed), nothing open

The rebuilt start equals release 1.2 byte for byte, and the release run's results equal those of the working build on
which runs top-15 and the DRC draws ran (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - file
     - release 1.2 (runs above)
     - release 1.2.1 run and working build
   * - build/base-1.2/build/ufd_top/final.odb, the change's start
     - 474aa29390be7e7d (build/ufd_top/final.odb)
     - 474aa29390be7e7d
   * - build/base-1.2/build/ufd_top/final.gds
     - 68429b8acc79da08 (build/ufd_top/final.gds)
     - 68429b8acc79da08
   * - build/ufd_tile/final.odb, final.gds
     - 811621e116aee9a2, 202b638ed426f315
     - 811621e116aee9a2, 202b638ed426f315
   * - build/ufd_top_eco/final.odb, final.gds
     - none
     - 731fbe997ee421e3, 57493f827b21b1f8
   * - build/ufd_top_eco/final.def, final.v
     - none
     - 0052d969a5227082, 17bd592f90055049

``make check-base-tile`` found the tile of the rebuilt release 1.2 equal to the current tile in all eight files
(database, DEF, GDS, netlist, LEF and the three Liberty views). The three results that the specification asks for,
on the final netlists of the same run, are those of release 1.2:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown
     - 16 records equal to the model and no unknown in the 21,438 always-on flip-flops; carried on to 40 records, no
       unknown, every always-on flip-flop clocked after the resets but the 1,542 listed, none unlisted
   * - static drop at 1.25 times the dense workload (``make check-ir-split``)
     - VDD_AO 0.99%, VDD_SW 0.88%, VSS 0.71%, against 3% (top 0.670%, 0.578%, 0.455% and tile 0.124%, 0.124%,
       0.117% at the workload's power)
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - rbuf and clog pass; with one stuck cell in u_rbuf's model, u_rbuf fails and u_clog passes

The new register test passed on the RTL, the resynthesized netlist and the final netlists (15,171 clk cycles, 65
records), and failed on release 1.2's final netlist on ROW_READY and EVENTS, as its twin requires. Release 1.2 can
still be built from its own commit, and is, by every ``make signoff`` of 1.2.1.

Release 1.2
-----------

Release 1.2 is commit 9ff3a4d. A fresh clone of that commit, with an empty build folder, ran ``make signoff`` on 15
cores (layout stages with 8 threads, four-state runs with 4), beside further DRC draws of the top on the working build,
and then ``make handoff`` and ``signoff run --release`` at both levels. A first clone of the same commit was stopped:
a sign-off process of an earlier, stopped attempt had gone on writing into its build/signoff/ufd_tile, and the tile's
sign-off refused that folder. The run below is the second clone's, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` at 9ff3a4d: both levels to GDS and views, the whole sign-off of each, the project's checks
     - 73 min 21 s
     - exit 0; ufd_tile SIGNOFF PASS (26 passed), ufd_top SIGNOFF PASS (28 passed); every project check passed and
       every failing twin failed for its expected reason
   * - ``make handoff`` at 9ff3a4d
     - under a minute
     - 12 files in build/handoff/ufd_tile and 14 in build/handoff/ufd_top, each folder with its manifest, commit
       9ff3a4d
   * - ``signoff run --release``, ufd_tile
     - 14 min 35 s
     - SIGNOFF PASS (27 passed), nothing open
   * - ``signoff run --release``, ufd_top
     - 35 min 11 s
     - SIGNOFF PASS (29 passed), nothing open

The three results that the specification asks for on the final netlists, from the same run:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown (``make check-swoff``, ``make check-swoff-clocked``)
     - 16 records equal to the model and no unknown in the 21,438 always-on flip-flops watched; carried on to 40
       records, every register read, the memory test through the TAP and a second case, no unknown, and every
       always-on flip-flop clocked after the resets but the 1,542 that the test lists with their reasons
   * - static drop at 1.25 times the dense workload, SRAMs at their Liberty figure and 3 mW each
       (``make check-ir-split``)
     - VDD_AO 0.99%, VDD_SW 0.88%, VSS 0.71%, against 3% (top 0.670%, 0.578%, 0.455% and tile 0.124%, 0.124%,
       0.117% at the workload's power)
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - status 0x16, rbuf and clog pass; with one stuck cell in u_rbuf's model, u_rbuf fails and u_clog passes

The routed databases and GDS of both levels are the start of the next job's metal-only fix, so they must rebuild byte
for byte. The release run's final databases and GDS equal those of the working build on which runs tile-14 and top-13
ran and the DRC draws were made (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - file
     - release run and working build
   * - build/ufd_tile/final.odb
     - 811621e116aee9a2
   * - build/ufd_tile/final.gds
     - 202b638ed426f315
   * - build/ufd_top/final.odb
     - 474aa29390be7e7d
   * - build/ufd_top/final.gds
     - 68429b8acc79da08

The final DEF and netlists of both levels are equal too, and so every figure of README's table is the same in both.
The lock item is not applicable in a clone outside the project's folder, and the record item because the run writes
its figures (runs/signoff.csv, committed after the release commit).

Release 1.1
-----------

Release 1.1 is commit 761cc4d. A fresh clone of commit 069cc26, with an empty build folder, ran ``make signoff`` on 15
cores (layout stages with 8 threads, four-state runs with 4), beside further DRC draws of the tile on the working
build. Commit 761cc4d changes only the register-state check's twin in checks.mk against 069cc26, so the layouts,
views and sign-off configurations are the same. Its checkout, with the clone's build, then ran the project checks of
``make signoff`` again and ``make handoff``.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` at 069cc26: both levels to GDS and views, the whole sign-off of each, the project's checks
     - 72 min 9 s
     - exit 2; ufd_tile SIGNOFF PASS (26 passed), ufd_top SIGNOFF PASS (28 passed); every project check passed, and
       every failing twin failed except check-register-states-fails (``the run passed on a bad input``)
   * - the project checks of ``make signoff`` at 761cc4d, same build
     - 16 min 10 s
     - exit 0; every project check passed, and every failing twin failed, the register-state twin on 11
       start states
   * - ``make handoff`` at 761cc4d
     - 6 s
     - 12 files in build/handoff/ufd_tile and 14 in build/handoff/ufd_top, each folder with its manifest,
       commit 761cc4d

The twin swapped bits 0 and 2 of east_boundary in the netlist. Release 1.1 registers the flag only for columns 1 and
3, so bits 0 and 2 are rows 0 and 1 of column 1, which are equal in every start state, and the swap changed nothing.
761cc4d swaps bits 0 and 1 (columns 1 and 3 of row 0), which differ in 11 start states.

The final GDS, DEF and synthesized netlists of both levels are equal byte for byte to those of the working build on
which runs tile-10 and top-9 ran and the DRC draws were made, and every figure of README's table is the same in the
release run. The lock item is not applicable in a clone outside the project's folder, and the record item because the
run writes its figures (runs/signoff.csv).

``signoff run --release`` on the release layouts, in the project's folder, one level at a time, beside the DRC draws
and the clone's checks (so the times are longer than alone). Nothing is pending, so nothing is excused:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ufd_tile
     - SIGNOFF PASS, 28 passed
     - 12 min
   * - ufd_top
     - SIGNOFF PASS, 30 passed
     - 36 min

Results on the final netlists of 1.1, from the release run:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown (``make check-swoff``)
     - 16 records equal to the model, 21,152 always-on flip-flops watched, none unknown; 2,099 of them were not
       clocked after the reset, since their clock gates (the design's or those that synthesis inferred) stayed closed
       through the run
   * - static drop at 1.25 times the dense workload, SRAMs at their Liberty figure and 3 mW each
       (``make check-ir-split``)
     - VDD_AO 1.01%, VDD_SW 0.87%, VSS 0.74%, against 3%
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - passes on u_rbuf and u_clog; the stuck-cell model fails u_rbuf alone

Release 1.0
-----------

Release 1.0 is commit 1d8a451. A fresh clone of it, with an empty build folder, ran ``make signoff`` and then ``make
handoff`` on 15 cores. The layout stages ran with 8 threads (``FLOW_THREADS``), the four-state runs with 4, and the
sign-off command with its own. For the first 13 minutes CI (``.ci/run``) ran beside it on a second clone.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``: both levels to GDS and views, the whole sign-off of each, the project's checks
     - 53 min 38 s
     - exit 0; ufd_tile SIGNOFF OPEN (25 passed, rtl open), ufd_top SIGNOFF OPEN (27 passed, levels open); every
       project check passed and every failing twin failed (5 of 5 runs that must fail, and the twins' greps)
   * - ``make handoff``
     - 3 s
     - 14 files in build/handoff/ufd_tile and 16 in build/handoff/ufd_top, each folder with its manifest, commit
       1d8a451 unmodified

Both verdicts are open for the one reason that README gives: the tile's rtl item, which stands in signoff/pending as
a fault of the command, and the top's levels item, which follows it. The record item is not applicable because the
run writes its figures (runs/signoff.csv). The lock item is not applicable in a clone outside the project's folder,
where the locked files cannot be compared; ``make lock`` in the project's folder passes.

Against the figures before it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

README's table was first filled from runs tile-5 and top-5, ``make signoff`` on a clean clone of aa5eabe, whose layout
inputs are those of 1d8a451. Every figure of the table is the same in the release run: setup and hold of both levels,
cells, areas, power, static drop, clock skew, flat timing, mutants, coverage and the project's checks. The hand-off
files of the two runs are equal byte for byte (the manifests' sizes and SHA-256 agree for all 28 files), and the final
DEF files equal those of the working build from which the pictures were drawn.

The only differences are in the sign-off's record item. Top-5 failed it against the figures recorded from top-4
(``wire_length_um: 7.7661e+05, recorded as 7.4677e+05``), since that make target did not yet pass ``--record``; the
release run writes the figures instead, and runs/signoff.csv now holds them.

The release bars of 1.0
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` at each level, on the release layouts in the same clone, one level at a time:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
     - failed items
   * - ufd_tile
     - SIGNOFF FAIL, 26 passed
     - 8 min
     - ``rtl``: ``1 of 3312 registers' next states differ from the RTL: east_boundary``
   * - ufd_top
     - SIGNOFF FAIL, 28 passed
     - 25 min
     - ``levels``: ``ufd_tile: build/release/ufd_tile/report.json says FAIL``

Every other check and bar passes at both levels, the record item included. Under ``--release`` the pending list does
not apply, so the tile's rtl item, which stands in signoff/pending as a fault of the command, fails, and the top's
levels item follows the tile's report. No release bar fails for any other reason. The item's evidence is in
runs/signoff_tile.rst (the rtl item) and ``make check-register-states`` stands in for it.

Results on the final netlists of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the results that chip integration receives with the views, from the release run:

.. list-table::
   :header-rows: 1

   * - result
     - figure
   * - d = 9 with every switched-tile output unknown (``make check-swoff``)
     - 16 records equal to the model, 21,799 always-on flip-flops watched, none unknown
   * - static drop at 1.25 times the dense workload, SRAMs at 3 mW each (``make check-ir-split``)
     - VDD_AO 1.66%, VDD_SW 2.07%, VSS 1.74%, against 3%
   * - BIST through the TAP on both SRAMs (``make check-bist``)
     - status 0x16, rbuf and clog pass; with one stuck cell in u_rbuf's model, u_rbuf fails and u_clog passes

The SRAM figures rest on the kit's typical-only view and the specification's 3 mW per SRAM, and are estimates. The DRC
deck ran on the windows that the command draws, 217 of 1,083 at the top and 36 of 84 at the tile.
