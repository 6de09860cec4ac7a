First mutant draw
=================

``signoff run signoff/ufd_top.toml --only mutants`` took 861 s. The bench caught 21 of 30 mutants over all modules
(26 needed) and 13 of 20 in control logic (14 needed), with two more of each proved equivalent. Most survivors lie in
one vertex of one tile, for example a stuck ``active`` term in the slot need of u_tile_3's vertex (2,1,3), a stuck
``!bflag`` in the piece parity of u_tile_4's vertex (3,3,2), and an inverted growth bit on an east-boundary edge of
u_tile_4. Such a vertex is reached only by an error pattern that the twelve runs happen not to contain there. The
others are the switched row's clock gate test pin (scan_en inverted at SE), one condition of the arbiter's forest
walk, and the iteration counter's increment condition, which only the masked iteration field of the header shows.

The fix is better tests: directed cases that put a defect next to every boundary kind in the switched tiles, a
check of the header's iteration count against the model's statistics, and a scan-mode run. The design is not changed
to remove a survivor.

Both levels passed ``signoff --early`` on their placed DEF files (tile: lock, placement, exceptions, constrained and
sdc; top: the same, with 21 exceptions and the resets timed by set_max_delay alone).
