Window depth
============

The first synthesis of ufd_tile at WINDOW 4 gave 28,507 cells (3,465 registers), of which the 64 vertices are 22,364,
the halo banks 2,350, the peel 1,406, the union generator 650, the loader 631 and the control 544. The vertices scale
with the depth, so WINDOW 3 comes to about 22,000 and WINDOW 5 to about 34,000 by the same count. WINDOW 4 is
nearest to the planned 26,000 and stays.

The reference model supports the choice. On 2,000 dense rounds, 2.7% of the rounds overflow 16 slots at WINDOW 4
against 18.6% at WINDOW 5, and the worst round measured in the testbench at WINDOW 4 takes 508 cycles against the
900-cycle limit (722 in the core's longer scratch run of 300 rounds).

The top's own logic came to 32,428 cells, twice the planned 16,000, mostly the arbiter (18,481) and the spine
(5,233). Its root table and forest keep one entry a slot in flip-flops. The size is within 1.5 times the
specification's ceiling, and the planned figure in the plan is corrected to it. Nothing was cut or padded.
