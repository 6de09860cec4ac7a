Project checks
==============

The sign-off command judges most of the design. The checks below cover what it does not measure: the power intent,
the SLVT share, the clock trees seen across the hierarchy, the reset state of the control outputs, the decoder with
the switched row off, the memory test and the scan chains on the final netlists, timing of the whole chip flat, and
the split of the static drop between the levels. The channel widths between
tiles are held by the floorplan check (scripts/check_floorplan.py), which fails on any channel wider than 12 um in
either row, so they are not checked again here.

Each check is a make target of checks.mk, and each has a twin ending in ``-fails`` that runs it on a deliberately bad
input and passes only when the check fails for the expected reason. ``make checks`` runs all checks, and ``make
checks-fail`` runs all twins. The simulations are four-state runs of the simulator, whose commands are in tools/.
Netlist runs read the final stage of each level by default (``CHECK_TILE_STAGE`` and ``CHECK_TOP_STAGE``, both
``final``), and a check whose inputs are missing fails without starting a build.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
   * - check-upf
     - upf/ufd_top.upf, the top's synthesized and final netlists, the tile's LEF
     - OpenROAD reads the copy derived from the file, and in both netlists every clamp is covered by the strategy that
       names its tile and is enabled by the signal that the strategy names
   * - check-slvt
     - the final DEF of each level
     - SLVT cells are at most the plan's ceiling among the standard cells of each level (15% at the tile, 10% at
       the top), under the specification's 32%
   * - check-clocks
     - the final database of each level, at SS and FF
     - every register on a port path arrives within 5% of the period (at least 30 ps) of its clock's mean arrival,
       and the merge arbiter's registers at the top span 25 ps or less
   * - check-budgets
     - the top's final database with each tile by its SS view, and the tile's final database, at SS in func mode
     - the top's share of every path between a tile pin and a top register is at most the 600 ps that the tile's
       port budget leaves
   * - check-xprop
     - the RTL
     - no control output is unknown once its reset has acted
   * - check-swoff-rtl, check-swoff
     - the RTL, or the final netlists of both levels
     - the d = 9 case decodes with the switched row unknown, and no always-on flip-flop turns unknown
   * - check-swoff-clocked
     - the final netlists of both levels
     - the d = 9 run goes on with further segments, every register over AHB and the memory test through the TAP,
       decodes every record, no always-on flip-flop turns unknown, and every always-on flip-flop is clocked after the
       resets but those listed in the test with their reasons (runs/swoff_clocked.rst)
   * - check-spares (flow/flow.mk)
     - the final DEF, spare list and chain list of each level
     - every spare group holds the whole mix, each spare flip-flop is in a chain of its group's clock, and every
       control register lies within 25 um of a whole group on its own clock (doc/physical.rst, Spare cells); it also
       counts the spares that fixes have used, per group, and those left
   * - check-events, check-events-synth, check-events-final
     - tests/regs/ufd_events_tb.sv on the RTL, the top's synthesized netlist with the tile's RTL, or the final
       netlists of both levels
     - STATUS.ROW_READY and EVENTS behave as the Register map states, the offsets unmapped in 1.2 read 0, and the run
       prints BENCH PASS; the twin runs it on the RTL with a copy of the register slave whose STATUS[16] and EVENTS
       read 0, as in release 1.2, and must see both fields fail
   * - check-flush-race, check-flush-race-synth, check-flush-race-final
     - tests/flush/ufd_flush_race_tb.sv on the RTL, the top's synthesized netlist with the tile's RTL, or the final
       netlists of both levels
     - three rounds held in the window keep their records through a flush while CTRL.CLEAR, DIST or
       POWER.ROW_ACTIVE is written in every phase of the flush's steps; a write during the flush is ignored, and one
       issued after FLUSH_DONE is taken (doc/interface.rst, Requests that meet). The twin runs release 1.5's RTL and
       must lose a round
   * - check-dense-late, check-dense-late-synth, check-dense-late-final
     - tests/rounds/ufd_dense_late_tb.sv on the RTL, the top's synthesized netlist with the tile's RTL, or the final
       netlists of both levels
     - the five dense sequences of tests/cases/dense_late at d = 15 (34, 30, 18, 27 and 37 rounds, each from a CLEAR,
       one beat every 900 cycles) give the model's records, no LATE against LIMIT 900, MAX_CYCLES and every
       beat-to-last-beat time at most 900 (the plan, Round cycle budget). The twin runs release 1.7's RTL and must
       take over 900 cycles on the last round of the fifth sequence
   * - check-link-reset
     - tests/regs/ufd_link_reset_tb.sv with the watch tests/regs/ufd_link_watch.sv bound into the register slave,
       on the RTL
     - register writes cut by hresetn one hclk edge after their request rises, in every phase of clk at 1.0 and
       1.1111 ns against hclk: every copy that clk makes of the held transfer equals the transfer issued, at least one
       copy falls after the reset took hold, and no other register changes. The twin runs release 1.5's RTL and must
       see a copy differ
   * - check-bist-start, check-bist-start-synth, check-bist-start-final
     - tests/bist/ufd_bist_start_tb.sv on the RTL, the top's synthesized netlist with the tile's RTL, or the final
       netlists of both levels
     - a second beat offered in each of 19 cycles around a BIST start: every beat taken gets the model's record, and
       a dropped start runs when START is written again. The twin runs release 1.5's RTL and must lose a beat
   * - check-merge-order
     - tests/merge/ufd_merge_order_tb.sv on the merge arbiter's RTL alone
     - two ITER passes and a final pass with tile 2 registering last reach each interleaving of the ITER take rule,
       every PARITY and MARK equals a reference union-find, no union is taken before both its tiles' REGs, and the
       final pass keeps the (slice, tile) order. The twins are the protocol model's broken variants 4 and 5 made in
       the RTL, and both must fail
   * - check-exchange-reset
     - tests/resets/ufd_exchange_reset_tb.sv with the watch tests/resets/ufd_exchange_watch.sv bound into the halo
       banks, on the RTL
     - twelve core resets, six over the first ITER pass's halo exchange and six over the second's, each followed by
       a fresh segment at d = 15 whose records equal the model's with STATUS.PROTOCOL_ERROR at 0; at least six east
       banks must hold an outbound beat at some reset. The twin holds those registers through the reset and must see
       PROTOCOL_ERROR
   * - check-event-reset, check-event-reset-synth, check-event-reset-final
     - tests/regs/ufd_event_reset_tb.sv on the RTL, the top's synthesized netlist with the tile's RTL, or the final
       netlists of both levels
     - segment 0 of tests/cases/overflow at d = 15 with LIMIT 1 runs once without a reset and gives the model's
       records, three of them with OVERFLOW, ROUNDS 10, LATE_COUNT 13 and OVERFLOW_COUNT 3. It then runs again eleven
       times with a core reset that takes hold at one of the eleven clk edges before the overflow interrupt of the
       first run, which spans the end of the first step with OVERFLOW. After each reset ROUNDS, LATE_COUNT,
       OVERFLOW_COUNT, MAX_CYCLES and IRQ_STATUS read 0, and ahb_irq stays low with every source enabled
       (doc/interface.rst, Resets). The twin runs a copy of the round controller whose overflow event has lost its
       reset and must read OVERFLOW_COUNT 1
   * - rounds-tail
     - tests/rounds/ufd_dense_late_tb.sv on the RTL, with the case folders that scripts/dense_tail.py writes
     - of 300,000 sequences of 40 dense rounds at d = 15, each from a CLEAR, every sequence whose hardest window
       needs seven or more iterations in the model runs on the RTL, one beat every 900 cycles. Every record equals
       the model's and no round takes over 900 cycles. Outside make checks, since the model alone takes over an hour.
       The twin rounds-tail-fails reads the last run's logs with one cut short and with one round raised to 901
       cycles, and the collector must fail on both
   * - rounds-distances
     - the same bench and script
     - two sequences of 1,000 dense rounds at each of d = 13, 11, 9, 7, 5 and 3, with DIST set from the case: every
       record equals the model's and no round takes over 900 cycles
   * - check-bist-rtl, check-bist
     - the RTL, or the final netlists of both levels
     - the memory test, started from the TAP, passes on both SRAMs
   * - check-scan
     - the final netlists and the chain lists of both levels
     - a pattern comes out of every chain after exactly its length, with the switched row on and off
   * - check-ir-split
     - the sign-off reports of both levels
     - tile drop plus top drop is at most 2.4% on every rail
   * - flat-timing (flow/views.mk)
     - the final netlists and SPEF of both levels, every mode at SS and FF
     - no setup or hold path fails, every loaded net is annotated and every SDC name matches
   * - path-agreement (flow/paths.mk)
     - the hand-off netlists and SPEF of both levels, every top mode at SS and FF
     - the top's 20 worst setup and hold paths that touch no tile pin read within 5 ps on the top alone and flat
   * - check-views
     - the tile's timing views at SS, TT and FF
     - every timed input's max_transition and every timed output's max_capacitance lie within the axes of the
       tables that time the pin
   * - check-crosstalk
     - the final databases and netlists of both levels, extracted again with their couplings, and the noise margins
       of build/spice/noise_margins.tsv
     - in every mode no setup path fails at SS and no hold path at FF with the couplings doubled on late paths and
       left out on early ones, and no quiet net's glitch bound at FF exceeds the smallest noise margin of the kit's
       gates (outside ``make checks``; a listed miss)
   * - check-register-states
     - the RTL loader and the tile's final netlist
     - the loader's east_boundary takes the RTL's next state in every start state of the registers that feed it
   * - bench-stall
     - the RTL and the testbench's queue_stall run (outside ``make checks``)
     - the run prints BENCH PASS (runs/bench_stall.rst)
   * - check-gating
     - the RTL, run in lockstep with a copy whose clock gates are transparent, on every test of the testbench
     - every output of ufd_top is equal in both at every edge of clk, hclk and tck, and each test prints BENCH PASS
   * - power-analysis
     - the sign-off's power tables of both levels and a dense-workload run of the RTL (outside ``make checks``)
     - each table parses and adds up to its report's power_mw (runs/power.rst)
   * - drc-draws-tile, drc-draws-top
     - further DRC draws of the sign-off on the final GDS of each level (outside ``make checks``)
     - every draw passes and the windows checked cover the whole tile and 90% of the top
   * - check-east-boundary-reads
     - the sign-off rtl item's own reads of the RTL and the tile's final netlist (outside ``make checks``)
     - both reads hold every bit of east_boundary and give the netlist's next state in all 128 start states

Power intent
------------

upf/ufd_top.upf is the power intent handed to chip integration. It declares the supply ports and nets VDD_AO, VDD_SW
and VSS, the domain PD_AO (the top's scope, so its own logic, both SRAMs and u_tile_0 to u_tile_3), the domain PD_SW
(u_tile_4 to u_tile_7) and a power state table with all supplies on or VDD_SW off. The clamps are described by four
isolation strategies, iso_sw_4 to iso_sw_7. Strategy iso_sw_N applies with ``-elements`` to the outputs of u_tile_N
alone and names ``u_power/clamp_enable[N-4]`` as its isolation signal, with clamp value 0, the enable low to isolate
and the clamps in the parent domain. The interface cells of every strategy are AND2 cells of drive x2, x4 and x6 in
the R, L and SL threshold voltages, because the router resizes some clamps and changes the threshold voltage of
others, and its last repair after routing may use SLVT.
The clamps already stand in the netlist as ufd_iso_and cells of u_clamp, so the strategies describe them and must not
be implemented a second time. Both domains run at the same voltage and have no level shifter.

OpenROAD's ``set_isolation`` takes no ``-elements``, so scripts/derive_upf.tcl writes a copy of the file for
``read_upf`` into build/checks/upf/ in which the four strategies become one strategy on the whole of PD_SW, with the
isolation signal of iso_sw_4. The copy states at its head that it is generated and from which file. The script stops
when the strategies differ in anything but their elements and isolation signal, or in their interface cells.

scripts/check_upf.tcl links a netlist in OpenROAD, keeping its hierarchy where it has one, and reads the derived copy
with ``read_upf``. OpenROAD implements the domain, isolation and interface-cell commands but none of the
supply-network or power-state commands, so the script defines those itself, records what they are given and checks
the names against each other. It checks that every PD_SW element is a ufd_tile instance, that VDD_AO is on in every
state and VDD_SW both on and off, and that OpenROAD's one strategy has the options above. It then evaluates
upf/ufd_top.upf in a child interpreter whose UPF commands only record their arguments, requires the derived copy to
match it outside the isolation commands, and holds the netlist to every strategy of the file:

* every element and isolation signal that a strategy names is in the netlist, and every element is in PD_SW
* every switched tile is covered by exactly one strategy
* every output of the tile reaches only interface cells of that strategy, through buffers at most
* the other input of every such clamp is driven, through buffers at most, by exactly the cell that drives the
  strategy's isolation signal

The script prints one line for each strategy with its clamp count and isolation signal.

check-upf runs the script on the synthesized netlist and then on the final netlist. The final netlist is flat, so
``u_power/clamp_enable[N-4]`` is no longer a pin there. Flattening keeps the name of the net that the parent connects
to the pin (for example ``_3093_`` for bit 0), and the run on the synthesized netlist records each isolation signal
with this net name and the name of its driving cell in build/checks/upf/signals.txt. The run on the final netlist finds
every isolation signal by its net name and fails unless that net is still driven by the recorded cell, under the same
hierarchical instance name.

SLVT share
----------

scripts/slvt_share.py counts the standard cells of one level in a DEF or in a flat or hierarchical netlist, with
every instance of a module counted. Tap, filler and decap cells are left out, and so are macros and the tiles at the
top level, since a tile is counted at its own level. It fails above 32%, and on a file that is missing, cannot be read
or holds no standard cell.

Clock trees
-----------

scripts/clock_tree.tcl loads one level's final database with one corner, reads back its extracted wires and the
functional SDC, and reports for each clock the insertion delay at every register and macro clock pin (least, mean and
most) and the skew. At the top, a tile's clock pin counts with the tile's own mean insertion, taken from the tile's
report of the same corner, so that the figures stand for the registers inside it. Registers that launch to an output
or capture from an input must lie within 5% of the period, and at least 30 ps, of the mean. The window is the one that
the sign-off applies to ASAP7 at a single level. At the top it also lists the merge arbiter's registers by clock-gate
depth and fails if all of them together span more than 25 ps at a corner.

Tile port budgets
-----------------

``make check-budgets`` (scripts/check_budgets.tcl and scripts/check_budgets.py) times the final top at SS in func
mode with each tile as a macro by its SS view and the top's wires extracted, and counts from each tile's clock pin
plus the tile's own mean insertion at SS, measured on the tile's final database with constraints that leave out the
port driver. For every data pin that the tile's constraints budget it takes the top's share of the path (for an input
the latest arrival at the pin less that reference; for an output the period plus the reference, less the arrival at
the pin and the worst slack through it) and fails if any share exceeds 600 ps. Pins held in func mode, tied, or read
by neither side are listed with their reason, and a pin with no path that is not on that list fails. The method is
in the plan, section Release 1.4.

Flat timing
-----------

scripts/flat_timing.tcl reads the top's final netlist with the tile's as a module, the top's SPEF and the tile's SPEF
under each of the eight instance paths, and times one mode at one corner a session with the committed SDC. It reports
worst and total slack and the failing endpoints for setup and hold, the loaded drivers left without parasitics and the
SDC names that match nothing, and fails on any of them. runs/flat_timing.rst compares it with the sign-off's timing,
which reads the tile's Liberty views.

Path agreement
--------------

scripts/path_agreement.tcl times the top in two ways, one mode and corner a session: alone from its final database
with each tile as its Liberty view, and flat from the hand-off netlists with the tiles as modules under their paths,
both on the views' SPEF. Each lists its own 20 worst setup paths and 20 worst hold paths, one an endpoint, that touch
no tile pin, and the other times each of them again from its startpoint to its endpoint. scripts/path_agreement.py
pairs the slacks and fails when any pair differs by more than 5 ps. A port's delay counts from its clock's mean
arrival at the registers, which flat includes the tiles' own, so each session writes its means and the difference
is taken off a port path's flat slack before the comparison (9.0 ps for clk at FF on release 1.4's layout). The
sign-off's worst slack of the same endpoint stands beside each pair when the top's sign-off run is there
(build/signoff/ufd_top), with its startpoint where that differs. Both sessions set the timer's model of gate inputs
that switch together from one hook, off, as the tables are characterized (runs/flat_timing.rst, Release 1.5). The
twin runs the flat session of func at SS with that model on, which charges arcs that the database's session does
not, and must fail.

Timing views
------------

scripts/check_views.py reads each of the tile's three timing views. For every input that an arc uses, the last
value of every transition axis that looks the pin up (its own transition in setup and hold tables, the related
pin's in clock-to-output arcs, the clock pin's own insertion) must be at least the pin's max_transition, so that
no arc at the top is timed beyond its table while the top's nets keep the view's limit. For every output with arcs,
the last load value must be at least its max_capacitance. Inputs with no arc (scan_en, test_mode and halo bits that
the tile does not read) are counted and not judged. The SRAM's view is the kit's and is not read. The twin gives
ctl_valid a limit of 330 ps in a copy of the SS view, over tables that end at 319.8 ps, and must fail on that pin.

Reset state
-----------

tests/xprop/ufd_xprop_tb.sv holds every input of ufd_top quiet, asserts all three resets and checks from the point
where each reset has acted: syn_ready, cor_valid and cor_last on every clk cycle (and cor_data while cor_valid is
high), ahb_hreadyout, ahb_hresp and ahb_irq on every hclk cycle, tdo on every tck cycle, and for each tile sts_done,
sts_odd, sts_overflow, sts_error, mrg_o_valid, cor_valid and the valid and ready of all four halo links. It also
checks that the closed clamps pass zero. Tiles 0 to 3 are checked from the core reset on. Tiles 4 to 7 get no clock
until the switched row's clock is enabled, so they are checked from ten cycles after that write, while the row is still
held in reset, and then through the release of its reset and clamps. The run ends with the TAP leaving reset.

Switched row off at d = 9
-------------------------

tests/xprop/ufd_swoff_tb.sv runs the case tests/cases/d9 (16 rounds and a flush, row inactive) and compares every
record with the model through the testbench's correction checker. Every output port of u_tile_4 to u_tile_7 is
forced, to zero until the core reset has acted and to unknown from then to the end of the run. Flip-flop and latch
cells start from random levels and the SRAM models from random words (tests/xprop/ufd_sram_start.sv), so the forced
ports are the only source of unknowns. tests/xprop/ufd_flop_watch.sv is bound into every flip-flop cell of the kit
and reports any flip-flop outside u_tile_4 to u_tile_7 that holds an unknown at an edge of its own clock after the
reset. The top's control outputs are checked as in the reset run, and the switched row's scan outputs must read zero.
On the RTL there are no flip-flop cells to watch, so ``check-swoff-rtl`` checks the decode and the outputs alone.

Memory test
-----------

tests/bist/ufd_bist_tb.sv sets BIST_CTRL.CORE_ENABLE over the register port, starts the march on both SRAMs through
the TAP's MBIST_CTRL register, polls MBIST_STATUS until done, and requires pass and no fail for each SRAM, with
STATUS over the register port in agreement. tests/cases/checks/fakeram_256x128_stuck.v is a second SRAM model with one
cell held at a fixed level, in the instance, row and bit that plusargs choose (u_rbuf, row 133, bit 77, held at 0 by
default).

Scan shift
----------

tests/scan/ufd_scan_tb.sv runs every clock pin from one 100 MHz test clock with test_mode and scan_en high, shifts a
random pattern into each chain and requires it at the chain's output after exactly the chain's length, for 128 bits.
The lengths come from the chain lists of the two levels, with tile chain i of u_tile_k as top chain 2k + i. Every
scan flip-flop has only an inverted output, so a chain of odd length returns the pattern inverted. With the row on,
the clamps are opened by the TAP's CLAMP_TEST_RELEASE bit and all 20 chains are shifted. With the row off, the
outputs of u_tile_4 to u_tile_7 are unknown and the clamps stay closed, so chains 8 to 15 must read zero and the other
twelve are shifted.

Register states
---------------

In release 1.0 the sign-off's rtl item reported the loader's east_boundary register as different from the RTL
without printing the state it started from, so check-register-states covers all of them. The item passes since
release 1.1 (runs/signoff_tile.rst), and the check stays. scripts/register_states.py writes a testbench
that instantiates the RTL loader and the tile's final netlist side by side, forces every value of the registers that
feed east_boundary (tile_index and distance, 128 values) into both, the netlist's through the QN pins of its
flip-flops, which hold the complement, and compares the RTL's next state with the D pins of the eight east_boundary
flip-flops (sixteen in release 1.0), with rst_n low and high. The fan-in was traced through the final netlist and holds only these seven
flip-flops and rst_n.

IR split
--------

scripts/ir_split.py reads ``ir_drop_pct`` and the drop of each rail from the sign-off reports of ufd_tile and ufd_top,
and adds the tile's VDD drop to the top's VDD_AO and VDD_SW drops and the tile's VSS drop to the top's VSS drop. Each
sum must be at most 2.4% at the workload's power, which is 3% at 1.25 times that power. It fails when either report
is missing or leaves a rail unanalysed.

Crosstalk
---------

scripts/check_crosstalk.tcl extracts the final database of each level at SS and at FF with every coupling listed by
the pair of nets that it joins. No coupling is grounded for being small, because the extraction's default threshold
of 0.1 fF per pair grounds 58% of the tile's coupling and 34% of the top's. The router's option for the list stands in
tools/hooks/coupling_extract.tcl. Coupling makes up 80% of the top's net capacitance and 82% of the tile's. The kit has
one set of extraction rules, so the files of the two corners differ only in the numbering of some nodes.

The chip is then timed flat as in flat timing, with the tile's netlist as a module under each instance and the tile's
SPEF read under its path, in all four modes with each mode's committed SDC. The timer's setting for gate inputs that
switch together is read from tools/hooks/timing_model.tcl after linking. The timer multiplies every coupling by a
factor and counts it as ground: 2, the Miller factor of an aggressor that switches the other way, and 0 for one that
switches along. Late paths take 2 and early paths 0 (the SPEF is read once with -max and once with -min), so that a
setup check at SS has its data and launch clock slowed and its capture clock not, and a hold check at FF has its
data and launch clock sped and its capture clock slowed. A single factor on every net would give the capture clock
the same treatment as the data and credit the check with the difference. Each session writes the worst and total
slack, the failing endpoints grouped by the units of their start and end points, and the five worst paths of each
path group to build/crosstalk/MODE_CORNER.rpt. It fails on negative slack, on a loaded driver without parasitics and
on an SDC name that matches nothing.

The glitch bound covers every net on which a glitch can change a state without passing a data path. The script finds
these victims by their pins and follows each one back through buffers and inverters to the driver of the net:

* the clock pins of registers, SRAMs and clock gates, followed through clock gates as well, so that every net of the
  trees counts
* the asynchronous set and reset pins
* the enable and the test enable of every clock gate
* the scan enable of every scan flip-flop, and with it the whole scan_en distribution
* the enables of the clamps (``CROSSTALK_ISOLATION_PINS``, the pins u_clamp/*/B that func_swoff.sdc holds)
* every tile pin and SRAM input whose driver is held constant by the mode's SDC, found in each mode's FF session

A held pin that is constant also with no constraint is tied, and is left out. The 600 such drivers are tie cells on
the tiles' tile_id pins and on the halo inputs at the edges of the mesh.

scripts/crosstalk_glitch.py reads the FF extraction of both levels and joins each top net to the tile nets behind the
tile pins that it reaches, so that a victim is the whole net from its driver. For each victim it sums the coupling to
each aggressor and the wire's grounded capacitance, and takes the smaller of two bounds on the peak:

* (R_hold + R_wire) times the sum over aggressors of Cc VDD / t, the noise metric of Devgan, "Efficient coupled noise
  estimation for on-chip interconnects", section on the noise metric
* the charge-sharing limit VDD Cc / (Cc + Cg), with Cc the coupling to every aggressor that switches and Cg the
  wire's grounded capacitance and the Liberty capacitance of the input pins on the driver's own net

R_hold is read from the FF Liberty tables of the driver's cell, at the smallest input transition and the two largest
loads. It is the larger of the delay's slope against load over ln 2 and the output transition's slope over
ln((1 - lower) / (1 - upper)), with the library's own slew thresholds, and the largest over the cell's arcs and both
edges. For the kit's cells the delay gives the larger figure (963 ohm against 701 ohm for BUFx4_ASAP7_75t_R). The
SRAM's view gives a delay that no load changes, so its 318 ohm come from the transition. A chip input is driven by
the SDC's driving cell. A tie cell has no tables, so the charge-sharing limit alone bounds its nets. R_wire is the
largest resistance from the driver to any node of the victim along the extracted resistors, which is never less than
the effective resistance. t is the faster edge of the aggressor's driver at FF, from a session whose couplings are
left out and whose constraints are func.sdc without its case analysis, so that every net can switch. That slew runs
from 10% to 90% of the swing (20% to 80% for the SRAM), which overstates the edge's slope. An aggressor without an
edge, a tie cell or a spare cell's output, counts as ground. For a net that crosses into a tile, Cg leaves out the
pins beyond the tile's edge, which can only raise the bound.

The threshold is the smallest NML or NMH of any cell at FF in build/spice/noise_margins.tsv (runs/cell_spice.rst), at
present the NML of INVx1_ASAP7_75t_SL, 212.9 mV or 0.276 of the 0.77 V supply. build/crosstalk/glitch.rpt lists every
victim over it and the worst 25 with both bounds, and glitch.tsv holds every victim.

build/crosstalk/summary.txt has one line for each mode and corner and one for the glitch bound, and the verdict. The
target fails on any failing line, on a missing input or noise margin file, on a session that stops and on a line of
a SPEF, victim or margin file that cannot be read. The run takes about 4 minutes at 4 threads. The twin reads the
check's outputs, so the check must have run first, and it runs the glitch bound alone.

The check does not cover:

* the coupling between the top's wires over a tile and the tile's own wires below, since each level's extraction
  holds only its own wires and the top's sees the tile as its abstract
* timing windows and logic, since every aggressor is taken to switch at the worst instant and in the direction that
  hurts, and the noise of all of them adds
* noise that reaches a victim through a gate from the gate's inputs
* the receivers' immunity to a glitch shorter than their delay, which needs more than the DC margin to switch them
* inductance
* a faster aggressor than victim, for which the Miller factor can exceed 2 (up to 3) or fall below 0 (to -1)
* the glitch on data nets, whose coupling enters the timing bound only, and tie-driven tile pins
* the TT corner

``make check-crosstalk`` and its twin stand outside ``make checks`` and ``make signoff``, like the DRC draws, because
the check fails on the release layouts and stays a listed miss in signoff/pending. On the final layouts built with the
flow of commit 6d23a48 (tile of release 1.4, top with the route stage of Release 1.5), slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - failing endpoints
     - hold at FF
     - failing endpoints
   * - func
     - -457.1
     - 23,653
     - -114.4
     - 15,379
   * - func_swoff
     - -457.1
     - 22,959
     - -106.3
     - 14,337
   * - scan_shift
     - -165.6
     - 276
     - -114.4
     - 15,387
   * - mbist
     - -457.1
     - 23,624
     - -114.4
     - 15,287

With a factor of 1 on every coupling, which counts it as ground, the same extraction gives +19.7 ps of setup and
+10.5 ps of hold in func. In func at SS the failing endpoints lie in every unit: 2,599 inside u_merge (worst
-358.8 ps), 95 at the write data of u_clog from u_egress (-354.7 ps), and 80 in each tile (-190.8 ps, the vertex
label loop). At FF, 481 hold endpoints of each tile fail (-35.3 ps) and 138 of the spine's link registers behind
u_tile_7's halo outputs (-112.3 ps). Of 9,825 glitch victims, 2,186 are over the threshold, the worst net521 at
706.9 mV (0.92 of the supply). The nets over the threshold are the long ones: at the top, 727 of the 785 victims of
25 um or more are over, and 49 of the 2,010 under 10 um; they run 30% of their length on M6, against 5% for those that
pass, and couple to a median of 206 nets with 5.5 fF, against 45 nets and 0.43 fF. In the eight tiles, most of
those over are clock nets and the scan enable distribution. With the extraction's default threshold of 0.1 fF a pair,
which grounds the smaller couplings, a single factor of 2 gave -138.2 ps of setup in func, so the many small
couplings account for much of the result. Three layouts of the top that aimed at the bound are recorded in
runs/layout_1_5.rst; none brings it near zero, and the tiles' part needs the tile laid out again.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - seen to fail with
   * - check-upf-fails
     - a copy of the UPF whose PD_SW names u_tile_9, on the synthesized netlist, and a copy whose iso_sw_7 names
       ``u_power/clamp_enable[2]``, on the synthesized and the final netlist
     - ``FAIL PD_SW element u_tile_9 is no instance of the netlist``, and on both netlists ``FAIL iso_sw_7: 350 clamps
       of u_tile_7 take their enable from u_power/_050_, not from u_power/clamp_enable[2]``
   * - check-slvt-fails
     - tests/cases/checks/slvt_heavy.v (2 of 5 cells SLVT), slvt_fifth.v (1 of 5) at each level's ceiling,
       slvt_truncated.v, a missing file
     - a share of 40.00%, 20.00% over 15% and over 10% (it passes at 32%), an unreadable netlist, a missing file
   * - check-xprop-fails
     - a copy of the RTL in which sts_done of ufd_tile_ctrl has lost its reset
     - ``u_tile_0 control outputs x0000000000000`` and the same for tiles 1 to 3
   * - check-swoff-fails
     - a copy of the top's netlist with every clamp cell turned into an OR2 cell
     - 728 always-on flip-flops unknown when the run stops itself, the first two cycles after the unknowns are applied
   * - check-bist-fails
     - the stuck-cell SRAM model in place of the project's model
     - ``rbuf pass 0 fail 1, clog pass 1 fail 0``
   * - check-scan-fails
     - chain 0 listed one flip-flop longer than it is
     - a wrong bit in chain 0 in the fourth compared cycle
   * - check-clocks-fails
     - the placed tile, whose clock is one unbuffered net, with wires estimated from the placement
     - ``FAIL clk port registers 3222 worst_offset_ps -681.4``
   * - check-arbiter-fails
     - the top's final database with a bound of 1 ps, and with an arbiter instance that does not exist
     - ``FAIL arbiter u_merge registers 4420 spread_ps ... bound_ps 1.0`` and ``no register clock pin found``
   * - check-budgets-fails
     - release 1.3's table of shares (tests/cases/budgets/release_1_3.tsv), and a copy with every share over the
       budget set 1 ps under it
     - the first fails on u_tile_6/halo_w_o_data[7] at 797.1 ps (102 of 143 pins over); the copy passes; a copy
       with a row cut short fails as unreadable
   * - flat-timing-fails
     - the tile's SPEF cut down to its first net
     - 242,136 loaded drivers without parasitics
   * - check-register-states-fails
     - the generated testbench with the netlist's east_boundary bits 0 and 1 (columns 1 and 3 of row 0) swapped
     - ``ERROR east_boundary: reset 1, tile_index 0, distance 3: ...`` and 10 more start states
   * - bench-stall-fails
     - a flipped bit of record 64 in a copy of the vectors, a ten-round stall, LIMIT at 65,535
     - the three lines of runs/bench_stall.rst
   * - check-ir-split-fails
     - tests/cases/checks/ir_top_over.json (VDD_SW at 2.21%, 2.52% with the tile), ir_top_rail_missing.json, a missing report
     - ``VDD_SW ... over``, no ir_drop_pct, a missing file
   * - check-gating-fails
     - the design's clock gates replaced by gates whose enable passes one more flip-flop, on the power_cycle test
     - ``gating: cor_valid differs at 834.4 ns, falling edge of clk: gated 'h0, free 'h1``
   * - power-analysis-fails
     - a table with a cell of no known kind, a table cut off inside a row, a report whose power_mw is 1% higher, a
       register record naming a register that the run lacks
     - the four lines of runs/power.rst
   * - drc-windows-fails
     - the first tile draw alone, and the same draw with its window 1 replaced by window 0
     - ``coverage 42.9% is short of 100%``, ``windows fall more than once in cells``
   * - check-east-boundary-reads-fails
     - the netlist's tile_index bits 1 and 2 swapped
     - 14 of 128 start states differ in each read
   * - check-crosstalk-fails
     - a copy of the top's FF extraction in which the largest coupling of the clock net clknet_0_u_merge__04588_
       (26.2 mV on the extraction itself) is 1,000 times larger in both nets' lists
     - ``FAIL glitch clknet_0_u_merge__04588_ bound 769.3 mV over 212.9 mV``

Results
-------

Run by ``make signoff`` on a clean checkout of commit 069cc26, and again, with the same build, on commit 761cc4d,
which mends the register-state twin (runs/release.rst), with the IR split reading the whole sign-off reports of the
same run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-upf
     - passed on the synthesized and the final netlist: 2 domains, 2 power states, 4 strategies of 350 clamp cells each,
       each clamp enabled by its strategy's signal
   * - check-slvt
     - passed: 0.00% in both levels
   * - check-clocks
     - passed: tile 52.2 ps of skew at SS and 26.9 ps at FF, worst port register 33.5 ps from the mean; top clk 51.2 ps
       at SS with its tiles' registers (628.7 ps mean insertion), worst port register 30.4 ps from the mean
   * - check-xprop
     - passed: 854 clk cycles, no unknown control output
   * - check-swoff
     - passed: 16 records equal to the model, 21,152 always-on flip-flops watched and none unknown, 2,099 of them not
       clocked after the reset because their clock gates stayed closed
   * - check-bist
     - passed on both SRAMs; the stuck-cell model fails u_rbuf alone
   * - check-scan
     - passed: 20 chains with the row on, 12 chains and 8 clamped with it off
   * - check-register-states
     - passed: east_boundary (eight flags) takes the RTL's next state in all 256 start states
   * - check-gating
     - passed: 13 testbench runs, every output equal to the ungated copy's at every clock edge
   * - flat-timing
     - passed in all four modes at SS and FF, worst setup +21.1 ps and hold +7.0 ps
   * - check-ir-split
     - passed: worst sum 0.80% on VDD_AO (top 0.66%, tile 0.14%), 1.01% at 1.25 times the power
   * - bench-stall
     - passed on the RTL of 069cc26 (runs/bench_stall.rst)

Every twin failed as the table of bad inputs says, the register-state twin from 761cc4d on.
