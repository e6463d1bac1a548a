# Inanga-HDN

Inanga-HDN is the histogram denoising block of a SPAD time-of-flight depth processor. It replaces every
pixel's 96-bin histogram by a weighted sum of its 3 x 3 neighborhood and its own filtered histogram from the
previous frame, with weights that keep depth edges sharp, then finds the two strongest peaks and sends a
depth in millimetres with every pixel, or a no-return code where the strongest peak is below a configured
minimum height. It is written in SystemVerilog and closed flat on ASAP7 at 1.0625 GHz with nine
2048 x 39 SRAMs, and delivered as a routed block with GDS, LEF, Liberty, scan netlist, SPEF and SDC
(`make eco-views`, doc/integration.rst).

![routed block of release 1.1, supply wires and fill hidden](runs/pictures/s11_routed.png)

## Targets and results

The outline was fixed at the RTL freeze at 343.44 x 228.96 um (78,634 um2), a 1.5:1 rectangle with the
long side west to east and 46% starting utilization. Release 1.1 is ECO 1, the minimum peak height, made on
the routed database of release 1.0. The figures of 1.1 come from the sign-off of the ECO configuration and
the project's own checks in run s11, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit
7e17b4d (runs/release_1_1.rst, runs/eco1.rst). The same run rebuilt and signed off 1.0, whose figures
(doc/release_notes.rst) it repeated. The SRAM has only a typical timing view, so every figure of a path
through it is an estimate.

| target | specification | measured, release 1.1 | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941.176 ps, slack ≥ 0 | setup +47.1 ps (func), +528.7 ps (shift) | sign-off, slack |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +8.5 ps in both modes | sign-off, slack |
| SRAM read data to first multiplier register | slack ≥ 0 | +519.3 ps (estimate) | `make check-targets` on the ECO'd block |
| latency, header to first filtered word | ≤ 20 cycles, constant | 18 cycles at every window | bench, workload run |
| throughput | ≤ 33 cycles a histogram | 33.0 | bench, workload run |
| port budgets (470, 425, 380 ps), BUFx4 driver, 5 fF | as specified | met; port registers within 14.0 ps of the mean clock | sign-off, sdc and clocks |
| static IR drop, 3 mW per SRAM, bumps on a 45 um grid | ≤ 3% per rail | 1.57% VDD (11.0 mV), 1.77% VSS (12.4 mV) | sign-off, ir |
| SLVT share | ≤ 32% of cells | 15.83% | `make check-targets` |
| signal layers / power layers | M1–M7 / M8–M9 | M2–M7 / M8 and M9 | sign-off routing, floorplan check |
| pins, outline, placement and clock tree of 1.0 | unchanged by the ECO | 0 changes; 313 cells added, 0 removed, resized or moved; 465 nets routed again | sign-off, frozen and goals |
| outline | 1.5:1, 46% starting utilization | 343.44 × 228.96 um, 46.82% routed | sign-off, goals and placement |
| size | about 50,000 cells (estimate) | 25,019 synthesized, 31,944 placed | sign-off, size and placement |
| DRC, LVS, routing | clean | clean (LVS with the SRAMs as black boxes) | sign-off |
| bench coverage / mutants | 90% / 26 of 30 and 14 of 20 | 100% lines and branches / 30 of 30 and 19 of 20 | sign-off |
| equivalence of the final netlist | proved | proved against the patched RTL, with no unknown in the reference | `make eco-equivalence`, sign-off equiv and rtl |
| scan | eight chains through every flip-flop but the synchronizer's first stage | 8 chains of 693 and 692, 5,537 flops, shift simulation passes | `make eco-checks` |
| power on the sustained run | none | 65.2 mW, 54.2 mW of it the SRAMs (estimate) | sign-off, power |

## Status

This is release 1.1 (doc/release_notes.rst, runs/release_1_1.rst), and the block is signed off. Run s11
gave `SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record` for the ECO
and `SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` for the
1.0 database it starts from. Every project check passed on both: flow, floorplan on the routed block, clock,
scan shift, targets, four-state, and the hand-off views with their read-back checks and the proof of the
final netlist. signoff/pending is empty.

Release 1.1 reads configuration word 19 as a minimum peak height and sends a window whose strongest peak is
lower as no return (depth 0, position 2047). The change was made as an ECO: the 1.0 RTL, bench, constraints
and layout scripts are as released, the RTL and bench changes are patches in eco/ that make applies to a copy
under build/eco1, and eco/layout.tcl adds the new registers and their logic to the released database with
every 1.0 cell in place. Its design review, verification and runs are in doc/design_review.rst and
runs/eco1.rst.

Release 1.0 is still built from the same checkout: `make finish` builds its routed block in build/flow,
`make views` its hand-off views, and `signoff run signoff/inanga_hdn.toml` signs it off. `make signoff` runs
both levels. Tag v1.0 marks the 1.0 record.

The mutant draw leaves one survivor on the patched RTL, which the bars allow: `last_delay_q` without its
reset, the survivor of 1.0 too. It is proved to change no output from reset on the whole block
(`make eco-mutant-proof`, runs/eco1.rst), as both of 1.0's survivors were (`make mutant-proof`).

Run records are in [runs/](runs/): the table of runs in runs/runs.csv, the sign-off figures of both levels
in runs/signoff.csv, and a record of each run that decided something. doc/ holds the specification, the
interface, the design review, the integration notes and the release notes.

## Building and testing

CI runs the test command through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the 1.0 design and on the
patched design of ECO 1, the flow through placement with its constraint, macro and supply checks, the
equivalence of the placed netlist with the RTL, the floorplan check (each shown failing on bad inputs) and
early sign-off of the placed DEF, in about 7 minutes. `make signoff` builds the 1.0 routed block from
synthesis, runs its whole sign-off and the project's own checks (flow, floorplan on the placed and the routed
block, clock skew and insertion, scan shift, SLVT share and SRAM slack, four-state) and builds its views;
then it makes ECO 1 on that database and does the same for it (`make eco-signoff`, `eco-checks`,
`eco-fourstate`, `eco-views`). `make signoff SIGNOFF_ARGS=--record` also renews runs/signoff.csv.
`make eco` makes the ECO alone, `make eco-views` its views, `make ir-estimate` estimates the static drop on
the placed design, and `make fourstate` runs the four-state simulation after reset.

The project needs the installed `signoff` command, which is its sign-off. The block is signed off only by
`SIGNOFF PASS` from `signoff run signoff/inanga_hdn_eco1.toml` (release 1.1) and `signoff run
signoff/inanga_hdn.toml` (the 1.0 database it starts from). The project also needs Verilator, OpenROAD,
OpenSTA, KLayout, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The
synthesis, place-and-route, simulation and equivalence tools and their command lines are described in
[tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the reference model and the self-checking testbench |
| tests/ | test inputs, the four-state bench and the review-finding faults |
| constraints/ | SDC by mode (func, shift) |
| flow/ | the layout flow, one script per stage, and the view scripts |
| scripts/ | the project's own checks and their bad-input makers |
| eco/ | ECO 1: the RTL and bench patches, the patched design's description, the netlist patch and the ECO stage |
| signoff/ | the sign-off configurations of 1.0 and ECO 1, locked limits and open items |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the implementation tools |
