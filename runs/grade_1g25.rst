The 1.25 GHz grade
==================

The 1.25 GHz grade is the function of release 1.3 built again from synthesis at 800 ps, in the 1.3 outline
with the 1.3 pins. The specification (The 1.25 GHz grade) gives the plan. This record gives the base
measurement, each attempt with its path table, and the grade against 1.3. The release run is recorded in
runs/release_2_0.rst.

Every run here used 8 threads. Flow figures come from the stage logs (SS for setup, FF for hold, extracted
after routing), sign-off figures from ``report.json`` of the run named. Figures through the SRAMs are
estimates, since the SRAM has a typical view only.

Base measurement (run g0)
-------------------------

We ran the 1.3 patched RTL unchanged through the 1.0 flow with the grade's SDC (800 ps), from synthesis to
the finished block, in 1 min 9 s to global routing. The specification gives the path table by class after
the tree and at global routing. In short:

* after the tree, before the global-route stage's repair: WNS −53.9 ps, TNS −3,279 ps, 213 endpoints below
  0, all in the multipliers, the adders, the peak stage and the weight unit, with paths of 95 to 99% gate
  delay;
* at global routing, after the stage's repair: WNS +19.5 ps, TNS 0, no overflow (427 gcells over the
  adjusted capacity, none over the real one), SLVT 23.1%;
* after detailed routing and the flow's timing ECO, extracted: WNS +23.9 ps, hold +6.8 ps at FF.

.. image:: pictures/g0_placed.png

The placed block of g0, as a placement density map: the SRAM bank along the north edge with its channels,
the lane band under it, the west units and the east units.

So the 1.0 flow closes the grade without a change of RTL or floorplan. At 1.0625 GHz it had stopped
repairing once each stage had its margin, which is why release 1.3 shows 47 ps of slack and nothing more.
g0 had no spare cells and its pins were placed by the 1.0 floorplan, so it was a measurement and not an
attempt.

Attempt 1: the 1.0 flow with the spares (runs g1 and gs1)
---------------------------------------------------------

1g25/flow.patch added the spare stage (flow/spares.tcl in the grade's copy), which puts the eleven islands
of the 1.2 plan into free sites behind the clock tree, with the tree's cells locked. The flow then ran from
synthesis to GDS in 1 min 53 s (run g1): WNS +24.9 ps, TNS 0, hold +6.7 ps at FF, SLVT 22.7%. Every
project check passed, the spare check included (worst distance 74.7 um, limit 84 um).

The whole sign-off of g1 (run gs1, 20 min 12 s) passed 29 checks and failed two:

::

    FAIL  frozen       2 of 4 items passed, 141 s
            fail pins: 130 changes: filt_tdata[0] (was M4 343.356 46.416 343.44 46.44, is M4 343.356 45.84
            343.44 45.864), ...
            fail pin_order: 119 changes: clk (was bottom edge after rst_n, is bottom edge after scan_en), ...
    SIGNOFF FAIL inanga_hdn_1g25 (not signed off): 29 passed; failed: frozen, record; not applicable:
    antenna, rebuilt, levels

The 1.0 floorplan places the pins with the pin placer, inside edge ranges, by the netlist's connections. The
grade's netlist differs from 1.0's, so 130 of the 139 signal pins moved along their edges, and the block no
longer dropped into the place of 1.3. ``record`` failed because runs/signoff.csv had no row for the grade
yet, which only a release run with ``--record`` writes. Timing, drop and power passed: setup +30.4 ps at SS
in the functional mode, hold +6.6 ps at FF in both modes, drop 1.88% (VDD) and 2.25% (VSS).

Path table of g1 on the routed block, extracted, SS. At the time the script kept all inputs in one class and
all outputs in another; its worst input was ``raw_tdata[2]`` and its worst output ``filt_tdata[29]``.

============================== ========= ========= ========= ========
class                          slack     gate      wire      below 0
                               (ps)      (ps)      (ps)
============================== ========= ========= ========= ========
lane multiplier                +24.9     635.7     7.5       0
SRAM read to operand register  +366.4    70.2      24.6      0
lane weights, delay-line data  +146.0    446.7     34.5      0
weight unit and dividers       +28.0     661.9     10.5      0
group and total adders         +25.7     602.5     3.3       0
peak stage and depth           +28.0     644.4     4.5       0
configuration                  +135.8    337.9     39.5      0
line buffer control            +29.3     650.3     4.2       0
ingress, delay lines, egress   +133.0    478.9     29.0      0
input ports                    +41.2     178.9     9.2       0
output ports                   +223.5    26.9      9.5       0
============================== ========= ========= ========= ========

Fix: the grade's floorplan places each signal pin from 1g25/pins.tsv, which 1g25/pins.py takes from the 1.3
final DEF (name, layer, centre and size). ``make grade-pins`` checks that the committed table is still the
generator's output.

Attempt 2: pins from 1.3 (runs g2 and gs2)
------------------------------------------

With the 1.3 pins the placement came out better (WNS +49.4 ps at placement against −37.0 ps in g0), because
the 1.3 pins were placed for the same data flow. The flow took 1 min 48 s from the synthesized netlist to
GDS (run g2). The quick sign-off of frozen, slack and clocks passed (setup +35.3 ps, hold +6.1 ps).

Path table of g2 on the routed block, extracted, SS (``make grade-classes``):

============================== ========= ========= ========= ========
class                          slack     gate      wire      below 0
                               (ps)      (ps)      (ps)
============================== ========= ========= ========= ========
lane multiplier                +24.7     607.7     6.1       0
SRAM read to operand register  +381.4    63.7      22.8      0
lane weights, delay-line data  +91.1     497.1     40.8      0
weight unit and dividers       +52.4     608.0     20.6      0
group and total adders         +33.5     618.2     7.1       0
peak stage and depth           +28.6     626.0     5.1       0
configuration                  +135.2    445.9     44.3      0
line buffer control            +27.4     659.6     2.5       0
ingress, delay lines, egress   +171.5    399.5     27.5      0
raw and prior stream inputs    +59.8     149.3     9.3       0
filtered stream outputs        +180.1    108.0     7.1       0
scan and reset inputs          +49.3     335.4     19.3      0
scan outputs                   +289.3    111.7     18.4      0
============================== ========= ========= ========= ========

The project's checks passed on g2 (``make grade-checks``): the flow checks, the floorplan on the placed and
routed DEFs, the clock (insertion 315.9 to 367.7 ps, skew 51.8 ps, port registers at most 13.4 ps from the
mean), the scan shift through all eight chains, the targets (SLVT 22.96%, SRAM to operand +381.4 ps), the
four-state run, the spares, the pin table and the path classes.

.. image:: pictures/g2_congestion.png

Global-route congestion of g2 behind the tree, drawn by 1g25/congestion.tcl from the tree stage's DEF: the
SRAMs are blocked to the router, the channel mouths and the lane band under the bank carry the most wire,
and no gcell overflows.

The whole sign-off of g2 (run gs2, 20 min 51 s) passed 29 checks, frozen among them, and failed two:

::

    FAIL  ir           1 of 2 items passed, 637 s
            fail drop/VSS: 3.2819 % (at most 3), 23 mV at clkbuf_1_1__f__05930_ (172.8, 205.2)
    SIGNOFF FAIL inanga_hdn_1g25 (not signed off): 29 passed; failed: ir, record; not applicable: antenna,
    rebuilt, levels

Setup was +35.3 ps at SS (func) and +402.5 ps (shift), hold +6.1 ps at FF in both modes, VDD drop 2.05%,
power 76.2 mW. ``record`` failed as in gs1.

The VSS map (``ir/VSS.voltage.csv``) put the worst point on one rail, y = 205.2 um, in the channel of the
second SRAM pair (rows from x = 163.24 to 173.29 um). The rail's only VSS stack is under the M9 strap at
x = 164.16 um, and its voltage rose steadily from 11.5 mV there to 23.0 mV at the row's east end, 9.1 um
away. At that end the tree had put a cluster of clock cells: the address clock gate (ICGx8DC), the root
buffer of its gated tree (``clkbuf_1_1__f__05930_``, BUFx12, 23.6 uW, the block's busiest cell), two trunk
buffers and five buffers of the SRAM clock chains. Every other 20 um square of the block stayed at or below
15.7 mV (2.2%). So the miss was the rail, not the grid: half the drop came from 9 um of M1 and M2 rail
carrying a clock cluster's current to the one stack that the row has. g1 had put no such cluster at a row end
(2.25% worst), and 1.3 runs its clock 18% slower.

Fix: the channel tops above the lanes keep every cell within 5 um (half a strap pitch) of a stack of each
net. The grade's floorplan computes, for each of the four channels, the span that lies within 5 um of both
nets' M9 straps, and cuts the rows above the lanes to that span before the taps, so that each row keeps its
endcaps. Above y = 126.3 um, where only the address registers, SRAM clock chains and spare islands lie, this
takes 0.2 um of the first channel, whose rows meet VSS straps at both ends, and 5.2 um of the 10.2 um of each
of the other three. The grid stage then checks every such row against the
real straps. The lanes below are not touched, and neither is the grid.

Attempt 3: channel keep-outs (runs g3 and gs3)
----------------------------------------------

Two trials came first. Placement blockages alone left the taps' endcaps at the old row ends inside the
keep-outs, and the placement check stopped on 1,631 cells outside rows. Blockages placed before the taps
did not cut the rows either, and the grid stage's row check failed on them, as it must::

    Error: pdn.tcl, 196 channel row ROW_460_3 at x 104.004 to 114.156: x 104.004 lies 5.16 um from a VDD stack

So the floorplan now splits the rows itself. The flow with the keep-outs then took 2 min 3 s from the
synthesized netlist to GDS (run g3): WNS +26.6 ps,
TNS 0, hold +7.1 ps at FF, SLVT 20.0%, no overflow, no DRC. The grid stage found 928 channel row segments
above the lanes, each within 5 um of a stack of both nets. A sign-off of slack, power and drop alone (run t8)
read 1.81% on VDD and 1.86% on VSS, and the whole sign-off (run gs3, 19 min 1 s) passed every check but the
record:

::

    PASS  ir           2 of 2 items passed, 489 s
    PASS  frozen       4 of 4 items passed, 125 s
    PASS  slack        36 of 36 items passed, 118 s
    PASS  faults       17 of 17 items passed, 208 s
    SIGNOFF FAIL inanga_hdn_1g25 (not signed off): 30 passed; failed: record; not applicable: antenna,
    rebuilt, levels

``record`` needs the grade's row in runs/signoff.csv, which the release run writes. Every project check
passed on g3 (``make grade-checks``), with the path classes below.

============================== ========= ========= ========= ========
class                          slack     gate      wire      below 0
                               (ps)      (ps)      (ps)
============================== ========= ========= ========= ========
lane multiplier                +55.1     568.7     8.4       0
SRAM read to operand register  +362.7    89.3      23.7      0
lane weights, delay-line data  +120.1    473.1     33.7      0
weight unit and dividers       +28.6     642.6     7.0       0
group and total adders         +26.6     638.9     7.9       0
peak stage and depth           +31.7     628.9     9.0       0
configuration                  +69.9     552.2     48.1      0
line buffer control            +37.9     626.4     3.4       0
ingress, delay lines, egress   +170.7    387.5     13.7      0
raw and prior stream inputs    +114.5    62.9      12.3      0
filtered stream outputs        +156.0    59.9      11.4      0
scan and reset inputs          +65.9     276.9     43.4      0
scan outputs                   +319.3    118.4     22.1      0
============================== ========= ========= ========= ========

The arithmetic (adders, weight unit, peak stage) still sets the period, with 27 to 32 ps in hand, and its
paths are about 99% gate delay.

Endpoints below 0
-----------------

=========== ============ ============ ============ ===============
run         after the    global       routed,      sign-off
            tree         route        extracted
=========== ============ ============ ============ ===============
g0          213          0            0            not run
g1 / gs1    213          0            0            0
g2 / gs2    0            0            0            0
g3 / gs3    0            0            0            0
=========== ============ ============ ============ ===============

The release run (s15, with its last two sign-offs run again as s15b) rebuilt g3 bit for bit from a clean
checkout of commit 377fc9d and signed it off: ``SIGNOFF PASS inanga_hdn_1g25: 30 passed``
(runs/release_2_0.rst).

The grade against 1.3
---------------------

Sign-off figures of 1.3 come from run s14 and those of the grade from run gs3, the cell counts among them.
The clock figures come from the project's clock check on each routed block (s14 and g3), except the row
marked sign-off. SLVT and the SRAM path come from ``make check-targets``.

===================================== ======================= =======================
figure                                1.3 (1.0625 GHz, s14)   grade (1.25 GHz, gs3)
===================================== ======================= =======================
period                                941.176 ps              800 ps
WNS at SS, func / shift               +47.1 / +527.9 ps       +30.5 / +397.4 ps
TNS at SS, func / shift               0 / 0                   0 / 0
hold at FF, func / shift              +8.5 / +8.5 ps          +7.1 / +7.1 ps
SRAM read to operand (estimate)       +519.3 ps               +366.1 ps
cells, synthesized (``synth_cells``)  25,145                  27,338
the same, buffers and ties aside      25,136                  27,329
cells placed, spare and tie cells     31,944 and 605          33,908 and 605
SLVT share                            15.53%                  20.04%
utilization, routed                   46.93%                  47.20%
wire length                           445,597 um              445,970 um
clock insertion, mean (range)         360.0 ps (338 to 390)   348.3 ps (322 to 380)
skew over all registers               52.0 ps                 57.6 ps
port registers from the mean          at most 16.3 ps         at most 20.5 ps
the same, sign-off clocks check       at most 14.0 ps         at most 17.9 ps
leakage                               1.27 mW                 1.30 mW
total power, sustained run            65.2 mW                 76.6 mW
of which SRAMs                        54.2 mW                 63.6 mW
static drop, VDD / VSS                1.57% / 1.77%           1.81% / 1.86%
===================================== ======================= =======================

Both cell rows count the same synthesized netlist. ``synth_cells``, which the flow's synthesis stage logs
and sign-off records in runs/signoff.csv, counts every standard cell and leaves out the nine SRAMs.
Sign-off's size check also leaves out the 8 buffers and the tie cell, so it reads 9 fewer. The synthesis
report counts the SRAMs too: 25,154 and 27,347 cells.

The two port register rows differ by their timing. The project's check times the flow's SPEF with the
SDC's 5% late derate and measures each port group against the mean over the 5,547 clock pins (360.0 ps in
1.3, 348.3 ps in the grade). Sign-off extracts the routed DEF itself and puts the mean at 341.8 and 330.4 ps.
In the grade the worst register is a raw input register in both, 20.5 ps early in the project's check and
17.9 ps early in sign-off's. The limit is 30 ps in the project's check and 40 ps in sign-off's.

Synthesis at 800 ps gives 2,193 more cells than at 941 ps (9%), and the placed grade has 1,964 more than
1.3 (6%). Power rises by 11.4 mW, 9.4 mW of it in the SRAMs, whose power follows the clock, and 2.0 mW in
the logic. The drop rises from 1.57% to 1.81% on VDD and from 1.77% to 1.86% on VSS. We did not compare
where on the two maps the worst points lie.

What was not checked
--------------------

* ``scan_en`` is held constant in both sign-off modes, so its paths are timed by the flow alone (+65.9 ps
  against its 190 ps budget in g3).
* The class tables time the routed block with the flow's extraction, not sign-off's. Sign-off's worst setup
  in gs3 (+30.5 ps) is 4 ps above the flow's (+26.6 ps).
* The SRAM path of g3 reads +362.7 ps in the class table and +366.1 ps in ``make check-targets``, on the
  same SRAM and lane (``u_sram_0_0`` to ``u_lane_0``). The target check loads the final DEF and SPEF afresh
  with the slow libraries alone. We did not trace the 3.4 ps between the two.
* Figures through the SRAMs are estimates (typical view only).
