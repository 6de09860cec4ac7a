# Threshold swaps and sizing alone, on the cells of failing paths alone: the
# repair's default resizes cells of paths that meet too, which at the top
# swapped 10,594 cells and cost 3,199 hold buffers.
set ::slvt_swap_options {-sequence {vt_swap size} -few_cells}
