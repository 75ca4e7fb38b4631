# CLADDING-FSYNC

CLADDING-FSYNC is the eight-flow video frame synchronizer of a broadcast IP-to-SDI gateway, in IHP SG13G2 at 133 MHz. It takes eight 720p60 4:2:2 10-bit SMPTE ST 2110-20 flows from a 10GbE MAC on a 128-bit AXI4-Stream, keeps three frames of each flow in external DRAM through a 256-bit AXI4 port, and plays every flow out as a 20-bit raster genlocked to the station's reference frame pulse, dropping or repeating a whole frame when a sender drifts. It is one flat block with twelve SRAM macros, to be signed off for static IR drop under a power-virus load.

![Routed block](runs/routed_diode_flow.png)

**Status: not signed off; the layout of the present flow reads `SIGNOFF FAIL` on edge and load limits at SRAM pins and on 1.2 ps of setup.** The flow places a diode beside every SRAM input and beside every gate that an SRAM output drives (`doc/plan/implementation.rst`, Routing), because the GDS of 765541f broke the antenna rule on one SRAM net once the macro's own wires are counted (`u_staging_ram[3].u_ram.u_macro/A_ADDR[6]`, 240 against 200 on Metal5), which `signoff`'s antenna check cannot see. `scripts/antenna_strict.py` checks that rule on the final GDS. The first finished layout of this flow (stages of eb9dfa5 in one build folder, `make route FSYNC_THREADS=10` and `make signoff FSYNC_THREADS=10 JOBS=8` on 26 December, `runs/29_diode_flow_signoff.rst`) passes the strict check: 18 markers, all on four gates standing at 200.2 and 200.4, none over 220. Its `signoff` run read `SIGNOFF FAIL fsync (not signed off): 25 passed; failed: slack, electrical; open: mutants`: 15 pins over their edge limit (13 SRAM inputs up to 0.668 ns against 0.5952 ns, and one standard cell pin), three SRAM outputs over 64 fF (up to 73.56 fF), and setup -0.0012 ns at the slow corner on one endpoint. Hold, clock, IR drop (1.093%), DRC, LVS, equivalence and the gate-level bench pass. The own checks fail the floorplan check on one band's density (65.4% against 65%). These four misses now stand in `signoff/pending` with their figures, and none has been repaired.

The layout before the diodes, that of 765541f (`make signoff FSYNC_THREADS=10 JOBS=8`, 25 December, `runs/27_clock_gate_skew.rst`), read `SIGNOFF OPEN fsync (not signed off): 27 passed; open: mutants` with `own_checks: PASS` and setup +0.0023 ns; `scripts/antenna_strict.py` has not read its GDS. The block is not signed off: only SIGNOFF PASS is.

## Targets and results

Figures come from `make signoff` of the layout of eb9dfa5 (`runs/29_diode_flow_signoff.rst`), the first with diodes at the SRAMs, unless the last column names another run. Timing is sign-off's, on its own extraction, with 5% OCV and the limits' uncertainty.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist` | met at every corner | **missed**: -0.0012 ns at the slow corner on 1 of 43,002 endpoints (`u_aligner.state[27]` to `u_aligner.burst_index[3]`), +1.411 ns typical, +2.135 ns fast; pending row `fsync:slack:setup/*` | layout of eb9dfa5 |
| Setup, `shift` (every clock 40 ns) | met | +23.778 ns at the slow corner | layout of eb9dfa5 |
| Hold, every mode | met at every corner | +0.137 ns slow, +0.101 ns typical, +0.054 ns fast | layout of eb9dfa5 |
| Clock slew | 150 ps at typical | 101.7 ps, 0 of 20,613 clock pins over | layout of eb9dfa5 |
| Port register skew | within 0.5 ns of the mean | 0.395 ns on `core_clk`, 0.296 ns on `net_clk`, 0.279 ns on `vid_clk` at the slow corner | layout of eb9dfa5 |
| Slew, capacitance and fanout limits | none over | **missed** (19 of 28 items): 15 pins over their edge limit at the slow corner, 13 of them SRAM inputs (seven `A_BIST_DIN` pins of `u_staging_ram[1]` at 0.668 ns against 0.5952 ns, the rest up to 0.630 ns) and `u_unpacker._10802_/Y` at 2.558 ns against 2.507 ns; three SRAM outputs over 64 fF at the slow corner (`u_readahead_ram[0]` `A_DOUT[40]` 73.56 fF, 66.27 and 65.30 fF); fanout passes; pending rows `fsync:electrical:slew/*` and `fsync:electrical:capacitance/*` | layout of eb9dfa5 |
| Router violations, global route overflow, routing rules | none | 0 router violations, 0 overflow at global routing, routing rules 6 of 6 | layout of eb9dfa5 |
| Antennas | none | `signoff`: 0 nets. `scripts/antenna_strict.py`, the strict copy of the kit's deck, which counts the SRAMs' own wires and each diode or driver only from the layer that joins it: PASS, 18 markers on four gates standing at 200.4 (Metal4) and 200.2 (Metal3), none over 220 (2,763 s at 4 threads on `final.gds` in a scratch folder, and the same result in the own checks of `make signoff`, 2,925 s) | layout of eb9dfa5 |
| DRC, LVS | clean | DRC 0 markers (3 of 3 items, without the deck's extra rules), LVS 11 of 11; SRAM macros black boxes, density not checked. `make drc-extra` was not run on this layout; on that of 765541f it read 0 markers over 862 rules | layout of eb9dfa5 |
| Static IR drop per rail at the virus power | at most 1.6% (19.2 mV) | VDD 1.093% (13.1 mV), VSS 1.089% (13.1 mV); maps `runs/ir_vdd_diode_flow.png`, `runs/ir_vss_diode_flow.png` | layout of eb9dfa5 |
| Virus power | none stated | 251.8 mW: clock 114.6, sequential 77.7, SRAMs 40.0, combinational 19.4; an estimate, since the SRAM model is typical-only | layout of eb9dfa5 |
| Idle standard-cell power | at most 15% of the workload's | 20.91 mW idle against 207.49 mW workload, 10.1% (9.8% with clock pins counted once) | `scripts/power_ratio.sh` in the run of eb9dfa5 |
| Payload throughput, sustained workload | at least 8.8 Gb/s | 8.854 Gb/s | bench `+test=workload`, run of eb9dfa5 |
| Bench on RTL and on both netlists | all pass | 17 of 17 bench items on the RTL, gatesim 24 of 24 (synthesized and final netlists) | run of eb9dfa5 |
| Final netlist against synthesis | proved equal | equiv 6 of 6; one of 65,959 compare points rests on 20,000 random cycles | layout of eb9dfa5 |
| Memory BIST on the final netlist | passes | passes (gatesim, `+test=bist`) | run of eb9dfa5 |
| Line and branch coverage | 90% each | 97.1% lines, 95.4% branches, by the main bench alone | run of eb9dfa5 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control | 25 of 30 (83.3%) over all modules, 19 of 20 (95%) in control, by the main bench alone; open under the `tool:` row `fsync:mutants:all` of `signoff/pending` (Open items) | run of eb9dfa5 |
| First write beat after grant | within 5 core cycles | worst 4 cycles | `scripts/w_latency.sh` in the run of eb9dfa5 |
| Scan shift through all eight chains | every chain returns its pattern | all eight chains return their pattern on the final netlist | `scripts/scan_shift.sh` in the run of eb9dfa5 |
| Control outputs after reset, four-state | none unknown | none unknown on the final netlist | `scripts/reset_xcheck.sh` in the run of eb9dfa5 |
| Hand-off views | built and checked | 92 checks of `scripts/check_handoff.sh` passed; timing models within 1.7 ps of the block at every corner (tolerance 10 ps) | run of eb9dfa5 |
| Cells | about 31,000 planned; ceiling 62,000 | 88,152 logic cells at synthesis (96,981 with buffers), 139,660 placed cells on the final layout | layout of eb9dfa5 |
| Outline, frozen | 1.4:1, 52% starting utilization with macros | die 2,880.96 x 2,060.10 um (5,935,066 um2), core 2,861.76 x 2,044.98 um; 63.6% on the final layout; own floorplan check **fails** on the readahead band's density, 65.4% against 65% (pending row `floorplan`) | layout of eb9dfa5 |
| `OUT_FIFO_DEPTH` | 4 to 12, at or above the derived floor | 7, the floor | video output plan |
| Run time of `make signoff` | under 5 h | not measured as one run: the stages from the tree to the GDS took 21,511 s (5 h 59 min) at 10 threads in two `make route` runs of one day, synthesis to detailed placement 1,121 s, and `make signoff` (the `signoff` run with the hand-off views and own checks beside it) 1 h 39 min; over the target | layout of eb9dfa5 |

## Release 1.0

| Item | Result |
|---|---|
| Commit | 236586e, tagged `v1.0` |
| `make signoff` | `SIGNOFF OPEN fsync (not signed off): 26 passed; open: mutants, slack; not applicable: lock, frozen, rebuilt, levels, faults, record`; own checks PASS (`signoff` run 04:33 to 05:17 on 23 December) |
| `signoff run signoff/fsync.toml --release` | `SIGNOFF FAIL fsync (not signed off): 27 passed; failed: mutants, slack; not applicable: lock, frozen, rebuilt, levels, faults`, run on the release build after the `signoff` run, 05:18 to 06:03 on 23 December. It found the same two misses; a release fails on anything open. The pending rows that it read are those of 236586e, whose slack row still gave the run of 6449169; the row now gives the release run's figure |
| Pending rows | `fsync:slack:setup/*` and `fsync:mutants:all` |
| Hand-off views | built and checked | 92 checks of `scripts/check_handoff.sh` passed; timing models within 1.7 ps of the block at every corner (tolerance 10 ps) | run of eb9dfa5 |
| Model against block, worst difference | slow -1.8 to +1.9 ps, typical -1.8 to +2.0 ps, fast -1.8 to +2.1 ps, on 2,124 arcs each |
| DRC extra rules | `signoff run signoff/fsync_drc_extra.toml --only drc` (what `make drc-extra` runs) on the release layout, 07:01 to 08:15 on 23 December: `PASS drc 3 of 3 items passed, 4426 s`, 862 KLayout rules, 0 markers, each of the six extra decks `Number of DRC errors for maximum rule set: 0`; SRAM macros black boxes, density not checked (`runs/21_release_run.rst`). Not run on the layout of 1437edc |

An earlier release 1.0 on commit f2e1e3e (run record "Release run from a clean checkout") never reached this repository's main line, because the CI of that stop failed. Its content came back in the commits 3680215 to 71b0721, and no tag was made for it.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff lock`, then `signoff run --only lock,design,bench` alone, then the project's own equivalence proofs of four surviving mutants (`make test-formal`, `tb/formal/equivalent_mutants.py`, about 32 s), then `signoff run --only mutants,coverage` alone at four jobs, then the strict antenna check on three probe layouts (`make test-antenna`), then the flow through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. It took 26 min 27 s from a clean clone of 3f468fd with an empty HOME on 24 December, beside a 10-thread `make signoff`, and ended `make test: all steps passed` with the mutant check open (25 of 30) |
| `make bench` | The same `signoff` run of the design, bench, mutant and coverage checks |
| `make place` | Synthesis and the flow through detailed placement, with timing reports, the layout picture and a picture coloured by unit in `build/fsync/reports/` |
| `make route` | The flow on to the clock tree, global and detailed routing, three ECO rounds on extracted wires (`12_eco1` on the detailed route, `12_eco2` and `12_eco` on the route of the round before, each routing again only the nets that it changes), a last step on the third round's route (`12_eco_last`: late port register leaves hung on taps, early capture leaves clocked later, SRAM pins near their limits buffered), two fix steps and a sizing step on the route before each (`12_eco_fix`, `12_eco_fix2`, `12_eco_fix3`), the final database and `build/fsync/final.gds` |
| `make handoff` | The hand-off views in `build/fsync/handoff/`: GDS, abstract LEF, netlists, SPEF, Liberty for each corner and the SDC of each mode, checked against each other |
| `make signoff` | Everything above from a clean checkout, the whole `signoff` run with `--record`, and the project's own checks (`scripts/own_checks.sh`). In the release run at 10 threads the flow stages took 3 h 13 min and the `signoff` run with the hand-off views and own checks beside it 43 min (`runs/21_release_run.rst`). The machine's 47 GB hold one `signoff` run and the DRC extra rules side by side, not two `signoff` runs beside a third job |
| `make model` | The two Murphi models of the frame buffer protocol (needs the Debian package `rumur`; outside CI) |
| `tb/run.sh [RUN...]` | The top-level bench without `signoff`: the twelve runs of `design.json`, or the named runs, each a test or a list of tests separated by commas, one log per run in `build/tb/` |

The project's own checks, each seen to fail on a bad input, are run by `make signoff` on the final layout: `scripts/check_floorplan.sh` (utilization, outline, macro orientation, pin sides and layers, supply taps, band density and the scan chains' structure), `scripts/scan_shift.sh` (a shift through all eight chains in Icarus on the final netlist), `scripts/reset_xcheck.sh` (a four-state simulation in which no control output may be unknown after reset), `scripts/power_ratio.sh` (idle against workload standard-cell power), `scripts/w_latency.sh` (grant to first W beat on the RTL bench), `scripts/ir_map.py` (the IR map pictures from `signoff`'s voltage files), `scripts/check_handoff.sh` and `scripts/antenna_strict.py` (the kit's antenna deck with each diode and driver counted only from the layer that joins it, on the final GDS, over half an hour). A failing one must stand in `signoff/pending` under its own name. The design is flat, so there is no flat timing across a hierarchy to run.

`build/` holds every result and can be a link to a cache folder. Each flow stage saves its database (`build/fsync/1_synth.v`, `2_floorplan.odb` to `12_eco1.odb`, `12_eco2.odb`, `12_eco.odb`, `12_eco_last.odb`, `12_eco_fix.odb`, `12_eco_fix2.odb` and `12_eco_fix3.odb`, `final.odb`) and reruns only when the content of its inputs changes. Detailed routing results repeat exactly only at the same thread count (`make route FSYNC_THREADS=N`, default 4): the release run's `11_drt.odb` at 10 threads is byte for byte that of the run of 6449169 a day earlier. Every record names the count it used.

The tools that the project needs are on the `chip` machine image: OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `rumur` comes from Debian.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, memories, clocks, resets, modes, floorplan, and the derivation of sizes and margins |
| `doc/interface.rst` | Ports, configuration packets, registers, reset behaviour, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review findings, their fixes, and the run that covers each |
| `doc/integration.rst` | For the chip integrator: pins by edge, clocks and resets, supply taps and their currents, TopMetal2, scan, memory BIST, timing models and the hand-off files |
| `runs/` | The table of runs and a record of each run that decided something |

## Open items

- Setup at the slow corner misses by 1.2 ps on one endpoint on the layout of eb9dfa5 (`runs/29_diode_flow_signoff.rst`); the layout before the diodes met it by 2 ps. Runs of the flow do not always repeat at a fixed thread count (`runs/24_clean_run.rst`).
- SRAM pins over the macros' limits on the layout of eb9dfa5: 13 inputs over 0.5952 ns (up to 0.668 ns) and three outputs over 64 fF (up to 73.56 fF), with the diodes counted as sign-off counts them (`runs/29_diode_flow_signoff.rst`). The last step buffers the SRAM pins within 3% of the edge limit and 5% of the load limit, and the sizing step sizes up the drivers of inputs and moves stale diodes on outputs within the same margins, but each later ECO route lays wires again beyond the nets that it changes: on nets that no stage touched, wire capacitance moved by 18 to 36% between the second fix step's extraction and the sizing step's. Wider margins in the last step, or a step after the sizing step that changes no wire, have not been tried. `u_unpacker._10802_/Y` (2.558 ns against 2.507 ns) is over its edge limit on the same layout.
- The readahead band's cell density on the layout of eb9dfa5 is 65.4% against the floorplan check's 65%; the layout before the diodes passed that check.
- `scripts/antenna_strict.py` lets metal ratios up to 220 stand against the limit of 200, as the notes of `signoff help closing` allow for its copy of the deck. On the final layout of eb9dfa5, four gates stand at 200.2 and 200.4 (`runs/29_diode_flow_signoff.rst`), as on the third ECO round's layout of the run before. The check takes about 45 minutes on the block.
- The layout of eb9dfa5 was built in one build folder by two `make route` runs of one day: synthesis to the third ECO round at aebc8fb, whose inputs for those stages equal eb9dfa5's, and the last step on at 9981cd7 to eb9dfa5 (`runs/29_diode_flow_signoff.rst`). No single run from an empty build folder has made it; such a run, with the whole `signoff` run after it, takes more than a session's time.
- The ECO rounds, the last step and the two fix steps read the constraints before the extraction, so the register that the port budgets reference is chosen on timing without wires and can differ from sign-off's. On the second fix step's route that order read setup -0.209 ns (102 endpoints from `mem_wready`) where sign-off's order reads +0.003 ns. Only the sizing step reads the extraction first; changing the other stages reruns every ECO stage, which has not been done.
- `flow/clock_tree.tcl` says that the tree builder hung shared storage leaves "up to 800 um" from their branch points; the trial measured up to 886 um. The comment is an input of the tree stage, so it was left as run.
- A core reset that falls within the setup or hold window of a `core_clk` edge at which an output FIFO word is written can corrupt that word, because the lane's registers reset at once while the storage has no reset. The bench and the defect cases apply the reset between edges, and `signoff` does not judge reset-domain crossings.
- Once a disabled flow is blanked from the disable on, no port-level test tells apart the output FIFO's second guard against UNDERRUN of a disabled flow (a change that reaches the core while the flow is blanked is dropped). The unit bench `video_out_tb` checks it.
- A flow whose first completion comes more than one period after the last reference pulse gives the DPLL a negative age, which the filter takes as a large 25-bit value, and later completions recover only slowly. The specification states the behaviour; the RTL is unchanged.
- The pipeline model of the frame pointer manager (`make model`) lets the flow start frames no closer than every second cycle, as its own aligner does, so up to three frame starts fall between a decision's Fetch and Apply. That spacing is an assumption of the model and was not checked against the aligner's RTL.
- The second fix step delays the capture clocks of the last misses instead of repairing their data paths. Its hold repair added 93 buffers, and its route came out 0.05 ns short of the repair's estimates (+0.054 ns estimated, +0.003 ns routed). The first fix step's route came out 0.05 ns short as well (-0.118 ns estimated, -0.170 ns routed).
- The flow is over its 5 h target: the stages from the tree to the GDS took 21,511 s (5 h 59 min) at 10 threads for the layout of eb9dfa5, of which the seven ECO stages took 16,461 s (4 h 34 min); the layout of 765541f took 5 h 10 min. Each detailed route on the routed database takes 10 to 20 minutes however few nets it has, and each antenna round takes another 10 minutes.
- The ECO rounds (`flow/eco.tcl`) still time the nets that they add with no wire, as the last step did before 1437edc.
- 97 of 105 clock buffers that the first ECO round of the layout of 765541f would size up had no room in place and kept their size (worst edge 0.175 ns at the slow corner in round 1, 0.189 ns in round 2). Sign-off's clock slew is 97.3 ps against 150 ps at the typical corner.
- Four mutants of the 'all' draw survive in every run, and no input at the ports can catch them: the ingress capture register taking DOUT in every cycle (22), bit 1 of the pulse stretch count inverted (23), the answer FIFO's committed pointer without reset (24) and the configuration request tag without reset (26). A fifth, a flow's failed flags kept through a clear (mutant 0), is settled by `signoff`'s prover in some runs and not in others. The prover tries each survivor for 20 CPU seconds, then runs a property-directed proof on the outputs that the mutant can reach, limited to 42 CPU seconds (`prlimit --cpu=42` in its command line; the limit stayed at 42 with `patience = 8`, in a mutants run of 23 December that was stopped once its commands were read). In the mutants run of 12:35 on 23 December (`signoff run signoff/fsync.toml -j 4 --only mutants --out build/signoff/mutq`, beside a 10-thread route) that proof of mutant 0 ended after 36.06 s with `Property proved`, and the check read 26 of 30 (86.7%, bar 85%) and 19 of 20 in control; the CI run of `make test` after the stop of 23 December read 26 of 30 as well, with mutant 0 not among its survivors. Six runs of 22 December read 25 of 30 with mutant 0 undecided, and so did the mutants check of the whole `signoff` run of 13:16 on 23 December in the release clone, where the same proof took another course (after 26.85 s its last line stood at frame 6, where the proved run had reached frame 9 after 4.8 s) and was stopped at the limit. In the three whole `signoff` runs of the fix steps (23 December, release clone and two more clones) the proof took that other course from its first frames and was stopped at its limit each time (25 of 30); a mutants run alone settled it in the last two such runs (the CI run of the stop before and the run of 12:35) but not in those of 22 December. `make test` has run the mutants alone at four jobs since a9aff9d; that did not help: the CI run of `make test` after the stop of 23 December (mutants and coverage at `-j 4`, 637 s) read 25 of 30, and so did four runs on the evening of 23 December on a clean clone of f9c6fe1 beside a 10-thread `make signoff`: `make test-mutants` in two clones at different paths, and `signoff run --only mutants` alone at `-j 4` and at `-j 8`. Each of those four runs read the same 49 input hashes in its `report.json` as the deciding run of 12:35, and in each the proof of mutant 0 took the undeciding course from its first frame (`2 : 0 243 360` against `4 : 0 3 19 17 25` in the run that proved it). Over 18 runs since 22 December the prover settled mutant 0 in three. The check is therefore open under a row of `signoff/pending` whose reason starts with `tool:`: `signoff`'s prover does not decide the same mutant the same way on the same inputs. The row fails as stale in a run where the prover settles mutant 0, as it did in the CI run of the stop before last; without the row the check fails in the other runs, as it did in the last CI run. The smallest own check stands in and runs in `make test`: `tb/formal/equivalent_mutants.py` proves 0, 23, 24 and 26 equivalent on their own modules, each beside a control mutant that it must find unequal (the script fails otherwise); `signoff` does not count these proofs. One control mutant survives as well (19 of 20): the raster takes the vertical sync width in every cycle but the restart, which shows only if a line start falls between a reference pulse that follows a write of `V_SYNC_WIDTH` and the raster restart two video cycles later.
- The frame pointer manager still sits in the west column. The placer's region support diverges (GPL-0305), and two ways of moving the unit to the ingress band's east end made placement timing worse (`runs/11_closure_run.rst`).
- `scripts/power_ratio.sh` may count a flip-flop's clock pin twice where the kit's Liberty has an internal power group without a `when` condition; the figure with clock pins counted once is given beside it, and that reading rests on the Liberty alone (`runs/08_power_split.rst`).
- The design has 2.8 times the planned cell count (88,152 logic cells at synthesis against about 31,000). The eight scan chains are unbalanced (3,213 flip-flops on each core chain against 323 on the net chain and 460 on the video chain).
- The ECO scripts repeat code (`duplicates --change` on the commit that added the fix steps: seven places). `flow/eco_estimate.tcl` repeats procedures that `flow/eco_last.tcl` keeps its own copies of (net estimates, changed-net records, unwiring and routing); `flow/eco_fix.tcl`, `flow/eco_fix2.tcl` and `flow/eco_fix3.tcl` share their extraction, reading and misread-wire scan with each other, with the last step and with `flow/eco.tcl`. Moving that code into shared procedures changes every ECO stage's inputs, so make would run all of them again; it has not been done.
- `flow/eco_fix.tcl` still says that `flow/eco_fix2.tcl` runs the same step again, and keeps the names (`fix_input`, `fix_output`, `fix_label`) that let it do so, although the second fix step is now a step of its own. The file is an input of the first fix step, so it was left as run.
- `flow/eco_last.tcl` takes the SRAMs' edge limit as 0.6 ns (its comment and `sram_slew`), where their Liberty gives 0.5952 ns on the inputs; its margin of 3% (0.582 ns) still lies below 0.5952 ns. The file is an input of the last step and every stage after it, so it was left as run.
- `flow/clock_procs.tcl` still holds a procedure that moved late port registers to an earlier net and that no stage calls.
