Cells that the top's layout adds
================================

The routed top of commit 9ef790c (run top-4) places 62,274 cells, not counting fill and decap, against 31,753 in its
synthesized netlist. ``scripts/added_cells.py`` counts the cells of each stage's DEF by the names that the layout
steps give them, and walks each repair and hold buffer back to the net whose buffer tree it belongs to. Its counts for
top-4, by kind and stage:

.. code-block:: text

   kind                       floorplan       place         cts       route       final
   taps and end caps               4654        4654        4654        4654        4654
   port buffers                       0         335         332         332         332
   clock tree                         0           0        1394        1394        1394
   hold buffers                       0           0        1301        3356        3356
   electrical repair                  0        1952        1735        9089        9089
   setup repair                       0       15657       12457       12373       12373
   synthesized or renamed         31757       31161       31132       31076       31076
   placed, no fill                36411       53759       53005       62274       62274

   buffers by what their tree connects (final)
    11878  logic alone  (setup repair 6813, electrical repair 3195, hold buffers 1870)
    11798  a hardened block's pin  (electrical repair 5865, setup repair 5503, hold buffers 430)
     1474  a port  (hold buffers 1056, port buffers 332, setup repair 57, electrical repair 29)

   the same, with bus bits together
     1000  syn_data[*]
      864  scan_en
      283  scan_in[*]

The tile adds far less. Its counts for the release layout, which equals tile-4's:

.. code-block:: text

   kind                       floorplan       place         cts       route       final
   taps and end caps                880         880         880         880         880
   port buffers                       0         539         539         539         539
   clock tree                         0           0         368         368         368
   hold buffers                       0           0         430         697         697
   electrical repair                  0           0           0           0           0
   setup repair                       0        1662        1559        1604        1604
   synthesized or renamed         28503       27563       27539       27484       27484
   placed, no fill                29383       30644       31315       31572       31572

Its 2,840 buffers lie on 1,656 nets, most of them one or two a net; scan_en takes 144 and the west and north halo
inputs 85 and 76. The tile's own nets are short, and it holds no hardened block whose nets the router's repair would
sharpen, so that repair adds no electrical buffers there. The sign-off's count of placed cells leaves out the taps (30,692 at the tile).

Where the cells go
------------------

* Setup repair at placement, 15,657 buffers. Most are placed by the timing-driven global placement, whose own
  repair adds 21.6% of the cell area before any stage repairs timing. They are spread over 9,000 nets, one to three a
  net, on the long nets of a spine that is 557 um long and 16% full. About half of them lie on trees that reach a
  tile's or an SRAM's pin.
* Electrical repair after global routing, 7,354 buffers. The router's repair reports some 9,000 nets into or over
  hardened blocks whose edges must be sharper than on other nets (113 ps), and about 3,500 long wires. These buffers
  stand in the spine's rows next to the tiles' pin edges, where every tile's 646 pins sit on one edge, as the
  specification requires.
* Hold buffers, 3,356. Of these, 1,870 are on logic alone, and most of those on the scan links of the top's clk
  chains inside u_merge (1,242 on its SI pins). 870 pad the syndrome inputs, whose minimum input delay is 0 while the
  ingress registers sit about 600 ps down the clock tree, where 5% of on-chip variation is some 30 ps.
* The clock tree, 1,394 buffers. Its latency at SS is 507 to 613 ps, because the top's registers are balanced to the
  tile's own insertion of 288 ps behind tile clock pins that the tree reaches after about 320 ps.
* scan_en, 864 buffers, and the four clamp enables, 36 to 49 each: one enable fans out to 7,900 scan flip-flops, and
  each clamp enable to 350 clamps along a tile's pin edge.

Causes in the layout and the fix
--------------------------------

Scan links between registers behind different clock gates were hold-buffered four times as often as links within
one gate's registers: 1,007 of 3,971 links against 159 of 3,951. The chains were stitched by location alone, and the
tree reaches the gated branches at different times. From commit ffc008d the top's clk chains keep each clock gate's
registers together, in serpentine order, and the groups follow one another in the order of their first register
(flow/lib/scan.tcl, ``group_by_clock_gate``). The tile's chains are unchanged.

The same netlist (31,753 synthesized cells) through the same flow, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - top-4, 9ef790c
     - after, ffc008d
   * - hold endpoints repaired after the tree
     - 360
     - 228
   * - hold buffers, final
     - 3,356
     - 2,121
   * - of them on logic alone (chiefly scan links)
     - 1,870
     - 802
   * - clock tree buffers
     - 1,394
     - 1,421
   * - electrical repair buffers
     - 9,089
     - 10,677
   * - setup repair buffers
     - 12,373
     - 12,864
   * - placed cells, no fill
     - 62,274
     - 63,111
   * - setup and hold slack at the route stage (flow's estimate)
     - +47.5 ps, +8.6 ps
     - +59.6 ps, +11.9 ps

The electrical repair after global routing is not a stable figure. A run of the same flow on another netlist (a
loader variant of 32,031 cells, described under the rtl item in runs/signoff_tile.rst) with and without the grouping
gave 14,906 and 9,575 of these buffers, and 2,477 and 3,236 hold buffers. The hold buffers fall with the grouping in
both pairs, while the electrical repair moves by thousands between runs that differ only in the order of the chains.

Tried and not kept
------------------

* Stronger clock buffers at the top (a BUFx24 root and BUFx8, BUFx12f and BUFx16f): latency 275 to 589 ps against 322
  to 625 ps after the tree, for 1,685 clock buffers against 1,348. The top's latency follows the tile's own insertion,
  so the tree's depth barely changed.
* Stronger clock buffers in the tile (a BUFx16f root, BUFx8 and BUFx12f): insertion 248 to 269 ps against 264 to
  291 ps, and 4.9 ps less setup slack at the route stage. Not worth the tile's thin setup margin.
* The router's electrical repair without its 10% slew and load margins: 16,467 buffers against 12,074 on the same
  placed and clocked top.
* The 1,242 nets that span more than 80 um held to M4 to M7: 12,179 repair buffers against 12,074, and detailed
  routing had 108,567 violations at its fourth pass, against 12,578 at the tenth in the reference run. The run was
  stopped.

Left as they are: the setup and electrical repair on the spine's long nets and at the tiles' pin edges (the floorplan
and the single pin edge are the specification's), the port hold buffers and the tree's depth (both follow the tile's
own insertion), scan_en and the clamp enables (one signal to thousands of pins).
