Clock gating of release 1.1
===========================

Release 1.1 gates the clocks of the units that hold (runs/power.rst gives the reason, and the plan's section Clock
gating the rules). These runs took it from the first trial layout to the release layouts. Every run is a whole
``signoff run`` on the final layout of the commit or working tree named, unless the row says otherwise.

Tile trials
-----------

The first trial (tile-8) had the four slice gates and the peel gate, and no longer held the unloaded register bits
(east_boundary's even bits and the east and south banks' slots). Its chains were still stitched by placement alone.
Every check passed but record, whose figures are release 1.0's. The rtl item passed::

   PASS  rtl          5 of 5 items passed
           note: nothing fails under the pending row ufd_tile:rtl:registers in signoff 1.6d: remove the row if its fault
           is mended

Power fell from 4.41 to 1.66 mW, but hold buffers rose from 573 to 1,006: the serpentine linked flip-flops of
different slices and of the peel unit at nearly every step, so most shift links crossed between gated branches of the
tree (finding CG-5 of the review). tile-9 kept each gate's registers together in the chains, as the top already did,
and its hold buffers fell to 234, with setup and hold better too.

Top route
---------

The first top layout of release 1.1 (top-8) stopped in its route stage: the router left one short on M6 at u_tile_3's
east pins, between the nets of halo_e_i_stamp[6] and [7], and extraction refused the layout::

   [WARNING DRT-9910] 1 violations are left after 8 rounds; this call does not close the route.
   [INFO DRT-9984] Why: new starts and the exact solver did not open the last knots. Cure: fewer wires over blocks
   (most over u_tile_3) ...
   violation type: Short  srcs: net:net4557 net:net29450  bbox = (398.7130, 62.7200) - (398.7630, 62.7520) on Layer M6

A second call of the detailed router from the same wires left the same short, and so did a third after both nets'
wires were removed and routed again from their guides. The cause was the tile's outline: sized afresh from the
smaller netlist, it had shrunk from 119.718 x 61.290 um to 118.746 x 60.750 um, so its pins moved along the edge and
the last two pins of the east halo group met the top's wiring at the tile's corner in a way that release 1.0's
outline did not. The outline is the tile's contract with the top, so it is now frozen at its RTL-freeze size of
219 rows of 2,177 sites (commit 75e4ebc), which the new cells fill to 51.1%. The top then routed with no marker in
97 s of detailed routing (against 500 s and more for top-8), and the retry steps were taken out again.

Release layouts
---------------

tile-10 and top-9 are whole runs on the layouts of commit 069cc26, which the release run rebuilt with the same GDS.
Both fail only record, because runs/signoff.csv still held release 1.0's figures, and the top's levels item follows
the tile's verdict; the release run (``make signoff`` with ``--record``) writes the new figures.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-7 (1.0)
     - tile-8
     - tile-9
     - tile-10
   * - power at TT (mW)
     - 4.412
     - 1.664
     - 1.670
     - 1.611
   * - setup, hold (ps)
     - +8.1, +7.0
     - +23.6, +6.0
     - +32.5, +11.0
     - +19.5, +11.1
   * - hold buffers
     - 573
     - 1,006
     - 234
     - 231
   * - die (um2)
     - 7,337.5
     - 7,213.8
     - 7,213.8
     - 7,337.5

.. list-table::
   :header-rows: 1

   * - figure
     - top-7 (1.0)
     - top-9
   * - power at TT (mW)
     - 53.443
     - 24.365
   * - of which eight tiles
     - 35.296
     - 12.887
   * - of which SRAMs, Liberty view and 3 mW added each
     - 11.096
     - 6.297
   * - of which the top's own cells
     - 7.051
     - 5.181
   * - setup, hold (ps)
     - +70.0, +11.6
     - +51.1, +6.9
   * - synthesized cells
     - 31,753
     - 32,398
   * - static drop, worst rail at the workload's power
     - 1.52%
     - 0.66%

The top's own cells fell less than the tiles, because its largest units, the spine's link stages (2.0 mW) and the
arbiter's pass control, run on the free clock by the plan's choice: their inputs come from the tiles with no notice
that a register of the top could see a cycle early. The two SRAMs' clock pins fell from 4.84 mW to 0.01 mW, since
their gates pass 0.5% and 1.1% of the edges, and each still counts the 3 mW that the limits add. Both goals hold: the
tile at 1.61 mW against 3.30, the top at 24.4 mW against 45.0.

Not run here: gate-level simulation of the gated netlists beyond the sign-off's own gatesim item and the project's
checks, and any power figure other than the dense workload at TT.
