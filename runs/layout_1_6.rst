The top's layout of release 1.6
===============================

Release 1.6 changes the RTL of five top units (the round controller, the register file, the BIST engine, the ingress
and the merge arbiter) and none of the tile's, so the tile's synthesis, layout and views are release 1.5's and its
GDS is the same file byte for byte (sha256 c9591e03800e119e...). The top was synthesized and laid out afresh with the
flow, floorplan and settings of release 1.5, at 12 threads, in one run (k). No stage was repeated and no setting
changed.

The arbiter's new select (doc/design_review.rst, Release 1.6 arbiter take rule) adds an 8-to-1 pick of the registered
flags ahead of the winner compare. Placement read -331.2 ps on it (-1.1 ps for a layout of the other four units' changes
alone, made first), and the clock tree stage's repair and the routed repair closed it: the route stage ended at +20.5 ps
setup and +7.7 ps hold, and the sign-off's worst setup path now runs through that select, from a head's other-tile field
(u_merge/head_data[7][13]) through the pick and the winner compare to the same tile's buffer (u_merge/head_data[7][39]),
at +30.0 ps. The layout of the four other units' changes alone had routed at +16.6 and +5.8 ps, and its sign-off timing
read +37.9 and +4.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (top-j)
     - release 1.6 (top-k)
   * - route stage: setup, hold (flow's own timing)
     - +19.0, +10.5 ps
     - +20.5, +7.7 ps
   * - sign-off setup at SS, hold (worst of SS and FF)
     - +29.5, +10.2 ps
     - +30.0 ps (u_merge/head_data[7][13] to head_data[7][39]), +7.0 ps (scan_in[18] to u_regs/bus_addr[0]/SI at FF)
   * - buffers: setup repair, hold, electrical, clock tree (make added-cells)
     - 12,729 (6,379, 4,066, 537, 1,747)
     - 11,909 (5,204, 4,432, 666, 1,607)
   * - synthesized cells, cell area
     - 32,207, 6,637.8 um2
     - 32,265, 6,640.7 um2
   * - arbiter spread at SS after detailed routing, after the last routing
     - 18.0, 17.9 ps
     - 17.2, 16.7 ps
   * - crosstalk bound (make check-crosstalk): setup at SS, hold at FF, quiet nets over the margin
     - -457.1, -114.4 ps, 2,186 of 9,825
     - -455.2, -141.5 ps, 2,197 of 9,609

The hold figure fell by 3.2 ps to a scan path into u_regs/bus_addr[0], one of the held transfer's flip-flops that lost
their reset (rtl/ufd_ahb_regs.sv). It passes with the flow's margin unchanged. The crosstalk bound's hold figure fell
from -114.4 to -141.5 ps on the new routing; the bound stays a listed miss (signoff/pending), and no layout was aimed
at it in this release.

The working run's sign-off (build of commit 3ec5b59, before the records) passed every check of the top but two that a
layout run alone cannot pass: levels, since the tile had no sign-off run of its own in that build, and record, whose
bench_round_cycles moved from 508 to 468 and whose power_mw read 11.9 mW without the tile's figures, which the tile's
own run supplies.
