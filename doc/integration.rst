Integration notes
=================

longspur-ufd is delivered as one hard block, ufd_top, that contains eight placements of the hardened tile ufd_tile
and two fakeram_256x128 macros. It is bumped on a 50 um grid with three supplies, VDD_AO, VDD_SW and VSS. The upper row
of tiles is on VDD_SW, which the board switches off at distance 9 and below, and every other cell is on VDD_AO. This
note lists what the chip needs to place, power, clock, constrain and test the block. The ports and registers are
specified in `the interface <interface.rst>`_, and the floorplan and budgets in `the plan <plan.rst>`_.

Views
-----

The Makefile builds every view from a checkout with the installed tools (see tools/README.rst), and ``make handoff``
collects the views of both levels from their final databases. The files, with their corners and modes, are listed in
`Hand-off <handoff.rst>`_, Views. Figures that rest on the SRAM's typical-only view are estimates.

ufd_top carries the bumps and is the chip's top level, so no LEF or Liberty view of it is written. It is timed
through the tile's Liberty views or flat, with the tile's netlist and SPEF read under each of the instance paths
u_tile_0 to u_tile_7, because the top's SPEF holds the top's own nets alone. The tile's LEF (signal pins on M5, supply
pins on M6, obstructions on M1 to M6) and its Liberty views at SS, TT and FF are written from the routed block, the
Liberty views with its extracted wires.

The top's GDS contains the tile's layout at its eight placements. The SRAMs are the kit's fakeram_256x128, for which
the kit has a LEF, a Liberty view and a Verilog model but no layout, so the GDS holds two empty fakeram_256x128 cells
at the macros' positions and no shape of either SRAM. The chip takes the SRAM's LEF and Liberty from the kit.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - syn_valid, syn_ready, syn_data[127:0], spread over the core's height
     - M6
   * - east
     - cor_valid, cor_ready, cor_last, cor_data[127:0], spread over the core's height
     - M6
   * - south, west end
     - hclk, hresetn, ahb_*, tck, trst_n, tms, tdi, tdo, scan_en, test_mode, scan_in[19:0], scan_out[19:0]
     - M5
   * - south, centre (the channel between slots 1 and 2)
     - clk, rst_n
     - M5
   * - north
     - none
     -

The syndrome interface has 500 ps of input delay and the correction interface 555 ps of output delay at the block's
pins, since the link block sits across the die. The AHB pins have 1.0 ns each way and the test pins 2.0 ns. Every input
is budgeted for a BUFx4 driver and every output for a 10 fF load.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - supply
     - feeds
     - bumps
   * - VDD_AO
     - the top's logic, both SRAMs, the clamps, u_tile_0 to u_tile_3
     - 13, in the lower row and the spine row alternating with VSS, and at the two ends of the upper row (B2_0,
       B2_10)
   * - VDD_SW
     - u_tile_4 to u_tile_7 (the upper row)
     - 4, in the upper row over its tiles (B2_2, B2_4, B2_6, B2_8), alternating with VSS
   * - VSS
     - everything
     - 16, in every row, and each column alternates

The top's grid is an M8 and M9 mesh. Its M9 straps carry VDD_SW and VSS over the upper row's tiles, and VDD_AO and VSS
elsewhere, the ends of the upper row included. M8 carries VDD_AO and VSS over the whole die, and over the upper row
every third strap is VDD_SW. M8 and M9 carry no signals. The bump map (Hand-off, Supplies, bumps and IR drop) gives
each bump's name, net and position. Both supplies are at the kit's nominal 0.7 V and need no level shifters.

The static-drop limit is 3% per rail at 1.25 times the dense workload's power with all eight tiles decoding, each SRAM
counted at 3 mW. At the workload's own power that is 2.4%, shared as 2.0% in the top's grid (bumps to tile and cell
pins) and 0.4% inside each tile (its M6 pins to its cells), because the two drops add. A chip that feeds the bumps
through its own package or grid must leave these figures to the block or move the split.

Power-up and power-down
-----------------------

VDD_AO must be on whenever the block is used. The switched row is sequenced by the POWER register, with a software
step between each board and register action.

.. list-table::
   :header-rows: 1

   * - step
     - power-up of the switched row
     - power-down of the switched row
   * - 1
     - VDD_SW on, wait for it to settle
     - stop at an idle decoder with DIST at 9 or below, write POWER = 0x7
   * - 2
     - POWER = 0x1, row clock on
     - POWER = 0x3, clamps closed
   * - 3
     - POWER = 0x3, reset released after 16 row clock cycles
     - POWER = 0x1, row reset asserted
   * - 4
     - POWER = 0x7, clamps open
     - POWER = 0x0, row clock off
   * - 5
     - POWER = 0xF while idle, then DIST above 9 if wanted
     - VDD_SW off

After a core reset the row is clamped, held in reset and unclocked, whatever VDD_SW is. The tiles come up in
synchronous reset.

Clamps
------

Every output of u_tile_4 to u_tile_7 passes an AND2 clamp (350 a tile, 1,400 in all) in PD_AO, which holds it at 0
while its enable is 0. The clamps are RTL instances of the wrapper ufd_iso_and, placed in the spine beside each
switched tile's pin edge. The clamps of u_tile_N take their own enable, ``u_power/clamp_enable[N-4]``, which comes
from POWER.CLAMP_RELEASE, delayed until the row's reset is released, and from the TAP's CLAMP_TEST_RELEASE bit while
test_mode is 1, so the four enables are always equal. Both sources reset to clamped. The UPF describes the clamps as
built, with one isolation strategy for each switched tile (iso_sw_4 to iso_sw_7). Each strategy is restricted to the
outputs of its tile with ``-elements``, names that tile's enable as its isolation signal and lists the AND2 cells of
drive x2, x4 and x6 in R and L that the router can leave on a clamp. The strategies must not be implemented again.
The project's UPF check holds the synthesized and final netlists to them (Project checks, Power intent). Inputs of
the switched tiles need no clamp, since an unpowered input only sees always-on drivers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - notes
   * - clk
     - 1.0 ns
     - twice the 500 MHz digitizer clock; the design also serves 1.1111 ns (twice 450 MHz)
     - the switched row gets it through a clock gate whose SE is scan_en
   * - hclk
     - 2.5 ns
     - asynchronous to clk and tck
     - register port; the register file itself runs on clk
   * - tck
     - 10 ns
     - asynchronous to clk and hclk
     - TAP; status and control cross by two-flop synchronizers

Every clock has 35 ps of setup and 8 ps of hold uncertainty. In scan shift all three run at 10 ns. The register port
only works while clk runs.

The TAP resets asynchronously on trst_n. The test equipment must hold tms at 1 while trst_n rises, because in
Test-Logic-Reset with tms at 1 every TAP flip-flop keeps its reset value, so a release close to a tck edge is
harmless. rst_n and hresetn each enter a two-flop synchronizer as data, so both the assertion and the release take
hold at the third rising edge of their clock.

Constraints per mode
--------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - notes
   * - func
     - clk 1.0 ns, hclk 2.5 ns, tck 10 ns
     - scan_en 0, test_mode 0
     - crossings and asynchronous reset inputs bounded at 1.0 ns, hold not checked on them; SRAM paths derated 10%
   * - func_swoff
     - as func
     - as func, and the clamp enables 0
     - the switched tiles' outputs reach the always-on logic as constant zeros and their paths are untimed
   * - mbist
     - as func
     - as func, with both SRAM collars selected
     - the macros' inputs are timed from the test engine
   * - scan_shift
     - all three at 10 ns
     - scan_en 1, test_mode 1
     - every port at 2.0 ns; crossings keep their 1.0 ns bound

Every mode uses a 5% derate on cells and nets, early and late, and counts port delays from the mean clock arrival at
the port registers. The tile's own constraints (func and scan_shift) give the top 0.667 ns of every signal port's cycle,
as derived in the plan.

Scan chains
-----------

Scan replaces every flip-flop with SDFH and stitches by placement. A chain stays inside one power domain and one clock
domain. The TAP controller, its instruction register, its MBIST_CTRL update register and its tdo register use
asynchronous-reset flip-flops on trst_n and are on no chain. Every scan_out pin is gated with scan_en, so it reads 0
outside shift.

.. list-table::
   :header-rows: 1

   * - chains
     - contents
     - domain
   * - 2k and 2k+1, for k = 0 to 3
     - tile u_tile_k
     - PD_AO, clk
   * - 2k and 2k+1, for k = 4 to 7
     - tile u_tile_k, scan_out through its clamps
     - PD_SW, gated row clock
   * - 16, 17
     - the top's clk logic
     - PD_AO, clk
   * - 18
     - the top's hclk logic
     - PD_AO, hclk
   * - 19
     - the top's tck logic (TAP shift registers and status synchronizers)
     - PD_AO, tck

Scan runs with test_mode and scan_en at 1. With VDD_SW on, the TAP's CLAMP_TEST_RELEASE is set to 1 first, so that
chains 8 to 15 reach their scan_out pins. With VDD_SW off, the bit stays 0, chains 8 to 15 read 0, and only the other
chains are used. The switched row's clock gate opens on scan_en, so shift reaches the row.
