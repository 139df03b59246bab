.. ============================================================================
.. interface.rst
.. Becrux-PSC ports, registers and outcomes
.. ============================================================================

======================================
Becrux-PSC interface specification
======================================

1 Ports
=======

1.1 Port list
-------------

The top module is ``becrux_psc`` with one parameter, ``NUM_BANKS`` (16, valid
12 to 16). Its ports are listed below. Budgets count from the mean clock
arrival at the registers, and every output is driven by a flip-flop.

=================== === ===== ======= ========= ===========================================
Port                Dir Width Clock   Budget    Meaning
=================== === ===== ======= ========= ===========================================
``clk``             in  1                       Core clock, 909 ps
``hclk``            in  1                       AHB fabric clock, 1,250 ps
``rst_n``           in  1     async             Core reset, active low
``hresetn``         in  1     async             Fabric reset, active low
``scan_en``         in  1                       Scan shift enable
``scan_in``         in  32                      Scan chain inputs
``scan_out``        out 32                      Scan chain outputs
``in_valid``        in  1     clk     360 ps    Descriptor valid
``in_ready``        out 1     clk     360 ps    Descriptor accepted when both high
``in_desc``         in  32    clk     360 ps    Descriptor
``in_tap``          in  256   clk     360 ps    New input tap, 16 BF16 channels
``gather_valid``    out 1     clk     360 ps    Gather beat valid
``gather_beat``     out 3     clk     360 ps    Beat index
``gather_desc``     out 32    clk     360 ps    Descriptor of the gather
``gather_step``     out 16    clk     360 ps    Step count before the step
``gather_data``     out 768   clk     360 ps    State beat and convolution field
``scatter_valid``   in  1     clk     410 ps    Scatter beat valid, never refused
``scatter_slot``    in  6     clk     410 ps    Slot of the beat
``scatter_beat``    in  3     clk     410 ps    Beat index
``scatter_data``    in  512   clk     410 ps    Updated state beat
``snap_valid``      out 1     clk     500 ps    Snapshot word valid
``snap_ready``      in  1     clk     500 ps    DMA takes the word when both high
``snap_first``      out 1     clk     500 ps    Word is a record header
``snap_data``       out 256   clk     500 ps    Snapshot word
``restore_valid``   in  1     clk     500 ps    Restore word valid
``restore_ready``   out 1     clk     500 ps    Block takes the word when both high
``restore_first``   in  1     clk     500 ps    Word is a record header
``restore_data``    in  256   clk     500 ps    Restore word
``ahb_hsel``        in  1     hclk    625 ps    AHB-Lite slave select
``ahb_haddr``       in  12    hclk    625 ps    Byte address
``ahb_htrans``      in  2     hclk    625 ps    Transfer type
``ahb_hwrite``      in  1     hclk    625 ps    Write when high
``ahb_hsize``       in  3     hclk    625 ps    Transfer size
``ahb_hwdata``      in  32    hclk    625 ps    Write data
``ahb_hready``      in  1     hclk    625 ps    Bus ready
``ahb_hreadyout``   out 1     hclk    625 ps    Slave ready
``ahb_hrdata``      out 32    hclk    625 ps    Read data
``ahb_hresp``       out 1     hclk    625 ps    ERROR when high
=================== === ===== ======= ========= ===========================================

Input drivers are ``BUFx4_ASAP7_75t_L``. Loads are 4 fF on the west and east
ports and 10 fF on the north and south ports. In ``shift`` every port's budget
is 40% of the 5 ns period.

1.2 West interface
------------------

A descriptor is accepted on a rising ``clk`` edge at which ``in_valid`` and
``in_ready`` are both high, together with ``in_tap``. The source must hold
``in_valid``, ``in_desc`` and ``in_tap`` until the descriptor is accepted.
``in_ready`` may be low for any number of cycles. The descriptor fields are
given in the table.

====== ======= ==================================================
Bits   Field   Meaning
====== ======= ==================================================
1:0    op      0 STEP, 1 START, 2 RESTORE, 3 PRIME
7:2    slot    Slot and page number, 0 to 4 x ``NUM_BANKS`` - 1
31:8   tag     Forwarded unchanged on ``gather_desc``
====== ======= ==================================================

``in_ready`` comes from a flip-flop, so it cannot fall in the same cycle for a
descriptor that must wait. An accepted descriptor waits in the input register
of edge 0 while its slot is busy or it lacks a credit or a record, and
``in_ready`` is low while that register is full. ``in_ready`` may therefore be
low in the cycle after an acceptance. STALLS counts every cycle with
``in_valid`` high and ``in_ready`` low, whatever holds the descriptor.
CREDIT_WAIT (section 4.3) shows whether a missing snapshot credit did.

``in_tap`` is used by STEP and PRIME and ignored by START and RESTORE. Tap word k
(``in_tap[64k+63:64k]``) holds channels 4k to 4k+3, channel c of the word in bits
16c+15:16c.

1.3 East gather interface
-------------------------

A gather beat is valid in every cycle with ``gather_valid`` high. There is no
back-pressure. Each gather sends beats 0 to 7 in order, and beats of two gathers
never interleave. ``gather_desc`` and ``gather_step`` hold the same values on
all eight beats.

============================ =================================================
Field                        Content on beat b of the gather of page p
============================ =================================================
``gather_data[64l+63:64l]``  State word 8b+l of page p (l = 0 to 7), or zero
                             while the slot is fresh
``gather_data[767:512]``     Beats 0 to 2: live tap at position b (oldest
                             first), zero while b < 3 - fill. Beat 3: the tap
                             of this STEP. Beats 4 to 7: zero
``gather_step``              The slot's step count before this step
``gather_desc``              The accepted descriptor
============================ =================================================

A core reset ends a gather wherever it is, so the datapath must take a beat 0
as the start of a new gather. Scatter beats for the ended gather arrive during
the reset, because of its minimum length, and are ignored.

The gather latency, from the edge that accepts the descriptor to the edge that
launches beat 0 (the edge after which ``gather_valid`` is high with
``gather_beat`` = 0), is at most 8 cycles when no other gather, scatter or
restore is in progress.

1.4 East scatter interface
--------------------------

A scatter beat is taken on every edge at which ``scatter_valid`` is high. The
lane layout of ``scatter_data`` is that of the state part of ``gather_data``.
Each beat k of a step must arrive at least 8 and at most 48 cycles after gather
beat k of that step, counted from the edge that launches gather beat k to the
edge that takes scatter beat k. The eight beats of a step arrive in order, and
beats of two steps never interleave. Steps may return in any order. Section 3
gives the outcome of each beat.

1.5 North snapshot and restore interfaces
-----------------------------------------

Both channels use a valid and ready handshake. A word moves on an edge at which
valid and ready are both high. The snapshot side holds ``snap_valid``,
``snap_first`` and ``snap_data`` until the word moves. A record is nine words,
header first, with the first signal high on the header only.

====== ========== ===========================================================
Word   Bits       Content
====== ========== ===========================================================
0      127:0      Block exponents E, block k in bits 8k+7:8k
0      135:128    Slot
0      143:136    Zero
0      159:144    Step count, the number of steps completed including the
                  snapshotted one
0      255:160    Zero
1-8    255:0      INT8 codes of state beat d-1 for word d. Code v (0 to 31)
                  in bits 8v+7:8v is value 32(d-1)+v of the page
====== ========== ===========================================================

Block k holds values 16k to 16k+15 of the page (channel k). Codes are two's
complement from -127 to +127. Value i is restored as q x 2^(E-127), where E is
the exponent of its block, except that a magnitude of 2^128 or more is
restored as 255 x 2^120 with its sign. On restore the header's slot field must match the
RESTORE that takes the record (section 3.4), and bits 143:136 and 255:160 are
ignored.

2 Operations
============

Each descriptor at the head of the west interface has one of the outcomes
below. The slot table fields are named as in the SLOT_STATUS register.

============================= ================================================ ============
Descriptor and slot state     Outcome                                          Flag
============================= ================================================ ============
Any op, slot out of range     Accepted and dropped                             DESC_RANGE
Any op, slot busy             Waits with ``in_ready`` low until not busy
START                         active 1, step 0, fill 0, fresh 1, snapshot_due  
                              0, waiting 0. Head kept. No gather
STEP, inactive slot           Accepted and dropped. No gather, no window       INACTIVE
                              write, no count
STEP, active slot             Gather issued, busy 1, waiting 1, next beat 0.
                              Tap written at head+3, head + 1, fill + 1
                              (saturating at 3), step + 1 (wraps)
STEP, snapshot due, no        Waits with ``in_ready`` low until a credit is
credit                        free
PRIME, inactive slot          Accepted and dropped                             INACTIVE
PRIME, active slot            Tap written at head+3, head + 1, fill + 1. No
                              gather, not busy
RESTORE, no usable record     Waits with ``in_ready`` low until one is usable
RESTORE, header slot differs  Accepted and dropped, record discarded           RESTORE_SLOT
RESTORE                       busy 1, restore_pending 1, waiting 0, the
                              other fields unchanged until its eighth beat.
                              After its eighth beat: active 1, fresh 0, step
                              from the header, fill 0, snapshot_due 0,
                              waiting 0, busy 0
============================= ================================================ ============

A STEP of a fresh slot gathers zero state and its window as usual. Fresh clears
when that step's eighth scatter beat is written. START on an active slot
restarts it. The counters count a STEP at issue (GATHERS) and a RESTORE when its
last beat is written (RESTORES).

3 Where requests meet
=====================

3.1 One slot
------------

Only one operation that makes a slot busy can be in flight for a slot. A second
descriptor for the slot waits at the head of the west interface until the slot
is free, and descriptors behind it wait too. Scatter beats for a slot are
checked against the slot's own expectation, as the table shows.

================================================ ===========================================
Scatter beat                                     Outcome
================================================ ===========================================
Slot out of range                                Dropped, flag SCATTER_RANGE
Slot waiting, beat = next expected               Written. After beat 7: busy, waiting and
                                                 fresh clear
Slot waiting, beat /= next expected              Dropped, flag SCATTER_UNEXPECTED, the
                                                 expectation is kept
Slot not waiting (idle, under restore,           Dropped, flag SCATTER_UNEXPECTED
inactive)
During a core reset                              Ignored, no flag
================================================ ===========================================

3.2 One bank
------------

In each cycle each state bank serves at most one access, in the order scatter
write, restore write, gather read. A gather read that loses is retried in a
later cycle. The order in which words of a gather are read is free, but beats
are sent in order. Window banks serve the window reads of gathers and the tap
writes of STEP and PRIME. A STEP's write goes to a row that no live tap uses,
so its order against reads is free.

3.3 Snapshot staging
--------------------

A snapshot-due STEP issues only when the snapshot side has a free credit
(eight data words and a header entry), and takes it at issue. A credit
returns when the record's last data word leaves the staging SRAM, while up
to three words of that record may still wait for the DMA. With all eight
credits taken, a snapshot-due STEP waits at the head of the west
interface, and every descriptor behind it waits too, because the west
interface is served in order. STALLS (section 4.2) counts these cycles with
all others in which ``in_valid`` is high and ``in_ready`` low, whether a busy
slot, a restore without a usable record or a missing credit holds the
interface. The flag CREDIT_WAIT tells the last cause apart (section 4.3).
``snap_valid`` is low while no record has its header ready. A record's data
words follow its header in order, and ``snap_valid`` may be low between
words, while the SRAM port is busy with a write or the drain's output
registers refill. Records leave in the order in which the eighth scatter beats
of their steps are written.

3.4 Restore staging
-------------------

``restore_ready`` comes from a flop, so it never depends on the word being
offered in the same cycle. It is high while a record is open, and while no
record is open and a header entry and eight data words are free. The framing rules are listed
below.

================================================ ===========================================
Restore word                                     Outcome
================================================ ===========================================
``restore_first`` high, no record open           Header stored, record opened
``restore_first`` high, record open              Partial record discarded, flag
                                                 RESTORE_FRAME, new record opened
``restore_first`` low, record open               Data word stored; the eighth closes the
                                                 record and makes it usable
``restore_first`` low, no record open            Taken and discarded, flag RESTORE_FRAME
                                                 (no flag before the first header after
                                                 a core reset)
Any word during a core reset                     Not taken (``restore_ready`` low)
================================================ ===========================================

After a core reset no record is open, so the ingress discards words until a
header without flagging them. One restore runs at a time, and RESTORE
descriptors take records in arrival order. The header's slot
field must equal the slot of the RESTORE that takes the record. On a mismatch
the RESTORE is dropped, the record is discarded, the slot is left unchanged
and the flag RESTORE_SLOT is set. This catches a DMA and a west source that
fell out of step across a core reset.

3.5 AHB during either reset
---------------------------

The table gives the response to an AHB transfer in each reset state.

======================== ======================== ===================================
Transfer                 Reset state              Response
======================== ======================== ===================================
Any                      Fabric reset asserted    Not taken, ``ahb_hreadyout`` high
ID or unmapped address   Core reset asserted      OKAY, normal data
Core register            Core reset asserted      ERROR (two cycles), no effect
Core register            Core reset asserted      ERROR, and the core never performs
                         during its wait states   it. If the acknowledge was already
                                                  on its way, OKAY with the result
Core register            Fabric reset during the  The core performs a write with the
                         wait states              write data that the master drove
                                                  for that transfer before
                                                  ``hresetn`` fell, or not at all
Any, first cycle after   Either reset ended       Served normally
a reset
======================== ======================== ===================================

A reset ends inside the block, not at the pin. The fabric reset ends on the
second ``hclk`` edge after ``hresetn`` rises, and an AHB master must not start
a transfer to the block before the third ``hclk`` cycle after the release of
``hresetn``. The core reset ends for the core ports on the second ``clk`` edge
after ``rst_n`` rises. The fabric side sees it end at most three ``hclk`` edges
later, and a core-register access that starts earlier gets ERROR. A
core-register access whose address phase is sampled on the fifth ``hclk``
edge after ``rst_n`` rises, or later, is served.

4 Registers
===========

4.1 Access
----------

The registers are 32 bits wide at word addresses on the AHB-Lite slave. A
transfer with ``ahb_hsize`` other than 2 (word) gets an ERROR response and has
no effect. An unmapped address reads zero and ignores writes with an OKAY
response. A write to a read-only register is ignored with an OKAY response.
Registers on the core side are reached through the request and acknowledge
bridge, and the slave inserts wait states (``ahb_hreadyout`` low) until the
acknowledge returns. The ID register is on the ``hclk`` side and
answers with no wait state.

4.2 Register map
----------------

The register map is given below. Reset values are those after a core reset
(fabric reset for ID).

======= ============= ====== ========== ==========================================================
Address Name          Access Reset      Fields
======= ============= ====== ========== ==========================================================
0x000   ID            RO     0x50534304 [31:8] ``PSC`` in ASCII. [7:0] VERSION, the layout
                                        revision, 0x04 in release 2.0. Earlier releases
                                        read 0x01 to 0x03 (specification, section 8.5)
0x004   CONTROL       RW     0x00000001 [0] COUNT_EN, counters run when 1. [1] CLEAR, write 1 to
                                        clear the four counters, reads 0
0x008   CHUNK         RW     0x00000006 [3:0] CHUNK_LOG2, chunk length 2^CHUNK_LOG2 steps
0x00C   ERROR         RW1C   0x00000000 [0] DESC_RANGE [1] SCATTER_RANGE [2] SCATTER_UNEXPECTED
                                        [3] INACTIVE [4] RESTORE_FRAME [5] RESTORE_SLOT
                                        [6] CREDIT_WAIT, 0 in releases before 1.2.
                                        Sticky, write 1 clears
0x010   GATHERS       RO     0x00000000 STEP gathers issued (wraps)
0x014   STALLS        RO     0x00000000 Cycles with ``in_valid`` high and ``in_ready`` low
0x018   SNAPSHOTS     RO     0x00000000 Records whose last word the DMA has taken
0x01C   RESTORES      RO     0x00000000 Restores completed
0x020   SLOT_SELECT   RW     0x00000000 [5:0] slot shown in SLOT_STATUS
0x024   SLOT_STATUS   RO     n/a        [0] active [1] busy [2] fresh [3] snapshot_due
                                        [4] restore_pending [5] waiting [8:6] next beat
                                        [10:9] head [12:11] fill [31:16] step count
0x028   PARAMS        RO     n/a        [4:0] ``NUM_BANKS`` [15:8] number of slots
======= ============= ====== ========== ==========================================================

SLOT_STATUS bit 3, snapshot_due, is set from the issue of a snapshot-due STEP
to its eighth scatter beat. A slot outside 0 to 4 x ``NUM_BANKS`` - 1 reads 0
in SLOT_STATUS.

An error event and a write of 1 to the same ERROR bit in one cycle leave the
bit set. A counter that counts in the cycle of a CLEAR reads zero afterwards.
SLOT_STATUS is sampled in the core when the read request arrives.

4.3 CREDIT_WAIT
---------------

ERROR bit 6, CREDIT_WAIT, is set in every ``clk`` cycle in which the
descriptor at the head of the west interface is a STEP that would issue in
that cycle but for the lack of a snapshot credit (section 3.3): the input
register of edge 0 holds a STEP whose slot is in range, active and not busy,
no earlier gather is still entering the window, no restore is running, the
slot's step count is at a chunk boundary, so that the STEP is snapshot-due,
and the snapshot side has no free credit. A descriptor held back for any
other reason does not set it, even while the credit is missing too. This
covers a STEP for a busy slot, a STEP behind a gather still entering the
window or a running restore, a RESTORE that waits for a record, and a STEP
that is not snapshot-due. The flag reads 1 from the ``clk`` edge that ends
the first such cycle, so a firmware that sees STALLS grow with CREDIT_WAIT
set knows that the snapshot drain, not the scatter datapath, held the tile.

CREDIT_WAIT is cleared like bits 0 to 5. A write of 1 to bit 6 clears it,
and a set cycle and the clear in one cycle leave it set. The core reset
clears it, so it reads 0 after any core reset. The fabric reset does not
clear it. A write that clears it and a fabric reset during the write's wait
states meet as any core-register write does (section 3.5).

The bridge carries write data bits 0 to 6 into the core, so ``ahb_hwdata[6]``
is read. The seven payload flops are not reset. They are loaded when a
request is raised, and the core reads them only on a request that loaded
them.

Release 1.2 had the same flag, with the same set, clear and read rules, and
the same seven-bit bridge payload, built from spare cells in metal
(specification, section 8.6). There the flag was a spare flop with no reset
pin, cleared through its data input in every cycle of the core reset, and
payload bit 6 was a spare flop with no reset. Neither was on a scan chain.
In 1.2 the flag held an unknown value from power-up until the first core
reset, which is required at power-up, and the payload bit until the first
request loaded it.
