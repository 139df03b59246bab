<!-- ======================================================================
     README.md
     Becrux-PSC block overview and status
     ====================================================================== -->

# Becrux-PSC

Becrux-PSC is the paged recurrent-state cache of an SSM decode tile. It holds
the scan state and convolution window of up to 64 requests in 20 SRAM banks,
gathers one request's page to the scan datapath on every step through a
16-bank-to-8-lane crossbar, writes the updated state back, and packs
block-scaled INT8 snapshots for the tile DMA. It is one flat ASAP7 block at
1.1 GHz with 22 SRAM macros.

<img src="doc/layout.png" alt="Routed block" width="320">

The routed block, drawn from the final GDS, shows the 22 SRAM macros in blue
around the cell rows in green and the M8 and M9 supply straps in gold and
orange.

The targets and the measured figures are listed below. Timing, power and IR
drop rest on abstract SRAM models (typical-only Liberty, 5 mW a macro) and are
estimates.

| Target | Limit | Measured in run 19 (1.1) | Measured in run 25 (2.0) |
|---|---|---|---|
| Setup, every mode and corner | 909 ps, slack >= 0 | +35.9 ps, TNS 0 | +21.5 ps, TNS 0 |
| Hold at SS, TT and FF | slack >= 0 | +10.4 ps | +4.3 ps |
| Scan shift at 200 MHz | slack >= 0 | +243.5 ps setup, +10.4 ps hold | +286.4 ps setup, +4.3 ps hold |
| Gather latency, every bank | <= 8 cycles | 7 cycles | 7 cycles |
| Sustained interval, 16 banks | <= 9 cycles a gather | 8.471 | 8.471 |
| Aligned chunk boundaries | reported | 8.610 cycles a gather | 8.610 cycles a gather |
| Snapshot error | <= half an LSB of the block scale | half an LSB | half an LSB |
| SLVT share | <= 35% of cells | 6.8% | 5.1% |
| Static IR drop per rail | <= 3% | 2.59% VSS, 1.79% VDD at 219.1 mW | 2.59% VSS, 1.72% VDD at 219.1 mW |
| DRC, LVS, routing | clean | pass | pass |
| Coverage | 90% of lines and branches | 99.79% lines, 99.37% branches | 99.79% lines, 99.37% branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Cells after synthesis | <= 150,000 | 69,633 (92,139 placed) | 69,376 (92,858 placed) |
| Die area | <= 71,100 um2 | 71,019 um2 (201.096 x 353.16 um) | 71,019 um2, the same outline |
| Starting utilization | 46% | 47.7% placed | 47.7% placed |
| Spare cells | 1 to 3% of the cells | 1.44%, reach 70.7 um at most | 1.43%, reach 70.7 um at most |
| Hand-off views | models within 1 ps or 1%, committed views equal to a rebuild | within 0.7 ps, `rebuilt` 6 of 6 | within 0.8 ps, `rebuilt` 6 of 6 |

The run 19 figures are those of the 1.1 configuration, equal in runs 13 and
15 to 19 ([runs/runs.rst](runs/runs.rst)).

## Status

The closed items are listed below, newest first.

| Closed | Run | Commit |
|---|---|---|
| Sign-off of the 2.0 design at the head, not released | 25 | a0af186 |
| Sign-off of the 2.0 design before the two interface mends | 20 | 6ab0fcb049dad46a545539c3a8827fecc04488ce |
| Release 1.2, metal-only on 1.1, CREDIT_WAIT, version 0x03 | 19 | 1770fb6e1bc29d219c003cb5389bb0c40f788780 |
| Release 1.1, spare cells and version ties, version 0x02 | 15 | fe857662a4786fae4217bc3970643001ea9c08ab |
| Release 1.0.1, longer tool time-outs | 12 | 753d1d166e78ace1d2de94459038804992e7d4f4 |
| Release 1.0 | 11 | a8bc149bb0fba4586da00da4d29a1543dcf29d7a |

The head carries the 2.0 design, which is not yet released. It takes the
CREDIT_WAIT flag of release 1.2 (ERROR bit 6) into the RTL, with the flag
and its payload flop on the 32 scan chains, and reads 0x04 in the version
field. A core-register write cut by a fabric reset is performed with the
data that the master drove before `hresetn` fell, or not at all (interface
specification, section 3.5), and `restore_ready` stays high while a record
is open (section 3.4). Outline, pins, macros, grid and limits are those of
1.1. Run 25 ([runs/25_mend_signoff.rst](runs/25_mend_signoff.rst)), `make
signoff SIGNOFF_FLAGS=--record` on a clean clone of a0af186 with an empty
build folder, ended `SIGNOFF PASS becrux_psc: 30 passed` in 78.0 minutes
(92.6 for the whole target). Every own check passed but `ir-compare`
(below). After it, documents changed and a testbench refactor (4047c44)
passed the function checks again, with the layout's inputs unchanged. The latest release is 1.2, on commit 1770fb6, signed off in run
19 and rebuilt from its commit in run 21. The head's views are in
`views/2.0`, held by sign-off's `rebuilt`. Those of 1.1 and 1.2 are in
`views/1.1` and `views/1.2`, held by `make release-rebuild`
([doc/releases.rst](doc/releases.rst)). Run 23
([runs/23_speed_833.rst](runs/23_speed_833.rst)) read the run 20 database
with the core clock at 833 ps: 737 endpoints failed by up to 48.7 ps on the
router's timer, mostly on logic depth.

The head's layout uses no metal-only change. The changes of earlier
layouts are kept in `eco/archive/`, outside make and CI, and each runs at
its own commit: `credit_wait` (release 1.2) and the trial `version_bit1` at
1770fb6, and the trial `version_bit2` at f86b4eb ([doc/eco.rst](doc/eco.rst),
section 5).

RTL freeze is declared at commit 12006e6, and the outline (a die of
201.096 x 353.16 um) is frozen. An RTL change needs a reason from a report,
a review or a failing test, named in its commit.

Open items and known weaknesses:

- The own check `ir-compare` failed in run 25 on VSS (own 1.712%, sign-off
  2.586%, 0.78 points allowed), as in run 20, and stands in
  `signoff/pending`. It loads the
  SRAMs with 68.5 mW at an activity of 0.2, where sign-off takes 178.5 mW
  from the workload, and sign-off's worst VSS point is an SRAM pin. The 3%
  limit holds.
- Hold at FF is +4.3 ps in run 25 (+7.7 ps in run 20), on a state bank's
  write data into its SRAM.
- Two mutants survive within the bars (specification, section 11.4).
- The scheduler reference takes scatter beats and active slots from the
  testbench's own model, so a fault shared by both would not show. The
  testbench does not drive a STEP held behind a gather still entering the
  window or a running restore.
- Global routing ends with 6 gcell edges over capacity, each with free
  tracks, which detailed routing clears.
- The spares' reach is largest in the window channel (70.7 um for TIEHI).
  A fix that uses a spare flop leaves it out of scan test.
- The hold ECO's 14 ps input margin covers the router's 6 to 7 ps optimism
  on input hold as measured on two layouts, not by a model of its cause.
- An aligned snapshot round paces at 18.3 to 19.8 cycles a snapshot over
  scatter latencies of 9 to 48 cycles, against the 16 that the port allows
  (specification, section 4.6).
- The hand-off models and SDC are checked for setup at SS and hold at FF
  only.
- The simulator has no metastability model. That the bridge request rises
  no earlier than the third edge after the write data is held, covering a
  first synchronizer stage that resolves late, rests on reasoning. The
  bench shows that a fabric reset falling inside the first data-phase
  cycle never lets other data through, at fixed points in that cycle, and
  a request raised one edge earlier would pass it too.
- The `restore_ready` monitor of the bench runs in `restore_pause` alone.
- The tree builder judges leaves on estimated wires. The ECO stage splits
  register clock leaves over 58 ps at SS on the extracted wires (15 in run
  25), and ICG clock pins, which sign-off does not count, read up to 80 ps
  at TT on the router's timer.

## Testing

The test command is `make ci`. It runs the model tests, a 12-bank slot-range
test, the flow to detailed placement with its checks, the sign-off checks
that a placement allows (lock, design, bench, coverage, mutants, placement
and goals), floorplan and scan targets, feed points, equivalence, Vt mix,
scan shift, four-state reset, an early sign-off on the placed DEF and the
release table. It ends with `N passed, N failed`. `.ci/run` installs pytest and calls it. The
make targets are described in [doc/flow.rst](doc/flow.rst).

## Tools

The block is judged by the machine's sign-off command,
`signoff run signoff/becrux_psc.toml`, against
`signoff/becrux_psc.limits.toml`. The other tools, their versions and steps
are in [tools/README.rst](tools/README.rst). Verilator, Yosys, KLayout and
Python 3 with pytest are used as well.

## Documents

The documents of the block are listed below.

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Block specification |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and protocols |
| [doc/design_review.rst](doc/design_review.rst) | Review findings |
| [doc/integration.rst](doc/integration.rst) | Integration notes |
| [doc/releases.rst](doc/releases.rst) | Releases, their views and rebuilds, run times |
| [doc/eco.rst](doc/eco.rst) | Metal-only ECO |
| [doc/flow.rst](doc/flow.rst) | Make targets, build folder, repository layout |
| [runs/runs.rst](runs/runs.rst) | Runs and their records |
