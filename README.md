# FERRET-ISER

FERRET-ISER is the iSER target datapath engine of one 200 Gb/s port of a
storage array adapter. It takes SCSI Command PDUs from the transport engine as
RDMA Send payloads, checks them against the command window of each of 64
sessions, allocates one of 512 task slots, passes the command to the array's
command processor, splits each started task into RDMA Write or RDMA Read work
requests of up to 4 KB, and returns the SCSI Response in a Send with
Invalidate. It is one flat block in ASAP7 at 937.5 MHz, with 59,261 placed
instances and 12 SRAM macros, 191.8 x 159.8 um.

![Routed layout](runs/layout.png)

The routed block gave SIGNOFF PASS at commit b72a7be (run S6, 29 checks
passed, 5 not applicable, twelve bench runs), and every project check of
`make signoff` met its target on the same layout (run O2, at 35154cb, whose
RTL and flow are unchanged since). The RTL is frozen at commit
62f31af. The outline for the frozen RTL (193.6 x 161.3 um at 54%) is given
in the specification, section 6.2. The floorplan has not been rebuilt at
that outline yet.

## Targets and results

Each figure names the commit and the run that made it. The runs are
described in `runs/runs.rst`. Figures that rest on the macros' typical-only
timing and power views are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup slack, SS, FF and TT, both modes | >= 0 | +40.6 ps (func, SS) | b72a7be, S6 |
| Hold slack, SS, FF and TT, both modes | >= 0 | +10.0 ps (func, FF) | b72a7be, S6 |
| Port-register skew | <= 53 ps | 14.5 ps | b72a7be, S6 |
| Clock-pin slew at TT | <= 60 ps | 37.9 ps | b72a7be, S6 |
| Static IR drop at full load | <= 2.4% | 0.79% | b72a7be, S6 |
| Static IR drop at 1.25 times full load | <= 3% | 1.87% (VSS), 1.73% (VDD) | 35154cb, O2 |
| DRC and LVS | clean | 0 markers, LVS 7 of 7 | b72a7be, S6 |
| Commands per 1000 cycles | >= 125 | 200 | b72a7be, S6 (bench run saturation, now the first phase of run throughput) |
| Work requests per 1000 cycles | >= 1000 | 1000 | b72a7be, S6 (bench run wr_rate, now the second phase of run throughput) |
| Completion-to-response latency | <= 9 cycles | 7 | b72a7be, S6 (bench run latency, now the third phase of run throughput) |
| Mutants caught, all and control | >= 85%, >= 70% | 90%, 75% | b72a7be, S6 |
| Line and branch coverage | >= 90% | 99.3%, 98.1% | b72a7be, S6 |
| Synthesized cells | about 50,000 | 47,311 | b72a7be, S6 |
| Utilization, cells, taps and macros over the core | 54% | 55.0% | b72a7be, S6 |
| Outline, width over height | 1.2 | 1.200 | b72a7be, S6 |
| SLVT share of cells | <= 32% | 2.2% | 35154cb, O2 |
| Full-load standard-cell power at TT | reference | 8.137 mW (16.07 mW with macros in S6) | 35154cb, O2 |
| Idle over full-load power | <= 15% | 9.9% | 35154cb, O2 |
| Quarter over full-load power | <= 40% | 36.6% | 35154cb, O2 |
| Flops behind a functional clock gate | >= 95% | 99.8% | 35154cb, O2 |
| SRAMs enabled or clocked in an idle cycle | none | none of 12 | 35154cb, O2 |
| Scan chains that shift | 16 of 16 | 16 of 16, 10,229 flops | 35154cb, O2 |
| Unknown control outputs after reset | none | none | 35154cb, O2 |

The scan chains are 14 on core_clk with 586 or 587 flops each and 2 on
ctrl_clk with 352 or 353. The full-load IR map is `runs/ir_map_VSS.png`
(the worse rail) and `runs/ir_map_VDD.png`.

## Build and test

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout through detailed placement with its checks,
the equivalence proofs, the early sign-off on the placed design and the
floorplan check. `.ci/run` installs what it needs and calls it.

`make` builds the routed block to `build/pnr/6_final.*` (GDS, DEF, netlist,
SPEF per corner, picture), `make views` the hand-off views in
`build/pnr/views` (LEF, Liberty at SS, TT and FF, SDC per mode), `make eco`
the ECO stage on the routed database, and `make signoff` the whole sign-off
followed by the project's own checks. `make model` runs the two Murphi
models, outside CI. A stage is rebuilt only when the content of its inputs
changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (the sign-off), the team's
synthesis, layout, simulation and equivalence tools (their versions and the
step each one runs are in `tools/README.rst`), OpenROAD and KLayout for the
pictures, the GDS merge and the IR map, Verilator, and rumur for the models.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, packet and descriptor formats, registers, resets
- `doc/pipeline.rst`: the units cycle by cycle
- `doc/verification.rst`: the testbench and the reference model
- `doc/models.rst`: the Murphi models of the session protocol and pipeline
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and the records of the runs
