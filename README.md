# CLADDING-FSYNC

CLADDING-FSYNC is the eight-flow video frame synchronizer of a broadcast IP-to-SDI gateway, in IHP SG13G2 at 133 MHz. It takes eight 720p60 4:2:2 10-bit SMPTE ST 2110-20 flows from a 10GbE MAC on a 128-bit AXI4-Stream, keeps three frames of each flow in external DRAM through a 256-bit AXI4 port, and plays every flow out as a 20-bit raster genlocked to the station's reference frame pulse, dropping or repeating a whole frame when a sender drifts. It is one flat block with twelve SRAM macros, to be signed off for static IR drop under a power-virus load.

![Routed block](runs/routed_clean_run.png)

**Present RTL revision, not yet laid out to the end.** Eight defects of frame synchronization, the video outputs and the reset paths are mended in one RTL revision (design review, "Defects of frame synchronization, video outputs and reset paths"), each with a test of the top-level bench that fails on the revision before it. The revision grows the logic from 83,680 to 88,161 cells at synthesis, 3,700 of them in the frame pointer manager (a completion stamp per buffer). Its first layout missed setup by 0.863 ns on the extraction of the detailed route, because the shared storage clock tree clocked its latest flip-flops 2.5 ns after the earliest ones of the flow trees (`runs/25_rtl_revision.rst`). The tree stage now clusters leaves in three levels and pads early `core_clk` leaves (`runs/26_leaf_padding.rst`). With that change the extraction of the detailed route reads setup -0.182 ns (total -2.04 ns) and hold -0.301 ns, against -0.863 ns before. The ECO stages then held setup between -0.09 and -0.17 ns on their routes and did not close it: `make signoff FSYNC_THREADS=10 JOBS=8` of 80da037 was stopped in the second fix step, with setup -0.170 ns and hold +0.033 ns on the first fix step's route, and no `signoff` check has run on the present RTL's layout. **Every layout and sign-off figure below, the picture included, comes from the previous RTL revision** (the clean run of f4049f6) and is not a result of the present RTL; the bench, coverage and mutant figures of the present RTL are in `runs/25_rtl_revision.rst`.

**Whole run from a clean checkout with the fix steps** (`runs/24_clean_run.rst`): `make signoff FSYNC_THREADS=10 JOBS=8` in a fresh clone with an empty build folder, started at f9c6fe1 on 23 December and moved forward to f4049f6 (two fix-step script changes after a crash of OpenROAD in the first fix step; the other commits change no stage input), read `SIGNOFF OPEN fsync (not signed off): 27 passed; open: mutants` with `own_checks: PASS`. Setup and hold are met in every mode and at every corner (setup +0.0249 ns at slow, hold +0.075 ns at fast), and every check but the mutant bar passed. The mutant bar stands open under a `tool:` row (Open items). The block is therefore **not signed off**: only SIGNOFF PASS is.

Before that run: the block was not signed off from a clean checkout (see the fix steps below). Release 1.0 is declared on commit 236586e, whose `make signoff FSYNC_THREADS=10 JOBS=8` ran from a clean clone with an empty build folder on 23 December 2026 (`runs/21_release_run.rst`). Its `signoff` run read `SIGNOFF OPEN fsync (not signed off): 26 passed; open: mutants, slack`, every own check passed, and `signoff run --release` on the same build read `SIGNOFF FAIL fsync (not signed off): 27 passed; failed: mutants, slack`. Setup misses by 0.136 ns on 417 endpoints at the slow corner, and the main bench catches 25 of 30 mutants against a bar of 26. Both stand in `signoff/pending` with their cause.

After the release, commit 1437edc changed the last ECO step (shared port taps, new and changed nets timed on estimated wire). `make signoff FSYNC_THREADS=10 JOBS=8` of 1437edc in the release clone, which ran only that step and the stages after it again, read `SIGNOFF OPEN fsync (not signed off): 26 passed; open: mutants, slack` with every own check passing: setup -0.032 ns on 6 of 41,898 endpoints (TNS -0.105 ns) instead of -0.136 ns on 417, hold +0.036 ns at the fast corner, port skew 0.481 ns, IR drop 0.96% (`runs/22_estimated_wires.rst`).

Three ECO steps on the routed database follow the last step: two fix steps that repair setup and hold again on the extraction of the route before them (`flow/eco_fix.tcl`, `flow/eco_fix2.tcl`) and a sizing step that only resizes cells in place (`flow/eco_fix3.tcl`). `make signoff FSYNC_THREADS=10 JOBS=8` with them, in a clone whose build folder held the release run's stages and the last step of 1437edc, ran the three steps, the final stage and the whole sign-off on 23 December (`runs/23_fix_steps.rst`). **Setup and hold are met in every mode and at every corner**: setup +0.0176 ns at the slow corner (+1.503 ns typical, +2.172 ns fast), hold +0.077 ns at the fast corner (+0.167 ns slow, +0.108 ns typical). Its `signoff` run read `SIGNOFF FAIL fsync (not signed off): 26 passed; failed: slack; open: mutants`, where the only failing slack item was the pending row for setup, which nothing failed under any more; the row is removed. Every own check passed. The mutant check read 25 of 30 in that run; whether it reads 26 or 25 is a matter of chance in `signoff`'s prover (Open items), and it now stands under a `tool:` row of `signoff/pending`. The rows marked "fix steps" in the table below come from that run. `signoff run signoff/fsync.toml --release` on the same build, with the main line's empty `signoff/pending`, then read **`SIGNOFF PASS fsync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`** (17:18 to 17:58 on 23 December): in that run the prover settled mutant 0 and the main bench caught 26 of 30. That pass rests on the prover's chance and on a build assembled from the release run's stages in clones; it is not yet a run from a clean checkout.

## Targets and results

Figures marked "clean run" come from the whole run from a clean checkout with the fix steps (`runs/24_clean_run.rst`), on the previous RTL revision; the others from the release run, `make signoff` of 236586e (`runs/21_release_run.rst`), unless the last column names another run. Timing is sign-off's, on its own extraction, with 5% OCV and the limits' uncertainty.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist` | met at every corner | +0.0249 ns at the slow corner, +1.528 ns typical, +2.205 ns fast; TNS 0 | clean run (`runs/24_clean_run.rst`) |
| Setup, `shift` (every clock 40 ns) | met | +24.097 ns at the slow corner | clean run |
| Hold, every mode | met at every corner | +0.130 ns slow, +0.098 ns typical, +0.075 ns fast | clean run |
| Clock slew | 150 ps at typical | 110.1 ps, 0 of 20,061 clock pins over | clean run |
| Port register skew | within 0.5 ns of the mean | 0.484 ns on `core_clk`, 0.305 ns on `net_clk`, 0.372 ns on `vid_clk` at the slow corner | clean run |
| Slew, capacitance and fanout limits | none over | none over (28 of 28 items; worst slew 0.534 ns against 0.595 ns) | clean run |
| Router violations, global route overflow, routing rules | none | 0 router violations, routing rules 6 of 6 | clean run |
| Antennas | none | 0 nets | clean run |
| DRC, LVS | clean | DRC 0 markers without the deck's extra rules, LVS 11 of 11; the extra rules found 0 markers (862 rules) on the sizing-step layout of 23 December, and were not run on the clean run's layout | clean run; extra rules on the sizing-step run |
| Static IR drop per rail at the virus power | at most 1.6% (19.2 mV) | VDD 0.959% (11.5 mV), VSS 0.948% (11.4 mV) | clean run |
| Virus power | none stated | 220.0 mW: clock 85.9, sequential 74.4, SRAMs 40.0, combinational 19.7; an estimate, since the SRAM model is typical-only | clean run |
| Idle standard-cell power | at most 15% of the workload's | 19.41 mW idle against 175.85 mW workload, 11.0% (10.8% with clock pins counted once) | `scripts/power_ratio.sh` in the clean run |
| Payload throughput, sustained workload | at least 8.8 Gb/s | 8.854 Gb/s | bench `+test=workload`, release run |
| Bench on RTL and on both netlists | all pass | 17 of 17 bench items on the RTL, gatesim 24 of 24 | release run |
| Final netlist against synthesis | proved equal | proved (equiv, 6 of 6) | release run |
| Memory BIST on the final netlist | passes | passes, with the two armed coupling faults (gatesim, `+test=bist`) | release run |
| Line and branch coverage | 90% each | 96.9% lines, 94.5% branches, by the main bench alone | release run |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control | 25 of 30 (83.3%) over all modules, 19 of 20 (95%) in control, by the main bench alone; 26 of 30 in three of 18 runs since 22 December, 25 of 30 again in `make test-mutants` at 1e3ea95 (24 December); open under the `tool:` row `fsync:mutants:all` of `signoff/pending` (Open items) | clean run, and the mutants runs of 23 December |
| First write beat after grant | within 5 core cycles | passes | `scripts/w_latency.sh` in the release run |
| Scan shift through all eight chains | every chain returns its pattern | all eight chains return their pattern on the final netlist | `scripts/scan_shift.sh` in the release run |
| Control outputs after reset, four-state | none unknown | none unknown on the final netlist | `scripts/reset_xcheck.sh` in the release run |
| Hand-off views | built and checked | 92 checks of `scripts/check_handoff.sh` passed; timing models within 2.1 ps of the block at every corner (tolerance 10 ps) | release run |
| Cells | about 31,000 planned; ceiling 62,000 | 83,680 logic cells at synthesis (91,933 with buffers), 126,170 placed cells on the final layout | clean run |
| Outline, frozen | 1.4:1, 52% starting utilization with macros | die 2,880.96 x 2,060.10 um (5,935,066 um2), core 2,861.76 x 2,044.98 um; 60.9% on the final layout | clean run |
| `OUT_FIFO_DEPTH` | 4 to 12, at or above the derived floor | 7, the floor | video output plan |
| Run time of `make signoff` | under 5 h | 6 h 3 min at 10 threads from a clean checkout (flow stages 5 h 18 min, `signoff` with views and own checks 39 min, a crashed start of the first fix step and its restart), over the target | clean run |

## Release 1.0

| Item | Result |
|---|---|
| Commit | 236586e, tagged `v1.0` |
| `make signoff` | `SIGNOFF OPEN fsync (not signed off): 26 passed; open: mutants, slack; not applicable: lock, frozen, rebuilt, levels, faults, record`; own checks PASS (`signoff` run 04:33 to 05:17 on 23 December) |
| `signoff run signoff/fsync.toml --release` | `SIGNOFF FAIL fsync (not signed off): 27 passed; failed: mutants, slack; not applicable: lock, frozen, rebuilt, levels, faults`, run on the release build after the `signoff` run, 05:18 to 06:03 on 23 December. It found the same two misses; a release fails on anything open. The pending rows that it read are those of 236586e, whose slack row still gave the run of 6449169; the row now gives the release run's figure |
| Pending rows | `fsync:slack:setup/*` and `fsync:mutants:all` |
| Hand-off views | GDS, abstract LEF, netlists with and without supply pins, SPEF, Liberty and `_min` Liberty for the slow, typical and fast corners, SDC for `func`, `shift` and `bist`, built by `make handoff` from the release build; `scripts/check_handoff.sh` passed all 92 of its checks |
| Model against block, worst difference | slow -1.8 to +1.9 ps, typical -1.8 to +2.0 ps, fast -1.8 to +2.1 ps, on 2,124 arcs each |
| DRC extra rules | `signoff run signoff/fsync_drc_extra.toml --only drc` (what `make drc-extra` runs) on the release layout, 07:01 to 08:15 on 23 December: `PASS drc 3 of 3 items passed, 4426 s`, 862 KLayout rules, 0 markers, each of the six extra decks `Number of DRC errors for maximum rule set: 0`; SRAM macros black boxes, density not checked (`runs/21_release_run.rst`). Not run on the layout of 1437edc |

An earlier release 1.0 on commit f2e1e3e (run record "Release run from a clean checkout") never reached this repository's main line, because the CI of that stop failed. Its content came back in the commits 3680215 to 71b0721, and no tag was made for it.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff lock`, then `signoff run --only lock,design,bench` alone, then the project's own equivalence proofs of four surviving mutants (`make test-formal`, `tb/formal/equivalent_mutants.py`, about 32 s), then `signoff run --only mutants,coverage` alone at four jobs, then the flow through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check. It took 26 min 27 s from a clean clone of 3f468fd with an empty HOME on 24 December, beside a 10-thread `make signoff`, and ended `make test: all steps passed` with the mutant check open (25 of 30) |
| `make bench` | The same `signoff` run of the design, bench, mutant and coverage checks |
| `make place` | Synthesis and the flow through detailed placement, with timing reports, the layout picture and a picture coloured by unit in `build/fsync/reports/` |
| `make route` | The flow on to the clock tree, global and detailed routing, three ECO rounds on extracted wires (`12_eco1` on the detailed route, `12_eco2` and `12_eco` on the route of the round before, each routing again only the nets that it changes), a last step on the third round's route (`12_eco_last`: late port register leaves hung on taps, early capture leaves clocked later, SRAM pins near their limits buffered), two fix steps and a sizing step on the route before each (`12_eco_fix`, `12_eco_fix2`, `12_eco_fix3`), the final database and `build/fsync/final.gds` |
| `make handoff` | The hand-off views in `build/fsync/handoff/`: GDS, abstract LEF, netlists, SPEF, Liberty for each corner and the SDC of each mode, checked against each other |
| `make signoff` | Everything above from a clean checkout, the whole `signoff` run with `--record`, and the project's own checks (`scripts/own_checks.sh`). In the release run at 10 threads the flow stages took 3 h 13 min and the `signoff` run with the hand-off views and own checks beside it 43 min (`runs/21_release_run.rst`). The machine's 47 GB hold one `signoff` run and the DRC extra rules side by side, not two `signoff` runs beside a third job |
| `make model` | The two Murphi models of the frame buffer protocol (needs the Debian package `rumur`; outside CI) |
| `tb/run.sh [RUN...]` | The top-level bench without `signoff`: the twelve runs of `design.json`, or the named runs, each a test or a list of tests separated by commas, one log per run in `build/tb/` |

The project's own checks, each seen to fail on a bad input, are run by `make signoff` on the final layout: `scripts/check_floorplan.sh` (utilization, outline, macro orientation, pin sides and layers, supply taps, band density and the scan chains' structure), `scripts/scan_shift.sh` (a shift through all eight chains in Icarus on the final netlist), `scripts/reset_xcheck.sh` (a four-state simulation in which no control output may be unknown after reset), `scripts/power_ratio.sh` (idle against workload standard-cell power), `scripts/w_latency.sh` (grant to first W beat on the RTL bench), `scripts/ir_map.py` (the IR map pictures from `signoff`'s voltage files) and `scripts/check_handoff.sh`. A failing one must stand in `signoff/pending` under its own name. The design is flat, so there is no flat timing across a hierarchy to run.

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

- The present RTL revision has no finished layout and no `signoff` run (`runs/26_leaf_padding.rst`), so it is not signed off. With the tree stage of 1e3ea95 the detailed route's extraction reads setup -0.182 ns and hold -0.301 ns; the three ECO rounds closed setup on their repairs' figures and lost 0.11 to 0.14 ns in each route, and the last step and first fix step ended at -0.105 and -0.170 ns. The failing paths of those stages were not read. A whole run takes longer than a session: the run stopped in `12_eco_fix2` after 4 h 35 min from the tree stage, with four antenna rounds of about 11 minutes each.
- `flow/clock_tree.tcl` says that the tree builder hung shared storage leaves "up to 800 um" from their branch points; the trial measured up to 886 um. The comment is an input of the tree stage, so it was left as run.
- A core reset that falls within the setup or hold window of a `core_clk` edge at which an output FIFO word is written can corrupt that word, because the lane's registers reset at once while the storage has no reset. The bench and the defect cases apply the reset between edges, and `signoff` does not judge reset-domain crossings.
- Once a disabled flow is blanked from the disable on, no port-level test tells apart the output FIFO's second guard against UNDERRUN of a disabled flow (a change that reaches the core while the flow is blanked is dropped). The unit bench `video_out_tb` checks it.
- A flow whose first completion comes more than one period after the last reference pulse gives the DPLL a negative age, which the filter takes as a large 25-bit value, and later completions recover only slowly. The specification states the behaviour; the RTL is unchanged.
- The pipeline model of the frame pointer manager (`make model`) lets the flow start frames no closer than every second cycle, as its own aligner does, so up to three frame starts fall between a decision's Fetch and Apply. That spacing is an assumption of the model and was not checked against the aligner's RTL.
- The whole run from a clean checkout (`runs/24_clean_run.rst`) met setup and hold, but it is not an unbroken run of one commit: it started at f9c6fe1, its first fix step crashed OpenROAD (segmentation fault in the buffer removal move of `repair_timing`), and it went on at f4049f6 from that step, whose scripts now skip buffer removal. It was not run with `--release`. Its tree stage did not repeat the release run's database at the same thread count (the last detailed placement's HPWL differed by 2.6 um), so later runs are new samples of the flow, and setup at the slow corner has only 25 ps to spare.
- `make signoff` from a clean checkout took 6 h 3 min at 10 threads (`runs/24_clean_run.rst`), over the 5 h target; the three fix steps took 1 h 8 min of it, and the second ECO round 56 min with four antenna checks. Each detailed route on the routed database takes 10 to 13 minutes however few nets it has, and each antenna round takes another; the fix steps' repairs also stop on RSZ-0074 at `net45662`, whose global route on the routed database misses pins, and end with what they have made.
- Each fix step's route fell short of its repair's estimates (by 0.047 and 0.087 ns), and its new hold buffers cost setup elsewhere: fix step 1 left hold -0.005 ns, fix step 2 setup -0.045 ns. The sizing step closed the last endpoint with +0.0176 ns to spare. The ECO rounds (`flow/eco.tcl`) still time the nets that they add with no wire, as the last step did before 1437edc.
- 77 of 85 clock buffers that the first round would size up had no room in place and kept their size (edges up to 0.196 ns at the slow corner in round 1, 0.374 ns in round 2). Sign-off's clock slew stayed at 112.2 ps against 150 ps.
- Four mutants of the 'all' draw survive in every run, and no input at the ports can catch them: the ingress capture register taking DOUT in every cycle (22), bit 1 of the pulse stretch count inverted (23), the answer FIFO's committed pointer without reset (24) and the configuration request tag without reset (26). A fifth, a flow's failed flags kept through a clear (mutant 0), is settled by `signoff`'s prover in some runs and not in others. The prover tries each survivor for 20 CPU seconds, then runs a property-directed proof on the outputs that the mutant can reach, limited to 42 CPU seconds (`prlimit --cpu=42` in its command line; the limit stayed at 42 with `patience = 8`, in a mutants run of 23 December that was stopped once its commands were read). In the mutants run of 12:35 on 23 December (`signoff run signoff/fsync.toml -j 4 --only mutants --out build/signoff/mutq`, beside a 10-thread route) that proof of mutant 0 ended after 36.06 s with `Property proved`, and the check read 26 of 30 (86.7%, bar 85%) and 19 of 20 in control; the CI run of `make test` after the stop of 23 December read 26 of 30 as well, with mutant 0 not among its survivors. Six runs of 22 December read 25 of 30 with mutant 0 undecided, and so did the mutants check of the whole `signoff` run of 13:16 on 23 December in the release clone, where the same proof took another course (after 26.85 s its last line stood at frame 6, where the proved run had reached frame 9 after 4.8 s) and was stopped at the limit. In the three whole `signoff` runs of the fix steps (23 December, release clone and two more clones) the proof took that other course from its first frames and was stopped at its limit each time (25 of 30); a mutants run alone settled it in the last two such runs (the CI run of the stop before and the run of 12:35) but not in those of 22 December. `make test` has run the mutants alone at four jobs since a9aff9d; that did not help: the CI run of `make test` after the stop of 23 December (mutants and coverage at `-j 4`, 637 s) read 25 of 30, and so did four runs on the evening of 23 December on a clean clone of f9c6fe1 beside a 10-thread `make signoff`: `make test-mutants` in two clones at different paths, and `signoff run --only mutants` alone at `-j 4` and at `-j 8`. Each of those four runs read the same 49 input hashes in its `report.json` as the deciding run of 12:35, and in each the proof of mutant 0 took the undeciding course from its first frame (`2 : 0 243 360` against `4 : 0 3 19 17 25` in the run that proved it). Over 18 runs since 22 December the prover settled mutant 0 in three. The check is therefore open under a row of `signoff/pending` whose reason starts with `tool:`: `signoff`'s prover does not decide the same mutant the same way on the same inputs. The row fails as stale in a run where the prover settles mutant 0, as it did in the CI run of the stop before last; without the row the check fails in the other runs, as it did in the last CI run. The smallest own check stands in and runs in `make test`: `tb/formal/equivalent_mutants.py` proves 0, 23, 24 and 26 equivalent on their own modules, each beside a control mutant that it must find unequal (the script fails otherwise); `signoff` does not count these proofs. One control mutant survives as well (19 of 20): the raster takes the vertical sync width in every cycle but the restart, which shows only if a line start falls between a reference pulse that follows a write of `V_SYNC_WIDTH` and the raster restart two video cycles later.
- The frame pointer manager still sits in the west column. The placer's region support diverges (GPL-0305), and two ways of moving the unit to the ingress band's east end made placement timing worse (`runs/11_closure_run.rst`).
- `scripts/power_ratio.sh` may count a flip-flop's clock pin twice where the kit's Liberty has an internal power group without a `when` condition; the figure with clock pins counted once is given beside it, and that reading rests on the Liberty alone (`runs/08_power_split.rst`).
- The design has 2.7 times the planned cell count. The eight scan chains are unbalanced (3,213 flip-flops on each core chain against 323 on the net chain and 460 on the video chain).
- The ECO scripts repeat code (`duplicates --change` on the commit that added the fix steps: seven places). `flow/eco_estimate.tcl` repeats procedures that `flow/eco_last.tcl` keeps its own copies of (net estimates, changed-net records, unwiring and routing); `flow/eco_fix.tcl` and `flow/eco_fix3.tcl` share their extraction, reading and misread-wire scan with each other, with the last step and with `flow/eco.tcl`. Moving that code into shared procedures changes every ECO stage's inputs, so make would run all of them again; it has not been done.
- `flow/clock_procs.tcl` still holds a procedure that moved late port registers to an earlier net and that no stage calls.
