Release notes
=============

Releases are named by the commit they were built from and the commit that carries their record, since tags
do not come with every checkout:

======= ================================== ========== ========================= ==========
release grade and change                   built from record                    run
======= ================================== ========== ========================= ==========
1.0     1.0625 GHz, first release          5796171    988e726                   s9
1.1     ECO 1, minimum peak height         7e17b4d    7ac373d                   s11
1.2     ECO 2, spare cells                 c1160e1    f3f26aa                   s13
1.3     ECO 3, second peak in metal only   9693faf    f8caed6                   s14
2.0     1.25 GHz grade of 1.3              377fc9d    2e12521                   s15, s15b
3.0     compact derivative of 1.3          6f56a31    0df0f8e                   s16
3.1     3.0 with its SRAM clocks gated     e9d09c1    fc3706b                   s17
4.0     wide-memory derivative of 3.1      c902cb8    the commit of these notes s18
======= ================================== ========== ========================= ==========

Version 4.0
-----------

Built and signed off from commit c902cb8 (run s18: ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout,
which checks the free space first, rebuilds 1.0 to 3.1, builds the wide-memory derivative from synthesis, runs
the project's checks and views of all eight levels, signs off all eight in one run, and then measures
releases 3.0, 3.1 and 4.0 on the sensor-rate run and checks the power targets of 3.1 and 4.0). The commits
after c902cb8 change simulation code, tests and documents only: every level's synthesis gives the netlist of
c902cb8 byte for byte, and runs s20 and s21 at commit 6faa15d signed off all eight levels again.

Inanga-HDN 4.0 is the wide-memory derivative: release 3.1's function, cycle for cycle, with its ports, clock,
budgets and SRAM clock gating, and the line buffer in eight 256 x 256 SRAMs in place of nine 2048 x 39. The
line buffer reads all eight SRAMs in five fixed cycles of each packet into row registers and writes the new
line in cycles of its own, so each SRAM is enabled in about 15% of cycles instead of 84%. The block has an
outline of its own, 80% of 3.1's area, with 3.1's ports and each edge's pin order, so it is not a drop-in
for 3.1.

======================================== ============================================
figure                                   value
======================================== ============================================
sign-off                                 SIGNOFF PASS, 29 checks passed, 5 not applicable
outline                                  272.16 x 181.44 um (49,381 um2), 42 steps
setup at SS, func / shift                +29.7 ps / +527.4 ps (3.1: +52.6 / +519.0 ps)
hold at FF, both modes                   +8.7 ps (3.1: +5.2 ps)
clock skew, port registers from the mean 29.9 ps, 12.8 ps (3.1: 43.0 ps, 18.0 ps)
static drop, VDD / VSS                   1.90% / 2.13% (3.1: 1.08% / 1.54%)
SRAM read data to row register, row      +664.6 ps, +560.6 ps (estimates)
register to lane operand
latency and interval                     18 cycles, 33 cycles a histogram
cells, synthesized / placed              29,946 / 37,528, and 550 spare and tie cells (none in use)
                                         (3.1: 25,379 / 34,317 and 605)
hold buffers                             3,587 (3.1: 6,279; wf5 before closure: 6,540)
utilization, routed                      60.92%
SLVT share                               15.11% (3.1: 18.84%)
power on the sustained run               41.6 mW (3.1: 60.9 mW), leakage 1.16 mW; ceiling 45.0 mW
power on the sensor-rate run             36.7 mW (3.1: 50.2 mW); ceiling 40.0 mW
wire length                              522,744 um (3.1: 365,174 um)
scan chains                              two of 1,039 flops and six of 1,040, new order
======================================== ============================================

Both SRAM views charge an access the same energy whatever the word width, so the SRAMs' share of the saving is
the views'. The saving against 3.1 vanishes when a 256 x 256 access costs 6.55 times a 2048 x 39 access on the
sustained run (6.95 times at the sensor's rate).

Changes for integration (doc/integration.rst, The wide-memory derivative): the SRAM type and count, the
outline, the pins' positions with the south pins in three groups at 0.96 um, the bump points over the smaller
die, the power at both rates, the SRAM current in pulses at the read cycles, the new netlist, SPEF, DEF, timing
views and GDS, and a new scan chain order of 8,318 flops, so scan patterns must be generated again.

Open items of 4.0:

* The SRAMs' current comes in pulses of about 23 mW (33 mA) in five cycles of every 33 at full rate, against
  a mean of 4.1 mW. No dynamic drop analysis was run.
* The saving rests on the views' access energy, which does not grow with the word width.
* A stuck-open SRAM clock gate is not seen by scan test, now eight gates; the bench's assertions catch one in
  simulation. The gates' test enable is timed only by the flow.
* The accumulate array's groups mix the clusters, and 480 lane product bits cross an SRAM stack.
* The weight unit's dividers set setup, with their capture branch about 44 ps ahead of the launch branch.
* The flow's drop estimate reads about half of sign-off's drop on this level.
* Control mutants 99 and 108 survive: they drop the resets of registers whose input is zero throughout
  reset, so no test can see them.
* Carried from 3.1: the SRAM's typical-only timing view, its empty GDS, LVS with the SRAMs as black boxes, no
  antenna rules, static drop only, and the bump grid on the block's origin.

Version 3.1
-----------

Built and signed off from commit e9d09c1 (run s17: ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout, which checks the free space first, rebuilds 1.0 to 3.0, builds the low-power derivative from
synthesis, runs the project's checks and views of all seven levels, signs off all seven in one run, and then
measures releases 3.0 and 3.1 on the sensor-rate run and checks the power targets). The commits after e9d09c1
add run records and documents, and change nothing that the release builds.

Inanga-HDN 3.1 is release 3.0 with each SRAM's clock gated by its own registered chip enable, behind the
clock-gate wrapper with its test enable on ``scan_en``. It drops into 3.0's place: the outline, ports, pin
shapes and pin order are 3.0's, and the function is 1.3's cycle for cycle. Its layout is new base layers on
3.0's floorplan, with the weight unit, the peak stage and the egress no longer held in the side strips, the
tree's early leaves balanced, and each SRAM's gate at the head of its repeater chain.

======================================== ============================================
figure                                   value
======================================== ============================================
sign-off                                 SIGNOFF PASS, 30 checks passed, 4 not applicable
outline                                  304.56 x 203.04 um (61,838 um2), as 3.0
setup at SS, func / shift                +52.6 ps / +519.0 ps (3.0: +17.8 / +502.1 ps)
hold at FF, both modes                   +5.2 ps (3.0: +4.6 ps)
clock skew, port registers from the mean 43.0 ps, 18.0 ps (3.0: 90.8 ps, 30.9 ps)
static drop, VDD / VSS                   1.08% / 1.54% (3.0: 1.15% / 1.65%)
SRAM read data to lane operand           +506.9 ps (estimate)
latency and interval                     18 cycles, 33 cycles a histogram
cells, synthesized / placed              25,379 / 34,317, and 605 spare and tie cells (none in use)
utilization, routed                      60.14%
SLVT share                               18.84%
power on the sustained run               60.9 mW (3.0: 65.4 mW), leakage 1.29 mW
power on the sensor-rate run             50.2 mW (3.0: 62.3 mW), 19.3% lower
wire length                              365,174 um (3.0: 520,220 um)
scan chains                              one of 693 flops and seven of 692, new order
======================================== ============================================

The SRAMs with their gates and chains draw 11.7 mW less on the sensor-rate run, 100.4% of what the counted idle
clock edges predict, and 4.1 mW less on the sustained run. For the sensor's own 182 x 240 frames the
specification estimates 9.4 to 9.5 mW. The SRAM view charges its clock energy whatever the chip enable, so a
real macro would save less.

Changes for integration (doc/integration.rst, The low-power derivative): none at the pins. The power at both
rates, the current step of about 30 mW at the readout's line gaps, the new netlist, SPEF, DEF, timing views and
GDS, and a new scan chain order, so scan patterns must be generated again.

Open items of 3.1:

* A gate stuck open is not seen by scan test, since the SRAMs are black boxes to it; the project's assertions
  catch one in simulation.
* The current step at the line gaps is estimated from two runs, and no dynamic drop analysis was run.
* The test enable of every clock gate, the SRAMs' new ones included, is timed only by the flow, since both
  sign-off modes hold ``scan_en`` constant.
* The hold margin at FF is +5.2 ps, on a scan path of the configuration's frame tables.
* Carried from 3.0: the SRAM's typical-only timing view, its empty GDS, LVS with the SRAMs as black boxes, no
  antenna rules, static drop only.

Version 3.0
-----------

Built and signed off from commit 6f56a31 (run s16: ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout, which checks the free space first, rebuilds 1.0 to 1.3 and the 1.25 GHz grade, builds the compact
derivative from synthesis, runs the project's checks and views of all six, and signs off all six in one run).
The commits after 6f56a31 add run records and documents, and change nothing that the release builds.

Inanga-HDN 3.0 is the compact derivative of release 1.3: the same function, cycle for cycle, at the same
clock and budgets, in an outline of 304.56 x 203.04 um, 78.6% of 1.3's. Its RTL is that of 1.3. The flow is
that of 1.0 with the bank's channels set on the M9 straps, the pins moved along their edges in their 1.3
order, the spare islands of 1.2 placed again for the outline, and the input ports' hold repaired with a wider
margin on the routed block.

======================================== ============================================
figure                                   value
======================================== ============================================
sign-off                                 SIGNOFF PASS, 30 checks passed, 4 not applicable
outline                                  304.56 x 203.04 um (61,838 um2)
setup at SS, func / shift                +17.8 ps / +502.1 ps
hold at FF, both modes                   +4.6 ps
static drop, VDD / VSS                   1.15% / 1.65%
SRAM read data to lane operand           +438.1 ps (estimate)
latency and interval                     18 cycles, 33 cycles a histogram
cells, synthesized / placed              25,145 / 37,894, and 605 spare and tie cells (none in use)
utilization, placed / routed             59.1% / 60.67%
SLVT share                               18.71%
power on the sustained run               65.4 mW (1.3: 65.2 mW), leakage 1.31 mW (1.3: 1.27 mW)
wire length                              520,220 um (1.3: 445,597 um)
scan chains                              one of 693 flops and seven of 692, new order
======================================== ============================================

Changes for integration (doc/integration.rst, The compact derivative): the outline and the pins' positions
along their edges, the bump points over the smaller die, the new netlist, SPEF, DEF, timing views and GDS, and
a new scan chain order, so scan patterns must be generated again. Ports, edges, pin order, clock, SDC and
budgets are those of 1.3.

Open items of 3.0:

* Hold at FF keeps 4.6 ps, against 8.5 ps in 1.3. On one scan input sign-off read 13 ps less than the flow,
  so the flow now keeps 15 ps on the inputs.
* The clock skew is 90.8 ps (sign-off), nearly twice 1.3's, and the filtered stream's registers arrive
  28.8 ps before the mean on the project's clock check, against its 30 ps limit.
* The drop assumes the chip's bump grid on the block's origin.

Version 2.0
-----------

Built and signed off from commit 377fc9d (run s15: ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout, which rebuilds 1.0, makes ECO 1 on it, ECO 2 on that and ECO 3 on that, builds the 1.25 GHz grade
from synthesis, runs the project's checks and views of all five, and signs off all five). The machine's disk
filled during the last two sign-offs, so those two were run again in the same checkout and build (run s15b,
runs/release_2_0.rst). The commits after 377fc9d add run records, documents and one bad-input test of the
pin check (``make test-grade-pins``), and change nothing that the release builds.

Inanga-HDN 2.0 is the 1.25 GHz grade of release 1.3: the same function, cycle for cycle, with the clock at
800 ps instead of 941.176 ps, so that one block filters 37.9 M histograms a second instead of 32.2 M. It is
new base layers in the outline of 1.3, with the same ports, pins and pin order, so it drops into the same
place on the die. Its RTL is that of 1.3. The flow is that of 1.0 timed at 800 ps, with the spare islands of
1.2 placed in the flow, the pins taken from the 1.3 DEF, and the channel rows above the lanes kept within
5 um of a supply stack.

======================================== ============================================
figure                                   value
======================================== ============================================
sign-off                                 SIGNOFF PASS, 30 checks passed, 4 not applicable
setup at SS, func / shift                +30.5 ps / +397.4 ps
hold at FF, both modes                   +7.1 ps
static drop, VDD / VSS                   1.81% / 1.86%
SRAM read data to lane operand           +366.1 ps (estimate)
latency and interval                     18 cycles, 33 cycles a histogram
cells, synthesized / placed              27,338 / 33,908, and 605 spare and tie cells (none in use), as
                                         sign-off counts them in gs3, with SRAMs, taps and fill aside
utilization, routed                      47.20%
SLVT share                               20.04%
power on the sustained run               76.6 mW (1.3: 65.2 mW), leakage 1.30 mW (1.3: 1.27 mW)
scan chains                              one of 693 flops and seven of 692, new order, not inverted
======================================== ============================================

Changes for integration (doc/integration.rst, The 1.25 GHz grade): the functional SDC at 800 ps, the power
and drop, the new netlist, SPEF, DEF, timing views and GDS, and a new scan chain order, so scan patterns must
be generated again. Ports, pins, pin order, outline and supply straps are those of 1.3.

Open items of 2.0:

* ``scan_en`` is held constant in both sign-off modes, so its paths to the scan flops and clock gates are
  timed only by the flow, at its 190 ps budget.
* The 84 um spare distance rule of 1.2 is kept. At 800 ps a one-gate spare fix there costs about 95 ps,
  which only paths outside the arithmetic can give.
* As for 1.3: the surviving mutant is proved outside the release run, the chaos run with seed 3 runs only on
  1.0, the SRAM has only a typical timing view, the GDS holds empty SRAM cells, LVS takes the SRAMs as black
  boxes, the kit has no antenna rules, and the drop is static only. The open items of 1.3's spares do not
  apply to 2.0, whose spares are all idle.

Version 1.3
-----------

Built and signed off from commit 9693faf (run s14: ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout, which rebuilds 1.0, makes ECO 1 on it, ECO 2 on that and ECO 3 on that, runs the project's checks
and views of all four levels, and signs off all four). The commit that carries these notes adds only run
records and documents to it.

Inanga-HDN 1.3 sends 127 in the closing word's second-peak field when a window has fewer than two local
maxima, so that the depth post-processor can tell a second peak in bin 0 from a missing one. Nothing else in
the output changes. The fix is ECO 3, made in metal only on the released 1.2 database: 18 spare cells of the
``east`` island are wired in as a 12-bit zero detect and a forced 1 on each of the 7 bits at the final
second-peak register, with no cell added, removed, moved or resized and fill untouched. 48 nets were routed
again, and V7, M8, V8 and M9 are unchanged.

======================================== ============================================
figure                                   value
======================================== ============================================
sign-off                                 SIGNOFF PASS, 30 checks passed, 4 not applicable
setup at SS, func / shift                +47.1 ps / +527.9 ps
hold at FF, both modes                   +8.5 ps
new paths, setup at SS / hold at FF      +466.5 ps / +43.2 ps
static drop, VDD / VSS                   1.57% / 1.77%
SRAM read data to lane operand           +519.3 ps (estimate)
latency and interval                     18 cycles, 33 cycles a histogram
cells, synthesized / placed              25,145 / 31,944, and 605 spare and tie cells (18 in use), as
                                         sign-off counts them in s14, with SRAMs, taps and fill aside
utilization, routed                      46.93%
SLVT share                               15.53%
power on the sustained run               65.2 mW, 54.2 mW of it the SRAMs
scan chains                              one of 693 flops and seven of 692, as in 1.2
======================================== ============================================

Changes for integration (doc/integration.rst): the second-peak field's new value, and new netlist, SPEF,
DEF, timing views and GDS, with the list of the spares left. Ports, pins, abstract, supply pins, clock tree
and scan chains are those of 1.2, so its scan patterns still apply.

Open items of 1.3:

* The east island has no NAND2, AOI22 or OAI22 spares left, so the distance rule no longer holds for those
  types near the east units.
* No spare flip-flop has been used yet, so joining a clock leaf and a scan chain in metal is untried, and
  the stage's hold repair with spare buffers has not run, since no hold miss needed it.
* As for 1.2: the one surviving mutant is proved outside the release run, the chaos run with seed 3 runs
  only on 1.0, the SRAM has only a typical timing view, the GDS holds empty SRAM cells, LVS takes the SRAMs
  as black boxes, and the kit has no antenna rules.

Version 1.2
-----------

Built and signed off from commit c1160e1 (run s13: ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout, which rebuilds 1.0, makes ECO 1 on it and ECO 2 on that, and signs off, checks and builds the views
of all three). The commit that carries these notes adds only run records and documents to it.

Inanga-HDN 1.2 adds spare cells for a later fix in metal only, and changes no function. Eleven islands hold
539 spares (88 scan flip-flops, 11 clock gates and 440 gates) and 66 tie cells, all LVT, 1.9% of the cells of
1.1, with every input tied low and every output open. The change is ECO 2 on the released 1.1 database: 605
cells added, none removed, resized or moved, 85 nets routed again (66 of them the new tie nets), and the
pins, outline, placement, clock tree, logic and netlist of 1.1 unchanged but for the spares.

======================================== ============================================
figure                                   value
======================================== ============================================
sign-off                                 SIGNOFF PASS, 30 checks passed, 4 not applicable
setup at SS, func / shift                +47.1 ps / +528.7 ps
hold at FF, both modes                   +8.5 ps
static drop, VDD / VSS                   1.57% / 1.77%
SRAM read data to lane operand           +519.3 ps (estimate)
latency and interval                     18 cycles, 33 cycles a histogram
cells, synthesized / placed              25,019 / 31,944, and 605 spare and tie cells
utilization, routed                      46.93%
SLVT share                               15.53%
power on the sustained run               65.2 mW, 54.2 mW of it the SRAMs
spares, worst distance to a logic cell   78.7 um (rule: 84 um)
scan chains                              one of 693 flops and seven of 692; spares on none
======================================== ============================================

Changes for integration (doc/integration.rst): the netlist, SPEF, timing views and GDS are new, and the
views hold a list of the spare cells. Ports, pins, abstract, supply pins, clock tree and scan chains are those
of 1.1, so its scan patterns still apply.

Open items of 1.2:

* No fix has been made with the spares yet, so the metal-only flow that the integration notes describe has
  not been tried.
* As for 1.1: the one surviving mutant is proved outside the release run, the chaos run with seed 3 runs
  only on 1.0, the SRAM has only a typical timing view, the GDS holds empty SRAM cells, LVS takes the SRAMs
  as black boxes, and the kit has no antenna rules.

Version 1.1
-----------

Built and signed off from commit 7e17b4d (run s11: ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout, which rebuilds 1.0, makes ECO 1 on it, and signs off, checks and builds the views of both). The
commit that carries these notes adds only run records and documents to it.

Inanga-HDN 1.1 adds a minimum peak height (configuration word 19, bits 11:0). A window whose strongest peak
is lower than the minimum of its frame's bank is sent with depth 0 and position 2047 (no return). With a
minimum of 0 the block sends exactly what 1.0 sends. The change is ECO 1 on the released 1.0 database: 313
cells added, none removed, resized or moved, 465 nets routed again, and the pins, outline, placement and
clock tree of 1.0 unchanged.

======================================== ============================================
figure                                   value
======================================== ============================================
sign-off                                 SIGNOFF PASS, 30 checks passed, 4 not applicable
setup at SS, func / shift                +47.1 ps / +528.7 ps
hold at FF, both modes                   +8.5 ps
static drop, VDD / VSS                   1.57% / 1.77%
SRAM read data to lane operand           +519.3 ps (estimate)
latency and interval                     18 cycles, 33 cycles a histogram
cells, synthesized / placed              25,019 / 31,944
utilization, routed                      46.82%
SLVT share                               15.83%
power on the sustained run               65.2 mW, 54.2 mW of it the SRAMs
mutants caught, all / control            30 of 30 / 19 of 20
scan chains                              one of 693 flops and seven of 692
======================================== ============================================

Changes for integration (doc/integration.rst): word 19 is no longer ignored, position 2047 marks no
return, the scan chains are longer and every chain's output is inverted, and the netlist, SPEF, timing views
and GDS are new. Ports, pins, abstract and supply pins are those of 1.0.

Open items of 1.1:

* The one mutant that survives the sign-off draw (within its bars) is 1.0's ``last_delay_q`` without its
  reset, proved on the patched block with ``make eco-mutant-proof`` outside the release run.
* The chaos run with seed 3 runs on 1.0 but not on the patched design, since sign-off allows twelve bench
  runs and the minimum run took its place.
* As for 1.0: the SRAM has only a typical timing view, the GDS holds empty SRAM cells, LVS takes the SRAMs
  as black boxes, and the kit has no antenna rules.

Version 1.0
-----------

Built and signed off from commit 5796171 (run s9: ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout, which also builds the views, reads them back and proves the final netlist). The commit that
carries these notes adds only run records and documents to it.

Inanga-HDN 1.0 is the histogram denoising block as a routed flat block on ASAP7 at 1.0625 GHz. It holds the
RTL of 15 modules with nine 2048 x 39 SRAMs, ten lanes of three multipliers, exact weight normalization and
the streaming peak stage, on a 343.44 x 228.96 um die. The hand-off views are the GDS (with empty SRAM
cells), the LEF abstract, Liberty views at SS and FF, the scan netlist with its chain order, the SPEF and a
stand-alone SDC for each mode, listed in the integration notes.

======================================== ============================================
figure                                   value
======================================== ============================================
sign-off                                 SIGNOFF PASS, 29 checks passed, 5 not applicable
setup at SS, func / shift                +47.4 ps / +528.2 ps
hold at FF, both modes                   +8.5 ps
static drop, VDD / VSS                   1.57% / 1.77%
SRAM read data to lane operand           +519.3 ps (estimate)
latency and interval                     18 cycles, 33 cycles a histogram
cells, synthesized / placed              25,107 / 31,631
utilization, routed                      46.76%
SLVT share                               15.98%
power on the sustained run               65.2 mW, 54.2 mW of it the SRAMs
mutants caught, all / control            29 of 30 / 19 of 20
======================================== ============================================

Changes since the first routed block (r15):

* The power grid has M8 straps over the SRAM bank that join every M9 strap, and the rows under them are
  removed. The static drop fell from 7.56% and 7.76% to the figures above.
* Two RTL lines that gave the equivalence reference an unknown were rewritten without changing any
  register's next value, so the netlists are proved equal with no value left free.
* ``make views`` builds and reads back the hand-off views and proves the final netlist.

Open items
----------

* The two mutants that survive the sign-off draw (within its bars) were proved after the release run to
  change no output, by ``make mutant-proof`` (runs/mutant_lead_first.rst, runs/mutant_last_delay.rst). The
  second proof holds ``scan_en`` at 0 and reads each clock gate as the enable of its flip-flops.
* The SRAM has only a typical timing view, so every path figure through it is an estimate, and the GDS
  holds empty SRAM cells that the chip must replace with the SRAM's layout.
* LVS takes the SRAMs as black boxes, and the kit has no antenna rules.
