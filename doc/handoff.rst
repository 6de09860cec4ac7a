Hand-off
========

longspur-ufd goes to chip integration as two levels of layout. ufd_top is the decoder with its spine, periphery, two
SRAMs and eight placements of ufd_tile, and ufd_tile is the hardened tile. ``make handoff`` takes the views of both
levels from their final databases and collects them in build/handoff/ufd_tile and build/handoff/ufd_top, each folder
with a manifest. The ports and registers are specified in `the interface <interface.rst>`_, and the pins, clamps,
clocks and constraints are described in `the integration notes <integration.rst>`_. The figures of the release are
those of the README's table of targets and measured results. Release 1.3 is the 1.0 GHz speed grade: both levels'
views are timed with the core clock at 1,000 ps (constraints/\*/func.sdc), hclk at 2,500 ps and tck at 10,000 ps, and
both levels were laid out afresh from the RTL of release 1.2.1, whose register fields STATUS[16] and EVENTS are in the
interface's register map. The tile keeps release 1.1's outline and pins, and the top its floorplan and bump map. Release 1.4 keeps the RTL
and the tile's layout of release 1.3 (its GDS is the same byte for byte) and lays the top out again, with each halo
link's register stage placed at the midpoint of its two pin groups, so that the top keeps within the share of every
path that the tile's budget leaves to it (section The tile's boundary).

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corners or modes
   * - ufd_tile/ufd_tile.gds
     - the routed tile with the kit's standard cells merged in
     -
   * - ufd_tile/ufd_tile.lef
     - abstract of the routed tile, signal pins on M5 along the north edge, supply pins on the M6 straps,
       obstructions on M1 to M6
     -
   * - ufd_tile/ufd_tile_ss.lib, ufd_tile_tt.lib, ufd_tile_ff.lib
     - timing model of the routed tile with its extracted wires, written from the functional constraints without their
       port drivers
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), each in func
   * - ufd_tile/ufd_tile.v
     - final netlist, flat, with the scan chains stitched
     -
   * - ufd_tile/ufd_tile_ss.spef, ufd_tile_tt.spef, ufd_tile_ff.spef
     - extracted wires of the final layout
     - SS, TT, FF
   * - ufd_tile/ufd_tile_func.sdc, ufd_tile_scan_shift.sdc
     - constraints of each mode, as the timer read them over the SS parasitics
     - func, scan_shift
   * - ufd_top/ufd_top.gds
     - the routed top with the tile's GDS merged in at its eight placements and the kit's standard cells; the two SRAMs
       are empty cells
     -
   * - ufd_top/ufd_top.v
     - final netlist, flat, with u_tile_0 to u_tile_7 as ufd_tile instances and the SRAMs as fakeram_256x128 instances
       (``\u_rbuf/u_macro`` and ``\u_clog/u_macro``)
     -
   * - ufd_top/ufd_top_ss.spef, ufd_top_tt.spef, ufd_top_ff.spef
     - extracted wires of the top's own nets
     - SS, TT, FF
   * - ufd_top/ufd_top_func.sdc, ufd_top_func_swoff.sdc, ufd_top_scan_shift.sdc, ufd_top_mbist.sdc
     - constraints of each mode, as the timer read them over the SS parasitics
     - func, func_swoff, scan_shift, mbist
   * - ufd_top/ufd_top.upf
     - the power intent, PD_AO and PD_SW with the clamps' isolation strategies
     - power states all_on and switched_off
   * - ufd_top/bumps.csv
     - the bump map, one bump a line
     -
   * - ufd_top/bumps.toml
     - the M9 feed points of each bump, which the sign-off reads as its supply sources
     -
   * - ufd_tile/ufd_tile_chains.txt, ufd_top/ufd_top_chains.txt
     - the scan chains of each level, one line a chain with its pins, clock, length and flip-flops in shift order
     -
   * - ufd_top/fakeram_256x128.v
     - the project's simulation model of the SRAM macro
     -
   * - manifest.tsv, in each folder
     - name, size in bytes, SHA-256 and commit of every other file of the folder
     -

The SRAMs are the kit's fakeram_256x128, which has a LEF, a Liberty view at the typical corner only and a Verilog
model, but no layout. The top's GDS is written with that cell allowed to be empty, so it holds two instances of an
empty fakeram_256x128 cell at the macros' positions and no shape of either SRAM. The chip takes the SRAM's LEF and
Liberty from the kit. Simulation of the netlists needs the project's own model of the macro, which the folder holds, because the kit's
model does not serve (Periphery, SRAM model).

No LEF or Liberty of ufd_top is written. The top is handed over as layout, netlist, parasitics and constraints. It is
timed either through the tile's Liberty views or flat, with the tile's netlist and SPEF. The top's SPEF holds the top's
own nets alone, so a flat timing run reads the tile's SPEF of the same corner under each of the instance paths
u_tile_0 to u_tile_7, as the project's flat timing check does (Project checks, Flat timing). The kit has one set of
extraction rules, so the three SPEF files of a level carry the same resistances and capacitances to within rounding,
and the corners differ in the cells' Liberty views alone.

Each SDC is the committed constraint file of the mode, read over the SS parasitics of the final layout and written
back. The procedure that counts port delays from the mean clock arrival is resolved in the written file, where each port
delay names the clock pin of a reference register with ``-reference_pin``, so the file sources nothing. Its times
are in picoseconds. The GDS is at drawn size, with a database unit of 0.25 nm, and the LEF at 1,000 units a micron.

Manifest
--------

Each folder has a manifest.tsv with one line for each file: its name, its size in bytes, its SHA-256 and the commit of
the checkout that ran ``make handoff``. A commit that ends in ``-modified`` means that tracked files outside runs/
differed from that commit, and such a folder is no release. The run records in runs/ build nothing, and ``make
signoff`` writes its figures there. ``make handoff`` first requires the committed bump map to equal the one
that the floorplan gives (``make bumps``), and it fails when a view is missing or empty. ``make handoff-fails`` shows
the manifest refusing a folder with an empty netlist.

The tile's boundary
-------------------

The tile's constraints (constraints/ufd_tile/func.sdc) give each of its data ports a budget of 400 ps of the 1,000 ps
period, counted from the mean clock arrival at the tile's registers, and leave the other 600 ps of every path
between a tile pin and a top register to the top. From release 1.4 the top keeps within that share on its final
layout, and ``make check-budgets`` holds it there: it reads every such path at SS in func mode, with each tile as a
macro by its SS view and the top's wires extracted, counts from each tile's clock pin plus the tile's own mean
insertion behind it (335.3 ps), and fails if any pin's share of the top exceeds 600 ps (doc/plan.rst, Release 1.4,
for the method). On the release layout every one of the 3,352 budgeted pins is within it; the classes and their
worst shares are in the README's table for release 1.4.

So the integrator may rely on this: a new tile layout, a metal-only fix of the tile among them, that meets the tile's
own constraints at every corner, keeps its clock insertion, outline and pins, and is timed from constraints without
port drivers, meets setup at the top on every path across the tile's boundary without a new top layout. Release 1.3
did not give this: there the top spent up to 797.1 ps of such paths and passed only because the tile used about half
its budget. The guarantee covers setup at SS in func mode, the mode that sets the budgets. Hold at the boundary is
not budgeted; it is met by the top's own hold repair against the tile's FF view, so a changed tile needs the top
timed again at FF (``signoff run --only slack`` on the top with the new views). A tile whose mean insertion moves
changes the shares of its inputs and of its outputs by that amount in opposite directions, so make check-budgets
must then run again with the new tile.

The tile's timing views are written one corner in a session (flow/ufd_tile/abstract.tcl), so that the FF view
carries the fast clock-to-output and the top's hold is judged against it.

Supplies, bumps and IR drop
---------------------------

VDD_AO and VDD_SW are both at the kit's nominal 0.7 V and share VSS. The UPF's power states are all_on and
switched_off, in which VDD_SW alone is off. What each supply feeds, and how the static-drop limit is shared between the
top's grid and the tiles, are given in Integration notes, Supplies and bumps.

bumps.csv lists 33 bumps on a 50 um grid centred on the die, 11 columns at x = 31.016 to 531.016 um by 3 rows at
y = 41.935 um (over the lower row of tiles), 91.935 um (over the spine) and 141.935 um (over the upper row), each with
a 24 um pad. A bump is named B<row>_<column>, with row 0 in the south and column 0 in the west. Supply and VSS bumps
alternate along every row and every column. A supply bump over the upper row is VDD_SW, except the two at its ends
(B2_0 and B2_10), which stand over the SRAM end regions and are VDD_AO. Each line gives the bump's net, centre, pad,
the number of M9 feed points under its pad and the reach of its landing, which is half the pad. B2_10 alone has no
strap of its net under its pad, and its landing must reach the strap 13.14 um from its centre.

The drops below are static, at the dense workload's own power at 1.0 GHz, with each SRAM counted at 3 mW. They come
from the release run of release 1.4 (runs tile-19 and top-19 and ``make check-ir-split`` there). The tile's VDD drop
adds to the top's VDD_AO and VDD_SW drops, and its VSS drop to the top's VSS drop.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - M9 feed points
     - drop in the top's grid
     - drop inside a tile
   * - VDD_AO
     - 13
     - 58
     - 0.67%
     - 0.15% (the tile's VDD, tiles 0 to 3)
   * - VDD_SW
     - 4
     - 30
     - 0.64%
     - 0.15% (the tile's VDD, tiles 4 to 7)
   * - VSS
     - 16
     - 93
     - 0.50%
     - 0.13%

The largest sum is on VDD_AO, 0.82% at the workload's power and 1.02% at 1.25 times that power, against the
specification's 3% (Project checks, Results). Release 1.3 had 0.82% and 1.03%, release 1.2.1 at 0.9 GHz 0.79% and 0.99%, and release 1.0, before
the clock gating, 2.07% on VDD_SW.

Switching VDD_SW
----------------

The board and software switch the upper row together, in the order of the table in Integration notes, Power-up and
power-down, whose register steps are specified in Interface, Switched row. VDD_AO must stay on whenever the block is used. VDD_SW
may change only while POWER reads 0, with the row clock off, the row's reset held and the clamps closed, which is the
state after a core reset and after the last register step of a power-down.

The clamps and their enables are described in Integration notes, Clamps. In the UPF, strategy iso_sw_N names
``u_power/clamp_enable[N-4]`` as the isolation signal of u_tile_N, with clamp value 0, the enable low to isolate and
the clamps in the parent domain. The strategies describe clamps that are already in the netlist and must not be
implemented again. In the flat final netlist an enable is no longer a pin but the net that flattening named after the
parent's net, and the project's UPF check records that net and its driving cell for each enable (Project checks, Power
intent).

Scan chains
-----------

Chain n runs from scan_in[n] to scan_out[n], and both pins are timed against the clock of the chain. How the chains
are shifted, with VDD_SW on and off, is described in Integration notes, Scan chains, and their constraints in
Integration notes, Constraints per mode. Every scan flip-flop has an inverted output only, so a chain of odd length
returns its pattern inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - contents
     - length
     - clock
     - domain
     - pattern at scan_out
   * - 0, 2, 4, 6
     - chain 0 of u_tile_0 to u_tile_3
     - 1,732
     - clk
     - PD_AO
     - as shifted in
   * - 1, 3, 5, 7
     - chain 1 of u_tile_0 to u_tile_3
     - 1,733
     - clk
     - PD_AO
     - inverted
   * - 8, 10, 12, 14
     - chain 0 of u_tile_4 to u_tile_7, out through the clamps
     - 1,732
     - clk through the row clock gate
     - PD_SW
     - as shifted in
   * - 9, 11, 13, 15
     - chain 1 of u_tile_4 to u_tile_7, out through the clamps
     - 1,733
     - clk through the row clock gate
     - PD_SW
     - inverted
   * - 16, 17
     - the top's clk logic
     - 3,903 each
     - clk
     - PD_AO
     - inverted
   * - 18
     - the top's hclk logic
     - 72
     - hclk
     - PD_AO
     - as shifted in
   * - 19
     - the top's tck logic
     - 48
     - tck
     - PD_AO
     - as shifted in

The lengths are those of the chain lists that placement writes, build/ufd_tile/chains.txt and
build/ufd_top/chains.txt. Each line of a list gives the scan input, the scan output, the clock, the length and the
flip-flops from scan input to scan output. Tile chain i of u_tile_k is top chain 2k + i. The chain lists are not part of
the hand-off folders.

Test access port and memory BIST
--------------------------------

The TAP's instructions and registers are specified in Interface, Test access port, and the conditions, order and
length of a BIST run in Interface, Memory BIST and in Periphery, Memory BIST. The procedure below tests both SRAMs. It
is the one that ``make check-bist`` runs on the final netlists (Project checks, Memory test).

.. list-table::
   :header-rows: 1

   * - step
     - port
     - action
     - expected
   * - 1
     - syndrome, correction
     - stop the syndrome stream and let every record leave
     - STATUS.IDLE 1 and STATUS.COUNT 0
   * - 2
     - AHB
     - write BIST_CTRL = 0x1 (CORE_ENABLE)
     - BIST_CTRL reads 0x1
   * - 3
     - TAP
     - Test-Logic-Reset, instruction 0x2 (MBIST_CTRL), shift 0x7 (START, SELECT_RBUF and SELECT_CLOG)
     -
   * - 4
     - TAP
     - instruction 0x3 (MBIST_STATUS), shift its 8 bits until done (bit 1) reads 1
     - busy (bit 0) is 1 for 5,650 clk cycles
   * - 5
     - TAP
     - the last status shifted out
     - 0x16: done, pass rbuf and pass clog at 1, busy and both fail bits at 0
   * - 6
     - AHB
     - read STATUS
     - BIST_BUSY 0, BIST_PASS 1, BIST_FAIL 0
   * - 7
     - TAP
     - shift MBIST_CTRL = 0x0 before a further run
     -

A fail bit at 1 marks a mismatch in that SRAM. STATUS.BIST_FAIL is then 1 and BIST_PASS 0.

Resets
------

Each clock domain has its own reset and can be reset alone. What each reset does, when it takes hold and the first
transfer after it are specified in the sections that the table names, together with what the chip must do at the pins.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - specified in
   * - rst_n
     - clk: the tiles, the core, the register file, the BIST engine and the power control
     - Interface, Resets
   * - hresetn
     - hclk: the AHB slave and the interrupt synchronizer
     - Interface, Resets, and Periphery, Resets and the first transfer after them
   * - trst_n, or five tck cycles with tms at 1
     - tck: the TAP controller, its instruction register and MBIST_CTRL
     - Interface, Resets, and Integration notes, Clocks
   * - POWER bits 0 and 1
     - the gated row clock: u_tile_4 to u_tile_7
     - Interface, Switched row, and Periphery, Power control and clamps

Flat timing and crosstalk
-------------------------

The chip's own timing is ``make flat-timing``: both levels' hand-off netlists and SPEF, the tiles as modules under
their instance paths, one mode and corner a session with the committed SDC. From release 1.5 it times each input of a
gate alone, as the kit's Liberty tables are characterized and as the sign-off does. The router's default model of
inputs that switch together added 39.1 ps to the top's worst path in release 1.4's flat run, where a simulation of
the gates with the kit's device models gave 2.6 ps at the path's own arrivals (runs/flat_timing.rst, Release 1.5).
``make path-agreement`` times the top's worst paths clear of the tiles on the top alone from its final database and
flat, both ways, and holds them within 5 ps, so the flat figure and the top's own agree wherever the tiles play no
part. The integrator may rely on the flat figures of the README for the whole chip at SS and FF, with couplings
counted once, as in the sign-off. The project's extraction reads the top's worst path about 6 ps slower than the
sign-off's, so the flat figures are the more cautious. To repeat: ``make views flat-timing path-agreement`` after
``make final-tile abstract-tile final-top``.

Crosstalk is not judged by the sign-off. ``make check-crosstalk`` is the project's own bound: both levels extracted
with every coupling by pair, the chip timed flat with each coupling doubled on late paths and left out on early ones,
and a glitch bound on every net that must stay quiet (clocks, asynchronous resets, clock-gate and scan enables, the
clamps' enables, held tile and SRAM pins) against the kit's least noise margin (doc/checks.rst, Crosstalk). It fails
on the release layouts, inside the tiles as well as at the top, by -457.1 ps of setup and -114.4 ps of hold, with
2,186 quiet nets over the margin. The bound takes every aggressor as switching at the worst instant, so it says how
much margin coupling could take, not that the chip fails; but it also means that the release's timing margins do not
cover coupling, and an integrator who needs crosstalk signed off must run a timing-window noise analysis on the hand-off
SPEF or the final databases. The couplings are in the hand-off SPEF only as ground capacitance; ``make check-crosstalk``
writes files with every pair into build/crosstalk.

Sign-off
--------

The release's whole sign-off runs, in ``make signoff`` on the layouts of release 1.5 at 1,000 ps, give SIGNOFF PASS
at both levels (Release runs, Release 1.5). The table lists what they and the project's checks covered and what they
left out.

.. list-table::
   :header-rows: 1

   * - area
     - checked
     - not checked, or an estimate
   * - timing
     - every mode of each level, setup and hold at SS, TT and FF, with extracted wires and 5% derate; the top flat
       across the hierarchy at SS and FF
     - The slow and fast corners share one set of wire resistances and capacitances, since the kit has one set of
       extraction rules. The SRAM paths rest on the typical-only view with 10% derate and are estimates. The sign-off
       times the top through the tile's Liberty views, and the flat check through its netlist and SPEF.
   * - power and IR
     - power of the dense workload at TT from the final netlists, and the static drop of each rail fed from the bump
       map
     - Each SRAM is counted at the specification's 3 mW beside its Liberty figure, so the SRAMs' power and their share
       of the drop are estimates. No dynamic drop or electromigration is analysed.
   * - DRC
     - the GDS against the database, and the flow's deck on the windows that the command draws: 36 of the tile's 84
       windows and 217 of the top's 1,083 in a whole run; 31 draws of the tile's GDS, unchanged since release 1.3
       (all 84 of its windows), and 4 draws of the top's 1.5 GDS (438 of its 1,083 windows)
     - The top's other windows were not checked (runs/drc.rst). Markers in the rules that stock ASAP7 blocks also break (12 rules at the tile, 16 at the top)
       are counted and not judged.
   * - LVS
     - the metal and vias of the GDS traced to every pin and port, with opens, shorts and well taps
     - No device is extracted, since the kit has no LVS deck. The SRAMs are black boxes taken as their LEF pins, and at
       the top each tile is traced to its pins and checked at its own level.
   * - antennas
     -
     - Not judged, since the kit has no antenna rules.
   * - equivalence
     - the final netlists against the RTL with scan held off, every register of the top proved
     - The scan paths are covered by the scan shift simulation. The clock gates' effect at the ports is covered by the
       lockstep run against the ungated RTL (``make check-gating``), not by the equivalence proof.
   * - project checks
     - power intent, SLVT share, clock windows and the arbiter's spread, reset state, d = 9 with the row off, BIST,
       scan shift, register states, flat timing and the path agreement, the IR split, the tile's views against their
       tables and the top's share of each tile port path (check-budgets), all passing (Project checks, Results)
     - The crosstalk bound (check-crosstalk) fails and is the project's estimate, not the sign-off's (Flat timing and
       crosstalk, above).

signoff/pending holds no row of the command's items. It holds two rows of the project's own: drc-draws-top, for the
top's windows that no draw has checked yet, and check-crosstalk, and ``signoff run --release`` passes at both levels (Release
runs, Release 1.5). The other open points and known limits,
among them the mutant survivors, are listed in the README.
