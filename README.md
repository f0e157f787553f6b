# FERRET-ISER

FERRET-ISER is the iSER target datapath engine of one 200 Gb/s port of a
storage array adapter. It takes SCSI Command PDUs from the transport engine as
RDMA Send payloads, checks them against the command window of each of 64
sessions, allocates one of 512 task slots, passes the command to the array's
command processor, splits each started task into RDMA Write or RDMA Read work
requests of up to 4 KB, and returns the SCSI Response in a Send with
Invalidate. It is one flat block in ASAP7 at 937.5 MHz, with 59,667 placed
instances and 12 SRAM macros, on a die of 193.59 x 161.19 um.

![Routed layout, cells coloured by unit](runs/layout.png)

## Release 1.0

Release 1.0 is commit ddeb157. From a fresh clone into an empty build
folder, `make signoff` rebuilt the layout (L7) and gave SIGNOFF PASS in run
S9 with every project check passing (run O4), and
`signoff run signoff/ferret_iser.toml --release -j 4` gave SIGNOFF PASS
under the release bars in run S10 (29 checks passed, 5 not applicable).
`make views` wrote the hand-off views and held them to S9 (run V1). The
record is `runs/S10.rst`. The `release` target of the Makefile carries
that command line from commit 777dba7 on.

Closed at this release: the RTL (frozen at 62f31af), the outline frozen at
193.6 x 161.3 um and 54%, sign-off in both modes at SS, TT and FF, the ECO
stage in the build chain, the workload power, IR, gating, idle-SRAM and
SLVT targets, scan, and the hand-off views. `signoff/pending` is empty.

Estimated, not measured: every figure that rests on the SRAM macros, since
their timing and power views are typical only (SRAM power, the IR drop, and
the SRAM paths at SS and FF). Open: the equivalence proof is a two-step
chain run with scan held off, so shift mode is covered only by the scan
simulation; the hand-off SDC files hold at their own corner only; the chip
must keep signals off M8 and M9 over the block, which the abstract does not
block. The full list is in `doc/integration.rst`, section 10.

## Targets and results

Each figure names the commit and the run that made it. The runs are
described in `runs/runs.rst`. Figures that rest on the macros'
typical-only timing and power views are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup slack, SS, TT and FF, both modes | >= 0 | +47.5 ps (func, SS) | ddeb157, S10 |
| Hold slack, SS, TT and FF, both modes | >= 0 | +11.3 ps (func and shift, FF) | ddeb157, S10 |
| Port-register skew, core_clk and ctrl_clk | <= 53.3 ps, <= 106.7 ps | 21.6 ps, 12.4 ps (func, SS) | ddeb157, S10 |
| Clock-pin slew at TT | <= 60 ps | 39.3 ps | ddeb157, S10 |
| Static IR drop at 1.25 times full load, judged target | <= 3% | 1.07% (VSS), 1.05% (VDD), estimate | ddeb157, O4 |
| Static IR drop at full load, sign-off | <= 2.4% | 0.90% (VSS), 0.86% (VDD), estimate | ddeb157, S10 |
| DRC and LVS | clean | 0 markers, LVS 7 of 7 | ddeb157, S10 |
| Outline | 31,100 to 31,300 um2 | 31,205 um2 (193.59 x 161.19 um) | ddeb157, S10 |
| Utilization, cells, taps and macros over the core | 54% within 0.2 points | 54.17% | ddeb157, O4 |
| Commands per 1000 cycles | >= 125 | 194.5 | ddeb157, S10 (run throughput) |
| Work requests per 1000 cycles | >= 1000 | 1000 | ddeb157, S10 (run throughput) |
| Completion-to-response latency | <= 9 cycles | 7 | ddeb157, S10 (run throughput) |
| Mutants caught, all and control | >= 85%, >= 70% | 90%, 75% | ddeb157, S10 |
| Line and branch coverage | >= 90% | 99.3%, 98.1% | ddeb157, S10 |
| Synthesized cells | about 50,000 | 47,311 | ddeb157, S10 |
| SLVT share of cells | <= 32% | 1.8% | ddeb157, O4 |
| Idle over full-load standard-cell power | <= 15% | 9.4% | ddeb157, O4 |
| Quarter over full-load standard-cell power | <= 40% | 37.2% | ddeb157, O4 |
| Flops behind a functional clock gate | >= 95% | 99.8% | ddeb157, O4 |
| SRAMs enabled or clocked in an idle cycle | none | none of 12 | ddeb157, O4 |
| Scan chains that shift | 16 of 16 | 16 of 16, 10,229 flops | ddeb157, O4 |
| Unknown control outputs after reset | none | none | ddeb157, O4 |

The IR maps at 1.25 times full load are `runs/ir_map_VSS.png` and
`runs/ir_map_VDD.png`, with the bumps of both rails and the worst point
marked (run O4).

## Power

Workload power at TT (0.70 V, 25 C) on the final netlist with extracted
parasitics, in mW, from run O4 at commit ddeb157. The SRAM figures are
estimates.

| Figure | Full load | Quarter load | Idle |
|---|---|---|---|
| Activity window | 39,975 cycles (42,640 ns) | 43,972 cycles (46,904 ns) | 44,000 cycles (46,934 ns) |
| Pins annotated from the activity | 100.0% | 100.0% | 100.0% |
| Clock network (clock gates included) | 3.937 | 1.782 | 0.573 |
| Registers | 2.490 | 0.808 | 0.158 |
| Combinational logic | 1.754 | 0.440 | 0.017 |
| Standard-cell leakage | 0.023 | 0.024 | 0.024 |
| Standard cells | 8.205 | 3.054 (37.2%, limit 40%) | 0.772 (9.4%, limit 15%) |
| SRAMs (estimate) | 7.906 | 3.140 | 1.547 |
| Total (estimate) | 16.111 | 6.194 | 2.319 |

## Clock tree

Insertion delay from the clock port and skew at the sinks, in ps, from the
project's clock report on the final layout (run O4). Each arrival lies
midway between the early and late arrival with 5% OCV. Shift mode runs both
trees from their own ports with the same figures.

| Clock | Sinks | SS min / mean / max | SS skew | FF min / mean / max | FF skew |
|---|---|---|---|---|---|
| core_clk | 9,526 flops | 373.6 / 393.9 / 407.6 | 34.0 | 202.5 / 215.5 / 224.2 | 21.7 |
| core_clk | 14 SRAM clock pins | 387.2 / 396.5 / 404.9 | 17.6 | 210.9 / 214.6 / 218.9 | 8.0 |
| ctrl_clk | 707 flops | 403.7 / 417.9 / 419.8 | 16.1 | 224.3 / 230.4 / 232.9 | 8.6 |
| Both, shift mode | 10,233 flops | 373.6 / 395.6 / 419.8 | 46.2 | 202.5 / 216.6 / 232.9 | 30.4 |

## Build and test

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout through detailed placement with its checks,
the equivalence proofs, the early sign-off on the placed design and the
floorplan check. `.ci/run` installs what it needs and calls it.

`make` builds the routed block to `build/pnr/6_final.*` (GDS, DEF, netlist,
SPEF per corner, picture) through floorplan, placement, clock tree, routing,
the ECO stage and finish. `make signoff` runs the whole sign-off on 4 cores
and then the project's own checks, `make release` the release bars, and
`make views` the hand-off views in `build/pnr/views` (LEF, Liberty at SS, TT
and FF, SDC per mode and corner, SPEF, netlist, GDS) with their checks,
after `make signoff`. `make model` runs the two Murphi models, outside CI. A
stage is rebuilt only when the content of its inputs changes. `build/` may
be a link to a cache folder.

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
