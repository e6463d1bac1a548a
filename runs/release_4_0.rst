Release 4.0
===========

Release 4.0 is the wide-memory derivative (level ``inanga_hdn_wide``): release 3.1's function, ports and
budgets, with the line buffer in eight 256 x 256 SRAMs, in an outline of 42 grid steps (272.16 x 181.44 um,
49,381 um2). Its RTL is frozen at commit 0ef276f and its first passes are in runs/wide.rst. The outline joined
the level's limits as a goal on the die area (49,380.2 to 49,381.2 um2), and ``signoff run --only lock``
passed on it before the first commit of the closure.

The level's record row left signoff/pending at the release commit. A run of ``signoff run
signoff/inanga_hdn_wide.toml --only placement,record --record`` on wf6 failed its record check with ``nothing
fails under the pending row inanga_hdn_wide:record: remove the row``, so a recorded release run under that row
would have failed. The rows that this trial wrote to runs/signoff.csv were taken out again, and the release run
writes the level's own.

This record gives the closure items with their figures, measured on layout wf5 (the layout of record in
runs/wide.rst) and its sign-off ws2 unless a run is named.

.. image:: pictures/wf6_wide_routed.png

The routed block of wf6, the layout of record after closure, supply wires and fill hidden: the two clusters of
two facing stacks, with each cluster's lanes in its channel and the delay lines between the clusters.

Wire and the accumulate array's groups
--------------------------------------

``make wide-crossings`` counts, on a routed DEF, the nets and bits that cross each SRAM stack, charged to the
unit of their source (wide/crossings.py gives the rule). A net crosses a stack when it has pins both west and
east of the stack's span. A bit is a net with the buffers and inverters that repeat it, so a signal repeated
in the strip between a stack's two SRAMs still counts once. ``make test-wide-crossings`` shows it failing on a
DEF cut short and on one with an SRAM taken out. On wf5:

===================  ============  ============  ============  ============  ============
unit (nets / bits)   stack 0-1     stack 2-3     stack 4-5     stack 6-7     all stacks
===================  ============  ============  ============  ============  ============
line buffer          18 / 20       278 / 275     355 / 373     159 / 177     810 / 845
ingress              111 / 118     90 / 101      17 / 16       2 / 2         220 / 237
raw delay line       2 / 2         39 / 39       112 / 85      38 / 38       191 / 164
configuration        12 / 12       20 / 20       42 / 42       41 / 40       115 / 114
weight unit          1 / 1         55 / 54       49 / 49       0 / 0         105 / 104
accumulate array     0 / 0         1 / 1         40 / 41       40 / 39       81 / 81
lanes 0 to 7         1 / 1         241 / 243     232 / 243     2 / 2         476 / 489
other                34 / 22       81 / 55       36 / 20       34 / 28       185 / 125
all                  179 / 176     805 / 788     883 / 869     316 / 326     2,183 / 2,159
===================  ============  ============  ============  ============  ============

The count corrects the run record's estimate of about 180 product bits: every SRAM lane sends its 60 product
bits across the inner stack of its cluster to the accumulate array in the middle region, 480 bits in all, and
the array's own outputs cross the second cluster's stacks to the peak stage (81 bits).
On wf6, the layout of record after closure, 2,175 nets and 2,149 bits cross, with the same 480 product bits.

One trial layout (wa1, from synthesis to the end and sign-off's power check alone) regrouped the array
by cluster, lanes 0 to 3, lanes 4 to 7 and lanes 8 and 9, with the total formed as the sum of the three groups
plus 128. The sums are integers, so the output is bit-exact, and the locked bench (15 of 15 items) and the
line buffer's unit testbench (17 runs) passed on it. Equivalence and a whole sign-off were not run on it.

==================================  ====================  ====================
figure                              wf5 (ws2)             trial acc
==================================  ====================  ====================
synthesized cells                   29,946                31,465
global route, setup / hold          +23.7 / +7.3 ps       +27.5 / +7.4 ps
global route wire                   519,243 um            507,756 um
finished, setup / hold (flow)       +25.1 / +8.9 ps       +42.6 / +10.1 ps
finished cells, cell area           41,053, 6,663.8 um2   43,090, 6,769.2 um2
SLVT share                          12.35%                14.08%
routed wire                         519,337 um            506,705 um
power on the sustained run          41.65 mW              42.06 mW
of it logic / registers / clock     3.26 / 4.62 / 4.55    4.23 / 5.07 / 4.09
bits crossing a stack               2,159                 2,125
lane product bits crossing          480                   480
==================================  ====================  ====================

The trial has 2.4% less wire and better timing but draws 0.40 mW more, so the change was not made: the rule
was less wire and less power at equal or better timing. The regrouping does not remove a crossing, because
the floorplan holds the whole array in the middle region, so each cluster's group registers stay between the
clusters and every lane's 60 product bits still cross a stack. The groups of four lanes cost 1,519 synthesized
cells and about 1 mW of logic, against 0.46 mW less in the clock tree. Only a floorplan that also placed each
cluster's group in that cluster's channel would cut the crossing bits, from 240 to 60 a cluster; that needs the
RTL change and a new floorplan region, and stays open. The global route wire comes from global routing the
stage database again with ``report_wire_length``, the same way for both layouts.

Hold buffers
------------

``make wide-hold-classes`` counts the routed block's hold buffers by the endpoint that each one feeds and gives
the FF hold paths of each class (wide/hold_classes.tcl). The flow's hold repairs name every buffer
``hold<N>``, and on wf5 the stage logs' inserted counts add up exactly to the names in each stage's database:
68 at placement, 2,971 after the tree stage, 5,359 after global route and 6,540 after the ECO, so the 4,247 of
the run record were only the tree stage's share. A buffer that reaches several classes takes the endpoint of
its worst hold path. ``make test-wide-hold-classes`` shows the count failing on the global placement's
database (no hold buffer), on a class list without the SRAM inputs and on a missing SPEF.

Means over each class's buffered endpoints at FF on wf5, with sign-off's extraction:

===========  =======  =========  ========  ==========  =============  ========  ===========
class        buffers  endpoints  skew      data delay  of it buffers  slack     unbuffered
===========  =======  =========  ========  ==========  =============  ========  ===========
scan inputs  4,140    2,729      +14.9 ps  53.5 ps     21.0 ps        25.4 ps   4.4 ps
SRAM inputs  145      101        -25.9 ps  74.6 ps     22.2 ps        42.5 ps   20.4 ps
data inputs  2,228    1,557      +20.4 ps  64.7 ps     20.6 ps        31.6 ps   10.9 ps
others       27       343
===========  =======  =========  ========  ==========  =============  ========  ===========

The cause of each class, read from its paths:

* Scan inputs. Of the chains' 8,092 links, 4,495 joined flops of two clock leaves. Every buffered link was
  one of them, and none of the 3,597 links within one leaf needed a buffer: between leaves the 5% OCV derate
  falls on the branches that the two flops do not share, which outweighs a short SI wire. The cause is the
  chain order, which the stitching takes from placement before the tree exists.
* Data inputs. Mostly the configuration's pending-to-frame copies (663 endpoints), the delay lines' stages, the
  egress and the ingress ports, which the ECO repairs with 15 ps more margin. They end about 20 ps above
  their need, because each of the three hold repairs pads endpoints that already meet the margin: at global
  route 162 endpoints were below it (worst -0.05 ps) and 2,210 buffers were inserted.
* SRAM inputs. The SRAM clock leads its registers by 26 ps at FF against the view's 50 ps hold time. Every
  buffered SRAM pin would keep about +20 ps without its buffers at extraction, and 129 of the 145 were
  inserted at the tree stage on placement estimates. The lead is set for the SRAMs as one, and a lead per SRAM
  would not remove these buffers, so it was not tried.

Four trials in a checkout of their own (wh1 to wh4) went from synthesis to the end, each judged at the
tree stage and at global route first, and three of them were measured by sign-off's slack, power and clocks
checks alone:

===================================  =====================  =======  =========  =======  =======  ============
run                                  hold buffers (scan /   cells    power      setup    hold     skew / port
                                     SRAM / data / other)                       at SS    at FF    registers
===================================  =====================  =======  =========  =======  =======  ============
wf5 (ws2)                            6,540 (4,140 / 145 /   41,053   41.65 mW   +26.7    +8.7     34.0 / 17.8
                                     2,228 / 27)
wh1: chains ordered by clock leaf    3,587 (1,079 / 142 /   38,078   41.56 mW   +29.7    +8.7     29.9 / 12.8
                                     2,329 / 37)
wh2: wh1, no setup margin at global  3,758                  38,249   (not run)  (+32.0   (+8.9
                                                                                flow)    flow)
wh3: wh1, no padding in any repair   1,443 (513 / 76 /      35,927   41.36 mW   +22.2    +1.8     30.5 / 12.9
                                     845 / 9)
wh4: wh1, no padding before the ECO  2,881 (937 / 118 /     37,365   41.44 mW   +22.1    +9.0     30.5 / 12.9
                                     1,815 / 11)
===================================  =====================  =======  =========  =======  =======  ============

wh1 orders each chain's flops leaf by leaf, in the order in which the chain first reaches each leaf, with its
first and last flops kept where the ends step put them (wide/flow/scan_leaves.tcl, sourced by the tree stage).
The tree stage's insertion fell from 2,853 to 1,304 buffers and the links between leaves from 4,618 to 1,063.
Its setup at the tree stage fell to +10.3 ps, since the longer SI wires load the flops' outputs, and global
route recovered it (+30.9 ps). wh1 is the flow's change, and wf6 is wh1 rebuilt from the committed flow, bit for
bit. wh2 showed that the setup margin does not drive the buffering. wh3 left too little hold (sign-off read 3.3
ps below the flow's +5.1 ps). wh4, with the tree stage's and global route's repairs told not to pad, removed 706
more buffers but cost 7.6 ps of setup, with global route ending at +21.0 ps against wh1's +30.9 ps for a reason
not found, and saved 0.12 mW; it was not taken. Power hardly moves with the buffers: wh1 has 2,953 fewer and
draws 0.09 mW less, with the logic at 3.18 mW against 3.26 mW on wf5, since each is a small buffer on a short
net. The longer scan wires add 3,406 um to the routed wire (522,744 um at ws3 against 519,338 um at ws2).

The flow's own estimates and settings
-------------------------------------

The tool layer now names the SRAM macro by a setting, ``SRAM_MACRO`` in tools/tools.mk (the 2048 x 39 macro
unless given), for the views that synthesis and the equivalence reference read and the LEF of the GDS merge.
The derivative's tree links the tool layer and runs it with ``SRAM_MACRO=fakeram7_256x256``, where it had held a
copy edited by substitution. wf5 rebuilt with the setting came out bit for bit the same: synthesized netlist,
final DEF and final netlist (the GDS differs only in its time stamp).

flow/ir_estimate.tcl reads the level's SRAM power from the limits by the macro that the flow's settings name,
takes the logic's power as a setting (``IR_LOGIC_MW``, 10.9 mW unless given) and gives fill and decap cells no
current, so that a routed block's fill does not spread the logic's current over empty rows. ``make
wide-ir-estimate`` runs it on the routed block with the level's 36 VDD and 24 VSS bumps, each SRAM at 3.0 mW
and the logic at 13.0 mW (ws2's 41.65 mW less its SRAM rows). On wf6:

=================  ==================  ==================
rail               estimate, wf6       sign-off (ws3)
=================  ==================  ==================
VDD                1.01% (7.05 mV)     1.90% (13.3 mV)
VSS                1.07% (7.49 mV)     2.13% (14.9 mV)
=================  ==================  ==================

The estimate reads about half of sign-off's drop on this level. It shares the logic's power out by cell area,
and here the current is not spread that way: sign-off's worst points are a logic cell at the top of the west
strip (VSS, 21.5, 175.0 um) and a clock buffer in the middle region that holds the delay lines (VDD), where clock buffers and busy registers draw well
above their area's share. On release 1.0's block the same method came within 10% of sign-off. It stays an
estimate for comparing floorplans, and sign-off's ir check is the figure of record.

Power at both rates
-------------------

The specification (The wide-memory derivative, Power) now states the derivative's power targets: at most
45.0 mW on the sustained run and 40.0 mW on the sensor-rate run. They were set after the first full passes
had measured 41.6 mW on the sustained run (runs/wide.rst), so they hold the closed layout to what it draws
rather than bound the design beforehand. ``make wide-sensor-power`` runs sign-off's
power check alone on the layout with the bench paced at the sensor's rate, and ``make wide-power-targets``
tables both runs beside release 3.1's and checks the ceilings (``make test-wide-power-targets`` shows it
failing with the two levels' folders swapped, 60.89 mW over 45.0 and 50.24 mW over 40.0). The figures below
are wf6's (ws3 for the sustained run), against release 3.1's layout rebuilt in this work's build folder, whose
power check reads 60.885 and 50.245 mW as at s17::

    PASS sustained run: 41.56 mW, at most 45.0 mW (release_3.1: 60.89 mW)
    PASS sensor-rate run: 36.73 mW, at most 40.0 mW (release_3.1: 50.24 mW)
    POWER TARGETS PASS

=====================================  ============  ============  ============  ============
group (mW)                             3.1,          4.0,          3.1, sensor   4.0, sensor
                                       sustained     sustained     rate          rate
=====================================  ============  ============  ============  ============
SRAM views                             23.003        4.646         15.416        3.390
allowance for the SRAMs (3 mW each)    27.000        24.000        27.000        24.000
clock tree, SRAM gates and chains      3.524         4.540         2.784         3.633
registers                              4.572         5.198         3.192         3.601
logic                                  2.787         3.175         1.853         2.103
total                                  60.885        41.559        50.245        36.728
total without the macro group          10.883        12.914        7.828         9.338
=====================================  ============  ============  ============  ============

The logic's own power, the total without the SRAM views and the allowance, is 12.91 mW against 3.1's
10.88 mW on the sustained run (ws2: 13.01 mW), so the new line buffer's row, write and header registers cost
about 2 mW and the SRAMs save about 21 mW. Each SRAM's enabled cycles, counted from the power check's own
activity (wide/sram_edges.py, whose counts for 3.1's SRAMs equal the bench assertions' counts):

==========================  ================  ================  ================  ================
SRAM                        4.0 enabled,      4.0 row, view     4.0 enabled,      3.1 enabled,
                            sustained         and chain         sensor rate       sustained
==========================  ================  ================  ================  ================
each of eight (nine)        2,754 to 2,765    0.582 to          2,754 to 2,765    14,132 to 16,630
                            of 18,071         0.590 mW          of 27,687         of 18,071
all                         15.3%             4.690 mW          10.0%             83.8%
==========================  ================  ================  ================  ================

Both Liberty views charge 1.345 pJ at each rising and each falling edge of the SRAM's clock pin, 2.69 pJ a
cycle, whatever the word width, and both leak 128.9 uW. So a 256 x 256 access costs what a 2048 x 39 access
costs in these figures, and the SRAMs' share of the saving, 18.4 mW of views and 3 mW of the ninth SRAM's
allowance, is the views' and not a measured wide SRAM's. The saving against 3.1 vanishes when a 256 x 256
access costs 6.55 times a 2048 x 39 access on the sustained run and 6.95 times on the sensor-rate run, or
5.69 and 5.63 times without the ninth SRAM's allowance. The words differ in width by 256 / 39 = 6.56 times,
so the saving rests on the SRAM's energy growing less than its width, which the views cannot show.

Current in the read cycles
--------------------------

All eight SRAMs read in the same cycles of each packet (8, 14, 21, 28 and 35) and idle for six or seven
cycles between them. Both views charge 1.345 pJ on each rising and each falling clock edge whatever the chip
enable's other pins do, and sign-off's instances show 2.718 pJ for each enabled cycle of a 256 x 256 SRAM.
From that energy and the schedule, at 0.7 V and 1.0625 GHz (a worked figure, not a simulation):

==========================================  ==================  ==================
figure                                      4.0                 3.1
==========================================  ==================  ==================
SRAM views in a read cycle                  23.1 mW (33.0 mA),  25.7 mW (36.8 mA),
                                            all eight enabled   all nine enabled
SRAM views, mean over a packet at full      4.11 mW (5.9 mA),   23.0 mW on the
rate                                        47 accesses in 33   sustained run, 84%
                                            cycles              of cycles enabled
read cycle against that mean                5.6 times           1.1 times
the block's step between streaming and a    14.0 mW, of it      30.6 mW, of it
line gap (the two runs' difference, scaled  3.5 mW SRAM views   21.5 mW SRAM views
to a whole gap)
==========================================  ==================  ==================

A write cycle draws 2.9 mW and the cycles with two to four header fetches 5.8 to 11.6 mW; the other cycles
draw nothing in the views. So the derivative trades release 3.1's slow step of about 31 mW at the readout's
line gaps for pulses of about 23 mW of SRAM current in five cycles of every 33, on top of the logic's steady
draw. The specification's 3 mW for each SRAM is taken as a steady current in all of these. This is an open
finding: no dynamic drop analysis is run, and the block's decap and the chip's grid must take these pulses.

Clock, SRAM clocks and pins
---------------------------

Run ws3 is the whole sign-off of wf6 (``signoff run -j 8 signoff/inanga_hdn_wide.toml``, 17 min). Its clocks
check puts the skew at 29.9 ps and the port registers within 12.8 ps of the mean arrival at SS (3.1 at s17:
43.0 and 18.0 ps; ws2: 34.0 and 17.8 ps), both below 3.1's. The project's clock check on the routed block
(``make wide-checks``) reads insertion delays of 323.1 to 357.3 ps over the 8,319 registers, a skew of
34.2 ps, every port register within 14.9 ps of the mean, and each SRAM's clock pin within 14.2 ps of its
target, against a limit of 30 ps. The target is 60 ps ahead of the earlier of the SRAM's earliest input
register and its row register's mean:

=====  ===========  ===========  ============  ===================
SRAM   clock pin    target       off by        row register after
=====  ===========  ===========  ============  ===================
0      274.9 ps     274.0 ps     +0.9 ps       66.0 ps
1      272.2 ps     270.6 ps     +1.6 ps       69.4 ps
2      259.8 ps     274.0 ps     -14.2 ps      74.4 ps
3      259.1 ps     273.3 ps     -14.2 ps      78.9 ps
4      286.8 ps     288.7 ps     -1.9 ps       62.8 ps
5      271.8 ps     276.8 ps     -5.0 ps       79.4 ps
6      277.4 ps     288.7 ps     -11.3 ps      72.6 ps
7      283.1 ps     281.8 ps     +1.3 ps       66.5 ps
=====  ===========  ===========  ============  ===================

``make wide-sram-clocks`` finds each SRAM clock pin behind its own gate and a chain of BUFx8 repeaters, after
the tree stage and on the routed block. ``make wide-pin-order`` compares the routed DEF's signal pins with
release 3.1's pin table (compact/pins.tsv) edge by edge: 80 west, 40 east and 19 south pins, each edge in
3.1's order (``PIN ORDER PASS: 139 signal pins on 3 edges``). ``make test-wide-pin-order`` shows it failing on
the DEF with the first two scan inputs exchanged.

Worst paths
-----------

At ws2 the weight unit's dividers set setup at +26.7 ps, against +51.5 ps at ws1, after the delay lines moved
into the middle region that the weight unit shares. The region's placement is not what limits these paths.
The worst path's wire is 17.9 ps of its 834 ps, and at global route the weight unit's class was at +29.1 ps on
wf4 and +25.3 ps on wf5, within 4 ps. What sets the paths is the clock: ``raw_weight_q`` launches behind the
weight unit's lookup gate and the dividers' ``remainder_q`` captures behind its divide gate, and the divide
gate's branch arrives about 43 ps earlier (ws2: launch 344.3 ps, capture 301.3 ps at SS). The difference between
ws1 and ws2 is in the tree and the endpoint cells (at ws2 11.6 ps less common-path credit, 4.0 ps more skew
between the two branches, a setup time 4.6 ps longer and 6.5 ps more data delay), not in the wire. At ws2 the worst path also carried two hold buffers
(44 ps) at its endpoint.

The five worst setup paths of ws3 are again the dividers' (+29.7 to +41.4 ps), launch 343.0 ps and capture
298.9 ps, with one hold buffer (31 ps) on the worst. What was tried: the delay lines between the clusters
(wf5, for the VSS drop, which is what moved them), the chains ordered by leaf (wf6, +29.7 ps), and hold
repairs without padding (wh3 and wh4, +22.2 and +22.1 ps, not taken). Not tried: a later clock on the divide
gate's branch, which would have to be weighed against the paths that start at ``remainder_q``; the slack is
positive at every corner and the item stays a note.

What stays open
---------------

* The accumulate array's groups still mix the clusters, and 480 lane product bits cross a stack. Regrouping by
  cluster alone did not cut them (above); with each cluster's group placed in its channel it might, which
  needs the RTL change and a new floorplan region.
* Hold. The data inputs keep 2,329 buffers that the repairs' padding put on endpoints already above the
  margin (wh4 removed 706 of them at 7.6 ps of setup and was not taken), and 142 SRAM input buffers come from
  the tree stage's placement estimates.
* The weight unit's dividers set setup (+29.7 ps), with their capture branch about 44 ps ahead of the lookup
  branch. A later clock on that branch was not tried.
* The flow's drop estimate reads about half of sign-off's drop on this level.
* The SRAMs' current comes in pulses of about 23 mW in five cycles of every 33 (above). No dynamic drop
  analysis was run.
* The SRAMs' power rests on views that charge an access the same whatever the word width; the saving against
  3.1 holds only while a 256 x 256 access costs less than about 6.5 times a 2048 x 39 access.
* Carried from 3.1 and the derivative's freeze: a stuck-open SRAM clock gate is invisible to scan test, now
  eight gates (the bench's assertions catch one in simulation); the gates' test enable is timed only by the
  flow, since both sign-off modes hold ``scan_en`` constant; the typical-only SRAM view, the empty SRAM GDS,
  LVS with the SRAMs as black boxes, no antenna rules, static drop only and the bump grid on the block's
  origin; the fourth base of the line buffer, which the RTL does not need but the specification and the
  schedule check model; and the control mutants 99 and 108, which drop the resets of registers whose input is
  zero throughout reset, so no test can see them (mutant 91, which leaves row 4's spare slots uncleared, is
  seen only by the bench's assertions).

Release run
-----------

Run s18 built release 4.0 from a clean checkout of commit c902cb8 with the one command that checks the free
space, rebuilds 1.0 to 3.1, builds the wide-memory derivative from synthesis, runs the project's checks and
views of all eight levels, signs off all eight one after another, and last measures releases 3.0, 3.1 and 4.0
on the sensor-rate run and checks the power targets of 3.1 and 4.0::

    make signoff SIGNOFF_ARGS=--record

It ran at 8 threads with an empty build folder, alone on the machine, and took 230 min 16 s (16:54 to 20:47). Its first step found
105 GB free against the 90 GB it asks for::

    check-space: 105 GB free under build/flow, at least 90 GB needed

Building the eight databases and running the checks and views of the eight levels took 55 minutes (16:54 to
17:49). The eight summary lines::

    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_compact: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The eight sign-offs took 20.6, 23.0, 19.8, 22.6, 21.6, 19.1, 18.6 and 17.6 minutes, one after another (17:49 to
20:33, from the times of their reports), and the three sensor-rate power checks with both power targets 13.6 minutes. The build folder held 38 GB at
the end (3.3 GB of it the derivative's whole sign-off and 1.3 GB its flow, checks and views), so the 90 GB that
the disk check asks holds it twice with 14 GB to spare.

The derivative's final DEF and netlist are bit for bit those of wf6, and every figure of its sign-off equals
that of ws3. Release 3.1's DEF is bit for bit the one that this work rebuilt for its power comparison.

The project's checks of the derivative in s18, and its views (read back, ``EQUIVALENT``, a manifest that
names c902cb8 for every file)::

    WIDE CHECKS PASS: 17 checks

Power on the sensor-rate run, from sign-off's power check alone, on releases 3.0, 3.1 and 4.0 (``make
lp-sensor-power``, ``make wide-sensor-power``), and the power targets of 3.1 and 4.0 (``make lp-power-targets``,
``make wide-power-targets``)::

    figures: power_mw=62.29        (release 3.0, power check alone, +sensor_rate)
    figures: power_mw=50.245       (release 3.1, power check alone, +sensor_rate)
    PASS sensor-rate run: SRAMs, gates and chains fall by 11.71 mW, 100.4% of the 11.66 mW that the idle
         edges predict (at least 80%)
    PASS sensor-rate run: total 50.24 mW against 62.29 mW, 19.3% lower (at least 10%)
    PASS sustained run: total 60.89 mW against 65.38 mW (not above)
    POWER TARGETS PASS
    figures: power_mw=36.728       (release 4.0, power check alone, +sensor_rate)
    PASS sustained run: 41.56 mW, at most 45.0 mW (release_3.1: 60.89 mW)
    PASS sensor-rate run: 36.73 mW, at most 40.0 mW (release_3.1: 50.24 mW)
    POWER TARGETS PASS

The tables by group and by SRAM in the release run are those of the closure above to the last digit.

4.0 against 3.1
---------------

==============================================  =========================  =========================
figure                                          3.1 (s17)                  4.0 (s18)
==============================================  =========================  =========================
sign-off                                        SIGNOFF PASS               SIGNOFF PASS
die                                             304.56 x 203.04 um         272.16 x 181.44 um
                                                (61,838 um2)               (49,381 um2)
setup at SS, func / shift                       +52.6 / +519.0 ps          +29.7 / +527.4 ps
hold at FF, both modes                          +5.2 ps                    +8.7 ps
skew; port registers from the mean              43.0 ps; 18.0 ps           29.9 ps; 12.8 ps
static drop, VDD / VSS                          1.08% / 1.54%              1.90% / 2.13%
SLVT share                                      18.84%                     15.11%
cells synthesized                               25,379                     29,946
cells placed, and spare and tie cells           34,317 and 605             37,528 and 550
hold buffers                                    6,279                      3,587
utilization, routed                             60.14%                     60.92%
wire                                            365,174 um                 522,744 um
power, sustained run (ceiling 45.0 mW for 4.0)  60.89 mW                   41.56 mW
power, sensor-rate run (ceiling 40.0 mW)        50.24 mW                   36.73 mW
break-even access energy, 256 x 256 against                                6.55 times (sustained),
2048 x 39                                                                  6.95 times (sensor rate)
latency, interval                               18 cycles, 33 cycles       18 cycles, 33 cycles
==============================================  =========================  =========================

The hold buffers are counted by name in each final netlist (``hold<N>``, the name the flow's repairs give
them). The derivative's wire is 43% above 3.1's in a die 20% smaller: 480 lane product bits and the line
buffer's row and write buses cross its SRAM stacks, and the scan chains now follow the clock leaves.

CI passed on the record commit 66c462b from a clean clone with an empty home folder (run ci19, 20 min 42 s,
alone), with every level placed at the figures of ci18.

What the release run did not cover: the fault checks and the mutant proofs of the earlier levels ran as in
their own releases; the SRAM paths rest on typical views; the drop assumes the chip's bump grid on the block's
origin; no dynamic drop was analysed, and the SRAM views' access energy does not depend on the word width.
