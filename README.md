# Inanga-HDN

Inanga-HDN is the histogram denoising block of a SPAD time-of-flight depth processor. It replaces every
pixel's 96-bin histogram by a weighted sum of its 3 x 3 neighborhood and its own filtered histogram from the
previous frame, with weights that keep depth edges sharp, then finds the two strongest peaks and sends a depth
in millimetres with every pixel, or a no-return code where the strongest peak is below a configured minimum
height. It is written in SystemVerilog and closed flat on ASAP7, as five designs of the same function and
ports. Four hold nine 2048 x 39 SRAMs: 1.0625 GHz (release 1.3), 1.25 GHz in the same outline and pins
(release 2.0), 1.0625 GHz in an outline of 78.6% of the area, with the pins on the same edges in the same
order (the compact derivative, release 3.0), and that block with each SRAM's clock gated by its chip enable, a
drop-in for 3.0 that draws 19% less at the sensor's rate (the low-power derivative, release 3.1). The fifth
holds the line buffer in eight 256 x 256 SRAMs, in an outline of 80% of 3.1's area with the pins in 3.1's
order on each edge, and draws 32% less than 3.1 on the sustained run and 27% less at the sensor's rate by the
SRAM views, which charge an access the same energy whatever the word width (the wide-memory derivative,
release 4.0). Each is delivered as a routed block with GDS, LEF, Liberty, scan netlist, SPEF, SDC and a list
of its spare cells (`make eco3-views`, `make grade-views`, `make compact-views`, `make lp-views` and `make
wide-views`, doc/integration.rst).

![routed block of release 4.0, supply wires and fill hidden](runs/pictures/wf6_wide_routed.png)

## Targets and results

The outline was fixed at the RTL freeze at 343.44 x 228.96 um (78,634 um2), a 1.5:1 rectangle with the
long side west to east and 46% starting utilization, and both grades keep it. The compact derivative has its
own outline, 304.56 x 203.04 um (61,838 um2), at 60% starting utilization. Release 1.3 is ECO 3, a fix of
the second-peak field made in metal only with 18 spare cells on the routed database of release 1.2, which
holds the spares (ECO 2) on release 1.1 (ECO 1, the minimum peak height) on release 1.0. Release 2.0 is the
1.25 GHz grade: the RTL of 1.3, synthesized and laid out again at 800 ps, with the spares of 1.2 unused.
Release 3.0 is the compact derivative: the RTL of 1.3, synthesized and laid out again at 941.176 ps in the
smaller outline, with the spares of 1.2 placed again and unused. Release 3.1 is the low-power derivative: the
RTL of 3.0 with a clock gate on each SRAM, laid out again in 3.0's outline and pins. Release 4.0 is the
wide-memory derivative: the RTL of 3.1 with a new line buffer of eight 256 x 256 SRAMs, frozen at 0ef276f,
synthesized and laid out in an outline of its own, 272.16 x 181.44 um (49,381 um2, 42 steps of the compact
derivative's grid), with the spares of 1.2 placed again in ten islands and unused. Since these releases the
RTL of every level has changed in simulation code only (commit beeaa79): its assertions, behind `` `ifndef
SYNTHESIS ``, and the derivatives' bench checkers judge nothing while `scan_en` is 1 or from a shift until a
reset has acted. Every level's synthesis gives the netlist of before byte for byte, so no ECO or new layout
was needed, and runs s20 and s21 signed off all eight levels again (runs/scan_assertions.rst).

The figures of 1.3 come from run s14, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit
9693faf (runs/release_1_3.rst). Those of 2.0 come from run s15, the same command in a clean checkout of commit
377fc9d, which also rebuilt and signed off 1.0 to 1.3, and whose last two sign-offs were run again as s15b
(runs/release_2_0.rst, runs/grade_1g25.rst). Those of 3.0 come from run s16, the same command in a clean
checkout of commit 6f56a31, which rebuilt and signed off all six levels in one run (runs/release_3_0.rst,
runs/compact.rst). Those of 3.1 come from run s17, the same command in a clean checkout of commit e9d09c1,
which rebuilt and signed off all seven levels in one run and measured 3.0 and 3.1 on the sensor-rate run
(runs/release_3_1.rst, runs/lp.rst). Those of 4.0 come from run s18, the same command in a clean checkout of
commit c902cb8, which rebuilt and signed off all eight levels in one run and measured 3.1 and 4.0 on the
sensor-rate run (runs/release_4_0.rst, runs/wide.rst); its layout of the derivative is bit for bit wf6, whose
sign-off ws3 gave the same figures. Both SRAMs have only a typical timing view, so every figure of a path
through one is an estimate. Cell counts give the spare and tie cells apart, since they serve later fixes and
not the size target. The port registers' distance from the mean clock arrival is that of sign-off's clocks
check at SS (s14, and gs3 on the database that s15 rebuilt bit for bit). The project's clock check on the
routed block reads 16.3 ps (s14) and 20.5 ps (g3) instead, because it times the flow's SPEF with the SDC's 5%
late derate and takes the mean over the 5,547 clock pins (360.0 and 348.3 ps), while sign-off extracts the
routed DEF itself (mean 341.8 and 330.4 ps).

| target | specification | release 1.3, 1.0625 GHz (s14, 9693faf) | release 2.0, 1.25 GHz (s15 and s15b, 377fc9d) | release 3.0, compact (s16, 6f56a31) | release 3.1, low power (s17, e9d09c1) | release 4.0, wide memory (s18, c902cb8) | source |
|---|---|---|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941.176 ps (1.3, 3.0) and 800 ps (2.0), slack ≥ 0 | +47.1 ps (func), +527.9 ps (shift) | +30.5 ps (func), +397.4 ps (shift) | +17.8 ps (func), +502.1 ps (shift) | +52.6 ps (func), +519.0 ps (shift) | +29.7 ps (func), +527.4 ps (shift) | sign-off, slack |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +8.5 ps in both modes | +7.1 ps in both modes | +4.6 ps in both modes | +5.2 ps in both modes | +8.7 ps in both modes | sign-off, slack |
| SRAM read data to first multiplier register | slack ≥ 0 | +519.3 ps (estimate) | +366.1 ps (estimate) | +438.1 ps (estimate) | +506.9 ps (estimate) | +664.6 ps to the row register, +560.6 ps from it to the operand register (estimates) | `make check-targets` on each block |
| latency, header to first filtered word | ≤ 20 cycles, constant | 18 cycles at every window | 18 cycles at every window | 18 cycles at every window | 18 cycles at every window | 18 cycles at every window | bench, workload run |
| throughput | ≤ 33 cycles a histogram | 33.0 (32.2 M/s) | 33.0 (37.9 M/s) | 33.0 (32.2 M/s) | 33.0 (32.2 M/s) | 33.0 (32.2 M/s) | bench, workload run |
| port budgets (470, 425, 380 ps), BUFx4 driver, 5 fF | as specified | met; port registers within 14.0 ps of the mean clock | met; port registers within 17.9 ps of the mean clock | met; port registers within 30.9 ps of the mean clock | met; port registers within 18.0 ps of the mean clock | met; port registers within 12.8 ps of the mean clock | sign-off, sdc and clocks (s14, gs3, cs4) |
| static IR drop, bumps on a 45 um grid | ≤ 3% per rail, SRAMs at 3 mW (1.3, 3.0) and 3.53 mW (2.0) | 1.57% VDD (11.0 mV), 1.77% VSS (12.4 mV) | 1.81% (12.7 mV) VDD, 1.86% (13.0 mV) VSS | 1.15% (8.0 mV) VDD, 1.65% (11.6 mV) VSS | 1.08% (7.6 mV) VDD, 1.54% (10.8 mV) VSS | 1.90% (13.3 mV) VDD, 2.13% (14.9 mV) VSS | sign-off, ir |
| SLVT share | ≤ 32% of cells | 15.53% | 20.04% | 18.71% | 18.84% | 15.11% | `make check-targets` |
| signal layers / power layers | M1–M7 / M8–M9 | M2–M7 / M8 and M9 | M2–M7 / M8 and M9 | M2–M7 / M8 and M9 | M2–M7 / M8 and M9 | M2–M7 / M8 and M9 | sign-off routing, floorplan check |
| drop-in | 2.0: the 1.3 outline, ports, pins and pin order; 3.0: the 1.3 ports and pin order; 3.1: the 3.0 outline, ports, pins and pin order; 4.0: the 3.1 ports and each edge's pin order | | 0 changes against the 1.3 DEF | 0 changes of ports and pin order against the 1.3 DEF | 0 changes of ports, pins, pin order and outline against the 3.0 DEF | not a drop-in: its own outline and pin positions, with 3.1's ports and each edge's pin order (`make wide-pin-order`) | sign-off, frozen |
| metal-only fix (1.3) | no cell added, removed, moved or resized | 0 changes; 48 nets routed again (at most 115) | | | | | sign-off, frozen and goals |
| spare cells | 11 islands of the 1.2 plan, every logic cell within 84 um of each type | 18 used, 521 and 66 tie cells left; NAND2, AOI22 and OAI22 beyond 84 um of the east units | 539 and 66 tie cells, all idle, worst distance 78.1 um | 539 and 66 tie cells, all idle, worst distance 75.4 um, every row site within 80.0 um | 539 and 66 tie cells, all idle, worst distance 72.0 um, every row site within 80.0 um | 490 and 60 tie cells in 10 islands, all idle, worst distance 73.6 um, every row site within 73.7 um | spare checks |
| outline | 1.5:1; 46% starting utilization (1.x, 2.0); 304.56 × 203.04 um (3.0, 3.1); 272.16 × 181.44 um (4.0) | 343.44 × 228.96 um, 46.93% routed | 343.44 × 228.96 um, 47.20% routed | 304.56 × 203.04 um, 59.1% placed, 60.67% routed | 304.56 × 203.04 um, 60.14% routed | 272.16 × 181.44 um (42 steps), 60.92% routed | sign-off, goals and placement |
| size | about 50,000 cells (estimate) | 31,944 placed, and 605 spare and tie cells | 33,908 placed, and 605 spare and tie cells | 37,894 placed, and 605 spare and tie cells | 34,317 placed, and 605 spare and tie cells | 37,528 placed, and 550 spare and tie cells | sign-off, size and placement |
| DRC, LVS, routing | clean | clean (LVS with the SRAMs as black boxes) | clean (the same) | clean (the same) | clean (the same) | routing and DRC clean, the deck on 107 of 532 windows with 47,305 stock markers unjudged (s18); LVS with the SRAMs as black boxes | sign-off |
| bench coverage / mutants | 90% / 85% and 70% | 100% / 30 of 30 and 19 of 20 | 100% / 30 of 30 and 19 of 20 | 100% / 30 of 30 and 19 of 20 | 100% / 30 of 30 and 19 of 20 | 100% / 30 of 30 and 17 of 20 | sign-off |
| equivalence of the final netlist | proved | proved against the ECO 3 patched RTL | proved against the grade's RTL, no unknown left free | proved against the derivative's RTL, no unknown left free | proved against the derivative's RTL, no unknown left free; its line buffer proved equal to 1.3's from reset | proved against the derivative's RTL with `scan_en` at 0 and the SRAMs as boxes (`make wide-equivalence`); sign-off's rtl check leaves 620 of 27,141 compare points to random simulation | `make eco3-equivalence`, `make grade-equivalence`, `make compact-equivalence`, sign-off equiv and rtl, `make wide-equivalence` |
| scan | eight chains through every flip-flop but the synchronizer's first stage and the spares | 5,537 flops, shift simulation passes | 5,537 flops, shift simulation passes | 5,537 flops, shift simulation passes | 5,537 flops, shift simulation passes | 8,318 flops, shift simulation passes | `make eco3-checks`, `make grade-checks`, `make compact-checks`, `make wide-checks` |
| power on the sustained run | 4.0: at most 45.0 mW | 65.2 mW, leakage 1.27 mW (estimate) | 76.6 mW, leakage 1.30 mW (estimate) | 65.4 mW, leakage 1.31 mW (estimate) | 60.9 mW, leakage 1.29 mW (estimate) | 41.6 mW, leakage 1.16 mW (estimate) | sign-off, power |
| power on the sensor-rate run (50.7 cycles a histogram) | 3.1: SRAM clock saving ≥ 80% of the counted idle edges' 11.66 mW, total ≥ 10% below 3.0, sustained run not above 3.0; 4.0: at most 40.0 mW | | | 62.3 mW | 50.2 mW (19.3% lower); SRAMs with gates and chains 11.71 mW lower (100.4%) | 36.7 mW (26.9% below 3.1) | `make lp-sensor-power`, `make lp-power-targets`, `make wide-sensor-power`, `make wide-power-targets` |
| wire length | none | 445,597 um | 445,970 um | 520,220 um | 365,174 um | 522,744 um | sign-off, routing |

## Releases

Tags are not kept with every checkout, so each release is named here by the commit that it was built from
and the commit that carries its record.

| release | grade and change | built from | record | run |
|---|---|---|---|---|
| 1.0 | 1.0625 GHz, first release | 5796171 | 988e726 | s9 |
| 1.1 | ECO 1, minimum peak height | 7e17b4d | 7ac373d | s11 |
| 1.2 | ECO 2, spare cells | c1160e1 | f3f26aa | s13 |
| 1.3 | ECO 3, second peak in metal only | 9693faf | f8caed6 | s14 |
| 2.0 | 1.25 GHz grade of 1.3 | 377fc9d | 2e12521 | s15, s15b |
| 3.0 | compact derivative of 1.3 | 6f56a31 | 0df0f8e | s16 |
| 3.1 | 3.0 with its SRAM clocks gated | e9d09c1 | fc3706b | s17 |
| 4.0 | wide-memory derivative of 3.1 | c902cb8 | the commit that adds the release run to runs/release_4_0.rst | s18 |

## Status

This is release 4.0 (doc/release_notes.rst, runs/release_4_0.rst), and all five designs are signed off. Run
s18 rebuilt all eight levels from a clean checkout of commit c902cb8 in 230 min and gave these summary lines:

    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_compact: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project check passed on all eight: flow, floorplan on the placed and routed blocks, clock, scan shift,
targets, four-state, the spare checks, the pin tables and RTL identity of the grade and the compact
derivative, the channel rows and spare reach of the derivatives, the low-power derivative's SRAM clocks, line
buffer proof, bench patch and SRAM clock assertions, the wide-memory derivative's SRAM clocks, schedule check,
unit testbench, bench assertions, pin order and stack crossings, and the hand-off views with their read-back
checks and the proof of the final netlist. After the sign-offs, the power of 3.1 and 4.0 on both runs met
their targets. signoff/pending is empty.

Since release 4.0, commit beeaa79 changed simulation code only: the RTL's assertions and the derivatives'
bench checkers judge nothing while `scan_en` is 1 or from a shift until a reset has acted, and the four-state
run shifts three times in mid-frame and checks that the block repeats its first run after each reset (run
fs1, runs/scan_assertions.rst). Every level's synthesis gives the netlist of before byte for byte. Run s20,
the same command in a clean checkout of commit 6faa15d, rebuilt and signed off all eight levels in 163 min
with the summary lines above and met both power targets with s18's figures. Run s21 repeated it on another
machine in 163 min with the same result, left runs/signoff.csv unchanged, and drew routed-block pictures equal
byte for byte to those of the releases.

The wide-memory derivative's layout in s18 is bit for bit wf6, whose closure items are in runs/release_4_0.rst:
the crossings of the SRAM stacks and a regrouped accumulate array (tried, not taken), the hold buffers by
class with their cause (the scan chains now ordered by clock leaf, which took them from 6,540 to 3,587), the
flow's drop estimate, power at both rates against 3.1 with the break-even factor of the SRAM's access energy,
the current in the read cycles, the clock and pins, and the worst paths. Open for 4.0: both SRAM views charge
an access the same energy whatever its width, so the saving against 3.1 holds only while a 256 x 256 access
costs less than about 6.5 times a 2048 x 39 access; the SRAMs draw their current in pulses at five read
cycles of every 33 and no dynamic drop was analysed; a stuck-open SRAM clock gate is invisible to scan and the
gates' test enable is timed only by the flow; 480 lane product bits cross an SRAM stack; the weight unit's
dividers set setup; the flow's drop estimate reads half of sign-off's on this level; control mutants 99 and
108 survive, since they drop resets of registers whose input is zero throughout reset; and, as before, the
typical-only SRAM view, the empty SRAM GDS, LVS with the SRAMs as black boxes, no antenna rules, static drop
only and the bump grid on the block's origin.

Release 4.0 is the wide-memory derivative. Its RTL is the low-power derivative's copy with a new line buffer
and SRAM wrapper (wide/rtl/) and wide/rtl.patch on the units that change. The line buffer keeps each tap's
rows in places of the eight 256 x 256 SRAMs, reads all eight SRAMs in five fixed cycles of each packet into row
registers, and writes the new line in its own cycles, so the SRAMs are enabled in about 15% of cycles instead
of 84%. The specification (The wide-memory derivative) gives the plan, the schedule table and its check, and
runs/wide.rst the first synthesis, the outline of 42 steps and the trial layouts. Its flow patch, on top of
3.1's, places the SRAMs upright in two clusters of two facing stacks, with each cluster's lanes and row
registers in the channel between its stacks and the delay lines between the clusters, and the south pins in
three groups under the channels and the middle region. The views name the 256 x 256 SRAM, whose GDS cell is
empty and whose timing view is typical only (doc/integration.rst).

Release 3.1 is the low-power derivative. Its sources are patches on those of 3.0 in lp/: the RTL patch puts
a clock gate, enabled by the SRAM's registered chip enable, on each SRAM's clock; the bench patch only adds
the `+sensor_rate` pacing of the workload, for the power check; and the flow patch, on top of 3.0's, frees the
weight unit, the peak stage and the egress from the side strips, where in 3.0 they had cost 4,400 repair and
hold cells, a third of the wire and a placement that stalled 185 ps short (the causes are measured by `make
lp-causes`); delays the register tree's early leaves; and hangs each SRAM's gate at the head of its repeater
chain, kept from repair. The specification (The low-power derivative) gives the plan, the sensor-rate run and
the saving expected, and runs/lp.rst the base measurement, the causes, the four attempts and 3.1 against
3.0.

Release 3.0 is the compact derivative. Its sources are patches on those of 1.3 in compact/: the RTL patch is
empty, because the base measurement in the smaller outline (run c0) closed at global route with no overflow.
The flow patch sets the bank's channels on the M9 straps, so that every channel row lies within 5 um of a
supply stack of each net (and the lone SRAM's lane strip too); takes every pin from compact/pins.tsv, which
moves each edge's 1.3 pins as one group along the shorter edge; places the spare islands of the plan again
(compact/spares.tsv); lets the M8 straps reach over the outermost M9 straps, since the narrow east strip had
an unjoined VSS strap (run cs1, 2.87%); and repairs the inputs' hold with 15 ps more margin, since sign-off
read one scan input 13 ps worse than the flow (run cs3). The specification (The compact derivative) gives the
plan, the base measurement and the room by region, and runs/compact.rst the four attempts.

Release 2.0 is the 1.25 GHz grade. Its sources are patches on those of 1.3 in 1g25/: the RTL patch is empty,
because the base measurement at 800 ps (run g0) found no path class that needed a change of structure. The
1.0 flow, timed at 800 ps, already repaired every path. The flow patch adds three things: the spare islands of
1.2, placed behind the clock tree; every signal pin placed from the 1.3 DEF (1g25/pins.tsv), since the pin
placer moved 130 pins for the new netlist (run gs1); and channel rows above the lanes cut to within 5 um of a
supply stack, since a cluster of clock cells at a rail's far end broke the drop limit on VSS (run gs2). The
specification (The 1.25 GHz grade) gives the plan and its measurement, and runs/grade_1g25.rst the three
attempts.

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

All eight releases are built from the same checkout. `make finish` builds the 1.0 routed block in build/flow
and `make views` its views; `make eco` makes ECO 1 on it in build/eco1 and `make eco-views` the 1.1 views;
`make eco2` makes ECO 2 on that in build/eco2 and `make eco2-views` the 1.2 views; `make eco3` makes ECO 3 on
that in build/eco3 and `make eco3-views` the 1.3 views. `make grade-finish` builds the 1.25 GHz grade from
synthesis in build/1g25 and `make grade-views` its views. `make compact-finish` builds the compact derivative
from synthesis in build/compact and `make compact-views` its views; `make compact-base` repeats its base
measurement in build/compact_base. `signoff run` with signoff/inanga_hdn.toml,
`signoff/inanga_hdn_eco1.toml`, `signoff/inanga_hdn_eco2.toml`, `signoff/inanga_hdn_eco3.toml`,
`signoff/inanga_hdn_1g25.toml`, `signoff/inanga_hdn_compact.toml`, `signoff/inanga_hdn_lp.toml` and
`signoff/inanga_hdn_wide.toml` sign off the eight, and `make signoff` runs them all. `make lp-finish` builds
the low-power derivative from synthesis in build/lp and `make lp-views` its views; `make lp-sensor-power`
measures 3.0 and 3.1 on the sensor-rate run (with `signoff/inanga_hdn_compact_sensor.toml` for 3.0's
layout), and `make lp-compare` measures 3.1 against 3.0. `make wide-finish` builds the wide-memory derivative
from synthesis in build/wide and `make wide-views` its views; `make wide-sensor-power` measures 4.0 on the
sensor-rate run.

The mutant draw leaves one survivor on the patched RTL of 1.1, of 1.3 and of the grade, which the bars allow:
`last_delay_q` without its reset, the survivor of 1.0 too. It is proved to change no output from reset on
the whole block (`make eco-mutant-proof` and `make eco3-mutant-proof`, runs/eco1.rst), as both of 1.0's
survivors were (`make mutant-proof`). The grade's RTL is the 1.3 RTL file for file (`make grade-rtl`), so the
proof of 1.3 holds for it. The same holds for the compact derivative (`make compact-rtl`). The low-power derivative changes the line
buffer alone, which `make lp-proof` proves equal to its 1.3 form from reset at every output and every SRAM pin
but the clock, so its mutant draw leaves the same survivor.

Run records are in [runs/](runs/): the table of runs in runs/runs.csv, the sign-off figures of every level
in runs/signoff.csv, and a record of each run that decided something. doc/ holds the specification, the
interface, the design review, the integration notes and the release notes.

## Building and testing

CI runs the test command through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the 1.0 design, on the
patched designs of ECO 1 and ECO 3, on the 1.25 GHz grade's design and on the three derivatives' designs, two
levels at a time, with the low-power derivative's line buffer proof, bench patch check and SRAM clock
assertions, and the wide-memory derivative's schedule check, unit testbench and bench assertions. It then runs
every level's four-state run and `make test-fourstate`. For 1.0, the grade and the derivatives it then runs the flow through placement with its constraint, macro and supply checks,
the equivalence of the placed netlist with the RTL, the floorplan check (for 1.0 shown failing on bad inputs)
and early sign-off of the placed DEF, and for the derivatives the channel rows against the supply straps. In a
clean clone it took 21 min 42 s on commit afe5129 (run ci21) and 23 min 47 s on commit 6faa15d (run ci20),
each beside a sign-off run, 20 min 42 s on the
release 4.0 record commit 66c462b (run ci19) and 23 min 22 s on commit
91cd01b (run ci18), with the tool layer's SRAM setting, every level placed at the figure of ci17; it took 20
min 53 s on commit 3df746f (run ci17) and 23 min 37 s on commit 6b91500 (run ci16), each alone. By the log's
timestamps of ci16 the seven benches took about 6 minutes and the five flows with their checks the rest, the
wide-memory derivative's about 4 minutes; its bench, schedule check, unit testbench and assertions take 2 min
39 s when run alone. Before the wide-memory derivative, with the benches one at a time, CI took 18 min 53 s on
the release 3.1 record commit fc3706b (run ci15). The patched design of 1.1 is also that of 1.2.

`make signoff` first checks that the disk has the 90 GB that the eight sign-offs' fault checks need (`make
check-space`, shown failing by `make test-check-space`). It then builds the 1.0 routed block from synthesis,
ECO 1 on it, ECO 2 on that and ECO 3 on that, and the 1.25 GHz grade and the three derivatives from
synthesis. It then runs the project's own checks of each level: flow, floorplan on the
placed and the routed block, clock skew and insertion, scan shift, SLVT share and SRAM slack, four-state and
the views (`eco-checks`, `eco-fourstate`, `eco-views` for 1.1; `eco2-checks` with the spare check, and
`eco2-views` for 1.2; `eco3-checks` with the spare map and the spare check on 1.3, `eco3-fourstate` and
`eco3-views` for 1.3; `grade-checks`, with the spare check, the pin table, the RTL identity and the path
classes, and `grade-views` for 2.0; `compact-checks`, with the spare check, the spare reach from every row
site, the channel rows against the straps, the pin table, the RTL identity, the room by region and the path
classes, and `compact-views` for 3.0; `lp-checks`, with the same checks, the SRAM clocks, the line buffer
proof, the bench patch and the SRAM clock assertions, and `lp-views` for 3.1; `wide-checks`, with the spare
checks, channel rows, path classes, SRAM clocks, scan shift with the 256 x 256 SRAM, four-state run, schedule
check, unit testbench, bench assertions, pin order and stack crossings, and `wide-views` for 4.0). Then it runs
the eight sign-offs one after another (`make eco-signoff`, `make eco2-signoff`, `make eco3-signoff`, `make
grade-signoff`, `make compact-signoff`, `make lp-signoff` and `make wide-signoff` for the later seven), and
last measures the three power-gated or wide derivatives on the sensor-rate run and checks the power targets of
3.1 and 4.0 (`make lp-sensor-power`, `make lp-power-targets`, `make wide-sensor-power`, `make
wide-power-targets`). The checks come first,
since the sign-offs' fault checks patch the sources in place. `make signoff SIGNOFF_ARGS=--record` also
renews runs/signoff.csv. `make ir-estimate` estimates the static drop on the placed design (`make wide-ir-estimate` on
the derivative's routed block), `make wide-hold-classes` counts the derivative's hold buffers by class, and
`make fourstate` runs the four-state simulation after reset, with three scan shifts in mid-frame, each followed
by a reset and the stream again (`make fourstate-levels` on every level). `make test-fourstate`, `make test-check-spares`, `make
test-check-spares-eco3`, `make test-eco2-check-flow`, `make test-compact-channels`, `make
test-compact-spare-reach`, `make test-compact-pins`, `make test-lp-sram-clocks`, `make test-lp-proof`, `make
test-lp-bench-patch`, `make test-lp-clock-checks`, `make test-lp-power-tables` and `make test-lp-power-targets`
show the four-state run, the spare checks, the flow check, the channel check, the spare reach, the pin table, the SRAM clock
check, the line buffer proof, the bench patch check, the SRAM clock assertions, the power tables and the
power targets failing on bad inputs. For the wide-memory derivative `make test-wide-schedule`, `make
test-wide-unit-bench`, `make test-wide-assertions`, `make test-wide-scan-shift`, `make test-wide-check-clock`,
`make test-wide-sram-clocks`, `make test-wide-check-targets`, `make test-wide-channels`, `make
test-wide-outline`, `make test-wide-check-views`, `make test-wide-pin-order`, `make test-wide-crossings`, `make
test-wide-hold-classes`, `make test-wide-power-targets` and `make test-wide-sram-edges` do the same for its
checks, counts and power targets.

The project needs the installed `signoff` command, which is its sign-off. The block is signed off only by
`SIGNOFF PASS` from `signoff run signoff/inanga_hdn_wide.toml` (release 4.0), from
`signoff/inanga_hdn_lp.toml` (release 3.1), from
`signoff/inanga_hdn_compact.toml` (release 3.0), from
`signoff/inanga_hdn_1g25.toml` (release 2.0), from
`signoff/inanga_hdn_eco3.toml` (release 1.3) and from the configurations of the databases that 1.3 starts
from, `signoff/inanga_hdn_eco2.toml` (1.2), `signoff/inanga_hdn_eco1.toml` (1.1) and `signoff/inanga_hdn.toml`
(1.0). The project also needs Verilator, OpenROAD, OpenSTA, KLayout,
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
| 1g25/ | the 1.25 GHz grade: SDC by mode, design description, RTL and flow patches, pin table and its generator, path-class report, congestion picture, make rules |
| compact/ | the compact derivative: SDC by mode, design description, RTL and flow patches, base-measurement patch, pin table, spare plan and bump points with their generators, room, channel and spare-reach checks with their bad-input makers, make rules |
| lp/ | the low-power derivative: SDC by mode, design descriptions, RTL, bench and flow patches, the SRAM clock check and assertions, the line buffer proof's SRAM boxes, the power tables and targets, the congestion map, the measurements of 3.0's causes and of 3.1 against 3.0, make rules |
| wide/ | the wide-memory derivative: SDC by mode, design description, the new line buffer and SRAM wrapper, RTL, bench and flow patches, its floorplan, pin table and spare plan with their generators, the schedule check, unit testbench and assertions, the SRAM clock, scan shift, pin order, crossing, hold and path-class checks and counts, the power targets, make rules |
| flow/ | the layout flow, one script per stage, and the view scripts |
| scripts/ | the project's own checks and their bad-input makers |
| eco/ | ECO 1: the RTL and bench patches, the patched design's description, the netlist patch and the ECO stage |
| eco2/ | ECO 2: the spare plan, the spare stage and the make rules of its checks |
| eco3/ | ECO 3: the RTL and bench patches, the fix's gates, the spare map and its generator, the metal-only stage, its picture and make rules |
| signoff/ | the sign-off configurations of 1.0, of ECO 1 to 3, of the 1.25 GHz grade and of the three derivatives (and of 3.0's layout on the sensor-rate run), locked limits and open items |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the implementation tools |
