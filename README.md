# CLADDING-FSYNC

CLADDING-FSYNC is the eight-flow video frame synchronizer of a broadcast IP-to-SDI gateway, in IHP SG13G2 at 133 MHz. It takes eight 720p60 4:2:2 10-bit SMPTE ST 2110-20 flows from a 10GbE MAC on a 128-bit AXI4-Stream, keeps three frames of each flow in external DRAM through a 256-bit AXI4 port, and plays every flow out as a 20-bit raster genlocked to the station's reference frame pulse, dropping or repeating a whole frame when a sender drifts. It is one flat block with twelve SRAM macros, to be signed off for static IR drop under a power-virus load.

![Routed block](runs/routed_release.png)

The block is **not signed off**. Release 1.0 was declared on commit f2e1e3e, in work whose commits did not reach this repository's main line, because the CI of that stop failed on the mutant check; their content came back as the commits 3680215 to 71b0721, which also carry the later three-round ECO work, and no `v1.0` tag exists here. The release run's `make signoff` ran whole from a clean checkout on 22 December 2026 (synthesis to GDS, both ECO rounds, the hand-off views, the whole `signoff` run with `--record` and the project's own checks, `runs/16_release_run.rst`). The verdict of its `signoff` run is `SIGNOFF FAIL fsync (not signed off): 24 passed; failed: slack; open: mutants, antenna, electrical`, and every own check passed. `slack` failed only on a stale pending row for hold, which has been removed, so with the present `signoff/pending` the same results read as open. Setup misses by 0.264 ns on 37 endpoints at the slow corner, one pin is over capacitance by 3.9 fF, four nets break the antenna rule and the main bench catches 25 of 30 mutants against a bar of 26. Each of these stands in `signoff/pending` with its cause.

## Targets and results

Figures from the runs named in the last column; the records are in `runs/`. Timing is sign-off's, on its own extraction, 5% OCV and the limits' uncertainty.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist` | met at every corner | -0.264 ns at the slow corner, 37 of 41,898 endpoints, TNS -3.22 ns (worst `u_ingress_ram[1]` `B_DOUT[29]` to `u_collar.captured[29]`, whose SRAM read clock lags its input registers by 0.072 ns); +1.389 ns typical, +2.125 ns fast | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Setup, `shift` (every clock 40 ns) | met | +23.899 ns at the slow corner | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Hold, every mode | met at every corner | +0.066 ns slow, +0.035 ns typical, +0.003 ns fast; reset removal met | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Clock slew and port register skew | 150 ps at typical; within 0.5 ns of the mean | 93.9 ps; port register skew at the slow corner 0.441 ns on `core_clk`, 0.311 ns on `net_clk`, 0.378 ns on `vid_clk`, none over | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| SRAM clock ahead of its input registers | about 0.5 ns (plan, design review R11) | -0.072 to 0.616 ns over 32 pins (ECO's extraction) | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Slew, capacitance and fanout limits | none over | slew and fanout met; 1 pin over capacitance at the slow corner (`u_parser.u_sequence.seen[1]` Q, 303.9 fF against 300) | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Router violations, global route overflow, routing rules | none | 0, 0 and 6 of 6 | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Antennas | none | 4 nets over the ratio (worst 353.47 against 200 on Metal3) | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| DRC, LVS | clean | DRC 0 markers from 590 rules without the deck's extra rules, LVS clean (11 of 11); the extra rules were not run on this layout | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Static IR drop per rail at the virus power | at most 1.6% (19.2 mV) | VDD 0.941% (11.3 mV), VSS 0.944% (11.3 mV), both at the core clock's delay buffers in the west logic (`runs/ir_vdd_release.png`, `runs/ir_vss_release.png`) | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Virus power | none stated | 219.4 mW: clock 85.4, sequential 74.5, SRAMs 40.0, combinational 19.5; an estimate, since the SRAM model is typical-only | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Idle standard-cell power | at most 15% of the workload's | 19.26 mW idle against 175.27 mW workload, 11.0% (10.7% with clock pins counted once) | `scripts/power_ratio.sh` in the release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Payload throughput, sustained workload | at least 8.8 Gb/s | 8.854 Gb/s | bench `+test=workload`, release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst`; the same on the shortened bench, `signoff run --only lock,design,bench`, 06:36 on 22 December (commit 54a7c77) |
| Bench runs on RTL and on both netlists | all pass | 17 of 17 bench items on the RTL; gatesim 24 of 24 | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Final netlist against synthesis | proved equal | proved (equiv, 6 of 6) | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Memory BIST on the final netlist | passes | passes, including the two armed coupling faults (gatesim, `+test=bist`) | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Line and branch coverage | 90% each | 96.9% lines, 94.5% branches, by the main bench alone | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst`; the same on the shortened bench, `signoff run --only coverage` of 06:38 on 22 December (commit 54a7c77) |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control | 25 of 30 (83.3%) in the `signoff` run of `make signoff` and 26 of 30 (86.7%) in the `--release` run, by the main bench alone, the difference being whether the prover settles mutant 0 as equivalent within its minute; 19 of 20 (95%) in control in both | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst`; CI run of 10:09 on 22 December, 26 of 30 |
| First write beat after grant | within 5 core cycles | passes | `scripts/w_latency.sh` in the release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Scan shift through all eight chains | every chain returns its pattern | all eight chains return their pattern on the final netlist | `scripts/scan_shift.sh` in the release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Control outputs after reset, four-state | none unknown | none unknown on the final netlist | `scripts/reset_xcheck.sh` in the release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Cells | about 31,000 planned; ceiling 62,000 | 83,688 without buffers at synthesis, 107,819 after placement repair, 125,348 placed cells on the final layout | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Outline, frozen | 1.4:1, 52% starting utilization with macros | die 2,880.96 x 2,060.10 um (5,935,066 um2), core 2,861.76 x 2,044.98 um; 51.3% at start, 54.7% after placement, 60.8% on the final layout | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |
| Band density after placement | at most 65% | 48.4% west, 51.0% aligner, 47.4% ingress, 50.1% read-ahead | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst`, detailed placement |
| `OUT_FIFO_DEPTH` | 4 to 12, at or above the derived floor | 7, the floor | video output plan |
| Run time of `make signoff` | under 5 h | 2 h 58 min at 10 threads, counting the `signoff` run once | release run, `make signoff` of f2e1e3e, `runs/16_release_run.rst` |

## Release 1.0

| Item | Result |
|---|---|
| Commit | f2e1e3e (not in this repository's history; its content is in 3680215 to 71b0721 with later work), no tag |
| `make signoff` | failed: `SIGNOFF FAIL fsync (not signed off): 24 passed; failed: slack; open: mutants, antenna, electrical`; own checks PASS |
| `signoff run signoff/fsync.toml --release` | failed: `SIGNOFF FAIL fsync (not signed off): 25 passed; failed: mutants, antenna, slack, electrical`, run alone on the release build after the `signoff` run, 09:19 to 09:56 on 22 December |
| Pending rows | `fsync:slack:setup/*`, `fsync:electrical:*`, `fsync:antenna:nets`; `fsync:mutants` was removed after the release (see below) |
| Hand-off views | GDS, LEF, netlists with and without supply pins, SPEF, Liberty and `_min` Liberty for slow, typical and fast, SDC for `func`, `shift` and `bist`, built by `make handoff` from the release build; `scripts/check_handoff.sh` passed 92 checks |

The `--release` run found the same setup, capacitance and antenna misses. It judged the mutants differently: its prover settled one survivor more as equivalent (3 against 2), so the main bench's 26 of 30 met the bar, and the check failed only because `fsync:mutants` then had nothing under it. The prover stops each mutant after about a minute, and the `make signoff` run, with the hand-off views and own checks beside it, settled one fewer; The same 26 of 30 came out of the CI run of 10:09 on the present main, so the `fsync:mutants` row was removed after the release: `signoff` fails a row with nothing under it. Mutant 0 (a flow 4 clear that keeps the failed flags, `rtl/fsync_frame_pointers_flow.sv:300`) is the one that the prover settles only when it finishes within its minute, so a run on a heavily loaded machine can still read 25 of 30 and fail the bar. Nothing else differed between the two runs.

## After release 1.0: three ECO rounds

A third routed ECO round (commit 83ae25e) repairs on the extraction of the second round's route, the last round repairs load with a 20% margin, and each round repeats its antenna check and diode route up to three times. `make signoff FSYNC_THREADS=10 JOBS=8` ran from a clean clone on 22 December: the stages through the detailed route from 950911d, whose stage inputs are the same, and the three ECO rounds, the final database, the hand-off views, the `signoff` run with `--record` (started 17:20) and the own checks from 83ae25e (`runs/18_three_eco_rounds.rst`, picture `runs/routed_three_rounds.png`). Its verdict was `SIGNOFF FAIL fsync (not signed off): 24 passed; failed: mutants, antenna; open: slack, electrical`, with every own check passing, and `antenna` failed only on its stale pending row. Its figures, against the release run's:

| Target | Release run (f2e1e3e) | Three ECO rounds (83ae25e) |
|---|---|---|
| Setup, slow corner, `func` and `bist` | -0.264 ns, 37 endpoints, TNS -3.22 ns | -0.167 ns, 89 of 41,898 endpoints, TNS -5.40 ns (worst `u_aligner.state[35]` to `u_aligner.g_partial[4].partial_q[31]`) |
| Hold, every corner | met, +0.003 ns fast | met (`slack` passes every hold item) |
| Electrical | 1 pin over capacitance | 2 pins: `u_ingress_ram[0]` `B_ADDR[7]` edge 0.5962 ns against 0.5952; `u_readahead_ram[0]` `A_DOUT[1]` 64.93 fF against 64 |
| Antennas | 4 nets | 0 (`antenna` failed only on the stale pending row, since removed) |
| Clocks, routing, DRC (without extra rules), LVS, IR | pass | pass; IR worst 11.3 mV, 0.94% VDD and 0.95% VSS |
| Mutants, all modules | 25 of 30 (`make signoff`), 26 of 30 (`--release`) | 25 of 30 (mutant 0 undecided within the prover's minute, on a machine loaded by the hand-off views and own checks) |
| Flow run time | 2 h 22 min | 5 h 47 min, with two CI dry runs beside it; each detailed route of an ECO round took 1,150 to 1,380 s |

The pending rows `fsync:slack:setup/*` and `fsync:electrical:*` now give this run's figures, and `fsync:antenna:nets` was removed. The targets table above still gives the release run.

## After the three rounds: detoured clock nets and a last ECO step

A last ECO step (`flow/eco_last.tcl`, stage `12_eco_last`) now follows the three rounds. It routes again the clock nets whose wires detour, clocks later the leaves whose registers capture setup misses (as far as the paths that those registers launch and the hold of their inputs allow), and buffers SRAM pins within 3% of their slew limit or 5% of their load limit (Implementation, "Last step"). `make signoff FSYNC_THREADS=10 JOBS=8` ran from a clean clone on the evening of 22 December, with the stages through the detailed route from 71b0721 and the ECO stages from the commits that add them (`runs/19_leaf_clocks.rst`). Its first ECO round sized up a clock sink buffer whose net then came back from the router on Metal2 and Metal3 with 0.487 pF over 420 um, and 17 clock nets in all were detoured, so 237 registers of the shared branch were clocked up to 1.2 ns late. No later round touched those nets, and the first version of the last step (6449169) took their wires off but kept their global routes, so the router laid the same detours. Its sign-off (22:53 to 23:35) read `SIGNOFF FAIL fsync (not signed off): 25 passed; failed: electrical; open: mutants, slack`:

| Target | Three ECO rounds (83ae25e) | Last step, first version (6449169) |
|---|---|---|
| Setup, slow corner, `func` and `bist` | -0.167 ns, 89 endpoints, TNS -5.40 ns | -0.896 ns, 2,055 endpoints, TNS -636.2 ns (worst `u_aligner.state[35]` to `u_aligner.g_partial[4].partial_q[31]`, launched through the detoured net) |
| Hold, every corner | met | met, +0.071 ns fast |
| Electrical | 2 SRAM pins | none (`electrical` failed only on its pending row, since removed) |
| Antennas, clocks, routing, DRC (without extra rules), LVS, IR | pass | pass; IR 11.36 mV, 0.95% |
| Own checks | all pass | `make handoff` failed in `check_handoff.sh` (slow and typical hold models against their setup models, 1 and 7 lines, cause not traced), so the layout group of own checks did not run; ir_map and tap_currents pass |

On the detailed route's extraction of the same run, before any detour, clocking early capture leaves later took the repair view from -0.434 ns (TNS -80.17 ns) to -0.049 ns (TNS -0.11 ns) with 778 buffers on 368 leaves (a trial that ends before the route). A second version of the step (02757ec) also rejoined a pin of each detoured net, so that the incremental global route would lay it anew; its route left the same 18 nets detoured (setup -0.864 ns, TNS -589.20 ns, hold -0.048 ns in its own extraction), and it was taken out again, so the step on main is that of 6449169. The detours are open: neither taking their wires off nor marking them for the global router gave them a short route.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff lock`, then `signoff run --only lock,design,bench` alone, then `signoff run --only mutants,coverage` alone, then the flow through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. It took 998 s (16 min 38 s) from a clean clone of 71b0721 plus the mutant row with an empty HOME, started at 19:33 on 22 December beside a 10-thread `make signoff`, and ended `make test: all steps passed` with the mutant check open |
| `make bench` | The same `signoff` run of the design, bench, mutant and coverage checks |
| `make place` | Synthesis and the flow through detailed placement, with timing reports, the layout picture and a picture coloured by unit in `build/fsync/reports/` |
| `make route` | The flow on to the clock tree, global and detailed routing, the three ECO rounds on extracted wires (`12_eco1` on the detailed route, `12_eco2` on the first round's route, `12_eco` on the second round's route; only the nets that a round changes are routed again), a last step on the third round's route (`12_eco_last`: detoured clock nets routed again, early capture leaves clocked later, SRAM pins near their limits buffered), the final database and `build/fsync/final.gds` |
| `make handoff` | The hand-off views in `build/fsync/handoff/`: GDS, abstract LEF, netlists, SPEF, Liberty for each corner and the SDC of each mode, checked against each other |
| `make signoff` | Everything above from a clean checkout, the whole `signoff` run with `--record`, and the project's own checks (`scripts/own_checks.sh`). From a clean checkout of f2e1e3e at 10 threads the flow took 2 h 22 min and the `signoff` run with the hand-off views and own checks beside it 35 min (`runs/16_release_run.rst`); the machine's 47 GB do not hold a second `signoff` run beside it |
| `make model` | The two Murphi models of the frame buffer protocol (needs the Debian package `rumur`; outside CI) |
| `tb/run.sh [TEST...]` | The top-level bench without `signoff`, one log per run in `build/tb/` |

The project's own checks, each seen to fail on a bad input, are run by `make signoff` on the final layout: `scripts/check_floorplan.sh` (utilization, outline, macro orientation, pin sides and layers, supply taps, band density and the scan chains' structure), `scripts/scan_shift.sh` (a shift through all eight chains in Icarus on the final netlist), `scripts/reset_xcheck.sh` (a four-state simulation in which no control output may be unknown after reset), `scripts/power_ratio.sh` (idle against workload standard-cell power), `scripts/w_latency.sh` (grant to first W beat on the RTL bench), `scripts/ir_map.py` (the IR map pictures from `signoff`'s voltage files) and `scripts/check_handoff.sh`. A failing one must stand in `signoff/pending` under its own name. The design is flat, so there is no flat timing across a hierarchy to run.

`build/` holds every result and can be a link to a cache folder. Each flow stage saves its database (`build/fsync/1_synth.v`, `2_floorplan.odb` to `12_eco1.odb`, `12_eco2.odb`, `12_eco.odb` and `12_eco_last.odb`, `final.odb`) and reruns only when the content of its inputs changes. Detailed routing results repeat exactly only at the same thread count (`make route FSYNC_THREADS=N`, default 4); every record names the count it used.

The tools that the project needs are on the `chip` machine image: OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `rumur` comes from Debian.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, memories, clocks, resets, modes, floorplan, and the derivation of sizes and margins |
| `doc/interface.rst` | Ports, configuration packets, registers, reset behaviour, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review findings, their fixes, and the run that covers each |
| `runs/` | The table of runs and a record of each run that decided something |

## Open items

These are the misses of the release run (`runs/16_release_run.rst`) and the weaknesses known so far; the run with three ECO rounds (`runs/18_three_eco_rounds.rst`) changed the first three, as the section above says. `signoff/pending` lists each failing check with its figure.

- Setup misses by 0.264 ns on 37 endpoints at the slow corner. The five worst paths that sign-off reports end on the read-data capture registers of `u_ingress_ram[1]`. The read clock pin `B_CLK` of `u_ingress_ram[1]` lags its input registers by 0.072 ns after the ECO, because the clock tree stage hung it on a net whose driver is 777 um away and the ECO found no earlier net within 400 um. The ECO's second round now places a clock tap beside such a pin, fed from an earlier net of the same tree through a repeater; in the repair view of the release run's first-round database this took setup from -0.236 to +0.001 ns (`runs/15_eco_sram_taps.rst`), but it has not been routed or judged by `signoff`. The same tap at the clock tree stage would spare the ECO this work.
- One pin is over capacitance at the slow corner (`u_parser.u_sequence.seen[1]` Q, 303.9 fF against 300). The ECO's own extraction read no miss on it; the net has not been traced.
- Antennas: 4 nets. Round 2's detailed route left 17 nets over the ratio, and its diode route left these 4. Diodes chosen on the global routes before the detailed route catch 11 of the 17 (`runs/15_eco_sram_taps.rst`).
- The DRC deck's extra rules were not run on the release layout: the run was stopped when the machine ran out of memory with three `signoff` runs side by side, and there was no time to run it again. `make drc-extra` runs them.
- Hold meets at every corner, but with 0.003 ns at the fast corner, after 1,587 hold buffers at the clock tree and 1,674 in the two ECO rounds.

- The frame pointer manager still sits in the west column. The placer's region support diverges (GPL-0305), and two ways of moving the unit to the ingress band's east end made placement timing worse (`runs/11_closure_run.rst`).
- `scripts/power_ratio.sh` counts only pins that take activity from the dump and prints each clock's period against the constraints (`runs/08_power_split.rst`). The 6.542 ns period read from an earlier dump did not reproduce, and OpenSTA may count a flip-flop's clock pin twice where the kit's Liberty has an internal power group without a `when` condition (idle 23.4 against workload 110.1 mW, 21.3%, with that read out), which rests on reading the Liberty and no second tool.
- Four or five mutants of the 'all' draw survive and no input at the ports can catch them: a flow's failed flags kept through a clear (mutant 0), the ingress capture register taking DOUT in every cycle (22), bit 1 of the pulse stretch count inverted (23), the answer FIFO's committed pointer without reset (24) and the configuration request tag without reset (26). `signoff`'s prover gives each mutant 20 CPU seconds on the whole block. It settled mutant 0 as equivalent in the `--release` run and the CI run of 10:09 on 22 December (26 of 30, the bar), but in none of the six runs since, and a copy of mutant 0's miter ran 300 CPU seconds under the same prover commands without a decision (19:27 on 22 December). The check therefore reads 25 of 30, and `fsync:mutants:all` stands in `signoff/pending`. `tb/formal/equivalent_mutants.py` proves 0, 23, 24 and 26 equivalent on their own modules, which `signoff` does not count. Mutant 22 shows only with BIST started in the middle of a packet, which the interface leaves undefined. One control mutant survives as well (19 of 20). It makes the raster take the vertical sync width in every cycle but the restart, which changes vsync only if a line start falls between a reference pulse that follows a write of `V_SYNC_WIDTH` and the raster restart two video cycles later, and no run places a pulse there.
- The bench's twelve runs took 13.2 s and 12.4 s of CPU under `signoff` at a load of 10.9 to 12.3, against the limit of 40 s and against 17.8 s and 17.3 s for the runs before they were shortened, measured alternately (runs of 06:36 to 06:38 on 22 December on commit 54a7c77, Run time under Verification in the plan); an earlier pair at a load of up to 13.2 gave 17.2 s and 14.6 s against 28.3 s and 33.3 s. `workload` and `sync`, which need nine completions for `LOCKED`, take about 43% of that. A flow disabled in active video flags UNDERRUN for the rest of the line, where the interface says a disabled flow is black; this was seen in the bench and not yet reviewed.
- The design has 2.7 times the planned cell count. The eight scan chains are unbalanced (3,213 flip-flops on each core chain against 323 on the net chain and 460 on the video chain).
- `flow/eco_last.tcl` repeats about 30 lines of `flow/eco.tcl` (recording cell places and net pins, legalizing only new cells, taking the wires off changed nets) and the global-route layer settings of the other routing stages. It was written as a stage of its own so that the ECO rounds kept their content stamps while a run was going; the shared part belongs in `flow/eco_procs.tcl`.
- `flow/clock_procs.tcl` still holds the procedure that moved late port registers to an earlier net (attempt 3 of the record), which no stage calls; it was left in place so that the running stages kept their content stamps.
