# FERRET-ISER

FERRET-ISER is the iSER target datapath engine of one 200 Gb/s port of a
storage array adapter. It takes SCSI Command PDUs from the transport engine as
RDMA Send payloads, checks them against the command window of each of 64
sessions, allocates one of 512 task slots, passes the command to the array's
command processor, splits each started task into RDMA Write or RDMA Read work
requests of up to 4 KB, and returns the SCSI Response in a Send with
Invalidate. It is one flat block in ASAP7 at 937.5 MHz, with 59,725 placed
instances and 12 SRAM macros, on a die of 193.59 x 161.19 um.

![Routed layout of release 1.1, cells coloured by unit](runs/layout.png)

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
`runs/S14.rst`.

What the ECO changed and what it cost: the clear is decoded from the held
write address and joins the counter gate's enable, so a clear on an idle
block or with the core in reset gets its clock edge. Synthesis of the
change adds 117 cells (9.0 um2) to the changed cones, more than the 7.7 um2
left under the utilization bar, so the patch was written from the routed
netlist instead: 62 cells added, 4 reset buffers removed, 305 pins moved,
116 nets rerouted, no other cell moved, 5.2 um2 net, utilization 54.19%.
It could not be metal-only, because the block has no spare cells. The
record is `runs/E1.rst`.

Open at this release: the own check that holds the slew at every pin of
the clock trees to 60 ps at TT fails on three pins of one root net of
core_clk (68.6 ps), in release 1.0's tree as in the ECO's, whose tree cells
are frozen; it stands in `signoff/pending`. The chip's grid can meet the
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

The table gives release 1.1, the ECO's layout. Each figure names the commit
and the run that made it, and the runs are described in `runs/runs.rst`.
Release 1.0's figures are in `runs/S10.rst`. Figures that rest on the
macros' typical-only timing and power views are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup slack, SS, TT and FF, both modes | >= 0 | +47.5 ps (func, SS) | e201107, S14 |
| Hold slack, SS, TT and FF, both modes | >= 0 | +11.3 ps (func and shift, FF) | e201107, S14 |
| Port-register skew, core_clk and ctrl_clk | <= 53.3 ps, <= 106.7 ps | 21.6 ps, 12.5 ps (func, SS) | e201107, S14 |
| Clock-pin slew at TT, sign-off | <= 60 ps | 39.3 ps | e201107, S14 |
| Slew at every clock-tree pin at TT, own check | <= 60 ps | 68.6 ps, 3 pins over (listed in `signoff/pending`) | e201107, O5 |
| Static IR drop at 1.25 times full load, judged target | <= 3% | 1.07% (VSS), 1.05% (VDD), estimate | e201107, O5 |
| Static IR drop at full load, sign-off | <= 2.4% | 0.90% (VSS), 0.86% (VDD), estimate | e201107, S14 |
| DRC and LVS | clean | 0 markers, LVS 7 of 7 | e201107, S14 |
| Outline | 31,100 to 31,300 um2 | 31,205 um2 (193.59 x 161.19 um) | e201107, S14 |
| Utilization, cells, taps and macros over the core | 54% within 0.2 points | 54.19% | e201107, O5 |
| ECO: cells added, removed, resized, moved | <= 117, <= 12, 0, 0 | 62, 4, 0, 0 | e201107, S14 |
| ECO: nets rerouted | <= 125 | 116 | e201107, S14 |
| ECO: start cells moved, pins, outline, clock tree | unchanged | unchanged (4 removed buffers excepted) | e201107, S14 |
| Commands per 1000 cycles | >= 125 | 194.5 | e201107, S14 (run throughput) |
| Work requests per 1000 cycles | >= 1000 | 1000 | e201107, S14 (run throughput) |
| Completion-to-response latency | <= 9 cycles | 7 | e201107, S14 (run throughput) |
| Mutants caught, all and control | >= 85%, >= 70% | 90%, 75% | e201107, S14 |
| Line and branch coverage | >= 90% | 99.3%, 98.1% | e201107, S14 |
| Faults of the ECO caught by the new runs | 2 of 2 | 2 of 2 | e201107, S14 |
| Synthesized cells | about 50,000 | 47,227 | e201107, S14 |
| SLVT share of cells | <= 32% | 1.8% | e201107, O5 |
| Idle over full-load standard-cell power | <= 15% | 9.4% | e201107, O5 |
| Quarter over full-load standard-cell power | <= 40% | 37.2% | e201107, O5 |
| Flops behind a functional clock gate | >= 95% | 99.8% | e201107, O5 |
| SRAMs enabled or clocked in an idle cycle | none | none of 12 | e201107, O5 |
| Scan chains that shift | 16 of 16 | 16 of 16, 10,229 flops | e201107, O5 |
| Unknown control outputs after reset | none | none | e201107, O5 |

The IR maps at 1.25 times full load are `runs/ir_map_VSS.png` and
`runs/ir_map_VDD.png`, with the bumps of both rails and the worst point
marked (run O5).

## Power

Workload power at TT (0.70 V, 25 C) on the ECO's final netlist with
extracted parasitics, in mW, from run O5 at commit e201107. The SRAM
figures are estimates.

| Figure | Full load | Quarter load | Idle |
|---|---|---|---|
| Activity window | 39,975 cycles (42,640 ns) | 43,972 cycles (46,904 ns) | 44,000 cycles (46,934 ns) |
| Clock network (clock gates included) | 3.938 | 1.783 | 0.573 |
| Registers | 2.490 | 0.809 | 0.158 |
| Combinational logic | 1.757 | 0.440 | 0.017 |
| Standard-cell leakage | 0.023 | 0.024 | 0.024 |
| Standard cells | 8.208 | 3.055 (37.2%, limit 40%) | 0.772 (9.4%, limit 15%) |
| SRAMs (estimate) | 7.906 | 3.140 | 1.547 |

## Clock tree

Insertion delay from the clock port and skew at the sinks, in ps, from the
project's clock report on the ECO's final layout (run O5). Each arrival lies
midway between the early and late arrival with 5% OCV. Shift mode runs both
trees from their own ports with the same figures.

| Clock | Sinks | SS min / mean / max | SS skew | FF min / mean / max | FF skew |
|---|---|---|---|---|---|
| core_clk | 9,526 flops | 373.7 / 393.9 / 407.6 | 33.9 | 202.5 / 215.5 / 224.2 | 21.7 |
| core_clk | 14 SRAM clock pins | 387.2 / 396.5 / 404.9 | 17.6 | 210.9 / 214.6 / 218.9 | 8.0 |
| ctrl_clk | 707 flops | 403.9 / 418.1 / 419.9 | 15.9 | 224.5 / 230.5 / 233.0 | 8.4 |
| Both, shift mode | 10,233 flops | 373.7 / 395.6 / 419.9 | 46.2 | 202.5 / 216.6 / 233.0 | 30.5 |

## Build and test

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on release 1.0 and its lock, design and bench checks on the ECO
configuration, synthesis, the layout through detailed placement with its
checks, the equivalence proofs, the early sign-off on the placed design and
the floorplan check. `.ci/run` installs what it needs and calls it.

`make` builds release 1.0's routed block to `build/pnr/6_final.*` (GDS,
DEF, netlist, SPEF per corner, picture) through floorplan, placement, clock
tree, routing, the timing ECO stage and finish, and then ECO 1 on it to
`build/eco1/pnr/6_final.*` (release 1.1). `make signoff` signs off both
configurations on 4 cores and then runs the project's own checks on the
ECO's layout. `make release` runs the release bars on the ECO
configuration, `make record` renews its figures in `runs/signoff.csv`, and
`make views` writes release 1.1's hand-off views in `build/eco1/pnr/views`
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
