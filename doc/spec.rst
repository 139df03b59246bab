.. ============================================================================
.. spec.rst
.. Becrux-PSC block specification
.. ============================================================================

==========================================
Becrux-PSC paged recurrent-state cache
==========================================

1 Design
========

Becrux-PSC is the paged recurrent-state cache of the decode tile. It holds the
scan state and the convolution window of up to 64 requests in SRAM. On every
step of a request it gathers the page of that request to the scan datapath,
writes the updated state back when the datapath returns it, and at every chunk
boundary packs a block-scaled INT8 snapshot of the new state for the tile DMA.
Snapshots can be restored later to resume a request from a reused prefix.

The block is one flat level, ``becrux_psc``, in the ASAP7 kit at 1.1 GHz. It
contains about 50,000 standard cells and 22 SRAM macros. The chip carries 48
instances, one per tile. Every port, register and outcome that verification
needs is given in the interface specification (``doc/interface.rst``). This
document gives the sizes, the organisation and the reasons behind them.

This specification describes release 2.0, an all-layer design that follows
release 1.1 and takes in the flag CREDIT_WAIT, which release 1.2 added to the
1.1 layout in metal (section 8.6).

2 Sizes
=======

2.1 Bank count
--------------

The sizing parameter is ``NUM_BANKS``, the number of state banks. The RTL and
the reference model accept any value from 12 to 16. The block is built at 16.
The other sizes follow from it as the table shows. The gather interval bounds
count each gather with its step's scatter overlapped. Without scatter, the
lanes bound a gather to 8 cycles at any bank count.

============================== ================================ ==========
Quantity                       Rule                             At 16
============================== ================================ ==========
State banks (256 x 64)         ``NUM_BANKS``                    16
Pages and slots                4 x ``NUM_BANKS``                64
Window banks (256 x 64)        fixed                            4
Staging SRAMs (64 x 256)       snapshot and restore             2
Lanes and beat width           8 lanes of 64 bits               512 bits
Beats per page                 4,096 / 512                      8
Gather interval, bank bound    8 x 16 / ``NUM_BANKS`` cycles    8
Gather interval, lane bound    24 - ``NUM_BANKS`` cycles        8
Required sustained interval    9 x 16 / ``NUM_BANKS`` cycles    9
============================== ================================ ==========

Slot s always uses page s, so 64 resident requests need 64 pages and 16 banks.
The read crossbar moves one word per lane per cycle. Below 16 banks the lane
bound is therefore the tighter one, and at 12 banks it equals the required
interval and leaves no margin. The bank count stays at 16 for that reason. A
lower value would be adopted only with a cycle-model result that meets the
sustained target at that value (section 10).

2.2 Cell count and area
-----------------------

The plan estimated about 50,000 cells. The first full synthesis (run 02 in
``runs/``) counted 69,922 cells with 21,256 flip-flops, and that of run 03
counted 70,102 cells, about 40% above the estimate. The planned size is
therefore corrected to about 70,000 cells. Flip-flops explain most of the
difference. In run 02 they made up 21,256 of the cells, in the eight 512-bit
assembly slots, the tap pipeline, the slot table, the bank port registers
and the compressor's four stages. The design is neither padded nor cut to
reach either figure. The RTL of release 2.0 has two flip-flops more than
that of release 1.1 (ERROR bit 6 and the bridge's write-data bit 6), and
nine more in the AHB slave (seven held write-data bits and a two-bit settle
count, section 7.3). Sign-off counted 69,376 cells with 21,273 registers in
its synthesized netlist in run 25, against 69,633 and 21,256 for release 1.1
in run 19. Six of the 15 registers over run 20's count are bits of the
gather scheduler's window clash flags that synthesis merged in run 20 and
keeps apart in run 25.

3 Page layout
=============

3.1 State
---------

A page holds 256 BF16 values as 64 words of 64 bits. Word w holds channel w/4,
state dimensions 4(w mod 4) to 4(w mod 4)+3, with dimension j of the word in
bits 16j+15:16j. The value index i = 4w + j therefore runs over the page in
channel order. Block k is values 16k to 16k+15, which is channel k and words 4k
to 4k+3. Beat b carries words 8b to 8b+7, so each beat holds two blocks, and
lane l of a beat carries word 8b+l.

The state is striped across the banks with rotation. For page p and word w the
global word is g = 64p + w, the row is g div ``NUM_BANKS`` and the bank is
(g + row) mod ``NUM_BANKS``. Every row holds one word in every bank, and the
first bank moves by one on each row. At 16 banks page p fills rows 4p to 4p+3,
and each beat lies in one row on eight consecutive banks, modulo 16. At every
value from 12 to 16 the eight words of a beat lie in eight different banks and
the 4 x ``NUM_BANKS`` pages fill at most 256 rows.

3.2 Convolution window
----------------------

The window of page p is a ring of four 256-bit taps at rows 4p to 4p+3 of the
four window banks. Word k (bits 64k+63:64k) of a tap is stored in window bank k.
Each slot keeps a ring head (2 bits) and a fill count (0 to 3, saturating). The
live taps, oldest first, are at rows head, head+1 and head+2, modulo 4. A STEP
or PRIME writes its new tap into row head+3, so a step never overwrites a tap
that it reads, and then advances the head by one and the fill by one. Live
position k (0 oldest) reads as zero while k < 3 - fill, so the first steps of a
new request see zeros ahead of its real taps.

4 Operation
===========

4.1 Descriptors
---------------

A descriptor and a 256-bit tap enter on the west edge under a valid and ready
handshake. The descriptor carries the operation in bits 1:0, the slot in bits
7:2, and 24 bits that are forwarded to the datapath unchanged. The four
operations are listed below.

==== ========= ==============================================================
Code Name      Action
==== ========= ==============================================================
0    STEP      Gather state and window, forward the new tap, write the tap
               into the window, count the step
1    START     Make the slot active with step count 0 and fill 0. Its state
               reads as zero until its first step's scatter has completed
2    RESTORE   Write the next restore record into the page, set the step
               count from the record, fill 0. The slot becomes active and not
               fresh, and no START is needed before it
3    PRIME     Write the tap into the window without a gather, to rebuild the
               window after a restore
==== ========= ==============================================================

A descriptor for a busy slot waits at the head of the west interface with
``in_ready`` low. A slot is busy from the issue of its gather until the last
beat of its scatter is written, and from the issue of its restore until the
last restore beat is written. START and PRIME never make a slot busy.

A STEP or PRIME for a slot that is not active is accepted and dropped: nothing
is gathered, the window and the step count are unchanged, and the sticky error
flag ``INACTIVE`` is set. This makes the outcome defined after a core reset,
which clears the slot table while the input-projection block may still send
steps for requests it had started. A descriptor naming a slot outside 0 to
4 x ``NUM_BANKS`` - 1 is accepted, dropped and flagged ``DESC_RANGE``. That can
only happen below 16 banks, where the slot field reaches pages that do not
exist and would otherwise alias rows of live pages.

4.2 Gather
----------

Each gather leaves the east edge as eight beats in order, beat 0 first. The
state beat is in ``gather_data[511:0]``. The convolution field in
``gather_data[767:512]`` carries the three live taps, oldest first, in beats 0
to 2, the new tap in beat 3, and zero in beats 4 to 7. The state of a fresh slot
reads as zero. Every beat repeats the descriptor (``gather_desc``) and the step
count of the slot before the step (``gather_step``), which is the number of
steps that the request completed before this one. Beats of two gathers never
interleave, but they need not be on consecutive cycles.

4.3 Scatter
-----------

The datapath returns the updated state of each step as eight scatter beats in
order, tagged with ``scatter_slot`` and ``scatter_beat``. Scatter beats are
always accepted. Each slot records whether it waits for scatter and which beat
it expects next. A beat is written only if its slot waits for scatter and the
beat is the expected one. Busy, waiting and fresh clear after beat 7. Every
other scatter beat is dropped, leaves the slot unchanged and sets a sticky
error flag (``SCATTER_RANGE`` for a slot outside the valid range,
``SCATTER_UNEXPECTED`` otherwise). A slot under restore does not wait for
scatter, so a scatter to it cannot overwrite the page being restored, and a
lost beat 6 cannot let beat 7 clear busy early.

The upper bound of the scatter window (interface specification, section 1.4)
sets the minimum length of the core reset (section 7.2).

4.4 Step count and chunk boundaries
-----------------------------------

Each slot keeps a 16-bit step count that wraps. A STEP increments it. The
chunk length is 2 to the power ``CHUNK_LOG2`` (64 after reset, set over AHB).
A STEP whose step count s before the step satisfies (s + 1) mod chunk = 0 is
snapshot due, so the 64th step of a request (s = 63) is the first snapshot at
the reset chunk length. The chunk length is a power of two so that the test is
a mask and stays aligned across the wrap of the count.

4.5 Snapshot compression
------------------------

The compressor takes the scatter beats of a snapshot-due step, 32 values or
two blocks per beat. For each block of 16 values it picks the smallest shared
exponent E from 0 to 255 for which every value, divided by 2^(E-127) and
rounded to nearest even, lies within -127 to +127. The rounded values q are the
INT8 codes. Reconstruction is q x 2^(E-127). Round to nearest with a
quantization step of 2^(E-127) gives a maximum absolute error of half that
step, 2^(E-128), per value, which is the bound that the reference model and
the testbench check. The bound follows the maximum-absolute-error treatment of
rounding in the doctoral thesis on fixed-point word-length optimization
(Section 4.2, affine arithmetic, round to nearest), and the error measure is
the MAE of the paper "An Optimized Method for Nonlinear Function Approximation
Based on Multiplierless Piecewise Linear Approximation" (Section 2).

Special inputs are defined as follows.

================================ ============================================
Input                            Treatment
================================ ============================================
+0 and -0                        q = 0, restored as +0
Subnormal                        Compressed by its value like any other
+Inf and -Inf                    Taken as the largest finite magnitude,
                                 255 x 2^120, with its sign
NaN                              Taken as zero
================================ ============================================

Near the top of the BF16 range a value can round to 64 x 2^122 = 2^128, which
is not finite (the largest finite value 255 x 2^120 takes E = 249 and q = 64).
The decompressor and the model clamp that magnitude to 255 x 2^120 and keep the
sign. The error of the clamped value is 2^120, within the bound of 2^121. A
restore record from elsewhere can hold larger codes (E = 255, say), so every
restored magnitude of 2^128 or more is clamped the same way.
Apart from that clamp, decompression is exact, because q has at most seven
significant bits and q x 2^(E-127) is always a BF16 value (a subnormal one for
q = 1 and E = 0).

4.6 Snapshot records
--------------------

A record is nine 256-bit words. Word 0, the header, holds the 16 block
exponents in bits 127:0 (block k in bits 8k+7:8k), the slot in bits 135:128 and
the step count in bits 159:144. The step count is the number of steps that the
request has completed including the snapshotted one, so the 64th step writes
64. Restoring a record therefore resumes the request exactly, and its next STEP
is the 65th. The other header bits are zero. Words 1 to 8 hold the INT8 codes of
beats 0 to 7, value v of a beat in bits 8v+7:8v. A start-of-record signal
(``snap_first`` and ``restore_first``) is high on the header and low on data
words, so that either side can find the next record after the other was reset.

Headers never pass through the staging SRAMs. Each side keeps a FIFO of eight
headers in flops, and each staging SRAM holds the eight data words of up to
eight records. The compressor writes exactly one data word per scatter beat,
so back-to-back snapshot scatters never need a ninth write cycle. A gather of a
snapshot-due step is issued only when it can take a credit of eight free words
and one header entry, so a scatter never waits. A snapshot-due STEP that is
held by the missing credit alone sets the flag CREDIT_WAIT (interface
specification, section 4.3). The snapshot drain sends the header from flops
and then the data words in order, reading the SRAM in cycles that no write
uses. The read data of a cycle that writes an SRAM is never used, in the
staging SRAMs or in the banks, so the design does not depend on what a macro
returns while it is written.

A snapshot costs 16 cycles of its staging SRAM's single port, eight writes and
eight reads. At one snapshot per 64 gathers this is under 4% of the port. When
every request reaches its boundary in the same round, the credit rule and the
drain pace that round. The port alone would allow one snapshot per 16 cycles.
With every request at the same chunk phase and ``snap_ready`` always high,
the testbench's aligned run measured 18.3 to 19.8 cycles a snapshot, from the
round's first header to its last, over scatter latencies of 9 to 48 cycles
(``make snapshot-pace`` at commit acecf90). The extra
cycles are taken to come from the drain's output registers, which by a reading
of the RTL pass at most three words in four cycles. This was not measured. Continuous batching starts requests
at different steps, so the workload of section 10 uses random chunk phases, and
a second run with aligned boundaries reports its own interval. No latency from
a record's last scatter beat to its header on the north port, and no drain
pace, is specified. The DMA must accept a record's words with any gaps between
them.

4.7 Restore
-----------

Restore records arrive on the north restore channel in the snapshot format.
The restore ingress keeps the header in its FIFO and writes the data words into
the restore staging SRAM. A record becomes usable once its eighth data word is
written. A RESTORE descriptor waits until a record is usable, then takes it.
The header's slot must match the descriptor's. Otherwise the RESTORE is
dropped, the record is discarded and the flag ``RESTORE_SLOT`` is set, so that
a DMA and a west source that fell out of step across a core reset cannot load
one request's state into another's page. The decompressor turns each
data word into one state beat, which is written through the write crossbar in
a cycle with no scatter beat. While a restore has beats left, no new gather
issues, so the scatters in flight drain and the restore completes within about
the datapath latency plus 16 cycles. Restores are rare and are not part of the
sustained workload.

5 Pipeline and latency
======================

5.1 Gather pipeline
-------------------

The gather latency is counted from the clock edge that accepts a descriptor to
the edge that launches beat 0 on the east edge. It must be at most eight cycles
for a first word on any bank. The stages are fixed as follows, so that every
bank has the same depth and the farthest bank meets the same budget as the
nearest.

==== ================================================== =====================
Edge Stage                                              Placed
==== ================================================== =====================
0    Descriptor and tap into the input registers        West, centre
1    Slot lookup, hazard check, issue, beat bank map    Centre
2    Word scheduler and bank arbiter. Enable, address   Beside every bank
     and write data registered beside each bank
3    SRAM access                                        Bank
4    Read data registered beside the bank               Bank
5    Column mux, eight banks to eight lanes             Inner edge of column
6    Centre mux and assembly slots                      Centre
7    East output register                               East of the centre
8    Spare transport stage, used by the whole path or   Where placement needs
     by none
==== ================================================== =====================

The new tap moves west to east in a register pipeline that advances with its
descriptor, and its registers are placed as repeaters along the way. The
scatter path has no latency target. It takes as many transport stages as the
floorplan needs, but the arbiter must know in each cycle which eight banks the
scatter writes.

5.2 Word scheduler
------------------

The issue stage turns each gather into eight beats in order, and it may run
one gather ahead. The scheduler looks at a window of the four oldest beats that
still have unread words, across gathers. A beat enters the window only when one
of eight assembly slots is free, and it leaves the window when its last read is
scheduled. Its assembly slot is freed on the edge that loads the beat into the
east output register, and can take a new beat in the same cycle. Keeping the
scheduling window apart from the assembly slots lets the four-beat window
advance while earlier beats are still in the five-cycle read pipeline. A window
that held beats until they were sent would be occupied for at least five cycles
a beat and would limit a gather to about ten cycles. Holding a slot until its
beat had left the output register (seven edges a beat) gave up to 9.7 cycles a
gather in the cycle model, against 8.6 with the release above.

In each cycle the banks that a scatter or restore beat writes are held. Then,
for each beat of the window, oldest first, every unread word whose bank is free
and whose lane no older beat has taken in this cycle is read. At most one word
is read per bank and per lane. A beat is sent, in order, once its eight words
and, for beats 0 to 3, its convolution word are present. With a scatter holding
eight banks, the gather takes the other eight, so at 16 banks a gather and an
overlapping scatter both proceed at close to one beat per cycle.

The issue stage holds one gather while its beats enter the window, and it
takes the next STEP only in the cycle after the last beat of that gather has
entered. Beat 0 can enter in the cycle of issue, so that it is first
scheduled at edge 2. Beats 0 to 3 enter one per cycle, because each makes
one access to the window banks in the cycle after it enters. From beat 3 on,
two consecutive beats can enter in one cycle. Beat b always takes assembly
slot b, and it enters only when that slot is free or is freed in the same
cycle. Beats enter in order, so a beat that cannot enter holds back the
later ones.

Room in the window is counted after the reads of the cycle. A beat whose
last word is read in a cycle leaves at the end of that cycle, and the
entering beats take the places behind the beats that stay. An entering beat
is first scheduled in the next cycle. A word scheduled at edge n is in its
assembly slot after edge n+4, so its beat can load the east output register
at edge n+5 at the earliest. A scatter beat taken from the port at edge k
holds its eight banks for the reads scheduled at edge k+2. The convolution
word of beats 0 to 3 arrives ahead of the state words and never delays a
beat.

5.3 Write path
--------------

The bank arbiter serves each bank in the order scatter write, restore write,
gather read. Scatter and restore beats share one eight-lane write crossbar.
Restore beats are written only in cycles with no scatter beat.

6 Clocks, modes and scan
========================

6.1 Clocks
----------

The block has two clocks. The AHB fabric clock is asynchronous to the core
clock, and every crossing between them goes through a two-flop synchronizer or
is held stable under the request and acknowledge handshake of section 7.3.

========= ============================== ================== ============
Port      Use                            Functional period  Shift period
========= ============================== ================== ============
``clk``   Core clock                     909 ps (1.1 GHz)   5 ns
``hclk``  AHB fabric clock               1,250 ps (800 MHz) 5 ns
========= ============================== ================== ============

In functional mode both clocks run at their functional periods, in any phase
to each other, and the cycle counts of the reset rules assume those periods.
``hclk`` may stop while no AHB transfer is in progress and neither reset is
asserted. ``clk`` may stop while no descriptor, gather, scatter, record or
restore is in progress and neither reset is asserted, and a core-register
access then waits until it runs.

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode, with 5%
OCV on cells and nets. Sign-off is at SS, 0.63 V and 100 C for setup, and at FF
for hold as well.

6.2 Modes
---------

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is held at 0 by
case analysis. In ``shift`` both clocks run at 200 MHz and ``scan_en`` is timed
as an input. Port budgets in ``shift`` are 40% of the period.

6.3 Scan and clock gating
-------------------------

Scan is full: 32 chains, 31 on ``clk`` and one on ``hclk``, stitched by
placement, with ``scan_en``, ``scan_in[31:0]`` and ``scan_out[31:0]`` declared
in the RTL (``scan_out`` is tied low until the chains are stitched). Once the
clock tree is built, the ``clk`` chains are cut anew by clock leaf, so that a
hop joins two registers of one leaf wherever it can. A hop between leaves
sees their skew and needs hold buffers, and ordering by leaf cut the hops
between leaves from 11,806 to 884 of 21,166 in run 07. No chain ends on the
first stage of a synchronizer. Every flip-flop of the RTL is on a chain,
ERROR bit 6 (CREDIT_WAIT) on a ``clk`` chain and the bridge's write-data bit
6 on the ``hclk`` chain among them. Only the spare flops are left off
(section 8.4). Clock gates are ASAP7 ICG cells behind a wrapper, with their
test enable on ``scan_en``. Every register group with an enable is gated
(tap pipeline, assembly slots, bank registers, compressor, slot entries).
SRAMs, clock gates and synchronizers sit behind wrappers.

7 Resets
========

7.1 Reset scheme
----------------

Both reset pins are active low and asynchronous at the pin. Each is
synchronized by two flip-flops into its own domain and used as a synchronous
reset, because ASAP7 scan flip-flops have no asynchronous reset. Both clocks
must run while either reset is asserted. No port accepts a transfer while the
logic behind it is in reset.

7.2 Core reset
--------------

The core reset ``rst_n`` must be held low for at least 80 ``clk`` cycles. The
length is set by the datapath loop. The internal reset takes effect within
three edges of the pin, so the last gather beat leaves at most three cycles
after ``rst_n`` falls. The datapath returns each scatter beat at most 48 cycles
after its gather beat (section 4.3), so the last stale scatter beat arrives at
most 51 cycles after the pin falls, and the two-flop release keeps the core in
reset for two more cycles after the pin rises. Eighty cycles covers this with
margin and also covers the fabric side seeing the core reset (three ``hclk``
edges, about 4 ``clk`` cycles) and dropping its request. Every scatter beat
from before the reset therefore arrives while the core is in reset and is
ignored. A shorter reset could let a stale beat match the tags of a new step
and be written as its state.

The core reset ends on the second ``clk`` edge after ``rst_n`` rises, when the
synchronizer releases it. A gather in progress when the reset arrives ends
without its last beats, and the datapath takes the next beat 0 as the start of
a new gather.

While the core is in reset, ``in_ready``, ``gather_valid``, ``snap_valid`` and
``restore_ready`` are low, and scatter beats are ignored. The core reset clears
the slot table (every slot inactive), the pipelines, the staging pointers and
header FIFOs, the record framing of both north channels, and the core
registers. SRAM contents are not cleared. A partial snapshot record is lost,
and the DMA finds the next record by ``snap_first``. After the reset the
restore ingress discards words until one with ``restore_first``. Beat 0 of the
first gather after a core reset reads all eight of its words in one cycle,
because no scatter or restore beat can write a bank before it.

During a core reset alone the fabric side stays up. It sees the core reset
through a third synchronizer, drops any request in progress, answers every
core-register access with an ERROR response, and raises no new request until
the core is out of reset and the acknowledge is low. The ID register still
answers. The core side acts only on a rising synchronized request, so a
request dropped by the reset is never replayed.

7.3 Fabric reset
----------------

The fabric reset ``hresetn`` must be held low for at least 16 ``hclk`` cycles.
It clears the AHB slave and the request flop of the bridge. The bridge's
address, write data (bits 0 to 6) and direction flops are not reset. They
are loaded only when a new request is raised, and a new request is raised
only while the acknowledge is low. A request that the core had already captured when the
fabric reset arrived is therefore completed with the payload it was raised
with, never with a cleared or changing one.

The master is reset by ``hresetn`` too, and may drive any write data from the
moment the pin falls. The slave therefore holds the write data on the first
``hclk`` edge of the data phase and raises the request no earlier than the
third edge after it. A fabric reset whose pin fell before the hold edge has
then passed the synchronizer, with a metastable first stage included, and ends
the access before the request. The core performs a core-register write with
the write data that the master drove for that transfer before ``hresetn``
fell, or not at all. The hold adds three ``hclk`` cycles to every
core-register access. Sixteen ``hclk`` cycles (20 ns)
cover that request's synchronization into the core, its execution and the
return and fall of its acknowledge, about eight ``clk`` and four ``hclk``
cycles. During the fabric reset ``ahb_hreadyout`` is high and no transfer is
taken. The fabric reset ends on the second ``hclk`` edge after ``hresetn``
rises, so the AHB master must start no transfer to the block before the third
``hclk`` cycle after the release. A fabric reset alone leaves the core
running.

7.4 Both resets
---------------

When both resets are asserted together, each must meet its own minimum
length. The block reaches the same state from any start state.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle about twice as tall as wide. The plan's first core
was 170 x 345 um (58,650 um2). The macros take 17,157 um2: twenty 256 x 64
banks of 16.72 x 42.0 um (702 um2 each) and two 64 x 256 staging SRAMs of
33.25 x 46.8 um (1,556 um2 each). At the starting utilization of 46% (cells,
taps and macros over the core) that core leaves about 9,800 um2 for standard
cells, which fits about 50,000 cells at the average ASAP7 cell area of about
0.2 um2. The utilization is low because the crossbars are bound by wiring
rather than by cells.

The synthesized cells take about 11,400 um2, and the scan swap adds about
1,550 um2. At RTL freeze the outline was fixed from the area after detailed
placement, which port buffers and repair had grown further: cells 13,681 um2,
taps 216 um2 and macros 17,157 um2 make 31,054 um2, and at 46% that needs
67,509 um2. At the 345.06 um that the bank columns need, that core would be
only 1.76 times as tall as wide, so 14 rows were added.

========== ====================== =============
Outline    Size (um)              Area (um2)
========== ====================== =============
Core       193.536 x 348.84       67,513
Die        201.096 x 353.16       71,019
========== ====================== =============

The die adds 2.16 um on the west, south and north sides and the 5.4 um pin
strip on the east side. The core is 1.80 times as tall as it is wide.

8.2 Macro placement
-------------------

Macros are placed by script from these rules.

================ ===== =============================================== ============
Group            Count Place                                           Orientation
================ ===== =============================================== ============
State banks 0-7  8     West column, stacked over the full height at    MY, pins face
                       42.096 um pitch                                 the centre
State banks 8-15 8     East column, stacked, with a pin-access strip   R0, pins face
                       between it and the east edge                    the centre
Window banks     4     Inner column beside the west banks, mid-height  MY
Staging SRAMs    2     North end of the centre, facing each other      MY and R0
                       across a channel that holds the compressor and
                       decompressor
================ ===== =============================================== ============

The bank columns are 8 x 42.096 = 336.8 um tall in the 345 um core. Stacked
banks stand 96 nm apart, because abutted banks left an M4 pin 48 nm from the
obstruction of the bank below, inside the 72 nm spacing that wide metal needs,
and the router could not clear those 17 faults. The crossbars,
arbiter and assembly slots sit in the centre between the bank columns, with the
slot table and ingress toward the west and the east port registers just inside
the east column. The AHB slave, the reset synchronizers and the clock entry sit
at the south. The read path of a corner bank of the west column is the critical
path.

8.3 Pins
--------

The pins are placed by interface, as the table shows.

======= ===================================================== ==========
Edge    Interface                                             Pins
======= ===================================================== ==========
West    Descriptor and tap (abutting input-projection block)  290
East    Gather out and scatter in (abutting scan datapath)    1,342
North   Snapshot out and restore in (tile DMA)                518
South   AHB-Lite, clocks, resets, scan                        155
======= ===================================================== ==========

The macros block M1 to M4, so the east pins reach the centre over the east
column on M5 to M7. The 1,342 east pins use about a quarter of the M6 tracks
over the east column.

8.4 Spare cells
---------------

One layout serves all 48 tile instances, so a functional fix found after
hand-off must be possible in metal and vias alone. Islands of spare cells are
spread over the standard-cell rows for that purpose. A late fix in this block
is expected to be a changed enable or select term in a unit's control, a
register field on the core or AHB side, a sticky status flag with its clear,
or a delay or re-buffer on a path. Each island holds the cells for one such
fix, as the following table shows.

======== ============= ===== ==============================================
Kind     Cell          Count Use in a fix
======== ============= ===== ==============================================
dff      DFFHQNx1      2     Register field bit, sticky flag, delay stage
nand     NAND2x1       2     Enable and select terms
nor      NOR2x1        2     Enable and select terms, flag clear
aoi22    AOI22x1       1     Two-way select
oai22    OAI22x1       1     Two-way select of inverted terms
aoi21    AOI21x1       1     Flag set-or-hold term
oai21    OAI21x1       1     Flag hold-and-clear term
xor      XOR2x1        1     Compare or toggle
inv      INVx2         2     Polarity
buf      BUFx4f        2     Re-buffer or delay
tielo    TIELOx1       1     Ties the island's spare inputs low
tiehi    TIEHIx1       1     Constant 1 for a fix or a version bit
======== ============= ===== ==============================================

An island is 17 cells in two rows, about 3.9 um long and 2.07 um2 in area. The
cells are RVT, the lowest-leakage flavour, because they switch never until a
fix uses them. A fix on a path with little slack cannot change a cell's
threshold in metal, so it uses the spare buffers instead.

The islands stand on a regular grid over the core, with a pitch of 21.6 um
(400 sites) across and 24.3 um (90 rows) up, and a grid point in the middle of
each pitch. A grid point whose island would come within 1 um of a macro's halo
or of a bank register strip is moved along its row by up to a quarter pitch,
and dropped if that does not clear it. The bank register strip is the 12 um
beside a bank's pin edge that holds the bank's registers and the start of its
read and write wiring toward the crossbars (section 8.2). The east pin strip
lies outside the rows. The islands are placed and fixed before global
placement, so that the placer, the clock tree and every repair work around
them.

Every spare instance is named ``spare_<island>_<kind>_<n>``, where the island
is named by its grid column and row (``x03y05``), and is marked don't-touch, the
flops from the clock tree on. Every spare input of an island is tied to the
island's TIELO cell on the net ``spare_<island>_lo``, so no spare switches. Spare
outputs and the TIEHI output are left open. The spare flops have their data
input tied low and their clock pin on the root of ``clk`` before the tree is
built, so the tree builder balances them as ungated sinks and a fix that uses
one needs no change to the tree. A fix on the AHB side moves the flop's clock
pin onto an ``hclk`` net instead: the output of the clock gate that loads the
register the flop joins, where it has one (a flop on an ungated ``hclk`` leaf
would be loaded on every edge), or else the nearest ``hclk`` leaf net. The spare flops are on no scan
chain. A fix that uses one therefore leaves that flop out of scan test, and its
function is covered by the testbench and by the equivalence check of the
revision.

The count, share and reach of the spares in the released layout are generated
from its final DEF by ``scripts/spare_reach.py`` into ``doc/spare_cells.rst``,
which names the run. The reach of a kind is the largest Manhattan distance from
a point of the standard-cell rows to the nearest spare cell of that kind. It is
largest in the window channel between the west bank column and the window
column, whose rows hold the bank registers and no island.

.. include:: spare_cells.rst

8.5 Version field
-----------------

The ID register's version field (bits [7:0], interface specification,
section 4.2) numbers the layouts of the block. Every revision that changes
the layout, all-layer or metal-only, takes the next number, and a release
that rebuilds an earlier layout keeps its number. The values are listed
below.

======= ========================== =======
Release Layout                     Version
======= ========================== =======
1.0     All-layer                  0x01
1.0.1   That of 1.0, rebuilt       0x01
1.1     All-layer                  0x02
1.2     Metal-only change of 1.1   0x03
2.0     All-layer                  0x04
======= ========================== =======

Each bit is driven by a tie cell of its own, which synthesis and the layout
keep, and which the placer puts beside the gate that reads the bit. A
metal-only revision changes a bit by moving that reader's pin onto a tie cell
of the other value, such as the nearest island's TIELO or TIEHI. Release 1.2
set bit 0 in this way, with its reader moved from bit 0's TIELO to bit 1's
TIEHI. An all-layer release sets the field in the RTL. The testbench takes
the expected ID value from its vectors in ``tests/cases/``, so a new version
number needs no change to the testbench.

8.6 Metal-only revision 1.2
---------------------------

Release 1.2 (commit 1770fb6) added the flag CREDIT_WAIT, bit 6 of the ERROR
register (interface specification, section 4.3), to the layout of release
1.1 in metal and vias alone, and set the version field to 0x03. Release 2.0
keeps the flag and its behaviour but builds it from the RTL. In 2.0 the flag
is bit 6 of the ERROR register, reset by the core reset with bits 0 to 5,
and the bridge's write-data payload is seven bits wide, with bit 6 not reset
like bits 0 to 5. The flag and payload bit 6 are ordinary flops on the scan
chains (section 6.3). The rest of this section records the form that
release 1.2 took.

In 1.2 the RTL and scripts of the repository stayed those of 1.1, so that
the 1.1 layout could be rebuilt from them. The RTL, testbench and model of
1.2 were a patch to them, and a change file made the edits on the routed 1.1
database (``eco/credit_wait.patch`` and ``eco/credit_wait.eco`` at commit
1770fb6). The change used 14 spare cells, two flops and twelve gates.

The flag was a spare flop on ``clk`` with no reset pin, loaded in every cycle
with

    ``!core_reset & (credit_wait | (credit_wait_flag & !credit_wait_clear))``

so that it was cleared through its data input in every cycle of the core
reset. ``credit_wait`` is the issue stage's term for a snapshot-due STEP that
would issue but for the credit, and ``credit_wait_clear`` is a write of 1 to
bit 6 of ERROR. The bridge carried write data bit 6 in a second spare flop,
with no reset, whose clock pin was moved onto the output of the clock gate
that loads payload bits 0 to 5 (section 8.4). Neither flop was on a scan
chain, so the flag's set, hold and clear logic and the payload bit were
covered by the testbench and the equivalence checks of the revision, not by
scan test.

A used spare flop holds an unknown value from power-up until it is loaded.
In 1.2 the required power-up reset of the core cleared the flag, and the
first request after power-up loaded the payload bit, which the core read
only on a request that loaded it.

The change was worked out by simulating the synthesized netlist of the
patched RTL and the routed 1.1 netlist from the same register values and
pairing their nets by value. The set term was the AND of two nets that the
1.1 issue logic already had, and the read path and the clear's enable came
from nets of the 1.1 register decode. The spare cells and nets that the
change used, their distances, wire lengths and slacks, and the shapes that it
added and removed on each layer are listed below. They were generated from
the final layouts of run 19, the release run of 1.2.

.. include:: eco_credit_wait.rst

9 Power grid
============

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over
the core and the macros (M5 meets the SRAMs' M4 supply stripes), and M8 and M9
straps, which carry the block's supply pins. The SRAMs alone draw 110 mW (22 x
5 mW), about 1.9 W/mm2 over the core and several times that over the bank
columns, so the straps are denser over the two bank columns. Each rail is fed
across the footprint of the tile's bumps, on a 50 um pitch, with several points
on the M9 straps under each bump's pad rather than one. Static IR drop must
stay within 3% of the supply on each rail. Sign-off computes the drop at the
typical corner, where 3% of 0.7 V is 21 mV. At the slow corner's 0.63 V the
same share is 18.9 mV, so the floorplan check aims at the lower figure. The grid is
checked for static drop on the floorplan, before placement, with 5 mW per SRAM.
In a hierarchy the limit would be shared between the levels, because their
drops add. This block is flat and takes the whole 3%.

10 Performance
==============

The sustained throughput must be at least one gather per 9 cycles on average at
16 banks (scaled by 16 over the bank count). The workload is 64 active requests
started at random step offsets, with overlapped scatters and a snapshot every 64
steps per request. The reference model contains a cycle model of the scheduler
of section 5.2, including the read pipeline and the assembly slots. It sweeps
the datapath latency from 8 to 48 cycles on that workload and on aligned chunk
boundaries, at 16 and at 12 banks. The testbench's workload run uses the
latency at which the model's interval is worst. The results are recorded in
``runs/``.

11 Verification
===============

11.1 Models and testbench
-------------------------

The Python reference model (``model/``) defines the page mapping, the four
operations, the window ring, the compressor and decompressor, and the record
format, and generates the testbench's vectors into ``tests/cases/``. Two Murphi
models (``model/murphi/``) check the message protocol and the issue pipeline
before RTL. The self-checking testbench (``tb/``) is written from this
specification and the interface specification. Its workload run prints the
sustained interval and the bank count, and its latency run prints the latency
of a first word on each bank and the largest gather latency. The project's own
scripts check the Vt mix (SLVT at most 35% of cells), the floorplan and scan
targets, a scan shift simulation through every chain, and a four-state reset
simulation.

The testbench's SRAM models return an unknown word after a write cycle and
after a cycle without enable, so a run fails if the design uses either
(section 4.6).

11.2 Scheduler reference
------------------------

The testbench holds a cycle-exact reference of the word scheduler of section
5.2, driven from the ports alone. It sees a descriptor issue when ``in_ready``
rises again after the descriptor was taken, so it runs two cycles behind the
ports. It models the scheduling window, the beat entry, the assembly slots and
the read pipeline, and predicts the cycle in which each gather beat leaves the
east edge. It runs through every testbench run, starts empty at the end of each
core reset, and fails the run on any beat sent in another cycle.

Banks are held by the scatter beats that are written (section 4.3) and by
restore beats. A RESTORE takes the oldest complete record and writes only if
the header names its slot (section 4.7). The reference takes the following
rules of the restore path from the RTL.

- The decompressor reads the record's data words from the restore staging
  SRAM from the cycle after the RESTORE issues, in cycles in which no data
  word from the restore channel is written (the cycle after the port accepts
  it), with at most two words read and not yet written.
- A word read in cycle n takes the write stage in cycle n+3 at the earliest,
  so the first beat of a restore holds its banks five cycles after the RESTORE
  issues.
- A restore beat is written only in a cycle in which no scatter beat is
  written, and it holds its eight banks in the next cycle, as a scatter beat
  does (section 5.3).

Every run that writes restores fails if the reference modelled none of them,
and a run with no core reset but the first fails unless each restore was
modelled to its eighth beat. The operations run adds 40 rounds of two STEPs, a
RESTORE whose record is still arriving and two more STEPs, and fails if no
restore write held a bank that a word of the window waited for. The reference
was seen to fail on an RTL copy whose decompressor reads one word ahead
instead of two, where every data check passed, and on a copy of the reference
that let restore beats take the write stage from scatter beats.

11.3 Latency run
----------------

The latency run sends one STEP at a time to every page, first fresh and then
holding state, with no other traffic. A gather's latency, from the edge that
accepted the descriptor to the edge that launched beat 0 (section 5.1), counts
for each of the eight banks that beat 0 reads, and the four page alignments
put every bank on beat 0. The run prints one line a bank, ``first word on bank
N: latency C``, and fails if a bank has no gather or a latency is over eight
cycles.

11.4 Surviving mutants
----------------------

The mutant check of sign-off leaves two mutants that no run can catch. The
table gives the reason for each.

=========================== ===================================================
Mutant                      Reason
=========================== ===================================================
``read_crossbar.sv:132``    Lane 0's centre-stage valid flag stays set through
                            a core reset, so one stale word enters assembly
                            slot 0 on the first edge after it. Beat 0 of the
                            first gather reads all eight words in one cycle
                            and replaces that word before it can be sent
                            (section 7.2).
``snapshot_staging.sv:268`` Every drained word passes a skid entry and leaves
                            one cycle later, which moved the aligned run's
                            interval from 8.610 to 8.638 cycles. The data and
                            order are unchanged, and the drain timing is free
                            (section 4.6).
=========================== ===================================================

Run 08 also left ``snapshot_staging.sv:124`` alive, which writes each staging
address in the cycle that reads it. With the SRAM models of section 11.1 its
drained words are unknown, and the snapshot checks fail.

12 Protocol model check
=======================

Two Murphi models in ``model/murphi/`` were checked while the slot table and
gather RTL were being written (``make model``, with the checker from the Debian
package rumur). Both pass, and both were seen to fail on seeded faults.

================== ============ ======== ===========================================
Model              States       Time     Scope
================== ============ ======== ===========================================
``messages.m``     7.9 million  79 s     Descriptors, gathers, scatters, restores,
                                         records and one core reset, at two slots
                                         and two beats a page
``issue_pipeline`` 9.4 million  173 s    Slot table read at issue and written at
                                         scatter or restore completion, cycle by
                                         cycle, at two slots
================== ============ ======== ===========================================

The message model checks ownership (a page is written only by the scatter of
the step that gathered it, or by its restore), data, order and freedom from
deadlock. It runs at two beats a page, because eight beats did not finish in
ten minutes. It also leaves out the window, the AHB side, the exact datapath
delay window and the error flags, whose cases it checks as assertions that a
dropped message was not legitimate instead. The issue pipeline model leaves out
resets, faults and the window.

The checks settled these points, which the sections above state: a core
reset must outlast every scatter in flight, or a stale beat is written as a
new step's state (section 7.2). The scatter check must compare the beat index
(section 4.3). The snapshot-due test uses the count at issue, not at a later
cycle of a stall. One restore runs at a time, and the issue stage sees a
completion one cycle later, with no bypass. The model also showed that a lost
scatter beat of a snapshot-due step leaves a partial staging record. The next
snapshot rewrites all eight words and the header of that record, so no record
ever mixes two steps, but one credit stays unused until a core reset, and the
slot with the lost beat stays busy until then. Each counterexample is a case
of the testbench's ``errors`` and ``reset_core`` runs.
