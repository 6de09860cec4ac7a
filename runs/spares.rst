Spare cells of release 1.2
==========================

Release 1.2 adds groups of spare cells to the base of both levels, for fixes made later in metal alone
(doc/physical.rst, section Spare cells). Four placement schemes were tried on the layouts of release 1.1's RTL; the
first three failed a check, and each failure decided the next scheme. The figures are those of ``make check-spares``
(scripts/spare_reach.py) on the layout named, and of the whole sign-off where one ran.

.. list-table::
   :header-rows: 1

   * - scheme
     - tile
     - top
     - outcome
   * - 1: 19-cell groups at sites chosen after global placement, placed there as movable cells before the chains were
       stitched
     - 29 groups, farthest control register 12.4 um from a group; whole sign-off passed but for the record item
       (setup +23.8 ps, hold +7.9 ps, 1.75 mW)
     - 34 groups; spare_11_dff_0 legalized 35 um from its group, farthest register 27.5 um
     - failed the reach at the top
   * - 2: as 1, the groups placed FIRM on free sites next to their sites
     - 29 groups, farthest 9.9 um
     - 33 groups, farthest 22.9 um; whole sign-off failed the grid item
     - failed the top's grid; the review (doc/design_review.rst, SC-1 to SC-5) changed the mix
   * - 3: 21-cell groups, at least two a clock domain, more groups where a register lies over 20 um from a site
     - 26 groups, farthest 10.7 um
     - 41 groups, farthest 30.1 um (u_egress/fifo_data[0][64])
     - failed the reach at the top
   * - 4: as 3, with the sites chosen among the legalized registers, each cell on the free place nearest its site,
       and the flip-flops spliced into the shortest chain of their clock
     - 26 groups, 546 cells, farthest 11.5 um; chains 1,677 and 1,677
     - 39 groups, 819 cells, farthest 20.1 um; chains 3,941, 3,940, 76 and 52
     - passes; release 1.2

Scheme 1 let the legalizer place the spares with every other cell. In the top's east end, which the egress fills at
about the placement density, a spare flip-flop (1.35 um wide) found no gap near its site and was moved 35 um, so one
group spread over 36.5 um and two egress registers lay 25.1 and 27.5 um from the nearest whole group. Placing each
group FIRM on free row stretches at its site kept every group within 7.8 um (scheme 2).

Scheme 2's top failed the sign-off's grid item::

   FAIL  grid         8 of 9 items passed
           fail connected/VDD_AO: 4 pins and shapes are cut off: M5 (159.000um, 175.329um) - (159.120um, 181.017um),
           M6 (156.608um, 175.329um) - (159.038um, 175.617um), ... M7 (156.608um, 169.929um) - (157.152um, 181.017um)

The shapes lie in the channel between u_tile_6 and u_tile_7. The grid builder had put always-on straps of M5 to M7
into the channels, ending on the tiles' edges, and removed the M7 to M8 vias at (156.88, 169.945) (PDN-0195), which
left one piece floating. Release 1.1's top had no such shapes in its upper channels; the straps there follow the
tile's abstract near its edges, which the new tile layout changed. The channels hold no cells, and a strap ending on
an upper tile's edge meets a VDD_SW tile, so the grid step now keeps M5 to M7 out of the six channels while it builds
the grid (routing obstructions, removed again after it). The grid item passes on scheme 4's top.

The review of the plan found five faults (SC-1 to SC-5). The mix gained two RVT BUFx2 for hold delay and its gates
became LVT, every clock domain got at least two groups (the top's hclk and tck had one each), and the reach check now
measures a register only to groups on its own clock. With 21-cell groups, 2% of the logic cells gives 26 groups in
the tile and about 30 in the top, 32 with two each for hclk and tck; the 20 um bound at the site choice then raised
the top's clk groups to 35, so the top's spares are 2.6% of its logic cells.

Scheme 3 still chose the sites from global placement. The first legalization then moved egress registers in the
dense east end by up to 10 um, and u_egress/fifo_data[0][64] ended 30.1 um from its nearest group. Scheme 4 places
the spares after that legalization: the sites come from the legalized registers, and each spare cell takes the free
place nearest its group's site. The chains are stitched before, so each spare flip-flop is spliced into the shortest
chain of its clock after that chain's nearest ungated flip-flop; the chain lists are written after the splice and now
follow shift links through the buffers that repair has put on them. The tile's chains stay equal (1,677 each).

The spare flip-flops cost power at every clock edge. On the tile's dense workload at TT the 546 spare cells take
0.109 mW of the tile's 1.684 mW (6.5%): 0.057 mW in the 52 flip-flops and 0.052 mW of clock tree that they add
(``make power-analysis``, unit "spare cells"). The top's 819 spare cells take 0.203 mW, so with the eight tiles'
the spares cost 1.08 mW of the top's 25.29 mW.

Not checked: no fix has been made with the spares yet, so the frozen check and the timing of a fix are untried; the
review's timing trial on the placed top (doc/design_review.rst, SC-2) is the only measurement of what a spare's
distance costs.
