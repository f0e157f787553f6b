# FERRET-ISER

FERRET-ISER is the iSER target datapath engine of one 200 Gb/s port of a
storage array adapter. It takes SCSI Command PDUs from the transport engine as
RDMA Send payloads, checks them against the command window of each of 64
sessions, allocates one of 512 task slots, passes the command to the array's
command processor, splits each started task into RDMA Write or RDMA Read work
requests of up to 4 KB, and returns the SCSI Response in a Send with
Invalidate. It is one flat block in ASAP7 with 12 SRAM macros on a die of
193.59 x 161.19 um, in two speed grades with the same outline, pins and
function: 937.5 MHz (release 1.2, 59,726 placed instances) and 1 GHz
(release 1.3, 59,354 placed instances, and release 1.4, its clock ECO,
59,538). Release 1.5 is a compact derivative of the 937.5 MHz grade, with
the same function, ports, pin edges and pin order on a die of
178.74 x 149.04 um (61,253 placed instances).

![Routed layout of release 1.2, cells coloured by unit](runs/layout.png)

## Release 1.5

Release 1.5 is commit 63767fc: the compact derivative of the 937.5 MHz
grade, release 1.1's RTL and synthesis laid out anew in its own build
folder (`make compact`, `build/compact`) at 64% utilization, where release
1.2 sits at 54.19% (FERRET-ISER Specification, section 16). It keeps
release 1.2's clocks, modes, constraints, port budgets, ports, pin edges
and pin order. Its sign-off configuration, `signoff/ferret_iser_compact.toml`,
includes the locked compact limits and shared settings of its own with the
six bumps a rail that its floorplan writes, and holds the ports and the pin
order to release 1.2's final DEF. Releases 1.0 to 1.4 stay as they were and
still rebuild byte for byte.

![Routed layout of release 1.5, cells coloured by unit](runs/layout_compact.png)

The floorplan script takes the outline as a setting and places macros,
channels, pins, grid and bumps by the released rules, found by query. A
trial at the planned outline of 178.4 x 148.7 um was judged at global route
(record `runs/C1.rst`): no overflow, timing met after the routing stage's
repair, so the released macro arrangement stays. The outline was then fixed
from the routed instance area, measured by routing the trial through, at
178.74 x 149.04 um (26,639 um2). Three changes came out of the trials
(records `runs/C2.rst` and `runs/C3.rst`): each clock port gets a tree
buffer beside its pin before the clocks are related, since the port alone
gave 63.4 ps at the root buffer's input at TT; each port's own buffer is
held beside its pin, since a placement rebuffer 116 um away made the port's
shift-mode Liberty view 9.1 ps optimistic on hold; and the tree builder aims
at 50 ps of slew, since at 60 ps the task manager's leaves read up to
83.9 ps at TT. The tree has no twins, so none can be left early.

From a fresh clone of 63767fc into an empty build folder, `make signoff`
rebuilt the six layouts, each DEF byte for byte that of the working build,
and signed off the six configurations; `make release` gave SIGNOFF PASS
under the release bars on releases 1.2, 1.4 and 1.5; and `make views` wrote
and checked the views of all three, with release 1.5's LEF holding release
1.2's 1,488 pins in the same order on the same edges and layers. `make
signoff` took 112 minutes. The first `make release` and `make views` stopped
when the disk filled and were run again on the same build folder. The runs
and their durations are in record `runs/S53.rst`, and CI passed its 18
steps on a clean clone of 63767fc.

What the derivative saved and cost against release 1.2, from the sign-off
run S45 and the project's own checks O18 on release 1.5, and runs S19 and
O6 on release 1.2:

| Figure | Release 1.2 | Release 1.5 | Change |
|---|---|---|---|
| Die | 193.59 x 161.19 um, 31,205 um2 | 178.74 x 149.04 um, 26,639 um2 | -4,565 um2 (-14.6%) |
| Core | 29,690.8 um2 | 25,242.1 um2 | -4,448.7 um2 (-15.0%) |
| Utilization, cells, taps and macros | 54.19% | 64.04% | +9.85 points |
| Placed instances | 59,726 | 61,253 | +1,527 |
| Cell area | 8,464.4 um2 | 8,554.0 um2 | +89.6 um2 (+1.1%) |
| Signal wire | 515,197 um | 527,647 um | +2.4% |
| Setup slack, func, SS | +47.5 ps | +45.1 ps | -2.4 ps |
| Hold slack, FF | +8.1 ps | +14.3 ps | +6.2 ps |
| Standard-cell power at TT, full / quarter / idle | 8.217 / 3.064 / 0.780 mW | 8.213 / 3.049 / 0.835 mW | idle 10.2% of full (9.5%) |
| Sign-off power, full load | 16.148 mW | 16.154 mW | +0.006 mW |
| Static IR drop at 1.25 times full load, VDD / VSS | 1.05% / 1.07% | 1.35% / 1.39% | six bumps a rail for eight |
| Skew at the core_clk flops, SS / FF | 34.1 / 21.7 ps | 35.1 / 20.6 ps | |

The derivative meets every target of the specification's section 16: the outline within the
locked die band at 64% within 0.2 points, no overflow before detailed
routing, the clock tree within the skew allowance, the slew bar and the
detour limit from its first build, and `signoff/pending` empty. Open or
near a limit: the worst tree load lies 45.0 um out of its buffer's way, at
the limit of 45 um; utilization reads 64.04%, 0.16 points under the band's
top; the static drop rises by about a third with six bumps a rail. The
items open from earlier releases stay open (below).

## Release 1.4

Release 1.4 is commit 72da363: release 1.3, the 1 GHz grade, with clock
ECO 3, which brings the skew at the core_clk flops within the
specification's allowance of 42 ps at SS and 26 ps at FF (FERRET-ISER
Specification, section 15). It is
a scripted stage chain on release 1.3's routed database in `build/eco3`
(`make eco3`). Release 1.3 stays as it was and still rebuilds exactly.
The ECO adds cells only: its sign-off configuration,
`signoff/ferret_iser_1ghz_eco3.toml`, holds ports, pins, pin order,
outline, logic and the place of every cell to release 1.3's final DEF, so
the chip takes release 1.4 with new timing views only (`doc/integration.rst`,
section 14).

![Routed layout of release 1.4](runs/layout_1ghz_eco3.png)

The ECO groups the 9,526 core_clk flops by leaf net, times each group at SS
and FF on release 1.3's extraction, and sets a window that ends at the
latest group and is 38 ps wide at SS and 24 ps at FF. Each early branch gets
one RVT delay buffer where it leaves the shared tree (below its root gate
where one heads it, else at the input of its twin, gate or branch buffer),
the smallest that brings it into the window, with its lift capped by the
setup slack of the paths that it launches. Every twin of release 1.3 stays.
The delayed clock nets are then routed again, hold is repaired at 10 ps on
the ends that miss it, and release 1.0's finish stage closes the layout
(record `runs/E3.rst`).

From a fresh clone of 72da363 into an empty build folder (the flow at 4
threads, sign-off two configurations at a time), `make signoff` rebuilt the
five layouts, each DEF byte for byte that of the working build, and gave
SIGNOFF PASS for release 1.4 (run S33), release 1.2 (S34), release 1.3
(S35), release 1.0 (S36) and release 1.1 (S37), with the project's own
checks passing on releases 1.4 and 1.2 (O13, O14) and the skew check
failing on release 1.3 as its bad case. `make release` gave SIGNOFF PASS
under the release bars on releases 1.2 and 1.4 (S38, S39), and `make views`
wrote and checked their views (V8), with release 1.4's LEF equal to release
1.3's. Before the clone, run S32 (`make eco3-record`) recorded the ECO's
figures. The records are `runs/E3.rst` and `runs/S39.rst`.

What the ECO cost against release 1.3: 184 cells (50 delay buffers, 134 hold
buffers) and 17.6 um2 (cell area 8,437.8 um2, utilization 54.10%), setup at
SS +23.9 ps against +49.4 ps, and clock power at TT of 4.488, 2.024 and
0.693 mW at full load, quarter load and idle against 4.383, 1.975 and
0.671 mW (idle 10.1% and quarter load 37.5% of full load). Skew at the
core_clk flops went from 74.5 to 38.9 ps at SS and from 43.0 to 22.0 ps at
FF, and the core_clk port-register skew from 44.7 to 18.2 ps. The mean
arrival of the core_clk flops moved by 3.6 ps at SS and 2.0 ps at FF.

Closed at this release: the core_clk flop skew of release 1.3, and
`signoff/pending` is empty. Still open from earlier releases: flat timing
at the chip was not run, so the 6 ps of hold kept for it is an assumption;
the SRAM figures rest on typical-only views; equivalence is proved with
scan held off; the hand-off SDC is valid for one corner each; shift-mode
views cannot time the resets; the M8 and M9 straps are reachable only from
above; ECO 1's patch generator depends on the netlist's structure.

## Release 1.3

Release 1.3 is commit b424d88: the 1 GHz grade of the block, core_clk at
1.0 ns and ctrl_clk at 2.0 ns, beside the 937.5 MHz grade of release 1.2
(FERRET-ISER Specification, section 14). It is release 1.1's RTL and
testbench, synthesized and laid out anew at 1.0 ns in `build/grade`
(`make grade`) with release 1.0's floorplan, pin, macro, grid, bump and scan
scripts unchanged. Its sign-off configuration is
`signoff/ferret_iser_1ghz.toml`, whose `[frozen]` table holds its ports,
pins, pin order and outline to release 1.2's final DEF, so the grade is a
drop-in replacement; the chip changes only its SDC's periods and port
budgets (`doc/integration.rst`, section 13). Releases 1.0 to 1.2 are
unchanged and rebuild byte for byte.

![Routed layout of release 1.3](runs/layout_1ghz.png)

Release 1.2's routed layout timed at the grade's constraints failed setup
at 57 endpoints, by up to 26.6 ps, most of them on the session update from
the register file's read data to its write port (run W1). The grade's tree
step cures that path at its cause: each register file's write gate hangs on
its read gate's leaf net, so the two clocks share their path to that leaf,
and the write-data nets are held, so that the register file's hold delay
goes on the short inputs of the write-data mux. The path went from -26.6 to
+44.7 ps (runs A1 and A2). The tree step also gives a twin buffer to tree
nets over the slew bar and to loads out of their buffer's way, and the
routing stage sizes down cells with slack to stay in the utilization band
(runs A4, A7 and A8).

From a fresh clone of b424d88 into an empty build folder (the flow at 4
threads, sign-off at 8 jobs),
`make signoff` rebuilt all four layouts and gave SIGNOFF PASS for release
1.2 (run S22), the grade (S23), release 1.0 (S24) and release 1.1 (S25),
and ran the project's own checks on both grades (O8 on ECO 2's layout, O9
on the grade's). `make release` gave SIGNOFF PASS under the release bars on
both grades (S26, S27), and `make views` wrote and checked both grades'
views (V6). Before the clone, run S21 (`make grade-record`) added the
grade's figures to `runs/signoff.csv`. The records are `runs/W1.rst`,
`runs/A1.rst` to `runs/A8.rst` and `runs/S27.rst`.

What the grade cost against release 1.2: cell area 8,420.2 um2 against
8,464.4 um2 (utilization 54.04%), 1.8% SLVT cells (1,057 of 59,354), the
sign-off leakage row 1.5702 mW against 1.5700 mW, and 17.24 mW at full load
against 16.15 mW, 8.41 mW of it the SRAMs' estimate.

Open at this release: skew at the core_clk flops is 74.5 ps at SS and
43.0 ps at FF, over the specification's allowance of 42 ps and 26 ps
(section 14.5). The twin buffers of the tree step made the branches below
them up to 40 ps early, and a trial that balanced the twins alone still
left 70.6 ps. Timing and port skew pass with it (core_clk port-register
skew 44.7 ps at SS in functional mode against 50 ps), and it stood in
`signoff/pending` until release 1.4 closed it. The items that release 1.2
left open still stand.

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

The first table gives release 1.2, ECO 2's layout. Each figure names the commit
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

The 1 GHz grade is held to the same targets at its own periods and port
budgets (FERRET-ISER Specification, section 14.7), and release 1.4 to the
allowances of its clock ECO as well (section 15.2). The table gives release
1.4, layout E3 of record `runs/E3.rst`, from the release runs in a fresh
clone of commit 72da363 (record `runs/S39.rst`). Release 1.3's figures are in
`runs/S27.rst`.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup slack, SS, TT and FF, both modes | >= 0 | +23.9 ps (func, SS) | 72da363, S33 |
| Hold slack, SS, TT and FF, both modes | >= 0, 6 ps kept for the chip | +8.2 ps (func and shift, FF) | 72da363, S33 |
| Port-register skew, core_clk, func mode | <= 50 ps, aim 35 ps | 18.2 ps (SS) | 72da363, S33 |
| Clock-pin slew at TT, sign-off | <= 60 ps | 38.1 ps | 72da363, S33 |
| Skew at the core_clk flops, SS and FF | <= 42 ps, <= 26 ps | 38.9 ps, 22.0 ps | 72da363, O13 |
| Mean arrival of the core_clk flops against release 1.3, SS and FF | within 10 ps | +3.6 ps, +2.0 ps | 72da363, O13 |
| Register files' write clock ahead of read clock, SS | <= 10 ps | none ahead, write 0.7 ps after read | 72da363, O13 |
| Slew at every clock-tree pin at TT, own check | <= 60 ps | 56.1 ps, none over | 72da363, O13 |
| Tree loads out of their buffer's way, own check | <= 45 um | 37.6 um | 72da363, O13 |
| Static IR drop at 1.25 times full load, judged target | <= 3% | 1.14% (VSS), 1.14% (VDD), estimate | 72da363, O13 |
| Static IR drop at full load, sign-off | <= 2.4% | 0.94%, estimate | 72da363, S33 |
| DRC and LVS | clean | 0 markers, LVS 7 of 7 | 72da363, S33 |
| Ports, pins, pin order, outline, logic and placement of release 1.3 | unchanged | unchanged | 72da363, S33 |
| ECO 3: cells added, removed, resized, moved | <= 200, 0, 10, 0 | 184, 0, 0, 0 | 72da363, S33 |
| ECO 3: nets rerouted | <= 400 | 369 | 72da363, S33 |
| Utilization, cells, taps and macros over the core | 54% within 0.2 points | 54.10% | 72da363, O13 |
| Added leakage at TT, sign-off's leakage row | <= 0.35 mW | +0.0003 mW | 72da363, S33 |
| SLVT share of cells | <= 32% | 1.8% | 72da363, O13 |
| Commands per 1000 cycles | >= 125 | 194.5 | 72da363, S33 (run throughput) |
| Work requests per 1000 cycles | >= 1000 | 1000 | 72da363, S33 (run throughput) |
| Completion-to-response latency | <= 9 cycles | 7 | 72da363, S33 (run throughput) |
| Mutants caught, all and control | >= 85%, >= 70% | 90%, 75% | 72da363, S33 |
| Line and branch coverage | >= 90% | 99.3%, 98.1% | 72da363, S33 |
| Faults of ECO 1 caught by the bench | 2 of 2 | 2 of 2 | 72da363, S33 |
| Synthesized cells | <= 100,000 | 48,237 | 72da363, S33 |
| Idle over full-load standard-cell power | <= 15% | 10.1% | 72da363, O13 |
| Quarter over full-load standard-cell power | <= 40% | 37.5% | 72da363, O13 |
| Flops behind a functional clock gate | >= 95% | 99.8% | 72da363, O13 |
| SRAMs enabled or clocked in an idle cycle | none | none of 12 | 72da363, O13 |
| Scan chains that shift | 16 of 16 | 16 of 16, 10,229 flops | 72da363, O13 |
| Unknown control outputs after reset | none | none | 72da363, O13 |

The compact derivative is held to release 1.2's targets in its own
outline (FERRET-ISER Specification, section 16). The table gives release
1.5, layout C5 of record `runs/C3.rst`, from the release runs in a fresh
clone of commit 63767fc (record `runs/S53.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup slack, SS, TT and FF, both modes | >= 0 | +45.1 ps (func, SS) | 63767fc, S45 |
| Hold slack, SS, TT and FF, both modes | >= 0, 6 ps kept for the chip | +14.3 ps (func and shift, FF) | 63767fc, S45 |
| Port-register skew, core_clk and ctrl_clk, func mode | <= 53.3 ps, <= 106.7 ps | 18.4 ps, 8.6 ps (SS) | 63767fc, S45 |
| Clock-pin slew at TT, sign-off | <= 60 ps | 33.0 ps | 63767fc, S45 |
| Skew at the core_clk flops, SS and FF | <= 45 ps, <= 28 ps | 35.1 ps, 20.6 ps | 63767fc, O18 |
| Register files' write clock ahead of read clock, SS | <= 10 ps | none ahead, write 3.6 ps after read | 63767fc, O18 |
| Slew at every clock-tree pin at TT, own check | <= 60 ps | 56.6 ps, none over | 63767fc, O18 |
| Tree loads out of their buffer's way, own check | <= 45 um | 45.0 um | 63767fc, O18 |
| Static IR drop at 1.25 times full load, judged target | <= 3% | 1.39% (VSS), 1.35% (VDD), estimate | 63767fc, O18 |
| Static IR drop at full load, sign-off | <= 2.4% | 1.17% (VSS), 1.14% (VDD), estimate | 63767fc, S45 |
| DRC and LVS | clean | 0 markers, LVS 7 of 7 | 63767fc, S45 |
| Die area | 26,100 to 26,900 um2 | 26,639 um2 (178.74 x 149.04 um) | 63767fc, S45 |
| Utilization, cells, taps and macros over the core | 64% within 0.2 points | 64.04% | 63767fc, O18 |
| Utilization after placement | 60.0% to 64.2% | 61.1% | 63767fc, CI (compact-floorplan-check) |
| Global-route overflow before detailed routing | 0 | 0 (43 gcell edges over the adjusted capacity, all with free tracks) | 63767fc, C5 |
| Ports and pin order of release 1.2 | unchanged | unchanged | 63767fc, S45 |
| Power sources against the floorplan's bumps | 6 a rail, equal | 12 bump points agree | 63767fc, CI (compact-checks) |
| Commands per 1000 cycles | >= 125 | 194.5 | 63767fc, S45 (run throughput) |
| Work requests per 1000 cycles | >= 1000 | 1000 | 63767fc, S45 (run throughput) |
| Completion-to-response latency | <= 9 cycles | 7 | 63767fc, S45 (run throughput) |
| Mutants caught, all and control | >= 85%, >= 70% | 90%, 75% | 63767fc, S45 |
| Line and branch coverage | >= 90% | 99.3%, 98.1% | 63767fc, S45 |
| Faults of ECO 1 caught by the bench | 2 of 2 | 2 of 2 | 63767fc, S45 |
| Synthesized cells | <= 100,000 | 47,227 | 63767fc, S45 |
| SLVT share of cells | <= 32% | 2.5% | 63767fc, O18 |
| Idle over full-load standard-cell power | <= 15% | 10.2% | 63767fc, O18 |
| Quarter over full-load standard-cell power | <= 40% | 37.1% | 63767fc, O18 |
| Flops behind a functional clock gate | >= 95% | 99.8% | 63767fc, O18 |
| SRAMs enabled or clocked in an idle cycle | none | none of 12 | 63767fc, O18 |
| Scan chains that shift | 16 of 16 | 16 of 16, 10,229 flops | 63767fc, O18 |
| Unknown control outputs after reset | none | none | 63767fc, O18 |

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

The 1 GHz grade's workload power at TT on its final netlist, in mW, from
run O9 at commit b424d88 (the same figures as run O7 on the working build).

| Figure | Full load | Quarter load | Idle |
|---|---|---|---|
| Activity window | 40,000 cycles (40,000 ns) | 44,000 cycles (44,000 ns) | 44,028 cycles (44,028 ns) |
| Clock network (clock gates included) | 4.383 | 1.975 | 0.671 |
| Registers | 2.661 | 0.864 | 0.169 |
| Combinational logic | 1.815 | 0.455 | 0.018 |
| Standard-cell leakage | 0.023 | 0.024 | 0.025 |
| Standard cells | 8.882 | 3.318 (37.4%, limit 40%) | 0.883 (9.9%, limit 15%) |
| SRAMs (estimate) | 8.325 | 3.245 | 1.547 |

Release 1.4's workload power at TT on its final netlist, in mW, from run
O12 on the working build. The 50 clock delay buffers add 0.105 mW to the
clock network at full load, 0.049 mW at quarter load and 0.022 mW in idle.

| Figure | Full load | Quarter load | Idle |
|---|---|---|---|
| Activity window | 40,000 cycles (40,000 ns) | 44,000 cycles (44,000 ns) | 44,028 cycles (44,028 ns) |
| Clock network (clock gates included) | 4.488 | 2.024 | 0.693 |
| Registers | 2.661 | 0.864 | 0.169 |
| Combinational logic | 1.817 | 0.456 | 0.018 |
| Standard-cell leakage | 0.023 | 0.024 | 0.025 |
| Standard cells | 8.990 | 3.367 (37.5%, limit 40%) | 0.905 (10.1%, limit 15%) |
| SRAMs (estimate) | 8.325 | 3.245 | 1.547 |

Release 1.5's workload power at TT on its final netlist, in mW, from run
O18 in the release clone (the same figures as run O17 on the working
build).

| Figure | Full load | Quarter load | Idle |
|---|---|---|---|
| Activity window | 39,975 cycles (42,640 ns) | 43,972 cycles (46,904 ns) | 44,000 cycles (46,934 ns) |
| Clock network (clock gates included) | 3.914 | 1.763 | 0.627 |
| Registers | 2.491 | 0.810 | 0.160 |
| Combinational logic | 1.779 | 0.447 | 0.017 |
| Standard-cell leakage | 0.029 | 0.030 | 0.031 |
| Standard cells | 8.213 | 3.049 (37.1%, limit 40%) | 0.835 (10.2%, limit 15%) |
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

The 1 GHz grade's figures on its final layout (run O9). Its flop skew is
over the allowance of 42 ps at SS and 26 ps at FF, which release 1.4
closes.

| Clock | Sinks | SS min / mean / max | SS skew | FF min / mean / max | FF skew |
|---|---|---|---|---|---|
| core_clk | 9,526 flops | 305.4 / 354.8 / 379.9 | 74.5 | 162.6 / 192.5 / 205.6 | 43.0 |
| core_clk | 14 SRAM clock pins | 318.1 / 348.8 / 364.4 | 46.3 | 166.7 / 186.1 / 195.2 | 28.6 |
| ctrl_clk | 707 flops | 374.9 / 381.8 / 384.4 | 9.5 | 207.7 / 211.3 / 213.0 | 5.4 |
| Both, shift mode | 10,233 flops | 305.4 / 356.7 / 384.4 | 79.0 | 162.6 / 193.8 / 213.0 | 50.5 |

Release 1.4, clock ECO 3 on the 1 GHz grade, on its final layout (run
O12). Its flop skew is within the allowance.

| Clock | Sinks | SS min / mean / max | SS skew | FF min / mean / max | FF skew |
|---|---|---|---|---|---|
| core_clk | 9,526 flops | 339.9 / 358.4 / 378.8 | 38.9 | 182.9 / 194.5 / 204.9 | 22.0 |
| core_clk | 14 SRAM clock pins | 348.6 / 361.3 / 376.0 | 27.3 | 183.6 / 192.5 / 199.6 | 16.1 |
| ctrl_clk | 707 flops | 374.8 / 381.8 / 384.4 | 9.5 | 207.7 / 211.3 / 213.0 | 5.4 |
| Both, shift mode | 10,233 flops | 339.9 / 360.0 / 384.4 | 44.5 | 182.9 / 195.6 / 213.0 | 30.1 |

Release 1.5, the compact derivative, on its final layout (run O18). Each
clock port has a tree buffer beside its pin, and ctrl_clk five root
buffers, so its flops' mean lies 27.9 ps after core_clk's at SS.

| Clock | Sinks | SS min / mean / max | SS skew | FF min / mean / max | FF skew |
|---|---|---|---|---|---|
| core_clk | 9,526 flops | 349.6 / 368.1 / 384.7 | 35.1 | 191.3 / 202.2 / 211.9 | 20.6 |
| core_clk | 14 SRAM clock pins | 365.4 / 373.5 / 382.5 | 17.1 | 198.9 / 203.9 / 210.4 | 11.5 |
| ctrl_clk | 707 flops | 387.0 / 396.0 / 398.2 | 11.3 | 215.0 / 217.4 / 220.4 | 5.4 |
| Both, shift mode | 10,233 flops | 349.6 / 370.0 / 398.2 | 48.6 | 191.3 / 203.3 / 220.4 | 29.1 |

## Build and test

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on release 1.0 and its lock, design and bench checks on both ECO
configurations, on the 1 GHz grade, on clock ECO 3 and on the compact
derivative, synthesis, the layout through detailed placement with its
checks, the equivalence proofs, the early sign-off on the placed design,
the floorplan check, the grade's synthesis and placement with the early
sign-off on them, and the derivative's placement with its checks (the
power sources against its bumps among them), early sign-off and floorplan
check at its own outline. `.ci/run` installs what it needs and calls it (18
steps, about 15 minutes of steps on a clean clone of 63767fc).

`make` builds release 1.0's routed block to `build/pnr/6_final.*` (GDS,
DEF, netlist, SPEF per corner, picture) through floorplan, placement, clock
tree, routing, the timing ECO stage and finish, then ECO 1 on it to
`build/eco1/pnr/6_final.*` (release 1.1), and ECO 2 on that to
`build/eco2/pnr/6_final.*` (release 1.2). `make grade` builds the 1 GHz
grade (release 1.3) to `build/grade/pnr/6_final.*`, `make eco3` clock ECO 3
on it to `build/eco3/pnr/6_final.*` (release 1.4), and `make grade-whatif`
times release 1.2 at the grade's constraints. `make compact` builds the
compact derivative (release 1.5) to `build/compact/pnr/6_final.*`, and
`make compact-global-route` judges its floorplan at global route (overflow,
congestion map, cell density by region, worst paths). `make signoff` signs
off the six configurations, two at a time, and runs the project's own
checks on ECO 2's layout, on ECO 3's and on the derivative's beside them,
with the clock skew check first failing on release 1.3's layout and the
utilization check on the derivative at release 1.2's target, as their bad
cases. `make release` runs the release bars on releases 1.2, 1.4 and 1.5,
`make record`, `make grade-record`, `make eco3-record` and
`make compact-record` renew their figures in `runs/signoff.csv`, and
`make views` writes the hand-off views of releases 1.2, 1.4 and 1.5 in
`build/eco2/pnr/views`, `build/eco3/pnr/views` and `build/compact/pnr/views`
(LEF, Liberty at SS, TT and FF and in shift mode at SS and FF, SDC per mode
and corner, SPEF, netlist, GDS) with their checks, after `make signoff`.
Release 1.4's LEF is held to release 1.3's, and release 1.5's to release
1.2's pins, layers, edges and order in its own outline. `make own-checks` runs the own checks on release
1.0's layout, and fails there by design: its tree is release 1.1's, which
is the bad case of the clock detour check. In the same way
`make grade-own-checks` fails the clock skew check on release 1.3, its bad
case.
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
