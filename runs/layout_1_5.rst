The top's layout of release 1.5
===============================

Release 1.5 keeps the tile's layout and the top's netlist, floorplan, placement and clock tree, and changes the top's
route stage in one place: the merge arbiter's clock leaves are sized on the extracted wires of a trial route that is
then taken back, so that the one detailed route sees the sizes (doc/design_review.rst, R14-3). Release 1.4 sized them
after detailed routing and routed the resized cells' nets again. Each run below is the top's flow at 12 threads from
the stage named, with the route stage's own figures and the project's crosstalk bound (make check-crosstalk, every
coupling doubled on late paths and left out on early ones, worst of the four modes). Buffers are make added-cells'
counts of setup repair, hold, electrical repair and clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route setup, hold
     - buffers
     - arbiter spread after the last routing
     - crosstalk setup at SS, hold at FF, glitch nets over
   * - release 1.4 (674d699)
     - none
     - +17.5, +10.2 ps
     - 12,688 (6,379, 4,027, 535, 1,747)
     - 17.0 ps
     - not run
   * - j (6d23a48)
     - leaves sized on a trial route, from the route stage
     - +19.0, +10.5 ps
     - 12,729 (6,379, 4,066, 537, 1,747)
     - 17.9 ps
     - -457.1, -114.4 ps, 2,186
   * - j0
     - j with the leaf sizing off
     - +17.9, +10.2 ps
     - not counted
     - 20.2 ps
     - not run
   * - xa0
     - j with the router's crosstalk cures on from placement
     - stopped in placement
     - none
     - none
     - none
   * - xa
     - j with the router's crosstalk cures on at the route stage
     - +18.0, +5.2 ps
     - 25,737 (6,014, 1,531, 16,445, 1,747)
     - 19.2 ps
     - -397.4, -120.9 ps, 2,771
   * - xb
     - j with the 606 signal nets whose pins span more than 100 um routed at twice the spacing
     - +16.1, +5.3 ps
     - 9,823 (5,581, 1,728, 767, 1,747)
     - 15.9 ps
     - -401.7, -121.2 ps, 2,195
   * - xc
     - j with setup repaired to a margin of 60 ps on global routes and after routing, in place of 10 and 15 ps
     - +60.1, +10.5 ps
     - 13,642 (7,309, 4,059, 527, 1,747)
     - 18.4 ps
     - -340.3, -119.6 ps, 2,202

**The arbiter's leaves (j, j0).** Release 1.4's route stage resized 271 leaves after detailed routing, took the wires
of their 563 nets away and routed again: detailed routing restarted from 1,342 violations, ended clean after 12
passes, and changed the wiring of 1,413 other nets (counted on the rebuilt 1.4 layout by comparing each net's wire
length and segment count before and after). Run j sizes the same 271 cells on a trial route, takes the trial back
with its wires, puts the sizes on the global routes and routes once::

   arbiter leaves: 271 resized, registers 712.4 to 729.4 ps about a median of 715.2 ps
   arbiter spread after detailed routing, SS: 4420 registers, 709.4 to 727.4 ps, 18.0 ps
   arbiter spread after the last routing, SS: 4420 registers, 709.5 to 727.4 ps, 17.9 ps

The routed repair after detailed routing still opens routing again, as it did in release 1.4: it padded narrow hold
endpoints with 2,439 buffers, and 1,491 nets lost their wires. Run j0, the same flow with the sizing off, gave 2,409
buffers and 1,431 nets, and a spread of 20.2 ps, so that repair and not the sizing reopens those nets.

**The crosstalk bound (xa0 to xc).** The bound fails on run j by 457.1 ps of setup and 114.4 ps of hold, on every
unit of the top and inside the tiles (doc/checks.rst, Crosstalk). Three changes of the top's layout, each aimed at
one cause, were tried and measured with the same check:

* xa0 and xa: the router's own cures against crosstalk, which release 1.4 turned off. From placement they stop the
  stage (``Attempt to connect iterm to dont_touch net scan_en``), since the cures buffer the scan enable, which the
  flow holds. At the route stage they treat 13,119 nets into or over the blocks with 16,445 buffers, which breaks the
  target of 19,500 layout buffers, and the bound moves by 60 ps of setup and loses 6.5 ps of hold.
* xb: twice the spacing on every long signal net, which lowers their coupling where the failing nets are long.
  It saves buffers, but hold at the route stage falls to +5.3 ps, and the bound moves by 55 ps of setup only.
* xc: a setup margin of 60 ps, as a guard band for the delay that coupling adds. The route stage ends at +60.1 ps,
  for 930 more setup buffers, and the bound moves by 117 ps of setup, still 340 ps short.

In every run the tiles' own paths fail by 190.8 ps of setup and 35.3 ps of hold, which no change of the top reaches,
and hold at FF fails at the spine's link registers behind the tiles' halo outputs. None of the three comes near a
pass, so the bound stays a listed miss (signoff/pending), and the release goes on from run j, which changes least
from release 1.4 and keeps every target of it (runs/release.rst). What limits the bound is the share of coupling in
the nets' capacitance, 80% at the top and 82% in the tile on the kit's extraction rules, with most of it in pairs
under 0.1 fF, against a period that was closed with couplings counted once.
