Zinnia-VRF interface
====================

Zinnia-VRF (level ``zinnia_vrf``) is a vector register file of eight banks with four despreading engines.
This document gives what is seen at its ports and registers.
The pipeline and the units behind these rules are described in Zinnia-VRF specification.

Conventions
-----------

Edges are rising edges of ``core_clk`` unless a port belongs to ``cfg_clk``.
A transfer on a valid/ready port happens at an edge where valid and ready were both 1 in the cycle before it.
An op *issues* at the edge where it enters the op port output register, which is the acceptance edge
when the op port was empty.
Edge numbers below count from the issue edge ``I`` of an op.
A *stall cycle* is a cycle in which the pipeline does not advance (see `Stalls`_).
Every stated latency grows by exactly one for each stall cycle between the two edges.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Synchronous reset of the core domain, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 500 MHz, synchronous to ``core_clk`` (edge alignment in Zinnia-VRF integration notes,
       section Clocks)
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - Synchronous reset of the configuration domain, active low
   * - ``op_valid``
     - in
     - 1
     - ``core_clk``
     - Op offered
   * - ``op_ready``
     - out
     - 1
     - ``core_clk``
     - Op port can take an op; a flop output
   * - ``op_data``
     - in
     - 64
     - ``core_clk``
     - Op word (see `Op set`_)
   * - ``smp_tvalid``
     - in
     - 1
     - ``core_clk``
     - AXI4-Stream sample beat offered
   * - ``smp_tready``
     - out
     - 1
     - ``core_clk``
     - Sample writer can take a beat; a flop output
   * - ``smp_tdata``
     - in
     - 256
     - ``core_clk``
     - Sixteen chips (see `Data formats`_)
   * - ``sym_tvalid``
     - out
     - 1
     - ``core_clk``
     - AXI4-Stream symbol word valid
   * - ``sym_tready``
     - in
     - 1
     - ``core_clk``
     - Symbol word taken
   * - ``sym_tdata``
     - out
     - 256
     - ``core_clk``
     - Eight lane results, or one gathered word
   * - ``sym_tlast``
     - out
     - 1
     - ``core_clk``
     - Last word of a dump (engine 3), and every gathered word
   * - ``sym_tid``
     - out
     - 3
     - ``core_clk``
     - Tag of the op that produced the word
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs (chains in Zinnia-VRF integration notes, section Scan)
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs; 0 in the RTL, driven by the chains after scan insertion

Data formats
------------

A sample word holds sixteen chips.
Chip ``c`` (0 to 15) has its in-phase part in bits ``[16c+7:16c]`` and its quadrature part in ``[16c+15:16c+8]``, both 8-bit two's complement.

A code word holds sixteen code chips.
Code chip ``c`` is bits ``[2c+1:2c]`` of the op's code field.
Bit ``2c`` is the sign of the real part and bit ``2c+1`` the sign of the imaginary part, 0 for +1 and 1 for -1.

A result word holds eight lane results.
Lane ``l`` has its in-phase result in bits ``[32l+15:32l]`` and its quadrature result in ``[32l+31:32l+16]``, both 16-bit two's complement.

Despreading arithmetic
----------------------

Engine ``e`` (0 to 3) reads bank ``2e + h``, where ``h`` is the op's half field.
Lane ``l`` (0 to 7) of every engine takes chips ``2l`` and ``2l+1`` of that word and code chips ``2l`` and ``2l+1`` of the op.
For chip ``x = I + jQ`` and code chip ``c = cr + j ci`` (each of ``cr`` and ``ci`` is +1 or -1) the product is
``(cr I - ci Q) + j (ci I + cr Q)``.
The two products of a lane are added, and the sum is added to the lane's 20-bit in-phase and quadrature accumulators,
which wrap modulo 2^20.
With the clear flag the accumulators are taken as zero before the add.

With the dump flag, each lane's accumulator values after the add are shifted right arithmetically by the op's shift ``s``,
rounded half up, and saturated to 16 bits: ``r = sat16(floor((a + 2^(s-1)) / 2^s))`` for ``s`` from 1 to 4,
and ``r = sat16(a)`` for ``s = 0``.
Shift codes 5 to 7 act as 4.
The accumulators keep their values after a dump. The next op with the clear flag starts a new symbol.

Op set
------

Every op is one 64-bit word. Bits ``[63:60]`` are the opcode.
Fields not named for an opcode are ignored.

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Op
     - Function
   * - 0
     - ``NOP``
     - Takes one pipeline slot and does nothing
   * - 1
     - ``DESPREAD``
     - Reads one word in each engine's bank, accumulates, optionally dumps
   * - 2
     - ``GATHER``
     - Reads one 32-bit element in each of the eight banks and sends the 256-bit word to the symbol stream or to one bank
   * - 3
     - ``MAP_LOAD``
     - Loads four pointers of a map register from the op word
   * - 4
     - ``MAP_ADD``
     - Adds two map registers pointer by pointer
   * - 5
     - ``MAP_ADDI``
     - Adds a 9-bit immediate to the pointers of a map register
   * - 6 to 15
     - reserved
     - Acts as ``NOP`` and sets the sticky ``ILLEGAL_OP`` status bit

.. list-table:: ``DESPREAD`` and ``GATHER`` fields
   :header-rows: 1

   * - Bits
     - ``DESPREAD``
     - ``GATHER``
   * - ``[59:56]``
     - ``smap``, source map
     - ``smap``, source map
   * - ``[55:53]``
     - ``sptr``, pointer index in the source and destination maps
     - ``sptr``, pointer index in the source and destination maps
   * - ``[52:49]``
     - ``omap``, offset map
     - ``omap``, offset map
   * - ``[48]``
     - ``half``, 0 for the even banks, 1 for the odd banks
     -
   * - ``[47]``
     - ``clear``
     -
   * - ``[46]``
     - ``dump``
     -
   * - ``[45]``
     - ``to_bank``: the dump goes to the banks, else to the symbol stream
     - ``to_bank``: the word goes to bank ``dbank``, else to the symbol stream
   * - ``[44:41]``
     - ``dmap``, destination map when ``to_bank`` is 1; ``[43:41]`` is the tag when it is 0
     - ``dmap`` when ``to_bank`` is 1; ``[43:41]`` is the tag when it is 0
   * - ``[40:38]``
     - ``shift``
     - ``dbank``, destination bank
   * - ``[37]``
     - ``postinc``: the source pointer advances by one row after the read
     -
   * - ``[36]``
     - ``release``: the op's half is released at its read
     -
   * - ``[35]``
     - ``wait_next``: the next op is not accepted until half ``wait_half`` holds a fill that is not released
     - ``wait_next``
   * - ``[34]``
     - ``wait_half``
     - ``wait_half``
   * - ``[33:32]``
     - ``group``, chip group; must be 0 with eight lanes
     -
   * - ``[31:0]``
     - ``code``, sixteen code chips
     -

.. list-table:: Map op fields
   :header-rows: 1

   * - Bits
     - ``MAP_LOAD``
     - ``MAP_ADD``
     - ``MAP_ADDI``
   * - ``[59:56]``
     - ``map``
     - ``dst``
     - ``dst``
   * - ``[55]``
     - ``upper``: pointers 4 to 7, else 0 to 3
     -
     -
   * - ``[52:49]``
     -
     - ``a``
     - ``a``
   * - ``[44:41]``
     -
     - ``b``
     -
   * - ``[35:0]``
     - pointer ``4 upper + k`` in ``[9k+8:9k]``, ``k`` = 0 to 3
     -
     -
   * - ``[16:8]``
     -
     -
     - ``imm``
   * - ``[7:0]``
     -
     - ``mask``
     - ``mask``

``MAP_ADD`` sets pointer ``i`` of ``dst`` to ``a[i] + b[i]`` modulo 512 where ``mask[i]`` is 1, and leaves the others.
``MAP_ADDI`` sets it to ``a[i] + imm`` modulo 512 where ``mask[i]`` is 1.
Map registers are read before they are written, so ``dst`` may equal ``a`` or ``b``.

Addressing
----------

A pointer is a 9-bit element address: row ``[8:3]`` and element ``[2:0]`` (a 32-bit element of the 256-bit word).
For an op with source pointer ``p = map[smap][sptr]`` and offsets ``o[b] = map[omap][b]``,
the address in bank ``b`` is ``p`` for bank 0 and ``(p + o[b]) mod 512`` for banks 1 to 7.

* ``DESPREAD`` reads the row of that address in banks ``2e + half``.
* ``GATHER`` reads all eight banks and builds the word whose bits ``[32b+31:32b]`` are element ``addr[2:0]`` of the word at row ``addr[8:3]`` of bank ``b``.
* A ``DESPREAD`` dump with ``to_bank`` writes engine ``e``'s result word into bank ``2e + 1 - half``,
  at the row of ``q`` for bank 0 and of ``(q + o[b]) mod 512`` for the others, with ``q = map[dmap][sptr]``.
  The destination pointer does not advance.
* A ``GATHER`` with ``to_bank`` writes its word into bank ``dbank`` at the row of ``map[dmap][sptr]``, with no offset.
* With ``postinc``, ``map[smap][sptr]`` becomes ``p + 8`` modulo 512. The destination pointer is read before this write.

Map registers are written at edge ``I+1``, so the next op reads the new value.
All map registers are 0 after a core reset.

Pipeline timing
---------------

Without stalls, an op that issues at edge ``I``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``I``
     - Op in the op port output register
   * - ``I+1``
     - Map registers written (map ops, ``postinc``)
   * - ``I+3``
     - SRAM read of ``DESPREAD`` and ``GATHER``; released bit set for ``release``
   * - ``I+6``
     - Accumulators updated
   * - ``I+7``
     - Result register loaded
   * - ``I+8``
     - Symbol words pushed into the symbol FIFO; bank write of ``to_bank`` results
   * - ``I+9``
     - Earliest edge at which the first word appears on ``sym_tdata`` with ``sym_tvalid``

A dump to the stream pushes four words, engines 0 to 3 in order; a gather pushes one.
With the FIFO empty and ``sym_tready`` held at 1, the words of a dump appear at ``I+9`` to ``I+12``.
The op-to-symbol latency is therefore 9 cycles, plus one for each stall cycle and each word ahead in the FIFO.
Words leave in op order. ``sym_tid`` is the tag of the op, and ``sym_tlast`` marks engine 3's word of a dump and every gathered word.

A word written into a bank by op ``N`` (a dump or gather with ``to_bank``) is read by every op that issues five or
more pipeline steps after op ``N``, where a pipeline step is an edge that does not end a stall cycle.
An op that issues one to four steps after op ``N`` reads the old word.
With ops issued back to back, ops ``N+5`` and later read the new word and ops ``N+1`` to ``N+4`` the old one.
Idle cycles between ops are steps, so with gaps an op fewer than five ops after ``N`` can read the new word.

Stalls
------

A stall cycle holds every pipeline register, accumulator, map write and result register, and the op in the op port output register.
An empty op port output register still takes an op in a stall cycle, so that op issues at its acceptance edge and is then held.
The sample writer and the output side of the symbol FIFO keep working.
There are two causes, both decided in the cycle before the stall cycle from registered state:

1. Bank conflict. In the cycle two edges before a read edge ``e``, the banks that the op will read at ``e``
   are compared with the banks that the writers will write at ``e``.
   On a match, the next cycle is a stall cycle: the writers write at ``e`` and the op reads at ``e+1``.
   Every writer yields to the op that reads at the edge after a stall cycle, whatever the stall's cause,
   so an op is never held twice for a bank conflict.
2. Symbol FIFO full. The next cycle is a stall cycle when the FIFO occupancy, plus the words in the result register,
   plus the words of the op in the accumulator stage, exceeds 8 (no pop assumed).

Writers have this priority at a bank: a held op, then the write-back of ``to_bank`` results, then the sample writer.
The write-back writes at the edge after its op enters the result register, even when that edge ends a stall cycle,
so it never meets a held op. A beat that meets a write-back waits for the next edge.

Sample halves
-------------

The even banks (0, 2, 4, 6) are half 0 and the odd banks half 1.
The sample writer fills one half with 256 beats, then the other.
``SMP_CFG.MODE`` selects the order:

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - Beat ``k`` (0 to 255) of half ``h`` goes to
   * - 0, interleaved
     - bank ``2 (k mod 4) + h``, row ``k div 4``
   * - 1, linear
     - bank ``2 (k div 64) + h``, row ``k mod 64``

Each beat is placed by the ``MODE`` value at its acceptance, so a change applies from the next beat.
A configuration reset alone sets ``MODE`` to 0 at the second ``cfg_clk`` edge after its ``S``.
A half that is filled across a change holds beats in both orders and is still reported filled.

Each half has a filled bit and a released bit.
After a core reset both halves are released and not filled, and the writer starts at beat 0 of half 0.

* The writer accepts beat 0 of a half only while that half is released. It clears both bits of the half at that acceptance,
  and a release read of the same half at the same edge belongs to the previous fill, so the half stays not released.
  ``smp_tready`` is 0 while the next beat would enter a half that is not released.
* The filled bit of a half is set at the edge where its beat 255 is written.
  A ``RESTART`` that acts at that edge leaves the half not filled, and the beat is written.
* The released bit of half ``h`` is set at the edge where a ``DESPREAD`` with ``release`` and ``half = h`` performs its read, after any stall.
  A release that the op port accepts at or before the edge at which a ``RESTART`` acts sets no released bit at its read,
  however late that read comes, because the ``RESTART`` has already released both halves. A release accepted at the edge after it counts.
* The op port counts a fill of half ``h`` as released from the edge that accepts a ``DESPREAD`` with ``release``
  and ``half = h``, whether or not its read has taken place, until the writer accepts beat 0 of that half again or a ``RESTART`` acts.
  A release accepted at the same edge as beat 0 of the half is counted against the fill that this beat begins.
  A release accepted at the edge at which a ``RESTART`` acts is counted against no fill.
  Each fill must be released once. A second release of a fill whose read comes after beat 0 of the next fill (held by
  a stall) releases that next fill, and the op port does not count it against that fill.
  After a core reset no fill is counted released, because both halves are not filled.
* A ``wait_next`` passes only on a fill that no op taken before the waiting op, nor the waiting op itself, has released.
  After an op with ``wait_next`` is accepted, ``op_ready`` stays 0 until half ``wait_half`` is filled with a fill that
  is not counted released, and rises at the edge after the one at which the filled bit is set.
  The next op is not delayed only if such a fill was there before the acceptance edge and the waiting op does not release it.
  A wait accepted at the edge that sets the filled bit closes the port for one cycle.

The filled and released bits in ``STATUS`` are the writer's. A half stays filled after its release until beat 0 of its
next fill, and its released bit is set at the release read.
Software that polls ``STATUS`` instead of using ``wait_next`` must take a half as ready only when it is filled and not released,
and only after the reads of every release it has issued.

A beat accepted at edge ``t`` with the writer idle is written at ``t+2``.
A waiting beat is written at the first edge at which its bank is not used by a held op or by a write-back.
Beats are written in order. The writer holds at most two beats, and ``smp_tready`` is a flop output.

The DSP core must not read a half while the writer fills it. The ops are not ordered against the writer then,
and a read may see the old or the new sample.
With fresh samples at one beat per cycle, full rate needs at least five codes for each sample, as derived in
Zinnia-VRF specification, section Sample halves.

Symbol FIFO
-----------

The FIFO holds 8 words behind the ``sym_tdata`` output register.
``sym_tready`` loads the output register directly.
The words of one dump enter at one edge and leave one per cycle.

Configuration registers
-----------------------

Registers are 32 bits wide at word addresses on AXI4-Lite, on ``cfg_clk``.
``axil_wstrb`` is ignored: every write writes the whole register.
A write is taken when both ``axil_awvalid`` and ``axil_wvalid`` are 1, and one write and one read can be outstanding.
``W`` is the edge at which a write is taken (the AW and W handshake), and ``W+n`` counts ``core_clk`` edges from it.
An address that is not listed returns ``SLVERR`` (``2``) and reads as 0. Every other access returns ``OKAY``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5A56_0108``
     - ``[31:16]`` ``0x5A56``, ``[15:8]`` version 1, ``[7:0]`` lanes per engine
   * - ``0x004``
     - ``SMP_CFG``
     - RW
     - 0
     - ``[0]`` ``MODE``; bits ``[31:1]`` read 0
   * - ``0x008``
     - ``CMD``
     - WO, reads 0
     - 0
     - ``[0]`` ``RESTART``: empty both halves and restart the writer at beat 0 of half 0;
       ``[1]`` ``CLEAR_ERR``: clear ``ILLEGAL_OP``
   * - ``0x00C``
     - ``STATUS``
     - RO
     -
     - ``[1:0]`` filled bits, ``[3:2]`` released bits, ``[4]`` writer half, ``[15:8]`` writer beat,
       ``[19:16]`` symbol FIFO occupancy, ``[24]`` ``ILLEGAL_OP``, ``[31]`` core domain in reset
   * - ``0x010``
     - ``SCRATCH``
     - RW
     - 0
     - ``[31:0]`` free for software

``RESTART`` sets both halves to released and not filled, empties the writer's beat buffer, and moves the writer to beat 0 of half 0.
A read of ``STATUS`` returns the core state after the edge before the edge that takes its address (AR handshake),
so the fields can change between reads.
During a core reset the fields other than bit 31 show their reset values from edge ``S+2``.
The writer half and beat name the next beat to be accepted. The FIFO occupancy counts the 8 entries behind the output register.
Bit 31 rises at edge ``S`` of a core reset and falls at edge ``R+1``, one edge before ``op_ready`` and ``smp_tready`` rise.
``ILLEGAL_OP`` is set at edge ``I+1`` of a reserved opcode, which wins over a ``CLEAR_ERR`` at the same edge, and is cleared by a core reset.
All twelve address bits are decoded, so an address that is not a multiple of 4 returns ``SLVERR``.
Writes to ``ID`` and ``STATUS`` are ignored and return ``OKAY``.
A command acts at edge ``W+3``.
``SMP_CFG`` should be written only while no beat is in flight.

Resets
------

Both resets are synchronous and active low, with a minimum width of four cycles of their clock.
Let ``S`` be the first edge of the domain's clock at which its reset is sampled 0, and ``R`` the first edge after that at which it is sampled 1.

.. list-table::
   :header-rows: 1

   * - Port
     - In reset
   * - ``op_ready``, ``smp_tready``, ``sym_tvalid``
     - 0 after edge ``S`` of ``core_clk``, until ``R+2``, where ``op_ready`` and ``smp_tready`` rise
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``, ``axil_rvalid``
     - 0 after edge ``S`` of ``cfg_clk``, until ``R+2``

A core reset alone empties the pipeline, the op port, the sample writer, the write-back and the symbol FIFO,
clears the accumulators and map registers, and sets the halves as after power-up.
Bank contents are kept. Configuration registers are kept.
Ops and beats accepted at or before ``S`` are discarded.
A bank write due at edge ``S`` still takes place. After edge ``S`` no bank is written until the reset ends,
so a beat accepted at ``S-1`` or ``S`` and a write-back due after ``S`` are dropped.

A configuration reset alone returns ``SMP_CFG`` and ``SCRATCH`` to 0. The core side goes on.
After a configuration reset alone in ``MODE`` 1, software must write ``SMP_CFG`` again and give a ``RESTART``
before the halves are used.
The AXI4-Lite master must be idle when ``cfg_rst_n`` alone is asserted.

A command is a toggle in the configuration domain that the core compares with its own copy.
While either reset is asserted, the core copy follows the toggle without acting on it,
so a reset never replays a command.
A command is dropped when the configuration reset is sampled 0 at a ``cfg_clk`` edge from ``W`` to ``W+2``, or the core reset at edge ``W+1`` or ``W+2``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Op read and a writer on one bank at one edge
     - The op stalls one cycle and reads after the write
   * - Write-back and sample writer on one bank at one edge
     - The write-back writes; the beat waits
   * - Dump or gather to a row, then a read of it
     - Ops issued 5 or more pipeline steps after the writer read the new word, earlier ones the old
   * - Map write by op ``N`` and map read by op ``N+1``
     - Op ``N+1`` reads the new value
   * - ``postinc`` and a destination in the same pointer
     - The destination uses the value before the increment
   * - Two dumps to one destination row in consecutive ops
     - Both are written in op order; the later one stays
   * - Op reads a half that the writer is filling
     - Not ordered against the writer. The DSP core must wait for a fill that is not released (``wait_next``)
   * - Beat for a half that is not released
     - Not accepted (``smp_tready`` 0) until a ``release`` read of that half
   * - Symbol FIFO full
     - The pipeline stalls; no word is lost or reordered
   * - ``CMD`` write and either reset
     - The command is dropped if the configuration reset is sampled 0 at a ``cfg_clk`` edge from ``W`` to ``W+2``, or the core reset at edge ``W+1`` or ``W+2``
   * - ``RESTART`` with releases in flight
     - A ``DESPREAD`` with ``release`` accepted at or before the edge at which the ``RESTART`` acts releases no fill,
       even when a stall holds its read until the writer has begun the next fill of its half.
       Ops accepted from the next edge on release as usual
   * - ``RESTART`` with beats in flight
     - Beats that were accepted but not written are discarded.
       A beat that ``RESTART`` discards at edge ``t`` takes no part in the bank compare of the cycle before ``t``,
       and a stall cycle that ends at ``t`` still takes place
