# Inanga-HDN

Inanga-HDN is the histogram denoising block of a SPAD time-of-flight depth processor. It replaces every
pixel's 96-bin histogram by a weighted sum of its 3 x 3 neighborhood and its own filtered histogram from the
previous frame, with weights that keep depth edges sharp, then finds the two strongest peaks and sends a
depth in millimetres with every pixel. It is written in SystemVerilog and closed flat on ASAP7 at
1.0625 GHz with nine 2048 x 39 SRAMs.

![routed block, supply wires and fill hidden](runs/pictures/r14_routed.png)

## Targets and results

Measured on the routed block of run r14 (flow of commit 2ebbeb0, RTL of commit 2c60377) by the whole
sign-off run s5 and the project's own checks. The SRAM has only a typical timing view, so every figure of a
path through it is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941.176 ps, slack ≥ 0 | setup +51.2 ps (func), +567 ps (shift) | sign-off s5, slack |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +7.3 ps | sign-off s5, slack |
| SRAM read data to first multiplier register | slack ≥ 0 | +516.6 ps (estimate) | `make check-targets`, r14 |
| latency, header to first filtered word | ≤ 20 cycles, constant | 18 cycles at every window | bench, workload run |
| throughput | ≤ 33 cycles a histogram | 33.0 | bench, workload run |
| port budgets (470, 425, 380 ps), BUFx4 driver, 5 fF | as specified | met; port registers within 18.2 ps of the mean clock | sign-off s5, sdc and clocks |
| static IR drop, 3 mW per SRAM | ≤ 3% per rail | **7.44% VDD, 9.03% VSS: missed** | sign-off s5, ir |
| SLVT share | ≤ 32% of cells | 12.67% | `make check-targets`, r14 |
| signal layers / power layers | M1–M7 / M8–M9 | M2–M7 / M9 only | sign-off s5, routing |
| pins | streams west, output east, clock, reset and scan south | as specified | `make check-floorplan` |
| outline | 1.5:1, 46% starting utilization | 336.96 × 224.64 um, 46.8% at the floorplan, 48.7% routed | flow r14 |
| size | about 50,000 cells (estimate) | 25,433 synthesized, 31,849 placed | sign-off s5, size and placement |
| DRC, LVS, routing | clean | clean (LVS with the SRAMs as black boxes) | sign-off s5 |
| bench coverage / mutants | 90% / 26 of 30 and 14 of 20 | 100% lines and branches / 29 of 30 and 19 of 20 | sign-off s5 |
| scan | eight chains through every flip-flop but the synchronizer's first stage | 8 chains, 5,463 flops, shift simulation passes | `make scan-shift`, r14 |
| power on the sustained run | none | 65.1 mW, 54.2 mW of it the SRAMs (estimate) | sign-off s5, power |

## Status

The block is not signed off. The last whole sign-off run (s5) gave SIGNOFF FAIL on the static IR drop
alone, with 28 checks passing; that miss stands in signoff/pending. The grid has M9 straps only, joined
through the rails, because M8 straps stopped the grid generator, and with the supplies fed at bumps on a
45 um grid the drop is three times the limit. An M8 mesh is the next step.

Also open: the RTL is not frozen yet. The outline that 46% gives for the scan netlist (4,234.0 um2 of cells
and 30,482.8 um2 of SRAM) is 343.44 × 228.96 um, one step larger than the layout above, and is applied when
the RTL is frozen. The equivalence check of the placed netlist allows any value where the RTL reference has
an unknown (it reports an out-of-range index and an unknown constant). Two mutants survive: an inverted
`lead_first_q`, which is read an even number of cycles after each load, and a lost reset of
`last_delay_q`, whose value is used only with `total_valid`, which is reset. By that reading neither
changes an output; no proof of it has finished. `make signoff` has rebuilt
the block from synthesis in the working tree; the rebuild from a clean checkout has run through placement
only (CI).

Run records are in [runs/](runs/), with the table of runs in runs/runs.csv and the sign-off figures in
runs/signoff.csv.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow through placement with its
constraint, macro and supply checks, the equivalence of the placed netlist with the RTL, the floorplan
check and early sign-off of the placed DEF, in about 8 minutes. `make signoff` builds the routed block,
its GDS, LEF, Liberty views, SPEF and scan netlist from synthesis, runs the whole sign-off and the project's
own checks (flow, floorplan, clock skew and insertion, scan shift, SLVT share and SRAM slack);
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv. `make fourstate` runs the four-state
simulation after reset.

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/inanga_hdn.toml` signs the block off. It also needs Verilator, OpenROAD, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The synthesis, place-and-route, simulation and
equivalence tools and their command lines are described in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the reference model and the self-checking testbench |
| tests/ | test inputs, the four-state bench and the review-finding faults |
| constraints/ | SDC by mode (func, shift) |
| flow/ | the layout flow, one script per stage |
| scripts/ | the project's own checks and pictures |
| signoff/ | the sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the implementation tools |
