# CLADDING-FSYNC

CLADDING-FSYNC is the eight-flow video frame synchronizer of a broadcast IP-to-SDI gateway, in IHP SG13G2 at 133 MHz. It takes eight 720p60 4:2:2 10-bit SMPTE ST 2110-20 flows from a 10GbE MAC on a 128-bit AXI4-Stream, keeps three frames of each flow in external DRAM through a 256-bit AXI4 port, and plays every flow out as a 20-bit raster genlocked to the station's reference frame pulse, dropping or repeating a whole frame when a sender drifts. It is one flat block with twelve SRAM macros, to be signed off for static IR drop under a power-virus load.

![Routed block](runs/routed_eco_rounds.png)

The block is **not signed off**. `make signoff` ran whole from a clean checkout of commit ab30d9b (synthesis to GDS, the hand-off views, the whole `signoff` run with `--record` and the project's own checks; `runs/05_clean_make_signoff.rst`). Since then the flow has gained a wider power grid, a wire model fitted to sign-off's extraction, a clock tree that keeps eight sinks a buffer, a detailed route to zero violations and an ECO in two rounds that routes again only the nets that it changes. The RTL has two revisions, each called for by a sign-off report: a BIST operation register in each SRAM wrapper (commit 09c43bd, for the slew at the SRAM BIST pins) and clock gates for the register banks written only on an event (commits 8ef7ea2 to b30b469, for idle power).

The latest layout is the ECO result of `runs/13_eco_rounds.rst`: the present RTL, routed in the clock balance run of `runs/12_clock_balance.rst` (flow of commit d0130a1), then taken through the ECO's first round (stage of commit a2a0970) and its second round and the final stage (commit c33381f, run by hand on the first round's database). A `signoff` run started at 21:57 judged every check on it but DRC, coverage and mutants. Port register skew, clock slew, LVS, routing rules, equivalence, the RTL proof, gate-level simulation, static IR drop and idle power now meet their targets. Setup misses by 0.524 ns on 54 endpoints (TNS -10.1 ns, from -80.6 ns on the bare detailed route), hold by 0.0085 ns on two endpoints at the fast corner, and one slew pin, five SRAM output pins over capacitance, 15 antenna nets and five mutants remain. DRC was run on the detailed route without the ECO and did not finish within sign-off's time-out. Each miss stands in `signoff/pending`.

## Targets and results

Figures from the runs named in the last column; the records are in `runs/`. Timing is sign-off's, on its own extraction, 5% OCV and the limits' uncertainty.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist` | met at every corner | -0.524 ns at the slow corner, 54 of 41,898 endpoints, TNS -10.13 ns: 41 capture registers of the ingress SRAMs' read data (worst `u_ingress_ram[1]` `B_DOUT[29]` to `u_collar.captured[29]`) and 13 of the aligner's partial-word registers; -0.434 ns and TNS -80.6 ns on the bare detailed route | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Setup, `shift` (every clock 40 ns) | met | met | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Hold, every mode | met at every corner | met at the slow and typical corners; -0.0085 ns at the fast corner on 2 endpoints (scan path `u_ingress_ram[0].u_collar.captured[30]` to `u_aligner.context_reg[197]/SCD`); reset removal met | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Clock slew and port register skew | 150 ps at typical; within 0.5 ns of the mean | both met at every corner and in every mode: port register skew at the slow corner 0.461 ns on `core_clk` (0 of 660 over), 0.319 ns on `net_clk` and 0.373 ns on `vid_clk` (the clock balance run's detailed route had 0.778 ns on `core_clk`, 183 over) | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Slew, capacitance and fanout limits | none over | fanout met; 1 pin over slew (`u_staging_ram[0]` `A_DIN[16]`, 0.648 ns against 0.595) and 5 SRAM `A_DOUT` pins over capacitance (up to 75.2 fF against 64) at the slow corner, 2 of them at the typical corner | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Router violations, global route overflow, routing rules | none | router 0 violations after both ECO rounds, global route overflow 0, sign-off's routing rules clean (6 of 6) | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Antennas | none | 15 nets over the ratio (worst 285.71 against 200), after 153 diodes in the ECO's second round | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| DRC, LVS | clean | LVS clean (11 of 11) on the ECO result and on the bare detailed route; DRC not run on the ECO result, and on the bare detailed route the deck's extra rules had not finished after 180 minutes (sign-off's time-out, now raised with `patience = 4`); both clean on the layout of the clean whole run | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst`; `signoff --only drc,lvs` of 18:50 on the detailed route |
| Static IR drop per rail at the virus power | at most 1.6% (19.2 mV) | VDD 0.94% (11.31 mV), VSS 0.95% (11.34 mV), both peaks in the west logic beside the core clock's delay chains (`runs/ir_vdd_eco_rounds.png`, `runs/ir_vss_eco_rounds.png`) | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Virus power | none stated | 219.6 mW: clock gates and clock tree buffers 85.8, flip-flops and latches 76.2, SRAMs 40.0, other cells 17.6; an estimate, since the SRAM model is typical-only | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` (summed from `signoff`'s `power/instances.tsv`) |
| Idle standard-cell power | at most 15% of the workload's | 19.34 mW idle against 175.57 mW workload, 11.0% (10.7% with the clock pins that OpenSTA counts twice taken out) | `scripts/power_ratio.sh` on the ECO result's `final.v` with the ECO's own typical extraction, 22:00, `runs/13_eco_rounds.rst` |
| Payload throughput, sustained workload | at least 8.8 Gb/s | 8.854 Gb/s (8.849 Gb/s with the earlier six-row line-rate frame) | bench `+test=workload`, `signoff` run of the design, bench, mutant and coverage checks, 05:48 |
| Bench runs on RTL and on both netlists | all pass | 12 of 12 on the RTL; every run on the synthesized netlist and on the ECO result's netlist (gatesim, 24 of 24) | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Final netlist against synthesis | proved equal | proved (equiv, 6 of 6) | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Memory BIST on the final netlist | passes | passes on the ECO result's netlist, including the two armed coupling faults (gatesim, `+test=bist`) | sign-off of 21:57 on the ECO result, `runs/13_eco_rounds.rst` |
| Line and branch coverage | 90% each | 96.9% lines, 94.5% branches, the same by the main bench alone (96.8% and 94.5% before the bench was shortened again) | `signoff` run of 05:48; run of 03:34; clean whole run |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control | 25 of 30 (83.3%), all by the main bench, and 19 of 20 (95%) in control, on the bank-gate RTL; four of the five survivors proved equivalent by `tb/formal/equivalent_mutants.py`, which `signoff` does not count | `signoff run --only mutants`, 19:42 |
| First write beat after grant | within 5 core cycles | 4 cycles in all 14,458 bursts with a free credit (19,047 with the earlier short geometry) | `scripts/w_latency.sh`, 03:57 |
| Scan shift through all eight chains | every chain returns its pattern | all eight chains return their pattern on the closure run's `final.v` | `scripts/scan_shift.sh` on the closure run, between 08:09 and 08:38 |
| Control outputs after reset, four-state | none unknown | none unknown on the closure run's `final.v` | `scripts/reset_xcheck.sh` on the closure run, between 08:09 and 08:38 |
| Cells | about 31,000 planned; ceiling 62,000 | 83,688 without buffers at synthesis of the present RTL, 107,819 after placement repair, 123,539 placed cells after detailed routing and 124,723 after the ECO (the BIST revision had 89,694 and 129,249) | clock balance run, `runs/12_clock_balance.rst`; ECO, `runs/13_eco_rounds.rst` |
| Outline, frozen | 1.4:1, 52% starting utilization with macros | die 2,880.96 x 2,060.10 um (5,935,066 um2), core 2,861.76 x 2,044.98 um (5,852,242 um2), held by the floorplan script; 51.3% at start, 60.2% after detailed routing and 60.6% after the ECO | clock balance run; ECO, `runs/13_eco_rounds.rst` |
| Band density after placement | at most 65% | 48.4% west, 51.0% aligner, 47.4% ingress, 50.1% read-ahead | clock balance run, detailed placement |
| `OUT_FIFO_DEPTH` | 4 to 12, at or above the derived floor | 7, the floor | video output plan |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff lock`, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | The same `signoff` run of the design, bench, mutant and coverage checks |
| `make place` | Synthesis and the flow through detailed placement, with timing reports, the layout picture and a picture coloured by unit in `build/fsync/reports/` |
| `make route` | The flow on to the clock tree, global and detailed routing, the two ECO rounds on extracted wires (`12_eco1` on the detailed route, `12_eco` on the first round's route; only the nets that a round changes are routed again), the final database and `build/fsync/final.gds` |
| `make handoff` | The hand-off views in `build/fsync/handoff/`: GDS, abstract LEF, netlists, SPEF, Liberty for each corner and the SDC of each mode, checked against each other |
| `make signoff` | Everything above from a clean checkout, the whole `signoff` run with `--record`, and the project's own checks (`scripts/own_checks.sh`); from a clean checkout of ab30d9b it took 6 h 43 min on a loaded machine (the DRC deck 3.3 h); in the clock balance run global placement took 14 min at 8 threads, the clock tree 61 min, global route 16 min and detailed routing 73 min at 10 threads; the ECO's first round took 55 min at 10 threads and its second 48 min at 11 |
| `make model` | The two Murphi models of the frame buffer protocol (needs the Debian package `rumur`; outside CI) |
| `tb/run.sh [TEST...]` | The top-level bench without `signoff`, one log per run in `build/tb/` |

The project's own checks, each seen to fail on a bad input, are run by `make signoff` on the final layout: `scripts/check_floorplan.sh` (utilization, outline, macro orientation, pin sides and layers, supply taps, band density and the scan chains' structure), `scripts/scan_shift.sh` (a shift through all eight chains in Icarus on the final netlist), `scripts/reset_xcheck.sh` (a four-state simulation in which no control output may be unknown after reset), `scripts/power_ratio.sh` (idle against workload standard-cell power), `scripts/w_latency.sh` (grant to first W beat on the RTL bench), `scripts/ir_map.py` (the IR map pictures from `signoff`'s voltage files) and `scripts/check_handoff.sh`. A failing one must stand in `signoff/pending` under its own name. The design is flat, so there is no flat timing across a hierarchy to run.

`build/` holds every result and can be a link to a cache folder. Each flow stage saves its database (`build/fsync/1_synth.v`, `2_floorplan.odb` to `12_eco1.odb` and `12_eco.odb`, `final.odb`) and reruns only when the content of its inputs changes. Detailed routing results repeat exactly only at the same thread count (`make route FSYNC_THREADS=N`, default 4); every record names the count it used.

The tools that the project needs are on the `chip` machine image: OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `rumur` comes from Debian.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, memories, clocks, resets, modes, floorplan, and the derivation of sizes and margins |
| `doc/interface.rst` | Ports, configuration packets, registers, reset behaviour, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review findings, their fixes, and the run that covers each |
| `runs/` | The table of runs and a record of each run that decided something |

## Open items

These are the misses of the `signoff` run of 21:57 on 21 December on the ECO result (`runs/13_eco_rounds.rst`), and the weaknesses known so far. `signoff/pending` lists each failing check with its figure.

- Setup misses by 0.524 ns on 54 endpoints. 41 are the capture registers of the ingress SRAMs' read data. The read clock pin of `u_ingress_ram[1]` arrives at 5.98 ns, 0.36 ns after its input registers, where the tree stage hangs the other SRAM clock pins up to 0.6 ns ahead of theirs (review finding R11); its read takes 5.67 ns, and its capture registers are clocked at 4.38 ns. Hanging that pin earlier is the first fix to try; it was not tried yet. The other 13 are the aligner's partial-word registers.
- Hold misses by 0.0085 ns at the fast corner on two scan paths into the aligner's context registers. The ECO's second round repaired hold to +0.050 ns in its own view, and its extraction read the same miss as sign-off.
- Port register skew meets, but only through the ECO: its first round hung late leaves higher up the tree and overloaded the tree's four-drive pair buffers (81 port registers over on its route), and its second round sized up 95 clock buffers and hung 16 more leaves. The clock tree stage still measures port registers against their own mean, not the mean of all sinks that sign-off uses, and a trial with the right mean did not help at global route (217 over), since padding cannot make the late shared storage branch earlier (`runs/13_eco_rounds.rst`). Sizing up the clock buffers cost about 0.1 ns of setup in the second round.
- Antennas: 15 nets. The second round's diodes went in on the first round's wires, and the nets that it routed again are only checked afterwards.
- One SRAM input pin misses slew (0.648 ns against 0.595) and five SRAM `A_DOUT` pins miss capacitance (up to 75.2 fF against 64); the repair does not buffer them.
- DRC was not run on the ECO result. On the bare detailed route the deck's extra rules had not finished after sign-off's 180 minutes; `patience = 4` in `signoff/fsync.toml` now allows 240.
- The ECO result was judged with the final stage, GDS and picture run by hand, since `make` has no stamp for the first round's database of that run; a `make route` from the present flow runs both rounds again.
- The frame pointer manager still sits in the west column. The placer's region support diverges (GPL-0305), and two ways of moving the unit to the ingress band's east end made placement timing worse (`runs/11_closure_run.rst`).
- `scripts/power_ratio.sh` counts only pins that take activity from the dump and prints each clock's period against the constraints (`runs/08_power_split.rst`). The 6.542 ns period read from an earlier dump did not reproduce, and OpenSTA may count a flip-flop's clock pin twice where the kit's Liberty has an internal power group without a `when` condition (idle 23.4 against workload 110.1 mW, 21.3%, with that read out), which rests on reading the Liberty and no second tool.
- Five mutants of the 'all' draw survive on the bank-gate RTL and no input at the ports can catch them: a flow's failed flags kept through a clear (mutant 0), the ingress capture register taking DOUT in every cycle (22), bit 1 of the pulse stretch count inverted (23), the answer FIFO's committed pointer without reset (24) and the configuration request tag without reset (26). `tb/formal/equivalent_mutants.py` proves 0, 23, 24 and 26 equivalent on their own modules, which `signoff` does not count, so the score is 25 of 30 (83.3%) by the main bench, below the bar of 85%. `signoff`'s prover stops each of them after 42 s of CPU, also with `patience = 10`. One control mutant survives as well (19 of 20). It makes the raster take the vertical sync width in every cycle but the restart, which changes vsync only if a line start falls between a reference pulse that follows a write of `V_SYNC_WIDTH` and the raster restart two video cycles later, and no run places a pulse there.
- The bench's twelve runs took 32.9 s of CPU under `signoff` at a load of about 9 and 37.5 s at a load of 13 to 15 (runs of 19:15 and 19:39), against the limit of 40 s. `workload` and `sync`, which need nine completions for `LOCKED`, take 13.1 s of that. A flow disabled in active video flags UNDERRUN for the rest of the line, where the interface says a disabled flow is black; this was seen in the bench and not yet reviewed.
- The design has 2.7 times the planned cell count. The eight scan chains are unbalanced (3,213 flip-flops on each core chain against 323 on the net chain and 460 on the video chain).
- `make handoff` writes one SPEF and one Liberty model per corner, each corner in a session of its own (with a `_min` model of the shortest clock-to-output arcs), and the mode SDCs with ideal clocks. On copies of the ECO result it built every view and `scripts/check_handoff.sh` passed all 92 checks; the models lay within 2.2 ps of the block's own timing at every corner (`runs/13_eco_rounds.rst`). The bad-input run (47 of 47 corrupted views caught) was made on the views of the bare detailed route. `make signoff` has not run whole since commit ab30d9b, so no release has been declared.
- `flow/clock_procs.tcl` still holds the procedure that moved late port registers to an earlier net (attempt 3 of the record), which no stage calls; it was left in place so that the running stages kept their content stamps.
