.. ============================================================================
.. design_review.rst
.. Plan review findings and their coverage
.. ============================================================================

=============================
Becrux-PSC plan review
=============================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. A second review of the plan, on paper
only, added cases DR-12 to DR-17. The revised specification, with those fixes
and a new scheduler, was then reviewed in the same way by a reviewer who had
only the requirements and the revised documents, which gave DR-18 to DR-26.
Every finding below was fixed in the specification. Findings DR-37 to DR-41
come from a reading of release 1.2's record, and DR-42 to DR-44 from the
review of the plan that rolled the 1.2 change into the RTL for release 2.0.
The last column names the testbench run (``tb/``), model test or flow run
that covers it.

2 Findings
==========

The findings are listed below with their failing case, severity, fix and
coverage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Seven snapshot-due steps issued 8 cycles apart return 56 scatter beats in
       56 cycles. Every staging port cycle carries data, so a header that also
       goes through the SRAM has no write cycle.
     - High
     - Headers stay in an eight-entry FIFO in flops on each side. One SRAM write
       per scatter beat. A credit of eight words and a header is taken at issue.
     - Bench run ``aligned`` (aligned boundaries, ``snap_ready`` held low then
       released, every record checked)
   * - DR-02
     - Below 16 banks the eight read lanes bound the interval at 24 - N cycles
       against a target of 144/N, equal at N = 12. 48 pages cannot hold 64
       requests.
     - High
     - At most one word per lane per cycle. ``NUM_BANKS`` stays at 16, and the
       parameter stays valid from 12 to 16.
     - Cycle model sweep at 16 and 12 banks. Workload figure held by the
       sign-off goal
   * - DR-03
     - A four-beat window held to one gather left banks idle when the next
       word lay outside it, and missed 9 cycles at 16 banks.
     - High
     - The window holds the next beats in issue order across gathers, and the
       issue stage runs one gather ahead.
     - Cycle model sweep of datapath latency 8 to 48. Bench run ``workload`` at
       the worst latency
   * - DR-04
     - START, RESTORE, three PRIMEs and a STEP gathered zeros, because RESTORE
       left the slot fresh, and the scatter then overwrote the restored page.
     - High
     - RESTORE makes the slot active and not fresh. No START is needed before
       it.
     - Bench run ``operations`` (restore, prime, step, gathered state compared
       with the record)
   * - DR-05
     - On a new request's second step the window read [row head, 0, 0, x2]
       instead of [0, 0, x1, x2].
     - High
     - Live taps oldest first at head to head+2, the new tap at head+3, the head
       advancing on every STEP and PRIME, zero while k < 3 - fill.
     - Bench run ``operations`` (window field on the first four steps of each
       new request and after each restore). Model tests
   * - DR-06
     - 255 x 2^120 takes E = 249 and q = 64, and 64 x 2^122 = 2^128 is not
       finite.
     - High
     - Decompressor and model clamp that magnitude to 255 x 2^120 with its sign.
     - Model tests and bench run ``snapshots`` (0x7F7F, 0x7F7E and negatives)
   * - DR-07
     - With ``rst_n`` low during a core-register write, the fabric side waited
       for an acknowledge that never came, and the core performed the stale
       write after reset.
     - High
     - A third synchronizer brings the core reset into ``hclk``. The fabric side
       drops its request and answers ERROR. The core acts only on a rising
       request.
     - Bench runs ``reset_core`` and ``reset_both`` (reset in each cycle of a
       transfer, access right after each reset)
   * - DR-08
     - At 12 banks slot 48, word 0, has row 256, which an 8-bit address
       truncates to row 0 of page 0.
     - High
     - Valid slots are 0 to 4 x ``NUM_BANKS`` - 1. Descriptors and scatters
       outside the range are dropped with a sticky flag.
     - Unit test at 12 banks (``tests/range12_tb.sv``)
   * - DR-09
     - A scatter for a slot under restore overwrote the page being restored,
       and a lost beat 6 let beat 7 clear busy early.
     - Medium
     - Each slot records whether it waits for scatter and the next beat. Only
       that beat is written, and busy clears after beat 7 in order.
     - Bench run ``errors``
   * - DR-10
     - A scatter of page 0 and a restore beat of page 2 both won banks on the
       same eight lanes in one cycle.
     - Medium
     - Restore beats are written in scatter-free cycles, and no gather issues
       while a restore has beats left.
     - Bench run ``operations`` (restore under full traffic)
   * - DR-11
     - The SRAMs draw 110 mW, about 7 W/mm2 over a bank column. One feed point
       a bump gives about 3.2% of static drop before any cell power.
     - High
     - Denser straps over the bank columns, feed points across each bump's pad
       on a 50 um pitch, and a static IR check on the floorplan's grid.
     - Flow stage ``ir`` on the floorplan grid. Sign-off ``ir``
   * - DR-12
     - Datapath latency 48. A core reset from cycle 10 to 25 is too short for
       slot 5's old scatter (cycles 48 to 55). After START and STEP in cycles
       28 and 29, the old beats match the new step's tags and are written as
       its state.
     - High
     - The datapath latency is bounded at 48 cycles, and the core reset must
       last at least 80 ``clk`` cycles, so every stale beat arrives while the
       core is in reset and is ignored.
     - Bench run ``reset_core`` with the datapath model kept running through
       the reset
   * - DR-13
     - A core reset after a restore header and four data words makes the
       ingress take word 5 as a header, and every later record is misaligned.
       The snapshot DMA likewise takes the next header as data.
     - High
     - Start-of-record signals ``snap_first`` and ``restore_first`` were added
       to the north channels. After a reset the ingress discards words until a
       header, and a header inside a record discards the partial one.
     - Bench run ``reset_core`` (reset in mid-record on both channels)
   * - DR-14
     - The four-beat window held each beat for the five-cycle read pipeline, so
       four beats per five cycles gave about ten cycles a gather.
     - High
     - The scheduling window releases a beat when its last read is scheduled,
       and eight assembly slots hold beats in flight. The cycle model includes
       the read pipeline.
     - Cycle model sweep. Bench run ``workload``
   * - DR-15
     - A fabric reset cleared the bridge payload after the core had captured
       the request, so the core wrote with cleared address and data.
     - High
     - The bridge's address, data and direction flops are not reset and change
       only when a new request is raised with the acknowledge low. The fabric
       reset lasts at least 16 ``hclk`` cycles.
     - Bench run ``reset_fabric`` (reset in each cycle of a write)
   * - DR-16
     - The header step count could mean the count before or after the
       snapshotted step. A restore from 63 would repeat the 64th step and shift
       every later boundary.
     - Medium
     - The header holds the number of completed steps (64 for the 64th), and
       ``gather_step`` is the count before the step.
     - Model tests and bench run ``snapshots``
   * - DR-17
     - After a core reset a STEP for a slot with no START gathered the old page
       with an empty window and no error.
     - Medium
     - STEP and PRIME on an inactive slot are accepted, dropped and flagged
       INACTIVE.
     - Bench run ``operations``
   * - DR-18
     - Eight assembly slots held from scheduling to the east register leave about one cycle of slack a beat. A cycle model of the rules gave 9.1 to 9.4 cycles a gather at datapath latencies of 16 to 32.
     - High
     - The slot count is set from the project's cycle model, which includes the read pipeline and the slot release, and the RTL follows it.
     - Cycle model sweep. Bench run ``workload``
   * - DR-19
     - A ``restore_ready`` that depends on the offered ``restore_first`` is a combinational path of -91 ps. Read as a registered rule it deadlocks after a reset in mid-record, because a data word is never taken.
     - High
     - ``restore_ready`` comes from a flop, whose next value follows the ingress state and the word taken on the same edge. A data word with no record open is taken, discarded and flagged.
     - Bench run ``reset_core`` (reset in mid-record)
   * - DR-20
     - A transfer in the first cycle after ``hresetn`` rises meets a slave still held by the synchronizer and is lost with an OKAY response.
     - High
     - The end of each reset is defined inside the block (second edge after the pin rises), and the AHB master starts no transfer before it. A core-register access whose address phase is sampled on the fifth ``hclk`` edge after ``rst_n`` rises, or later, is served.
     - Bench runs ``reset_fabric``, ``reset_core`` and ``reset_both`` (access in the first cycle after each reset ends)
   * - DR-21
     - A flop-driven ``in_ready`` cannot refuse a descriptor for a busy slot presented in the cycle after the slot's STEP was accepted.
     - Medium
     - The accepted descriptor waits in the input register while its slot is busy, and ``in_ready`` is low while that register is full.
     - Bench run ``operations`` (same slot back to back)
   * - DR-22
     - After a core reset the west source sends RESTORE 3 while the DMA's next record is for slot 9, and slot 3 silently takes slot 9's state.
     - Medium
     - The header slot is compared with the descriptor's. On a mismatch the RESTORE is dropped, the record discarded and RESTORE_SLOT flagged.
     - Bench run ``errors``
   * - DR-23
     - A core reset while beat 3 of a gather is on the east edge ends that gather. The datapath then sees beat 0 of a new gather with no framing rule.
     - Medium
     - The specification states that a reset ends a gather and that a beat 0 starts a new one. Its scatters arrive during the reset and are ignored.
     - Bench run ``reset_core``
   * - DR-24
     - With eight records waiting for the DMA, a snapshot-due STEP at the head blocks the STEPs behind it, contrary to the first wording.
     - Low
     - The interface states that the west port is served in order and a credit wait blocks everything behind it.
     - Bench run ``aligned`` (``snap_ready`` held low)
   * - DR-25
     - A core reset arriving while the acknowledge of a core-register read is already in the synchronizer can return OKAY, not ERROR.
     - Low
     - The interface allows either outcome for that one case. The core never performs a dropped request after the reset.
     - Bench run ``reset_core`` (reset in each cycle of a transfer)
   * - DR-26
     - The IR limit of 3% was stated at 0.7 V (21 mV), while timing is signed off at 0.63 V, where 3% is 18.9 mV.
     - Low
     - The specification names both figures. Sign-off computes the drop at the typical corner, and the floorplan check aims at the lower figure.
     - Flow stage ``ir``
   * - DR-27
     - Found by the message model: a lost scatter beat of a snapshot-due step leaves its staging record partial, and the next snapshot's beats are written into that record.
     - Low
     - None needed for data: the next snapshot rewrites all eight words and the header, so no record mixes two steps. One credit stays unused and the slot stays busy until a core reset, which the specification states.
     - Bench run ``errors`` (lost beat)

The review of release 1.1, and of the plan for its metal-only revision 1.2,
gave the findings below. The revision was planned from them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - A landed clone holds no release tag, so ``make eco-metal ECO=version_bit1``
       stopped at once, and the README cited tags that no clone holds.
     - Medium
     - ``doc/releases.csv`` names every release by its full commit, version field,
       run and final DEF sum, and the README repeats it. The ECO stage takes its
       base from the head's own layout once that layout's DEF carries the table's
       sum, or builds it from the release's commit (``ECO_BASE_FROM=commit``).
     - ``make eco-metal ECO=version_bit1`` from committed files on the 1.1 layout that
       run 16 rebuilt bit for bit (working tree)
   * - DR-29
     - A clean rebuild of release 1.1 gave the final DEF of its record bit for bit
       but another GDS, whose header held the date of writing.
     - Low
     - The GDS is streamed without timestamps. The records say which earlier GDS
       sums carried a date.
     - Two streams of one DEF and run 16's clean rebuild give one GDS
       (sha256 68c688cb...)
   * - DR-30
     - The ECO sign-off configuration was a copy of the main one, so a later fix to
       one would not reach the other.
     - Medium
     - ``scripts/eco_config.py`` writes each change's configuration from the main
       one and the change's overlay ``eco/NAME.toml``. The check
       ``make eco-config-check`` fails when a committed configuration differs
       from its generator.
     - CI step and ``make signoff`` (own check)
   * - DR-31
     - No picture showed the spare islands.
     - Low
     - ``scripts/spare_picture.py`` draws ``doc/spares.png`` from the final DEF,
       and ``doc/spares_1_2.png`` with the spare cells and nets of release 1.2.
     - ``make picture``, ``make signoff`` (own check)
   * - DR-32
     - STALLS counts every cycle with ``in_valid`` high and ``in_ready`` low, so
       the firmware cannot tell a tile held by a slow snapshot drain from one held
       by the scan datapath.
     - Medium
     - Release 1.2 adds the flag CREDIT_WAIT (ERROR bit 6), set only while a
       snapshot-due STEP waits for a credit alone.
     - Bench run ``credit_wait`` on the RTL and both netlists of 1.2, with its
       seeded faults (``make eco-faults``)
   * - DR-33
     - The plan put the bridge's bit-6 payload flop on an ungated ``hclk`` leaf,
       which would load it on every edge, so that a payload held for the core
       could change under it.
     - High
     - The flop's clock pin moves onto the leaf of the payload clock gate that
       loads bits 0 to 5 (specification, section 8.4).
     - Sign-off ``crossings`` of 1.2 (qualified payload), passed in run 16. The bench
       cannot see an ungated bit-6 flop at the ports, since the master holds the
       write data through the wait states
   * - DR-34
     - The ECO stage refused every pin and net that is not of signal type, so it
       could not move a flop's clock pin.
     - Medium
     - A ``clock_pin`` edit moves a spare flop's clock pin onto a named clock net,
       which is routed again as a clock net, and the stage reports the skew of
       both clocks. It refuses a flop that is not spare and a net that is not a
       clock.
     - ``make eco-refusals`` (both refused), ``clock_pins.rpt`` of the change on
       the layout of run 16
   * - DR-35
     - ``ahb_hwdata[6]`` had no port buffer, since it was unread, and sign-off's
       ``electrical`` wants one at every port that switches.
     - Medium
     - A spare buffer is the port buffer of bit 6, as bits 0 to 5 have one.
     - Sign-off ``electrical`` of 1.2 (runs 16 and 18)
   * - DR-36
     - The stage read the constraints before its edits, so a flop moved onto
       ``hclk`` would still be timed as a ``clk`` register by the crossing
       exceptions' register lists.
     - Medium
     - The stage reads both modes' constraints again after the edits, and the new
       paths are timed on the parasitics that the change's own sign-off
       extracts, one mode and corner a session, after that sign-off.
     - ``clock_pins.rpt`` of the change on the layout of run 16 (the moved flop
       timed in group ``hclk``), sign-off ``slack`` of 1.2 in run 16, and
       ``new_paths.rpt`` on the sign-off's parasitics of the same layout
       (run 17's record; in ``make signoff`` after the 1.2 command, run 18)

   * - DR-37
     - ``make signoff`` signed off the 1.1 layout again on every run before the
       1.2 change. In run 19 the first command ended 177.5 minutes after the
       start, and the whole target took 332.5 minutes.
     - Medium
     - ``make signoff`` signs off the head's own design alone
       (``signoff/becrux_psc.toml``). A release is rebuilt from its own
       commit by ``make release-rebuild``, which compares sums and views and
       signs nothing off again.
     - Run 20 (the whole target, one configuration), run 21 (release 1.2
       rebuilt from 1770fb6)
   * - DR-38
     - ``make signoff`` wrote tracked files (the bank, integration and spare
       notes, the pictures, and ``runs/signoff.csv`` in a ``--record`` run).
       The 1.2 source copy took them in, so the change's layout stage ran
       again after its own sign-off in runs 18 and 19.
     - Medium
     - A build writes only under ``build/``. The notes and pictures go to
       ``build/notes``, a ``--record`` run's new ``runs/signoff.csv`` is kept
       there with the committed copy put back, and ``make notes-commit``
       brings them into the tree. The ECO stage copies its sources from the
       committed tree (``git archive``).
     - ``git status`` after run 20's ``make signoff SIGNOFF_FLAGS=--record``;
       the copy of run 22 names its commit in ``sources.txt``
   * - DR-39
     - The README was 24.5 kB, with the release history, run-time analysis,
       ECO guide and make targets in it.
     - Low
     - The README keeps the design, the picture, the targets against the
       measured figures, the status, the test command and the tools. The rest
       is in ``doc/releases.rst``, ``doc/eco.rst`` and ``doc/flow.rst``.
     - The README of the commit that records run 20
   * - DR-40
     - The 1.2 change rewired M2 to M7 and V1 to V6 for 14 cells, and the stage
       could not limit the layers of its routes, so a small fix could cost a
       full metal mask set.
     - Medium
     - A change file must name the mask layers it may alter (``layers``). The
       router is held to them in global and detailed route, the stage fails on
       a shape changed on any other layer, and the change record counts the
       masks (13 for 1.2, counting the M1 pads of its new V1 vias).
     - Run 22 (``eco/version_bit2.eco``, five masks, M1 to M3), ``make
       eco-refusals`` (``tests/cases/eco/layers_too_narrow.eco`` refused)
   * - DR-41
     - The README gave a spare reach of 70 um at most, where the spare note
       measured 70.7 um (TIEHI), 70.6 um (TIELO) and 70.4 um (INV) in the
       window channel.
     - Low
     - The reach is stated as measured, from the spare note of the run.
     - ``make spare-note`` in run 20 (``doc/spare_cells.rst``)
   * - DR-42
     - A testbench that is held unchanged through a later revision would fail
       that revision's ID check, since the expected ID was a constant of the
       testbench package.
     - Medium
     - The testbench reads the expected ID from ``tests/cases/id_register.hex``,
       and checks its block code. A new version number changes that file, as
       the trial patch ``eco/version_bit2.patch`` does, and not the testbench.
     - Bench run ``ahb`` failed with the file at 0x50534303 and with an empty
       file, and passed at 0x50534304; sign-off ``bench`` and ``gatesim`` in
       run 20
   * - DR-43
     - Merging ``eco/credit_wait.patch`` into the tree breaks the head's 1.2 ECO
       steps and its configuration check, because the patch no longer applies.
     - High
     - The 1.2 change file, patch, overlay and configuration leave the head,
       with the 1.2 steps of ``make signoff`` and CI. Release 1.2 is rebuilt
       from its commit, and its seeded faults became ``[[fault]]`` entries of
       the main configuration on the rolled-in RTL.
     - Run 21; sign-off ``faults`` (10 of 10) in run 20; CI step
       ``eco-config-check`` on the remaining trial change
   * - DR-44
     - Shrinking the outline to recover the two flops' area would break the
       46% starting utilization and lose a column of the tile's bumps.
     - Medium
     - The frozen outline, pins, macros, grid and islands are kept, and the
       area is not recovered.
     - Sign-off ``placement`` and the die-area goal, and ``make
       utilization``, in run 20

3 Checked and found sound
=========================

The reviewers found these parts sound: the striping with rotation at 12 to 16
banks, the record and INT8 formats, the half-LSB bound, the east pin count of
1,342 (26% of the M6 tracks over the east column), the bank column height of
336 um in a 345 um core, the busy rule across the datapath loop, and more than
250 ps of spare time in every latency stage, including the farthest bank's wire
and the SRAM's 240 ps derated clock-to-output.
