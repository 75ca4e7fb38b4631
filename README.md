# CLADDING-FSYNC

CLADDING-FSYNC is the eight-flow video frame synchronizer of a broadcast IP-to-SDI gateway, in IHP SG13G2 at 133 MHz. It takes eight 720p60 4:2:2 10-bit SMPTE ST 2110-20 flows from a 10GbE MAC on a 128-bit AXI4-Stream, keeps three frames of each flow in external DRAM through a 256-bit AXI4 port, and plays every flow out as a 20-bit raster genlocked to the station's reference frame pulse, dropping or repeating a whole frame when a sender drifts. It is one flat block with twelve SRAM macros, to be signed off for static IR drop under a power-virus load.

![Routed block](runs/routed.png)

The block is **not signed off**. The full-size design is routed and streamed to GDS, and the whole `signoff` run of 13:20 fails on setup, hold, electrical limits, clock skew and slew, antennas and IR drop. Its verdict is SIGNOFF FAIL, with 23 checks passed, and its figures are in `runs/signoff.csv`. Each miss stands in `signoff/pending` and is described in `runs/04_first_signoff.rst`. The RTL is frozen at commit b093276 (see `doc/plan.rst`, RTL freeze).

## Targets and results

Figures from the runs named in the last column; the records are in `runs/`. Timing is sign-off's, on its own extraction, 5% OCV and the limits' uncertainty.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist` | met at every corner | -0.899 ns at the slow corner, 447 endpoints, TNS -50.81 ns (`core_clk`) | 13:20 whole sign-off, `runs/04_first_signoff.rst` |
| Setup, `shift` (every clock 40 ns) | met | met | 13:20 whole sign-off |
| Hold, every mode | met at every corner | -0.236 ns slow (66 endpoints), -0.280 ns typical (193), -0.286 ns fast (758) | 13:20 whole sign-off |
| Clock slew and port register skew | 150 ps at typical; within 0.5 ns of the mean | 481.8 ps on 59 clock pins; 0.98 ns on `core_clk` port registers | 13:20 whole sign-off |
| Slew and capacitance limits | none over | 79 pins over slew (BIST address pins of the SRAMs), 45 over capacitance at the slow corner | 13:20 whole sign-off |
| Router violations, global route overflow | none | 0 and 0 | 13:20 flow run |
| Antennas | none | 67 nets over the ratio | 13:20 whole sign-off |
| DRC, LVS | clean | clean (DRC with the extra rules took 3.2 hours; density not checked) | 13:20 whole sign-off |
| Static IR drop per rail at the virus power | at most 1.6% (19.2 mV) | VDD 3.03% (36.3 mV), VSS 2.98% (35.7 mV) | 13:20 whole sign-off, `runs/ir_vdd.png` |
| Virus power | none stated | 302.9 mW: clock tree buffers 154.5, flip-flops 90.6, SRAMs 40.0, other cells 17.8 (summed from `signoff`'s `power/instances.tsv`) | 13:20 whole sign-off |
| Idle standard-cell power | at most 15% of the workload's | 51.1 mW idle against 218.7 mW workload, 23.4% | `scripts/power_ratio.sh` on the final netlist, 17:03 |
| Payload throughput, sustained workload | at least 8.8 Gb/s | 8.849 Gb/s | bench `+test=workload` |
| Bench runs on RTL and on both netlists | all pass | 12 of 12 on RTL; every run on the synthesized and the final netlist from four starts | 13:20 whole sign-off (bench, gatesim) |
| Memory BIST on the final netlist | passes | passes (gatesim, `+test=bist`) | 13:20 whole sign-off |
| Line and branch coverage | 90% each | 97.0% lines, 94.6% branches | 13:20 whole sign-off |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control | 26 of 30 (86.7%), of which 25 (83.3%) by the main bench alone, and 16 of 20 (80%) in control | `signoff --only lock,design,bench,mutants,coverage`, 15:33 |
| First write beat after grant | within 5 core cycles | 4 cycles in all 19,047 bursts with a free credit | `scripts/w_latency.sh` |
| Scan shift through all eight chains | every chain returns its pattern | all eight chains (3,191 / 3,191 / 3,191 / 3,191 / 3,191 / 3,188 / 323 / 460 flip-flops) return their pattern | `scripts/scan_shift.sh` on `final.v` |
| Control outputs after reset, four-state | none unknown | none unknown | `scripts/reset_xcheck.sh` on `final.v` |
| Cells | about 31,000 planned; ceiling 62,000 | 89,615 without buffers at synthesis (2.9 times the plan; the size check allows 1.5 times the ceiling and passes); 125,919 placed cells after routing | 08:00 synthesis, 13:20 flow run |
| Outline, frozen | 1.4:1, 52% starting utilization with macros | die 2,880.96 x 2,060.10 um (5,935,066 um2), core 2,861.76 x 2,044.98 um (5,852,242 um2); 52.0% at start, 61.4% routed | 13:20 flow run |
| Band density at start | at most 65% | 24.0% west, 60.3% aligner, 53.8% ingress, 57.9% read-ahead | 08:00 placed run |
| `OUT_FIFO_DEPTH` | 4 to 12, at or above the derived floor | 7, the floor | video output plan |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff lock`, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | The same `signoff` run of the design, bench, mutant and coverage checks |
| `make place` | Synthesis and the flow through detailed placement, with timing reports and the layout picture in `build/fsync/reports/` |
| `make route` | The flow on to the clock tree, a first routing, the ECO on its extracted parasitics with the block routed again, the final database and `build/fsync/final.gds` |
| `make handoff` | The hand-off views in `build/fsync/handoff/`: GDS, abstract LEF, netlists, SPEF, Liberty for each corner and the SDC of each mode, checked against each other |
| `make signoff` | Everything above from a clean checkout, the whole `signoff` run with `--record`, and the project's own checks (`scripts/own_checks.sh`); it takes about four hours |
| `make model` | The two Murphi models of the frame buffer protocol (needs the Debian package `rumur`; outside CI) |
| `tb/run.sh [TEST...]` | The top-level bench without `signoff`, one log per run in `build/tb/` |

The project's own checks, each seen to fail on a bad input, are run by `make signoff` on the final layout: `scripts/check_floorplan.sh` (utilization, outline, macro orientation, pin sides and layers, supply taps, band density and the scan chains' structure), `scripts/scan_shift.sh` (a shift through all eight chains in Icarus on the final netlist), `scripts/reset_xcheck.sh` (a four-state simulation in which no control output may be unknown after reset), `scripts/power_ratio.sh` (idle against workload standard-cell power), `scripts/w_latency.sh` (grant to first W beat on the RTL bench), `scripts/ir_map.py` (the IR map pictures from `signoff`'s voltage files) and `scripts/check_handoff.sh`. A failing one must stand in `signoff/pending` under its own name. The design is flat, so there is no flat timing across a hierarchy to run.

`build/` holds every result and can be a link to a cache folder. Each flow stage saves its database (`build/fsync/1_synth.v`, `2_floorplan.odb` to `12_eco.odb`, `final.odb`) and reruns only when the content of its inputs changes. Detailed routing results repeat exactly only at the same thread count (`make route FSYNC_THREADS=N`, default 4); every record names the count it used.

The tools that the project needs are on the `chip` machine image: OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `rumur` comes from Debian.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, memories, clocks, resets, modes, floorplan, and the derivation of sizes and margins |
| `doc/interface.rst` | Ports, configuration packets, registers, reset behaviour, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review findings, their fixes, and the run that covers each |
| `runs/` | The table of runs and a record of each run that decided something |

## Open items

These are the misses of the 13:20 whole `signoff` run and the weaknesses known so far. `signoff/pending` lists each failing check with its figure.

- Setup misses by 0.899 ns and hold by up to 0.286 ns, because no repair has run on routed parasitics. An ECO on extracted parasitics reached its repair but stalled in incremental global routing, so it is not yet a stage of the flow. The clock tree stage should also repair against a larger margin.
- Slew at the SRAM BIST pins and load at the SRAM `DOUT` pins exceed their limits, because the BIST nets run from the west column to every macro and `DOUT` also drives the BIST comparison.
- `core_clk` port registers spread by 0.98 ns against 0.5 ns allowed, and 59 clock pins see up to 482 ps of slew at the typical corner. The tree is deep (about 3.8 ns of latency at the slow corner, 5,902 clock buffers, mostly sg13g2_buf_16), and its buffers take 154.5 mW, half of the virus power, which also drives the IR drop.
- 67 nets break the antenna ratio after detailed routing.
- Idle standard-cell power is 23.4% of the workload's against 15%, because the clock tree's buffers keep switching while the flows are idle.
- The DRC deck's extra rules take 3.2 hours on the 5.85 mm2 core, so a whole run takes about 3.2 hours on its own.
- Static IR drop is 3.0% on each rail against 1.6%. The straps carry the current about 1 mm from the edge taps, so the TopMetal1 straps must be wider or denser, which reruns the flow from the power grid.
- The design has 2.9 times the planned cell count and 2.5 times the planned standard-cell area. The largest parts are the aligner's per-flow partial words, the unpacker lanes, the scheduler's W buffer and the configuration unit's answer FIFO and read-back, and because no flip-flop of the kit has an enable, every held register also costs a multiplexer.
- The frame pointer manager sits in the west column, about 1.9 mm from the scheduler that it feeds. The plan draws it at the east end of the ingress band, which needs a placement region.
- The eight scan chains are unbalanced (about 3,190 flip-flops on each core chain against 323 on the net chain and 460 on the video chain).
- Mutant 0 of the 'all' draw (a flow's failed flags kept through a clear) is equivalent by hand, since a failed flag is read only while its buffer is being written and the allocation that starts that write clears it. The prover settles it within its minute on some runs and not on others. The march order bench kills the BIST direction survivor, so the score stays at 26 of 30 either way, but by the main bench alone it is 25 of 30 (83.3%), which is below the bar that binds at a release.
- Three other mutants of the 'all' draw survive: the ingress capture register's hold (the kit's model holds its output anyway), and two that were traced by hand as equivalent (the pulse stretch count and the answer FIFO's committed pointer, which the flush clears on the first edge). Four control mutants survive as well (16 of 20).
- The bench uses up to 46 s of its 40 s under `signoff` on a loaded machine. Two RTL assertions in the frame pointer manager fire if simulation starts from random flip-flop values before the first reset; the bench runs pass because the resets are asserted first.
- The hand-off views use the kit's nominal extraction rules for every corner, and the abstract's pin gaps and the Liberty's supply pins have not been tried at chip level.
