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
     - Test clock, 25 MHz, asynchronous to ``clk``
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
     - Scan shift enable, used only in test mode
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

- the core is in reset (see Resets);
- every entry holds a receive or is reserved for a post accepted at an earlier edge, counting releases up to the previous edge;
- a header was accepted at edge n and the edge is n + 7, because the descriptor write of a post accepted then would meet the read for that header's completion;
- a flush or an MBIST run holds the input ports.

``hdr_ready`` is low in every cycle in which any of the following holds, and high otherwise:

- the core is in reset;
- a header was accepted at edge n and the edge lies between n + 1 and n + 10, so that at most one header is accepted in any 11 edges;
- the completions held in the completion buffer plus the headers in flight fill its two slots;
- a flush or an MBIST run holds the input ports.

A header is in flight from its acceptance until its completion enters the completion buffer. With ``cpl_ready`` held high and headers offered at every edge, exactly one header is accepted every 11 edges.

``cpl_valid`` is low while the core is in reset. Once high it stays high, with ``cpl_data`` unchanged, until the completion is taken.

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
     - Bit 0 FLUSH: writing 1 requests a flush, and the bit reads 1 until the flush has ended. Writing 0 has no effect. Other bits read 0.
   * - 0x08
     - STATUS
     - RO
     - Bits 8:0 receives held. Bit 16 flush in progress. Bit 17 MBIST run holding the ports. Bit 18 test mode.
   * - 0x0C
     - EVENTS
     - W1C
     - Bit 0 MBIST_DISCARD: an MBIST run discarded at least one receive. Bit 1 FLUSH_DISCARD: a flush discarded at least one receive. Writing 1 to a bit clears it.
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

The slave runs on ``axil_clk``, which is ``clk`` divided by two. A rising edge of ``axil_clk`` falls on the rising edge of ``clk`` that ends each cycle in which ``s_axil_phase`` is high. Drive and sample the AXI4-Lite signals at those edges only.

The AXI4-Lite outputs are driven from registers on ``axil_clk`` and change only at ``axil_clk`` edges.

The slave handles one transaction at a time. It chooses a request at the first ``axil_clk`` edge at which it is idle, the core is out of reset and a request is waiting, and takes it at the next ``axil_clk`` edge. A write waits when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high, and ``s_axil_awready`` and ``s_axil_wready`` rise together. When a write and a read are both waiting at the edge of the choice, the write is chosen. A read chosen before a write arrives is taken first. Every access acts on the register file exactly once, except a request taken in a core reset, which has no effect (see Resets).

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

A write of 1 to CONTROL.FLUSH holds both input ports not ready. The unit then waits until the post path, the descriptor writes, the header loop and the completion buffer are empty, discards every held receive, sets EVENTS.FLUSH_DISCARD if there was at least one, and releases the ports. Headers accepted before the request are answered normally first, so the flush ends only after their completions have been taken. A flush requested while an MBIST run is active is carried out after the run.

Resets
------

Each clock domain has its own reset. ``rst_n`` passes through a two-flop synchronizer on ``clk``. The core is in reset from edge k + 2 through edge m + 1, where ``rst_n`` is first sampled low at edge k and first sampled high again at edge m. A transfer accepted on the post or header stream at edge k or k + 1 is discarded by the reset.

``s_axil_aresetn`` passes through a two-flop synchronizer on ``axil_clk``, so it is sampled only at ``axil_clk`` edges. Hold it low for at least four ``clk`` cycles, so that it is sampled low at two ``axil_clk`` edges. Let a be the first ``axil_clk`` edge at which ``s_axil_aresetn`` is sampled low, and b the first ``axil_clk`` edge after it at which it is sampled high again. The slave is in reset from edge a + 4 through edge b + 1. Edge a + 2 is the last ``axil_clk`` edge before the reset, and edge a + 3 is not an ``axil_clk`` edge. From edge a + 4 through edge b + 2 ``axil_clk`` pulses at every ``clk`` edge, so ``s_axil_phase`` is high in every cycle from the one that ends with edge a + 4 to the one that ends with edge b + 2. Edge b + 2 is the first ``axil_clk`` edge after the reset, ``s_axil_phase`` is low in the cycle that follows it, and it alternates from then on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core reset alone
     - Discards every receive, the header in flight and the completion buffer. Clears the sequence number, the register file and the MBIST result, and aborts an MBIST run or a flush. ``post_ready``, ``hdr_ready`` and ``cpl_valid`` are low while the core is in reset. The AXI4-Lite slave answers a request in progress or taken during the reset with SLVERR, as described below. ``axil_clk`` and ``s_axil_phase`` keep running.
   * - AXI4-Lite reset alone
     - Ends the slave's transaction. A request taken at edge a + 2 or earlier reaches the register file and takes effect, and a response not taken by edge a + 2 is dropped. ``s_axil_bvalid``, ``s_axil_rvalid`` and the ready outputs are low from edge a + 4 through edge b + 1. The core is not affected.
   * - TAP reset alone
     - Resets the TAP to Test-Logic-Reset, leaves test mode and clears the MBIST start bit. It cancels an MBIST run (see MBIST) and changes nothing else in the core.

The slave sees the core reset only at ``axil_clk`` edges. At every ``axil_clk`` edge at which the core is in reset, the slave chooses no request, and a request that it has taken and not yet answered is answered with SLVERR and read data zero. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low at every ``axil_clk`` edge that follows an ``axil_clk`` edge at which the core is in reset. At the first ``axil_clk`` edge of a core reset they can still be high, because they were set at the edge before, and a request chosen at that edge is then taken. A request taken at an ``axil_clk`` edge at which the core is in reset is answered with SLVERR and read data zero, and it has no effect.

Hold ``rst_n`` low for at least two ``clk`` cycles whenever an AXI4-Lite request may be in progress, so that the core reset covers at least one ``axil_clk`` edge. The slave does not see a one-cycle core reset that falls between two ``axil_clk`` edges, and a request in progress can then act on the register file again after the reset.

A new transfer may be offered at the first edge after a reset ends. For AXI4-Lite that is edge b + 2, but because ``axil_clk`` pulses at edge b + 1 as well, a request offered at edge b + 2 must already be stable at edge b + 1. A master that drives its first request only after the release should present it for edge b + 4. Test mode changes only while both ``rst_n`` and ``s_axil_aresetn`` are asserted, and traffic resumes only after all three resets have been applied since the last change of test mode.

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register. Capture-IR loads ``4'b0001``. Test-Logic-Reset, reached by ``jtag_trst_n`` low with or without ``jtag_tck`` running, or by five rising edges of ``jtag_tck`` with ``jtag_tms`` high, selects IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``4'b0001``
     - 32 bits, captures ``32'h17A3_C001``
   * - SCAN
     - ``4'b0010``
     - 1-bit bypass. Update-IR with SCAN enters test mode, which lasts until the next TAP reset.
   * - MBIST_CTRL
     - ``4'b0011``
     - 1 bit, the MBIST start bit. Capture-DR loads its value and Update-DR writes it.
   * - MBIST_STATUS
     - ``4'b0100``
     - 12 bits, captured: bit 0 done, bit 1 fail, bits 3:2 first failing macro, bits 11:4 first failing address
   * - BYPASS
     - ``4'b1111``
     - 1-bit bypass. Every other code also selects the bypass register.

Data registers shift least significant bit first, from ``jtag_tdi`` towards ``jtag_tdo``.

MBIST
-----

An MBIST run tests the four descriptor SRAMs with March C- at the ``clk`` frequency. A run starts when the start bit, written through MBIST_CTRL, changes from 0 to 1. A change from 1 to 0, including the one caused by a TAP reset, never starts a run, and neither does any reset.

A run first holds both input ports not ready. It waits until the post path, the descriptor writes, the header loop and the completion buffer are empty, then discards every held receive and sets EVENTS.MBIST_DISCARD if there was at least one. It then runs March C- on all four macros at once, compares every read, and keeps the first failure. The ports are released when the run ends. The result bits are stable before done rises, and they keep their values until the next run starts.

.. list-table::
   :header-rows: 1

   * - Event during a run
     - Outcome
   * - TAP reset before the receives are discarded
     - The run is cancelled and the ports are released. No receive or completion is lost, and done stays low.
   * - TAP reset after the receives are discarded
     - The March test stops and the ports are released. The register file, including EVENTS.MBIST_DISCARD, is kept, and done stays low.
   * - Core reset in any phase
     - As a core reset, with done and fail low afterwards
   * - Write of CONTROL.FLUSH
     - The flush is carried out after the run
   * - ``cpl_ready`` held low
     - The run waits, holding the ports, until the completion buffer is empty

To run MBIST, write 0 and then 1 to MBIST_CTRL, then poll MBIST_STATUS until done is set. Keep the TAP out of Test-Logic-Reset during the run, for example in Run-Test/Idle, because entering that state cancels the run. A start written during a run queues one more run, and a flush request waiting at the same time as a start is carried out first. A run takes about 2,600 ``clk`` cycles.

Test mode
---------

Test mode is entered through the SCAN instruction and left by a TAP reset. In test mode with ``scan_en`` high, every clock gate is open, the AXI4-Lite slave is clocked by ``clk``, and the 72 chains shift from ``scan_in`` to ``scan_out`` on ``clk``. Change ``scan_en`` only while ``clk`` is stopped. Capture is launch-on-capture, with two ``clk`` pulses 1.176 ns apart and ``scan_en`` low. Patterns that test paths inside the AXI4-Lite slave need three pulses, with the divider loaded so that ``axil_clk`` passes the first and the third, because the slave runs on every second ``clk`` edge. The chain order is delivered with the layout.
