The low-power derivative
========================

The low-power derivative is release 3.0 with each SRAM's clock gated by its registered chip enable, in the
same outline and with the same pins, function and budgets. The specification (The low-power derivative) gives
the plan. This record gives the base measurement of release 3.0 on the sustained and the sensor-rate run, the
causes of 3.0's growth against 1.3, each layout attempt with its figures and what limited it, the released
layout's power on both runs against 3.0's, and the derivative against 3.0. The release run is recorded in
runs/release_3_1.rst.

Every layout run used 8 threads and went from synthesis to GDS in about 1.5 minutes. Flow figures come from
the stage logs (SS for setup, FF for hold, extracted after routing), sign-off figures from ``report.json`` of
the run named. Power is sign-off's power check at TT on the final netlist with its parasitics, and includes
the specification's 3 mW for each SRAM (27 mW, outside the instances). Figures through the SRAMs are
estimates, since the SRAM has a typical view only.

Base measurement: release 3.0 on both runs
------------------------------------------

Release 3.0's final netlist (run s16, bit for bit that of its sign-off cs4) was measured by sign-off's power
check on the sustained run (its whole sign-off) and on the sensor-rate run (``make lp-sensor-power``, the
power check alone with ``+sensor_rate``). The clock edges at each SRAM come from the project's assertions
(``make lp-clock-checks``, lp/sram_edges.tsv).

=====================================  ==============  ================
group (mW)                             sustained run   sensor-rate run
=====================================  ==============  ================
total                                  65.381          62.290
macro (SRAM views and the allowance)   54.180          54.069
clock                                  3.728           3.096
sequential                             4.607           3.217
combinational                          2.866           1.907
internal                               32.671          30.788
switching                              4.402           3.193
leakage                                1.308           1.309
=====================================  ==============  ================

==============================  ===============  ===============
SRAM k, 3.0                     sustained: SRAM  sensor rate:
                                and chain (mW)   SRAM and chain
==============================  ===============  ===============
0 to 8, each                    3.031 to 3.068   3.024 to 3.050
all nine                        27.473           27.363
==============================  ===============  ===============

Each SRAM's view takes 2.856 mW of internal power whatever its chip enable, so in 3.0 the SRAM rows hardly move
between the runs. At the sensor's rate the logic's power falls by a third (3.0: sequential 4.61 to 3.22 mW),
since the pipeline's own clock gates close in the gaps, but the SRAMs, which are 44% of the block, keep
drawing. The assertions counted each SRAM's enabled cycles, the same in both runs since every access belongs
to a packet:

==============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ==========
run             cycles  SRAM 0  1       2       3       4       5       6       7       8       edges left
==============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ==========
sustained       18,071  16,630  16,597  16,629  14,132  14,164  14,424  14,463  14,527  14,754  83.8%
sensor rate     27,687  16,630  16,597  16,629  14,132  14,164  14,424  14,463  14,527  14,754  54.7%
==============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ==========

The sustained run has 18,071 clock cycles, so 83.8% of the SRAM clock edges carry an access and the gates can
save 4.17 mW (2.86 mW times each SRAM's idle share). The sensor-rate run has 27,687 cycles, so 54.7% do, and
the gates can save 11.66 mW.

Causes in release 3.0
---------------------

Release 3.0 puts release 1.3's function into 78.6% of its outline, with the same SRAM bank and the 1.0 flow
with a floorplan of its own. It came out with 19% more placed cells (37,894 against 31,944), 17% more wire
(520,220 um against 445,597 um) and nearly twice the clock skew at sign-off (90.8 ps against 48.9 ps). This
section measures where each growth sits, names its causes, and gives the changes that trial layouts showed
to remove them. The low-power derivative is built on release 3.0's floorplan, so the fixes were meant for it,
and l3 and l4 below take fixes 1 and 2.

``make lp-causes`` measures both releases from their finished builds and writes the tables to
build/lp/causes. It rebuilds neither release. Release 1.3's stage databases are those of the 1.0 flow, on
whose routed block ECO 1 to ECO 3 were made. The clock is timed on sign-off's own extraction of each release
(``CAUSES_COMPACT_SIGNOFF`` and ``CAUSES_ECO3_SIGNOFF`` name the sign-off folders), and every register's
arrival agrees with sign-off's list within 0.2 ps.

Where the room went
~~~~~~~~~~~~~~~~~~~

The outline lost 21% of its area, but the bank did not shrink, so the rows for standard cells lost nearly
half. The strips beside the bank, which hold the configuration, the weight unit, the peak stage and the
egress, lost more than two thirds, and the band under the bank lost 26 um of its 56 um height (the
derivative's table of room, ``make compact-room``, and the same script on the 1.0 placement):

=========================  ===============  ===============
region                     rows 1.3 (um2)   rows 3.0 (um2)
=========================  ===============  ===============
west of the bank           6,576            2,017
lane strip of SRAM 0       1,231            1,239
band under the bank        14,747           7,801
channels                   4,232            3,917
east of the bank           4,141            1,292
total                      30,927           16,266
=========================  ===============  ===============

The floorplan keeps the registers of the weight unit and the configuration in a region west of the bank,
and those of the peak stage and the egress in a region east of it. In 3.0 these regions are strips of
16 um (west) and 9 um (east) by the full 199 um height. A region holds only the instances whose names carry
the unit's path, that is the registers and clock gates. The unit's logic is flat after synthesis and goes
where the placer puts it.

Placed cells
~~~~~~~~~~~~

=========================  ======  ======  ==========
kind                       1.3     3.0     difference
=========================  ======  ======  ==========
synthesized, kept          24,645  23,915  -730
rebuilt logic              117     1,809   +1,692
setup rebuffers            1,773   3,301   +1,528
slew and load repair       241     499     +258
tie cells                  26      26      0
hold buffers               4,419   7,824   +3,405
clock tree buffers         467     480     +13
SRAM clock chains          24      31      +7
flow's own                 9       9       0
ECO 1 logic                223     0       -223
placed cells               31,944  37,894  +5,950
=========================  ======  ======  ==========

Taps, fill, SRAMs and the 605 spare and tie cells of the spare plan are left out of both. The comparison
starts from nearly the same netlist. Release 1.3's layout is 1.0's synthesis (25,107 cells in the flow's
count) with ECO 1's 223 logic cells added on the routed block, and release 3.0 is a synthesis of the 1.3 RTL
(25,145 cells). Cells by the stage that added them, counting those that the final layout still holds:

=============  =================  =================  =================
stage          repair 1.3 / 3.0   hold 1.3 / 3.0     clock 1.3 / 3.0
=============  =================  =================  =================
global place   1,479 / 2,680      0 / 0              0 / 0
placement      554 / 800          4 / 2              0 / 0
tree           57 / 86            2,386 / 5,194      487 / 508
global route   0 / 2,043          1,878 / 2,114      0 / 0
routed ECO     0 / 0              102 / 514          4 / 3
ECO 1          41 / -             49 / -             0 / -
=============  =================  =================  =================

By unit (a flat cell counts for the unit of its nearest named loads), two units hold 78% of the growth, the
weight unit (6,339 to 8,252 cells, of which repair cells 412 to 3,319) and the configuration (3,686 to 6,420
cells, of which hold buffers 1,131 to 3,777).

**Repair of the weight unit (+2,907 repair cells).** The weight unit's 478 named instances lie in the 16 um
west strip from y = 16 to 201 um (1.3: a 42 um strip, y = 3 to 140 um). Its dividers' logic fills the free
rows next to them, in the lane strip of SRAM 0 and in channel 1 above the lanes, on both sides of SRAMs 0 and
1. The worst divider path at placement (``u_weight_unit.valid_q[4]`` to
``g_tap[3].g_divider.u_divider.remainder_q[9]``) crosses that pair of SRAMs four times, with hops of 59, 109,
61 and 64 um, and runs 523 um from pin to pin (1.3's worst path: 79 um). Global placement's timing repair
already added 1,201 more buffers than in 1.3, and the global-route stage added 2,043 cells (rebuilt logic and
buffers) to close what placement left at -185 ps (see the placement stall below).

**Hold buffers on the configuration's frame tables (+2,597).** Of the 3,405 added hold buffers, 1,475 end at
the D pins and 1,591 at the SI pins of the two frame tables (``u_config.g_frame[0..1]``, 480 registers each),
against 2 and 467 in 1.3, and 455 more end at the logic in front of them. Most came at the tree stage (1,674
ends below the hold margin, 5,049 hold buffers, against 719 and 2,365 in 1.0). Each table sits behind one
clock gate at the strip's foot, at (13, 15) um, and spreads over the strip's full 198 um height. Its registers
arrive 25 ps apart and 15 to 24 ps after the mean (1.3: 14 ps apart and 8 ps before the mean), while the
pending registers that load them and their scan neighbours arrive earlier. Every short path into a table then
needs padding.

Routed wire
~~~~~~~~~~~

============================  ========  ========  ==========  ====================
net class                     1.3 (um)  3.0 (um)  difference  wire / span 1.3, 3.0
============================  ========  ========  ==========  ====================
signal, weight unit           65,253    134,546   +69,292     1.03, 1.02
signal, lanes                 93,739    99,207    +5,467      1.04, 1.05
signal, configuration         86,015    64,598    -21,418     1.02, 1.02
signal, line buffer           43,384    45,059    +1,675      1.03, 1.03
signal, egress                21,619    38,957    +17,337     1.05, 1.04
SRAM pins                     34,273    38,406    +4,132      0.61, 0.73
signal, peak stage            23,500    23,981    +482        1.04, 1.03
clock                         21,877    23,677    +1,801      1.15, 1.09
signal, accumulate            19,916    17,872    -2,044      0.99, 0.99
scan enable and chains        12,835    12,964    +129        -
ports                         9,317     6,422     -2,895      1.04, 1.01
all                           445,597   520,220   +74,623     0.98, 1.00
============================  ========  ========  ==========  ====================

The span is the half perimeter of a net's pins. Routed wire stays within 5% of the span in every signal class
of both releases, so the routes do not detour around the straps or the channels. The growth is in where the
cells were placed. The weight unit accounts for 69,292 um of the 74,623 um, and 57,870 um of that growth is on
nets driven by its repair cells (rebuffers +26,035 um, slew and load buffers +16,500 um, rebuilt logic +15,335
um). The nets of its synthesized logic grew from 8.7 to 12.3 um on average. The egress (+17,337 um) spreads
over the 9 um east strip from y = 5 to 180 um (1.3: 10 to 91 um). By the regions a net joins, the growth is on
nets that cross the bank between two strips or channels (+30,015 um), that join a channel and the band
(+26,678 um) or that stay in one strip or channel (+20,177 um). M5 to M7 carry 80,097 um more and M4 15,907 um
less, since the SRAMs block M1 to M4 and the long nets of the weight unit pass over them. The pins are not a
cause, since nets to and from the ports are 2,895 um shorter.

Clock skew
~~~~~~~~~~

=======  =========  ==========  ==========  ========  =============  ====================
release  mean (ps)  skew (ps)   sign-off    cells on  way from the   arrival against
                                skew (ps)   the way   port (um)      way
=======  =========  ==========  ==========  ========  =============  ====================
1.3      341.8      49.0        48.9        7 to 11   251 (180-424)  r = 0.54, 0.130 ps/um
3.0      362.9      90.9        90.8        8 to 9    394 (234-573)  r = 0.70, 0.155 ps/um
=======  =========  ==========  ==========  ========  =============  ====================

Times are at SS, midway between the early and the late arrival, as sign-off's clock check takes them. The way
is the Manhattan length from the clock port through every cell of the tree to the register. Groups of sinks,
from the mean arrival at the registers:

================================  ========================  ========================
group                             1.3 mean (first, last)    3.0 mean (first, last)
================================  ========================  ========================
u_lane_3, u_lane_2, u_lane_1      +17.5, +27.2, +24.5       +42.5, +37.6, +35.5
u_config frame table 0            -7.5 (-12.6, +1.5)        +23.7 (+13.7, +39.3)
u_config frame table 1            -9.4 (-14.6, -2.0)        +15.4 (+10.2, +19.9)
u_lane_0                          +2.8                      +14.3
SRAM clock pins (not in skew)     +6.7 (-7.2, +30.2)        +12.4 (-15.1, +42.8)
registers at the ports            -1.7 (-14.0, +14.0)       -6.0 (-26.5, +31.0)
u_lane_7                          +17.2                     -18.6
u_line_buffer without gate        -7.5 (-18.1, +2.1)        -20.2 (-45.8, -2.7)
u_egress without gate             -13.4 (-14.6, -12.6)      -25.6 (-41.3, -10.8)
u_peak_stage without gate         -14.2                     -26.4
u_accumulate gated                -12.1 (-14.2, -7.8)       -27.0 (-29.5, -24.7)
================================  ========================  ========================

The earliest register is ``u_line_buffer.write_q[8]`` at (260, 198) um, at the top of channel 4, 45.8 ps
before the mean, and the latest is ``u_lane_3.product_q[31]``, 45.1 ps after it. The tree has no more cells on
any way than in 1.3, and the cluster settings (24 sinks, 40 um) are 1.3's. What differs is the length of the
ways. Half of the sinks lie in the 30 um band, and the rest reach up to 200 um in the strips and at the tops
of the channels, so the tree's root buffer stands at (147, 100) um, up in channel 3 (1.3: at (159, 56) um, on
the lower edge of the bank), and its branches run up and down between the band and the strips. Lane 3's way
goes from the root west to the strip at (18, 89), back to channel 1 at (81, 100), down to the band, up to (88,
101) and over to its clock gate in channel 3, 548 um in all for a register about 60 um from the port. The west
half of the tree (3,254 sinks) arrives 20 ps after the east half (2,284 sinks). The spread of the way lengths,
339 um against 244 um, accounts at the fitted slope for about 52 ps of the skew against 32 ps in 1.3. The
frame tables' subtrees add their own 25 ps, as described under the cells.

Two other suspects were checked and are not causes of the growth. The tree's skew limit (25 ps, a tool option)
is taken up in both releases by the reserve that the tree keeps for routing, so it never bounds the tree. A
trial with 55 ps gave 83.8 ps at the tree stage against 81.3 ps. The SRAM chains load the tree nets that they
tap, and taking them off at the tree stage makes the lanes arrive up to 27 ps earlier in 3.0 (lanes 1 to 3 by
27 ps) and up to 49 ps earlier in 1.0, so they delay the lanes in both releases alike. Starting each chain at
its tap instead, so that the tree net carries only a cell's input, made the SRAMs' arrivals worse (up to 34 ps
from their lanes) and was dropped.

The placement stall
~~~~~~~~~~~~~~~~~~~

Placement's setup repair started from -870 ps after the electrical repair, 92% of the period (1.0: -91 ps),
sized 5,499 cells to reach -467 ps and rebuilt logic to reach -277 ps, and stopped at -185 ps on the weight
unit's dividers. Its buffering steps, which would shorten the long wires over SRAMs 0 and 1, were taken back
each time because they cost more area than the repair's price allows, and with a miss of over 10% of the
period the repair takes the target to be out of reach and takes fewer steps. A second pass of the repair
stops at once at the same -185 ps. The tree stage's repair stopped at -187 ps for the same reason. The
global-route stage closed it (-168 ps to +16.4 ps). On global routes its buffering steps were kept, and they
and the rebuilt logic added 2,043 cells there. The tool's own lines are kept with the tool files
(excerpts of the causes).

========  ============  =========  =====  =========  =========  ========  ===========
release   stage         slack      cells  gate (ps)  wire (ps)  way (um)  longest hop
========  ============  =========  =====  =========  =========  ========  ===========
1.3       global place  -193.3     21     899        83         278       72 um
1.3       placement     +54.8      23     718        12         79        32 um
3.0       global place  -985.6     27     1,617      190        657       75 um
3.0       placement     -184.9     30     897        128        523       109 um
========  ============  =========  =====  =========  =========  ========  ===========

What closes it at placement is the placement itself. With the weight unit's registers out of the west strip,
the dividers' logic gathers in the band between x = 46 and 141 um, global placement ends at -358 ps and
placement at +50.8 ps with no stall (trial T1 below). With the floorplan kept, a higher price of area in the
repair (a tool option) closes it at +38.3 ps for 862 more cells, and the option that closes the ends within
reach gives +40.6 ps for 1,821 more cells.

Fixes, by expected effect
~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial ran release 3.0's flow from its grid database (the regions are changed on that database before
global placement) through fill, with the same seed and settings and 4 threads, and the unchanged run gives
release 3.0's figures exactly. Skews of the trials are on the flow's own extraction, on which release 3.0
reads 84.6 ps and release 1.3 48.3 ps (sign-off: 90.8 and 48.9 ps).

====  ========================================  ==========  ======  =======  ========  ==========  =====  =====
run   change                                    placement   placed  final    hold FF   wire        skew   hold
                                                WNS (ps)    cells   WNS      (ps)      (um)        (ps)   bufs
====  ========================================  ==========  ======  =======  ========  ==========  =====  =====
3.0   none                                      -184.9      37,894  +16.3    +5.4      520,220     84.6   7,824
T1    weight unit out of the west region        +50.8       35,312  +34.8    +7.3      423,099     82.0   6,696
T2    T1, and peak stage and egress out of      +51.8       33,648  +58.9    +8.0      350,594     63.8   6,217
      the east region
T3    T2, and the configuration in the west     +51.1       32,785  +13.3    +8.1      375,702     70.2   4,568
      strip's lower 108 um
T4    T2, and the configuration free            +59.4       35,625  +43.8    +8.9      336,636     56.9   8,003
====  ========================================  ==========  ======  =======  ========  ==========  =====  =====

Every trial routed with 0 faults and kept the port registers within 29 ps of the mean (T2: 19 ps). Global
routing had 127 (T1), 24 (T2), 177 (T3) and 8 (T4) gcells over the adjusted capacity, against 86.

1. Take the weight unit out of the west region (in the floorplan stage, ``west_units`` takes
   ``[members u_config.]`` alone). Its registers then go to the dividers' logic and the lanes, the dividers
   stop crossing SRAMs 0 and 1, placement closes on its own, and 2,582 cells and 97,121 um of wire go away.
2. Take the peak stage and the egress out of the east region (no ``east_units`` region). The 9 um strip
   stretched both over 200 um, and once freed they sit at the band's east end. With 1, this gives 33,648
   cells, 21% less wire than 1.3, and 21 ps less skew than release 3.0 on the flow's extraction, with the
   best congestion and slack of the trials. We propose 1 and 2 together for the low-power derivative.
3. Hold the configuration in the lower part of the west strip (a region from the core's foot to
   y = 110 um), so that each frame table's subtree spans half the height. This takes the hold buffers to
   4,568, about 1.3's count, but the strip fills up (177 gcells over the adjusted capacity) and the final
   slack falls to +13.3 ps, so it needs a look at the strip's density before it is taken up. Freeing the
   configuration instead (T4) gives the lowest skew but the most hold buffers.
4. If the floorplan must stay, a higher price of area for the placement repair (tool option) removes the
   stall at +38.3 ps, at the cost of 862 cells. It does not shorten the wires.

In T2 the latest registers are those of lanes 5 to 8 (up to 31 ps after the mean) and the earliest those of
the raw delay line, the line buffer and the ingress (down to 33 ps before it). The configuration alone
spreads over 43 ps, so its frame tables' clock gates are the next place to look, for example a copy of each
gate for each half of its table, which the equivalence proof would have to cover.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lp-causes`` ran on both releases' builds and the release 3.0 record's sign-off folders. It fails on a
missing input (tried with a sign-off folder that does not exist) and on arrivals that differ from sign-off's
by more than 1 ps (tried with the other release's sign-off list). The trials were layout runs only. No
sign-off, equivalence, drop, spare check, floorplan check or scan shift ran on them, their hold is the flow's
figure at FF, and the floorplan check and the specification's table of room would have to follow a change of
the regions.

Attempts
--------

====  ==========================================  =========  ==============  ==============  =============================
run   change                                      placement  global route:   final WNS /     sign-off
                                                  WNS (ps)   WNS (ps) /      hold, flow
                                                             gcells over     (ps)
====  ==========================================  =========  ==============  ==============  =============================
l1    gates at the chain heads (ICGx1), release   +49.5      -3.5 / 731      -0.1 / +7.8     slack, clocks, electrical and
      3.0's floorplan (92f727f)                                                              power: setup +12.4, hold +7.8,
                                                                                             skew 98.3, ports 45.2 ps
l2    l1 and the early leaves balanced            +49.5      -5.3 / 718      +5.9 / +7.2     not run
      (uncommitted)
l3    l2 without the side regions of the weight   +52.1      +29.7 / 38      +42.4 / +7.0    slack, clocks, electrical and
      unit, peak stage and egress (uncommitted)                                              power: setup +47.5, hold
                                                                                             +7.6, skew 51.8, ports 18.2 ps;
                                                                                             SRAM clock check failed
l4    l3 with ICGx3 gates, the chains' nets       +52.1      +37.0 / 36      +46.0 / +7.5    whole (ls1): 30 passed, record
      kept from repair, up to six repeaters                                                  open; setup +52.6, hold +5.2,
      (de45a05)                                                                              skew 43.0, ports 18.0 ps
====  ==========================================  =========  ==============  ==============  =============================

"gcells over" counts the gcells over the adjusted capacity at global route, with no overflow in any run.
"ports" is sign-off's distance of the port registers from the mean clock arrival (limit 47.1 ps; release 3.0:
30.9 ps). Release 3.0 had placement -184.9 ps, global route +16.4 ps and 86 gcells, final +16.3 / +5.4 ps,
sign-off setup +17.8, hold +4.6, skew 90.8 ps.

**l1, the first layout.** The RTL patch and the tree stage's new hanging on release 3.0's floorplan and flow.
The gates worked (the SRAM clock check passed after the tree stage and on the routed block), and the power of
the SRAMs fell by what the edges predict on both runs (sustained 4.13 mW against 4.17 mW; sensor rate 11.72
against 11.66 mW). The block's total fell less (3.24 mW sustained, 11.07 mW at the sensor's rate), because
the rebuilt tree had 689 clock buffers against 3.0's 480 and drew 0.9 mW more. The placement differed from
3.0's with the nine new cells, and its repair closed at placement this time (+49.5 ps) but with 24.9% SLVT
cells and 731 gcells over the adjusted capacity at global route, most in the band. The clock was worse than
3.0's: whole lanes behind their gates, the peak stage and the egress came 35 to 60 ps before the mean, and
the filtered stream's registers 45.2 ps from it (sign-off, against the limit of 47.1 ps).

::

    port_skew/func/SS/core  0.045187 ns (at most 0.047059), u_egress.filt_tdata[6]$_SDFF_PP0_/CLK at 0.3527,
                            mean 0.3978; 0 of 135 port registers over
    figures: power_mw=62.14 period_ns=0.94118 setup_slack_ns=0.012432 hold_slack_ns=0.007791

**l2, early leaves.** The tree stage delays each leaf driver whose registers arrive more than 12 ps early.
169 buffers went on 503 leaves, and the flow's final slack rose to +5.9 ps, but global routing still had
718 gcells over, so the cause of the crowding lay elsewhere. Not signed off.

**l3, the side regions dropped.** From the causes measured in release 3.0 (below), the weight unit, the peak
stage and the egress were no longer held in the side strips. Placement closed at +52.1 ps, the tree had 349
leaves and needed 15 delay buffers, global routing had 38 gcells over, and the flow's final slack was
+42.4 ps with 34,544 cells. Sign-off's slack, clocks, electrical and power passed (skew 51.8 ps, port
registers 18.2 ps, 60.88 mW). The project's SRAM clock check failed on the routed block: repair at global
route had put a buffer between SRAM 5's gate and its chain. The gate, still the wrapper's ICGx1, hung on the
tree's root net with one repeater, so it drove 70% of a long wire:

::

    u_line_buffer.u_sram_1_2.u_ram  wire9369  5  BUFx8_ASAP7_75t_L  37.6  346.7  fed by wire9369, not by its
                                    own clock gate
    SRAM CLOCKS FAIL: 1 of 9 SRAM clock pins

**l4, the release.** The tree stage makes each SRAM gate an ICGx3, keeps the nets of the gate and chain from
repair as well as the cells, and tries up to six repeaters. The first run stopped in the routed block's SRAM
clock trim, which rewires the pin's net (``ODB-0372``, attempt to disconnect from a don't-touch net), so the
trim now lifts the net's don't-touch while it adds a repeater and sets it again. Then l4 reached GDS with a
final slack of +46.0 ps and hold of +7.5 ps, and its whole sign-off (ls1) passed every check but ``record``,
which only the release run writes:

::

    PASS  slack        36 of 36 items passed, 136 s
    PASS  clocks       10 of 10 items passed, 283 s
    PASS  power        3 of 3 items passed, 335 s
    PASS  ir           2 of 2 items passed, 476 s
    PASS  faults       17 of 17 items passed, 202 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for inanga_hdn_lp: run once with --record, and commit it
    SIGNOFF FAIL inanga_hdn_lp (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt,
    levels

.. image:: pictures/l1_lp_congestion.png

.. image:: pictures/l4_lp_congestion.png

Global routing of l1 (top) and l4 (bottom), tracks used over capacity in each gcell, M2 to M7 summed, with the
SRAMs masked. In l1 the band carries 2.78% of its gcells over 90% and 0.11% over 100% (496 gcells over 100%
on the worst layer); in l4, 2.08% and 0% (30 on the worst layer). ``make lp-congestion`` draws them from the
global-route database.

.. image:: pictures/s16_compact_congestion.png

Release 3.0 (run s16) drawn the same way, in place of the red picture of its record: its band has 2.40% of
gcells over 90% and 0.03% over 100%, so the crowding that its flow counted (86 gcells over the adjusted
capacity) lies at the top of the band, at the channels' mouths.

The released layout (l4)
------------------------

.. image:: pictures/l4_lp_placed.png

The placed block of l4 as a density map. The configuration fills the west strip, the weight unit, the lanes,
the delay lines, the accumulate array, the peak stage and the egress share the band, and the east strip is
empty.

Worst setup path of each class, at the end of global routing (on routes made again, ``make lp-measure``)
and on the routed block with its extraction (``make lp-classes``):

====================  ===========  =============  ===========  =============
class                 GRT slack    GRT gate /     final slack  final gate /
                      (ps)         wire (ps)      (ps)         wire (ps)
====================  ===========  =============  ===========  =============
lane multiplier       +54.5        780 / 10       +67.8        768 / 9
SRAM read to operand  +521.3       54 / 19        +502.3       51 / 45
lane other            +180.5       580 / 28       +195.6       573 / 25
weight unit           +41.4        749 / 23       +50.5        749 / 19
adders                +39.2        710 / 12       +60.7        705 / 8
peak stage            +38.2        760 / 11       +46.0        755 / 9
configuration         +140.4       526 / 31       +195.1       435 / 27
line buffer           +83.4        547 / 87       +99.7        670 / 9
stream control        +135.2       459 / 42       +170.0       438 / 39
stream inputs         +150.5       198 / 4        +153.8       197 / 4
stream outputs        +289.7       91 / 10        +288.7       114 / 5
scan inputs           +38.9        359 / 32       +76.9        262 / 45
scan outputs          +427.5       84 / 63        +485.9       77 / 26
====================  ===========  =============  ===========  =============

No endpoint is below 0 in any class. The tightest classes are those of 3.0, now with 38 to 54 ps at global
route against 17 to 24 ps, and still 94 to 99% gate delay.

The SRAM clocks, after the tree stage (placement estimates) and on the routed block (extracted), from ``make
lp-sram-clocks``. The routed block's trim added a repeater beside eight of the pins; afterwards every SRAM's
clock lies within 7.0 ps of its lane's operand registers (``check-clock``: +7.0 to -4.0 ps).

=====  =====================  ==========  ===========  ==========  ===========  =============
SRAM   gate's tap             repeaters,  slew at SS,  repeaters,  slew at SS,  arrival, routed
                              tree stage  tree (ps)    routed      routed (ps)  (ps, SS)
=====  =====================  ==========  ===========  ==========  ===========  =============
0      clknet_1_0_0_clk       6           60.2         6           46.3         381.4
1      clknet_1_0_0_clk       6           54.3         7           37.0         369.1
2      clknet_1_0_0_clk       6           43.1         7           36.3         367.0
3      clknet_leaf_5_clk      1           75.9         2           36.6         370.0
4      clknet_leaf_5_clk      1           74.1         2           37.2         367.7
5      clknet_2_4_0_clk       2           124.0        3           37.9         367.1
6      clknet_2_4_0_clk       3           112.7        4           39.2         372.6
7      clknet_1_0_0_clk       6           43.6         7           36.8         379.3
8      clknet_1_0_0_clk       6           53.4         7           36.6         379.9
=====  =====================  ==========  ===========  ==========  ===========  =============

Every pin is driven by a BUFx8 and lies within the view's 227 ps. Sign-off's clocks check holds the 5,538
registers' clock pins to 60 ps at TT (worst 31.5 ps in ls1), and its electrical check every pin, the SRAMs'
clock pins with them, to the SDC's 320 ps (worst 206.3 ps, on a data pin); both passed.

Power, released layout against release 3.0
------------------------------------------

Both layouts on both runs (sign-off's power check: whole sign-offs cs4 and ls1 for the sustained run,
``make lp-sensor-power`` for the sensor-rate run).

=====================  =========  =========  ===========  ===========
group (mW)             3.0,       3.1,       3.0, sensor  3.1, sensor
                       sustained  sustained  rate         rate
=====================  =========  =========  ===========  ===========
total                  65.381     60.885     62.290       50.245
macro                  54.180     50.003     54.069       42.417
clock                  3.728      3.524      3.096        2.784
sequential             4.607      4.572      3.217        3.192
combinational          2.866      2.787      1.907        1.853
internal               32.671     28.461     30.788       19.029
switching              4.402      4.130      3.193        2.920
leakage                1.308      1.294      1.309        1.295
=====================  =========  =========  ===========  ===========

By unit (mW, instances only; the 27 mW allowance of the SRAMs lies outside them):

==============================  ========  ========  ========  ========
unit                            3.0 sus.  3.1 sus.  3.0 sen.  3.1 sen.
==============================  ========  ========  ========  ========
SRAM macros                       27.180    23.003    27.069    15.416
clock tree buffers                 2.989     2.709     2.458     2.194
flat logic at the top              1.532     1.559     1.034     1.065
repair buffers                     0.812     0.749     0.539     0.495
u_raw_delay                        0.634     0.647     0.428     0.437
u_prior_delay                      0.579     0.584     0.391     0.394
hold buffers                       0.560     0.556     0.370     0.366
u_accumulate                       0.481     0.480     0.324     0.323
u_line_buffer                      0.408     0.406     0.328     0.327
u_egress                           0.356     0.308     0.268     0.232
SRAM clock chains                  0.293     0.324     0.293     0.211
u_lane_1                           0.207     0.196     0.138     0.131
u_lane_2                           0.206     0.194     0.138     0.130
u_ingress                          0.205     0.204     0.188     0.187
u_lane_5                           0.204     0.205     0.136     0.137
u_lane_3                           0.201     0.194     0.135     0.129
u_lane_6                           0.196     0.194     0.131     0.129
u_lane_0                           0.196     0.203     0.131     0.136
u_lane_7                           0.194     0.194     0.130     0.130
u_peak_stage                       0.191     0.187     0.132     0.127
u_lane_8                           0.191     0.186     0.128     0.124
u_lane_4                           0.188     0.192     0.125     0.128
u_lane_9                           0.173     0.178     0.115     0.118
u_config                           0.128     0.121     0.098     0.092
u_weight_unit                      0.076     0.068     0.059     0.052
u_reset_sync                       0.003     0.004     0.003     0.004
spares                             0.001     0.001     0.001     0.001
SRAM clock gates                   0.000     0.040     0.000     0.029
taps and fill                      0.000     0.000     0.000     0.000
==============================  ========  ========  ========  ========

Each SRAM with its gate and chain, on the sensor-rate run (the sustained run's table is in
build/lp/checks/power_sustained.rst):

=====  ===========  ===========  ========  ========  ==========  ==============  ===========
SRAM   3.0: SRAM    3.1: SRAM    3.1:      3.1:      enabled     predicted drop  measured
       and chain    macro        gate      chain     share       (mW)            drop (mW)
=====  ===========  ===========  ========  ========  ==========  ==============  ===========
0      3.043        1.868        0.005     0.029     0.601       1.142           1.142
1      3.046        1.857        0.002     0.031     0.599       1.146           1.156
2      3.034        1.858        0.002     0.030     0.601       1.142           1.144
3      3.031        1.600        0.004     0.012     0.510       1.400           1.415
4      3.024        1.604        0.004     0.012     0.512       1.397           1.404
5      3.043        1.640        0.005     0.018     0.521       1.370           1.380
6      3.042        1.646        0.002     0.023     0.522       1.366           1.372
7      3.049        1.659        0.002     0.028     0.525       1.359           1.360
8      3.050        1.685        0.002     0.028     0.533       1.336           1.334
all    27.363       15.417       0.029     0.211     0.547       11.658          11.706
=====  ===========  ===========  ========  ========  ==========  ==============  ===========

Each SRAM's macro power is its enabled share of 2.856 mW plus its fixed part, so the view charges exactly
the counted edges. ``make lp-power-targets`` reads the tables:

::

    PASS sensor-rate run: SRAMs, gates and chains fall by 11.71 mW, 100.4% of the 11.66 mW that the idle
         edges predict (at least 80%)
    PASS sensor-rate run: total 50.24 mW against 62.29 mW, 19.3% lower (at least 10%)
    PASS sustained run: total 60.89 mW against 65.38 mW (not above)
    POWER TARGETS PASS

On the sustained run the SRAMs with their gates and chains fell by 4.13 mW (4.17 mW predicted), and the block
by 4.50 mW. For the sensor's own 182 x 240 frames, which have far fewer border, first and flush packets than
the bench's, the specification estimates 9.4 to 9.5 mW from the access plan (not a run). Against the
11.66 mW of the bench's sensor-rate run, that is the share of idle edges, 36.6 to 36.9% against 45.3%.

No other gating was added. At the sensor's rate the largest rows after the SRAMs are the clock tree's buffers
(2.19 mW), which run in every cycle above the block's existing gates, the flat logic at the top (1.07 mW) and
the two delay lines (0.83 mW), whose stages already have their own clock gates on the pipeline's valid bits.
Stopping the tree itself in the readout's gaps would need a gate at the root with an idle detector, which
changes the block's clock structure and its reset and scan behaviour, and it was not tried.

What was run and what was not
-----------------------------

Each of l1, l3 and l4 was signed off in part or whole as the table gives; l2 was a layout run only. The power
of l1 and l4 was measured on both runs, that of l3 on the sustained run alone. The sensor-rate variant runs
only as the power check's workload; the drop and the bench's goals come from the sustained run. Nothing here
analyses the current step at the readout's gaps (about 30 mW between a streaming line and a gap, from the two
runs), dynamic drop, or a real SRAM macro, whose clock energy would fall with its chip enable and make the
saving smaller. Scan test cannot see a gate stuck open, since the SRAMs are black boxes to it; the project's
assertions catch one in simulation.
