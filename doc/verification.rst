Verification
============

The decoder is verified at its top level by one self-checking testbench, ufd_tb in tb/, which drives every port of
ufd_top and compares every correction bit with the reference model. Its expectations come from the interface
specification and the model's vectors, not from the RTL. Each run is selected by a ``+test=NAME`` argument, ends with
``BENCH PASS`` or ``BENCH FAIL``, and carries its own watchdog. The bench uses no DPI, writes no file, overrides no
parameter and reads no signal inside the design, so the same runs serve the RTL and the netlists.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - tb/ufd_tb.sv
     - the top module: clocks, resets, the design under test, the register and power sequences, and the runs
   * - tb/ufd_case_pkg.sv
     - reads a segment of a case into memory, and holds the independent record checks
   * - tb/ufd_syndrome_source.sv
     - offers the syndrome beats of a segment, back to back, at a fixed interval or with random gaps
   * - tb/ufd_correction_checker.sv
     - the correction receiver (always ready, ready at random, or held off) and the record checker
   * - tb/ufd_ahb_master.sv
     - single transfers on the AHB-Lite port, with the two-cycle ERROR response checked
   * - tb/ufd_tap_driver.sv
     - state-machine walks, instruction and data scans of the test access port

The three clocks run at their nominal periods with odd phase offsets, so their edges never coincide: clk at the period
given by ``+period_ns`` (1.1111 ns), hclk at 2.5 ns and tck at 10 ns. The registers run stops clk for a few hclk
cycles once, and the TAP runs stop tck. Randomized gaps and ready patterns come from ``$urandom`` after a fixed
seed.

Vectors
-------

The bench reads the cases of tests/cases with ``$readmemh``, from the project root, segment by segment. A segment
holds config.hex (distance, number of beats N, flush at the end, switched row active, number of records M),
syn.hex (N beats) and cor.hex (4M beats). tests/cases/README.rst describes how the model made them. Every segment
starts from an empty window with the first-round flag set. Before each segment the bench powers the switched row up or
down as config.hex asks and writes DIST. A write that changes the distance empties the window by itself, and at an
unchanged distance the bench writes CTRL.CLEAR. A segment that ends with a flush is followed by a write of CTRL.FLUSH,
and the bench waits until FLUSH reads 0. The bench also checks that M is N after a flush and N-(WINDOW-1) without one,
so vectors made for another window depth are refused.

Checks on every record
----------------------

Every record is checked in four ways.

* Against the model. Beats 1 to 3 must equal the model's beats. The header must equal the model's header with the
  LATE bit cleared and the round stamp taken relative to the first stamp of the segment. Its iteration count must
  equal the model's count of grow steps, or 1 where the model counts none, because the controller issues one ITER
  even when no cluster is odd.
* Against the bench's own count. The stamp must be the number of beats accepted since the last core reset, modulo 256,
  and FLUSH must be set exactly on the last WINDOW-1 records of a segment that ends with a flush.
* Against the detection events. The bench forms the events of the committed round from the beats it sent,
  syn(t) xor syn(t-1) masked to the active R x C patch, with zero before the first round of a segment, and keeps the
  carries of the previous record's beat 3. For every vertex (r, c) of the patch, its event xor its carry-in must equal
  the parity of its corrected edges: its own W and N edges, the W edge of (r, c+1), the N edge of (r+1, c), the east
  boundary bit of row r where c = C-1, and its own carry. This holds for any correct decoder whatever its choice of
  paths, and it does not rest on the model. Records flagged OVERFLOW or LIMIT are left out of this check, because such
  a step may leave a defect unpaired by design.
* Against the graph. No bit may be set for an inactive vertex, for the N edge of row 0, for the east boundary of an
  inactive row, or in header bits 127 to 28.

The receiver also checks that cor_last is set on the fourth beat and only there, that an offered beat stays unchanged
until it is taken, and that cor_valid and syn_ready are 0 from the fifth clk edge of a core reset on. At the end of a
run the bench reads ROUNDS (equal to the records since the last core reset), LATE_COUNT and OVERFLOW_COUNT (at least
the records so flagged) and STATUS.PROTOCOL_ERROR (clear).

LATE must be clear on every record where the syndrome beats arrive at the round rate (dense_workload, reset_ahb) and
wherever LIMIT is at its largest value, and set on every record under a LIMIT of one cycle. Elsewhere beats arrive back
to back, and a round's count runs while it waits in the queue, so such a round may exceed 900 cycles by design and
LATE is only counted.

Throughput figure
-----------------

The dense_workload run offers each beat 900 clk cycles after the previous one (one round of 1.0 us) and prints
``FIGURE round_cycles N``, the largest number of clk cycles from the edge at which a syndrome beat is accepted to the
edge at which the last beat of the record that its decode emits is accepted. With WINDOW slices, the decode started by
the beat of round t commits round t-(WINDOW-1), so that record is the one timed. A round is timed only when the
record of the previous beat's decode was complete before the beat was accepted, so that the queue was empty and no
waiting is counted. The first WINDOW beats of a segment are therefore not timed. The specification's limit is 900
cycles.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - what it does and asserts
   * - dense_workload
     - dense
     - d = 15 at the round rate, cor_ready always 1. Prints the throughput figure, asserts LATE clear and LATE_COUNT 0.
   * - d9_swoff
     - d9, east_boundary
     - Powers the switched row up and down through POWER, then decodes at d = 9 with the row off, with random gaps on
       the syndrome side and cor_ready at random. Covers the east-boundary bits of the header (DR-1).
   * - directed
     - three_pieces, boundary_root, west_chain, row_edges, lone_event, newest_measurement, edge_sweep, overflow
     - The review's directed cases. The overflow case must flag OVERFLOW, count it and raise ahb_irq. The edge
       sweep places a pair of events on every inner spatial edge, single events on the boundary edges and timelike
       pairs at every position, in every slice of all eight tiles, each in a step of known iteration count, so
       that a growth, settle or slot fault at one vertex changes the header's iteration count.
   * - backpressure
     - stamp_wrap, d9
     - LIMIT is at its largest value. With cor_ready held low and ENABLE clear, syn_ready must fall after exactly
       256 beats with COUNT at 256. With
       ENABLE set the correction log must fill and hold while the queue keeps the rest. Then cor_ready is released and
       all 270 records must be correct. Afterwards, under a LIMIT of one cycle, every record must carry LATE,
       LATE_COUNT must rise by the number of steps, and the LATE interrupt must work (DR-5).
   * - queue_stall (outside CI, ``make bench-stall``)
     - queue_stall
     - ENABLE set and cor_ready low at the round rate until the correction log and then the queue fill and syn_ready
       falls. syn_ready must stay low for at least 20 rounds (18,000 cycles) with ENABLE set and no beat or record
       moving, after which egress is released at 90% ready. All 400 records must match the model, the records of the
       four rounds timed through the stall must carry LATE and the earlier ones must not, and LATE_COUNT must equal
       the records flagged LATE.
   * - stamp_wrap
     - stamp_wrap
     - 270 rounds, so the stamp wraps, with random gaps and cor_ready at random.
   * - reset_core
     - dense, first_round
     - rst_n alone while rounds are queued and decoding. AHB transfers during the reset must end in ERROR and ahb_irq
       must fall. The fresh segment's first beat is offered while rst_n is low and must be taken at the third or
       fourth clk edge after rst_n rises. An AHB read whose address phase follows the rise must be served with the
       reset value. The fresh segments must then decode exactly (DR-4).
   * - reset_ahb
     - dense, three_pieces
     - hresetn alone in the middle of a read, held over several rounds at the round rate: decoding continues,
       ahb_hreadyout is 1 and transfers get ERROR. A write whose address phase is sampled at the first hclk edge after
       hresetn rises must get ERROR and have no effect, and one sampled at the third edge must be served. The core
       registers must keep their values.
   * - reset_tap
     - sparse, three_pieces
     - Power-up with tck stopped and trst_n low while decoding with CORE_ENABLE set: the BIST must not start (DR-7).
       Then a BIST through the TAP, trst_n alone in its middle (the run must end without done), IDCODE read in the
       first scan after the reset, a full BIST, and decoding on the zeroed SRAMs.
   * - power_cycle
     - three_pieces, east_boundary, distances, mixed
     - d = 15 with the row on, then the power-down sequence and d = 9, then d = 3, 5, 7, 11 and 13, which power the row
       down and up between segments, then denser random rounds at d = 3, 13 and 15. The clamped scan outputs of
       tiles 4 to 7 must stay 0.
   * - distance_change
     - first_round, sparse, row_edges
     - A reset in mid-traffic between segments (CLEAR) and a distance change that clears by itself, each with a non-zero
       first beat (DR-4). A DIST write while decoding and writes of illegal values must be ignored.
   * - registers
     - row_edges
     - Reset value and access rule of every register, unmapped offsets, the address and size rules, the DIST and
       POWER interlocks, CLEAR, FLUSH and its interrupt, IRQ_STATUS write-one-to-clear and ahb_irq, the round buffer
       window, MAX_CYCLES clear on read, and the TAP's IDCODE, BYPASS, an unused code and the MBIST_CTRL capture
       (DR-11). POWER = 0x7 is written at once, and a ROW_ACTIVE write that follows within the row's 16 reset
       cycles must be refused. clk is stopped while that write crosses, so that it lands well inside those
       cycles, and a write 24 cycles later must be taken.
   * - mbist
     - sparse, three_pieces
     - START without CORE_ENABLE, START while decoding and START with rounds queued and ENABLE clear must be
       dropped, with the queue kept. A FLUSH written with ENABLE clear behind those rounds must be kept and commit
       after them once ENABLE is set (SP-5). The BIST on both SRAMs, on each alone and on neither must end with the
       right pass and done bits in MBIST_STATUS and STATUS, with syn_ready 0 while it owns the round buffer and the
       BIST_DONE interrupt. MBIST_STATUS is captured about every 130 ns through the first run, and a capture with
       done set must hold the final pass bits (SP-9). A clear of CORE_ENABLE must end a run without done. Decoding
       must be exact afterwards.

Running
-------

The bench is built once with Verilator 5.046 and run once per run name, from the project root. The two kit cells
behind the clock-gate and clamp wrappers take the kit's own Verilog models::

   CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
   verilator --binary --timing -Wno-fatal --top-module ufd_tb -Mdir build/bench/obj -j 4 \
       rtl/ufd_pkg.sv $(ls rtl/ufd_*.sv | grep -v ufd_pkg) sim/fakeram_256x128.v \
       $CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v $CELLS/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
       tb/ufd_case_pkg.sv tb/ufd_ahb_master.sv tb/ufd_tap_driver.sv tb/ufd_syndrome_source.sv \
       tb/ufd_correction_checker.sv tb/ufd_tb.sv
   build/bench/obj/Vufd_tb +test=dense_workload +period_ns=1.1111

The bench files carry their own timescale (1 ns / 1 ps), and the package must come before the bench modules. Building
takes about ten minutes on four threads, nearly all of it in the C++ compiler.

Results
-------

Measured on the RTL at WINDOW 4, in Verilator (wall time of each run, one thread) and in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - run
     - simulated time (us)
     - Verilator (s)
     - result
   * - dense_workload
     - 25
     - 2.40
     - pass
   * - d9_swoff
     - 8
     - 0.27
     - pass
   * - directed
     - 27
     - 2.70
     - pass
   * - backpressure
     - 33
     - 2.61
     - pass
   * - stamp_wrap
     - 27
     - 2.71
     - pass
   * - reset_core
     - 6
     - 0.44
     - pass
   * - reset_ahb
     - 27
     - 2.34
     - pass
   * - reset_tap
     - 15
     - 1.45
     - pass
   * - power_cycle
     - 33
     - 2.71
     - pass
   * - distance_change
     - 10
     - 0.89
     - pass
   * - registers
     - 7
     - 0.67
     - pass
   * - mbist
     - 27
     - 2.94
     - pass
   * - all twelve
     - 245
     - 22.1
     -

The dense workload gives ``FIGURE round_cycles 508`` (mean 362 cycles over the 20 timed rounds, at most 4 iterations),
against the limit of 900. Every run passes in both simulators, in the four-state one from a random start state of
the design.

Not covered
-----------

* Scan. scan_en, test_mode and scan_in are held at 0, and CLAMP_TEST_RELEASE is only scanned, never used. The scan
  shift simulation covers the chains.
* A BIST failure. The SRAM model cannot be made to fail from the ports, so the fail flags are only seen at 0.
* PROTOCOL_ERROR and its interrupt, which a correct design cannot raise from the ports.
* The LIMIT flag. No case runs 31 iterations, and such records would be left out of the event check.
* A switched row whose supply is really off. The RTL has no supplies, so the clamps are only seen through the scan
  outputs of tiles 4 to 7. The four-state run on the final netlists covers this.
* The row clock while ROW_CLK_EN is 0. The row's reset is asserted whenever the enable is 0 and lasts 16 row clocks
  after every restart, and the clamps hold its outputs meanwhile, so no port of the RTL shows whether that clock
  runs. The tiles' scan chains, which would show it, exist only in the netlists.
* Halo fields that the receiving tile does not read: the slot and slotted bits that a tile sends west and north
  reach no output of ufd_top.
* A FLUSH written with ENABLE at 0 while rounds are queued is only seen to complete after ENABLE is set. Whether the
  decoder drains the queue before that is not checked.
* Queue and correction log full at once with decoding enabled throughout, in CI. The backpressure run fills the
  queue with ENABLE clear. The queue_stall run below covers the case with decoding on, outside CI.
* The worst round over a long workload. The dense case has 24 rounds, of which 20 are timed, so the figure is the worst
  of 20 rounds.
* The value of MAX_CYCLES, which is only checked to be non-zero after decoding and zero after a clearing read.
