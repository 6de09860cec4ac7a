The 1.0 GHz speed grade
=======================

Release 1.3 moves the core clock from 1,111.1 ps to 1,000 ps with every other constraint as it was. Release 1.2.1's
routed layouts, timed at the new period, failed setup at SS by 76.3 ps at the tile (the vertex label loop) and by
80.1 ps at the top (the merge arbiter), and at no other corner, mode or check (doc/plan.rst, Speed grade of release
1.3). Both levels were synthesized and laid out again at 1,000 ps. The tile kept its outline and pins, and the top its
floorplan.

The class table of the plan was made on a build of release 1.2.1 (a checkout of de41bb2, whose layouts equal
1af1374's, with the three lines of the period changed), by the sessions of scripts/sta_endpoints.tcl and the
classifier scripts/path_classes.py, one corner a session, with R naming that checkout::

   make path-classes PATHS_FLOW=$R PATHS_TILE_DB=$R/build/ufd_tile/final.odb \
       PATHS_TOP_DB=$R/build/ufd_top_eco/final.odb PATHS_TILE_VIEWS=$R/build/ufd_tile/views \
       PATHS_TOP_VIEWS=$R/build/ufd_top_eco/views PATHS_OUT=build/paths-1.2.1

Its 20 sessions took 76 s and found 7,884 failing endpoints in 17 classes, none outside a class. The worst setup
slack at SS was -76.3 ps at the tile, -80.1 ps at the top and -80.1 ps flat (func), and nothing failed at FF or in
scan shift. ``make path-classes-fails`` shows the classifier refusing a line that lacks a field.

Runs
----

Each run is the flow from synthesis at the commit named, with the flow's own slack of each stage (setup at SS, hold
at FF, estimates before routing and the flow's extraction after it), then the sign-off's timing where it was run.

.. list-table::
   :header-rows: 1

   * - run, commit
     - change
     - place, cts, route setup (ps)
     - sign-off setup, hold (ps)
     - SLVT
     - what limited it
   * - tile-a, 6e4ea9b
     - the new period alone
     - +23.0, -17.3, -19.0
     - not run
     - 0%
     - rst_n into the peel unit's and the south halo bank's clock gates, all LVT
   * - tile-b, c0fda6d
     - setup repair after the tree and on global routes aims 10 ps past zero, then lets SLVT swap where that misses
     - +23.0, +9.2, +7.3
     - +11.0, +8.7
     - 11.7%
     - the swap changed cells on every path under the margin, most of them meeting already
   * - tile-c, c0fda6d with this change
     - SLVT swaps on the cells of failing paths alone
     - +23.0, +3.1, +2.9
     - +7.2, +8.0
     - 0.3%
     -
   * - tile-d, 2622e3e
     - a repair on the extracted wires after detailed routing
     - +23.0, +3.1, +6.0
     - +9.6, +12.6
     - 0.28%
     - whole sign-off: every check but record passes
   * - top-a, c0fda6d
     - the new period, with tile-b's repairs
     - +27.6, +13.0, route failed
     - not run
     -
     - 15,786 routing violations around the arbiter (x = 300 to 360 um); see below
   * - top-b, c0fda6d with these changes
     - routing-driven global placement; SLVT swaps on failing paths alone
     - +30.5, +12.1, -27.4
     - -0.8, +10.4
     - 0.4%
     - syn_data[41] into u_ingress through eight hold buffers; trst_n without a port buffer
   * - top-c, 2622e3e
     - input pins' nets kept as buffer_ports leaves them; a repair on the extracted wires after detailed routing
     - +6.5, -36.4, +6.4
     - +4.5, +10.7
     - 0.10%
     - whole sign-off (top-17): every check but levels and record passes; make check-spares fails, one egress
       register 32.5 um from its nearest spare group
   * - top-e, bdb219b's parent with the spares placed after the placement's setup repair
     - spare groups placed after the setup repair
     - +13.5, -49.8, +7.2
     - -4.5, not kept
     - 0%
     - cor_ready into u_egress/clockgate$_78 (20 endpoints, -55 ps in all), and 37 scan enable pins at 0.3214 ns
       against a slew limit of 0.32 ns
   * - top-f, bdb219b with this change
     - the routed repair at the top aims 15 ps past zero and keeps 10% of the slew and load limits in hand
     - +13.5, -49.8, +20.0
     - +2.6, +5.4
     - 0.01%
     - the same 37 scan enable pins at 0.3214 ns
   * - top-g, with this change
     - 20% of the slew limits kept in hand on global routes
     - +13.5, -49.8, +23.1
     - passed, not kept
     - 0%
     - the same 37 pins at 0.3213 ns: repair passes over the scan enable's nets, which the func mode holds at 0
   * - top-h, with this change
     - the case analysis of scan_en and test_mode lifted for the repair on global routes
     - +13.5, -49.8, +0.3
     - -13.6, not kept
     - 0.03%
     - every slew met; syn_valid into u_ingress/syn_ready, behind two hold buffers on the input's net
   * - top-i, 745e770 (release 1.3)
     - SLVT open to the routed repair
     - +13.5, -49.8, +36.7
     - +20.7, +4.6 (release run top-18)
     - 0.25%
     - the release layout; the sign-off's timing passed, with every slew and clock check met

Routing at the top's centre
---------------------------

The first top layout at 1,000 ps, top-a, placed by timing alone, had 6.5% of the die over what detailed routing can
fill after placement (4.6% for release 1.2), with the tightest gcells at (313.5, 76.4) um among the arbiter's root
table and forest. Repair on global routes then added 12,682 electrical buffers and resized 31,000 cells, 10,594 of
them to a faster threshold on paths that met already, which broke hold on 131 endpoints and took 3,199 hold buffers.
The global route then overflowed by 7,488, detailed routing stopped with 15,786 violations (shorts on M2, M4 and M6),
and 13,900 of them lay in x = 300 to 360 um, y = 60 to 120 um.

Two changes at the cause: global placement is driven by routing as well as by timing, which left 4.5% of the die
over capacity with the tightest gcell at 119%, and 898 mm of wire at placement against 978 mm; and the SLVT swap
touches only the cells of paths that still fail. top-b then routed with no violation.

::

   top-a  [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 147% near (313.5, 88.9) um
          [WARNING DRT-9910] 15786 violations are left after 11 rounds; this layout does not close.
   top-b  [INFO GRT-9011] Tightest area (272.5, 60.4) (274.7, 62.7) um: 119% of what detailed routing can fill; 4.5% of the die is above 100%.
          [INFO DRT-0199]   Number of violations = 0.

The last miss
-------------

top-b's sign-off timing missed by 0.8 ps on one endpoint, syn_data[41] to u_ingress/write_data[41], whose port net
had gained eight hold buffers (about 300 ps at SS) while the same path has 89 ps of hold slack at FF in the sign-off.
The same run failed the electrical check on trst_n, whose port buffer a repair had taken out. top-c keeps the nets
from the input pins to their buffers as buffer_ports leaves them, and repairs on the extracted wires after detailed
routing, which removes what hold does not need and routes each round again. It passes the sign-off's timing at
+4.5 ps setup and +10.7 ps hold, with every clock check met (port registers within 17.0 ps of the mean, against the
window of 50 ps).

Spares after the setup repair
-----------------------------

top-c passed the whole sign-off, but make check-spares failed on it: u_egress/fifo_data[1][65] ended 32.5 um from its
nearest group on clk, against the reach of 25 um. The groups are placed at sites that leave every control register
within 20 um, and at 1,000 ps the placement's setup repair, which ran after them, moved that register by about
12 um. top-e places the groups after that repair: 42 groups (882 cells) leave every control register within 19.4 um
of a group on its clock, on the placed and on the final layout. The new places changed the top's routing enough that
its sign-off timing missed by 4.5 ps on a port path into a clock gate whose slack the flow's extraction put 10 ps
higher, and 37 scan enable pins ended just over their slew limit, which the flow saw as 33 pins at their limits.
top-f keeps a wider margin in the routed repair at the top.

The scan enable's slew
----------------------

From top-e on, 37 scan enable pins on one net (net653, behind a repair buffer of the scan enable's tree) ended at
0.3213 to 0.3214 ns at SS against the flip-flops' limit of 0.32 ns, in every mode. Neither a margin of 10% on the
routed repair's design step nor 20% on global routes changed them, because the flow reads the func constraints, which
hold scan_en at 0, and repair passes over nets whose value is constant. The sign-off checks slews in every mode, and
scan shift drives that tree. top-h lifts the case analysis of scan_en and test_mode for the design repair on global
routes alone, which found 722 slews over 80% of their limits in the scan enable's trees.

The last miss of top-h was a port path: syn_valid through two hold buffers that the flow had put on the input's net
into u_ingress/syn_ready, -13.6 ps in the sign-off where the flow's extraction read +0.3 ps. top-i opens SLVT to the
routed repair, whose rounds change few cells, and the repair then ended at +37.7 ps in the flow's view; the top's
SLVT share is 0.25%, against the plan's ceiling of 10%.
