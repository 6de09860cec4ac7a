Interface of the longspur-ufd decoder
=====================================

The decoder takes one 128-bit syndrome beat a round on a valid/ready port and returns one correction record of four
128-bit beats for every committed round on another. Software configures and watches it through a 32-bit AHB-Lite slave,
and a test access port starts the memory BIST. This document specifies what is seen at the ports of ufd_top and
ufd_tile and in the registers, fully enough to verify from. The decoding rules themselves are in `the plan
<plan.rst>`_.

Every transfer on a valid/ready pair takes place at a rising clock edge at which both are 1. Once the sender raises
valid it keeps valid, data and every qualifier stable until that edge. Ready may rise and fall freely.

Ports of ufd_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 1.0 ns (also served at 1.1111 ns)
   * - rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low, synchronized in clk; held low for at least three clk cycles
   * - syn_valid
     - in
     - 1
     - clk
     - a syndrome beat is offered
   * - syn_ready
     - out
     - 1
     - clk
     - the queue takes a beat
   * - syn_data
     - in
     - 128
     - clk
     - syndrome of one round, bit 16r + c for row r and column c
   * - cor_valid
     - out
     - 1
     - clk
     - a record beat is offered
   * - cor_ready
     - in
     - 1
     - clk
     - the receiver takes a beat
   * - cor_data
     - out
     - 128
     - clk
     - record beat
   * - cor_last
     - out
     - 1
     - clk
     - 1 on the fourth beat of a record
   * - hclk
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to clk
   * - hresetn
     - in
     - 1
     - asynchronous
     - AHB reset, active low, synchronized in hclk
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0],
       ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ahb_irq
     - out
     - 1
     - hclk
     - interrupt, active high level
   * - tck
     - in
     - 1
     -
     - test clock, 10 ns, asynchronous to clk
   * - trst_n
     - in
     - 1
     - asynchronous
     - TAP reset, active low
   * - tms, tdi
     - in
     - 1 each
     - tck
     - TAP mode select and data in, sampled on the rising edge
   * - tdo
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - test mode, hands the clamp enable to the TAP
   * - scan_in, scan_out
     - in, out
     - 20 each
     -
     - scan chains, listed in the integration notes; scan_out is 0 while scan_en is 0

Syndrome ingress
----------------

Bit 16r + c of syn_data is the measurement of the stabilizer in row r and column c. Bits outside the active patch of the
current distance (r >= (d+1)/2 or c >= d-1) are ignored. The ingress numbers the accepted beats from 0 after a core
reset, modulo 256, and that number is the round stamp that the record of the round carries. Each accepted beat is
written to the round buffer at its stamp, and the round buffer is also the input queue.

syn_ready is 1 when the core is out of reset, the queue holds fewer than 256 rounds after the current cycle, and the
BIST does not own the round buffer. A queued round is taken by the decoder only while CTRL.ENABLE is 1, so with ENABLE
at 0 the queue fills and syn_ready falls after 256 beats. While the correction log is full the decoder starts no step,
and the queue absorbs the following beats. Rounds are decoded in the order of their stamps.

Correction records
------------------

A step whose commit slice holds a received round produces one record, and a step whose commit slice is empty produces
none. Records leave in the order of their commits, each as four beats with cor_last on the fourth. cor_valid can fall
between the beats of a record and between records, so the receiver must not count on back-to-back beats.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - contents
   * - 0 (header)
     - [7:0]
     - round stamp of the committed round
   * -
     - [8]
     - OVERFLOW, a tile had more than 16 pieces needing a slot in this step
   * -
     - [9]
     - LATE, the step took more cycles than the LIMIT register
   * -
     - [10]
     - LIMIT, the growth loop stopped after 31 iterations
   * -
     - [11]
     - FLUSH, the record comes from a flush step
   * -
     - [19:12]
     - east boundary corrections, bit 12 + r for row r (only rows below (d+1)/2 can be set)
   * -
     - [27:20]
     - number of ITER passes of the step: the reference model's count of grow steps, or 1 where that count is 0
   * -
     - [127:28]
     - 0
   * - 1
     - [32k+31:32k]
     - edge corrections of tile k = 0..3
   * - 2
     - [32(k-4)+31:32(k-4)]
     - edge corrections of tile k = 4..7
   * - 3
     - [16k+15:16k]
     - timelike carries of tile k = 0..7, bit 4lr + lc

Inside the 32 bits of tile k, bit 4lr + lc is the W edge of the slice-0 vertex (lr, lc), which is the west boundary
edge for c = 0, and bit 16 + 4lr + lc is its N edge. Row r = 4ty + lr and column c = 4tx + lc with k = 2tx + ty. A
carry bit is 1 when the timelike edge between the committed round and the next one is corrected at that stabilizer.
The bits of tiles that do not take part (a tile without an active vertex at the distance, and tiles 4 to 7 while the
switched row is inactive) are 0. Every bit except LATE is given by the reference model.

The cycle count of a step starts when its syndrome beat is accepted, and for a flush step when the step starts. It stops
when the header row is written to the correction log, or at the end of a step without a record. The ingress times the
four oldest waiting rounds, so a round that arrives behind four others starts its count when it becomes one of the four,
and its count is short by the wait before that. The count saturates at 65,535.

AHB-Lite slave
--------------

The slave answers a transfer when ahb_hsel, ahb_hready and ahb_htrans[1] are all 1 (NONSEQ or SEQ). IDLE and BUSY
transfers and transfers to other slaves get a zero-wait OKAY. Every register transfer crosses into the clk domain by a
request and acknowledge handshake, so it takes wait states, six to eight at the nominal clocks and never more than 16
at the nominal clocks while clk runs. The register port needs clk: with clk stopped a transfer waits until it runs.

Only bits [11:2] of the address are decoded. Reads of any size return the whole word, and writes of a size other than a
word (ahb_hsize other than 2) are ignored with an OKAY response. ahb_hburst and ahb_hprot are ignored, and a burst is
served beat by beat. Offsets that the map does not list read 0 and ignore writes, with an OKAY response.

A transfer ends with an ERROR response in two cases: when it reaches the slave while the slave is held in reset, and
when its request reaches the register file while the core is held in reset. An ERROR transfer has no effect. The
response takes two cycles (ahb_hresp 1 with ahb_hreadyout 0, then ahb_hresp 1 with ahb_hreadyout 1), as AHB-Lite
requires.

Register map
------------

The registers live in the clk domain and are reset by rst_n. Status bits are copies registered in clk, one cycle behind
the state that they show. Bits that a register does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x1F5D0001
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] FLUSH, [2] CLEAR
   * - 0x008
     - DIST
     - RW
     - 9
     - [3:0] distance
   * - 0x00C
     - STATUS
     - RO
     -
     - [0] IDLE, [9:1] COUNT, [10] CLOG_FULL, [11] ROW_ON, [12] BIST_BUSY, [13] BIST_PASS, [14] BIST_FAIL,
       [15] PROTOCOL_ERROR, [16] ROW_READY
   * - 0x010
     - POWER
     - RW
     - 0
     - [0] ROW_CLK_EN, [1] ROW_RESET_RELEASE, [2] CLAMP_RELEASE, [3] ROW_ACTIVE
   * - 0x014
     - LIMIT
     - RW
     - 900
     - [15:0] cycle limit of a step
   * - 0x018
     - ROUNDS
     - RO
     - 0
     - records committed, wraps at 2^32
   * - 0x01C
     - LATE_COUNT
     - RO
     - 0
     - steps over the limit, wraps at 2^32
   * - 0x020
     - OVERFLOW_COUNT
     - RO
     - 0
     - steps with OVERFLOW, wraps at 2^32
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0], one enable per IRQ_STATUS bit
   * - 0x028
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] LATE, [1] OVERFLOW, [2] FLUSH_DONE, [3] BIST_DONE, [4] PROTOCOL_ERROR
   * - 0x02C
     - BIST_CTRL
     - RW
     - 0
     - [0] CORE_ENABLE
   * - 0x030
     - MAX_CYCLES
     - RO, clear on read
     - 0
     - [15:0] largest step cycle count since the last read
   * - 0x038
     - EVENTS
     - RW1C
     - 0
     - [0] CLOG_FULL_SEEN
   * - 0x040
     - RBUF_ADDR
     - RW
     - 0
     - [7:0] ROW, [8] VALID (RO), [9] PENDING (RO)
   * - 0x044 to 0x050
     - RBUF_DATA0 to RBUF_DATA3
     - RO
     - 0
     - word i of the row read, bits [32i+31:32i]

CTRL ENABLE lets the decoder take rounds from the queue. A write of 1 to FLUSH requests a flush, and FLUSH reads 1
from then until the flush has committed its last step. While a flush is pending the decoder takes the queued rounds
whatever ENABLE is. The flush starts when the queue is empty and the decoder is idle, and its WINDOW-1 steps then
run back to back. A write of 1 to CLEAR while STATUS.IDLE is 1 empties
the window, zeroes the carry and sets the first-round flag; at other times it is ignored. CLEAR reads 0. Every write
to CTRL also writes ENABLE.

DIST
   A write takes effect only while STATUS.IDLE is 1, with an odd value from 3 to 15 judged by bits [3:0], and with a
   value above 9 only while ROW_ACTIVE is 1. Any other write is ignored. A write that changes the distance performs a
   CLEAR. DIST resets to 9, the largest distance that the always-on row serves, because ROW_ACTIVE resets to 0.

STATUS IDLE is 1 while the round controller has no step, flush step or clear in progress, and it stays 0 from the start
of a flush's first step to its last commit. COUNT is the number of queued rounds. CLOG_FULL is 1 while the correction
log holds 64 records. ROW_ON is 1 while POWER.ROW_ACTIVE is 1. BIST_PASS is 1 after a run in which at least one SRAM was
tested and none failed, and BIST_FAIL after a run with a mismatch. PROTOCOL_ERROR is set by a halo or merge protocol
error of a participating tile or of the arbiter and stays set until a core reset. ROW_READY is 1 while the switched row
is ready, that is while its reset is released and its clamps are open, which is the condition under which
POWER.ROW_ACTIVE can be set. It rises within three cycles of the write of POWER = 0x7 in the power-up sequence below,
once the row's reset has been released, and falls within five cycles of a write that clears CLAMP_RELEASE,
ROW_RESET_RELEASE or ROW_CLK_EN. The decoder does not sense VDD_SW, so ROW_READY shows the state that POWER has set up
and is 0 after the power-down sequence. In test mode, where the TAP's CLAMP_TEST_RELEASE drives the clamps, ROW_READY
still follows POWER alone. Bits [31:17] read 0.

POWER
   Bits 0 to 2 are written only by a write whose bit 3 is 0 while ROW_ACTIVE is 0, so they cannot change while the row
   is active. ROW_ACTIVE changes only while STATUS.IDLE is 1. It can be set only when the row is ready (its reset
   released and its clamps open), and cleared only while DIST is 9 or below. A change of ROW_ACTIVE performs a CLEAR.
   The sequences are given under the switched row below.

LIMIT, ROUNDS, LATE_COUNT, OVERFLOW_COUNT
   A step is late when its cycle count exceeds LIMIT. ROUNDS counts records written to the correction log, and the two
   other counters count steps, with or without a record.

IRQ_STATUS and IRQ_ENABLE
   LATE and OVERFLOW are set at the end of such a step, FLUSH_DONE when FLUSH falls, BIST_DONE when a BIST run ends, and
   PROTOCOL_ERROR when STATUS.PROTOCOL_ERROR rises. A write of 1 clears a bit. ahb_irq is the OR of IRQ_STATUS AND
   IRQ_ENABLE, registered in clk and taken through a two-flop synchronizer in hclk.

MAX_CYCLES
   A read returns the largest cycle count of the steps that ended since the previous read, and clears it.

EVENTS
   CLOG_FULL_SEEN is set in every cycle in which STATUS.CLOG_FULL is 1, and stays set until a clearing write, so that
   a full period, however short, is seen by the next read. A word write with bit 0 at 1 clears it, unless
   STATUS.CLOG_FULL is 1 in that cycle, and a write with bit 0 at 0 leaves it as it is. A full period that begins and
   ends between a read of 1 and the clearing write is merged with the one that was read. Bits [31:1] read 0 and ignore
   writes. EVENTS is reset by rst_n alone, like the other registers, and reads do not change it.

RBUF_ADDR and RBUF_DATA
   A write to RBUF_ADDR while PENDING is 0 starts a read of row ROW of the round buffer: PENDING rises and VALID falls.
   When the read is done, RBUF_DATA0 to RBUF_DATA3 hold the row, PENDING falls and VALID rises. A write while PENDING is
   1 is ignored. The data registers keep the last row read until the next read completes. The read takes the first
   cycle in which the ingress does not write, the round controller neither takes nor waits to take a round, and the BIST
   does not own the buffer, so it can wait while beats keep arriving, for at most as long as the queue needs to fill.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - round buffer port
     - BIST, ingress write, round controller read, register window read
     - one access a cycle in that order of priority; a waiting read keeps its place
   * - round buffer row
     - ingress write and window read of the same row
     - the read returns the row as it stands in the cycle of the read
   * - correction log port
     - BIST, record write, egress read
     - one access a cycle in that order of priority
   * - root table
     - unions of up to eight tiles in one cycle
     - taken one a cycle in the global order of the plan, so the result is independent of arrival
   * - register write and round start in one cycle
     - CTRL.CLEAR, DIST or POWER.ROW_ACTIVE against the start of a step
     - the write is taken when the controller was idle one cycle earlier; if a step started in between, that step
       finishes with the old settings and the CLEAR runs before the next step
   * - register write and flush start in one cycle
     - CTRL.CLEAR, DIST or POWER.ROW_ACTIVE against the start of a flush's first step
     - the write is taken when the controller was idle one cycle earlier; every flush step runs with the old
       settings and the CLEAR runs after the flush's last commit. A later write during the flush is ignored
   * - FLUSH write against a running flush
     - write of 1 while FLUSH reads 1
     - absorbed into the flush, except one that meets its last cycle, which starts a second flush on the empty window
       that commits nothing
   * - IRQ_STATUS
     - write of 1 and a new event on the same bit in one cycle
     - the bit stays set
   * - EVENTS
     - write of 1 to CLOG_FULL_SEEN in a cycle in which STATUS.CLOG_FULL is 1
     - the bit stays set
   * - EVENTS
     - a full period between a read of 1 and the write of 1 that clears it
     - merged with the period read, and cleared with it
   * - MAX_CYCLES
     - clearing read and the end of a step in one cycle
     - the register takes the count of that step
   * - BIST start
     - TAP START rise against a round start or queued beats
     - the BIST starts only when the controller is idle, the queue is empty and the correction log is empty one cycle
       after the rise is seen, and syn_ready is 0 from the cycle after the rise; a rise at another time, or one in
       whose cycle a beat was taken, is dropped and START must be written 0 and then 1 again
   * - MARK and PARITY beats to a tile
     - marks of several joining edges
     - the order of MARK beats is free, and MARK_END comes last

Memory BIST
-----------

A run starts on a rise of MBIST_CTRL.START, seen in clk through its synchronizer, while BIST_CTRL.CORE_ENABLE is 1, if
one cycle later the decoder is idle with an empty queue and an empty correction log. syn_ready is 0 from the cycle after
the rise, so a beat taken before the start is judged is in the queue and drops the start. The select bits are taken one
cycle after the start, and the BIST owns each selected SRAM from the accepted start until the run ends. The engine runs
the five March elements of the plan on the round buffer and then on the correction log, each if selected, with all-zero
and all-one words, 2,816 operations and about ten cycles of overhead per SRAM. BIST_BUSY is 1 during the run, and at its
end done rises and each tested SRAM gets pass (no mismatch) or fail. Selecting neither SRAM gives a run that ends at
once with done and no pass or fail. START must stay 1 through the run: a fall of START (a TAP write or a TAP reset) or a
clear of CORE_ENABLE ends the run at once, with done left at 0. A run ended early sets no BIST_DONE, and BIST_PASS reads
0 after it.

While the BIST owns the round buffer, syn_ready is 0 and the queue is emptied. While either SRAM is under test the
decoder starts no step, and while the correction log is under test the egress sends nothing. The window of the tiles is
kept. After a run both tested SRAMs hold zeros, the queue is empty, and the next beat gets the next stamp.

Test access port
----------------

The port has the IEEE 1149.1 state machine and a 4-bit instruction register, and no boundary-scan register. Data and
instructions shift least significant bit first, tdi is sampled on the rising edge of tck, and tdo changes on the falling
edge. tdo is 0 outside Shift-IR and Shift-DR. Test-Logic-Reset is entered with trst_n low (at once, without tck) or with
tms high for five tck cycles, and selects IDCODE.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
     - capture value
     - update
   * - 0x1
     - IDCODE
     - identification
     - 32
     - 0x1F5DA001
     - none
   * - 0x2
     - MBIST_CTRL
     - [0] START, [1] SELECT_RBUF, [2] SELECT_CLOG, [3] CLAMP_TEST_RELEASE
     - 4
     - current update register
     - update register, reset to 0 by trst_n and Test-Logic-Reset
   * - 0x3
     - MBIST_STATUS
     - [0] busy, [1] done, [2] pass rbuf, [3] fail rbuf, [4] pass clog, [5] fail clog, [7:6] 0
     - 8
     - status through a two-flop synchronizer in tck
     - none
   * - 0xF and every other code
     - BYPASS
     - bypass
     - 1
     - 0
     - none

The instruction register captures 0b0101. IDCODE holds version 0x1, part number 0xF5DA, a manufacturer field of 0 (no
JEDEC code is assigned), and the fixed 1 in bit 0. CLAMP_TEST_RELEASE drives the clamp enable of the switched row while
test_mode is 1, where 0 keeps the clamps closed.

Switched row
------------

The upper row of tiles (u_tile_4 to u_tile_7) takes part in decoding only while POWER.ROW_ACTIVE is 1. While it is 0,
its tiles get no commands, the spine answers every link into them, and their record bits are 0. Distances above 9 need
ROW_ACTIVE. The row's reset is released only after ROW_RESET_RELEASE is set and the gated row clock has run 16 cycles
since ROW_CLK_EN, and the clamps open only after the reset is released.

.. list-table::
   :header-rows: 1

   * - step
     - power-up
     - power-down
   * - 1
     - the board turns VDD_SW on
     - write POWER = 0x7 while idle with DIST at 9 or below (ROW_ACTIVE falls, CLEAR)
   * - 2
     - write POWER = 0x1 (row clock on)
     - write POWER = 0x3 (clamps close)
   * - 3
     - write POWER = 0x3 (reset released 16 row clocks after step 2)
     - write POWER = 0x1 (row reset asserted)
   * - 4
     - write POWER = 0x7 (clamps open)
     - write POWER = 0x0 (row clock off)
   * - 5
     - write POWER = 0xF while idle (ROW_ACTIVE rises, CLEAR), then set DIST if above 9
     - the board turns VDD_SW off

Resets
------

Each reset acts alone and leaves the other domains running. No port accepts a transfer while the logic behind it is in
reset: syn_ready and cor_valid are 0 during a core reset, the AHB slave answers ERROR while it or the register file is
in reset, and the tiles of the switched row are clamped whenever their reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - takes hold
     - resets
     - at the ports
     - first transfer after it
   * - rst_n (core)
     - at the third rising edge of clk after rst_n falls (one later for a fall close to an edge), with clk running.
       rst_n must stay low for at least three clk cycles, so that the synchronized reset lasts at least two: the clock
       gates open at its first edge, and the registers behind them take the reset at the second.
     - every clk register: tiles, spine, arbiter, round controller, ingress, egress, register file, BIST engine and
       power control (switched row clock off, reset held, clamps closed, ROW_ACTIVE 0). The SRAM contents stay but are
       no longer in use: the queue and the correction log are empty, the window is empty, the first-round flag is set
       and stamps start again at 0.
     - syn_ready 0 and cor_valid 0; a record in flight is cut and has no cor_last; AHB transfers that reach the register
       file get ERROR; ahb_irq falls; the TAP runs on, and MBIST_STATUS reads 0.
     - syn_ready rises at the third rising edge of clk after rst_n rises, so the first beat, with stamp 0, can be
       taken at the fourth; a rise of rst_n close to an edge can add one cycle. An AHB transfer whose address phase is
       sampled after rst_n has risen is served. Registers read their reset values, so ENABLE must be set again.
   * - hresetn (AHB)
     - at the third rising edge of hclk after hresetn falls (one later for a fall close to an edge)
     - the slave's transfer state and the ahb_irq synchronizer. A transfer in flight is abandoned: a write in it may
       still take effect and a read's data are lost.
     - ahb_hreadyout 1 and ahb_hresp 0 between transfers; every transfer gets ERROR; ahb_irq 0.
     - a transfer whose address phase is sampled at the third rising edge of hclk after hresetn rises, or later, is
       served, within the bound of 16 wait states.
   * - trst_n (TAP), or five tck cycles with tms high
     - at once for trst_n
     - the TAP controller (Test-Logic-Reset), the instruction register (IDCODE) and the MBIST_CTRL update register (0).
     - tdo 0. A running BIST ends, because START falls. With test_mode at 1 the clamps close.
     - the first tck cycle with trst_n high and tms low enters Run-Test/Idle.
   * - switched row (POWER bits 0 and 1)
     - whenever ROW_RESET_RELEASE is 0, the row clock is off, or after a core reset
     - the four switched tiles, synchronously on the gated row clock
     - their outputs are clamped to 0 and the spine answers their links
     - the tiles take commands once ROW_ACTIVE has been set, which needs the reset released and the clamps open.

A core reset with clk stopped takes hold only when clk runs. At power-up hresetn and rst_n are held low together, with
both clocks running, for at least eight cycles of each clock, so that the register handshake starts from known values
(a four-state simulation otherwise keeps it unknown). A TAP START that is 1 across a core reset starts nothing,
since CORE_ENABLE is 0 after the reset, and it must be written 0 and then 1 to start a run.

Ports of ufd_tile
-----------------

Every output leaves a flip-flop and every data input enters one. Sides are sides of the mesh: n faces row 0, s faces
higher rows, w faces column 0 and e faces higher columns. All ports are clocked by clk.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - clk
     - in
     - 1
     - core clock (the gated row clock for tiles 4 to 7)
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, held for at least two cycles
   * - tile_id
     - in
     - 3
     - tile index k, tied at the top
   * - ctl_valid
     - in
     - 1
     - one-cycle command strobe
   * - ctl_op
     - in
     - 3
     - 0 NOP, 1 LOAD, 2 ITER, 3 FINAL, 4 CLEAR
   * - ctl_dist
     - in
     - 4
     - distance, stable while the tile is busy
   * - ctl_flush
     - in
     - 1
     - with LOAD, the LOAD is a flush step (empty slice, no future boundary)
   * - syn_events
     - in
     - 16
     - with LOAD, the new slice's events, bit 4lr + lc
   * - syn_stamp
     - in
     - 8
     - with LOAD, the new slice's round stamp (0 for an empty slice)
   * - syn_filled
     - in
     - 1
     - with LOAD, 1 when the new slice holds a received round
   * - sts_done
     - out
     - 1
     - 0 in reset; rises when a command has finished, falls at the second rising edge after the next ctl_valid
   * - sts_odd
     - out
     - 1
     - valid with sts_done after ITER, some unslotted piece of the tile is odd
   * - sts_overflow
     - out
     - 1
     - more than 16 pieces needed a slot in this step, cleared by LOAD and CLEAR
   * - sts_error
     - out
     - 1
     - protocol error (a halo beat that does not match, or an answer beat that the tile does not wait for), sticky
       until reset
   * - mrg_o_valid, mrg_o_type[1:0], mrg_o_data[47:0]
     - out
     -
     - merge beat to the arbiter
   * - mrg_o_ready
     - in
     - 1
     - the arbiter takes the merge beat
   * - mrg_i_valid, mrg_i_type[1:0], mrg_i_data[15:0]
     - in
     -
     - answer beat from the arbiter, always taken
   * - cor_valid, cor_data[31:0], cor_east[3:0], cor_time[15:0], cor_stamp[7:0]
     - out
     -
     - correction beat, one per FINAL
   * - cor_ready
     - in
     - 1
     - the egress takes the correction beat
   * - halo_X_o_valid, halo_X_o_data[47:0], halo_X_o_stamp[7:0]
     - out
     -
     - halo beat to the neighbour on side X (n, e, s, w)
   * - halo_X_o_ready
     - in
     - 1
     - the spine takes it
   * - halo_X_i_valid, halo_X_i_data[47:0], halo_X_i_stamp[7:0]
     - in
     -
     - halo beat from the neighbour on side X
   * - halo_X_i_ready
     - out
     - 1
     - the tile takes it, 0 in reset
   * - scan_en, test_mode
     - in
     - 1 each
     - scan controls
   * - scan_in, scan_out
     - in, out
     - 2 each
     - the tile's two scan chains

In reset every valid and ready output of the tile is 0, so it neither offers nor takes a transfer.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - sequence at the tile's ports
   * - LOAD
     - shift the window and load syn_events, syn_stamp and syn_filled; sts_done
   * - ITER
     - halo beats out and in, REG beat, UNION beats, END, wait for PARITY; sts_done with sts_odd
   * - FINAL
     - REG beat, the same UNION beats, END, wait for MARK beats up to MARK_END, peel, correction beat; sts_done
   * - CLEAR
     - empty every slice and zero the carry; sts_done

A correction beat is sent after every FINAL, also when the commit slice is empty, and the egress drops it then. Its
cor_data has the layout of one tile's 32 bits of a record, cor_east bit lr is the east boundary edge of slice-0 vertex
(lr, lc) where c = d-2 falls in this tile (else 0), cor_time holds the carries, and cor_stamp the commit slice's stamp.

Halo beat
~~~~~~~~~

In each exchange a tile sends one beat a slice on each side, slices 0 to WINDOW-1 in order, from the cycle in which
its slots are assigned, and takes as many. halo_X_i_ready is 1 only during ITER, once the tile's slots for the
iteration are assigned, until WINDOW beats have arrived on that side, so that a beat of the new exchange never
overwrites the halves that the slot rule reads. The outbound register takes the next slice in the cycle its beat is
taken, and the spine's stage is a queue of two entries with a registered ready, so a link carries one beat a cycle. The stamp is the slice's round stamp, 0 for an empty slice.
Position p is lr on the e and w sides and lc on the n and s sides. A beat out of order, a stamp that differs from the
receiver's slice, or an active bit that differs from the receiver's own view of the edge sets sts_error.

.. list-table::
   :header-rows: 1

   * - bits of field p, in data[12p+11:12p]
     - contents
   * - [1:0]
     - the sender's half count h of the cross-tile edge toward the receiver
   * - [8:2]
     - global slot of the sender vertex's piece
   * - [9]
     - slotted, the piece has a slot
   * - [10]
     - active, the cross-tile edge is active
   * - [11]
     - 0

A boundary responder in the spine stands at every link end that does not face a participating tile: the edge of the
mesh, a tile with no active vertex at the distance, and the switched row while ROW_ACTIVE is 0. It answers each beat
with a beat of the same slice order and stamp and all data bits 0, and never looks at the far tile's ports.

Merge beats
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - direction
     - type
     - name
     - data
   * - tile to arbiter
     - 0
     - REG
     - [15:0] slotted, [31:16] parity, [47:32] boundary flag, one bit per local slot; first beat of a pass
   * - tile to arbiter
     - 1
     - UNION
     - [6:0] owner slot, [13:7] other slot, [16:14] slice, [17] side (0 W, 1 N), [19:18] position, [47:20] 0
   * - tile to arbiter
     - 2
     - END
     - no more unions in this pass
   * - arbiter to tile
     - 0
     - PARITY
     - [15:0] odd flags of the local slots, after an ITER pass
   * - arbiter to tile
     - 1
     - MARK
     - [2:0] slice, [4:3] side in the receiving tile's frame (0 W, 1 N, 2 E, 3 S), [6:5] position
   * - arbiter to tile
     - 2
     - MARK_END
     - all marks of a FINAL pass are sent

A tile sends REG once per pass as soon as its slots are assigned, while its exchange may still run. It sends its
unions, in its own order, only after every inbound halo beat of the exchange has arrived, and then END. FINAL sends the
same REG, unions and END without an exchange. The answers have no ready: the arbiter sends them only when every
participating tile has sent END and its union pipeline is empty, so every tile is then waiting. PARITY goes to every
participating tile in the same cycle. After FINAL each tile's MARK beats follow, in an order that is free, and then
MARK_END to all. A UNION or END before REG, a second REG, or a beat outside a pass is a protocol error.
