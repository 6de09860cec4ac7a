First whole sign-off of ufd_tile
================================

The tile was rebuilt from its sources at commit ec1fe3b and run through the whole ``signoff run
signoff/ufd_tile.toml``. It failed seven checks. Slack, clocks, routing, DRC and LVS passed at once, with 26.5 ps of
setup and 5.8 ps of hold slack::

   FAIL  structure    fail unread_input: 105 unread inputs not listed under [[allow]] ...
   FAIL  electrical   fail port_buffers: 117 ports meet logic with no buffer or pad between: ctl_dist[1], ...
   FAIL  gatesim      fail final/test=dense_workload: ... ERROR dense_workload: clamped scan outputs of tiles 4..7 read ff
   FAIL  rtl          fail registers: 1 of 3312 registers' next states differ from the RTL: east_boundary
   ERROR power        the workload test=dense_workload fails on the final netlist
   FAIL  mutants      fail pending/*: nothing fails under the pending row ufd_tile:mutants: remove the row

Causes and fixes
----------------

* Unread inputs. The halo beat carries fields that the receiving side has no use for: bit 11 of every field, the
  slot and slotted fields from the east and south neighbours (whose unions the neighbour reports), and the three
  upper slot bits from the west and north (the tile keeps a neighbour's local slot). test_mode reaches the tile for
  the architecture's pin list, but the tile's clock gates take scan_en. Each is listed under ``[[allow]]`` with its
  reason (commit 711e4ac).
* Port buffers. Placement now runs buffer_ports ahead of repair at both levels (711e4ac).
* Gate-level bench. The bench cleared its clamped flag only after the AHB write that releases the clamps had
  returned, so for seven cycles it expected zeros from scan outputs that the hardware had already opened. The RTL hid
  this because its scan outputs are tied low. The flag is now cleared before the write, and set only eight cycles
  after the write that closes the clamps.
* Mutants. Both bars pass at the tile, so its pending row was removed.
* The rtl item. Its report names the loader's east_boundary register. The final netlist is proved equal to the RTL
  from reset (``make equiv-tile-final``), and a simulation of all 128 values of that register's only sources,
  distance and tile_index, gives the same next state in the RTL, in the RTL as Yosys reads it, and in the netlist.
  The item stays open in signoff/pending with a reason that starts with 'tool:'.

A second run on the layout of 711e4ac passed structure and electrical. The port buffers took 18 ps of setup slack,
to 8.1 ps. Its bench results were void, because the bench was being changed while it ran. The flow change of commit
8115005 (extracted wires read back before timing and the views) left the tile's layout and figures unchanged.

Result
------

Run on the layout of commit 8115005, with the bench fix applied: **SIGNOFF OPEN**, 25 checks passed and rtl open.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - last run
   * - failed checks
     - structure, electrical, gatesim, rtl, power, mutants, record
     - none (rtl open, tool)
   * - setup slack, worst mode and corner
     - +26.5 ps
     - +8.1 ps
   * - hold slack
     - +5.8 ps
     - +7.0 ps
   * - power, dense workload at TT
     - not run
     - 4.41 mW
   * - static drop, worst rail
     - not run
     - 0.20% (1.42 mV), against the tile's share of 0.4%
   * - cell area
     - 3,770 um2
     - 3,788 um2

The tile's own clock tree, measured by ``make check-clocks``, has 287.6 ps of mean insertion and 44.8 ps of skew at
SS (145.9 ps and 24.8 ps at FF), and every port register lies within 29.2 ps of the mean, inside the 55.6 ps window.
The DRC deck ran on 36 of the tile's 84 windows, which the command draws; the other windows were not checked. 19,073
markers lie in 11 rules that stock blocks also break, which the command does not judge.

The rtl item
------------

The whole run on the layout of 9ef790c reports, and the check's folder (build/signoff/ufd_tile/rtl) holds::

   OPEN  rtl          4 of 5 items passed
           fail registers: 1 of 3312 registers' next states differ from the RTL: east_boundary
   points.txt:   differs registers east_boundary
   abc.log:      ABC command line "&r abc.aig; &st; &fraig -x -C 100; &sat -a -z -C 100; &w abc.rest.aig; &put;
                 write_cex abc.cases"
   abc.cases:    # DONE

The check prints no register bit, no start state and no next states. Its counterexample file holds no case, and the
miter that its proof leaves (abc.rest.aig, 1,468 inputs and 116 outputs) has every output at the constant 0. So no
single state could be taken from it.

Every start state was simulated instead. In the final netlist the next state of the sixteen east_boundary flip-flops
depends on seven flip-flops, tile_index[2:0] and distance[3:0], and on rst_n (traced through the netlist from their
D pins). ``make check-register-states`` forces each of the 128 values of these seven registers into the RTL loader and
into the netlist's flip-flops, through their QN pins, with rst_n low and high, and compares the RTL's next state with
the D pins: all 256 start states give the same next state. Its twin, with two of the netlist's bits swapped, fails on
10 of them.

One cause was tried. Six pairs of the sixteen flags have the same next state for every tile index and distance (bits
1 and 5, 2 and 6, 4 and 8, 7 and 11, 9 and 13, 10 and 14), synthesis drives two of the pairs from one gate, and a
register-paired run of the equivalence checker listed east_boundary flip-flops as merged with one another
(tools/log_excerpts.rst). A loader that registered the four row terms and the four column terms instead, with each
flag the AND of its two, has no such twins. Its tile passed 27 checks in a whole run and reported::

   fail registers: 1 of 3321 registers' next states differ from the RTL: u_loader.column_east

column_east[c] is ``{tile_x, c} + 2 == distance`` and has no twin. A simulation of all 128 values of its sources gave
the RTL's next state in the netlist as well. The report followed the comparison with the distance to the new register,
and no netlist fault was found, so the change was taken back and the RTL stays as frozen at 512d5e8. The item stays in
signoff/pending with a reason that starts with 'tool:', and ``make check-register-states`` stands in for it.

The tile's layout inputs have not changed since 9ef790c, and runs tile-5 (aa5eabe) and tile-6 (1d8a451), each from a
clean checkout, rebuilt the same tile with the same figures: SIGNOFF OPEN with only this item open, setup +8.1 ps,
hold +7.0 ps, 7,337.5 um2 of die against the goal of 7,410 um2. ``signoff run --release`` on tile-6 fails this item
alone, as it must while the item is open (runs/release.rst).

Release 1.1
~~~~~~~~~~~

The check's folder holds the two scripts with which it reads the RTL, read_slang-written/read.ys and
read_slang-optimised/read.ys. ``make check-east-boundary-reads`` (scripts/east_boundary_reads.py) runs each of them
on the sources that the sign-off run recorded, with only its output file moved, and evaluates the next state of
east_boundary in the result and in the final netlist, read with the kit's Liberty functions, for all 128 values of
tile_index and distance. On run tile-7 (the layout and sources of e290493, whose RTL is release 1.0's):

.. list-table::
   :header-rows: 1

   * - read
     - bits with a flip-flop
     - agree with the netlist, rst_n high
     - 0 with rst_n low
   * - read_slang-written
     - 8 of 16 (bits 1, 3, ..., 15)
     - 128 of 128
     - 128 of 128
   * - read_slang-optimised
     - 8 of 16 (bits 1, 3, ..., 15)
     - 128 of 128
     - 128 of 128

Neither read holds the whole register. Only the vertices of columns 1 and 3 own an east boundary edge and read their
bit, so the eight even flip-flops had no load. Each read splits the register into single bits, and its last
opt_clean removes the unloaded ones, with no warning in either log. The final netlist kept all sixteen, because
synthesis keeps every register so that registers pair by name, and the eight even ones drove only the scan input of
the next flip-flop in the chain. In the written read east_boundary was the only register with part of its bits
missing. The halo banks' other_slot and other_slotted in the east and south banks, which those banks never load, were
also kept for scan alone and were missing entirely from both reads. The script fails while bits are missing, so on
tile-7 it exits 2. Its twin, with tile_index bits 1 and 2 swapped in the netlist, fails on 14 of the 128 states in
each read. The column_east register of the earlier attempt above had the same fault, since its columns 0 and 2 had no
load either.

Release 1.1 registers east_boundary for columns 1 and 3 alone (eight flip-flops), and the east and south banks no
longer hold slots, 168 flip-flops fewer in all. The rtl item then passed on the first trial layout with these changes
("nothing fails under the pending row ufd_tile:rtl:registers in signoff 1.6d: remove the row if its fault is
mended"), and the row was removed from signoff/pending.
