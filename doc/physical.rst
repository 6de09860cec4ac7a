Physical design
===============

ufd_tile is hardened once and placed eight times in ufd_top, which adds the spine, the arbiter, the ends with the two
SRAMs, and the grids of the two supplies. This document describes how the flow builds both levels: the constraints of
each mode, synthesis and scan, the floorplans, the power grids and bumps, placement and the clock plan, and the results
measured so far. The specification's figures and their first derivations are in `the plan <plan.rst>`_. The flow
recomputes each size from the synthesized netlist, and the tables below give the values of the recorded runs.

The flow
--------

``make`` runs each stage in a session of its own and keeps its database under ``build/<level>/``, both in the router's
own format and as DEF for the sign-off and the pictures. A stage is redone only when the checksum of its inputs changes
(sources, scripts, constraints, the previous stage's database and the flow's settings), not when a date moves.

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - scripts
     - results in build/<level>/
   * - synth-tile, synth-top
     - synthesis at the slow corner, units kept as modules
     - tools/synth.tcl
     - synth.v, synth/ (cell counts, register record, stages)
   * - floorplan-tile, floorplan-top
     - outline, rows, tracks, taps, scan flip-flops, grid, pins, halo bank strips
     - flow/<level>/floorplan.tcl, pdn.tcl, pins.tcl, banks.tcl
     - floorplan.odb, floorplan.def
   * - place-tile, place-top
     - global placement, scan stitching, repair, legal placement, spare cells, timing, global route
     - flow/<level>/place.tcl, flow/lib/spares.tcl
     - place.odb, place.def, chains.txt, spares.txt
   * - cts-tile, route-tile
     - clock tree and hold repair, then routing
     - flow/ufd_tile/cts.tcl, route.tcl
     - cts.odb, route.odb
   * - abstract-tile
     - LEF once, and Liberty for SS, TT and FF, each in a session with that corner alone
     - flow/ufd_tile/abstract.tcl
     - ufd_tile.lef, ufd_tile_ss.lib, ufd_tile_tt.lib, ufd_tile_ff.lib
   * - bumps
     - bump map and the sign-off's supply sources
     - scripts/make_bumps.py
     - bumps.csv, bumps.toml
   * - check-floorplan, check-floorplan-fails
     - the placed levels held to the floorplan and scan targets, and a damaged copy that must fail
     - scripts/check_floorplan.py
     -
   * - equiv-tile, equiv-top
     - the placed netlist against the RTL, with scan held off
     - tools/equivalence.sh
     - equivalence/

The shared procedures in flow/lib/ read the kit, save and time a stage, swap and stitch the scan flip-flops, place a
row of pins along an edge, and keep a group of cells inside a region. The tools that run each step are listed in
tools/README.rst.

Constraints
-----------

Times are in picoseconds and capacitances in femtofarads, the kit's units. Every mode has 35 ps of setup and 8 ps of
hold uncertainty on every clock, derates of 5% early and late on cells and nets, and 10% on the SRAM, whose Liberty
view is typical only. Every port of the top is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF, clocks and resets
included. Port delays count from the mean clock arrival at the registers (``at_mean_arrival`` of the sign-off's
SDC procedures), which before the clock tree is the clock itself.

.. list-table::
   :header-rows: 1

   * - level and mode
     - files
     - clocks
     - held by case analysis
   * - ufd_tile func
     - constraints/ufd_tile/func.sdc
     - clk 1,000 ps
     - scan_en = 0, test_mode = 0
   * - ufd_tile scan_shift
     - constraints/ufd_tile/scan_shift.sdc
     - clk 10,000 ps
     - scan_en = 1, test_mode = 1
   * - ufd_top func
     - constraints/ufd_top/func.sdc
     - clk 1,000 ps, hclk 2,500 ps, tck 10,000 ps
     - scan_en = 0, test_mode = 0
   * - ufd_top func_swoff
     - func.sdc, then func_swoff.sdc
     - as func
     - as func, and the clamp enable of tiles 4 to 7 at 0 (clamped)
   * - ufd_top scan_shift
     - constraints/ufd_top/scan_shift.sdc
     - clk, hclk and tck at 10,000 ps
     - scan_en = 1, test_mode = 1
   * - ufd_top mbist
     - func.sdc, then mbist.sdc
     - as func
     - as func, and both collars' select registers set (the test owns both SRAMs)

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile output leaves a flip-flop and every data input enters one. The other end of each port is a register of the
top: the spine's stage for the halo links, the round controller for commands, syndromes and status, the arbiter for the
merge beats and the egress for the corrections. A path through a tile port therefore spends one cycle on two legs, one
in the tile and one in the top. The top's leg is the longer one, up to 445 um of wire (the corrections of the tiles in
slot 0), which the plan estimates at 364 ps with the 5% derate. The tile's leg is a clock-to-output and at most 60 um
of wire from the far bank to the pin edge, about 140 ps.

The budget gives the top 60% of the period on every signal port of the tile, an input and an output delay of
0.6 x 1,000 = 600 ps from the mean clock arrival at the tile's registers, with a minimum of 0 (666.7 ps at the
1,111.1 ps period of releases 1.0 to 1.2.1). The tile keeps 1,000 - 35 - 600 = 365 ps for its own leg, and the top
600 - 35 = 565 ps for its longest leg of 364 ps, which leaves room for the skew between the spine's registers and the
tile's. In scan shift every tile port has 2,000 ps, a
fifth of the test clock, as at the top.

.. list-table::
   :header-rows: 1

   * - tile ports
     - func, max / min (ps)
     - scan_shift, max / min (ps)
   * - inputs: rst_n, tile_id, ctl_*, syn_*, mrg_i_*, mrg_o_ready, cor_ready, halo_*_i_valid, halo_*_i_data, halo_*_i_stamp, halo_*_o_ready, scan_en, test_mode, scan_in
     - 600 / 0
     - 2,000 / 0
   * - outputs: sts_*, mrg_o_valid, mrg_o_type, mrg_o_data, cor_*, halo_*_o_valid, halo_*_o_data, halo_*_o_stamp, halo_*_i_ready, scan_out
     - 600 / 0
     - 2,000 / 0

Exceptions
~~~~~~~~~~

Each exception stands in the constraints with its reason right above it. None is a multicycle path, and no false path
lies inside one clock but the one on the scan inputs in the functional modes, whose proof is below.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - set_max_delay 1,000 (one core period) -ignore_clock_latency and set_false_path -hold, hclk to clk and clk to hclk
     - all of the top
     - the register requests and acknowledges cross by two-flop synchronizers, with the address and data held steady
       behind them
   * - the same, tck to clk and clk to tck
     - all of the top
     - the TAP's memory-test control and status cross by two-flop synchronizers
   * - the same from rst_n, hresetn and trst_n
     - all of the top
     - the resets are asynchronous at the pins; rst_n and hresetn enter synchronizers, trst_n the TAP's
       asynchronous-reset flip-flops
   * - set_false_path -setup -from scan_in
     - func, func_swoff, mbist
     - with scan_en held low every scan flip-flop takes D. The kit's SDFH selects SI only while SE is high, and every SE
       pin of the design is driven from scan_en through buffers alone, so no register loads a scan input in these modes.
       Hold stays checked.
   * - set_case_analysis 0 on the clamp cells' enable pins (``u_clamp/*/B``)
     - func_swoff
     - with VDD_SW off the clamp enable rests at zero, so the outputs of tiles 4 to 7 reach the always-on logic as
       constant zero
   * - set_case_analysis on the output of the collars' select registers
     - mbist
     - while the memory test owns the SRAMs the selects stay set, so the macros' inputs are timed from the test engine

Scan outputs rest at zero outside shift: the flow gates each of the top's 20 scan outputs with scan_en (an AND2 cell,
``scan_out<N>_hold``), so no functional path reaches a test pin in the functional modes and the output budgets of
2,000 ps hold in every mode without an exception.

Synthesis and scan
------------------

Synthesis maps to the slow corner's LVT and RVT libraries. SLVT is loaded only for the setup repairs of placement,
the tree and global routing, each of which first repairs with LVT and RVT alone and then, where paths still miss its
margin, lets SLVT in for the cells of those paths alone, sizing and swapping thresholds only. A last repair on the
extracted wires after detailed routing (LVT and RVT) routes each round's changes again.
Registers keep their RTL names and polarity, so that the equivalence check pairs them with the RTL, and register
enables of eight bits or more become ICGx1 clock gates. The unit gates of the RTL (ufd_clock_gate, see the plan's
section Clock gating) stand as instances, and the gates that synthesis infers behind them are clocked through them. The tile keeps its units (ufd_loader, ufd_vertex, ufd_halo,
ufd_peel, ufd_tile_ctrl, ufd_tile_union) as modules, which gives the cell count of each unit and lets the floorplan find
the halo banks' cells by name. The top keeps each of its units likewise, and the tile is a black box with the tile's
slow Liberty view.

Every flip-flop is a plain DFFHQN in the netlist. After the floorplan each is replaced under its own name by its SDFH
twin of the same drive, with SE on scan_en, and the test enable of every clock gate that synthesis tied low is joined
to scan_en too, so that shift reaches every register. After global placement the flip-flops of each clock domain are
cut into vertical stripes of equal count, one a chain, and each stripe is linked in a serpentine over bands of four rows,
with the registers of each clock gate kept together.
SDFH has QN only, so the shift data inverts at each stage. The tile has two chains on clk (scan_in[1:0] to
scan_out[1:0]). The top's own logic has two chains on clk (16 and 17), one on hclk (18) and one on tck (19); no chain
ends on a synchronizer's first stage. The TAP's asynchronous-reset flip-flops stay off the chains. The spare
flip-flops join the chains after the first legalization (section Spare cells). The chains are written to chains.txt,
from scan input to scan output, passing over the buffers that repair puts on a shift link.

Tile floorplan
--------------

The core was sized at RTL freeze from the synthesized netlist of release 1.0. Every flip-flop counts at the area of
its SDFH twin, 1.5% is added for the tap cells, the sum is divided by the 52% target utilization, and the core is
twice as wide as it is high, on whole rows (0.27 um) and sites (0.054 um). A margin of four rows (1.08 um) on every
side keeps the pins and the straps clear of the rows. At WINDOW 4 this gave::

   cell area with scan twins   = 3,560.9 um2
   core area                   = 3,560.9 x 1.015 / 0.52       = 6,951 um2
   core height                 = sqrt(6,951 / 2) = 58.95 um   -> 219 rows  = 59.130 um
   core width                  = 6,951 / 59.130 = 117.55 um   -> 2,177 sites = 117.558 um
   outline                     = 119.718 x 61.290 um (aspect 1.95)

The outline is frozen at these 219 rows of 2,177 sites, because the top's floorplan and its routing at the tiles'
pin edges are built on it. Release 1.1's netlist, with 168 flip-flops fewer, fills it to 51.1%. Sized afresh, it
would have shrunk to 7,213.8 um2 and moved the pin edge, and the top's router then left a short at a tile's east
pins (runs/gating.rst). The floorplan script fails if the cells fill the frozen core by more than 53% or less than
49%.

The 646 signal pins stand on M5 along the north edge, the edge that faces the spine, in the spine's bit order. The
script places them on the free M5 tracks between the core's short edges, evenly spread and in order, skipping the
tracks next to the M5 straps, at a mean pitch of 0.185 um (3.9 tracks), so every pin has a free track on each side.
Each pin reaches 0.54 um into the die, half the margin, and M4 and M6 are blocked over that strip, so that the tile's
wiring meets each pin from the core on M5 alone. Both rows of the top share this order, since the upper row's MX
orientation keeps x. The x ranges below are those of the recorded run.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
     - x in the tile (um)
   * - halo_w: o_valid, o_ready, o_data, o_stamp, i_valid, i_ready, i_data, i_stamp
     - 116
     - 1.12 to 22.09
   * - halo_n: the same
     - 116
     - 22.24 to 43.21
   * - rst_n, tile_id, ctl_valid, ctl_op, ctl_dist, ctl_flush, syn_filled, syn_stamp, syn_events
     - 38
     - 43.40 to 50.46
   * - sts_done, sts_odd, sts_overflow, sts_error, clk
     - 5
     - 50.60 to 51.28
   * - mrg_o_valid, mrg_o_ready, mrg_o_type, mrg_o_data, mrg_i_valid, mrg_i_type, mrg_i_data
     - 71
     - 51.47 to 64.04
   * - cor_valid, cor_ready, cor_stamp, cor_data, cor_east, cor_time
     - 62
     - 64.19 to 75.28
   * - scan_en, test_mode, scan_in, scan_out
     - 6
     - 75.47 to 76.28
   * - halo_s: the same as halo_w
     - 116
     - 76.48 to 97.45
   * - halo_e: the same as halo_w
     - 116
     - 97.60 to 118.57

Within a group the ports are in the listed order, and the bits of a bus ascend eastward.

Each halo bank (u_halo/u_bank_n, _e, _s and _w, found by their names) is held inside a strip beside its own side of
the vertex array: n along the pin edge, s along the far edge, e and w along the short edges, with the n and s strips
running between the other two. A strip holds its bank's cell area at 60% density, and other cells may share it.

.. list-table::
   :header-rows: 1

   * - bank
     - cells
     - area (um2)
     - strip (um)
   * - n
     - 598
     - 104.7
     - 4.07 to 113.98 by 57.81 to 59.40
   * - s
     - 577
     - 102.5
     - 4.07 to 113.98 by 1.08 to 2.63
   * - w
     - 597
     - 104.7
     - 1.08 to 4.07 by 1.08 to 59.40
   * - e
     - 577
     - 102.5
     - 113.98 to 116.91 by 1.08 to 59.40

Tile power grid
~~~~~~~~~~~~~~~

The grid has the cells' M1 rails with M2 rails over them on every row, vertical M5 straps of 0.12 um and horizontal M6
straps of 0.288 um, each a VDD and VSS pair every 5.4 um. The M6 straps are the tile's supply pins, where the top's via
stacks land. Between two M5 straps a rail carries the current of at most 2.7 um of its row, so its drop is a small
part of the 0.4% (2.8 mV at 0.70 V) that the tile may use. The tile routes signals on M2 to M6.

Top floorplan
-------------

The die holds two rows of four tiles facing the spine: the lower row at R0 with its pins up, the upper row at MX with
its pins down, both in the slot order of the mesh links (lower u_tile_0, u_tile_1, u_tile_3, u_tile_2 and upper
u_tile_6, u_tile_7, u_tile_5, u_tile_4 from the west). The script reads the tile's and the SRAM's sizes from their
views and places every block from them. Positions stand on whole rows and on a 0.432 um pitch in x, at which both the
sites (0.054 um) and the M5 tracks (0.048 um) repeat, so that the tiles' pins keep their tracks::

   edge margin   = 2.0 um on whole rows                                      =   2.16 um
   channel       = 4.0 um on the x pitch                                     =   4.32 um
   end region    = 4 (halo) + 16.72 (SRAM) + 4 (halo) + 8 (logic, at least)  =  32.83 um each
   spine         = 1,380 wires / (36.46 tracks a um x 2/3)                    =  56.97 um (211 rows)
   die width     = 2 x 2.16 + 2 x 32.83 + 4 x 119.718 + 3 x 4.32            = 562.03 um
   die height    = 2 x 2.16 + 2 x 61.29 + 56.97                             = 183.87 um

The channels hold no cells (placement blockages). No tile pin faces a channel, but the router may take the top's
wires through one, since no routing blockage is set there (the routed top-4 has wires of M2 to M7 in them). Their
4.32 um keep the tiles' straps and edge pins apart and leave room for the grid's vias, within the 12 um limit. The logic
of an end region is the cell area of its units (the ingress, register file, TAP, BIST engine and round-buffer collar in
the west, the egress and correction-log collar in the east) at half density over the core's height, with 8 um at least,
which is what both ends take at present. The SRAMs stand at the ends, centred on the spine, u_rbuf/u_macro in the west
at MY with its pins facing east and u_clog/u_macro in the east at R0 with its pins facing west, each with 4 um of halo
for its pin escape and the hold buffers of its inputs.

The spine's height comes from the wires that cross it where they are most, between slots 2 and 3: six halo links both
ways (6 x 116), the corrections of the four western tiles to the egress (4 x 62), the commands, syndrome bits and status
of the four eastern tiles to and from the round controller (4 x 38) and the merge requests and answers of the eastern
tiles to the arbiter (4 x 71), 1,380 in all, as the plan counts them. They run on M4 and M6 (36.46 tracks a um), of
which a third is left to local wiring, pin access and the grid. A first floorplan sized the spine for the 864 wires at
its centre (35.64 um), and its global route overflowed there; the results below compare the two.

.. list-table::
   :header-rows: 1

   * - block
     - x (um)
     - y (um)
     - orientation
   * - u_tile_0, u_tile_1, u_tile_3, u_tile_2
     - 34.99, 159.03, 283.07, 407.11 (each 119.72 wide)
     - 2.16 to 63.45
     - R0
   * - spine
     - 2.16 to 559.87
     - 63.45 to 120.42
     -
   * - u_tile_6, u_tile_7, u_tile_5, u_tile_4
     - as the lower row
     - 120.42 to 181.71
     - MX
   * - u_rbuf/u_macro
     - 6.16 to 22.88
     - 49.95 to 133.95
     - MY
   * - u_clog/u_macro
     - 539.15 to 555.87
     - 49.95 to 133.95
     - R0

The syndrome pins stand on M6 along the west edge and the correction pins on M6 along the east edge, over the core's
height, so that they pass over the SRAMs. The AHB, TAP and scan pins stand on M5 along the south edge under the west
end, where the register file, the TAP and the BIST engine sit. The core clock and reset enter on M5 at the die's centre,
under the channel between the lower row's middle slots, which leads them to the spine. Top signals route on M2 to M7;
over the tiles only M7 is free.

The top's global placement is driven by routing as well as by timing. The arbiter's root table and forest pack the
spine's centre, and at 1,000 ps the repairs put more wire there than detailed routing could fill: the first layout of
release 1.3 was placed by timing alone, had 6.5% of the die over capacity at placement and ended with 15,786 routing
violations around x = 300 to 360 um. Placed for routing as well, 4.5% of the die is over capacity, the wire is 8%
shorter at placement, and detailed routing ends clean (runs/speed_grade_1_3.rst).

Top power grid and bumps
~~~~~~~~~~~~~~~~~~~~~~~~

VDD_AO feeds the top's cells, both SRAMs and u_tile_0 to u_tile_3, VDD_SW feeds u_tile_4 to u_tile_7, and VSS is
common. One grid domain holds all three nets, so that VSS is one mesh:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - nets
   * - M1, M2
     - rails on every row of the spine and the ends
     - VDD_AO, VSS
   * - M5, M6
     - straps as in the tile, 5.4 um pitch, over the spine and the ends; M5 straps at 2.16 um over each SRAM's M4 pins
     - VDD_AO, VSS
   * - M7
     - 0.544 um straps every 5.4 um, vertical, with vias to the tiles' M6 pins
     - VDD_AO and VSS; over the upper row VSS and VDD_SW
   * - M8
     - 1.6 um straps on a 15 um pitch, horizontal, over the whole die; the third track of each pitch over the upper row
     - VDD_AO, VSS; VDD_SW on the third track
   * - M9
     - 1.6 um straps on a 15 um pitch, vertical; over the upper tiles on a 10 um pitch
     - VDD_AO and VSS; over the upper tiles VSS and VDD_SW

Over each upper tile a grid of its own takes the place of the always-on M7 and M9 straps, with VSS and VDD_SW
alternating, and the VDD_SW straps on M8 join the four tiles across the channels. The M6 to M7 vias use a cut pitch of
0.078 um and the M8 to M9 vias 0.114 um, which the kit's spacing rules need.

The bumps stand on a 50 um grid centred on the die, 11 columns by 3 rows (one row over each tile row and one over the
spine). Supply and VSS bumps alternate in a checkerboard; a supply bump over the upper row is VDD_SW and any other is
VDD_AO, which gives 13 VDD_AO, 4 VDD_SW and 16 VSS bumps, and puts one VDD_SW bump and one or two VSS bumps over each
upper tile. scripts/make_bumps.py writes the map from the floorplan's DEF. For each bump it lists as feed points the M9
straps of its net under a 24 um pad, at the bump's height and 8 um above and below. make bumps writes
build/ufd_top/bumps.csv and bumps.toml (the sign-off's ``[power.sources]``) and fails when the committed copies in
flow/ufd_top/ differ from them.

Clock plan
----------

Each level has one tree per clock, built from the clock pin after placement, with a BUFx12 root, BUFx4 to BUFx8 in the
tree (regular threshold) and a skew target of 30 ps. The clock estimate uses M5's resistance, where the trunks are
routed. Port delays are taken again from the tree's mean arrival after the tree is built. In the tile the tree
reaches 3,302 flip-flops through five unit gates (four vertex slices and the peel unit) and the gates that synthesis
inferred. In the top the SRAMs' clock pins, the arbiter, the output queue and the BIST each hang behind a unit gate. In the top, clk reaches the tiles' clock pins (tiles 4 to 7 through the
switched row's clock gate), the SRAMs and the top's registers, and its tree counts the latency inside the tiles that
their views state; hclk and tck have small trees of their own.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a late fix of the control logic can be made in
metal alone on the routed database. Each group holds what a small fix needs, for example a sticky status bit with its
enable and read-back (a flip-flop, a two-way select in front of it, an OR term and a select into the read data), a
changed compare (XOR or XNOR into a NAND or NOR tree) or one more term in a next-state function (AOI or OAI):

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a group
   * - scan flip-flop, the chains' kind
     - SDFHx1_ASAP7_75t_R
     - 2
   * - two-input NAND, NOR
     - NAND2x1, NOR2x1 (LVT)
     - 2 each
   * - AND-OR and OR-AND inverts
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1 (LVT)
     - 1 each
   * - exclusive OR and NOR
     - XOR2x1, XNOR2x1 (LVT)
     - 1 each
   * - two-way select (the kit has no MUX2; AO22 with the select and its inverse)
     - AO22x1 (LVT)
     - 2
   * - inverter, buffer
     - INVx2, BUFx4 (LVT)
     - 2, 1
   * - hold delay
     - BUFx2_ASAP7_75t_R
     - 2
   * - tie cells
     - TIEHIx1, TIELOx1 (RVT)
     - 1 each

A group is 21 cells and 2.67 um2. The gates are of the low threshold, as most of the control logic is, because a fix
made with them adds up to 25 um of wire to the path it joins. The two RVT buffers delay a short path: a control input
has a minimum input delay of 0, and at FF the tile's path from mrg_i_data to u_ctrl's merge_data register missed
hold by 8.6 ps before repair buffered it, as a spare flip-flop fed from such an input through one gate would. Each level gets round(2% of its logic cells / 21) groups, its logic cells being the standard cells of
the netlist less buffers, ties and physical cells when the spares are placed, shared among its clock domains by their
control registers and at least two a domain, and more where a control register would otherwise lie farther than 20 um
from a group of its clock. The vertex array has no groups of its own, since a fix there repeats in each of the 256
vertices and is a base change. The counts of the release layouts are in the Results section.

The spares are added by the flow (flow/lib/spares.tcl, called from each level's place.tcl) after the first
legalization, not instantiated in the RTL. They have no function, so in the RTL they would be code that no test can
observe, which the mutant and coverage checks count against the testbench, and their places follow from where the
control registers are placed, which is known only after placement. In the functional
mode a spare flip-flop feeds only the next flip-flop's SI, which scan_en = 0 deselects, and the spare gates drive
nothing, so the final netlist's equivalence with the synthesized one and with the RTL holds without any entry, and the
structure check finds no constant output or unread input on them.

Placement
~~~~~~~~~

The groups stand on the control registers: in the tile every register of u_ctrl, u_peel, u_loader and u_union and the
halo banks' control (error, i_ready, in_count, o_valid, out_count), 774 in all; in the top every register of u_regs,
u_round_ctrl, u_egress, u_ingress, u_power, u_mbist and u_tap and the merge arbiter's control, that is u_merge less
its root table, forest arrays and request data, 2,196 in all (2,076 on clk, 72 on hclk, 48 on tck). Within a domain
the sites are chosen farthest-point first among the legalized registers: the first is the register nearest the
registers' centroid, and each next one is the register farthest from every site so far, which lowers the largest
distance from a register to a group with each group. The 20 um bound at this step leaves 5 um of the 25 um reach to
the later moves of repair and legalization; at the top the groups are placed after the placement's setup repair, which
at 1,000 ps moves registers by up to 12 um. Each cell of a group, flip-flops first, then takes the free place nearest
the group's site, and is placed FIRM, so that later legalization leaves the group whole. Two earlier schemes failed
here: spares placed before legalization were pushed up to 35 um off their sites in the dense east end of the top,
and groups placed FIRM at sites chosen from global placement ended 30 um from egress registers that legalization then
moved (runs/spares.rst). The reach is checked on the layout by ``make check-spares`` (scripts/spare_reach.py):
every control register must lie within 25 um of the centroid of a complete group whose flip-flops are on the
register's own clock, every group must hold the whole mix, and each spare flip-flop must sit in a chain of its
group's clock.

Connections
~~~~~~~~~~~

Every gate input is tied, alternately, to the group's TIEHI or TIELO, so that each tie carries about 20 inputs, and
every gate output is left open. A spare flip-flop has D on the group's TIELO, SE on scan_en, CLK on the root net of
its domain (clk in the tile; clk, hclk or tck in the top), and SI and QN in its domain's chain: it is spliced in
after the nearest chained flip-flop of its clock that no clock gate drives, so that the new shift links are short and
stay on the free branch. The tree builder therefore clocks each spare flip-flop from the
free-running branch of its domain, behind no clock gate, and the shift simulation flushes it with the rest of its
chain. A fix that uses a spare flip-flop reconnects only its D and QN, and touches neither the clock tree nor a chain.
SDFH has no reset, and the design's registers, the TAP's few asynchronous-reset flip-flops aside, reset synchronously
through logic in front of D, so a spare register takes its reset the same way, through a gate of its group (a NOR2 or
AOI21 with the unit's reset). A fix that needs an asynchronous reset is a base change. The gate cells, the ties and
the tie nets are marked do-not-touch, so that repair neither removes nor resizes them; the flip-flops are not, since
the tree builder refuses a do-not-touch sink.

The tile's spares sit in the tile's own rows, so those of u_tile_4 to u_tile_7 are on VDD_SW with the tile they can
fix, and a fix there goes into the tile's one hardened layout and so into all eight copies (the tile_id input tells
the copies apart where a fix must). The top's spares are on VDD_AO with the rest of the top's cells.

Every spare flip-flop toggles its clock pin on every edge of its domain's clock, and its share of the tree comes with
it. The tile's power report splits this out (``make power-analysis``, unit "spare cells"); the figure of the release
layout is in the Results section.

Names and a fix
~~~~~~~~~~~~~~~

Every spare cell is named spare_<group>_<kind>, with _<n> after the kind where the group has two of it (for example
spare_07_nand2_1, spare_07_dff_0, spare_07_tielo), and the tie nets spare_<group>_low and spare_<group>_high. The
flow writes the groups with their clocks and sites to build/<level>/spares.txt, and the layout pictures draw the spare
cells in red, each group framed.

A metal-only fix is a script on the routed database: it clears do-not-touch on the spares it uses, moves their inputs
from the ties to the fix's nets and connects their outputs, and routes the changed nets again. Its sign-off
configuration freezes the base (base_layers, placement, clock_tree, pins, pin_order and outline) against this
release's routed database. Its frozen check keeps base_layers, pins, pin_order and outline, and freezes the metal and
via layers except on the nets that the fix joins or creates and on the neighbours that the router moves aside, each
named. It does not keep logic, because the fix changes the next state of registers that are not spares; equiv and rtl
then compare the fixed netlist with the changed RTL. A register that the fix holds in a spare flip-flop keeps the
spare's name, so that the chains stay as they are: equiv compares against the resynthesised netlist with that
register renamed to the spare (release 1.2.1 did so with flow/ufd_top/eco_reference.tcl, at commit 1af1374), and
rtl lists it under [[retimed]].
Distance costs time. In a trial on the placed top (not kept), moving the XNOR2 and NAND2 of the compare in front of
u_ingress/syn_ready onto the spares of a group 7.7 um away took its slack at SS from +20.3 to -12.7 ps, and onto a
group about 45 um away to -200 ps, on placement estimates. A fix on a path of the top's control logic therefore takes
the nearest group, and one on a path with less than about 40 ps of slack may also need its logic resized or split
across two groups.

Spare ledger
~~~~~~~~~~~~

Spares used by the metal-only fixes, counted on the final layouts by ``make check-spares``. A later fix starts from
the cells left here.

.. list-table::
   :header-rows: 1

   * - release
     - level
     - spares placed
     - used
     - left
   * - 1.3
     - ufd_tile
     - 546 in 26 groups
     - 0
     - 546
   * - 1.3
     - ufd_top
     - 882 in 42 groups
     - 0
     - 882
   * - 1.4
     - ufd_tile
     - 546 in 26 groups (release 1.3's layout)
     - 0
     - 546
   * - 1.4
     - ufd_top
     - 966 in 46 groups
     - 0
     - 966

Release 1.4 keeps the tile's layout of release 1.3 and lays the top out afresh, so the top's spares are new: 46
groups, every control register within 20.1 um of a group of its clock (u_ingress/write_data[85] to spare_20), the
widest group 3.7 um across. None is used at either level.

Release 1.3 lays both levels out afresh, so its spares are new and none is used. Release 1.2.1's fix used 13 of
release 1.2's 819 top spares (groups spare_02 and spare_09); its ledger and patch are in the records of commit
1af1374 (runs/eco_1_2_1.rst).

Tile abstract
-------------

The tile's views for the top come from the routed tile: the LEF once, and a Liberty view for each of SS, TT and FF,
each written in a session that loads that corner alone, from the functional constraints without their port drivers.
The LEF keeps the shapes within 2 um of the outline and closes the rest. Its writer merges the wires that meet the pins
into obstructions that also cover the pins, and the top's router then found no access to any tile pin. The abstract
step therefore cuts the M4 and M6 obstructions over the pins' reach, where the tile has no wiring, and cuts a keep-out
of one spacing beside each pin out of the M5 obstructions, where no other net of the tile can stand, so the LEF still
covers every shape of the tile that a wire of the top could meet.

Results
-------

The figures below come from one run of the flow on the RTL as it stands beside commit 699f96e, at WINDOW 4. Timing is
at the slow corner (SS, 0.63 V, 100 C) with the 5% derates and the 35 ps setup uncertainty, hold at the fast corner;
clocks are ideal up to the tree, and wires are estimated before routing and extracted after it. Top timing rests on
the tile's abstract and the SRAM's typical-only view with 10% derate, so the top's figures are estimates.

Cell counts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells after synthesis
     - flip-flops and clock gates
   * - ufd_tile
     - ufd_vertex (64)
     - 22,364
     - 2,016
   * - ufd_tile
     - ufd_halo (four banks)
     - 2,350
     - 796
   * - ufd_tile
     - ufd_peel
     - 1,406
     - 332
   * - ufd_tile
     - ufd_tile_union
     - 650
     - 124
   * - ufd_tile
     - ufd_loader
     - 631
     - 201
   * - ufd_tile
     - ufd_tile_ctrl
     - 544
     - 128
   * - ufd_tile
     - glue in ufd_tile
     - 562
     - 0
   * - ufd_tile
     - total
     - 28,507 (3,465 registers)
     -
   * - ufd_top
     - ufd_merge
     - 18,481
     - 5,021
   * - ufd_top
     - ufd_spine
     - 5,233
     - 1,629
   * - ufd_top
     - ufd_egress
     - 2,475
     - 928
   * - ufd_top
     - ufd_ahb_regs
     - 1,562
     - 519
   * - ufd_top
     - ufd_clamp
     - 1,404
     - 0
   * - ufd_top
     - ufd_round_ctrl
     - 993
     - 265
   * - ufd_top
     - ufd_mbist_collar (2)
     - 896
     - 64
   * - ufd_top
     - ufd_ingress, ufd_mbist, ufd_tap, ufd_power_ctrl and glue
     - 1,384
     - 380
   * - ufd_top
     - total
     - 32,428 (7,939 registers)
     -


Spare cells
~~~~~~~~~~~

The spares of release 1.3, as ``make check-spares`` gave them on the release layouts, beside release 1.2's:

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - farthest control register from a group of its clock
     - release 1.2
   * - ufd_tile
     - 26 on clk
     - 546 (52 flip-flops)
     - 11.6 um (u_halo/u_bank_s/i_ready)
     - 26 groups, 546 cells, 11.5 um; 0.109 mW of the tile's 1.684 mW at TT
   * - ufd_top
     - 38 on clk, 2 on hclk, 2 on tck
     - 882 (84 flip-flops)
     - 19.4 um (u_regs/cfg_round_limit[13])
     - 39 groups, 819 cells, 20.1 um; 0.203 mW of the top's 25.29 mW at TT

2% of the logic cells gives 26 groups in the tile and about 30 in the top. In the top, two groups each for hclk and
tck and the 20 um bound at the site choice raise the count (2.8% of its logic cells in release 1.3). At 1,000 ps the
top's setup repair at placement moves control registers by up to 12 um, so the top's groups are placed after that
repair: placed before it, as in release 1.2, they left u_egress/fifo_data[1][65] 32.5 um from its nearest group.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ufd_tile
     - ufd_top
   * - outline (um)
     - 119.718 x 61.290
     - 562.032 x 183.870
   * - utilization after placement
     - 52.8% of the core
     - 20.5% of the rows outside the blocks
   * - standard cells after placement
     - 29,426 (and 868 taps)
     - 48,216
   * - SLVT share
     - 0%
     - 0%
   * - scan chains
     - 1,732 and 1,733 on clk
     - 3,903 and 3,903 on clk, 72 on hclk, 48 on tck
   * - placed setup WNS / TNS at SS (ps)
     - +45.6 / 0
     - +79.7 / 0
   * - global route overflow
     - 0 (28.6% of the tracks used)
     - 0 (12.8%); the tightest gcells reach 117% of what detailed routing can fill, on 5.3% of the die
   * - clock tree
     - 259 to 285 ps, skew 26 ps
     - clk 397 to 629 ps, skew 232 ps (through the clock gates and into the tiles); hclk and tck under 3 ps
   * - routed setup WNS at SS / hold WNS at FF (ps)
     - +14.0 / +7.9
     - +35.1 / +9.2
   * - router's violations after detailed routing
     - 0
     - 0
   * - placed netlist against the RTL, scan held off
     - equivalent
     - equivalent, tiles and SRAMs compared at their pins

The label loop of the vertex units sets the tile's clock: the worst routed path runs from a growth register through the
parent choice of a neighbouring vertex, with 14 ps to spare and no SLVT cell.

A spine of 35.64 um, sized for the 864 wires at its centre, placed and routed globally as follows, against the spine of
56.97 um that the flow now derives from the peak:

.. list-table::
   :header-rows: 1

   * - spine
     - gcell edges in overflow
     - share of the die above what detailed routing can fill
     - tightest area
   * - 35.64 um (864 wires)
     - 2,487
     - 11.5%
     - (326.0, 96.9) um, 189%
   * - 56.97 um (1,380 wires)
     - 0
     - 5.3%
     - (327.2, 112.9) um, 117%

The congestion lies between slots 2 and 3 of the spine, where the plan's count of wires peaks, not at the centre.

.. figure:: figures/ufd_tile_place.png

   Placed ufd_tile, 119.7 x 61.3 um, pin edge at the top: the four halo banks in their strips along the edges and the
   vertex array between them, and the spare groups framed in red. Placement of release 1.8's layout, run tile-24,
   commit 70007a4 (``make images``).

.. figure:: figures/ufd_top_place.png

   Placed ufd_top, 562.0 x 183.9 um: the lower row at R0 and the upper row at MX facing the spine, u_rbuf in the west
   end and u_clog in the east end, the merge arbiter's cells at the spine's centre, the halo links' register stages in
   their regions at the midpoints of their pin groups, and the spare groups framed in red. Placement of release 1.8's
   layout, run top-24, commit 70007a4.

Results of the routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's own logic is 32,398 cells after synthesis in release 1.1 (31,763 in release 1.0), twice the first
  estimate of 16,000, and ufd_merge holds more than half of it. The planned size is 32,000, and its logic cells
  (31,487) stay within it.
- With the tile's views carrying their extracted wires, the top's tree meets each tile's clock pin early by the tile's
  own insertion (304.0 ps at SS). Over the top's registers and the tiles' clock pins, each counted with that
  insertion, the skew at SS is 51.2 ps, and every port register lies within 30.4 ps of the mean (make check-clocks,
  commit 069cc26).
- The top's clk chains keep each clock gate's registers together, so that few shift links cross between gated
  branches of the tree; that took the top's hold buffers from 3,356 to 2,121 (runs/top_cells.rst).
- The static drop at the dense workload's power is 0.15% inside the tile and at most 0.66% in the top's grid (VDD_AO;
  VDD_SW 0.55%, VSS 0.44%) in release 1.1, with the bumps of flow/ufd_top/bumps.csv as the sources (1.52% on VDD_SW
  in release 1.0, before the clock gating).
- One VDD_AO bump over the east end (B2_10) finds its strap 13.1 um from its centre, just past its pad.
- The equivalence proof of the routed tile takes seconds; it needs the reset (rst_n).

``make images`` draws the routed layouts below from each level's final DEF with KLayout (flow/picture.py). All six
were drawn from the build of release 1.8's release run (runs/release.rst). Standard
cells are filled in the colour of their unit, found by instance name, and the tiles and SRAMs are drawn as outlines
with their signal pins. The whole-level pictures draw the signal wires under the cells, and the close views draw each
routing layer in its own colour over the dimmed cells. Filler, decap and tap cells are left out, and each legend names
the colours.

.. figure:: figures/ufd_tile_final.png

   Routed ufd_tile, 119.7 x 61.3 um, pin edge at the top: the vertex array, the four halo banks in their strips along
   the edges (outlined), the signal pins on M5, and the spare groups framed in red. Run tile-24, commit 70007a4.

.. figure:: figures/ufd_tile_pins.png

   The north-west corner of the routed ufd_tile (x 0 to 14 um, y 54 to 62 um): the signal pins on M5 at the edge,
   reached from the core on M5 over the halo_w and halo_n strips. Run tile-24, commit 70007a4.

.. figure:: figures/ufd_top_final.png

   Routed ufd_top, 562.0 x 183.9 um: the tiles and SRAMs with their signal pins facing the spine, the channels
   between the tiles (hatched), the top's cells by unit, with the merge arbiter at the spine's centre, the halo links'
   two-entry stages in their regions, and the spare groups framed in red. Run top-24, commit 70007a4.

.. figure:: figures/ufd_top_spine.png

   The spine under the channel between u_tile_6 and u_tile_7 (x 149 to 165 um, y 113.5 to 123 um): the upper row's
   signal pins on M5, and the spine's wires on M2 to M7 over its cells. Run top-24, commit 70007a4.
