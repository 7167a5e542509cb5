Zeya-TMU interface
==================

Zeya-TMU matches message headers against posted receives for one port of the NIC. You post receives on the post stream, the receive path presents the match key of every arriving message on the header stream, and the unit answers every header with exactly one completion on the completion stream. Firmware reaches the registers over AXI4-Lite, and the test controller reaches scan and memory BIST over JTAG.

This document defines everything that is visible at the ports and registers. A bench that follows it needs no knowledge of the RTL.

Conventions
-----------

Every signal except the JTAG and AXI4-Lite ones is sampled at the rising edge of ``clk``. A transfer on a valid/ready stream takes place at an edge where both valid and ready are high. Edges are counted in ``clk`` cycles. "Edge n + k" means the k-th rising edge of ``clk`` after edge n. Reserved bits read as zero and are ignored on input.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 1, 1
     - clk
     - Header stream handshake
   * - ``hdr_data``
     - in
     - 96
     - clk
     - Header
   * - ``post_valid``, ``post_ready``
     - in, out
     - 1, 1
     - clk
     - Post stream handshake
   * - ``post_data``
     - in
     - 192
     - clk
     - Post
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - clk
     - Completion stream handshake
   * - ``cpl_data``
     - out
     - 176
     - clk
     - Completion
   * - ``s_axil_aresetn``
     - in
     - 1
     - clk
     - AXI4-Lite reset, active low
   * - ``s_axil_phase``
     - out
     - 1
     - clk
     - High in every ``clk`` cycle that ends with a rising edge of the AXI4-Lite clock
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - both
     - see below
     - axil_clk
     - AXI4-Lite slave
   * - ``jtag_tck``
     - in
     - 1
     -
     - Test clock, up to 25 MHz, asynchronous to ``clk``
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1, 1
     - tck
     - Sampled on the rising edge of ``jtag_tck``
   * - ``jtag_tdo``
     - out
     - 1
     - tck
     - Changes on the falling edge of ``jtag_tck``
   * - ``jtag_trst_n``
     - in
     - 1
     -
     - TAP reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan enable of every scan flop, high only in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72, 72
     - clk
     - Scan chain ends

The AXI4-Lite signals are ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[7:0]``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``, ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[7:0]``, ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]`` and ``s_axil_rresp[1:0]``. There is no protection input.

Formats
-------

A match key is 62 bits and has the same layout in posts and headers.

.. list-table:: Post (``post_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Context
   * - 31:16
     - Source
   * - 61:32
     - Tag
   * - 62
     - Any-source flag
   * - 63
     - Any-tag flag
   * - 191:64
     - Buffer descriptor

.. list-table:: Header (``hdr_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Context
   * - 31:16
     - Source
   * - 61:32
     - Tag
   * - 95:62
     - Message handle

.. list-table:: Completion (``cpl_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - Payload: the descriptor of the matched receive, or ``{66'b0, key}`` of the header when nothing matched
   * - 161:128
     - Message handle of the header
   * - 162
     - Matched flag
   * - 171:163
     - Descriptor index ``{tile[2:0], entry[5:0]}`` of the matched receive, zero when nothing matched
   * - 175:172
     - Reserved, zero

Matching
--------

Every accepted post is a posted receive and is given the next value of a 64-bit sequence number, in the order of acceptance. The counter starts at zero after a core reset and is not cleared by a flush.

A posted receive matches a header when the contexts are equal, the sources are equal or the receive has the any-source flag, and the tags are equal or the receive has the any-tag flag. Headers carry no flags.

A header accepted at edge n is answered with the matching receive that has the smallest sequence number among the receives that are held at edge n. That receive is removed, and the completion carries its descriptor and index. When no held receive matches, the completion carries the header's key with the matched flag clear. A receive is held from the edge at which its post is accepted, except that a post accepted at the same edge as a header is ordered after that header and is not seen by it. A receive stops being held when a header matches it, or when a flush, an MBIST run or a core reset discards it.

Every accepted header gets exactly one completion, and completions leave in the order in which their headers were accepted. A completion is never lost to back-pressure on ``cpl_ready``.

Placement of receives
---------------------

The unit has eight tiles of ``TILE_ENTRIES`` entries. The CONFIG register gives ``TILE_ENTRIES``, and all ``8 * TILE_ENTRIES`` entries can hold receives. A receive goes to a tile chosen from its key. With ``h = context ^ (any_source ? 16'h0 : source)``, the home tile is

``h[2:0] ^ h[5:3] ^ h[8:6] ^ h[11:9] ^ h[14:12] ^ {2'b0, h[15]}``.

When the home tile has no free entry, the receive goes to the next tile in the order 0 to 7, with 7 followed by 0, that has one. Within a tile the receive takes the lowest-numbered free entry. The placement decides only the descriptor index in the completion, never which receive matches.

The entry of a receive matched by a header accepted at edge n is released at edge n + 10. A post accepted at edge n + 10 or later can take it, and the entry counts as free for ``post_ready`` from edge n + 11 on. STATUS counts the receive as held until edge n + 10.

Ready conditions
----------------

``post_ready`` is low in every cycle in which any of the following holds, and high otherwise:

- the core is in reset (see the section "Resets");
- every entry holds a receive or is reserved for a post accepted at an earlier edge, counting releases up to the previous edge;
- a header was accepted at edge n and the edge is n + 7, because the descriptor write of a post accepted then would meet the read for that header's completion;
- a flush or an MBIST run holds the input ports.

``hdr_ready`` is low in every cycle in which any of the following holds, and high otherwise:

- the core is in reset;
- a header was accepted at edge n and the edge lies between n + 1 and n + 10, so that at most one header is accepted in any 11 edges;
- the completions held in the completion buffer plus the headers in flight fill its two slots;
- a flush or an MBIST run holds the input ports.

A header is in flight from its acceptance until its completion enters the completion buffer. With ``cpl_ready`` held high and headers offered at every edge, exactly one header is accepted every 11 edges.

A header accepted at edge n puts its completion into the completion buffer at edge n + 11, and ``cpl_valid`` is high whenever the buffer holds a completion. ``cpl_valid`` is low while the core is in reset. Once high it stays high, with ``cpl_data`` unchanged, until the completion is taken.

Register map
------------

Registers are 32 bits wide. ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - ``32'h7A3C_0100``
   * - 0x04
     - CONTROL
     - RW
     - Bit 0 FLUSH: writing 1 requests a flush, and the bit reads 1 until the flush has ended. A write of 1 that takes effect before the flush ends is merged into it. Writing 0 has no effect. Other bits read 0.
   * - 0x08
     - STATUS
     - RO
     - Bits 8:0 receives held. Bit 16 flush holding the ports. Bit 17 MBIST run holding the ports. Bit 18 test mode.
   * - 0x0C
     - EVENTS
     - W1C
     - Bit 0 MBIST_DISCARD: an MBIST run discarded at least one receive. Bit 1 FLUSH_DISCARD: a flush discarded at least one receive. Writing 1 to a bit clears it. A discard in the cycle of a clearing write leaves its bit set.
   * - 0x10
     - MATCH_COUNT
     - RC
     - Completions with the matched flag set, saturating at ``32'hFFFF_FFFF``, cleared by a read
   * - 0x14
     - NOMATCH_COUNT
     - RC
     - Completions with the matched flag clear, saturating, cleared by a read
   * - 0x18
     - CONFIG
     - RO
     - Bits 7:0 ``TILE_ENTRIES``. Bits 11:8 number of tiles (8).

A completion is counted when it enters the completion buffer. A count that falls in the same cycle as the clearing read is kept in the new value. The events and counters are cleared by a core reset and by nothing else apart from their own clear.

AXI4-Lite protocol
------------------

The slave runs on ``axil_clk``, which is ``clk`` divided by two. A rising edge of ``axil_clk`` falls on the rising edge of ``clk`` that ends each cycle in which ``s_axil_phase`` is high. Drive and sample the AXI4-Lite signals at those edges only. The AXI4-Lite outputs are driven from registers on ``axil_clk`` and change only at ``axil_clk`` edges.

The slave handles one transaction at a time. It chooses a request at the first ``axil_clk`` edge at which it is idle, none of the core reset's flops holds a reset (see the section "Resets") and a request is waiting, and takes it at the next ``axil_clk`` edge. A write waits when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and ``s_axil_awready`` and ``s_axil_wready`` rise together. When a write and a read are both waiting at the edge of the choice, the write is chosen. A read chosen before a write arrives is taken first. A request taken at ``axil_clk`` edge t takes effect on the register file at edge t + 2, and its response is given at edge t + 4. A read returns the values of the cycle before edge t + 2, and a counter read clears there. The slave is idle from the ``axil_clk`` edge after the one at which its last response was taken. Every access acts on the register file exactly once.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Read of a mapped register
     - OKAY (``2'b00``)
     - Data returned. A read of MATCH_COUNT or NOMATCH_COUNT clears it.
   * - Write of CONTROL or EVENTS with ``s_axil_wstrb`` 4'b1111
     - OKAY
     - As in the register map
   * - Write with any other ``s_axil_wstrb``
     - SLVERR (``2'b10``)
     - None
   * - Write of ID, STATUS, MATCH_COUNT, NOMATCH_COUNT or CONFIG
     - SLVERR
     - None
   * - Read or write of an unmapped offset
     - SLVERR, read data zero
     - None

Flush
-----

A write of 1 to CONTROL.FLUSH holds both input ports not ready. The unit then waits until the post path, the descriptor writes, the header loop and the completion buffer are empty, discards every held receive, sets EVENTS.FLUSH_DISCARD if there was at least one, and releases the ports. Headers accepted before the request are answered normally first, so the flush ends only after their completions have been taken. A flush write taken at ``axil_clk`` edge t holds the ports by edge t + 4, before its response. A flush ends at the edge after which it no longer holds the ports. A read that takes effect after that edge reads CONTROL.FLUSH and STATUS bit 16 as 0. When a flush or an MBIST run ends while the other waits, the waiting one begins at the same edge, so the ports stay held from the first to the last.

Resets
------

Each clock domain has its own reset. ``rst_n`` passes through a two-flop synchronizer and six more flops on ``clk``. The core is in reset from edge k + 8 through edge m + 7, where ``rst_n`` is first sampled low at edge k and first sampled high again at edge m. A transfer accepted on the post or header stream at edges k to k + 7 is discarded by the reset.

``s_axil_aresetn`` passes through a two-flop synchronizer on ``axil_clk``, so it is sampled only at ``axil_clk`` edges. Hold it low for at least four ``clk`` cycles, so that it is sampled low at two ``axil_clk`` edges. Let a be the first ``axil_clk`` edge at which ``s_axil_aresetn`` is sampled low, and b the first ``axil_clk`` edge after it at which it is sampled high again. The slave is in reset from edge a + 4 through edge b + 1. Edge a + 2 is the last ``axil_clk`` edge before the reset, and edge a + 3 is not an ``axil_clk`` edge. From edge a + 4 through edge b + 2 ``axil_clk`` pulses at every ``clk`` edge, so ``s_axil_phase`` is high in every cycle from the one that ends with edge a + 4 to the one that ends with edge b + 2. Edge b + 2 is the first ``axil_clk`` edge after the reset, ``s_axil_phase`` is low in the cycle that follows it, and it alternates from then on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core reset alone
     - Discards every receive, the header in flight and the completion buffer. Clears the sequence number, the register file and MBIST done, and aborts an MBIST run or a flush. ``post_ready``, ``hdr_ready`` and ``cpl_valid`` are low while the core is in reset. The AXI4-Lite slave takes no request during the reset, as described below. ``axil_clk`` and ``s_axil_phase`` keep running.
   * - AXI4-Lite reset alone
     - Ends the slave's transaction. A request taken at edge a + 2 or earlier reaches the register file and takes effect, and a response not taken by edge a + 2 is dropped. ``s_axil_bvalid``, ``s_axil_rvalid`` and the ready outputs are low from edge a + 4 through edge b + 1. The core is not affected.
   * - TAP reset alone
     - Resets the TAP to Test-Logic-Reset, leaves test mode and clears the MBIST start bit. It cancels an MBIST run (see the section "MBIST") and changes nothing else in the core.

The slave sees the core reset at ``axil_clk`` edges through the synchronizer's output and the six flops after it, which hold the reset from edge k + 2 on. It chooses a request only at an ``axil_clk`` edge at which none of them holds a reset, and it drops a waiting ready at the first ``axil_clk`` edge at which one does. A request taken at edge t therefore completes before the core enters reset, which is at edge t + 5 or later, and ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low at every ``axil_clk`` edge at which the core is in reset. A request that waits during the reset is taken after it.

A new transfer may be offered at the first edge after a reset ends. For AXI4-Lite that is edge b + 2, but because ``axil_clk`` pulses at edge b + 1 as well, a request offered at edge b + 2 must already be stable at edge b + 1. A master that drives its first request only after the release should present it for edge b + 4.

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register. ``jtag_tms`` and ``jtag_tdi`` are sampled at the rising edge of ``jtag_tck``, and ``jtag_tdo`` changes at the falling edge. The port has no output enable, so ``jtag_tdo`` is driven low outside Shift-IR and Shift-DR. Drive TMS and TDI after a falling edge and sample TDO just before the next rising edge, as the netlist benches do at 25 MHz.

Test-Logic-Reset is reached by ``jtag_trst_n`` low, with or without ``jtag_tck`` running, or by five rising edges of ``jtag_tck`` with ``jtag_tms`` high. It selects IDCODE, leaves test mode and clears the MBIST start bit. Hold ``jtag_tms`` high while you release ``jtag_trst_n``, so that the TAP stays in Test-Logic-Reset at the first rising edge.

.. list-table:: Instructions
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``4'b0001``
     - IDCODE
   * - SCAN
     - ``4'b0010``
     - Bypass. Update-IR also sets test mode (see the section "Test mode").
   * - MBIST_CTRL
     - ``4'b0011``
     - MBIST start
   * - MBIST_STATUS
     - ``4'b0100``
     - MBIST status
   * - BYPASS
     - ``4'b1111``
     - Bypass
   * - Every other code
     -
     - Bypass

Every register shifts from ``jtag_tdi`` towards ``jtag_tdo``, one bit at each rising edge in its Shift state. Bit 0 is therefore the first bit out on ``jtag_tdo``, and the first bit that you shift in ends in bit 0 once the whole length has been shifted. Shift an instruction least significant bit first, so SCAN goes in as 0, 1, 0, 0. A new instruction takes effect at the rising edge that leaves Update-IR, and MBIST start is written at the rising edge that leaves Update-DR.

.. list-table:: Registers
   :header-rows: 1

   * - Register
     - Length
     - Capture loads
     - Update writes
   * - Instruction
     - 4
     - ``4'b0001``, so an IR scan shifts out 1, 0, 0, 0
     - The instruction
   * - IDCODE
     - 32
     - ``32'h17A3_C001``
     - Nothing
   * - Bypass
     - 1
     - 0
     - Nothing
   * - MBIST start
     - 1
     - The start bit
     - The start bit
   * - MBIST status
     - 12
     - Bit 0 done, bit 1 fail, bits 3:2 first failing macro, bits 11:4 first failing address. Bits 11:1 read 0 while done is 0, and bits 11:2 while fail is 0.
     - Nothing

Done reaches the TAP through a two-flop synchronizer on ``jtag_tck``. The other status bits are stable before done rises, change only when the next run starts, and are captured as data qualified by it, so a capture that shows done also shows the final result.

Test mode
---------

``test_mode`` and ``scan_en`` put the unit in one of the states below. ``test_mode`` is a TAP bit that Update-IR with SCAN sets. It stays set when you load another instruction, and only Test-Logic-Reset clears it. With test mode on, ``scan_en`` low and both resets released, the registers can be read, and STATUS bit 18 reads 1. The TAP is not scanned, so it keeps test mode while the chains shift.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - State
   * - 0
     - 0
     - Function and MBIST
   * - 1
     - 1
     - Shift. Every scan flop loads its scan input, every clock gate is open, and the AXI4-Lite engine is clocked by ``clk``.
   * - 1
     - 0
     - Capture. The flops load functional data, the clock gates work as in function, and the divider makes ``axil_clk`` from its scanned state.
   * - 0
     - 1
     - Not allowed. ``scan_en`` drives the scan enable of every scan flop directly, so the flops would shift behind closed clock gates.

Hold ``scan_en`` low whenever test mode is off, and change it only while ``clk`` is stopped.

Every flop of the unit is on a scan chain except the TAP's flops and the first stage of each synchronizer. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chain definitions delivered with the layout give the order, the length and the sense of every chain. A chain is inverted where its ``scan_out`` gives the complement of the bit shifted in, and its lockup latches take no shift cycle. In the final layout of commit aee6319 the 72 chains hold 895 or 896 flops each (``make scan_shift_sim``).

Entering test mode
~~~~~~~~~~~~~~~~~~

The chain shift simulation on the final netlists (``make scan_shift_sim``) enters test mode in these steps:

1. Stop ``clk``, hold ``scan_en`` low, and assert ``rst_n`` and ``s_axil_aresetn``.
2. Reset the TAP with a pulse of ``jtag_trst_n`` (20 ns in the bench) while ``jtag_tms`` is high.
3. Load SCAN. From Test-Logic-Reset, TMS 0, 1, 1, 0, 0 reaches Shift-IR. Shift 0, 1, 0, 0 with TMS high on the last bit, then give TMS 1 and 0. Test mode is set at the rising edge that leaves Update-IR.
4. Raise ``scan_en`` with ``clk`` still stopped.

Shift
~~~~~

Shift at up to 100 MHz on ``clk``. Change ``scan_in`` while ``clk`` is low, and sample ``scan_out`` before the next rising edge. The first bit that you shift into a chain of n flops appears on its ``scan_out`` after the n-th rising edge, inverted if the chain inverts. The response of one pattern shifts out while the next pattern shifts in. The bench keeps ``rst_n`` and ``s_axil_aresetn`` asserted while it shifts. Their level reaches only the unscanned first stage of each reset synchronizer, so it is part of the pattern like the level of any other input.

Capture
~~~~~~~

Capture is launch-on-capture. Stop ``clk``, lower ``scan_en``, apply two ``clk`` pulses 1.176 ns apart, then stop ``clk`` and raise ``scan_en`` before you shift the response out. The capture mode of the constraints times these pulses at 850 MHz. The AXI4-Lite engine takes every second ``clk`` edge, and every edge while the scanned second stage of its reset synchronizer is 0 and the divider is 1. The constraints time the paths between its registers at one ``clk`` period for that case.

Capture of the AXI4-Lite engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Patterns for paths inside the AXI4-Lite engine, or from it into the register file, use three capture pulses. ``axil_clk`` passes the first and the third, so a path is launched at the first pulse and captured at the third, one ``axil_clk`` period (2.352 ns) later. The capture run on the final netlist (``make axil_capture_sim``) follows this procedure and fails when the divider is loaded so that ``axil_clk`` passes only the second pulse.

1. Enter test mode as in the section "Entering test mode", so that the TAP holds SCAN and ends in Run-Test/Idle.
2. Raise ``scan_en`` with ``clk`` stopped, then release ``rst_n`` and ``s_axil_aresetn`` and hold both high through every load and capture. With ``s_axil_aresetn`` low the divider is held at 1 and ``axil_clk`` passes every pulse, and with ``rst_n`` low the core enters reset during the capture.
3. Shift the pattern in, with as many cycles as the longest chain has flops. Besides the cells of the paths under test, load the cells in the table below.
4. Apply the AXI4-Lite inputs of the pattern and hold them through the capture.
5. Stop ``clk``, lower ``scan_en`` and apply three ``clk`` pulses 1.176 ns apart. ``s_axil_phase`` is high before the first and third pulses and low before the second.
6. Stop ``clk``, raise ``scan_en`` and shift the response out while the next pattern shifts in. The divider and phase registers read 0 after the capture, because they toggle at every pulse.

.. list-table::
   :header-rows: 1

   * - Cell
     - Value
     - Reason
   * - ``u_control.u_clock_div.divider_reg``
     - 1
     - ``axil_clk`` passes pulses 1 and 3
   * - ``s_axil_phase_reg``
     - 1
     - The register file takes requests before pulses 1 and 3
   * - ``u_control.u_clock_div.u_reset_sync.second_stage_reg``
     - 1
     - AXI4-Lite reset released
   * - ``u_core_reset_sync.second_stage_reg``, ``core_reset_delay[0]_reg`` to ``core_reset_delay[4]_reg`` and ``core_reset_n_reg``
     - 1
     - Core reset released

The chain definitions give each cell's chain, position and inversion. As an example, a read of ID loads ``u_control.u_axil_slave.read_ready_reg`` = 1, ``u_control.u_axil_slave.request_valid_reg`` = 0 and ``u_control.u_regs.response_valid_reg`` = 0, and drives ``s_axil_arvalid`` = 1 with ``s_axil_araddr`` = 0x00 and ``s_axil_rready`` = 1. After the capture ``u_control.u_regs.response_valid_reg`` = 1, and the ``u_control.u_regs.response_data`` cells hold 0x7A3C_0100.

Leaving test mode
~~~~~~~~~~~~~~~~~

Test mode may change only while ``rst_n`` and ``s_axil_aresetn`` are asserted, and traffic may resume only after all three resets have been applied since the last change. Leave test mode in these steps:

1. Stop ``clk`` and lower ``scan_en``.
2. Assert ``rst_n`` and ``s_axil_aresetn``, and run ``clk`` for 12 cycles.
3. Reset the TAP, either with ``jtag_trst_n`` or with five rising edges of ``jtag_tck`` while ``jtag_tms`` is high.
4. Run ``clk`` for 12 more cycles, then release ``rst_n`` and ``s_axil_aresetn``.

Traffic may then start as after any reset (see the section "Resets"). The bench run ``+test=tap`` checks steps 2 to 4 with ``clk`` running and ``scan_en`` low throughout.

MBIST
-----

An MBIST run tests the four descriptor SRAMs with March C- at the ``clk`` frequency, with test mode off. A run starts when the start bit, written through MBIST_CTRL, changes from 0 to 1 in its synchronizer on ``clk``. A change from 1 to 0, including the one caused by a TAP reset, never starts a run, and neither does any reset. A start that reaches the core while it is in reset is lost. Write 0 and then 1 again after the reset.

A run first holds both input ports not ready. It waits until the post path, the descriptor writes, the header loop and the completion buffer are empty, then discards every held receive and sets EVENTS.MBIST_DISCARD if there was at least one. It then runs March C- on all four macros at once, compares every read, and keeps the first failure. The ports are released when the run ends. A run takes about 2,600 ``clk`` cycles. A core reset clears done, and the result keeps its value until the next run starts.

Running MBIST
~~~~~~~~~~~~~

The MBIST simulation on the final netlists (``make mbist_netlist_sim``) runs March C- through the TAP in these steps, with ``clk`` at 850 MHz, TCK at 25 MHz and ``cpl_ready`` high:

1. Assert all three resets with ``clk`` running, then release them, so that test mode is off.
2. Load MBIST_CTRL and scan its 1-bit register twice, first with 0 and then with 1. The second Update-DR starts the run. Writing 0 first makes the start independent of the value left by an earlier scan.
3. Load MBIST_STATUS and scan its 12 bits, shifting in zeros, until bit 0 (done) is 1. Go from Run-Test/Idle to each Shift state and back, because passing through Test-Logic-Reset cancels the run.
4. In the capture that shows done, read bit 1 (fail). Fail is 0 when all four macros pass.

Failure report
~~~~~~~~~~~~~~

On a failure, bits 3:2 give the macro and bits 11:4 the address of the first read that miscompared, in the order of March C-. When several macros miscompare at that read, the lowest-numbered one is reported. Macro M at address A holds bits 63:0 (even M) or 127:64 (odd M) of the descriptor of tile ``{M[1], A[7:6]}``, entry ``A[5:0]``. Addresses with ``A[5:0]`` of 48 or more hold no entry. For example, the netlist bench with bit 13 of address 77 of macro 2 stuck at 1 captures ``12'h4DB`` (done, fail, macro 2, address 77), which is entry 13 of tile 5.

Events during a run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event during a run
     - Outcome
   * - TAP reset before the receives are discarded
     - The run is cancelled and the ports are released. No receive or completion is lost, and done stays low.
   * - TAP reset after the receives are discarded
     - The March test stops and the ports are released. The register file, including EVENTS.MBIST_DISCARD, is kept, and done stays low.
   * - Core reset in any phase
     - As a core reset, with done low afterwards
   * - Write of CONTROL.FLUSH
     - The flush is carried out after the run
   * - ``cpl_ready`` held low
     - The run waits, holding the ports, until the completion buffer is empty
   * - A new start (0 then 1)
     - One more run follows, and done stays low until it ends

A run is active from the edge at which it holds the ports. A flush that takes effect before then is carried out first, and one that takes effect later is carried out after the run.
