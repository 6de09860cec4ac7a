Periphery of the longspur-ufd decoder
=====================================

The periphery is the logic of ufd_top that does not decode. The AHB-Lite slave and its register file (ufd_ahb_regs) let
software configure and watch the decoder, the test access port (ufd_tap) starts the memory BIST (ufd_mbist) on the two
SRAMs through a collar beside each of them (ufd_mbist_collar), and the power control (ufd_power_ctrl) and the clamps
(ufd_clamp) switch the upper row of tiles. The periphery spans three clocks. The slave runs on hclk, the TAP on tck,
and the register file, the BIST engine, the collars and the power control run on clk. What software and the pins see is
specified in `the interface <interface.rst>`_, and this document describes how the periphery is built.

Flip-flops are reset synchronously, except the TAP controller, its instruction update register, the MBIST_CTRL update
register and the tdo register, which are reset asynchronously by trst_n and stay off the scan chains. The synchronizers
of rst_n, hresetn and the register handshake have their reset tied off, because their inputs define them within two
cycles. Kit cells are used only inside four wrappers.

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
     - ports
   * - ufd_sram_256x128
     - fakeram_256x128, instance u_macro
     - clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]
   * - ufd_clock_gate
     - ICGx1_ASAP7_75t_R
     - clk, enable, scan_enable, gated_clk
   * - ufd_sync
     - two flip-flops
     - clk, rst_n, reset_value, data_in, data_out
   * - ufd_iso_and
     - AND2x2_ASAP7_75t_R
     - data_in, enable, data_out (data_in AND enable)

Register file and its crossings
-------------------------------

The slave's hclk side holds one transfer at a time. It takes the address phase, takes ahb_hwdata in the first data
cycle, raises a request one cycle later, and waits with ahb_hreadyout at 0 for the acknowledge. The request and the
acknowledge form a four-phase handshake, each through a ufd_sync in the receiving domain. The address, the write flag
and the write data are held in hclk flip-flops from before the request rises until the next transfer's address phase, so
the clk side copies them without a synchronizer when the request arrives. They have no reset, so a request that hresetn
cuts still carries the transfer as it was issued. In the same way the clk side writes the read data and the error flag
one cycle before it raises the acknowledge and keeps them until the request has fallen, and the hclk side copies them
into ahb_hrdata and ahb_hresp when the acknowledge arrives. A register transfer takes six to eight wait states at the
nominal clocks.

The clk side executes a transfer in three cycles. It copies the held transfer, performs the read or write in the next
cycle with the read multiplexer registered, and raises the acknowledge in the third. Status inputs and event pulses
from the core are registered once before they are used, so every status bit is one clk cycle behind its source.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - held in
     - source of its value
   * - 0x000
     - ID
     - constant
     - 0x1F5D_0001
   * - 0x004
     - CTRL
     - clk register, rst_n
     - ENABLE is a register, FLUSH reads the core's flush status, and writes of FLUSH and CLEAR become one-cycle
       commands
   * - 0x008
     - DIST
     - clk register, rst_n
     - checked against STATUS.IDLE and ROW_ACTIVE when written, and a change sends the clear command
   * - 0x00C
     - STATUS
     - clk copies of the core, BIST and power control status
     - registered each cycle
   * - 0x010
     - POWER
     - clk register, rst_n
     - drives the power control, which adds the interlocks described below
   * - 0x014
     - LIMIT
     - clk register, rst_n
     - 900 after reset
   * - 0x018 to 0x020
     - ROUNDS, LATE_COUNT, OVERFLOW_COUNT
     - 32-bit clk counters, rst_n
     - incremented by the core's registered event pulses
   * - 0x024, 0x028
     - IRQ_ENABLE, IRQ_STATUS
     - clk registers, rst_n
     - events set status bits, a write of 1 clears them, and an event in the same cycle wins
   * - 0x02C
     - BIST_CTRL
     - clk register, rst_n
     - CORE_ENABLE goes to the BIST engine in clk
   * - 0x030
     - MAX_CYCLES
     - clk register, rst_n
     - the largest round count reported since the last read
   * - 0x040 to 0x050
     - RBUF_ADDR, RBUF_DATA0 to RBUF_DATA3
     - clk registers, rst_n
     - a read request to the core, and the 128-bit row that it returns

The interrupt is formed in clk from IRQ_STATUS and IRQ_ENABLE, registered, and taken into hclk by a ufd_sync, whose
output is ahb_irq.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - method
   * - request
     - hclk
     - clk
     - ufd_sync, with address and data held stable
   * - acknowledge
     - clk
     - hclk
     - ufd_sync, with read data and error flag held stable
   * - interrupt
     - clk
     - hclk
     - ufd_sync on a registered level
   * - hresetn
     - pin
     - hclk
     - ufd_sync with its reset tied off
   * - MBIST_CTRL bits 0 to 2
     - tck
     - clk
     - one ufd_sync each in the BIST engine
   * - MBIST_CTRL bit 3
     - tck
     - clamp enable
     - used directly, and only while test_mode is 1, when it is static
   * - BIST status
     - clk
     - tck
     - one ufd_sync each in the TAP, clocked by tck

Resets and the first transfer after them
----------------------------------------

Each clock domain can be reset alone, and the handshake stays consistent whichever side is reset. The hclk side lowers
its request while it is in reset, and the clk side lowers its acknowledge once the request is gone. The clk side raises
a request that reaches it only when its acknowledge is low, so a request is never executed twice, and a new request
waits in the hclk side until the acknowledge of the previous one has fallen.

The hclk side is in reset from the second rising edge of hclk after hresetn falls until the second rising edge after it
rises, because hresetn passes through a ufd_sync. While in reset the slave drives ahb_hreadyout to 1 and answers every
transfer whose address phase it samples with the two-cycle ERROR response, so a transfer at the first or second edge
after hresetn rises gets ERROR and one at the third is served. A transfer cut by hresetn is abandoned, and its request
may still be executed once in clk. The registers keep their values.

The core reset is rst_n after the top's ufd_sync. While it is asserted the clk side still answers every request, with
the read data at 0 and the error flag at 1, so a transfer that meets a core reset ends with ERROR. A request that arrives
after the reset has ended is executed and sees the reset values of the registers. A request needs about three hclk
cycles to reach clk, so a transfer whose address phase follows the rise of rst_n is always served. A write that meets a
core reset may take effect just before it, and the reset then clears the register again.

The TAP is reset by trst_n at once, without tck, and by five tck cycles with tms at 1. Either reset clears the
MBIST_CTRL update register, so START falls, and a running BIST has ended and returned both SRAMs within five clk cycles
(simulated with tck stopped). A core reset ends a BIST at once and returns both SRAMs to the core.

Test access port
----------------

ufd_tap has the IEEE 1149.1 state machine and a 4-bit instruction register, and no boundary-scan register. The
instruction register captures 0b0101. Data and instructions shift on the rising edge of tck, and tdo is registered on
the falling edge. It shows the low bit of the selected shift register in Shift-IR and Shift-DR and is 0 elsewhere.
Test-Logic-Reset selects IDCODE. All data registers share one 32-bit shift register, and an instruction decides where
tdi enters it and what a capture loads.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - length
     - capture
     - update
   * - 0x1
     - IDCODE
     - 32
     - 0x1F5D_A001
     - none
   * - 0x2
     - MBIST_CTRL
     - 4
     - the update register
     - the update register, [0] START, [1] SELECT_RBUF, [2] SELECT_CLOG, [3] CLAMP_TEST_RELEASE
   * - 0x3
     - MBIST_STATUS
     - 8
     - [0] busy, [1] done, [2] pass rbuf, [3] fail rbuf, [4] pass clog, [5] fail clog
     - none
   * - 0xF and every other code
     - BYPASS
     - 1
     - 0
     - none

The IDCODE holds version 0x1, part number 0xF5DA and a manufacturer field of 0, which no JEDEC code uses. The BIST
flags reach MBIST_STATUS through six tck synchronizers. The BIST engine sets pass and fail one clk cycle before done,
so a capture that sees done also sees the final pass and fail bits.

Memory BIST
-----------

The engine runs the static-RAM march test March MS of the thesis summary "Methods and algorithms of built-in RAM
testing" (1996), chapter 2, without its two retention pauses. The direction marks of the elements are hard to read in
that text. The project reads the second element as ascending and the fourth as descending, and runs the elements that
allow either order in ascending order. Every write writes the whole 128-bit word with all zeros or all ones, and every
read compares the whole word.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations on each word
   * - M0
     - ascending
     - write 0
   * - M1
     - ascending
     - read 0, write 1, write 0, write 1
   * - M2
     - ascending
     - read 1
   * - M3
     - descending
     - read 1, write 0, write 1, write 0
   * - M4
     - ascending
     - read 0

The engine issues one operation per clk cycle, 11 per word and 2,816 for one SRAM. It tests the round buffer first and
then the correction log, each only if selected. An operation leaves the engine's registers, is registered again in the
collar beside the SRAM, and reaches the macro in the next cycle. The word read appears one cycle later, and the collar
compares it in sixteen groups of eight bits, registers the group results, combines them into one mismatch flag in the
cycle after, and returns that flag to the engine, which registers it once more. The last compare of an SRAM therefore
reaches the fail flag six cycles after its read was issued, and the engine waits seven cycles before it moves to the
next SRAM or ends the run.

.. list-table::
   :header-rows: 1

   * - phase
     - clk cycles
   * - START rise through the clk synchronizer to the accepted start
     - 3 (one more for a rise close to an edge)
   * - arming, in which the select bits are taken
     - 1
   * - march and drain, for each selected SRAM
     - 2,816 + 7
   * - pass and fail flags, then done
     - 2
   * - busy, both SRAMs selected (simulated)
     - 5,650
   * - busy, one SRAM selected (simulated)
     - 2,827

A START rise is judged in the cycle after it is seen, and accepted only while BIST_CTRL.CORE_ENABLE is 1 and the core
reports the decoder idle with an empty queue and log. From the cycle after the rise the engine asks the ingress to hold
syn_ready at 0, so a beat taken in the cycle of the rise is counted in the queue by then and drops the start, and no
beat is taken while the start is judged. From the cycle after it is accepted, the engine holds both SRAMs (rbuf_owned
and clog_owned), and after arming it keeps only the selected ones. The collar takes its SRAM one cycle after the engine
selects it, and the engine hands an SRAM back to the core one cycle after the collar has released it, so that the core
never loses an access in the changeover. A fall of START, once through its synchronizer, or of CORE_ENABLE stops a run
at the next clk edge. The operation already in the collar's registers completes, done stays 0, and the SRAMs return to
the core one cycle later.

Power control and clamps
------------------------

The row of tiles 4 to 7 takes its clock from one ufd_clock_gate, whose enable is the POWER.ROW_CLK_EN register bit and
whose scan enable is scan_en, so the row is clocked during every scan shift. The power control adds three interlocks to
the POWER bits, each one flip-flop behind its condition.

.. list-table::
   :header-rows: 1

   * - output
     - condition
     - minimum
   * - row reset released (row_rst_n, one flip-flop per tile)
     - ROW_RESET_RELEASE, with the row clock enabled for 16 cycles
     - 17 rising edges of the row clock in reset after ROW_CLK_EN is set (simulated)
   * - clamps open (clamp_enable, one flip-flop per tile)
     - CLAMP_RELEASE, with the row reset released
     - one clk cycle after the reset is released
   * - row ready (for ROW_ACTIVE)
     - the same as the clamps
     - one clk cycle after the reset is released

Clearing ROW_CLK_EN restarts the count. The register file accepts ROW_ACTIVE only while the decoder is idle, and only
once the row is ready, and it freezes the other three POWER bits while ROW_ACTIVE is 1. The row therefore cannot lose its
clock, reset or clamps while it takes part in decoding. A core reset turns the row clock off, asserts the row reset and
closes the clamps.

ufd_clamp is one instance for the four switched tiles. Its inputs are grouped per tile, element t holding every output
of u_tile_(4+t) in a fixed order, and each bit passes through a ufd_iso_and whose enable is clamp_enable[t], so a closed
clamp drives 0. The clamps and their enables sit in the always-on domain. While test_mode is 1 the enable of all four
tiles is MBIST_CTRL.CLAMP_TEST_RELEASE from the TAP, which is not on a scan chain, so scan shifting never opens or closes
the clamps. That bit is 0 after a TAP reset, which keeps the clamps closed.

SRAM model
----------

Simulation uses the project's own model of fakeram_256x128 (sim/fakeram_256x128.v) with the kit's ports. A cycle with
ce_in at 1 writes wd_in over the addressed word when we_in is 1, and in every such cycle rd_out takes the word as it was
before the edge. rd_out holds its value while ce_in is 0. An unknown ce_in, or an unknown we_in or address while ce_in
is 1, makes the whole array and rd_out unknown, as the kit's model does. The kit's own model ORs written data into the
old word and drives rd_out unknown while ce_in is 0, so it does not serve. The four kit cells that the wrappers
instantiate simulate from the kit's Verilog models.
