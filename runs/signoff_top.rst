Whole sign-off of ufd_top
=========================

Three whole runs of ``signoff run signoff/ufd_top.toml`` were made, on the layouts of commits 711e4ac, 8115005 and
9ef790c, each with the tile's views of the same commit. The first took 43 minutes, 20 of them in the DRC deck.

First run
---------

Slack passed in the functional modes with 54.9 ps at SS, and so did clocks, DRC, LVS, routing, equivalence, the bench
and the gate-level bench. Eight checks failed::

   FAIL  structure    fail unread_input: 26 unread inputs ... ahb_haddr[0], ahb_haddr[1], ahb_hburst[0] ...
   FAIL  crossings    fail unlisted/func: 1266 crossings with no [[crossing]] entry: hresetn (asynchronous) to ...
   FAIL  grid         fail fed/VDD_AO: has no block pin (define_pdn_grid -pins) and no power.sources
   FAIL  electrical   fail slew/func/SS: 83 pins over; worst rebuffer46/A 0.3411 ns (at most 0.32), u_spine/... /SE
   FAIL  slack        fail output_setup/scan_shift/SS: -1.9272 ns (at least 0), u_tap/mbist_control[3]$_DFFE_PN0P_/QN
                      to scan_out[10]; 8 of 187 endpoints miss
   FAIL  clocks       fail pending/*: nothing fails under the pending row ufd_top:clocks: remove the row

* The unread inputs are AHB-Lite signals that a word-wide register slave does not use (address bits 1 and 0, HBURST,
  HPROT, the NONSEQ and SEQ distinction, write data above bit 15). They are listed with that reason.
* The crossings fell into ten groups, each now entered with its scheme: the register link's request, acknowledge and
  interrupt synchronizers, its held address and data (qualified by the synchronized request) and its held response
  (qualified by the synchronized acknowledge), the TAP's MBIST_CTRL bits and the BIST status synchronizers, the two
  reset synchronizers, and three entries taken on their reason: the TAP's asynchronous reset on trst_n, scan data into
  the tiles, and the TAP's clamp release. The integration notes now require tms at 1 while trst_n rises, which makes
  the release of the TAP's reset harmless at any point of tck.
* The grid had no supply source, because the configuration did not include the generated bump map. It now does.
* The slew misses lay on the scan enable tree, 21 ps over the limit with the sign-off's own extraction. Repair after
  global route now covers slew and capacitance with a 10% margin.
* The scan_shift misses were a fault of constraints/ufd_top/scan_shift.sdc. Its bound of one core period on paths from
  tck to clk also covered the TAP's clamp release through the clamps to the switched row's scan outputs, which carry
  2 ns of output delay. The release is static during shift and now has its own exception.
* The flat timing run of the same layout (runs/flat_timing.rst) found the tile's Liberty views 170 ps fast on every
  clock-to-output arc: the views were written after an extraction that the timer never read. The stages now write the
  SPEF and read it back. With true views the top's tree meets the tiles' clock pins early by their own insertion, and
  the clocks row was removed.

Second and third runs
---------------------

The run on 8115005 was stopped after its IR check, since the RTL was about to change, so its DRC, mutants and
report were not produced. It passed structure, grid, slack, clocks and IR (1.52% at most), and left two failures: nine scan
outputs that the gates holding them low outside shift drove without a port buffer, since buffer_ports skips a net that
case analysis holds at 0, and the BIST status synchronizers, whose clear in Test-Logic-Reset had to be named under
``gated_by``. Commit 9ef790c adds a buffer after each holding gate and names the clear. The same commit carries the RTL
fix of SP-5 (a pending flush takes the queued rounds with ENABLE at 0), so the top was synthesized again.

Result
------

The run on 9ef790c gives **SIGNOFF OPEN**: 28 checks pass, and only ``levels`` is open, because the tile's own
verdict is OPEN on its rtl item (runs/signoff_tile.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - first run (711e4ac)
     - last run (9ef790c)
   * - failed checks
     - structure, crossings, grid, electrical, slack, clocks, levels, record
     - none (levels open)
   * - setup slack, functional modes at SS
     - +54.9 ps (tile views without wires)
     - +62.4 ps
   * - setup slack, scan_shift at SS
     - -1927 ps
     - +143.8 ps
   * - hold slack, worst mode and corner
     - +5.9 ps
     - +8.1 ps
   * - static drop, worst rail
     - not fed
     - 1.52% (VDD_SW), 1.19% on VDD_AO and VSS
   * - power, dense workload at TT
     - 18.0 mW, while the tile's own power run had failed
     - 53.3 mW, of which 46.4 mW in the macros (eight tiles at 4.41 mW and the SRAMs)
   * - mutants, all and control
     - 21 of 30, 13 of 20
     - 28 of 30, 17 of 20
   * - clock skew, clock latency (clk at SS)
     - not recorded
     - 44.5 ps, 567.6 ps

The DRC deck ran on 217 of the die's 1,083 windows, which the command draws, and judged none of the 165,590 markers in
the 16 rules that stock blocks also break. The SRAM paths and the SRAM power rest on the typical-only view and the
3 mW per SRAM of the specification, and are estimates. The tile is timed through its Liberty views here; the flat
comparison is in runs/flat_timing.rst.

Runs top-5 and top-6: chains grouped by clock gate
--------------------------------------------------

From commit ffc008d the top's clk chains keep the registers of each clock gate together, which cut the hold buffers
from 3,356 to 2,121 on the same netlist (runs/top_cells.rst). ``make signoff`` on clean checkouts of aa5eabe and of
1d8a451 (runs top-5 and top-6) rebuilt the same layout. Top-5, whose make target did not yet record figures, failed
one item against the figures recorded from top-4::

   FAIL  record       15 of 16 items passed
           fail wire_length_um: 7.7661e+05, recorded as 7.4677e+05 (within 1.49e+04)

The new chain order and its repairs lengthen the wires by 4%. From 1d8a451 ``make signoff`` writes each run's figures
with ``--record``, and top-6 is the run that counts (runs/release.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - top-4 (9ef790c)
     - top-6 (1d8a451)
   * - verdict
     - OPEN (levels)
     - OPEN (levels)
   * - setup slack, functional modes at SS
     - +62.4 ps
     - +70.0 ps
   * - setup slack, scan_shift at SS
     - +143.8 ps
     - +98.8 ps
   * - hold slack, worst mode and corner
     - +8.1 ps
     - +11.6 ps
   * - placed cells (the command's count)
     - 57,610
     - 58,447
   * - cell area
     - 7,638 um2
     - 7,651 um2
   * - wire length
     - 746,767 um
     - 776,610 um
   * - clock skew, clock latency (clk at SS)
     - 44.5 ps, 567.6 ps
     - 33.3 ps, 563.4 ps
   * - static drop, worst rail
     - 1.52% (VDD_SW)
     - 1.52% (VDD_SW)
   * - power, dense workload at TT
     - 53.3 mW
     - 53.4 mW

The DRC deck ran on the same 217 of 1,083 windows and judged none of the 179,096 markers in the 16 rules that stock
blocks also break.
