The compact derivative
======================

The compact derivative is the function of release 1.3 at 1.0625 GHz in an outline of 304.56 x 203.04 um
(78.6% of 1.3's), built again from synthesis. The specification (The compact derivative) gives the plan and
the floorplan. This record gives the base measurement, each attempt with its figures and what limited it, and
the derivative against 1.3. The release run is recorded in runs/release_3_0.rst.

Every run here used 8 threads, except cs4 (6, beside the release run). Flow figures come from the stage logs
(SS for setup, FF for hold, extracted after routing), sign-off figures from ``report.json`` of the run named.
Figures through the SRAMs are estimates, since the SRAM has a typical view only. Each layout run went from
synthesis to GDS in about 2 minutes; each whole sign-off took 17 minutes.

Base measurement (run c0)
-------------------------

``make compact-base`` ran the 1.3 patched RTL through the 1.0 flow into the new outline, to global routing,
with only what the outline forces changed (compact/base.patch: 47 die steps, the M8 straps from 35 to 195 um,
the pin regions scaled). The specification gives its path table by class. In short:

* placement: WNS −6.6 ps, utilization 59.2%;
* global routing, after the stage's repair: WNS +18.7 ps, TNS 0, hold +2.6 ps at FF, no overflow, 84 gcells
  over the adjusted capacity (82 in the band under the bank and at the foot of the side strips, at most 3
  tracks over), 36,408 cells, SLVT 24.8%;
* every class at +22.4 ps or better on routes made again, with 94 to 99% gate delay on the tight ones.

.. image:: pictures/c0_placed.png

The placed block of c0 as a density map: the bank of nine SRAMs along the north edge, the lanes at the
channel mouths, and the densest cells (red) under the bank in the band, where the accumulate array and the
group sums lie.

So the outline costs no speed where the block is tight, and the layout routes. c0 had no spares, its pins were
placed by the pin placer and its channels fell where the 1.0 floorplan put them, so it was a measurement,
not an attempt.

Attempt 1: the designed floorplan (runs c1 and cs1)
---------------------------------------------------

compact/flow.patch set each channel on the M9 straps (rows start 0.19 to 0.34 um east of a strap centre and
end on the strap 10 um on), gave four fifths of the room beside the bank to the west, placed every pin from
compact/pins.tsv, and added the spare stage with the islands of compact/spares.tsv. The first layout stopped
twice on faults of the flow itself, each fixed before the layout went on:

* The tree stage stopped (``invalid command name "NULL"``): timing repair at placement had removed the buffer
  of scan output 6, which the tree stage rewires when it moves chain ends. The scan output buffers are now
  kept from repair (review row C10).
* Detailed routing ended with 896 faults, all cut shorts and cut spacing on V8 at the M8 straps' heights,
  where an SRAM's halo cuts an M9 strap: the grid had a narrower via there, and the M8 bridges added the full
  one on top. The narrower via now gives way (C9).

Then c1 reached GDS: WNS +27.4 ps, hold +7.4 ps, 0 DRC faults, utilization 60.35%, SLVT 18.9%. Its whole
sign-off (cs1) passed 30 checks and failed only ``record``, which only a release run can write:

::

    PASS  ir           2 of 2 items passed, 501 s
    SIGNOFF FAIL inanga_hdn_compact (not signed off): 30 passed; failed: record; not applicable: antenna,
    rebuilt, levels

But its drop read 2.87% on VSS, 20.1 mV at ``u_egress.u_bin_delay.g_stage[3].data_q[25]`` (301.563, 47.52),
against 1.53% on VDD, and the project's floorplan check failed two items:

::

    FAIL grid/VDD: 1 of 30 M9 straps have no via to an M8 strap of their net
    FAIL grid/VSS: 1 of 30 M9 straps have no via to an M8 strap of their net

The east strip (11 um) is narrower than a strap pitch, so the grid made no piece of M8 strap there, the
bridges that join each M8 strap ended at x = 284.96 um, and the outermost VSS strap (294.16 um) reached M8
nowhere. Its part of the east strip hung on the M1 and M2 rails alone. The last VSS column of bumps (x = 315)
falls beyond the smaller die, so that strap has no source point either (C11).

Attempt 2: M8 straps over the outermost straps (runs c2 and cs2)
----------------------------------------------------------------

Each M8 bridge now reaches over the outermost M9 strap of its net. The layout is otherwise c1's, and its
timing figures are the same. The floorplan check passes (99 VDD and 88 VSS M8 shapes, every M9 strap joined)
and the drop fell to 1.53% (VDD) and 1.63% (VSS). The whole sign-off cs2 passed 30 checks, again with only
``record`` failing: setup +35.1 ps (func) and +507.0 ps (shift) at SS, hold +7.2 ps at FF, power 65.6 mW.

The design review of the floorplan then found, among others (doc/design_review.rst, C3 to C8):

* spare reach held by the placement: sites at the third channel's mouth (199.6, 77.6) lay 84.8 to 88.1 um
  from a spare, while the placed cells were all within 82.7 um (C3);
* the lone SRAM's lane strip, which holds lane 0, ended 9.0 um from a VDD stack, because its rows stopped
  short of the strap at 29.16 um (C4).

Both are margins, not failures of sign-off, so they are fixed by a third layout rather than listed.

Attempt 3: lane strip on a strap, spare island lower (runs c3 and cs3)
----------------------------------------------------------------------

SRAM 0 moved 0.864 um east, to 31.10 um, so that its lane strip's rows end just west of the VDD strap. The grid
stage's row check covers the lane strip too, and failed on c2's grid (a point 5.18 um from a VDD stack). The
third channel's spare island moved from y = 160 to 140 um. ``make compact-spare-reach`` measures the reach
from every row site (120,712 sites). It failed on c2 (worst 88.0 um, for XOR2) and passes on c4 (worst
80.0 um, for BUF, at the block's north-east corner; the spare check from the placed logic cells gives 75.4 um).
The commit of c3 quotes 78.6 um, which is the clock gate's figure alone.

c3 routed with WNS +16.3 ps and hold +5.4 ps, and every project check passed. Its sign-off cs3 failed one hold
path:

::

    FAIL  slack        34 of 36 items passed, 144 s
            fail hold/func/FF: -0.002525 ns (at least 0), scan_in[2] to
            u_config.g_frame[0].table_q[510]$_SDFF_PP0_/SI; 1 of 11590 endpoints miss, by 0.002525 ns in all

The flow timed the same path at +10.9 ps. Sign-off extracts the block itself and takes its own register
nearest the mean clock arrival as the ports' reference: its reference clock came 5 ps earlier and the
capturing register's clock 10 ps later than in the flow's session. The capturing register is the head of
chain 2, behind the configuration's clock gate and two more buffers. The tree stage put it 3.4 ps from the
mean when it chose the chain's heads, and after routing the project's clock check put the scan input
registers up to 25.3 ps from it at SS.

The move of SRAM 0 also changed the repair: placement's timing repair stopped at −185 ps on the weight unit's
dividers (c2: +27.6 ps), and the tree and global-route stages brought it back to +16.4 ps.

Attempt 4: input hold margin on the routed block (runs c4 and cs4)
------------------------------------------------------------------

The routed block's hold repair (the flow's ECO stage) now sees the data of every raw, prior and scan input
15 ps earlier than the SDC gives it, and the SDC's minimum delay comes back before the stage's figures. It
added 70 cells. The sign-off's slack check passed at once (setup +17.8 ps, hold +4.6 ps), and the whole
sign-off cs4 passed 30 checks with only ``record`` failing. Every project check passed on c4. c4 is the
layout of release 3.0, which the release run rebuilt (runs/release_3_0.rst).

.. image:: pictures/c3_congestion.png

Global-route congestion of c3 (the same placement as c4), drawn by ``1g25/congestion.tcl`` from the tree
stage's DEF: the band under the bank and the foot of the side strips carry the most wire, and the channels
stay clear. 56 of the 86 gcells over the adjusted capacity lie in the band, 26 at the foot of the side strips
and 4 above the band, none more than 2 tracks over and none over the real capacity.

Attempts at a glance
--------------------

Global-route figures are the global-route stage's own, after its repair. Every run had no overflow.

====== ============================= ========= ========= ======== ======== ============================== ===================================
run    change                        GRT WNS   gcells    final    hold FF  sign-off                       what limited it
                                     (ps)      over adj. WNS (ps) (ps)
====== ============================= ========= ========= ======== ======== ============================== ===================================
c0     1.0 floorplan fitted (base)   +18.7     84        (not     (not     (not run)                      nothing; a measurement
                                                         routed)  routed)
c1     channels on the straps, pins, +21.7     88        +27.4    +7.4     cs1: 30 passed, record open;   VSS strap at 294.16 um joined to
       spares, west share 0.8                                              VSS 2.87%                      no M8 strap
c2     M8 straps over the outermost  +21.7     88        +27.4    +7.4     cs2: 30 passed, record open;   review: spare reach 88 um at a
       M9 straps                                                           VSS 1.63%                      channel mouth, lane strip 9 um
c3     lane strip on a strap, third  +16.4     86        +16.3    +5.4     cs3: hold -2.5 ps (scan_in[2]) sign-off reads port hold 13 ps
       channel's island lower                                                                             worse than the flow
c4     inputs' hold with 15 ps more  +16.4     86        +16.3    +5.4     cs4: 30 passed, record open    nothing; release 3.0
====== ============================= ========= ========= ======== ======== ============================== ===================================

Path classes
------------

The worst path of each class on the routed, extracted block (``make compact-classes``, run c4):

============================== ========= ============ ========
class                          slack     gate / wire  below 0
                               (ps)      (ps)
============================== ========= ============ ========
lane multiplier                +26.4     785 / 9      0
SRAM read to operand register  +437.7    195 / 8      0
lane weights, delay-line data  +113.2    706 / 8      0
weight unit and dividers       +34.9     752 / 13     0
group and total adders         +32.5     694 / 5      0
peak stage and depth           +16.3     758 / 5      0
configuration                  +86.0     610 / 126    0
line buffer control            +44.6     770 / 4      0
ingress, delay lines, egress   +211.1    524 / 56     0
raw and prior stream inputs    +190.6    163 / 2      0
filtered stream outputs        +291.7    142 / 6      0
scan and reset inputs          +80.5     353 / 43     0
scan outputs                   +461.5    70 / 39      0
============================== ========= ============ ========

The peak stage sets the period, with 99% gate delay, and the multipliers, weight unit and adders follow within
20 ps, as in 1.3. What limits the derivative is the flow's repair, which stops once each stage has its margin,
not the wires of the smaller outline.

The derivative against 1.3
--------------------------

1.3 from run s14, the derivative from runs c4 and cs4 (the release run gave the same layout; see its
record). Skew and insertion are the project's clock check on the routed block (``make compact-checks``) and
sign-off's clocks check.

============================================ ========================= =========================
figure                                       1.3 (s14)                 compact derivative (cs4)
============================================ ========================= =========================
die area                                     78,634 um2                61,838 um2 (78.6%)
core area                                    76,180 um2                59,664 um2
utilization, placed / routed                 45.9% floorplan / 46.93%  59.1% / 60.67%
setup at SS, func / shift                    +47.1 / +527.9 ps         +17.8 / +502.1 ps
TNS, func / shift                            0 / 0                     0 / 0
hold at FF, both modes                       +8.5 ps                   +4.6 ps
endpoints below 0                            0                         0
cells, synthesized                           25,145                    25,145
cells placed, with taps / spare and tie      31,944 / 605              37,894 / 605
cell area (sign-off)                         5,060 um2                 5,549 um2
SLVT share                                   15.53%                    18.71%
wire length                                  445,597 um                520,220 um
mean clock arrival at SS (sign-off)          341.8 ps                  363.0 ps
clock skew (sign-off / clock check)          48.9 / 52.0 ps            90.8 / 95.5 ps
port registers from the mean (sign-off)      14.0 ps                   30.9 ps (limit 47.1 ps)
static drop VDD / VSS                        1.57% / 1.77%             1.15% / 1.65%
power on the sustained run / leakage         65.2 / 1.27 mW            65.4 / 1.31 mW
SRAM read to operand register                +519.3 ps                 +438.1 ps
============================================ ========================= =========================

The derivative has 17% more wire and 19% more placed cells than 1.3, and the clock skew nearly doubled. The
drop stays within a tenth of a point of 1.3's on VSS and is lower on VDD.

What was not checked, and weak points
-------------------------------------

* Hold at FF is +4.6 ps, thinner than 1.3's +8.5 ps, and one path of c3 showed that sign-off and the flow can
  differ by 13 ps on a port path. The flow keeps 15 ps for the inputs now; register-to-register paths keep
  its 5 ps.
* The filtered stream's registers arrive up to 28.8 ps before the mean on the project's check, against its
  30 ps limit, and sign-off puts the port registers up to 30.9 ps from the mean against its 47.1 ps.
* The drop was computed with the chip's bump grid on the block's origin. At other offsets each net gets
  between 36 and 70 source points (specification, and the integration notes).
* One RC model serves both corners, as for every release.
* The rows at the core's west and east ends lie 7.0 um (VDD) and 8.2 um (VSS) from a stack, as in 1.3; only
  the channels and the lane strip are held to 5 um.
* A mix of upright and lying SRAMs was not tried, and no smaller outline either: the derivative met every
  target in the outline given.
