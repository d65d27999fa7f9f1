Broach-SM interface
===================

This manual gives what is seen at the ports and registers of the top level,
``broach_sm``, and of its partition, ``broach_slice``. Every port is synchronous
to ``core_clk`` unless its table says otherwise. Bus bit 0 is the least
significant bit. A thread's 32-bit value in a 256-bit bus lies at bits
``32*t+31:32*t``, where ``t`` is the thread's position in its quarter-warp
(thread number ``8*quarter + t`` of the warp).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - direction
     - description
   * - ``core_clk``
     - both
     - in
     - functional clock, 1.111 ns
   * - ``core_rst_n``
     - top
     - in
     - core reset, active low, asynchronous assertion, held for at least 16
       core cycles
   * - ``cfg_rst_n``
     - top
     - in
     - configuration reset, active low, asynchronous assertion, held for at
       least 16 core cycles
   * - ``rst_n``
     - partition
     - in
     - synchronous reset from the top's reset pipeline, active low
   * - ``scan_clk``
     - top
     - in
     - shift clock, 5.0 ns, muxed onto the clock tree while ``test_mode`` is 1
   * - ``scan_en``
     - both
     - in
     - scan shift enable
   * - ``test_mode``
     - both
     - in
     - test mode: selects ``scan_clk``, opens every clock gate's test enable
       path and holds the reset synchronizers' outputs released
   * - ``scan_in``, ``scan_out``
     - both
     - in, out
     - ``[67:0]`` at the top, ``[7:0]`` in the partition

``cfg_clk`` (2.222 ns) is generated inside the top from ``core_clk`` by a clock
gate whose enable toggles every core cycle. Its phase leaves the block as
``axi_phase``, which is 1 in the core cycle that ends on a ``cfg_clk`` rising
edge. The AXI4-Lite master samples and drives ``axi_*`` only on those edges.

Reset of each domain alone:

.. list-table::
   :header-rows: 1

   * - reset asserted
     - what is reset
     - what keeps its state
   * - ``core_rst_n`` alone
     - every slice, the spine, fetch arbiter, load-return crossbar and its
       credits, thread-block barrier arrivals, memory BIST controller
     - ``cfg_clk`` and its divider, ``axi_phase``, every configuration
       register, the AXI4-Lite channel state
   * - ``cfg_rst_n`` alone
     - AXI4-Lite channel state (handshakes, response holding registers); a
       write under way when the reset comes may take effect or not
     - ``cfg_clk`` keeps dividing by 2, every configuration register, every
       ``core_clk`` register
   * - both
     - everything, the configuration registers to their reset values; the
       divider is reset and its gate is held open, so ``cfg_clk`` runs at
       the core rate and the configuration registers see edges
     -

No port accepts a transfer while the logic behind it is in reset:
``inst_ready0``, ``inst_ready1``, ``ld_ready0``, ``ld_ready1``, ``axi_awready``, ``axi_wready`` and
``axi_arready`` are 0, and no credit is returned. Each ready and credit output
comes from a register and rises no earlier than the first cycle after the last
stage of the reset pipeline has released. The decode, math-pipe and load/store
neighbors are reset by ``core_rst_n`` too, so nothing is outstanding after a
core reset. Every credit counter resets to the far side's buffer depth.

Top level, west edge
--------------------

Decoded ops
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``inst_valid0``, ``inst_valid1``
     - 1
     - in
     - decoded op valid
   * - ``inst_ready0``, ``inst_ready1``
     - 1
     - out
     - 1 whenever the block is out of reset and the slices are not held; an
       op is never refused otherwise, because each answers a fetch request
       that reserved its buffer entry
   * - ``inst_op0``, ``inst_op1``
     - 96
     - in
     - decoded op, format below

Fetch requests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``fetch_valid0``, ``fetch_valid1``
     - 1
     - out
     - fetch request valid
   * - ``fetch_ready0``, ``fetch_ready1``
     - 1
     - in
     - the decode neighbor accepts the request
   * - ``fetch_req0``, ``fetch_req1``
     - 40
     - out
     - ``{slice[2:0], warp[2:0], entry, generation, pc[31:0]}``

The decode neighbor returns each request as one decoded op whose bits 95:56
equal the request. Requests may be answered in any order and on either
``inst`` port. The two ports are independent and have no order between them.
The slice writes each op into the instruction-buffer entry that its request
reserved and reads a warp's entries in request order, so the order in which
ops arrive does not matter.

Decoded op format
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 95:93
     - slice
     - target slice
   * - 92:90
     - warp
     - warp within the slice
   * - 89
     - entry
     - instruction-buffer entry reserved by the request
   * - 88
     - generation
     - the warp's fetch generation when the request was made
   * - 87:56
     - pc
     - the op's PC, in ops (the next op is at ``pc + 1``)
   * - 55:50
     - opcode
     - below
   * - 49:45
     - dst
     - destination register
   * - 44:40
     - src_a
     - first source register
   * - 39:35
     - src_b
     - second source register
   * - 34:30
     - src_c
     - third source register
   * - 29:0
     - imm
     - immediate, sign-extended for arithmetic and zero-extended as a
       branch target or barrier number

Opcodes
~~~~~~~

Only the registers marked are read or written. Every other opcode value
executes as ``NOP``. Arithmetic is on 32-bit two's complement values.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - reads
     - writes
     - result or effect, per active thread
   * - 0x00
     - NOP
     -
     -
     - none
   * - 0x01
     - ADD
     - a, b
     - dst
     - a + b
   * - 0x02
     - SUB
     - a, b
     - dst
     - a - b
   * - 0x03
     - AND
     - a, b
     - dst
     - a & b
   * - 0x04
     - OR
     - a, b
     - dst
     - a | b
   * - 0x05
     - XOR
     - a, b
     - dst
     - a ^ b
   * - 0x06
     - SHL
     - a, b
     - dst
     - a << b[4:0]
   * - 0x07
     - SHR
     - a, b
     - dst
     - a >> b[4:0], logical
   * - 0x08
     - SRA
     - a, b
     - dst
     - a >> b[4:0], arithmetic
   * - 0x09
     - SLT
     - a, b
     - dst
     - 1 if a < b signed, else 0
   * - 0x0A
     - SLTU
     - a, b
     - dst
     - 1 if a < b unsigned, else 0
   * - 0x0B
     - SEQ
     - a, b
     - dst
     - 1 if a = b, else 0
   * - 0x0C
     - SEL
     - a, b, c
     - dst
     - a if c is not 0, else b
   * - 0x0D
     - ADDI
     - a
     -  dst
     - a + imm
   * - 0x0E
     - MOVI
     -
     - dst
     - imm, sign-extended
   * - 0x0F
     - TID
     -
     - dst
     - 256 x slice + 32 x warp + thread
   * - 0x10
     - BNZ
     - a
     -
     - next PC is imm if a is not 0, else pc + 1
   * - 0x11
     - BLT
     - a, b
     -
     - next PC is imm if a < b signed, else pc + 1
   * - 0x12
     - JLT
     - a, b, c
     - dst
     - dst = pc + 1; next PC is c if a < b signed, else pc + 1
   * - 0x13
     - EXIT
     -
     -
     - the active threads exit
   * - 0x14
     - BSET
     -
     -
     - sets convergence barrier imm[3:0] with the active mask as its
       participation mask and clears its arrived mask
   * - 0x15
     - BWAIT
     -
     -
     - waits at convergence barrier imm[3:0]
   * - 0x16
     - BSYNC
     -
     -
     - arrives at thread-block barrier imm[3:0]
   * - 0x20 to 0x27
     - MATH
     - a, b, c
     - dst
     - sent to the math pipe with function opcode[2:0]; the result returns
       on ``mp_res_*``
   * - 0x28
     - LD
     - a
     - dst
     - load from address a, sent through the math pipe; the data returns on
       ``ld_*``
   * - 0x29
     - ST
     - a, b
     -
     - store of b to address a, sent through the math pipe

BNZ, BLT, JLT, EXIT, BWAIT and BSYNC are control ops: the warp issues nothing
more until the convergence optimizer has chosen its next group.

AXI4-Lite
~~~~~~~~~

The port follows AXI4-Lite with 12-bit addresses and 32-bit data, on
``cfg_clk``. ``axi_awprot`` and ``axi_arprot`` are not provided. One write and
one read may be outstanding at a time. A write takes effect at the
``cfg_clk`` edge at which ``axi_bvalid`` rises. A read accepted at or before
that edge returns the value before the write. A LAUNCH takes effect at the
``cfg_clk`` edge after the one that accepts the later of its address and
data, and is answered later (Registers). A read of a
member mask (TBAR_MEMBERS_LO or TBAR_MEMBERS_HI) answers one ``cfg_clk``
cycle later than a read of any other register, and a write to a member mask
reaches the thread-block barrier one ``cfg_clk`` cycle after ``axi_bvalid``
rises; the order of reads and writes is the same as for every other
register. ``axi_wstrb``
selects the bytes written. An access to an address that is not in the map
below, or not a multiple of 4, gets ``SLVERR`` (2'b10), reads return 0, and
writes change nothing. A write to a read-only register gets ``OKAY`` and
changes nothing.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``axi_awvalid``, ``axi_awready``
     - 1
     - in, out
   * - ``axi_awaddr``
     - 12
     - in
   * - ``axi_wvalid``, ``axi_wready``
     - 1
     - in, out
   * - ``axi_wdata``
     - 32
     - in
   * - ``axi_wstrb``
     - 4
     - in
   * - ``axi_bvalid``, ``axi_bready``
     - 1
     - out, in
   * - ``axi_bresp``
     - 2
     - out
   * - ``axi_arvalid``, ``axi_arready``
     - 1
     - in, out
   * - ``axi_araddr``
     - 12
     - in
   * - ``axi_rvalid``, ``axi_rready``
     - 1
     - out, in
   * - ``axi_rdata``
     - 32
     - out
   * - ``axi_rresp``
     - 2
     - out
   * - ``axi_phase``
     - 1
     - out, on ``core_clk``

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] HOLD: stop fetch and issue, wait until nothing is outstanding,
       then hold every slice in reset; when fetch and issue stop is not
       bounded, and STATUS.HELD marks the end; cleared while BIST_BUSY is
       1, it releases the slices once BIST is done; [1] BIST_START: write
       1 to start memory BIST while STATUS.HELD is 1, reads 0
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] HELD: the slices are held in reset; [1] BIST_BUSY; [2] BIST_DONE,
       cleared by BIST_START; [3] BIST_FAIL: any bit of BIST_FAIL0 to 2
   * - 0x008
     - LAUNCH_PC
     - RW
     - 0
     - start PC for LAUNCH
   * - 0x00C
     - LAUNCH
     - WO
     -
     - [15:8] slice mask, [7:0] warp mask, a byte whose strobe is 0
       counting as 0: each selected warp starts at the LAUNCH_PC of the
       time of the write, even if LAUNCH_PC is written again while the
       warps start, with all 32 threads active, its convergence barriers
       cleared and its registers as they are; ignored while HOLD is 1;
       written during a core reset, or while the slices stay held for BIST
       after HOLD is cleared, answered only once the slices run again and
       its warps have started; reads 0
   * - 0x010
     - DONE0
     - RO
     - 0xFFFFFFFF
     - bit 8 x slice + warp for slices 0 to 3: the warp has no thread left
       (never launched, or every thread exited)
   * - 0x014
     - DONE1
     - RO
     - 0xFFFFFFFF
     - the same for slices 4 to 7
   * - 0x018
     - ERROR
     - RO
     - 0
     - [7:0] per slice: a BSET named a barrier that had parked threads;
       cleared by the slice's reset
   * - 0x080 + 8 x b
     - TBAR_MEMBERS_LO
     - RW
     - 0
     - member warps of thread-block barrier b (0 to 15), slices 0 to 3, bit
       8 x slice + warp
   * - 0x084 + 8 x b
     - TBAR_MEMBERS_HI
     - RW
     - 0
     - the same for slices 4 to 7
   * - 0x100
     - BIST_FAIL0
     - RO
     - 0
     - memory BIST result bits 31:0, bit 10 x slice + memory
   * - 0x104
     - BIST_FAIL1
     - RO
     - 0
     - bits 63:32
   * - 0x108
     - BIST_FAIL2
     - RO
     - 0
     - [15:0] bits 79:64

Memory numbers within a slice: 0 to 7 are the register-file macros (bank b,
half h at ``2*b + h``), 8 is the PC memory and 9 the barrier memory.

Configuration registers are on ``cfg_clk`` and reach the slices retimed on
``core_clk``. A LAUNCH starts one warp of each selected slice a core cycle.
Its write response comes once every selected warp has started and shows in
DONE0 and DONE1, 10 to 16 core cycles after the LAUNCH takes effect with
the slices running (2 with an empty warp mask), so a read accepted after
the response sees the launch. While the slices are held, DONE0 and DONE1 read all ones. The BIST result
bits are cleared by BIST_START and while both resets are asserted, and keep
their values through a core reset alone and through HOLD.

Top level, north and south edges
--------------------------------

Each slice has one math-pipe port, ``mp0_*`` to ``mp7_*``, with the slice's
number. Ports 0 to 3 lie on the north edge, 4 to 7 on the south edge. The
partition's ``mp_*`` ports carry the same signals without the number.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``mpN_op_valid``
     - 1
     - out
     - a quarter-warp op for the math pipe
   * - ``mpN_op_tag``
     - 23
     - out
     - ``{kind[1:0], func[2:0], warp[2:0], quarter[1:0], dst[4:0], mask[7:0]}``;
       kind 0 math, 1 load, 2 store
   * - ``mpN_op_a``, ``mpN_op_b``, ``mpN_op_c``
     - 256 each
     - out
     - operands of the eight threads; lanes of inactive threads are 0
   * - ``mpN_op_credit``
     - 1
     - in
     - one pulse for each op the math pipe has taken out of its op buffer
   * - ``mpN_res_valid``
     - 1
     - in
     - a quarter-warp result; accepted without a ready, under credit
   * - ``mpN_res_tag``
     - 18
     - in
     - ``{warp[2:0], quarter[1:0], dst[4:0], mask[7:0]}``
   * - ``mpN_res_data``
     - 256
     - in
     - results; lanes whose mask bit is 0 are not written
   * - ``mpN_res_credit``
     - 1
     - out
     - one pulse for each entry the slice has freed in its result buffer

Credit depths: the math pipe's op buffer holds 8 ops, so the slice's op
credit counter resets to 8 and an op is sent only with a credit in hand. The
slice's result buffer holds 8 results, so the math pipe's result credit
counter resets to 8. Loads and stores use op credits like math ops; a store
returns nothing.

Top level, east edge
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``ld_valid0``, ``ld_valid1``
     - 1
     - in
     - a quarter-warp of load data
   * - ``ld_ready0``, ``ld_ready1``
     - 1
     - out
     - the port's skid buffer has room
   * - ``ld_tag0``, ``ld_tag1``
     - 21
     - in
     - ``{slice[2:0], warp[2:0], quarter[1:0], dst[4:0], mask[7:0]}``, the
       op's tag with the slice added
   * - ``ld_data0``, ``ld_data1``
     - 256
     - in
     - load data; lanes whose mask bit is 0 are not written

A load's rows may return in any order, on either port. Each east port has a
two-entry skid buffer. The top holds a credit counter per slice for the
slice's four-entry load buffer and forwards a port's oldest entry only while
its slice has a credit. When both ports hold a load for the same slice in one
cycle, port 0 goes first. A port whose oldest entry waits for credit blocks
that port alone.

Partition ports
---------------

South edge, facing the spine:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``op0_valid``, ``op1_valid``
     - 1
     - in
     - a decoded op for this slice; never refused
   * - ``op0_data``, ``op1_data``
     - 96
     - in
     - the decoded op
   * - ``fetch_valid``
     - 1
     - out
     - fetch request
   * - ``fetch_ready``
     - 1
     - in
     - the spine takes the request
   * - ``fetch_req``
     - 37
     - out
     - ``{warp[2:0], entry, generation, pc[31:0]}``; the spine adds the slice
   * - ``ld_valid``
     - 1
     - in
     - load data for this slice, under credit
   * - ``ld_tag``
     - 18
     - in
     - ``{warp[2:0], quarter[1:0], dst[4:0], mask[7:0]}``
   * - ``ld_data``
     - 256
     - in
     - load data
   * - ``ld_credit``
     - 1
     - out
     - one pulse for each freed load buffer entry (depth 4)
   * - ``tbar_arrive_valid``
     - 1
     - out
     - a warp has arrived at a thread-block barrier
   * - ``tbar_arrive_warp``
     - 3
     - out
     - the warp
   * - ``tbar_arrive_id``
     - 4
     - out
     - the barrier
   * - ``tbar_release_valid``
     - 1
     - in
     - a thread-block barrier is released
   * - ``tbar_release_id``
     - 4
     - in
     - the barrier
   * - ``cfg_slice_id``
     - 3
     - in
     - the slice's number, tied in the top
   * - ``cfg_launch_valid``
     - 1
     - in
     - launch a warp
   * - ``cfg_launch_warp``
     - 3
     - in
     - the warp
   * - ``cfg_launch_pc``
     - 32
     - in
     - its start PC
   * - ``cfg_quiesce``
     - 1
     - in
     - stop sending fetches and issuing ops; when they stop is not
       bounded, and ``cfg_idle`` marks the end
   * - ``cfg_idle``
     - 1
     - out
     - nothing outstanding: no fetch awaits its op, no op is in a collector,
       every op credit is back, no row awaits a result or load, and the
       result and load buffers are empty
   * - ``cfg_done``
     - 8
     - out
     - per warp: no thread left
   * - ``cfg_error``
     - 1
     - out
     - a BSET named a barrier that had parked threads; sticky until reset
   * - ``bist_active``
     - 1
     - in
     - memory BIST owns the memories' ports
   * - ``bist_addr``
     - 8
     - in
     - BIST row, broadcast; a memory takes only rows below its depth
   * - ``bist_write``
     - 1
     - in
     - write the background to every bit of the row
   * - ``bist_read``
     - 1
     - in
     - read the row and, one cycle later, compare it with the ``bist_data``
       given with the read
   * - ``bist_data``
     - 1
     - in
     - the background bit
   * - ``bist_clear``
     - 1
     - in
     - clears the fail bits
   * - ``bist_fail``
     - 10
     - out
     - per memory, sticky until ``bist_clear``; kept through ``rst_n``

North edge: ``mp_op_valid``, ``mp_op_tag``, ``mp_op_a``, ``mp_op_b``,
``mp_op_c``, ``mp_op_credit``, ``mp_res_valid``, ``mp_res_tag``,
``mp_res_data`` and ``mp_res_credit``, as at the top.

Thread-block barrier
--------------------

Each of the 16 thread-block barriers has a 64-bit member mask, one bit per
warp of the block. A warp arrives when every thread of it that has not
exited is parked at the barrier. The barrier is released when at least one
warp has arrived since its last release and every member has arrived or is
done (DONE bit set). A release clears the barrier's arrivals and is
broadcast to all slices, which unpark the threads parked at that barrier.
Arrivals of warps that are not members are counted but do not hold the
barrier. A LAUNCH does not withdraw a warp's arrival, which counts until
the barrier's next release. The member masks are configuration registers
and survive a core reset or a cfg reset alone. The arrivals are cleared by
a core reset and while the slices are held (CTRL.HOLD).

Memory BIST
-----------

BIST runs March C- over every memory of every slice at once: up (w0); up
(r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0), over rows 0 to
255. A memory takes and checks only the rows below its depth. A mismatch in
any bit sets that memory's fail bit. Software sets CTRL.HOLD, waits for
STATUS.HELD, writes BIST_START and waits for STATUS.BIST_DONE. A run that
completes leaves 0 in every bit of every memory, and warps must be launched
again after HOLD is cleared.

Slices are held only once nothing is outstanding: every slice reports
``cfg_idle``, the spine and fetch arbiter are empty, the east skid buffers
are empty and every slice's load credits are back. The math pipe's result
credits are then all back as well, so no credit is lost by the hold.
