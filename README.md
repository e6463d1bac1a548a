# Inanga-HDN

Inanga-HDN is the histogram denoising block of a SPAD time-of-flight depth processor. It replaces every
pixel's 96-bin histogram by a weighted sum of its 3 x 3 neighborhood and its own filtered histogram from the
previous frame, with weights that keep depth edges sharp, then finds the two strongest peaks and sends a
depth in millimetres with every pixel. It is written in SystemVerilog and closed flat on ASAP7 at
1.0625 GHz with nine 2048 x 39 SRAMs.

![routed block, supply wires and fill hidden](runs/pictures/r15_routed.png)

## Targets and results

The RTL of commit 2c60377 is frozen. The outline is fixed from its synthesized scan netlist (25,433 cells,
4,234.0 um2 of cell area, 276.4 um2 of taps, 30,482.8 um2 of SRAM): at 46% starting utilization and 1.5:1,
long side west to east, the die is 343.44 x 228.96 um (78,634 um2), with a core of 339.12 x 224.64 um.

Measured on the routed block of run r15 by the whole sign-off run s6 and the project's own checks, all from
`make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 7a0420f, with this commit's Makefile and
frozen outline (flow/settings.tcl and flow/floorplan.tcl) copied in. The SRAM has only a typical timing view, so every figure of a
path through it is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941.176 ps, slack ≥ 0 | setup +37.0 ps (func), +547.6 ps (shift) | sign-off s6, slack |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +8.2 ps in both modes | sign-off s6, slack |
| SRAM read data to first multiplier register | slack ≥ 0 | +466.9 ps (estimate) | `make check-targets`, r15 |
| latency, header to first filtered word | ≤ 20 cycles, constant | 18 cycles at every window | bench, workload run |
| throughput | ≤ 33 cycles a histogram | 33.0 | bench, workload run |
| port budgets (470, 425, 380 ps), BUFx4 driver, 5 fF | as specified | met; port registers within 12.2 ps of the mean clock | sign-off s6, sdc and clocks |
| static IR drop, 3 mW per SRAM | ≤ 3% per rail | **7.56% VDD, 7.76% VSS: missed** | sign-off s6, ir |
| SLVT share | ≤ 32% of cells | 11.64% | `make check-targets`, r15 |
| signal layers / power layers | M1–M7 / M8–M9 | M2–M7 / M9 only | sign-off s6, routing |
| pins | streams west, output east, clock, reset and scan south | as specified | `make check-floorplan`, r15 |
| outline | 1.5:1, 46% starting utilization | 343.44 × 228.96 um, 45.9% at the start, 46.85% routed | flow r15 |
| size | about 50,000 cells (estimate) | 25,433 synthesized, 31,954 placed | sign-off s6, size and placement |
| DRC, LVS, routing | clean | clean (LVS with the SRAMs as black boxes) | sign-off s6 |
| bench coverage / mutants | 90% / 26 of 30 and 14 of 20 | 100% lines and branches / 30 of 30 and 19 of 20 | sign-off s6 |
| scan | eight chains through every flip-flop but the synchronizer's first stage | 8 chains, 5,463 flops, shift simulation passes | `make scan-shift`, r15 |
| power on the sustained run | none | 64.7 mW, 54.2 mW of it the SRAMs (estimate) | sign-off s6, power |

## Status

The block is not signed off. The last whole sign-off run (s6) gave SIGNOFF FAIL on the static IR drop
alone, with 27 checks passing; that miss stands in signoff/pending. The grid has M9 straps only, joined
through the rails, because M8 straps stopped the grid generator, and with the supplies fed at bumps on a
45 um grid the drop is 2.5 times the limit. An M8 mesh is the next step.

Since the freeze, an RTL change needs a reason from a report, a review or a failing test. Also open: the
equivalence check of the placed netlist allows any value where the RTL reference has an unknown (it reports
an out-of-range index and an unknown constant). One mutant survives, a lost reset of `last_delay_q`,
whose value is used only with `total_valid`, which is reset; by that reading it changes no output, but no
proof of it has finished.

Run records are in [runs/](runs/): the table of runs in runs/runs.csv, the sign-off figures in
runs/signoff.csv, and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with its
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
