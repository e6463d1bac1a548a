The wide-memory derivative to its RTL freeze
=============================================

The wide-memory derivative keeps release 3.1's function with the line buffer in eight ``fakeram7_256x256``
SRAMs instead of nine ``fakeram7_2048x39`` (specification, The wide-memory derivative). This record gives
the checks of the new line buffer, the first synthesis by unit and the outline, the trial layouts with what
limited each, the first full pass with its sign-off, and the second, which moved the delay lines to close the
drop on VSS. Every layout run used 8 threads and went from
synthesis to GDS in 2 to 3 minutes. Flow figures come from the stage logs (SS for setup, FF for hold), sign-off
figures from ``report.json`` of run ws1. Figures through the SRAMs are estimates, since the SRAM has a typical
view only.

Line buffer checks
------------------

The schedule check (``make wide-schedule``) runs the specification's schedule over every width from 3 to 184
and passed in 16 s on 4 processes::

    widths 3 to 184 (182)
    raw packets 386582, stream packets 384331, windows sent 302905 (402 cut)
    SRAM accesses checked 11562526, row register loads 9326758, row register spans 9326758
    restarts 1220, framing errors 760, cut stream packets 599
    gaps 1 to 40 each at 28 or more widths, cut windows at each bin word 0 to 31 at 10 or more widths
    largest ring occupancy (writes into an SRAM between a pixel's write and its last read) 47 of 51 places at W = 183, 184
    SCHEDULE CHECK PASS 182 widths, 384331 packets, 302905 windows, 11562526 accesses, ring occupancy at most 47 of 51

``make test-wide-schedule`` shows it failing on each of seven planted faults, among them the three that the
design review names::

    late_write: FAIL W=3 packet 0 (pixel 0, 0) cycle 74 SRAM 0: write after cycle 40: row 4 in cycle 41
    fetch_row: FAIL W=3 packet 3 (pixel 1, 0) cycle 142 SRAM 0: row register loaded by a header fetch (fetch of row 0 of (0, 0))
    three_bases: FAIL W=5 packet 15 (pixel 3, 0) cycle 7294 line buffer: base replaced while a window reads its line: ...

The other four are a ring of 46 places, fetches in a read cycle, the cut rule ignored and bases looked up at
each access instead of at the take. The last is the failing case of design review W7.

The locked bench passes on the derivative's RTL, all twelve runs with latency 18 and interval 33, and so do
the four-state run (``make wide-fourstate``, 0 unknown outputs) and sign-off's gate-level runs (ws1). The unit
testbench (``make wide-unit-bench``) ran 17 runs, widths 3 to 10, 30 to 34, 177 to 184 and between, with 1,347,815
cycles, 23,290 windows, 6,706,008 operand and 419,220 tap header comparisons, and passed. The bench assertions
(``make wide-assertions``) passed on the twelve runs and the sensor-rate run, with the SRAMs enabled in 4.9 to
15.3% of the cycles (15.3% on the sustained run, against 84% in release 3.1). Both were seen failing on bad
copies of the RTL (``make test-wide-unit-bench``, ``make test-wide-assertions``): a fetch into a row register,
the write register fed from the seventh stage, a base replaced two lines early, fetches a column too far, a
ring of 46 places, a restart that retimes a cut packet's select, a gate held open, fetches in read cycles and
row 4 written in cycle 37.

The unit testbench found one fault in the first version of the RTL. A start of frame header right after bin
word 0 of a packet took over the schedule counter in the cut packet's cycle 9, so its select and lane zeroing
were skipped and bin word 0 of window (3, 0) was wrong in seven lanes (run narrow-3, cycle 7233). The cut
packet's steps in cycles 9 and 10 now come from a shift register of its own start, and the restart_cut copy
above puts the fault back.

Coverage and mutants (ws1, the same in CI's run): lines 764 of 764 and branches 279 of 279; 30 of 30 mutants
caught (4 more proved equivalent) and 17 of 20 in control logic (85%, one set aside by sign-off's rule). The
three survivors, with the design left as it is:

* 91 inverts bit 1 of the gathered row's count while it holds, so row 4's spare slots 5 and 6 are not cleared.
  Nothing reads those slots, so no run at the ports can see it. The bench assertions check every written
  row's spare slots, and a copy with this change fails them 512 times on the workload run (``spare_slots`` in
  ``make test-wide-assertions``).
* 99 and 108 drop the reset of ``taken_start_q`` in the line buffer and of ``last_delay_q`` in the top level
  (1.3's code). Both registers take a zero input throughout reset, so they hold zero when it ends with or
  without it. No test can see them.

A copy with three bases in place of four passes the unit testbench, because the RTL works out each packet's
places right after the packet before, ahead of the packet's own line start, which is the alternative fix of
design review W3. The fourth base is kept as the specification and the schedule check model it.

First synthesis and the outline
-------------------------------

``make wide-outline`` counts the synthesized netlist by unit with every flip-flop taken as its scan twin. Against
release 3.1's synthesized netlist, counted the same way:

==========================  ================  ================
unit                        3.1 cells / um2   wide cells / um2
==========================  ================  ================
line buffer                 3,064 / 485.7     6,935 / 1,596.9
weight unit                 5,616 / 760.7     5,599 / 761.5
configuration               2,213 / 621.8     2,211 / 621.9
peak stage                  2,153 / 304.6     2,129 / 302.4
accumulate array            1,363 / 241.5     1,365 / 241.9
egress                      1,000 / 201.4     1,001 / 201.7
ten lanes                   8,301 / 1,300.8   9,044 / 1,416.6
delay lines                 1,251 / 259.1     1,248 / 258.6
ingress, reset, top, ports  418 / 74.5        414 / 74.2
total                       25,379 / 4,250.0  29,946 / 5,475.9
==========================  ================  ================

The derivative has 8,319 flip-flops against 5,538, 2,782 of them in the line buffer's row, write and plan
registers. The plan estimated 3,500 cells and 1,100 um2 more than 3.1, and the count is 4,567 cells and
1,225.9 um2 more. The outline table, with the SRAMs (22,344 um2) and the placement's 4,385 tap and end cells
(127.9 um2)::

    steps            die um           core um  core um2  fill %
       41  265.68 x  177.12  261.36 x  172.80     45163   61.88
       42  272.16 x  181.44  267.84 x  177.12     47440   58.91
    OUTLINE 42 steps: die 272.16 x 181.44 um, core 267.84 x 177.12 um, 58.91% full

Trial layouts
-------------

Before the RTL existed, the stage scripts were brought up on release 3.1's RTL with a placeholder of the new
line buffer in a scratch folder, which is not recorded; it showed that a region must hold a unit with all
of its flat logic (3.1's finding again) and that east-west wires cross a stack only on M6, since the SRAMs
block M1 to M4 and the stacks take the core's whole height.

================  =========  ===========  =========  =============  ================  ========  ==========
run               place WNS  GR WNS       GR hold    GR overflow    gcells over       cells at  read path
                  (ps)       (ps)         (ps)                      adjusted          GR        halves (ps)
================  =========  ===========  =========  =============  ================  ========  ==========
wt1               +48.6      failed       failed     GRT-0116       (143% worst)      43,159*   +527 / +446*
wt2               +32.7      +0.7         −20.3      0              77                47,678    +602 / +554
wt3               +49.3      +27.4        +7.3       0              61                39,314    +662 / +569
wf4               +49.5      +24.5        +6.6       0              21                40,571    +666 / +589
wf5 (of record)   +48.9      +23.7        +7.3       0              24                39,871    +681 / +562
================  =========  ===========  =========  =============  ================  ========  ==========

\* after the tree stage, and the read path at placement; global route stopped.

wt1, the plan's floorplan with regions for the lanes only, placed at +48.6 ps, but the row registers of SRAMs
4, 6 and 7 lay up to x = 257 um, across their SRAMs from the read data pins, the line buffer's control was in
the east strip, the prior delay line (312 flops) was pulled into channel 0's south end and the configuration's
560 bits of range tables and thresholds crossed cluster 0 to the weight unit. Global route stopped: 2,299 nets
crossed the south end of channel 0 against 1,874 tracks.

wt2 held units by data flow: the input units and both delay lines west of the clusters; the configuration,
weight unit, accumulate array and lanes 8 and 9 between them; each channel half its two lanes with their row
registers. Global route had no overflow and +0.7 ps, but the tree builder's skew was 165 ps and the tree
stage added 7,555 hold buffers. The detailed placer kept cells of no region, the clock buffers among them,
out of the regions, so the middle region got almost none and the configuration's leaves, legalized into the
channels, arrived up to 107 ps late. The hold buffers ended on scan inputs (1,506), SRAM write data (882) and
data inputs (803); the SRAM's inputs need about 55 ps of hold, and its clock came at its row register's mean,
level with the write register.

wt3 dropped the regions after global placement and set each SRAM's clock 60 ps at SS ahead of its earliest
input register. The builder's skew fell to 28 ps and the hold buffers to 3,284, and global route closed at
+27.4 ps with hold +7.3 ps. Its first full pass (wf1) stopped in detailed routing: on the placement grid the
lower, mirrored SRAMs had every pin centre half an M4 pitch off the tracks, and 2,076 pins had no access
point. The lower SRAMs now stand 0.024 um above the grid. The second (wf2) routed with 14 shorts of VDD to
VSS on M8, where an M8 strap crossed the lower SRAMs' top edge and the strap's bridge met their top VSS
stripes; the straps now lie at 8.5 + 10 k um up to 168.5 um, each within one SRAM's span or in the gap between
the stacked SRAMs. The third (wf3) was clean, but three spare types lay 84.7 to 84.9 um from cells in the strips
between the stacked SRAMs, and the fourth (wf4) has the islands of channels and middle moved to those heights.

Worst path of each class at the end of global routing, on routes made again (``make wide-measure``), for wf4
and for wf5, the layout of record (below):

=================  ==========  ==========  ========  ============================================================
class              wf4 slack   wf5 slack   wf5 gate  wf5 path
                   (ps)        (ps)        (ps)
=================  ==========  ==========  ========  ============================================================
weight unit        +29.1       +25.3       738.7     ``raw_weight_q[24]`` to a divider of tap 3
peak stage         +19.6       +28.2       736.9     ``u_accumulate.total_q[0]`` to ``strongest_q[30]``
adders             +34.6       +41.6       701.7     ``u_lane_2.product_q[40]`` to ``u_accumulate.group_q[59]``
lane multiplier    +24.9       +62.7       758.3     ``u_lane_0.operand_q[1]`` to ``u_lane_0.product_q[19]``
line buffer        +63.4       +63.0       659.5     ``next_read_line_q[11]`` to ``next_read_place_q[33]``
scan inputs        +121.9      +102.3      179.1     ``scan_en`` to SRAM 4's clock gate
configuration      +221.5      +177.7      487.8     ``u_ingress.raw_data_q[36]`` to ``pending_valid_q``
SRAM to row        +666.4      +680.7      0.0       ``u_sram_0`` ``rd_out[7]`` to ``g_row[0].row_q[7]``
row to operand     +589.3      +562.4      156.1     ``g_row[1].row_q[25]`` through the select to ``u_lane_1``
=================  ==========  ==========  ========  ============================================================

.. image:: pictures/wf5_wide_congestion.png
   :width: 70%

The congestion map of wf5's global route counts the tracks used over capacity in each gcell, M2 to M7
summed, with the SRAMs masked. One gcell of channel 1 is over 100% and none of channel 0; 0.25% and 0.69% of
their gcells are over 90%, and 0.98% of the strips beside and between the stacked SRAMs, at the middle height
where the stacks' read data pins meet (wf4: 0.48%, 0.42% and 1.0%).

The first full pass
-------------------

wf4 routed with no violation, and the flow read +39.1 ps of setup at SS and +7.0 ps of hold at FF on its own
extraction, with 42,048 cells (6,723.9 um2, 61.54% of the core), SLVT 10.13% and the two halves of the read
path at +663.0 and +585.1 ps. ``make wide-checks`` ran every project check on it and passed all fifteen:
clock (skew 29.7 ps without the SRAMs, port registers within 9.7 ps of the mean, each SRAM within 10.6 ps of
its 60 ps lead), scan shift through 8 chains of 8,318 flops, targets, floorplan placed and final, flow, four-
state, spares (worst 75.2 um), spare reach (75.3 um), channel rows, path classes, SRAM clocks (each pin behind
its own gate and chain), schedule, unit testbench and assertions.

``make wide-equivalence`` proved wf4's final routed netlist equal to the derivative's RTL with ``scan_en`` held
at 0 (EQUIVALENT, exit 0).

Run ws1 is ``signoff run -j 8 signoff/inanga_hdn_wide.toml`` on wf4, in both modes (17 min)::

    SIGNOFF FAIL inanga_hdn_wide (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels
    FAIL  ir           1 of 2 items passed, 573 s
            fail drop/VSS: 3.2609 % (at most 3), 22.8 mV at hold13977 (21.303, 5.94)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for inanga_hdn_wide: run once with --record, and commit it

==============================================  =====================  =====================
figure (ws1)                                    wide-memory            release 3.1 (s17)
==============================================  =====================  =====================
setup at SS, func / shift                       +51.5 / +469.8 ps      +52.6 / +519.0 ps
hold at FF                                      +6.9 ps                +5.2 ps
skew; port registers from the mean              29.1 ps; 10.5 ps       43.0 ps; 18.0 ps
static drop VDD / VSS                           1.69% / 3.26%          1.08% / 1.54%
power, sustained run                            41.57 mW               60.89 mW
of it SRAM views and the 3 mW allowance         28.63 mW               50.00 mW
placed cells, spares and ties included          42,048                 34,922
wire                                            525,899 um             365,174 um
die                                             49,381 um2             61,838 um2
==============================================  =====================  =====================

The routed DEF's 139 pins lie exactly where the derivative's pin table puts them, and the table keeps release
3.1's order on every edge (80 west, 40 east and 19 south pins, compared with the table of releases 3.0 and
3.1, compact/pins.tsv).

The failing checks by class are two. The drop on VSS is 3.26% at a hold buffer in the west strip's bottom
row, 21 um from the west edge, and the whole strip west of the first stack reads 10 to 23 mV on VSS, against
5 to 9 mV elsewhere (sign-off's VSS voltages, the worst of each 20 x 15 um tile). The chip's VSS bumps lie on
columns x = 45, 90, ... um and rows y = 45, 90 and 135 um, so nothing west of x = 37 um is a VSS source, while
VDD has a bump column at x = 22.5 um and a row at y = 22.5 um. The strip holds the input units, both delay
lines and their hold buffers, which toggle with the streams, and feeds VSS through the M8 straps (one every
20 um) to the M9 strap at x = 44.16 um. The flow's own estimate read 1.29% there. The record check needs a row that only a recorded run writes, and the
derivative's first recorded run is its release run. Power and the drop are estimates on the SRAM's typical
view, and the power includes the specification's 3 mW for each SRAM.

Placed cells are 20% above 3.1's with 50% more flip-flops; hold buffers take 4,247 of them after the tree stage.
The wire is 44% above 3.1's in a die 20% smaller. The accumulate array's groups of three lanes, taken over from
1.3, mix lanes of both clusters and the middle, so about 180 product bits cross a stack that groups by
cluster would keep in the channels. Timing closes with the groups as they are.

The second full pass
--------------------

The delay lines feed the raw and prior lanes and both clusters' write registers, all east of the first
cluster, so wf5 holds them between the clusters with the lanes during global placement, and only the input
registers west of the first cluster. The stage-2 bus to the second cluster's write register now crosses one
stack instead of three. wf5 routed with no violation: the flow read +25.1 ps of setup at SS and +8.9 ps of hold
at FF, with 41,053 cells (6,663.8 um2, 61.42% of the core), SLVT 12.35% and the read path's halves at +666.5 and
+568.7 ps. ``make wide-checks`` passed all fifteen checks again: the register tree's skew is 39.4 ps without the
SRAMs (insertion 321.5 to 360.9 ps), the port registers lie within 18.2 ps of the mean, each SRAM's clock
within 13.6 ps of its 60 ps lead, scan shift passes through 8 chains of 8,318 flops, and every spare type lies
within 73.9 um of every logic cell. ``make wide-equivalence`` proved wf5's final routed netlist equal to the
derivative's RTL (EQUIVALENT, exit 0).

Run ws2 is the same whole sign-off on wf5 (17 min)::

    SIGNOFF OPEN inanga_hdn_wide (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, levels
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for inanga_hdn_wide: run once with --record, and commit it [open: ...]

==============================================  =====================  =====================  =====================
figure                                          ws2 (wf5)              ws1 (wf4)              release 3.1 (s17)
==============================================  =====================  =====================  =====================
setup at SS, func / shift                       +26.7 / +525.7 ps      +51.5 / +469.8 ps      +52.6 / +519.0 ps
hold at FF                                      +8.7 ps                +6.9 ps                +5.2 ps
skew; port registers from the mean              34.0 ps; 17.8 ps       29.1 ps; 10.5 ps       43.0 ps; 18.0 ps
static drop VDD / VSS                           1.90% / 2.14%          1.69% / 3.26%          1.08% / 1.54%
power, sustained run                            41.65 mW               41.57 mW               60.89 mW
of it SRAM views and the 3 mW allowance         28.65 mW               28.63 mW               50.00 mW
placed cells, spares and ties included          41,053                 42,048                 34,922
wire                                            519,338 um             525,899 um             365,174 um
==============================================  =====================  =====================  =====================

The worst VSS point is now a clock buffer at the top of the west strip (21.6, 175.0 um), 15.0 mV, and the worst
VDD point one in the middle region (155.9, 71.6 um), 13.3 mV; the middle region took the delay lines' current
and feeds it from the bump columns at x = 90 and 135 um. Setup at SS fell from +51.5 to +26.7 ps; the worst path
is now in the weight unit's dividers (``raw_weight_q[65]`` to the divider of tap 8), which share the middle
region with the delay lines. The record check stays open until the derivative's release run, which is the first
run recorded with ``--record``.

.. image:: pictures/wf5_wide_routed.png

The routed block of wf5, supply wires and fill hidden: the four stacks with the channels between the stacks of
each cluster, the middle region between the clusters, and the input registers west of the first cluster.

CI
--

Run ci16 ran CI (``make ci`` through ``.ci/run``, empty home folder) on commit 6b91500 from a clean clone and
passed in 23 min 37 s, alone on the machine. It runs the seven levels' benches two at a time (about 6 minutes
by the log's timestamps), then the five flows through placement with their checks. The derivative adds its
bench with coverage and mutants, the schedule check, the unit testbench and the assertions (2 min 39 s when run
alone, ``make ci-wide-bench``) and its flow through placement with the flow checks, the floorplan check,
equivalence of the placed netlist (EQUIVALENT), the channel rows and early sign-off (5 passed), about 4 minutes.
Its placement in CI read +49.5 ps, as in wf4. Run ci17 ran CI again on commit 3df746f, with the delay lines
between the clusters, and passed in 20 min 53 s, alone, with the derivative placed at +48.9 ps as in wf5.
Run ci15, before the derivative and with the benches one at a time, took 18 min 53 s.

RTL freeze
----------

The RTL is frozen at the derivative's RTL commit 0ef276f (wide/rtl/, wide/rtl.patch), which every run above
used: 29,946 synthesized cells, 5,475.9 um2 as a scan netlist, in the outline of 42 steps (272.16 x 181.44 um,
core 267.84 x 177.12 um, 58.91% full). The floorplan fits it at 61.42% after routing (wf5), and whole
sign-off ws2 passes every check but the record, which waits for the release run. Later RTL changes need a
reason from a report, a review or a failing test; the accumulate array's grouping above is one such candidate,
to be weighed at closure.

Not run or open
---------------

The closure of the derivative for release 4.0 (runs/release_4_0.rst) settles several of these items: the tool
layer's SRAM setting, the drop estimate for this level, ``make signoff`` with eight levels, the hold buffers'
count (6,540 on wf5 after all repairs, where the figure above is the tree stage's alone), and a count of the stack
crossings, which found 480 lane product bits crossing a stack rather than about 180. The list below is as it
stood at the RTL freeze.

* The record check is open (signoff/pending) until the derivative's release run.
* ``flow/ir_estimate.tcl`` reads the 2048 x 39 SRAM's power key and was not run for this level; the figure
  above came from a copy made for the trial, which read 0.78% VDD and 1.29% VSS.
* The flow's copy of the tool layer names the 256 x 256 SRAM's views by substitution (``wide-tree``), not by a
  setting of the tool layer.
* ``make signoff`` still builds and signs off the seven released levels only.
