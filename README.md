# FERRET-ISER

FERRET-ISER is the iSER target datapath engine of one 200 Gb/s port of a
storage array adapter. It takes SCSI Command PDUs from the transport engine as
RDMA Send payloads, checks them against the command window of each of 64
sessions, allocates one of 512 task slots, passes the command to the array's
command processor, splits each started task into RDMA Write or RDMA Read work
requests of up to 4 KB, and returns the SCSI Response in a Send with
Invalidate. It is one flat block in ASAP7 at 937.5 MHz, with 59,726 placed
instances and 12 SRAM macros, on a die of 193.59 x 161.19 um.

![Routed layout of release 1.2, cells coloured by unit](runs/layout.png)

## Release 1.2

Release 1.2 is commit 71d8374: release 1.1 with clock ECO 2, which brings
every pin of the clock trees to 60 ps or less at TT. In release 1.1 one
core_clk net, `clknet_leaf_1_core_clk`, reached the task-bank branches 55 um
west of its own parent and back east over 238 um of wire, and three of its
pins read up to 68.6 ps. ECO 2 moves those two branches to a new buffer
beside the parent's driver (FERRET-ISER Specification, section 13). It is a
scripted stage chain on release 1.1's routed database (`make eco2`, in
`build/eco2`), with its own sign-off configuration,
`signoff/ferret_iser_eco2.toml`, whose `[frozen]` table keeps the ports,
pins, outline, placement and clock tree of release 1.1 but for the three
tree buffers concerned. Releases 1.0 and 1.1 are unchanged and still build.

From a fresh clone into an empty build folder (4 threads), `make signoff`
rebuilt all three layouts, gave SIGNOFF PASS for release 1.2 (run S16), 1.0
(S17) and 1.1 (S18), and ran the project's own checks on ECO 2's layout
(run O6), all of which pass; `signoff/pending` is empty. `make release`
gave SIGNOFF PASS under the release bars on the ECO 2 configuration (run
S19), and `make views` wrote and checked release 1.2's views (run V4). The
clone was of commit 9fc9017. Its first `make views` (run V3) failed on a
fault of the project's own views check, which took the ECO's start layout for
ECO 2's; commit 71d8374 fixes that script alone and was pulled into the same
clone for V4. Commit b6b5b25 adds two bad sign-off reports that the check
must fail in `make views` (run V5). The records are `runs/E2.rst` and
`runs/S19.rst`.

What it changed and cost: one BUFx16f (0.3 um2, utilization still 54.19%),
no cell moved or resized, 182 nets rerouted. The worst tree pin at TT is now
55.8 ps, on another net, and the changed nets read 48.8 ps at most. The
task-bank SRAMs clock 24 to 39 ps earlier, which their paths take with over
150 ps to spare. Hold at FF fell from +11.3 to +8.1 ps, as the rx_parser
input stage now clocks a few ps earlier; core_clk skew at the flops is
34.1 ps at SS (33.9 before). The same release also makes the bench run
`counter_clear_after_reset` keep the core in traffic through a control
reset, so that it fails on the release 1.0 counter.

Open at this release: `clkbuf_2_0__f_core_clk/A` reads 55.8 ps at TT, above
the ECO's aim of 55 ps though under the bar, and no change within the hold
allowance was found for its net (`runs/E2.rst`, section 6). The items that
release 1.1 left open still stand, but for the clock slew check.

## Release 1.1

Release 1.1 is commit e201107: release 1.0 with functional ECO 1, in which a
write to an event counter clears it (FERRET-ISER Interface Specification,
section 9.1). The ECO is a scripted stage chain on release 1.0's routed
database (`make eco1`, in `build/eco1`), and release 1.0's RTL, testbench
and scripts are unchanged, so `make` still rebuilds release 1.0 exactly.
The RTL, model and testbench changes are patches in `eco/` that the build
applies to a copy. The ECO has its own sign-off configuration,
`signoff/ferret_iser_eco1.toml`, with the same limits, a `[frozen]` table on
release 1.0's final layout and goals on the size of the change.

From a fresh clone into an empty build folder (4 threads), `make signoff`
rebuilt both layouts byte for byte, gave SIGNOFF PASS for release 1.0 (run
S12) and for the ECO (run S13, 31 passed, with its frozen check and its
goals judged), and ran the project's own checks on the ECO's layout (run
O5): all pass but the clock slew check below. `make release`
(`signoff run signoff/ferret_iser_eco1.toml --release -j 4`) gave SIGNOFF
PASS under the release bars (run S14, 31 passed, 3 not applicable), and
`make views` wrote and checked release 1.1's views (run V2). The two faults
of the ECO, the release 1.0 counter and the clear dropped from the counter
gate, each fail the new runs. The records are `runs/E1.rst` and
`runs/S14.rst`. The `release` target carried that command line until release 1.2
pointed it at the ECO 2 configuration.

What the ECO changed and what it cost: the clear is decoded from the held
write address and joins the counter gate's enable, so a clear on an idle
block or with the core in reset gets its clock edge. Synthesis of the
change adds 117 cells (9.0 um2) to the changed cones, more than the 7.7 um2
left under the utilization bar, so the patch was written from the routed
netlist instead: 62 cells added, 4 reset buffers removed, 305 pins moved,
116 nets rerouted, no other cell moved, 5.2 um2 net, utilization 54.19%.
It could not be metal-only, because the block has no spare cells. The
record is `runs/E1.rst`.

Open at release 1.1: the own check that holds the slew at every pin of
the clock trees to 60 ps at TT failed on three pins of one root net of
core_clk (68.6 ps), in release 1.0's tree as in the ECO's, whose tree cells
were frozen; release 1.2 closes it. The chip's grid can meet the
M8 and M9 straps only from above, since the abstract obstructs the rest of
both layers. The items that release 1.0 left open still stand, apart from
the abstract and the shift-mode views, which release 1.1 adds.

## Release 1.0

Release 1.0 is commit ddeb157. From a fresh clone into an empty build
folder, `make signoff` rebuilt the layout (L7) and gave SIGNOFF PASS in run
S9 with every project check passing (run O4), and
`signoff run signoff/ferret_iser.toml --release -j 4` gave SIGNOFF PASS
under the release bars in run S10 (29 checks passed, 5 not applicable).
`make views` wrote the hand-off views and held them to S9 (run V1). The
record is `runs/S10.rst`. The `release` target of the Makefile carried
that command line from commit 777dba7 until release 1.1 pointed it at the
ECO configuration. Release 1.0's layout is still built by `make` and signed
off by `make signoff`.

Closed at release 1.0: the RTL (frozen at 62f31af), the outline frozen at
193.6 x 161.3 um and 54%, sign-off in both modes at SS, TT and FF, the
timing ECO stage in the build chain, the workload power, IR, gating,
idle-SRAM and SLVT targets, scan, and the hand-off views. `signoff/pending`
was empty, and the clock slew check of release 1.1 did not exist yet.

Estimated, not measured: every figure that rests on the SRAM macros, since
their timing and power views are typical only (SRAM power, the IR drop, and
the SRAM paths at SS and FF). Open: the equivalence proof is a two-step
chain run with scan held off, so shift mode is covered only by the scan
simulation; the hand-off SDC files hold at their own corner only; the chip
must keep signals off M8 and M9 over the block, which the abstract does not
block. The full list is in `doc/integration.rst`, section 10.

## Targets and results

The table gives release 1.2, ECO 2's layout. Each figure names the commit
and the run that made it, and the runs are described in `runs/runs.rst`.
Release 1.1's figures are in `runs/S14.rst` and release 1.0's in
`runs/S10.rst`. Figures that rest on the macros' typical-only timing and
power views are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup slack, SS, TT and FF, both modes | >= 0 | +47.5 ps (func, SS) | 71d8374, S19 |
| Hold slack, SS, TT and FF, both modes | >= 0 | +8.1 ps (func and shift, FF) | 71d8374, S19 |
| Port-register skew, core_clk and ctrl_clk | <= 53.3 ps, <= 106.7 ps | 20.2 ps, 12.5 ps (func, SS) | 71d8374, S19 |
| Clock-pin slew at TT, sign-off | <= 60 ps | 39.3 ps | 71d8374, S19 |
| Slew at every clock-tree pin at TT, own check | <= 60 ps | 55.8 ps, none over | 9fc9017, O6 |
| Static IR drop at 1.25 times full load, judged target | <= 3% | 1.07% (VSS), 1.05% (VDD), estimate | 9fc9017, O6 |
| Static IR drop at full load, sign-off | <= 2.4% | 0.90% (VSS), 0.86% (VDD), estimate | 71d8374, S19 |
| DRC and LVS | clean | 0 markers, LVS 7 of 7 | 71d8374, S19 |
| Outline | 31,100 to 31,300 um2 | 31,205 um2 (193.59 x 161.19 um) | 71d8374, S19 |
| Utilization, cells, taps and macros over the core | 54% within 0.2 points | 54.19% | 9fc9017, O6 |
| ECO 2: cells added, removed, resized, moved | <= 1, 0, 0, 0 | 1, 0, 0, 0 | 71d8374, S19 |
| ECO 2: nets rerouted | <= 190 | 182 | 71d8374, S19 |
| ECO 2: start cells moved, pins, outline, clock tree | unchanged | unchanged (3 tree buffers excepted) | 71d8374, S19 |
| Commands per 1000 cycles | >= 125 | 194.5 | 71d8374, S19 (run throughput) |
| Work requests per 1000 cycles | >= 1000 | 1000 | 71d8374, S19 (run throughput) |
| Completion-to-response latency | <= 9 cycles | 7 | 71d8374, S19 (run throughput) |
| Mutants caught, all and control | >= 85%, >= 70% | 90%, 75% | 71d8374, S19 |
| Line and branch coverage | >= 90% | 99.3%, 98.1% | 71d8374, S19 |
| Faults of ECO 1 caught by the bench | 2 of 2 | 2 of 2 | 71d8374, S19 |
| Synthesized cells | about 50,000 | 47,227 | 71d8374, S19 |
| SLVT share of cells | <= 32% | 1.8% | 9fc9017, O6 |
| Idle over full-load standard-cell power | <= 15% | 9.5% | 9fc9017, O6 |
| Quarter over full-load standard-cell power | <= 40% | 37.3% | 9fc9017, O6 |
| Flops behind a functional clock gate | >= 95% | 99.8% | 9fc9017, O6 |
| SRAMs enabled or clocked in an idle cycle | none | none of 12 | 9fc9017, O6 |
| Scan chains that shift | 16 of 16 | 16 of 16, 10,229 flops | 9fc9017, O6 |
| Unknown control outputs after reset | none | none | 9fc9017, O6 |

The IR maps at 1.25 times full load are `runs/ir_map_VSS.png` and
`runs/ir_map_VDD.png`, with the bumps of both rails and the worst point
marked (run O6).

## Power

Workload power at TT (0.70 V, 25 C) on ECO 2's final netlist with
extracted parasitics, in mW, from run O6 at commit 9fc9017. The SRAM
figures are estimates.

| Figure | Full load | Quarter load | Idle |
|---|---|---|---|
| Activity window | 39,975 cycles (42,640 ns) | 43,972 cycles (46,904 ns) | 44,000 cycles (46,934 ns) |
| Clock network (clock gates included) | 3.947 | 1.791 | 0.581 |
| Registers | 2.490 | 0.809 | 0.158 |
| Combinational logic | 1.757 | 0.440 | 0.017 |
| Standard-cell leakage | 0.023 | 0.024 | 0.024 |
| Standard cells | 8.217 | 3.064 (37.3%, limit 40%) | 0.780 (9.5%, limit 15%) |
| SRAMs (estimate) | 7.906 | 3.140 | 1.547 |

## Clock tree

Insertion delay from the clock port and skew at the sinks, in ps, from the
project's clock report on ECO 2's final layout (run O6). Each arrival lies
midway between the early and late arrival with 5% OCV. Shift mode runs both
trees from their own ports with the same figures. The six task-bank SRAMs
clock 24 to 39 ps earlier than in release 1.1, which widens the SRAM row.

| Clock | Sinks | SS min / mean / max | SS skew | FF min / mean / max | FF skew |
|---|---|---|---|---|---|
| core_clk | 9,526 flops | 373.4 / 392.5 / 407.5 | 34.1 | 202.5 / 215.7 / 224.2 | 21.7 |
| core_clk | 14 SRAM clock pins | 348.1 / 380.4 / 404.8 | 56.8 | 185.4 / 205.0 / 218.9 | 33.5 |
| ctrl_clk | 707 flops | 403.9 / 418.1 / 419.9 | 15.9 | 224.5 / 230.5 / 233.0 | 8.4 |
| Both, shift mode | 10,233 flops | 373.4 / 394.2 / 419.9 | 46.4 | 202.5 / 216.7 / 233.0 | 30.5 |

## Build and test

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on release 1.0 and its lock, design and bench checks on both ECO
configurations, synthesis, the layout through detailed placement with its
checks, the equivalence proofs, the early sign-off on the placed design and
the floorplan check. `.ci/run` installs what it needs and calls it.

`make` builds release 1.0's routed block to `build/pnr/6_final.*` (GDS,
DEF, netlist, SPEF per corner, picture) through floorplan, placement, clock
tree, routing, the timing ECO stage and finish, then ECO 1 on it to
`build/eco1/pnr/6_final.*` (release 1.1), and ECO 2 on that to
`build/eco2/pnr/6_final.*` (release 1.2). `make signoff` signs off the
three configurations one after another on 4 cores, and runs the project's
own checks on ECO 2's layout beside the two older sign-offs. `make release`
runs the release bars on the ECO 2 configuration, `make record` renews its
figures in `runs/signoff.csv`, and `make views` writes release 1.2's
hand-off views in `build/eco2/pnr/views`
(LEF, Liberty at SS, TT and FF and in shift mode at SS and FF, SDC per mode
and corner, SPEF, netlist, GDS) with their checks, after `make signoff`.
`make eco-bench` runs the ECO's testbench on the patched RTL, and
`make model` the two Murphi models, outside CI. A stage is rebuilt only when
the content of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (the sign-off), the team's
synthesis, layout, simulation and equivalence tools (their versions and the
step each one runs are in `tools/README.rst`), OpenROAD and OpenSTA for the
hand-off SDC and SPEF views, OpenROAD and KLayout for the pictures, the GDS
merge and the IR maps, Verilator, and rumur for the models. The ASAP7
platform is read from `/opt/orfs/flow/platforms/asap7`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking, power and IR
- `doc/interface.rst`: ports, packet and descriptor formats, registers, resets
- `doc/pipeline.rst`: the units cycle by cycle
- `doc/verification.rst`: the testbench and the reference model
- `doc/models.rst`: the Murphi models of the session protocol and pipeline
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration, with the hand-off views
- `runs/runs.rst`: the run table and the records of the runs
