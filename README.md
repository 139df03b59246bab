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

<img src="doc/layout.png" alt="Placed block" width="200">

The picture shows the routed design: the two bank columns at the
west and east edges, the window banks in the inner west column, the staging
SRAMs at the north end, and the cell density between them.

## Status

The block is routed and streamed to GDS, and it is **not signed off**: no
single sign-off run has yet passed every check. The last full run (run 05,
commit 119cf92) passed 27 checks and failed only `electrical`, on four scan
outputs with no buffer. That fault was fixed in commit 28ec98a and the
electrical check then passed alone on the fixed layout. The outline changed
once more after that (commit 2f98f78), and no full run has been made on the
current layout. No miss is known on it, so there is no `signoff/pending`
file, and the next `make signoff` is the check. The table gives each target against the
latest measured figure. Timing, power and IR figures rest on the abstract SRAM
models (typical-only Liberty, 5 mW per macro) and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup, every mode and corner, extracted | 909 ps, slack >= 0 | +23.6 ps worst (estimate); +19.4 ps in the flow's own timing of the current layout | sign-off `slack`, run 05; run 06 |
| Hold at SS and FF, extracted | slack >= 0 | +0.3 ps worst (estimate); +4.3 ps in the flow's timing of the current layout | sign-off `slack`, run 05; run 06 |
| Scan shift at 200 MHz | slack >= 0 | met (part of the 36 slack items) | sign-off `slack`, run 05 |
| Gather latency, every bank | <= 8 cycles | 7 cycles | bench run `latency`, sign-off goal |
| Sustained interval, 16 banks | <= 9 cycles a gather | 8.471 (datapath latency 9, the model's worst) | bench run `workload`, sign-off goal |
| Aligned chunk boundaries | reported | 8.610 cycles a gather | bench run `aligned` |
| Snapshot error | <= half an LSB of the block scale | half an LSB at worst | bench run `snapshots`, model tests |
| SLVT share | <= 35% of cells | 8.3% of placed cells | `make vt-mix`, run 03 |
| Static IR drop per rail | <= 3% | 2.94% at 224.4 mW (estimate) | sign-off `ir`, run 05 |
| DRC, LVS, routing | clean | pass (ASAP7: no error class beyond a stock block's) | sign-off `drc`, `lvs`, `routing`, run 05 |
| Coverage | 90% of lines and branches | 99.79% of lines, 99.37% of branches | sign-off `coverage` (passed in run 05) |
| Mutants | 26 of 30, 14 of 20 in control | 93.3%, 90.0% caught | sign-off `mutants`, run 05 |
| Cell count | planned about 50,000, limit 100,000 | 69,895 after synthesis, 97,768 placed | run 05 |
| Starting utilization | 46% | frozen outline sized for 46% | `flow/floorplan.tcl` |

The cell count is about 40% above the plan's estimate of 50,000, mostly in
flip-flops (21,256). The design was neither padded nor cut, and the
specification's planned size was corrected. Hold repair after the clock tree
adds about 13,700 buffers, mostly on scan hops between registers on different
clock branches.

RTL freeze is declared at commit 12006e6. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline was frozen with it at a core of 193.536 x 348.84 um and a die of
201.096 x 353.16 um (71,019 um2).

Open items:

- A full sign-off run on the current layout (commit 2f98f78 or later).
- Hold at FF (+0.3 ps in run 05) and IR drop (2.94% against 3%) have little
  margin. Reordering scan chains by clock leaf after the tree should remove
  most of the 13,700 hold buffers and some of the drop.
- The static IR drop on the routed grid is taken from sign-off alone; the
  project's own floorplan-grid check (SRAMs only) has not been cross-checked
  against it on the routed grid.
- Four mutants survive within the bars: three were shown to change no port
  behaviour under legal inputs (`read_crossbar.sv:132`,
  `snapshot_staging.sv:124` and `:268`, the last changing drain timing
  only), and one (`gather_scheduler.sv:261`, a scheduler clash bit) still
  has no test that reaches it.
- Global routing ends with 6 to 31 gcell edges over the adjusted capacity,
  each with free tracks, which detailed routing clears (0 violations); the
  route stage stops on detailed-route violations, not on that count.
- The snapshot pacing of an aligned round was measured at 18.0 cycles a
  snapshot against the 16 that the port alone allows.

The design is flat, so there is no separate flat-timing run across levels.

## Building and testing

The test command is:

    make ci

It runs the reference model's tests, sign-off's lock, design, bench, mutant
and goal checks (the sustained interval and latency goals of the limits), a slot-range test at 12 banks, the flow from synthesis to
detailed placement with its constraint, macro and supply checks, the
floorplan and scan target check, equivalence of the placed netlist with the
RTL, the Vt mix, a scan shift through every chain, a four-state reset
simulation, and sign-off's early run on the placed DEF. It ends with a line
`N passed, N failed`. `.ci/run` installs pytest and calls it.

Other targets: `make signoff` (every stage from synthesis to GDS, the full
sign-off run and the project's own checks, about 75 minutes), `make layout`
(synthesis to GDS, about 6 minutes), `make place` (synthesis to detailed
placement, redone by content), `make ir`, `make check-floorplan`, `make picture`, `make equiv`,
`make bench` (all testbench runs in both simulators) and `make model` (model
tests and the Murphi models, outside CI; needs the Debian package rumur).
Build products go to `build/`, which is best made a link to a folder under
`/var/cache`.

## Tools

The project needs the machine's sign-off command, `signoff`, which judges the
block against `signoff/becrux_psc.limits.toml`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each one runs
are described in [tools/README.rst](tools/README.rst). OpenROAD, Verilator,
Yosys and Python 3 with pytest are used as well.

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
| `tools/` | Everything that names a tool |
