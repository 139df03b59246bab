<!-- ======================================================================
     README.md
     Becrux-PSC block overview and status
     ====================================================================== -->

# Becrux-PSC

Becrux-PSC is the paged recurrent-state cache of an SSM decode tile. It holds
the scan state and convolution window of up to 64 requests in 20 SRAM banks,
gathers one request's page to the scan datapath on every step through a
16-bank-to-8-lane crossbar, writes the updated state back, and packs
block-scaled INT8 snapshots at chunk boundaries for the tile DMA. It is one flat
ASAP7 block at 1.1 GHz with 22 SRAM macros. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

<img src="doc/layout.png" alt="Routed block" width="320">

The picture of the routed block is drawn from the final GDS by
`scripts/layout_picture.py` (`make picture`). It shows the 22 SRAM macros in
blue (the bank columns at the west and east edges, the window banks in the
inner west column and the staging SRAMs at the north end), the cell rows in
green under a faint haze of the M2 to M7 routing, the M8 and M9 supply straps
in gold and orange, and the pins as ticks outside each edge (M6 magenta, M5
cyan, M7 green). The integration notes are [doc/integration.rst](doc/integration.rst).

## Releases

Each release is named by its full commit in `doc/releases.csv`, which the
ECO stage reads, and in the table below. The repository holds no tags. The
final DEF sums of 1.0 and 1.0.1 were recorded to 16 digits only. The final
DEF sum of 1.2 is that of the change's build after its sign-off in run 19,
equal to that of runs 16 to 18; the GDS that its sign-off read has sha256
a9a7d90f310aae8e1cd2ace430f4720ec930b28f0e0f81104f8012087510516c.

| Release | Commit | Kind | Base | Version field | Sign-off run | Final DEF sha256 |
|---|---|---|---|---|---|---|
| 1.0 | a8bc149bb0fba4586da00da4d29a1543dcf29d7a | all-layer | - | 0x01 | 11 | 569d359763531480 |
| 1.0.1 | 753d1d166e78ace1d2de94459038804992e7d4f4 | same layout | 1.0 | 0x01 | 12 | 569d359763531480 |
| 1.1 | fe857662a4786fae4217bc3970643001ea9c08ab | all-layer | 1.0 | 0x02 | 15 | 10e26635e4f331a9d1e1d1313929ada971ef718ff530df724206a6cd2bf017eb |
| 1.2 | 1770fb6e1bc29d219c003cb5389bb0c40f788780 | metal-only | 1.1 | 0x03 | 19 | 23ef5ab3f21dce650f052aa487a080be13d4203b9c5027936c704d102093aecf |

## Status

**Release 1.2** is commit 1770fb6
(1770fb6e1bc29d219c003cb5389bb0c40f788780), a metal-only revision of 1.1
that adds the flag CREDIT_WAIT (ERROR bit 6, interface specification
section 4.3) from 14 spare cells and reads 0x03 in the version field
(specification, section 8.6). It is built by `make signoff` from this
repository: the 1.1 layout from the head's own RTL and scripts, then
`eco/credit_wait.eco` on it, with its patch `eco/credit_wait.patch` (RTL,
testbench and model), its views in `views/1.2` and its sign-off
configuration `signoff/becrux_psc_eco_credit_wait.toml`, which is the
verdict of 1.2. Run 19
([runs/19_release_1_2.rst](runs/19_release_1_2.rst)), `make signoff
SIGNOFF_FLAGS=--release RUN_LABEL=19` on a clean clone of 1770fb6 with an
empty build folder, beside the locked limits, rebuilt the 1.1 layout bit
for bit (final DEF and GDS), ended `SIGNOFF PASS becrux_psc: 30 passed`
and `SIGNOFF PASS becrux_psc_eco-credit_wait: 31 passed` (frozen, equiv,
rtl, crossings, electrical, rebuilt and record among them), and every own
check of both passed. 1.2 there: setup +35.6 ps func and +236.9 ps shift at
SS, hold +10.4 ps at FF, TNS 0, new paths +244.9 ps setup and +32.4 ps hold
at worst, 14 spares used and 1,312 left, 0 cells added, removed, moved or
resized, 219.1 mW, IR drop 2.59% VSS and 1.79% VDD (timing, power and IR
are estimates). Run 18
([runs/18_release_1_2_record.rst](runs/18_release_1_2_record.rst)),
`make signoff SIGNOFF_FLAGS=--record` on b80225f, wrote the 1.2 rows of
`runs/signoff.csv` with the same figures; runs 16
([runs/16_release_1_2_record.rst](runs/16_release_1_2_record.rst)) and 17
([runs/17_release_1_2_checks.rst](runs/17_release_1_2_checks.rst)) ran
the 1.2 checks in parts. The committed views of 1.2 are in `views/1.2`,
held by `rebuilt` in the 1.2 configuration; those of 1.1 in `views/1.1`,
held by the main one.

**Release 1.1** is commit fe85766, an all-layer revision of 1.0
with the same function at the same frozen outline. It carries 78 islands of
spare cells (1,326 cells, 1.44% of the placed cells), reads 0x02 in the ID
register's version field, whose bits are tie cells of their own, and has a
metal-only ECO stage (`make eco-metal`) and the integrator's views in
`views/`. `make signoff SIGNOFF_FLAGS=--release RUN_LABEL=15` on a clean clone of it (run 15) ended with `SIGNOFF PASS becrux_psc: 30 passed` (rebuilt and record among them) and every own check passed. Run 13, `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of d00ebaf (the same layout), wrote `runs/signoff.csv` and ended
`SIGNOFF PASS becrux_psc: 29 passed`. Both runs and the cost of the spares
against run 11 are in [runs/13_release_1_1.rst](runs/13_release_1_1.rst),
and the trial metal-only change in [runs/14_eco_trial.rst](runs/14_eco_trial.rst).
No sign-off item is open, so there is no `signoff/pending` file. Timing,
power and IR figures rest on the abstract SRAM models (typical-only
Liberty, 5 mW per macro) and are estimates. The table gives each target
against the figure of run 18 (equal to runs 13, 16, 17 and 19).

**Release 1.0.1** is commit 753d1d1, release 1.0's design with
a sign-off configuration that gives each tool run 160 minutes (patience 8).
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of it (run 12,
[runs/12_release_1_0_1.rst](runs/12_release_1_0_1.rst)) ended with `SIGNOFF
PASS becrux_psc: 29 passed` on a layout bit for bit that of run 11.
**Release 1.0** is commit a8bc149 (run 11,
[runs/11_release_1_0.rst](runs/11_release_1_0.rst)).

Run time: the sign-off command took 60 minutes in run 11, 94.8 in run 12,
82.4 in run 13, 136.6 in run 16, 158.3 in run 17, 165.8 in run 18 and 153.9 in run 19 once the layout was
built (runs 12, 13, 16 and 17 shared the machine with other runs for part of
the time; the routing check alone is the longest, 136 to 166 minutes inside
a whole run against 41 minutes alone: run 17's tool-run log times show its
runs on the routed database waiting for one another, under the command's
own memory estimate, which grows with the database's 1.13 million tap,
fill and decap cells; see
[runs/17_release_1_2_checks.rst](runs/17_release_1_2_checks.rst)). From an empty build folder `make signoff` adds about 25
minutes of synthesis, layout and views before the first command; from
commit 0a1df76 the 1.2 change, its views and its report-free own checks are
built beside that command, and its new-path timing (under a minute in run 18)
follows its own command. Run 18, the first whole run of this order: the
first command ended 190.1 minutes after the start, the 1.2 command took
167.0 minutes, and the whole target 361.4 minutes (6.0 hours), with used
memory at 28.6 GB at most, in the 1.2 command (times per check in
runs/18_check_times.rst and runs/18_check_times_eco.rst, memory in
runs/18_release_1_2_record.rst). Run 19, the release run, in the same
order: the first command ended 177.5 minutes after the start, the 1.2
command took 151.2 minutes, and the whole target 332.5 minutes (5.5
hours), with used memory at 27.6 GB at most (runs/19_check_times.rst,
runs/19_check_times_eco.rst, runs/19_release_1_2.rst). Each command's own process held 11 to
15 GB, so two side by side would come near the machine's 47 GB, and the
two run one after the other.
Times vary between machines of this kind; each run writes its own to
`build/signoff/check_times.rst` and `check_times_eco.rst`.

| Target | Limit | Measured in run 18 (release 1.1 layout) | Source |
|---|---|---|---|
| Core clock, setup, every mode and corner, extracted | 909 ps, slack >= 0 | +35.9 ps worst, TNS 0 (estimate) | sign-off `slack` |
| Hold at SS, TT and FF, extracted | slack >= 0 | +10.4 ps worst, on a window bank's write data at FF (estimate) | sign-off `slack` |
| Scan shift at 200 MHz | slack >= 0 | setup +243.5 ps, hold +10.4 ps | sign-off `slack` |
| Gather latency, every bank | <= 8 cycles | 7 cycles on each of the 16 banks | bench run `latency`, sign-off goal |
| Sustained interval, 16 banks | <= 9 cycles a gather | 8.471 (datapath latency 9, the model's worst) | bench run `workload`, sign-off goal |
| Aligned chunk boundaries | reported | 8.610 cycles a gather | bench run `aligned` |
| Snapshot error | <= half an LSB of the block scale | half an LSB at worst | bench run `snapshots`, model tests |
| SLVT share | <= 35% of cells | 6.8% of 92,139 placed cells | `make vt-mix` |
| Static IR drop per rail | <= 3% | 2.59% (VSS) and 1.79% (VDD) at 219.1 mW (estimate) | sign-off `ir`; own check 1.92% (VSS) and 2.14% (VDD) |
| DRC, LVS, routing | clean | pass (ASAP7: no error class beyond a stock block's) | sign-off `drc`, `lvs`, `routing` |
| Coverage | 90% of lines and branches | 99.79% of lines, 99.37% of branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 19 of 20 (95.0%) | sign-off `mutants` |
| Cell count | planned about 50,000; setting 100,000, and the size check holds the synthesised netlist to 1.5 times that, 150,000 cells | 69,633 after synthesis, 92,139 placed (6,380 hold buffers, 1,326 spares) | sign-off `size`, `make vt-mix` |
| Die area | at most 71,100 um2, the frozen outline | 71,019 um2 (201.096 x 353.16 um) | sign-off `placement`, goal |
| Starting utilization | 46% | frozen outline sized for 46%, 47.7% placed | `make utilization` |
| Spare cells | 1 to 3% of the cells | 1.44% of the cells, 1.09% of cell area; reach 70 um at most | `make spare-note`, [doc/spare_cells.rst](doc/spare_cells.rst) |
| Hand-off views | timing models within 1 ps or 1% of the block at every port group; committed views equal to a rebuild | within 0.7 ps; `rebuilt` 6 of 6 | `make views`, sign-off `rebuilt` |

The cell count is about 40% above the plan's estimate of 50,000, mostly in
flip-flops (21,256). The design was neither padded nor cut, and the
specification's planned size was corrected. The final database holds 6,380
hold buffers (6,566 in release 1.0): the route stage repairs hold to 5 ps,
and the ECO on the extracted wires repairs input paths alone to 14 ps, which
sign-off reads 6 to 7 ps below the router's timer
([runs/10_closure_trials.rst](runs/10_closure_trials.rst)). What limits each
class of path is read in [runs/09_path_classes.rst](runs/09_path_classes.rst).

RTL freeze is declared at commit 12006e6. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
one change since, for release 1.1, drives the version field from tie cells
(commit ff44915). The
outline was frozen with it at a core of 193.536 x 348.84 um and a die of
201.096 x 353.16 um (71,019 um2), which the locked limits hold as a goal.

Open items and known weaknesses:

- Two mutants survive within the bars, argued in section 11.4 of the
  specification: `read_crossbar.sv:132` changes no port value, and
  `snapshot_staging.sv:268` delays drain words by a cycle where the
  specification fixes no drain timing. `snapshot_staging.sv:124` is caught
  since the testbench's SRAM models return an unknown word after a write
  cycle, which is stricter than the kit's model (it returns the old word) and
  checks the specification's rule that such read data is never used.
- The testbench's scheduler reference also models restore writes and checks
  the send cycle of every gather beat in every run. It takes the accepted
  scatter beats and the active slots from the testbench's own model, so a
  fault shared by that model and the design would not show.
- Global routing ends with 7 gcell edges over the adjusted capacity, each
  with free tracks (39 in release 1.0), and detailed routing clears them
  (0 violations). Detours of bank read nets were not measured beyond the
  stage wire lengths of run 09, and the column stage's wire length not in
  release 1.1.
- The spares' reach is largest in the window channel (about 70 um), whose
  rows hold bank registers and no island. A fix that uses a spare flop
  leaves it out of scan test. The metal-only ECO stage's rebuild of a base
  from a release commit (`ECO_BASE_FROM=commit`) has not run through a full
  layout; the head's own rebuild of 1.1 has (run 16).
- Release 1.2 uses two spare flops and twelve spare gates that are on no
  scan chain, so the flag's logic and the bit-6 payload are not covered by
  scan test, only by the testbench and the equivalence checks.
- Two faults of the 1.2 logic cannot be seen at the ports, so no bench check
  catches them: a clear that wins over a set in the same core cycle (it
  looks like a bridge one cycle slower) and a bit-6 payload flop on an
  ungated `hclk` leaf (the AHB master holds the write data through the wait
  states). Sign-off's `equiv` and `rtl` hold the netlist to the RTL, in which
  the set wins, and its `crossings` check holds the payload flop to the
  gated clock. The testbench does not drive a STEP held behind a gather still
  entering the window or a running restore, and the reference model works
  per descriptor, so it cannot express those holds.
- The 1.2 change's source copy takes in the working tree's files under
  version control, among them the notes that `make signoff` writes after
  the first command (doc/bank_note.rst, doc/integration.rst,
  doc/spare_cells.rst, which name the run) and, in a `--record` run,
  `runs/signoff.csv`. So `eco-record` rebuilds the copy and the change's
  layout stage after the 1.2 sign-off (two minutes in runs 18 and 19). The
  sign-off reads the first build, made before those notes were written
  (its DEF was not summed); the rebuilt DEF has the sum of runs 16 to 18
  and the signed-off GDS equals theirs. Run 18's record named `runs/signoff.csv` alone as the cause; run
  19, a `--release` run that wrote no record, rebuilt it too.
- The router's timer reads input-path hold 6 to 7 ps above sign-off, and the
  ECO's input margin of 14 ps covers that gap as measured on two layouts, not
  by a model of its cause.
- The snapshot pacing of an aligned round was measured at 18.0 cycles a
  snapshot against the 16 that the port alone allows.
- The own routed-grid IR check takes every cell's typical-corner power at an
  input activity of 0.2 (175 mW in all), not the bench's workload, so it
  agrees with sign-off on the grid rather than on every current.
- The hand-off models and SDC are checked for setup at SS and hold at FF
  only. The project's constraints take their port budgets from the sign-off
  command's SDC procedures (`/opt/signoff/sdc.tcl`); the hand-off SDC files
  are written out resolved against the block's clock pins.

## Building and testing

The test command is:

    make ci

It runs the reference model's tests, a slot-range test at 12 banks, the flow
from synthesis to detailed placement with its constraint, macro and supply
checks, sign-off's lock, design, bench, coverage, mutant, placement and goal
checks in one run on the detailed placement (the goals are the sustained
interval and latency from the bench and the die area from the placement
check), the
floorplan and scan target check, a comparison of the sign-off configuration's
feed points with the planned bumps, equivalence of the placed netlist with
the RTL, the Vt mix, a scan shift through every chain, a four-state reset
simulation, and sign-off's early run on the placed DEF. It ends with a line
`N passed, N failed`. `.ci/run` installs pytest and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | Every stage from synthesis to GDS of release 1.1, the metal-only change of release 1.2 (`eco/credit_wait.eco`) on that layout, the hand-off views of both (which sign-off's `rebuilt` check compares with `views/1.1` and `views/1.2`), the sign-off command on `signoff/becrux_psc.toml` and then on `signoff/becrux_psc_eco_credit_wait.toml`, one after the other, and the own checks of each: for 1.1 the bank note, the checks of the hand-off views, the pictures and the tables of the integration notes; for 1.2 its views, configuration, picture, seeded faults, Vt mix, scan shift and four-state reset (built and run beside the first command, logged in `build/signoff/eco_early.log`) and its record (after its own command, on that command's parasitics). The time of each check and of the whole target go to `build/signoff/check_times.rst` and `check_times_eco.rst`. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars (the two cannot be combined), and `RUN_LABEL` names the run in the generated documents. |
| `make layout` | Synthesis to GDS, the layout picture and the hand-off views (about 6 minutes) |
| `make views` | Abstract LEF, Liberty models at SS and FF, SDC of each mode, port stub, netlist, SPEF and GDS in `build/views`, with their checks. Each view but the netlist, SPEF and GDS opens with a comment naming the release, which is set once by `RELEASE` in `scripts/views.mk` (now 1.1) |
| `make views-commit` | `make views`, then a copy of the LEF, both Liberty models, both SDC files and the port stub into the committed folder `views/1.1`, which sign-off's `rebuilt` check holds equal to `build/views`. It is run on the release layout |
| `make place` | Synthesis to detailed placement, redone by content |
| `make eco` | Hold repair on the extracted routed block |
| `make eco-metal ECO=NAME` | The metal-only change `eco/NAME.eco` on the routed block of its base release, into `build/eco/NAME/` (see below) |
| `make ECO=NAME eco-views`, `eco-views-commit`, `eco-record`, `eco-picture`, `eco-faults`, `eco-sources` | The views of the release that the change makes (committed in `views/RELEASE`), its record in `doc/eco_NAME.rst`, its picture, its seeded faults and its patched sources alone |
| `make eco-configs`, `make eco-config-check`, `make eco-refusals` | The sign-off configurations of the changes from the main one, their check, and the stage's refusal of two bad clock-pin edits |
| `make ir`, `make ir-routed` | Static IR drop of the floorplan grid and of the routed grid |
| `make ir-sources`, `make ir-compare` | Feed points against the plan, routed-grid drop against sign-off's |
| `make vt-mix`, `make utilization`, `make scan-shift`, `make reset-x`, `make bank-note` | The own checks |
| `make check-floorplan`, `make picture`, `make equiv` | Floorplan and scan targets, layout picture, equivalence |
| `make integration-notes` | The tables of doc/integration.rst that come from the final database (`RUN_LABEL` names the run) |
| `make bench` | All testbench runs in both simulators |
| `make model` | Model tests and the Murphi models, outside CI (needs the Debian package rumur) |

Build products go to `build/`, which is best made a link to a folder under
`/var/cache`.

## Metal-only ECO

A late functional fix can go into a release's routed block in metal and vias
alone. It draws on the version field's tie cells (one TIEHIx1 or TIELOx1 a
bit) and on the spare-cell islands of `flow/spares.tcl`, whose inputs are
tied low and whose outputs are open ([doc/spares.png](doc/spares.png)).
`make eco-metal ECO=NAME` reads the change file `eco/NAME.eco`, applies its
edits to the base release's final database with `flow/eco_metal.tcl` and
writes the changed block to `build/eco/NAME/layout/`: database, DEF,
netlist, SPEF, GDS, the final checks, the timing of both modes at SS and FF
with the base's timing beside it (`base_timing.rpt`), and for a moved clock
pin `clock_pins.rpt`. No cell is added, removed, moved or resized. The
changed nets alone lose their wires and are routed again incrementally; the
router may move a few neighbouring wires. The stage reads both modes'
constraints again after the edits. It fails on an unknown instance, pin or
net, on an input left open, on a net with several drivers or none, on a
clock-pin edit of a cell that is not a spare flop or onto a net that is not
a clock net (`make eco-refusals` shows both), on any router violation, slew
or capacitance violation and on any cell that changed.

The base is the release that the change file names in `doc/releases.csv`.
Its layout is the head's own `build/layout`, which `make` rebuilds from the
head's RTL and scripts, and the stage checks that its final DEF carries the
table's sum; `ECO_BASE_FROM=commit` builds it instead from the release's
commit, in `build/eco/base/RELEASE/`, by that commit's Makefile. The patch
goes on a copy of the head's files in `build/eco/NAME/src`, which is
synthesized there by its own script. Each change has its own sign-off
configuration, `signoff/becrux_psc_eco_NAME.toml`, which
`scripts/eco_config.py` writes from `signoff/becrux_psc.toml` and the
change's overlay `eco/NAME.toml` (`make eco-configs`; `make
eco-config-check` fails on a committed file that differs). Its `[frozen]`
table holds the cells, fill, pins and outline of the base and its supply
layers from V7 up. A change that makes a release builds that release's
views (`make ECO=NAME eco-views`, committed by `eco-views-commit` in
`views/RELEASE`), its record (`eco-record`, the spare cells, nets, new
paths, clock pins and layers into `doc/eco_NAME.rst`; the new paths are
timed one mode and corner a session on the parasitics that the sign-off of
the change extracted, so it runs after that sign-off), its picture
(`eco-picture`) and its seeded faults (`eco-faults`, each a fault of the
change's logic that a check of its testbench must catch).
`scripts/eco_match.py` finds the nets of the routed base that a change can
reuse, by simulating the base's netlist and the synthesized netlist of the
patched RTL from the same register values.

A change file holds one statement a line, and `#` starts a comment. The
following table lists the statements.

| Statement | Meaning |
|---|---|
| `base RELEASE` | The base release, a row of `doc/releases.csv` |
| `release RELEASE` | The release that the change makes, where it makes one |
| `patch FILE` | The RTL, testbench and model patch that goes with the change, applied with `patch -p1` |
| `base_def_sha256 SUM` | Optional; must equal the base's sum in `doc/releases.csv` |
| `net NAME` | A new signal net |
| `disconnect INSTANCE PIN` | The pin leaves its net |
| `connect INSTANCE PIN NET` | A free pin joins the net |
| `tie_swap FROM TO` | Every reader on the net of tie cell FROM moves to the output of tie cell TO, of the other value, which gets a new net if it has none |
| `clock_pin INSTANCE PIN NET` | A spare flop's clock pin moves onto the clock net NET |

The edits are made in the order given. Names are those of the database, and
a bracket may be written without its backslash. `eco/credit_wait.eco` is
release 1.2 (specification, section 8.6). `eco/version_bit1.eco` is a
trial that clears bit 1 of the version field (`ID_VERSION` from 8'h02 to
8'h00) by moving the one reader of bit 1's TIEHI net to bit 0's TIELO.

## Tools

The project needs the machine's sign-off command, `signoff`, which judges the
block against `signoff/becrux_psc.limits.toml`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each one runs
are described in [tools/README.rst](tools/README.rst). Verilator, Yosys,
KLayout and Python 3 with pytest are used as well.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench and its SRAM models |
| `tests/` | Generated vectors (`tests/cases/`) and the 12-bank unit test |
| `model/` | Python reference and cycle models, Murphi models |
| `constraints/` | Functional and shift-mode SDC |
| `flow/` | One script a layout stage |
| `scripts/` | Floorplan check, layout picture, CI steps |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table and records |
| `doc/` | Specification, interface, review |
| `views/1.1`, `views/1.2` | Hand-off views of releases 1.1 (`make views-commit`, held by `signoff/becrux_psc.toml`) and 1.2 (`make ECO=credit_wait eco-views-commit`, held by `signoff/becrux_psc_eco_credit_wait.toml`) for the integrator |
| `tools/` | Everything that names a tool |
