Power by unit and hold shares
=============================

Release 1.0 puts the tile at 4.412 mW and the top at 53.443 mW on the dense workload at TT. These figures come from
the power items of runs tile-7 and top-7, whole sign-off runs on the layouts of commit e290493, whose design files are
those of release 1.0. ``make power-analysis`` splits them by unit and kind of cell (``scripts/power_units.py``) and
measures how often each unit's registers hold their value (``scripts/hold_shares.py``), as the reason for the clock
gating of the next release. Every figure here is from those two runs and from the target's own simulation, and the
savings in the last part are estimates.

Tile-7 ended SIGNOFF OPEN with 27 items passed and only rtl open, as in the release run. Top-7 ended SIGNOFF FAIL
with 29 items passed and only levels failed: ``build/signoff/ufd_tile/report.json says OPEN, but changed since:
rtl/ufd_tile.sv, rtl/ufd_tile_ctrl.sv, rtl/ufd_loader.sv, rtl/ufd_halo_bank.sv``. The work tree held uncommitted
changes to those four tile files while top-7 ran, and its activity run read them. The tile enters the top's
power only through its ports and through tile-7's own figure, and the register changes of u_merge, u_spine,
u_round_ctrl and u_regs in top-7's activity agree with those of the e290493 RTL below within 0.6%, so top-7's figures
are taken as release 1.0's.

Tile
----

Each row holds the cells under one unit's name. The tree builder places its 368 buffers (1.619 mW) at the tile's top
level, so the table shares each of them out equally among the clock pins that it drives, and passes a buffer's share
on to the units below it. Every buffer that the names mark as a tree cell drives a clock pin, and no other buffer or
inverter of the tile's final netlist lies on a clock path.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops (mW)
     - clock tree (mW)
     - clock gates (mW)
     - data logic (mW)
     - leakage (mW)
     - total (mW)
   * - vertex array
     - 21,838
     - 2.128
     - 0.975
     - 0.000
     - 0.074
     - 0.003
     - 3.180
   * - u_loader
     - 680
     - 0.075
     - 0.071
     - 0.005
     - 0.000
     - 0.000
     - 0.151
   * - u_halo
     - 2,591
     - 0.048
     - 0.352
     - 0.029
     - 0.007
     - 0.001
     - 0.437
   * - u_peel
     - 1,645
     - 0.247
     - 0.128
     - 0.004
     - 0.004
     - 0.001
     - 0.383
   * - u_union
     - 676
     - 0.059
     - 0.049
     - 0.006
     - 0.003
     - 0.000
     - 0.117
   * - u_ctrl
     - 542
     - 0.078
     - 0.045
     - 0.003
     - 0.003
     - 0.000
     - 0.129
   * - glue
     - 2,720
     - 0.000
     - 0.000
     - 0.000
     - 0.014
     - 0.000
     - 0.015
   * - total
     - 30,692
     - 2.635
     - 1.619
     - 0.046
     - 0.106
     - 0.005
     - 4.412

Flip-flops, the clock tree and its gates take 97.5% of the tile, data logic 2.4% and leakage 0.1%. The 2,016
flip-flops of the vertex array are all on the free-running clock, since synthesis infers a clock gate only for eight
bits or more under one enable. Over the tile's 2,459 flip-flops on the free-running clock, a fit of each one's power
against the toggles of its output in tile-7's activity gives 1.053 uW with no toggle and 0.006 uW more at their mean
rate of 0.0036 toggles a cycle, so their power is that of the clock pin. The 1,006 flip-flops behind the 132
synthesized clock gates draw 0.029 uW on average. What those gates leave is the tree above them. u_halo has 88 gates
and 36 free-running flip-flops, and its share of the tree, 0.352 mW, lies almost all in the leaf buffers that feed
the gates.

Top
---

The top's 53.443 mW is the table of its own cells (12.147 mW) with two additions that the sign-off makes: each of the
eight tiles counts with tile-7's 4.412 mW, and each SRAM with the 3 mW of ``macro_mw`` in signoff/ufd_top.limits.toml
on top of its Liberty power. The report's macro_power_mw, 46.392 mW, is the tiles and the two SRAMs together.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - eight tiles, 4.412 mW each
     - 35.296
   * - u_rbuf/u_macro, Liberty view 2.548 mW and 3.000 mW added
     - 5.548
   * - u_clog/u_macro, Liberty view 2.548 mW and 3.000 mW added
     - 5.548
   * - the top's own cells, by unit below
     - 7.051
   * - total, as power_mw in top-7's report
     - 53.443

The next table splits the top's own cells, with its 1,421 tree buffers shared out in the same way. The rows at the end
are the tree's share that drives the tiles' and SRAMs' clock pins. One inverter off the tree builder's names lies on a
clock path (``u_tap/_322_``, the clock of the TAP's falling-edge tdo register) and counts as clock tree here.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops (mW)
     - clock tree (mW)
     - clock gates (mW)
     - data logic (mW)
     - leakage (mW)
     - total (mW)
   * - u_merge
     - 20,796
     - 1.085
     - 1.864
     - 0.195
     - 0.132
     - 0.009
     - 3.284
   * - u_spine
     - 9,107
     - 0.901
     - 0.871
     - 0.031
     - 0.035
     - 0.004
     - 1.842
   * - u_egress
     - 2,845
     - 0.260
     - 0.381
     - 0.025
     - 0.002
     - 0.001
     - 0.669
   * - u_regs
     - 1,623
     - 0.086
     - 0.173
     - 0.014
     - 0.001
     - 0.000
     - 0.275
   * - u_ingress
     - 908
     - 0.102
     - 0.107
     - 0.008
     - 0.020
     - 0.000
     - 0.237
   * - u_round_ctrl
     - 1,394
     - 0.081
     - 0.133
     - 0.010
     - 0.003
     - 0.001
     - 0.228
   * - u_mbist
     - 251
     - 0.039
     - 0.031
     - 0.001
     - 0.000
     - 0.000
     - 0.072
   * - u_clog_collar
     - 878
     - 0.035
     - 0.035
     - 0.000
     - 0.001
     - 0.001
     - 0.072
   * - u_rbuf_collar
     - 342
     - 0.035
     - 0.025
     - 0.000
     - 0.000
     - 0.000
     - 0.060
   * - u_power
     - 247
     - 0.018
     - 0.020
     - 0.001
     - 0.000
     - 0.000
     - 0.040
   * - u_tap
     - 240
     - 0.008
     - 0.007
     - 0.000
     - 0.000
     - 0.000
     - 0.015
   * - u_clamp
     - 2,975
     - 0.000
     - 0.000
     - 0.000
     - 0.012
     - 0.002
     - 0.014
   * - u_core_reset_sync
     - 2
     - 0.002
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.004
   * - u_rbuf and u_clog, wrapper buffers
     - 231
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - glue
     - 16,608
     - 0.000
     - 0.000
     - 0.000
     - 0.067
     - 0.006
     - 0.074
   * - tree at the tiles' clock pins
     - 
     - 
     - 0.132
     - 
     - 
     - 
     - 0.132
   * - tree at the SRAMs' clock pins
     - 
     - 
     - 0.034
     - 
     - 
     - 
     - 0.034
   * - total
     - 58,447
     - 2.651
     - 3.814
     - 0.286
     - 0.275
     - 0.025
     - 7.051

Hold shares
-----------

The target runs the testbench's dense_workload on the RTL of e290493 under a wrapper that dumps u_tile_0, u_tile_3,
the top's units and the SRAMs' pins (tests/power/ufd_power_tb.sv). The design runs in two states from a random start,
as in the sign-off's activity run. The run passes (``BENCH PASS``, 24 records checked, mean 362 and worst 508 cycles a
round, as in the sign-off) and gives 22,543 rising edges of clk after rst_n rises, 10,028 of hclk and 2,506 of tck. A
register is an RTL signal that the synthesis record lists as kept, and its clock is the root of its clock pin in the
final netlist. A unit holds in a cycle when none of its register bits changes at that edge. The mean bit share is the
mean over the unit's bits of the cycles in which one bit keeps its value.

The sign-off computes the tile's power from the activity of u_tile_3. In a run of the same wrapper that dumps all
eight tiles, u_tile_3's register changes equal those of tile-7's activity for u_ctrl, u_peel and u_union and lie
within 0.4% for the other units, while u_tile_0's differ by up to 90% (u_union, whose cross-tile unions are few in a
corner tile). The tile's shares below are therefore u_tile_3's, with u_tile_0's beside them.

.. list-table::
   :header-rows: 1

   * - unit
     - register bits
     - bits that never change
     - all hold (%)
     - mean bit holds (%)
     - all hold in u_tile_0 (%)
   * - vertex array
     - 2,016
     - 235
     - 90.2
     - 99.6
     - 90.9
   * - u_loader
     - 186
     - 37
     - 99.7
     - 100.0
     - 99.7
   * - u_halo
     - 708
     - 286
     - 95.7
     - 99.9
     - 95.8
   * - u_peel
     - 320
     - 115
     - 93.9
     - 99.8
     - 94.6
   * - u_union
     - 114
     - 6
     - 93.6
     - 99.4
     - 98.2
   * - u_ctrl
     - 121
     - 32
     - 81.1
     - 99.4
     - 83.9

.. list-table::
   :header-rows: 1

   * - top unit
     - clock
     - register bits
     - bits that never change
     - all hold (%)
     - mean bit holds (%)
   * - u_merge
     - clk
     - 4,419
     - 1,572
     - 76.9
     - 99.9
   * - u_spine
     - clk
     - 1,541
     - 289
     - 88.6
     - 99.7
   * - u_egress
     - clk
     - 849
     - 365
     - 98.1
     - 100.0
   * - u_ingress
     - clk
     - 223
     - 37
     - 90.6
     - 99.8
   * - u_round_ctrl
     - clk
     - 241
     - 30
     - 59.3
     - 99.2
   * - u_regs
     - clk
     - 397
     - 330
     - 58.6
     - 99.8
   * - u_regs
     - hclk
     - 72
     - 46
     - 97.3
     - 99.9
   * - u_mbist
     - clk
     - 54
     - 54
     - 100.0
     - 100.0
   * - u_rbuf_collar, u_clog_collar
     - clk
     - 64
     - 64
     - 100.0
     - 100.0
   * - u_power
     - clk
     - 16
     - 0
     - 99.9
     - 100.0
   * - u_tap
     - tck
     - 61
     - 61
     - 100.0
     - 100.0
   * - u_core_reset_sync
     - clk
     - 2
     - 0
     - 100.0
     - 100.0

u_round_ctrl and u_regs hold least, because the round's cycle count (u_round_ctrl's cycles and event_round_cycles,
and u_regs' round_cycles_q) changes in every cycle of a decode, 40.3% of all cycles. u_ingress's share depends on the
start: its age counters have no reset and count from their start value, and from a four-state start, where they stay
unknown until written, the unit holds in 99.7% of cycles. For the same reason u_ingress's register changes differ from
top-7's activity (10,555 against 181,659), as do u_egress's (5,854 against 3,126). The tile's shares are the same
from either start.

Each phase of u_ctrl.phase, counted at the edge that ends the cycle:

.. list-table::
   :header-rows: 1

   * - phase
     - u_tile_3 cycles
     - u_tile_3 (%)
     - u_tile_0 (%)
   * - IDLE
     - 14,283
     - 63.4
     - 63.5
   * - RESET
     - 29
     - 0.1
     - 0.1
   * - SETTLE
     - 779
     - 3.5
     - 3.3
   * - PIECES
     - 858
     - 3.8
     - 3.6
   * - FLOOD
     - 548
     - 2.4
     - 2.3
   * - EXCHANGE
     - 3,441
     - 15.3
     - 15.8
   * - APPLY
     - 308
     - 1.4
     - 1.4
   * - MERGE
     - 621
     - 2.8
     - 0.6
   * - WAVE
     - 266
     - 1.2
     - 1.1
   * - MARKS
     - 1,063
     - 4.7
     - 7.0
   * - STRIP
     - 266
     - 1.2
     - 1.1
   * - CAPTURE
     - 27
     - 0.1
     - 0.1
   * - EMIT
     - 54
     - 0.2
     - 0.2

The share of each phase's cycles of u_tile_3 in which a unit's registers change, in percent, with the busiest top
units against the same phase:

.. list-table::
   :header-rows: 1

   * - unit
     - IDLE
     - RESET
     - SETTLE
     - PIECES
     - FLOOD
     - EXCHANGE
     - APPLY
     - MERGE
     - WAVE
     - MARKS
     - STRIP
     - CAPTURE
     - EMIT
   * - vertex array
     - 0.2
     - 100
     - 80.2
     - 99.8
     - 7.1
     - 3.4
     - 26.6
     - 0
     - 79.7
     - 0
     - 79.7
     - 0
     - 0
   * - u_loader
     - 0.4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 59.3
     - 0
   * - u_halo
     - 0
     - 89.7
     - 0
     - 0
     - 0
     - 27.3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - u_peel
     - 0
     - 89.7
     - 0
     - 79.3
     - 76.8
     - 4.4
     - 0
     - 0
     - 0
     - 4.3
     - 0
     - 100
     - 50.0
   * - u_union
     - 0.2
     - 0
     - 9.5
     - 11.8
     - 0
     - 26.2
     - 0
     - 50.2
     - 9.0
     - 0
     - 0
     - 0
     - 0
   * - u_ctrl
     - 2.3
     - 100
     - 100
     - 43.6
     - 100
     - 29.6
     - 100
     - 50.6
     - 100
     - 14.5
     - 30.5
     - 100
     - 50.0
   * - u_merge
     - 1.6
     - 0
     - 0
     - 14.9
     - 57.1
     - 78.6
     - 0
     - 91.1
     - 97.7
     - 94.8
     - 0
     - 0
     - 0
   * - u_spine
     - 3.0
     - 96.6
     - 9.9
     - 28.3
     - 89.8
     - 34.8
     - 0
     - 4.3
     - 0
     - 0
     - 10.9
     - 74.1
     - 63.0
   * - u_egress
     - 2.1
     - 10.3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 24.1
     - 70.4
     - 75.9

The vertex array changes at 30 edges in IDLE, about one a round (done, preset_q, takes and subtree_parity), and in
EXCHANGE only needs_slot changes, at 116 edges.

SRAMs
-----

Each SRAM counts at 5.548 mW, not at the 3 mW that the specification plans for it. The Liberty view
(fakeram_256x128, typical only) gives the clk pin an internal energy of 1.345 pJ on each rising and each falling
edge, under no ``when`` condition, so every edge is charged whether ce_in is high or low. The input pins carry
0.013 pJ a toggle (wd_in under either value of we_in, and addr_in, ce_in and we_in), and the cell leaks 128.9 uW.
At 0.9 GHz::

   clk        2 edges x 1.345 pJ x 0.9 GHz             = 2.421 mW   (2.419 mW at the workload's 1.112 ns)
   leakage                                               0.129 mW
   inputs     0.013 pJ x 0.08 toggles a cycle x 0.9 GHz  < 0.001 mW
   Liberty view                                          2.548 mW   (2.5480 and 2.5482 in top-7's table)
   macro_mw, added by the limits file                    3.000 mW
   each SRAM in power_mw                                 5.548 mW, 11.096 mW for the two

The pins toggle little on the dense workload. The run's own counts and those of top-7's activity:

.. list-table::
   :header-rows: 1

   * - pin
     - u_rbuf, toggles a cycle
     - u_rbuf in top-7
     - u_clog, toggles a cycle
     - u_clog in top-7
   * - ce_in
     - 0.002
     - 0.002
     - 0.002
     - 0.002
   * - we_in
     - 0.002
     - 0.002
     - 0.002
     - 0.002
   * - addr_in, 8 bits together
     - 0.005
     - 0.005
     - 0.015
     - 0.015
   * - wd_in, 128 bits together
     - 0.030
     - 0.028
     - 0.059
     - 0.058

ce_in is high at 0.2% of the clk edges for u_rbuf and 0.9% for u_clog. The two SRAMs' internal power in top-7's
table is the same to the last digit, so the power tool charged the clock pin alone and the input pins add nothing.
The output nets add 0.1 and 0.2 uW. With a clock energy charged only on enabled edges, the two would draw about 5
and 20 uW besides leakage. The 11.1 mW therefore comes from the Liberty view's unconditional clock energy (4.84 mW),
from the limits file's 3 mW added to each view (6.0 mW) and from leakage (0.26 mW). These figures rest on the kit's
typical-only abstract view and are estimates.

Clock gating
------------

If a unit's clock stopped in every cycle in which all its registers hold, it would save that share of the power of
its flip-flops, of the tree below it and of its own gates, because that power is the clock pins' power. Data logic
does not change. The figures are upper bounds: an enable must be known a cycle early, the tree above a new gate keeps
running, and a gate costs about 0.38 uW.

.. list-table::
   :header-rows: 1

   * - unit
     - all hold (%)
     - flip-flops, tree and gates (mW)
     - saved while holding (mW)
   * - vertex array
     - 90.2
     - 3.102
     - 2.798
   * - u_halo
     - 95.7
     - 0.429
     - 0.410
   * - u_peel
     - 93.9
     - 0.379
     - 0.356
   * - u_loader
     - 99.7
     - 0.150
     - 0.150
   * - u_union
     - 93.6
     - 0.114
     - 0.107
   * - u_ctrl
     - 81.1
     - 0.127
     - 0.103
   * - tile
     - 
     - 4.301
     - 3.924
   * - u_merge
     - 76.9
     - 3.143
     - 2.417
   * - u_spine
     - 88.6
     - 1.803
     - 1.597
   * - u_egress
     - 98.1
     - 0.666
     - 0.653
   * - u_ingress
     - 90.6
     - 0.217
     - 0.197
   * - u_regs, at the clk share
     - 58.6
     - 0.273
     - 0.160
   * - u_round_ctrl
     - 59.3
     - 0.224
     - 0.133
   * - u_mbist, collars, u_power, u_tap
     - 99.9 to 100
     - 0.256
     - 0.256
   * - top's own units
     - 
     - 6.582
     - 5.413
   * - the two SRAMs' clock pins, gated by ce_in
     - 99.8 and 99.1
     - 4.838
     - 4.811

The vertex array holds most of the power that gating can reach: 2.8 mW of the tile's 4.41 mW, 22 mW over the eight
tiles. A gate that follows the phase catches less than the hold share. Closed in IDLE, MERGE, MARKS, CAPTURE and EMIT
except at the 30 edges at which the array changes, it is closed in 71.1% of cycles and saves 2.21 mW. Closed in
EXCHANGE too, except in the 146 cycles in which the array still changes, it is closed in 85.8% and saves 2.66 mW.
u_halo, u_peel, u_loader and u_union hold in more than 93% of cycles, the vertex array in 90%, and u_ctrl, which must
keep its phase register clocked, in 81%. The mean bit shares of 99.4% and more show that gates on smaller groups of
registers could reach further. At the top, u_merge and u_spine follow the tiles' exchanges and waves and hold in 77%
and 89% of cycles, u_egress holds in 98%, and the test units never change. In the sign-off's model the largest single
step is the SRAMs' clock, 4.8 mW of the top, though a real macro may gate its own clock internally. With every figure
of this table the tiles would count at 0.49 mW each and the top at about 11.8 mW, 6 mW of it the SRAMs' added power.

What was run
------------

``make power-analysis`` and ``make power-analysis-fails`` ran on a clean export of e290493 with this record's scripts,
bench wrapper and make blocks added, and with POWER_TILE_SIGNOFF, POWER_TOP_SIGNOFF, the synthesis records and the
final netlists pointed at copies taken from tile-7, top-7 and their build. The copies' synth.v and final.def have the
hashes that the runs' reports record. The target took 26 s and its twin 3.5 s on 4 threads.

::

   total 4.4120 mW, of which the instances' total_w 4.4120 mW
   power_mw 4.4120 mW in .../tile/report.json
   added: 2 x 3.0000 mW for fakeram_256x128
   added: 8 x 4.4120 mW for ufd_tile
   total 53.4430 mW, of which the instances' total_w 12.1473 mW
   power_mw 53.4430 mW in .../top/report.json
   edges: clk 22543, hclk 10028, tck 2506, 0 shared by two clocks
   register changes away from a rising clock edge: 0
   register changes on another clock's edge: 0

The twin fails each script as it must: a cell of no known kind (``cell LATCHx1_ASAP7_75t_R is of no known kind``), a
row cut short (``short_row.tsv:1000: cannot parse``), a report whose power_mw is 1% higher (``total 4.4120 mW against
power_mw 4.4561 mW``), and a register record naming a register that the dump lacks.

The dump of all eight tiles, the four-state run, the comparison of register changes with the sign-off's activity
files and the fit of flip-flop power against toggles were run outside the target, on the same inputs. No sign-off run
was made for this record, nor a power analysis of a gated design or a gate-level simulation. The savings are estimates
from the tables above and have not been measured. The top's additions rest on tile-7's figure and on the limits file,
not on a simulation of the tiles or the SRAMs inside the top.
