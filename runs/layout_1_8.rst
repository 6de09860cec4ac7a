The layouts of release 1.8
==========================

Release 1.8 changes the tile's RTL (runs/rounds_1_8.rst), so the tile was synthesized and laid out afresh, and the top
after it, at 12 threads, with the floorplans, pins and settings of release 1.7 except for what follows. The tile's
outline and pins are release 1.1's. The top's RTL is unchanged, but its synthesis reads the tile's new timing views.

The tile
--------

The four-lane registration scan adds 605 cells (29,303 synthesized against 28,698). The tile routed in one run
(tile-23) at +23.5 ps setup and +8.8 ps hold (the flow's own timing), against +8.1 and +11.4 ps for release 1.7's tile
on the same report.

The top
-------

With the tile's new views, synthesis gave the top 37,561 cells against 36,942, of which 486 more in the merge arbiter
(19,265), whose RTL did not change. The tile's port timing moved by a few picoseconds either way (the merge outputs'
worst arrival by +6.7 ps), enough to change how synthesis maps the arbiter's input logic.

.. list-table::
   :header-rows: 1

   * - run
     - what it tried
     - result
   * - top-q
     - release 1.7's flow
     - the trial route of the arbiter's leaf sizing ended after eleven rounds with one short on M2 at (234.6, 69.2) um,
       between u_merge/_03448_ and net8234 at the arbiter's west side, and its extraction refused the layout
   * - top-r
     - a detailed route that leaves violations is called again from its own wires, up to twice
       (flow/ufd_top/route.tcl, route_clean)
     - the second call closed the trial route; the step that moves outlying registers to another leaf then stopped
       on a clock gate as the nearest good leaf, whose output is not Y
   * - top-s
     - only buffer leaves take part in the moves
     - routed clean at +15.7 ps setup and +5.3 ps hold, but the step moved 176 registers, most of them whole groups of
       the arbiter's input buffers, and their new leaves spread the arbiter's registers from 608.3 to 697.9 ps (89.6
       ps) against the project's 25 ps
   * - top-t
     - only registers of leaves that hold at most two of the arbiter's registers move, one to a leaf
     - routed clean at +18.7 ps setup and +6.3 ps hold; no register moved, and the arbiter's registers spread over
       24.2 ps after detailed routing and 24.0 ps after the last routing at SS; release 1.8's layout

A clock gate as the target leaf would also have put a free-running register behind the gate, and a clock gate as the
register's own leaf would have taken a gated register off its gate, so the buffer rule is one of function, not only
of the gate's pin name; release 1.7's one move went from a buffer to a buffer.

In top-t the trial route again needed the second call (one violation after the first), and the last detailed route
closed in one call. The sizing on the trial route left the arbiter's registers at 609.2 to 634.2 ps about a median of
626.8 ps, and no register outside the 8 ps tolerance sat on a leaf with two or fewer of the arbiter's registers:

::

   detailed route, call 1: 1 violations
   detailed route, call 2: 0 violations
   arbiter leaves: 314 resized, registers 609.2 to 634.2 ps about a median of 626.8 ps
   arbiter leaves: 0 registers moved to another leaf
   detailed route, call 1: 0 violations
   arbiter spread after detailed routing, SS: 4420 registers, 610.7 to 634.9 ps, 24.2 ps
   arbiter spread after the last routing, SS: 4420 registers, 610.8 to 634.9 ps, 24.0 ps
   route setup_wns_ps 18.7 setup_tns_ps 0.0 hold_wns_ps 6.3 slvt_pct 0.0

Run top-t took 27 minutes from the top's synthesis on, on a machine shared with the tail's simulations. The sign-off
figures of this layout are in runs/release.rst, Release 1.8.
