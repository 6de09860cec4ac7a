Metal-only change of release 1.2.1
==================================

Release 1.2.1 adds STATUS[16] ROW_READY and the EVENTS register (CLOG_FULL_SEEN) to u_regs (doc/interface.rst,
Register map) on release 1.2's routed top, in metal and vias alone. ``make eco-top`` archives commit 9ff3a4d into
build/base-1.2, builds release 1.2 there with its own flow, proves the nets that the patch taps (``make eco-nets``),
and runs flow/ufd_top/eco_patch.tcl through flow/ufd_top/eco_metal.tcl on the routed database. The tile is not
touched: ``make check-base-tile`` finds its eight views equal to the current build's, byte for byte.

The patch
---------

The RTL change is a read of row_ready_q at index 3, a read of the new flag at index 14, and the flag's next value,
rst_n and (clog_full_q or the flag and not a clearing write). Release 1.2's netlist already held every term that this
needs: the EXECUTE-and-reset enable of response_data, the window hit, the write strobe, link_addr[2] and [3], the
index decodes of 2, 6, 10, 14 and of 3, and the outputs of link_wdata[0], clog_full_q and row_ready_q. Thirteen spares
of groups 02 and 09, the groups nearest response_data and clog_full_q, combine them: two NAND2, four NOR2, an INV, an
AOI22 used as a NOR2, three AO22 (two as OR gates in front of response_data[0] and [16]), an AOI21 with the reset, and
the flip-flop spare_09_dff_0, which keeps its clock leaf, scan enable and place in its chain. No cell was added or
moved, and none of the paths needed the group's hold buffers.

The router rerouted 34 nets: the 30 whose pins changed (17 of the spare groups, 13 of release 1.2) and four
neighbours that it moved aside (_3053_, u_rbuf_collar/_0127_, u_regs/_0452_, u_regs/_1507_). Detailed routing ended
with no violation after one repair pass. The stage takes about two minutes on 8 threads.

.. code-block:: text

   eco: 30 nets routed again
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   eco setup_wns_ps 31.0 setup_tns_ps 0.0 hold_wns_ps 5.0 slvt_pct 0.0

``make eco-paths`` gives the slack of the paths through the used spares on the stage's own extraction: the worst
setup is +129.2 ps through spare_02_ao22_1 (ROW_READY into response_data[16]) and the worst hold +33.5 ps through
spare_09_aoi21 (the flag's next value).

The first patch, and what the review found
-------------------------------------------

The nets were first found by matching random simulation words of release 1.2's netlist (scripts/eco_nets.py). The
reset tap so chosen, net11100, is a buffer of max_cycles' clear term, !rst_n or a read of MAX_CYCLES with no step
ending, which 1,024 random patterns did not separate from !rst_n. On that patch the frozen check and the rtl check
passed, but equiv failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 63 s
           fail registers: 1 of 7987 registers' next states differ from the synthesised netlist: spare_09_dff_0

The review of the change (doc/design_review.rst, EV-1) showed the failing case: with the flag set and the log
drained, a read of MAX_CYCLES cleared it. The fix takes the reset from u_regs/_0527_, the inverter of the core reset's
tree 7 um from group 09, and every tap is now proved by enumeration of its cone's registers before the stage runs
(flow/ufd_top/eco_taps.txt, 11 of 11 proved); ``make eco-nets-fails`` shows the proof refusing net11100. The new
testbench reads every mapped offset with the flag set, and fails on the first patch.

Equivalence after the change
----------------------------

The flag's register is spare_09_dff_0 in the layout and u_regs.clog_full_seen in the RTL. equiv compares the final
netlist with the resynthesised RTL, flattened and with that one register renamed to the spare
(flow/ufd_top/eco_reference.tcl), so every point is proved; rtl lists the RTL's register under [[retimed]].

Results
-------

The whole sign-off of the top on the working build of commit 1af1374 passed every check but levels, which failed
only because the tile's report on that build predates the RTL change; the release run (runs/release.rst) signs off
both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
   * - frozen check
     - none
     - pass: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 34
   * - spares used, left (top)
     - 0, 819
     - 13, 806
   * - setup, hold at the top
     - +47.3 ps, +4.7 ps
     - +47.3 ps, +4.7 ps
   * - setup, hold flat
     - +31.0 ps, +5.7 ps
     - +31.0 ps, +5.7 ps
   * - power at TT, top
     - 25.29 mW
     - 25.29 mW
   * - synthesized cells of the top
     - 32,398
     - 32,402
   * - router violations after the change
     - 0
     - 0

The frozen check's failing twin, ``make check-frozen-fails``, moves spare_02_xor2 by one site in a copy of the final
DEF and is refused:

.. code-block:: text

   FAIL  frozen       22 of 23 items passed, 153 s
           fail base_layers: 2 changes: spare_02_xor2 (XOR2x1_ASAP7_75t_L gone from 15.444 4.59 MX), spare_02_xor2 (XOR2x1_ASAP7_75t_L new at 15.498 4.59 MX)

A first version of that twin moved the same cell while the except list named the groups' nets by wildcard
(spare_02_*), which also covered the cells, and the check passed it. The except list now names each net, so a moved
spare is judged like any other cell.
