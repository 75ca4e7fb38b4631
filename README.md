# CLADDING-FSYNC

CLADDING-FSYNC is the eight-flow video frame synchronizer of a broadcast IP-to-SDI gateway, in IHP SG13G2 at 133 MHz. It takes eight 720p60 4:2:2 10-bit SMPTE ST 2110-20 flows from a 10GbE MAC on a 128-bit AXI4-Stream, keeps three frames of each flow in external DRAM through a 256-bit AXI4 port, and plays every flow out as a 20-bit raster genlocked to the station's reference frame pulse, dropping or repeating a whole frame when a sender drifts. It is one flat block with twelve SRAM macros, to be signed off for static IR drop under a power-virus load.

![Placed block](runs/placed.png)

The block is **not signed off**. The design is synthesized and placed at full size on its floorplan; clock tree, routing, GDS and the whole sign-off run are the next stage of work.

## Targets and results

Figures from the runs named in the last column; the records are in `runs/`. A target without a figure has not been measured yet.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `core_clk` 7.5 ns, slow corner, 5% OCV, 3% uncertainty | met at sign-off; within 5% of the period at placement | +0.075 ns in `func` and `bist` after placement (ideal clocks) | 08:00 placed run, `runs/03_placed_timing_met.rst` |
| Setup, `net_clk` 12.8 ns and `vid_clk` 13.468 ns | as above | +2.248 ns and +5.323 ns in `func` and `bist` | 08:00 placed run |
| Setup, every clock 40 ns in `shift` | met | not measured | |
| Hold, every mode, slow and fast corners | met | not measured (no clock tree yet) | |
| Payload throughput, sustained workload | at least 8.8 Gb/s | 8.849 Gb/s | bench `+test=workload` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff --only lock,design,bench` |
| Line and branch coverage | 90% each | 97.0% lines, 94.6% branches | `signoff --only coverage`, 08:05 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 26 of 30 (86.7%) and 16 of 20 (80%) | `signoff --only lock,design,bench,mutants`, 09:25 |
| Cells | about 31,000 planned; limit file ceiling 62,000 | 89,615 without buffers, 2.9 times the plan (the size check, which allows 1.5 times the limit, passes) | 08:00 synthesis, `runs/01_first_synthesis.rst` |
| `OUT_FIFO_DEPTH` | 4 to 12, at or above the derived floor | 7, the floor | video output plan |
| Outline | 1.4:1, 52% starting utilization with macros | die 2,880.96 x 2,060.10 um, core 2,861.76 x 2,044.98 um, 52.0% at start, 54.9% after placement | 08:00 placed run |
| Band density at start | at most 65% | 24.0% west, 60.3% aligner, 53.8% ingress, 57.9% read-ahead | 08:00 placed run |
| First write beat after grant | within 5 core cycles | cycle 4 by construction; asserted at the ports in every bench run | bench |
| Static IR drop per rail at the virus power | at most 1.6% (19.2 mV) | not measured | |
| Idle standard-cell power | at most 15% of the workload's | not measured | |
| Memory BIST on the final netlist | passes | passes on RTL (2,570 cycles); not yet run on a netlist | bench `+test=bist` |
| DRC, LVS, antennas | clean | not run (no routed layout yet) | |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff lock`, `signoff run --only lock,design,bench,mutants`, the flow through global placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | The twelve top-level bench runs under `signoff` |
| `make place` | Synthesis and the flow through detailed placement, with timing reports and the layout picture in `build/fsync/reports/` |
| `make model` | The two Murphi models of the frame buffer protocol (needs the Debian package `rumur`; outside CI) |
| `tb/run.sh [TEST...]` | The top-level bench without `signoff`, one log per run in `build/tb/` |

`build/` holds every result and can be a link to a cache folder. Each flow stage saves its database (`build/fsync/1_synth.v`, `2_floorplan.odb` to `8_dpl.odb`) and reruns only when the content of its inputs changes.

The tools that the project needs are on the `chip` machine image: OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `rumur` comes from Debian.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, memories, clocks, resets, modes, floorplan, and the derivation of sizes and margins |
| `doc/interface.rst` | Ports, configuration packets, registers, reset behaviour, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review findings, their fixes, and the run that covers each |
| `runs/` | The table of runs and a record of each run that decided something |

## Open items

- The design has 2.9 times the planned cell count and 2.5 times the planned standard-cell area. The largest parts are the aligner's per-flow partial words, the unpacker lanes, the scheduler's W buffer and the configuration unit's answer FIFO and read-back, and because no flip-flop of the kit has an enable, every held register also costs a multiplexer. The outline grew with it, and it is not frozen yet.
- Clock trees, routing, GDS and the whole `signoff` run have not been done. Hold, the `shift` mode's timing, power, IR drop, DRC, LVS and BIST on the final netlist are therefore unmeasured.
- Setup at placement is met only after timing repair buffers the read request that crosses from the frame pointer manager in the west column to the scheduler at the east edge. The plan draws the frame pointer manager at the east end of the ingress band, and that needs a placement region.
- The eight scan chains are stitched by location but are unbalanced (about 3,200 flip-flops on each core chain against 323 on the net chain and 460 on the video chain), and no scan shift simulation has been run yet.
- The design is flat, so there is no flat timing across a hierarchy to run.
- The bench uses 32 to 37 s of its 40 s under `signoff` on a loaded machine, which leaves little room for new runs. Two RTL assertions in the frame pointer manager fire if simulation starts from random flip-flop values before the first reset; the bench runs pass because the resets are asserted first.
- Four mutants of the 'all' draw survive: the BIST march direction (only a faulty memory shows it), the ingress capture register's hold (the macro holds its output anyway), and two that were traced by hand as equivalent (the pulse stretch count and the answer FIFO's committed pointer, which the flush clears on the first edge).
