# CLADDING-FSYNC

CLADDING-FSYNC is the eight-flow video frame synchronizer of a broadcast IP-to-SDI gateway, in IHP SG13G2 at 133 MHz. It takes eight 720p60 4:2:2 10-bit SMPTE ST 2110-20 flows from a 10GbE MAC on a 128-bit AXI4-Stream, keeps three frames of each flow in external DRAM through a 256-bit AXI4 port, and plays every flow out as a 20-bit raster genlocked to the station's reference frame pulse, dropping or repeating a whole frame when a sender drifts. It is one flat block with twelve SRAM macros, to be signed off for static IR drop under a power-virus load.

![Routed block](runs/routed_balance.png)

The block is **not signed off**. `make signoff` ran whole from a clean checkout of commit ab30d9b (synthesis to GDS, the hand-off views, the whole `signoff` run with `--record` and the project's own checks; `runs/05_clean_make_signoff.rst`). Since then the flow has gained a wider power grid, a wire model fitted to sign-off's extraction, a clock tree that keeps eight sinks a buffer, a detailed route to zero violations and an ECO stage that routes again only the nets that it changes. The RTL has two revisions, each called for by a sign-off report: a BIST operation register in each SRAM wrapper (commit 09c43bd, for the slew at the SRAM BIST pins) and clock gates for the register banks written only on an event (commits 8ef7ea2 to b30b469, for idle power).

The latest layout is the clock balance run of `runs/12_clock_balance.rst`: the present RTL, with the bank gates and the BIST operation registers, taken on 21 December from synthesis through detailed routing with the flow of commit d0130a1 (clock tree stage of commit 61c281b), and checked by a partial `signoff` run (started 16:06) on its detailed route without the ECO stage, whose result was judged afterwards for slack, electrical limits and antennas only. The first run judged every layout and timing check but DRC, LVS and the RTL proof. Against the closure run it closes reset removal and the hold misses at the SRAM BIST pins, takes the worst setup slack from -0.693 to -0.434 ns and the worst hold slack from -0.624 to -0.177 ns, and keeps static IR drop, fanout and clock slew met. Setup, hold, antennas, a few slew and capacitance pins, port register skew (0.778 ns on `core_clk`, from 1.755) and five mutants remain, and DRC and LVS were not run. Each miss stands in `signoff/pending`.

## Targets and results

Figures from the runs named in the last column; the records are in `runs/`. Timing is sign-off's, on its own extraction, 5% OCV and the limits' uncertainty.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func` and `bist` | met at every corner | -0.434 ns at the slow corner, 730 endpoints, TNS -80.6 ns, worst from `u_aligner.p_start[1]` to `u_aligner.g_partial[0].partial_q[10]`; on the detailed route, closure run -0.693 ns; the ECO's routed result reads -0.735 ns (837 endpoints) through its new fanout buffers | partial sign-off of 16:06 on the balance run's detailed route, `runs/12_clock_balance.rst` |
| Setup, `shift` (every clock 40 ns) | met | met | partial sign-off of 16:06 on the balance run's detailed route, `runs/12_clock_balance.rst` |
| Hold, every mode | met at every corner | -0.177 ns slow (12 endpoints), -0.129 ns typical (24), -0.090 ns fast (71), worst on a scan path in the aligner, on the detailed route; the ECO's routed result meets hold at slow and typical and reads -0.017 ns at fast (8 endpoints); the SRAM BIST pins and reset removal now meet (closure run -0.624 ns and -0.492 ns) | partial sign-off of 16:06 on the balance run's detailed route, `runs/12_clock_balance.rst` |
| Clock slew and port register skew | 150 ps at typical; within 0.5 ns of the mean | clock slew met on every clock pin; port register skew 0.778 ns on `core_clk` (183 of 660 port registers over, worst the W buffer's `mem_wdata[200]` late) and 0.607 ns on `vid_clk` (5 of 164) at the slow corner (closure run 1.755 and 0.648 ns) | partial sign-off of 16:06 on the balance run's detailed route |
| Slew, capacitance and fanout limits | none over | fanout met; 3 pins over slew (2.704 ns against 2.507 on a configuration register input) and 9 over capacitance (an input buffer at 325.7 fF against 300, SRAM `A_DOUT` up to 75.17 fF against 64) at the slow corner | partial sign-off of 16:06 on the balance run's detailed route, `runs/12_clock_balance.rst` |
| Router violations, global route overflow, routing rules | none | router 0 violations, global route overflow 0, sign-off's routing rules clean (the closure run's 3 TopMetal1 spacing misses are gone) | clock balance run; partial sign-off of 16:06 on the balance run's detailed route |
| Antennas | none | 66 nets over the ratio (no ECO round) | partial sign-off of 16:06 on the balance run's detailed route, `runs/12_clock_balance.rst` |
| DRC, LVS | clean | not run on the balance run's layout (nor on the closure run's); both clean on the layout of the clean whole run | clean whole run, `runs/05_clean_make_signoff.rst` |
| Static IR drop per rail at the virus power | at most 1.6% (19.2 mV) | VDD 0.96% (11.5 mV), VSS 0.95% (11.3 mV) | partial sign-off of 16:06 on the balance run's detailed route |
| Virus power | none stated | 218.9 mW: clock gates and clock tree buffers 85.2, flip-flops and latches 74.5, SRAMs 40.0, other cells 19.2 (closure run 239.6 mW); an estimate, since the SRAM model is typical-only | partial sign-off of 16:06 on the balance run's detailed route (summed from `signoff`'s `power/instances.tsv`) |
| Idle standard-cell power | at most 15% of the workload's | 34.9 mW idle against 144.3 mW workload, 24.2%, before the bank gates; with the bank gates 16.9% on synthesized netlists (9.15 against 54.04 mW, no tree or wires), not yet measured on a routed netlist | `scripts/power_ratio.sh` on the 23:47 layout's `final.v`, 03:52 (`runs/08_power_split.rst`); `runs/09_idle_bank_gates.rst` |
| Payload throughput, sustained workload | at least 8.8 Gb/s | 8.854 Gb/s (8.849 Gb/s with the earlier six-row line-rate frame) | bench `+test=workload`, `signoff` run of the design, bench, mutant and coverage checks, 05:48 |
| Bench runs on RTL and on both netlists | all pass | 12 of 12 on the bank-gate RTL; every run on the synthesized netlist and on the detailed route's netlist of the balance run (gatesim, 24 of 24) | `signoff` run of 05:48; partial sign-off of 16:06 on the balance run's detailed route |
| Final netlist against synthesis | proved equal | proved (equiv, 6 of 6) on the balance run's detailed route | partial sign-off of 16:06 |
| Memory BIST on the final netlist | passes | passes on the detailed route's netlist of the balance run, including the two armed coupling faults (gatesim, `+test=bist`) | partial sign-off of 16:06 on the balance run's detailed route |
| Line and branch coverage | 90% each | 96.9% lines, 94.5% branches, the same by the main bench alone (96.8% and 94.5% before the bench was shortened again) | `signoff` run of 05:48; run of 03:34; clean whole run |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control | 25 of 30 (83.3%), all by the main bench, and 19 of 20 (95%) in control, on the bank-gate RTL; four of the five survivors proved equivalent by `tb/formal/equivalent_mutants.py`, which `signoff` does not count | `signoff run --only mutants`, 19:42 |
| First write beat after grant | within 5 core cycles | 4 cycles in all 14,458 bursts with a free credit (19,047 with the earlier short geometry) | `scripts/w_latency.sh`, 03:57 |
| Scan shift through all eight chains | every chain returns its pattern | all eight chains return their pattern on the closure run's `final.v` | `scripts/scan_shift.sh` on the closure run, between 08:09 and 08:38 |
| Control outputs after reset, four-state | none unknown | none unknown on the closure run's `final.v` | `scripts/reset_xcheck.sh` on the closure run, between 08:09 and 08:38 |
| Cells | about 31,000 planned; ceiling 62,000 | 83,688 without buffers at synthesis of the present RTL, 107,819 after placement repair and 123,539 placed cells after detailed routing (the BIST revision had 89,694 and 129,249) | clock balance run, `runs/12_clock_balance.rst` |
| Outline, frozen | 1.4:1, 52% starting utilization with macros | die 2,880.96 x 2,060.10 um (5,935,066 um2), core 2,861.76 x 2,044.98 um (5,852,242 um2), held by the floorplan script; 51.3% at start and 60.2% after detailed routing | clock balance run |
| Band density after placement | at most 65% | 48.4% west, 51.0% aligner, 47.4% ingress, 50.1% read-ahead | clock balance run, detailed placement |
| `OUT_FIFO_DEPTH` | 4 to 12, at or above the derived floor | 7, the floor | video output plan |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff lock`, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | The same `signoff` run of the design, bench, mutant and coverage checks |
| `make place` | Synthesis and the flow through detailed placement, with timing reports, the layout picture and a picture coloured by unit in `build/fsync/reports/` |
| `make route` | The flow on to the clock tree, global and detailed routing, the ECO on the detailed route's extraction (only the nets that it changes are routed again), the final database and `build/fsync/final.gds` |
| `make handoff` | The hand-off views in `build/fsync/handoff/`: GDS, abstract LEF, netlists, SPEF, Liberty for each corner and the SDC of each mode, checked against each other |
| `make signoff` | Everything above from a clean checkout, the whole `signoff` run with `--record`, and the project's own checks (`scripts/own_checks.sh`); from a clean checkout of ab30d9b it took 6 h 43 min on a loaded machine (the DRC deck 3.3 h); in the clock balance run global placement took 14 min at 8 threads, the clock tree 61 min, global route 16 min and detailed routing 73 min at 10 threads, and the ECO stage 58 min to the end of its route, before its antenna round |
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

These are the misses of the partial `signoff` run of 16:06 on 21 December on the clock balance run's detailed route (`runs/12_clock_balance.rst`), and the weaknesses known so far. `signoff/pending` lists each failing check with its figure.

- The ECO stage ran at full size on this layout for the first time and reached the end of its route with 0 violations; it was stopped in its antenna round for lack of time. Its own view matched sign-off's worst setup and hold slack on the detailed route. On its routed result (filled and written by hand), sign-off reads hold met at the slow and typical corners and -0.017 ns at the fast one (8 endpoints), but setup at -0.735 ns (837 endpoints, TNS -136 ns) against -0.434 ns before, with new slew and capacitance misses (up to 4.316 ns and 677.7 fF) on the buffers that its load repair added for the fanout limit. Those buffers must be placed beside their loads before the stage can close timing. On the bare detailed route the worst setup path runs in the aligner's partial-word logic (`u_aligner.p_start` to `u_aligner.g_partial[*].partial_q`); why the repair stopped 0.4 ns short was not traced.
- Hold misses by 0.177 ns at most on the bare detailed route, on scan paths in the aligner, and no longer at the SRAM BIST pins. Reset removal now meets.
- Port register skew is 0.778 ns on `core_clk` (183 of 660 port registers over 0.5 ns, worst the W buffer's `mem_wdata[200]` late) and 0.607 ns on `vid_clk` (5 of 164, one output FIFO's `pixel_out` registers late) after routing, against 1.755 and 0.648 ns in the closure run. The clock tree stage pads the parts of the tree that clock early port registers, and on placement estimates it read no `core_clk` port register over (worst 0.491 ns, mean 5.74 ns); on sign-off's extraction the mean is 5.13 ns and the spread wider, so the tree's estimate does not yet predict the routed clock. The delay chains that balance the gated flow branches against the free tree are hard to predict (0.04 to 0.17 ns a buffer after legalization), so only one round runs and the flows stay up to 0.58 ns early. The enable of one DPLL bank gate misses by 0.269 ns at global route.
- Antennas: 66 nets after detailed routing. The ECO's antenna round did not run.
- Three pins miss slew (a configuration register input at 2.704 ns against 2.507) and nine miss capacitance (an input buffer at 325.7 fF against 300, SRAM `A_DOUT` pins up to 75.17 fF against 64).
- The frame pointer manager still sits in the west column. The placer's region support diverges (GPL-0305), and two ways of moving the unit to the ingress band's east end made placement timing worse (`runs/11_closure_run.rst`).
- The idle ratio has not been measured on a routed netlist of the bank-gate RTL, since no hand-off SPEF was built for this layout. On synthesized netlists the gates take idle from 42.3% to 16.9% of the workload, still above 15%.
- `scripts/power_ratio.sh` counts only pins that take activity from the dump and prints each clock's period against the constraints (`runs/08_power_split.rst`). The 6.542 ns period read from an earlier dump did not reproduce, and OpenSTA may count a flip-flop's clock pin twice where the kit's Liberty has an internal power group without a `when` condition (idle 23.4 against workload 110.1 mW, 21.3%, with that read out), which rests on reading the Liberty and no second tool.
- DRC, LVS and the RTL proof were not run on this layout. The DRC deck's extra rules take over three hours on the 5.85 mm2 core.
- Five mutants of the 'all' draw survive on the bank-gate RTL and no input at the ports can catch them: a flow's failed flags kept through a clear (mutant 0), the ingress capture register taking DOUT in every cycle (22), bit 1 of the pulse stretch count inverted (23), the answer FIFO's committed pointer without reset (24) and the configuration request tag without reset (26). `tb/formal/equivalent_mutants.py` proves 0, 23, 24 and 26 equivalent on their own modules, which `signoff` does not count, so the score is 25 of 30 (83.3%) by the main bench, below the bar of 85%. `signoff`'s prover stops each of them after 42 s of CPU, also with `patience = 10`. One control mutant survives as well (19 of 20). It makes the raster take the vertical sync width in every cycle but the restart, which changes vsync only if a line start falls between a reference pulse that follows a write of `V_SYNC_WIDTH` and the raster restart two video cycles later, and no run places a pulse there.
- The bench's twelve runs took 32.9 s of CPU under `signoff` at a load of about 9 and 37.5 s at a load of 13 to 15 (runs of 19:15 and 19:39), against the limit of 40 s. `workload` and `sync`, which need nine completions for `LOCKED`, take 13.1 s of that. A flow disabled in active video flags UNDERRUN for the rest of the line, where the interface says a disabled flow is black; this was seen in the bench and not yet reviewed.
- The design has 2.7 times the planned cell count. The eight scan chains are unbalanced (3,213 flip-flops on each core chain against 323 on the net chain and 460 on the video chain).
- `make handoff` now writes one SPEF and one Liberty model per corner, each corner in a session of its own (with a `_min` model of the shortest clock-to-output arcs), and the mode SDCs with ideal clocks. On copies of the balance run's detailed route (`final_drt`, no ECO) it built every view and `scripts/check_handoff.sh` passed; the models lay within 2.0 ps of the block's own timing at every corner, and the bad-input run caught 47 of 47 corrupted views. The views have not been built from a final database of the whole flow, and `make signoff` has not run whole since commit ab30d9b.
- `flow/clock_procs.tcl` still holds the procedure that moved late port registers to an earlier net (attempt 3 of the record), which no stage calls; it was left in place so that the running stages kept their content stamps.
