Flat timing across the hierarchy
================================

First run
---------

ufd_top was timed flat, with the eight copies of ufd_tile read as modules from the tile's final netlist and each copy
given the tile's own SPEF under its instance path. The hierarchical figures are those of the sign-off's slack check,
which times the top with the tile's Liberty views. Both read the final layouts built from commit 711e4ac and the
committed SDC of each mode, with clocks propagated and the SDC's 5% derates, which in the flat run cover the tiles'
cells and nets as well.

The flat run is ``make flat-timing`` (scripts/flat_timing.tcl, one session for each mode and corner, about 13 s each
at 4 threads). It reads the views that ``make views`` writes into build/ufd_tile/views and build/ufd_top/views in
30 s. The hierarchical figures come from ``signoff run signoff/ufd_top.toml --only slack`` (6 min 40 s at 4 jobs),
since the whole sign-off of the top had not been run. Each run's worst five paths of every path group are in
build/flat/MODE_CORNER.rpt.

Every driver with a load was annotated. The 3,012 drivers without parasitics drive nothing. No name in the SDC of the
four modes failed to match in the flat netlist, because the top's constraints name ports and the top's own cells only.

Results
~~~~~~~

Worst slack in ps. Setup includes recovery and the bounded crossings, and hold includes removal.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flat
     - setup, sign-off
     - hold, flat
     - hold, sign-off
   * - func
     - SS
     - 15.8
     - 54.9
     - 29.3
     - 29.2
   * - func
     - FF
     - 287.6
     - 310.9
     - 6.3
     - 5.9
   * - func_swoff
     - SS
     - 20.6
     - 54.9
     - 29.3
     - 29.2
   * - func_swoff
     - FF
     - 287.6
     - 310.9
     - 6.3
     - 5.9
   * - scan_shift
     - SS
     - -1944.0
     - -1927.2
     - 29.3
     - 29.2
   * - scan_shift
     - FF
     - -1453.9
     - -1455.4
     - 6.3
     - 5.9
   * - mbist
     - SS
     - 15.8
     - 54.9
     - 29.3
     - 29.2
   * - mbist
     - FF
     - 287.6
     - 310.9
     - 6.3
     - 5.9

Flat, every hold TNS is zero, and only scan_shift has failing setup endpoints: eight at each corner, with a TNS of
-13,758 ps at SS and -10,662 ps at FF.

Tile outputs
~~~~~~~~~~~~

The worst flat setup path at SS leaves the tile and ends in the spine::

   625.77 ^ u_tile_4/u_halo/u_bank_e/o_data[39]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   866.22 ^ u_tile_4/output2029/Y (BUFx2_ASAP7_75t_R)
  1497.11 ^ u_spine/g_east_west[4].u_link.to_b_data[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    15.81   slack (MET)

With the tile as a macro the same path has 203.0 ps, because the tile's SS view gives 356 ps from u_tile_4/clk to
halo_e_o_data[39], where the flat netlist takes 541 ps through the tile's clock tree, the register and the output
buffer. The views were written in a session whose extracted parasitics never reached the timer. A view written from
the same database after its SPEF was read back gives 458 to 532 ps on that arc, against 290 to 364 ps in the view in
use. Every clock-to-output arc of the tile's three views is short by about 170 ps, so the top's hierarchical setup
on tile outputs is optimistic, and its hold there pessimistic. flow/ufd_tile/abstract.tcl must write the SPEF and
read it back before write_timing_model. flow/ufd_tile/route.tcl and flow/ufd_top/route.tcl report their stage
figures from an extraction in the same way.

Port budgets
~~~~~~~~~~~~

The SDC counts port budgets from the mean clock arrival of the registers that it can see. Flat, the 27,720 registers
of the tiles take part, and they sit behind the tiles' own trees, so the mean arrival of clk is 549.6 ps at SS and
283.7 ps at FF, against 512.6 ps and 263.5 ps with the tiles as macros. Inputs on clk lose that difference and
outputs gain it. At FF the worst setup path in both analyses runs from cor_ready to u_egress/fifo_data[1][96], with
287.6 ps flat and 309.3 ps hierarchically on the same parasitics.

Parasitics
~~~~~~~~~~

The rest, up to 17 ps, lies on paths inside the top. The flat run reads the SPEF that the flow extracted, and the
sign-off extracts afresh with settings of its own. At SS the path from u_merge/u_forest.fifo_head[1] to
u_merge/clockgate$_492 has 44.5 ps flat, also 44.5 ps with the tile's views on the flow's SPEF, and 54.9 ps in the
sign-off. The arrival at scan_out[10] is 1055.1 ps flat against 1038.3 ps. The SPEF of the three corners is the same
but for rounding, because the kit has one set of RC rules.

Inside the tiles
~~~~~~~~~~~~~~~~

The setup path from g_slice[1].g_row[0].g_col[0].u_vertex/label[2] to g_slice[1].g_row[0].g_col[1].u_vertex/label[1]
has 20.56 ps in every tile, flat and in the tile alone. The worst hold inside the tiles, between label registers, is
29.33 ps flat and also in the tile alone on the same SPEF. The parasitics read under the instance paths and the
derates therefore agree with the tile's own timing. The setup path is the worst at SS in func_swoff, where the clamps
hold the outputs of tiles 4 to 7.

Failures and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scan_shift fails in both analyses on scan_out[8] to scan_out[15], the scan outputs of tiles 4 to 7. Their paths
start at u_tap/mbist_control[3], the clamp enable on tck, and pass the clamps to ports timed on clk. The SDC bounds
every path from tck to clk at 1111.1 ps, and the output delay of 2000 ps then leaves a required time of -888.9 ps.
This is a fault of constraints/ufd_top/scan_shift.sdc, not of the layout. The bound must end at registers, or the
enable, which is static during shift, needs its own exception with a written reason.

TT was not timed flat. The SRAM paths rest on its typical-only view and are estimates in both analyses. The check
was seen to fail once, by ``make flat-timing-fails``, on a tile SPEF cut down to its first net, where 242,136 loaded
drivers had no parasitics.

After the fixes
---------------

The views are now written after the extracted wires are read back, and scan_shift.sdc gives the clamp release its own
exception (commit 8115005). On the layouts of commit 9ef790c, ``make views flat-timing`` passes in every mode at both
corners, and the hierarchical figures are those of the whole sign-off of ufd_top on the same layouts
(runs/signoff_top.rst).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flat
     - setup, sign-off
     - hold, flat
     - hold, sign-off
   * - func, func_swoff, mbist
     - SS
     - 20.6
     - 62.4
     - 22.1
     - 27.8
   * - func, func_swoff, mbist
     - FF
     - 302.4
     - 307.3
     - 8.1
     - 8.1
   * - scan_shift
     - SS
     - 127.2
     - 143.8
     - 22.1
     - 27.8
   * - scan_shift
     - FF
     - 562.7
     - 571.3
     - 8.1
     - 8.1

The worst flat setup path at SS now lies inside the tiles, on the vertex label loop (u_tile_3 vertex (1,0,0) to
(1,0,1), 20.56 ps, the same in all eight copies), which the hierarchical run leaves to the tile's own sign-off. The worst hold at SS runs from u_power/clamp_release[0] to
u_egress/write_record[4] with 22.1 ps flat, where the sign-off, on its own extraction, finds 27.8 ps at its worst;
at FF both give 8.1 ps, on a path inside the tiles from a vertex's growth register to the peeling unit. The remaining
differences on the top's own paths come from the two extractions and from the mean clock arrival, which the flat run
takes over the tiles' registers as well.

Release 1.5
-----------

On release 1.4's final layouts the flat run read the top's worst setup path, u_merge/u_forest.phase[1] to
u_merge/u_table.update_root_a[3], at +4.5 ps and the top's sign-off at +51.0 ps. The path touches no tile pin. It
was timed five ways in func mode at SS, by the project's timer unless the sign-off is named (the plan, section
Release 1.5, has the table): flat and on the top alone from the hand-off netlist both read +4.5 ps, the top alone
from its final database +43.6 ps on the same SPEF, +49.6 ps on the sign-off's SPEF, and the sign-off +51.0 ps.

The 39.1 ps between the netlist and the database sessions lie in four AND gates. The delay calculation of the
netlist session adds an entry for inputs that switch together, which the database's session does not give for
these arcs (tools/log_excerpts.rst)::

   arc                           table delay, netlist   added    table delay, database
   u_merge/_27050_ A->Y rise     34.5 ps                +6.3     34.5 ps, nothing added
   u_merge/_27758_ A->Y rise     48.3 ps                +10.3    48.2 ps, nothing added
   u_merge/remap13431 A->Y rise  48.1 ps                +10.7    48.1 ps, nothing added
   u_merge/remap10044 A->Y rise  61.2 ps                +9.9     61.2 ps, nothing added

Every input of these gates is launched by u_forest.phase[1] (one input of _27758_ by phase[0]), but their late
arrivals lie 13 to 65 ps before the last one. A circuit simulation of the four gates with the kit's device models at
SS (runs/cell_spice.rst) gives 0.0 to 1.8 ps at the path's own arrivals, 2.6 ps in all against the timer's 37.2 ps,
and 6.9 to 17.5 ps only when every input switches at the same instant. The timer's model therefore adds about
fourteen times what the gates do on this path, and every project session that times a netlist now times each input
alone, as the Liberty tables are characterized and as the sign-off does (tools/hooks/timing_model.tcl). The
remaining 7.4 ps between the database session and the sign-off are the extraction (6.0 ps, the project's extraction
reads this path slower) and the two timers on the same parasitics (1.4 ps).

With the model off, a session that reads the final database and one that reads the hand-off netlist give the same
slack on the top's worst paths. The model is also the timer's default in the flow's stages, which read databases, and
there it charges other arcs (on release 1.4's tile, the worst path from a vertex's growth register to a neighbour's
label read +20.4 ps with it and +34.3 ps without). The flow keeps that default, which only makes its repairs more
cautious, and the tile's views were written with it.

``make path-agreement`` now compares the two readings on the top's worst paths clear of the tiles. On the top of
commit 6d23a48 (the route stage with the trial route), 345 different paths over the four modes at SS and FF, 20 of
the worst setup and 20 of the worst hold paths of each run by each side, agreed within 1.7 ps once a port path's
flat slack was corrected by the difference of the mean clock arrivals (9.0 ps for clk at FF, where the flat mean
includes the tiles' registers). Its twin, with the joint model on in the flat session, fails on 13 paths.
