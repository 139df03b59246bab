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

The picture shows the placed design of run 03: the two bank columns at the
west and east edges, the window banks in the inner west column, the staging
SRAMs at the north end, and the cell density between them.

## Status

The design is placed, not routed, and it is **not signed off**. The table
gives each target against the latest measured figure. Timing and IR figures
rest on the abstract SRAM models (typical-only Liberty, 5 mW per macro) and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, func setup (SS, ideal clocks, placed) | 909 ps, WNS >= 0 at sign-off | WNS +4.0 ps, TNS 0 (estimate) | run 03, commit 10c2d96 |
| Scan shift, 200 MHz (placed) | WNS >= 0 | WNS +184.0 ps (estimate) | run 03 |
| Hold at SS and FF | >= 0 | -7.3 ps at SS before any hold repair; FF not run | run 03 |
| Gather latency, every bank | <= 8 cycles | 7 cycles | bench run `latency`, commit 10c2d96 |
| Sustained interval, 16 banks | <= 9 cycles a gather | 8.471 (datapath latency 9, the model's worst); sign-off goal passes | bench run `workload` |
| Aligned chunk boundaries | reported | 8.610 cycles a gather | bench run `aligned` |
| Snapshot error | <= half an LSB of the block scale | half an LSB at worst, 338 blocks and 32 records | bench run `snapshots`, model tests |
| SLVT share | <= 35% of cells | 8.3% of 81,064 placed cells (LVT 35.9%, RVT 55.9%) | `make vt-mix`, run 03 |
| Static IR drop per rail | <= 3% | VDD 1.00%, VSS 1.66% on the floorplan grid, SRAMs only (estimate) | `make ir`, run 03 |
| Cell count | planned about 50,000, limit 100,000 | 70,102 | synthesis, run 03 |
| Starting utilization | 46% | 47.2% (core 190.78 x 345.06 um) | run 03 |
| DRC, LVS, routing, antennas | clean | not run | |

The cell count is about 40% above the plan's estimate of 50,000, mostly in
flip-flops (21,256). The design was neither padded nor cut, and the
specification's planned size was corrected.

Closed: the specification and interface documents, the reference and cycle
models, two Murphi protocol models, the full-size RTL, the self-checking
testbench (ten runs, all passing in sign-off's bench check, with mutants
passing their bars), the constraints of both modes, synthesis, the floorplan,
power grid with a static IR check, scan swap and stitching of 32 chains,
placement, equivalence of the placed netlist with the RTL, and sign-off's
early check on the placed design.

Also closed: the project's own Vt-mix, utilization, scan-shift (all 32
chains) and four-state reset checks, each seen to fail on a bad input.

Open: clock trees, hold repair, routing, GDS, extraction and the full sign-off
run; coverage; four
mutants that survive within the bars (`build/ci/signoff_function`), which
still need better tests. The design is flat, so there is no separate
flat-timing run across levels.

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

Other targets: `make place` (synthesis to detailed placement, redone by
content), `make ir`, `make check-floorplan`, `make picture`, `make equiv`,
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
