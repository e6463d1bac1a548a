# Inanga-HDN

Inanga-HDN is the histogram denoising block of a SPAD time-of-flight depth processor. It replaces every
pixel's 96-bin histogram by a weighted sum of its 3 x 3 neighborhood and its own filtered histogram from the
previous frame, with weights that keep depth edges sharp, then finds the two strongest peaks and sends a
depth in millimetres with every pixel, or a no-return code where the strongest peak is below a configured
minimum height. It is written in SystemVerilog and closed flat on ASAP7 at 1.0625 GHz with nine
2048 x 39 SRAMs, and delivered as a routed block with GDS, LEF, Liberty, scan netlist, SPEF, SDC and a
list of its spare cells (`make eco3-views`, doc/integration.rst).

![routed block of release 1.3, supply wires and fill hidden](runs/pictures/s14_routed.png)

## Targets and results

The outline was fixed at the RTL freeze at 343.44 x 228.96 um (78,634 um2), a 1.5:1 rectangle with the
long side west to east and 46% starting utilization. Release 1.3 is ECO 3, a fix of the second-peak field
made in metal only with 18 spare cells on the routed database of release 1.2. Release 1.2 added 539 spare
cells and 66 tie cells (ECO 2) to release 1.1, which is ECO 1 (the minimum peak height) on the routed
database of release 1.0. The figures of 1.3 come from the sign-off of the ECO 3 configuration and the
project's own checks in run s14, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 9693faf
(runs/release_1_3.rst, runs/eco3.rst). The same run rebuilt and signed off 1.0, 1.1 and 1.2, whose figures
(doc/release_notes.rst) it repeated. The SRAM has only a typical timing view, so every figure of a path
through it is an estimate. Cell counts give the spare and tie cells apart, since they serve later fixes and
not the size target.

| target | specification | measured, release 1.3 | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941.176 ps, slack ≥ 0 | setup +47.1 ps (func), +527.9 ps (shift); the fix's paths +466.5 ps | sign-off, slack; ECO 3 stage |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +8.5 ps in both modes; the fix's paths +43.2 ps | sign-off, slack; ECO 3 stage |
| SRAM read data to first multiplier register | slack ≥ 0 | +519.3 ps (estimate) | `make check-targets` on the 1.3 block |
| latency, header to first filtered word | ≤ 20 cycles, constant | 18 cycles at every window | bench, workload run |
| throughput | ≤ 33 cycles a histogram | 33.0 | bench, workload run |
| port budgets (470, 425, 380 ps), BUFx4 driver, 5 fF | as specified | met; port registers within 14.0 ps of the mean clock | sign-off, sdc and clocks |
| static IR drop, 3 mW per SRAM, bumps on a 45 um grid | ≤ 3% per rail | 1.57% VDD (11.0 mV), 1.77% VSS (12.4 mV) | sign-off, ir |
| SLVT share | ≤ 32% of cells | 15.53% | `make check-targets` |
| signal layers / power layers | M1–M7 / M8–M9 | M2–M7 / M8 and M9 | sign-off routing, floorplan check |
| metal-only fix on the 1.2 database | no cell added, removed, moved or resized; fill, ports, pins, outline, placement and clock tree kept | 0 changes; 48 nets routed again (at most 115); V7, M8, V8 and M9 unchanged | sign-off, frozen and goals |
| spare cells | the fix within the spares' class; every idle spare held to the 1.2 rules | 18 spares of the `east` island used, 521 and 66 tie cells left; NAND2, AOI22 and OAI22 no longer within 84 um of the east units | `make check-spares-eco3` |
| outline | 1.5:1, 46% starting utilization | 343.44 × 228.96 um, 46.93% routed | sign-off, goals and placement |
| size | about 50,000 cells (estimate) | 31,944 placed, and 605 spare and tie cells | sign-off, size and placement |
| DRC, LVS, routing | clean | clean (LVS with the SRAMs as black boxes) | sign-off |
| bench coverage / mutants | 90% / 26 of 30 and 14 of 20 | 100% lines and branches / 30 of 30 and 19 of 20 | sign-off |
| equivalence of the final netlist | proved | proved against the ECO 3 patched RTL, with no unknown in the reference | `make eco3-equivalence`, sign-off equiv and rtl |
| scan | eight chains through every flip-flop but the synchronizer's first stage and the spares | 8 chains of 693 and 692, 5,537 flops, shift simulation passes; 88 spare flip-flops on no chain | `make eco3-checks` |
| power on the sustained run | none | 65.2 mW, 54.2 mW of it the SRAMs (estimate) | sign-off, power |

## Status

This is release 1.3 (doc/release_notes.rst, runs/release_1_3.rst), and the block is signed off. Run s14
gave these summary lines, for the fixed block, the 1.2 database that it starts from and the 1.1 and 1.0
databases under that:

    SIGNOFF PASS inanga_hdn_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project check passed on all four: flow, floorplan on the routed block, clock, scan shift, targets,
four-state, the spare checks on 1.2 and 1.3 with the spare map, and the hand-off views with their read-back
checks and the proof of the final netlist. signoff/pending is empty.

Release 1.3 sends 127 in the second-peak field when a window has fewer than two local maxima. The fix was
made after the base layers, in metal only: eco3/layout.tcl wires 18 spares of release 1.2 into the peak stage
as the spare map eco3/spare_map.tsv says (generated from the gates in eco3/cone.tsv by eco3/choose_spares.py)
and routes again only the 48 nets whose pins changed. The specification (Second peak, ECO 3) derives it, and
the record is runs/eco3.rst.

Release 1.2 adds spare cells so that a later fix can be made in metal only. eco2/layout.tcl places 11 islands
of spares (8 scan flip-flops, a clock gate and 40 gates each, all LVT) in free sites of the routed 1.1
database with every 1.1 cell locked, ties every input low to tie cells of its island, leaves every output
open and routes only the tie nets. The plan is eco2/spares.tsv, derived in the specification (Spare cells),
and the spare check (`make check-spares`) holds the result to it. The record is runs/eco2.rst.

Release 1.1 reads configuration word 19 as a minimum peak height and sends a window whose strongest peak is
lower as no return (depth 0, position 2047). The change was made as an ECO: the 1.0 RTL, bench, constraints
and layout scripts are as released, the RTL and bench changes are patches in eco/ that make applies to a copy
under build/eco1, and eco/layout.tcl adds the new registers and their logic to the released database with
every 1.0 cell in place. Its design review, verification and runs are in doc/design_review.rst and
runs/eco1.rst.

Releases 1.0, 1.1 and 1.2 are still built from the same checkout. `make finish` builds the 1.0 routed block
in build/flow and `make views` its views; `make eco` makes ECO 1 on it in build/eco1 and `make eco-views` the
1.1 views; `make eco2` makes ECO 2 on that in build/eco2 and `make eco2-views` the 1.2 views; `make eco3`
makes ECO 3 on that in build/eco3 and `make eco3-views` the 1.3 views. `signoff run` with
signoff/inanga_hdn.toml, `signoff/inanga_hdn_eco1.toml`, `signoff/inanga_hdn_eco2.toml` and
`signoff/inanga_hdn_eco3.toml` signs off the four, and `make signoff` runs them all. Tags v1.0, v1.1 and
v1.2 mark the earlier records.

The mutant draw leaves one survivor on the patched RTL of 1.1 and of 1.3, which the bars allow:
`last_delay_q` without its reset, the survivor of 1.0 too. It is proved to change no output from reset on
the whole block (`make eco-mutant-proof` and `make eco3-mutant-proof`, runs/eco1.rst), as both of 1.0's
survivors were (`make mutant-proof`).

Run records are in [runs/](runs/): the table of runs in runs/runs.csv, the sign-off figures of every level
in runs/signoff.csv, and a record of each run that decided something. doc/ holds the specification, the
interface, the design review, the integration notes and the release notes.

## Building and testing

CI runs the test command through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the 1.0 design and on the
patched designs of ECO 1 and ECO 3, the flow through placement with its constraint, macro and supply checks,
the equivalence of the placed netlist with the RTL, the floorplan check (each shown failing on bad inputs)
and early sign-off of the placed DEF, in about 7 minutes. The patched design of 1.1 is also that of 1.2.
`make signoff` builds the 1.0 routed block from synthesis, ECO 1 on it, ECO 2 on that and ECO 3 on that.
It then runs the project's own checks of each level: flow, floorplan on the placed and the routed block,
clock skew and insertion, scan shift, SLVT share and SRAM slack, four-state and the views (`eco-checks`,
`eco-fourstate`, `eco-views` for 1.1; `eco2-checks` with the spare check, and `eco2-views` for 1.2;
`eco3-checks` with the spare map and the spare check on 1.3, `eco3-fourstate` and `eco3-views` for 1.3).
Then it runs the four sign-offs one after another (`make eco-signoff`, `make eco2-signoff` and `make
eco3-signoff` for the later three). The checks come first, since the sign-offs' fault checks patch the
sources in place. `make signoff SIGNOFF_ARGS=--record` also renews runs/signoff.csv. `make ir-estimate`
estimates the static drop on the placed design, and `make fourstate` runs the four-state simulation after
reset. `make test-check-spares`, `make test-check-spares-eco3` and `make test-eco2-check-flow` show the spare
checks and the flow check failing on bad inputs.

The project needs the installed `signoff` command, which is its sign-off. The block is signed off only by
`SIGNOFF PASS` from `signoff run signoff/inanga_hdn_eco3.toml` (release 1.3) and from the configurations of
the databases that it starts from, `signoff/inanga_hdn_eco2.toml` (1.2), `signoff/inanga_hdn_eco1.toml`
(1.1) and `signoff/inanga_hdn.toml` (1.0). The project also needs Verilator, OpenROAD, OpenSTA, KLayout,
Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The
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
| eco2/ | ECO 2: the spare plan, the spare stage and the make rules of its checks |
| eco3/ | ECO 3: the RTL and bench patches, the fix's gates, the spare map and its generator, the metal-only stage, its picture and make rules |
| signoff/ | the sign-off configurations of 1.0 and of ECO 1 to 3, locked limits and open items |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the implementation tools |
