# FERRET-ISER

FERRET-ISER is the iSER target datapath engine of one 200 Gb/s port of a
storage array adapter. It takes SCSI Command PDUs from the transport engine as
RDMA Send payloads, checks them against the command window of each of 64
sessions, allocates one of 512 task slots, passes the command to the array's
command processor, splits each started task into RDMA Write or RDMA Read work
requests of up to 4 KB, and returns the SCSI Response in a Send with
Invalidate. It is one flat block in ASAP7 with 12 SRAM macros, delivered in
three layouts with the same function, ports, pin edges and pin order:

| Release | Layout | Die | Placed instances |
|---|---|---|---|
| 2.0 | 937.5 MHz grade | 193.59 x 161.19 um | 59,008 |
| 2.1 | 1 GHz grade, the same outline and pins | 193.59 x 161.19 um | 58,814 |
| 2.2 | Compact derivative of the 937.5 MHz grade | 178.74 x 149.04 um | 60,132 |

![Routed layout of release 2.0, cells coloured by unit](runs/layout_2_0.png)

## Releases 2.0 to 2.2

Releases 2.0 to 2.2 are commit 194e441. They carry the reset mend in the
RTL of all three layouts (FERRET-ISER Design Review, section 7). Each reset
now reaches the logic and the handshake output masks only through one flop
of its own clock after its two-flop synchronizer, so a port takes its last
transfer at the first clock edge after the assertion, in step with the
logic, and every valid and ready output changes only just after an edge of
its own clock (FERRET-ISER Specification, section 4.4). The epoch takes both
resets as they stood at one ctrl_clk edge, the port counters count the
transfers that the ports show, and a read operation dropped by a core reset
leaves the read-back registers as they were. The reset exceptions of the
constraints end at the synchronizers, and every output is timed from a
clock flop (section 5.7).

Releases 1.0 to 1.5 keep the five reset faults and are replaced by these:
release 2.0 replaces releases 1.0 to 1.2, release 2.1 replaces 1.3 and 1.4,
and release 2.2 replaces 1.5. Their ports, pins, pin order, outlines,
clocks, modes, constraints and port budgets stay those of the releases
they replace, so the chip takes them with new views. The chip must follow
the reset rules of the integration notes (section 4), which now say when a
port stops taking transfers.

Each layout is a new run of one flow from its own synthesis, as the
testbench and release 1.1's patch stay locked and the mend is a patch of its
own (`eco/reset_rtl.patch`, with its tests in `eco/reset_bench.patch`). The
flow is release 1.5's, with three changes (record `runs/N1.rst`): the tree
builder gives a tree buffer half its capacitance limit and keeps 60 um at
most between tree cells (the 1 GHz grade without the second bound), since
long tree nets read up to 66 ps at TT without them; a tree step moves a
buffer toward its parent where one of its loads lies over 40 um out of its
way; and the routing stage recovers power after its repair, as the 1 GHz
grade's did. ECOs 1 to 3, which built releases 1.1, 1.2 and 1.4, are no
longer needed. Their scripts, patches and sign-off configurations stay in
the tree outside the build and CI, and they run at commit efe3bc5, which
also rebuilds releases 1.0 to 1.5.

![Routed layout of release 2.1](runs/layout_2_1.png)
![Routed layout of release 2.2](runs/layout_2_2.png)

On the working build, every layout gave SIGNOFF PASS in its record run
(runs S55, S54 and S56) and again under the release bars (S57 to S59), and
`make views` wrote and checked their views (V13, after V12 had held two of
the LEFs to themselves through a fault of the Makefile). The five reset
faults, each put back into the mended RTL by a patch in `tests/cases/faults`,
and both faults of ECO 1 fail the testbench in every sign-off run. The
project's own checks pass on releases 2.0 and 2.2 (O21, O23) and on release
2.1 but for one target (O22): at SS, 0.63 V, 100 C its quarter-load
standard-cell power is 40.1% of full load, over the limit of 40%. That miss
stands in `signoff/pending`, so release 2.1 is not signed off on it, and
`make signoff` fails on it. A fresh clone rebuilt the three layouts byte for
byte, and its `make signoff` gave SIGNOFF PASS on all three; its own checks
had not ended when this was written. The runs and their durations are in
record `runs/S59.rst`.

## Targets and results

Each figure names the commit and the run that made it. The runs are listed
in `runs/runs.rst`. The 1 GHz grade is held to the same targets at its own
periods and port budgets, and the compact derivative to those of its own
outline (FERRET-ISER Specification, sections 14.7 and 16.6). Figures that
rest on the macros' typical-only timing and power views are estimates.

| Target | Limit | 2.0, 937.5 MHz | 2.1, 1 GHz | 2.2, compact |
|---|---|---|---|---|
| Setup slack, SS, TT and FF, both modes | >= 0 | +49.8 ps (S55) | +42.5 ps (S54) | +45.0 ps (S56) |
| Hold slack, SS, TT and FF, both modes | >= 0, 6 ps kept for the chip | +11.7 ps (S55) | +8.0 ps (S54) | +12.3 ps (S56) |
| Port-register skew, core_clk and ctrl_clk, func, SS | <= 5% of the period | 19.4, 3.4 ps (S55) | 14.1, 1.8 ps (S54) | 17.2, 9.9 ps (S56) |
| Clock-pin slew at TT, sign-off | <= 60 ps | 32.1 ps (S55) | 31.7 ps (S54) | 32.4 ps (S56) |
| Slew at every clock-tree pin at TT, own check | <= 60 ps | 54.4 ps (O21) | 51.3 ps (O22) | 48.6 ps (O23) |
| Tree loads out of their buffer's way, own check | <= 45 um | 30.0 um (O21) | 37.5 um (O22) | 39.4 um (O23) |
| Skew at the core_clk flops, SS and FF | 45, 28 ps (2.1: 42, 26 ps) | 38.7, 21.5 ps (O21) | 36.0, 19.2 ps (O22) | 40.1, 22.5 ps (O23) |
| Register files' write clock ahead of read clock, SS | <= 10 ps | 0.5 ps (O21) | none ahead, 17.1 ps after (O22) | 5.1 ps (O23) |
| Static IR drop at full load, sign-off, VDD / VSS | <= 2.4% | 0.82, 0.86%, estimate (S55) | 0.86, 0.87%, estimate (S54) | 1.09, 1.14%, estimate (S56) |
| Static IR drop at 1.25 times full load, VDD / VSS | <= 3% | 0.96, 1.04%, estimate (O21) | 1.01, 1.03%, estimate (O22) | 1.27, 1.35%, estimate (O23) |
| DRC and LVS | clean | 0 markers, LVS 7 of 7 (S55) | 0 markers, LVS 7 of 7 (S54) | 0 markers, LVS 7 of 7 (S56) |
| Die area | 31,100 to 31,300 um2; 2.2: 26,100 to 26,900 um2 | 31,205 um2 (S55) | 31,205 um2 (S54) | 26,639 um2 (S56) |
| Ports, pins, pin order and outline of release 1.0 (2.2: ports and pin order) | unchanged | unchanged (S55) | unchanged (S54) | unchanged (S56) |
| Utilization, cells, taps and macros over the core | 54% within 0.2 points; 2.2: 64% | 54.07% (O21) | 54.13% (O22) | 63.93% (O23) |
| Commands per 1000 cycles | >= 125 | 194.5 (S55) | 194.5 (S54) | 194.5 (S56) |
| Work requests per 1000 cycles | >= 1000 | 1000 (S55) | 1000 (S54) | 1000 (S56) |
| Completion-to-response latency | <= 9 cycles | 7 (S55) | 7 (S54) | 7 (S56) |
| Mutants caught, all and control | >= 85%, >= 70% | 90%, 80% (S55) | 90%, 80% (S54) | 90%, 80% (S56) |
| Line and branch coverage | >= 90% | 99.3%, 98.1% (S55) | 99.3%, 98.1% (S54) | 99.3%, 98.1% (S56) |
| Faults caught by the testbench | 7 of 7 | 7 of 7 (S55) | 7 of 7 (S54) | 7 of 7 (S56) |
| Synthesized cells | about 50,000, at most 100,000 | 47,597 (S55) | 47,333 (S54) | 47,597 (S56) |
| SLVT share of cells | <= 32% | 1.9% (O21) | 1.3% (O22) | 1.2% (O23) |
| Idle over full-load standard-cell power, SS, 0.63 V, 100 C | <= 15% | 11.7% (O21) | 14.1% (O22) | 12.2% (O23) |
| Quarter over full-load standard-cell power, SS, 0.63 V, 100 C | <= 40% | 38.5% (O21) | 40.1%, open (O22) | 39.0% (O23) |
| Flops behind a functional clock gate | >= 95% | 99.8% (O21) | 99.8% (O22) | 99.8% (O23) |
| SRAMs enabled or clocked in an idle cycle | none | none of 12 (O21) | none of 12 (O22) | none of 12 (O23) |
| Scan chains that shift | 16 of 16 | 16 of 16, 10,230 flops (O21) | 16 of 16, 10,230 flops (O22) | 16 of 16, 10,230 flops (O23) |
| Unknown control outputs after reset | none | none (O21) | none (O22) | none (O23) |

Every figure comes from commit db7e24e's sources. On releases 2.0 and 2.2
the quarter-load ratio at SS lies 1.5 and 1.0 points under its limit
(FERRET-ISER Specification, section 8.4).

## Earlier releases

Releases 1.0 to 1.5 keep the five reset faults of the FERRET-ISER Design
Review, section 7, and are replaced by releases 2.0 to 2.2. Commit efe3bc5
rebuilds and signs off all six, with ECOs 1 to 3, and its README gives their
figures. Their records are listed below.

| Release | Commit | Content | Replaced by | Record |
|---|---|---|---|---|
| 1.0 | ddeb157 | 937.5 MHz grade, RTL frozen at 62f31af | 2.0 | `runs/S10.rst` |
| 1.1 | e201107 | Functional ECO 1, a write clears an event counter | 2.0 | `runs/E1.rst`, `runs/S14.rst` |
| 1.2 | 71d8374 | Clock ECO 2 on release 1.1, every tree pin at 60 ps or less | 2.0 | `runs/E2.rst`, `runs/S19.rst` |
| 1.3 | b424d88 | 1 GHz grade, release 1.1's RTL laid out anew | 2.1 | `runs/S27.rst` |
| 1.4 | 72da363 | Clock ECO 3 on release 1.3, core_clk flop skew in its allowance | 2.1 | `runs/E3.rst`, `runs/S39.rst` |
| 1.5 | 63767fc | Compact derivative of release 1.2 at 64% utilization | 2.2 | `runs/C3.rst`, `runs/S53.rst` |

## Power

Standard-cell workload power at SS, 0.63 V, 100 C, the requirements'
corner, and at TT, 0.70 V, 25 C, on each release's final netlist with
extracted parasitics, in mW, from the project checks O21 to O23. The kit has
one set of extraction rules, so both corners read the same parasitics, and
the same activity. The SRAM figures rest on typical-only views, are the same
at both corners and are estimates.

| Figure | 2.0 SS | 2.1 SS | 2.2 SS | 2.0 TT | 2.1 TT | 2.2 TT |
|---|---|---|---|---|---|---|
| Full load, standard cells | 6.871 | 7.359 | 6.949 | 8.468 | 9.129 | 8.607 |
| Quarter load, standard cells | 2.645 | 2.953 | 2.713 | 3.098 | 3.529 | 3.221 |
| Idle, standard cells | 0.806 | 1.035 | 0.850 | 0.748 | 1.079 | 0.839 |
| Clock network at quarter load | 1.419 | 1.688 | 1.513 | 1.819 | 2.166 | 1.941 |
| Standard-cell leakage at quarter load | 0.232 | 0.200 | 0.201 | 0.026 | 0.020 | 0.020 |
| Quarter over full load (limit 40%) | 38.5% | 40.1%, open | 39.0% | 36.6% | 38.7% | 37.4% |
| Idle over full load (limit 15%) | 11.7% | 14.1% | 12.2% | 8.8% | 11.8% | 9.8% |
| SRAMs at full, quarter and idle (estimate) | 7.906, 3.140, 1.547 | 8.325, 3.245, 1.547 | 7.906, 3.140, 1.547 | as SS | as SS | as SS |

Release 2.1 misses the quarter-load limit at SS by 0.1 points, which
`signoff/pending` lists. Its core_clk tree holds 72 buffers ahead of any
gate, against 37 in release 2.0, and these run in every cycle of every
workload. Standard-cell leakage at SS is 8 to 10 times that at TT, so both
ratios rise from TT to SS by 1.4 to 2.9 points. Two attempts at the miss
are in record `runs/N1.rst`, section 5.

## Clock tree

Insertion delay from the clock port and skew at the sinks, in ps, from the
project's clock report on each release's final layout (runs O21 to O23).
Each arrival lies midway between the early and late arrival with 5% OCV.
Shift mode runs both trees from their own ports with the same figures.

| Release | Clock | Sinks | SS min / mean / max | SS skew | FF min / mean / max | FF skew |
|---|---|---|---|---|---|---|
| 2.0 | core_clk | 9,527 flops | 369.7 / 390.5 / 408.4 | 38.7 | 201.5 / 213.0 / 223.1 | 21.5 |
| 2.0 | core_clk | 14 SRAM clock pins | 387.7 / 392.4 / 396.8 | 9.1 | 209.9 / 211.3 / 213.0 | 3.0 |
| 2.0 | ctrl_clk | 707 flops | 396.9 / 400.9 / 402.9 | 6.0 | 218.5 / 221.3 / 223.1 | 4.6 |
| 2.1 | core_clk | 9,527 flops | 383.1 / 403.0 / 419.1 | 36.0 | 215.9 / 226.2 / 235.1 | 19.2 |
| 2.1 | core_clk | 14 SRAM clock pins | 398.3 / 416.0 / 435.5 | 37.2 | 221.7 / 232.6 / 241.5 | 19.8 |
| 2.1 | ctrl_clk | 707 flops | 414.3 / 421.4 / 424.9 | 10.6 | 229.8 / 232.2 / 236.3 | 6.5 |
| 2.2 | core_clk | 9,527 flops | 397.8 / 420.0 / 437.9 | 40.1 | 220.8 / 232.0 / 243.3 | 22.5 |
| 2.2 | core_clk | 14 SRAM clock pins | 411.3 / 422.3 / 428.7 | 17.4 | 226.9 / 231.1 / 234.0 | 7.0 |
| 2.2 | ctrl_clk | 707 flops | 426.5 / 437.5 / 440.0 | 13.5 | 236.7 / 240.4 / 244.0 | 7.4 |

## Build and test

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on release 2.0 and its lock, design and bench checks on releases 2.1
and 2.2, synthesis, the layout through detailed placement with its checks,
the equivalence proofs, the early sign-off on the placed design and the
floorplan check, the 1 GHz grade's placement with the early sign-off on it,
and the derivative's placement with its checks (the power sources against
its bumps among them), early sign-off and floorplan check at its own
outline. `.ci/run` installs what it needs and calls it (15 steps, 19 minutes of steps on a clean clone of 194e441 while sign-off runs shared the machine).

`make` builds the patched sources in `build/reset/src` and the three
layouts: release 2.0 to `build/pnr/6_final.*` (GDS, DEF, netlist, SPEF per
corner, picture) through floorplan, placement, clock tree, routing, the
timing ECO stage and finish, release 2.1 to `build/grade/pnr/6_final.*`
(`make grade`) and release 2.2 to `build/compact/pnr/6_final.*` (`make
compact`). `make reference` builds release 1.0's floorplan from the frozen
RTL, the start of every `[frozen]` table. `make signoff` signs off the three
configurations, the 1 GHz grade and the derivative side by side and then
the 937.5 MHz grade, and runs the project's own checks on all three beside
the last one. It fails while `signoff/pending` lists a miss of the own
checks, as it does for release 2.1's quarter-load power at SS. `make
release` runs the release bars on the three, and `make record`, `make
grade-record` and `make compact-record` renew their figures in
`runs/signoff.csv`, one at a time. `make views` writes the hand-off views of
the three in `build/pnr/views`, `build/grade/pnr/views` and
`build/compact/pnr/views` (LEF, Liberty at SS, TT and FF and in shift mode
at SS and FF, SDC per mode and corner, SPEF, netlist, GDS) with their
checks, after `make signoff`. Release 2.1's LEF is held to release 2.0's, and
release 2.2's to release 2.0's pins, layers, edges and order in its own
outline. `make bench` runs the testbench on the patched RTL,
`make compact-global-route` judges the derivative's floorplan at global
route, and `make model` runs the two Murphi models, outside CI. A stage is
rebuilt only when the content of its inputs changes. `build/` may be a link
to a cache folder.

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
