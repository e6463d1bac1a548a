Integration notes
=================

Inanga-HDN is delivered as a routed flat block on ASAP7. These notes add what chip integration needs
beyond the interface document. They describe release 1.3, a fix of the second-peak field (ECO 3) made in
metal only with spare cells on the routed database of release 1.2, and then what differs for the 1.25 GHz
grade (release 2.0), the compact derivative (release 3.0), the low-power derivative (release 3.1) and the
wide-memory derivative (release 4.0).
Release 1.2 added the spare cells (ECO 2) to release 1.1, which is ECO 1 (the minimum peak height) made on the
routed database of release 1.0.

The 1.25 GHz grade (release 2.0)
--------------------------------

Release 2.0 is a second speed grade of the block: the function of release 1.3, cycle for cycle, closed at
1.25 GHz (800 ps). It is new base layers, built from synthesis, and it drops into the place of release 1.3.
For the chip the differences from 1.3 are these:

* ``clk`` runs at 800 ps in the functional mode (``inanga_hdn_func.sdc``) and still at 10 ns in shift
  (``inanga_hdn_shift.sdc``). Port budgets, loads, drivers, OCV and uncertainty are those of 1.3 in
  picoseconds, so the wires to the neighbours need no change. ``scan_en`` is not timed by the shift or the
  functional constraints (it is held constant in each), and the block's flow times it against 190 ps from
  the clock, as in 1.3, so the chip must deliver it within that.
* The outline, the abstract's pins (names, layers, places and order) and the supply straps are those of 1.3.
  Everything inside is new: the netlist, placement, clock tree, routing and fill. The scan chains keep their
  ports and their 5,537 flip-flops (693 in chain 7 and 692 in each of the others) but not their order, so
  scan patterns must be generated again from the grade's chain table. The grade's chains do not invert.
* Power on the sustained run rises with the clock, from 65.2 to 76.6 mW, with the SRAMs taken at 3.53 mW
  each beyond their view. The static drop is 1.81% on VDD and 1.86% on VSS (run t8), against the 3% that
  the block may take. Above the lanes the channel rows of the SRAM bank stop 5 um from the supply stacks,
  which keeps busy clock cells off the far ends of the rails.
* The tree is new. Sign-off puts the mean clock arrival at the registers at 330.4 ps at SS (run gs3), against
  341.8 ps in 1.3 (run s14), with the port registers at most 17.9 ps from it (14.0 ps in 1.3). A chip that
  balances its clock to the block's mean arrival, the reference of the port budgets, must take the grade's
  figure.
* The grade holds the full spare set of release 1.2 (539 spares and 66 tie cells in the same eleven islands),
  all unused. The ECO 3 fix is in its RTL, not made with spares. At 800 ps a spare gate 84 um from its
  loads costs about 95 ps, which only paths outside the arithmetic can give (specification, Closure plan).
* The views come from ``make grade-views``, in ``build/1g25/views``, with the same files as 1.3 and a
  manifest that names the commit.

The grade's sources are kept as patches on those of 1.3, so that both grades are built from one tree. Its
RTL is the ECO 3 patched copy with ``1g25/rtl.patch`` on top, which is empty: no path needed a change of RTL.
Its stage scripts are the 1.0 scripts with ``1g25/flow.patch`` on top, which adds the spare stage, places
the pins from ``1g25/pins.tsv`` and cuts the channel rows above the lanes. Its SDC files stand whole in
``1g25/constraints``. make writes the patched copies under ``build/1g25`` and runs the 1.0 stage rules on
them from a tree there, so every stage of the grade is rebuilt when the content of its inputs changes, as for
1.0.

The compact derivative (release 3.0)
------------------------------------

Release 3.0 is the function of release 1.3, cycle for cycle, at 1.0625 GHz in a smaller outline:
304.56 x 203.04 um (61,838 um2) instead of 343.44 x 228.96 um. It is new base layers, built from synthesis.
For the chip the differences from 1.3 are these:

* The outline and the pins' positions. Every pin keeps its edge, layer and order, and each edge's pins keep
  their 1.3 spacing as one group, moved so that the group's centre keeps its place along the shorter edge
  (west pins 4.80 um and east pins 4.94 um south, south pins 19.44 um west; the interface document gives
  the ranges). The neighbours' buses reach the same pins in the same order and cross nothing.
* The clock, the SDC files, the port budgets, drivers and loads are those of 1.3. Sign-off puts the mean clock
  arrival at the registers at 363.0 ps at SS (run cs4; 341.8 ps in 1.3), with the port registers at most
  30.9 ps from it (14.0 ps in 1.3). A chip that balances its clock to the block's mean arrival must take this
  figure.
* The supply pins are the M9 straps at the same x positions as in 1.3 (VDD at 9.16 + 10 k um, VSS at
  4.16 + 10 k um), over the smaller height. With the chip's bumps on its 45 um grid over the block's origin,
  44 VDD and 36 VSS source points land on them (55 and 40 in 1.3), and the static drop is 1.15% on VDD and
  1.65% on VSS (run cs4), with each SRAM at 3 mW beyond its view. At other offsets of the bump grid each net
  gets between 36 and 70 source points, so a chip that places the block off its bump grid must run the drop
  again. The last column of VSS bumps falls beyond the east edge, and the outermost straps are fed through the
  M8 straps.
* Power on the sustained run is 65.4 mW, leakage 1.31 mW (1.3: 65.2 and 1.27 mW).
* Everything inside is new: netlist, placement, clock tree, routing and fill. The scan chains keep their ports
  and their 5,537 flip-flops (693 in chain 7, 692 in the others) in a new order, so scan patterns must be
  generated again from the derivative's chain table.
* The derivative holds the full spare set of release 1.2 (539 spares and 66 tie cells in eleven islands,
  placed again for the outline), all unused. Every row site of the block lies within 80.0 um of a spare of
  each type (``make compact-spare-reach``), against the 84 um rule.
* The views come from ``make compact-views``, in ``build/compact/views``, with the same files as 1.3 and a
  manifest that names the commit.

The derivative's sources are kept as patches on those of 1.3, as the grade's are. Its RTL is the ECO 3
patched copy with ``compact/rtl.patch`` on top, which is empty. Its stage scripts are the 1.0 scripts with
``compact/flow.patch`` on top, which sets the outline, the bank and its channels on the M9 straps, the pins
from ``compact/pins.tsv``, the spare stage with ``compact/spares.tsv``, the M8 straps over the outermost
straps and the hold margin of the inputs. Its SDC files stand whole in ``compact/constraints``. make writes
the patched copies under ``build/compact`` and runs the 1.0 stage rules on them from a tree there.

The low-power derivative (release 3.1)
--------------------------------------

Release 3.1 is release 3.0 with each SRAM's clock gated by its own chip enable. It drops into 3.0's place
with nothing changed at the pins: the outline, the ports, the pins' shapes and their order are 3.0's
(sign-off's frozen check finds 0 changes against 3.0's final DEF), and so are the clock, the SDC files, the
port budgets, drivers and loads, and the bump points. For the chip the differences are these:

* Power. On the sustained run the block draws 60.9 mW (3.0: 65.4 mW). On a run paced at the sensor's mean
  rate, with one idle gap after each line, it draws 50.2 mW, against 62.3 mW for 3.0 on the same run
  (specification, The low-power derivative). Both include the specification's 3 mW for each SRAM. The SRAM
  view charges its clock energy on every edge whatever the chip enable, so the saving assumes a macro whose
  idle edges cost as much as its accesses. A real macro, whose clock energy falls when it is not enabled,
  would save less.
* Current steps. The SRAMs' clock power now stops in the readout's gaps. From the two runs, the block draws
  about 61 mW while a line streams and about 30 mW in a gap, so its current steps by about 44 mA at 0.7 V at
  every line end and start (an estimate from the sustained and sensor-rate runs; no dynamic drop analysis
  was run). The static drop is judged at full rate: 1.08% on VDD and 1.54% on VSS (3.0: 1.15% and 1.65%).
* The clock. Sign-off puts the mean clock arrival at the registers at 348.9 ps at SS (3.0: 363.0 ps), the
  skew at 43.0 ps (3.0: 90.8 ps), and the port registers within 18.0 ps of the mean (3.0: 30.9 ps).
  ``scan_en`` is timed by the block's flow against 190 ps from the clock, as before, and now also reaches
  the nine SRAM clock gates.
* Scan. The chains keep their ports and their 5,537 flip-flops in a new order, so patterns must be generated
  again. ``scan_en`` opens the SRAM clock gates, so in shift and capture the SRAMs are clocked as in 3.0 and
  their contents are lost; the block must be reset after scan test. The SRAMs are black boxes to scan, so a
  gate stuck open is not found by production test (it costs only power).
* Everything inside is new: netlist, placement, clock tree, routing and fill. The full spare set of
  release 1.2 is kept in the islands of 3.0, all unused.
* The views come from ``make lp-views``, in ``build/lp/views``, with the same files as 3.0 and a manifest
  that names the commit.

The derivative's sources are patches on those of 3.0. Its RTL is the compact derivative's copy with
``lp/rtl.patch`` on top (the nine gates in the line buffer), and its bench the locked bench with
``lp/bench.patch``, which only adds the ``+sensor_rate`` pacing. Its stage scripts are the 1.0 scripts with
``compact/flow.patch`` and ``lp/flow.patch`` on top, the second of which drops the side regions of the weight
unit, the peak stage and the egress, balances the tree's early leaves and hangs each SRAM's gate at the head
of its repeater chain. Its SDC files stand whole in ``lp/constraints``. make writes the patched copies under
``build/lp`` and runs the 1.0 stage rules on them from a tree there.

The wide-memory derivative (release 4.0)
----------------------------------------

Release 4.0 is the function of release 3.1, cycle for cycle, with the line buffer in eight
``fakeram7_256x256`` SRAMs (256 words of 256 bits, 33.25 x 84 um) instead of nine ``fakeram7_2048x39``.
It keeps 3.1's ports, clock, modes, SDC files, port budgets, drivers and loads, and its SRAM clocks gated by
their chip enables. It is not a drop-in for 3.1, because the outline, the pins' positions and the bump points
are its own. The figures below come from the release run s18, whose layout of the derivative is bit for bit
wf6 (runs/release_4_0.rst). For the chip the differences are these:

* The outline is 272.16 x 181.44 um (49,381 um2, 80% of 3.1's), 42 of the compact derivative's die steps of
  6.48 x 4.32 um, still 1.5:1 with the long side west to east. The core lies 2.16 um inside each edge.
* Every pin keeps its edge, layer and order. The west and east pins keep 3.1's tracks and spacing and are
  centred on their edges. At 3.1's positions the south pins would span about 120 um and fall under the SRAM
  stacks, so they lie in three groups at 0.96 um, under the first cluster's channel, between
  the clusters and under the second cluster's channel (interface document, Outline and pin positions):

  ========================= ============================================ ==============================
  pins                      names, west to east or south to north        centres along the edge
  ========================= ============================================ ==============================
  west edge, 80 on M4       ``raw_*`` and ``prior_*``, in 3.1's order    y = 77.580 to 103.884 um
  east edge, 40 on M4       ``filt_*``, in 3.1's order                   y = 84.780 to 96.684 um
  south edge, 8 on M5       ``scan_in[0]`` to ``[5]``, ``scan_en``,      x = 68.364 to 75.084 um
                            ``rst_n``
  south edge, 9 on M5       ``clk``, then ``scan_out[6]``, ``[0]``,      x = 135.276 to 142.956 um
                            ``[5]``, ``[4]``, ``[3]``, ``[2]``, ``[7]``,
                            ``[1]``
  south edge, 2 on M5       ``scan_in[6]``, ``scan_in[7]``               x = 206.028 to 206.988 um
  ========================= ============================================ ==============================

* The supply pins are the M9 straps at 3.1's x positions (VDD at 9.16 + 10 k um, VSS at 4.16 + 10 k um),
  over the core's height. Sign-off keeps the chip's 45 um bump grid over the block's origin, VDD at
  (22.5 + 45 i, 22.5 + 45 j) um and VSS at (45 + 45 i, 45 + 45 j) um, with each 16 um pad landing on the
  straps of its net beneath it. Over this outline that gives 6 columns of VDD bumps in 4 rows (36 source
  points) and 6 columns of VSS bumps in 3 rows (24 points). The model leaves out a bump whose centre lies
  beyond the straps' ends (y = 179.28 um), so the fourth VSS row at y = 180 um is not counted, although its
  pad would overlap the straps' last 7.3 um; a chip that lands those bumps gets a lower drop. The last VSS
  column, at x = 270 um, feeds the strap at 264.16 um and its pad overhangs the east edge by 5.8 um. No VSS bump lies west of x = 45 um, so the floorplan keeps the delay lines out of the
  strip west of the first cluster. The static drop is 1.90% on VDD (13.3 mV) and 2.13% on VSS (14.9 mV) in
  run s18, with each SRAM at 3 mW beyond its view, against the 3% that the block may take. A chip that places
  the block off this grid must run the drop again.
* The clock. Sign-off puts the mean clock arrival at the registers at 320.5 ps at SS and 191.6 ps at FF
  (run s18; 3.1: 348.9 ps at SS), the skew at 29.9 ps (3.1: 43.0 ps) and the port registers within 12.8 ps
  of the mean (3.1: 18.0 ps). A chip that balances its clock to the block's mean arrival must take these
  figures. ``scan_en`` reaches the eight SRAM clock gates and the eight row registers' gates besides the
  scan flip-flops. Both SDC files hold it constant and the Liberty models have no arc from it, so only the
  block's flow times it, against 190 ps from the clock as before (worst slack +130.4 ps at SS, to SRAM 4's
  gate). The chip must deliver ``scan_en`` within 190 ps of the clock edge.
* Timing in run s18: setup +29.7 ps at SS in the functional mode and +527.4 ps in shift, hold +8.7 ps at FF.
* Power. On the sustained run the block draws 41.6 mW (run s18), 59 mA in each supply net at 0.7 V, with
  1.16 mW of leakage, and on the sensor-rate run 36.7 mW (sign-off's power check alone, run s18), against 60.9
  and 50.2 mW for release 3.1 and the specification's ceilings of 45.0 and 40.0 mW. Both include the
  specification's 3 mW for each SRAM, 24 mW in all, as a steady draw. Between a streaming line and the
  readout's line gap the block's power steps by about 14.0 mW (3.1: about 30.6 mW). Both SRAM views charge
  an access 2.69 pJ whatever the word width, so a 256-bit access costs what a 39-bit one does in these
  figures. The saving against 3.1 vanishes if a real 256 x 256 access costs 6.5 times a 2048 x 39 access
  (the words are 6.56 times wider), so the chip's power budget must be set again from the real macro's
  data.
* The SRAMs stand upright in two clusters of four. Each cluster is two stacks of two that face each other
  across a channel, where the cluster's four lanes sit beside the read data pins. The west stack of each
  cluster is mirrored so that its pins face east, and the lower SRAM of each stack is mirrored north to south.
  Origins are the lower left corners of the placed SRAMs:

  ================================= ======= ====================== ===================== ===========
  instance                          cluster place                  origin (um)           orientation
  ================================= ======= ====================== ===================== ===========
  ``u_line_buffer.u_sram_0.u_ram``  0       west stack, lower      (24.192, 2.184)       S
  ``u_line_buffer.u_sram_1.u_ram``  0       west stack, upper      (24.192, 95.040)      FN
  ``u_line_buffer.u_sram_2.u_ram``  0       east stack, lower      (85.968, 2.184)       FS
  ``u_line_buffer.u_sram_3.u_ram``  0       east stack, upper      (85.968, 95.040)      N
  ``u_line_buffer.u_sram_4.u_ram``  1       west stack, lower      (158.976, 2.184)      S
  ``u_line_buffer.u_sram_5.u_ram``  1       west stack, upper      (158.976, 95.040)     FN
  ``u_line_buffer.u_sram_6.u_ram``  1       east stack, lower      (220.752, 2.184)      FS
  ``u_line_buffer.u_sram_7.u_ram``  1       east stack, upper      (220.752, 95.040)     N
  ================================= ======= ====================== ===================== ===========

* Scan. Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` through 8,318 flip-flops, 1,039 in chains 0
  and 4 and 1,040 in each of the others, ordered by clock leaf within each chain, so scan patterns must be
  generated again from the derivative's chain table. No test patterns or fault coverage were generated for
  the block, and it has no memory self-test. The SRAMs are black boxes to scan, so the 2,016 row register
  flip-flops that take their read data capture unknowns in a capture cycle, and a stuck-open SRAM clock
  gate is not seen by scan test (the bench's assertions catch one in simulation). No chain's output is the complement of its input, although 4,158 flops hold the complement of
  their bit (the table marks each). ``scan_en`` opens the SRAM gates, so the SRAMs are clocked in every shift
  cycle with whatever the chains hold and lose their contents, and the block must be reset after scan test,
  as for 3.1.
* Spares. The spare set of release 1.2 stands in ten islands placed again for the outline, two in each of the
  west strip, both channels, the region between the clusters and the east strip (``west_south`` to
  ``east_north``): 490 spares and 60 tie cells, all unused. Every logic cell lies within 73.6 um of a spare of
  each type and every row site within 73.7 um (``make wide-check-spares``, ``make wide-spare-reach``),
  against the 84 um rule.
* The views come from ``make wide-views``, in ``build/wide/views``, with the same files as 3.1, the spare list
  and a manifest that names the commit. The GDS holds eight instances of an empty ``fakeram7_256x256`` cell.

An integrator must not assume more than the views carry:

* The SRAM's timing. ``fakeram7_256x256`` has one typical timing view, which sign-off uses at every corner with
  a 10% derate, so every figure of a path through an SRAM is an estimate.
* The SRAM's layout. The kit has none for this macro either, so the chip's GDS must bring its own SRAM layout
  under the name ``fakeram7_256x256``, within the LEF's 33.25 x 84 um.
* Another SRAM in its place. The floorplan rests on this macro's LEF: its 84 um height sets the 42-step
  outline, its pin edge sets the facing stacks, the stacks use the S, FN and FS orientations, and the lower
  SRAMs stand 0.024 um above the row grid so that their pins meet the routing tracks. A real macro with
  other pins, size or allowed orientations needs a new floorplan and perhaps a new outline.
* LVS with devices. Sign-off traces the GDS's metal and vias to the cells' pins and takes the SRAMs as black
  boxes with their LEF pins.
* The drop beyond its static value. Only the static drop at the sustained run's power was checked. Up to eight
  SRAMs read in the same cycle, five times in each packet (cycles 8, 14, 21, 28 and 35, specification, The
  wide-memory derivative), so the views put about 23 mW (33 mA) of SRAM current in each read cycle against a
  mean of 4.1 mW over the packet (runs/release_4_0.rst). A real macro whose access energy grows with its
  width would make these pulses larger. No dynamic drop or electromigration analysis was run.
* DRC beyond what sign-off ran. Sign-off's drc check passes with no violation, but its deck ran on 107 of the
  die's 532 windows, and it leaves 47,305 markers in 15 rules that stock blocks also break unjudged (run s18).

The derivative's sources are in ``wide/``. Its RTL is the low-power derivative's copy with the new units of
``wide/rtl/`` in place of the line buffer and its SRAM wrapper and ``wide/rtl.patch`` on the units that
change, and its bench the locked bench with ``wide/bench.patch``, which only adds lines. Its stage scripts are
the 1.0 scripts with ``compact/flow.patch``, ``lp/flow.patch`` and ``wide/flow.patch`` on top, with the
derivative's own floorplan and channel rule from ``wide/flow/``. Its SDC files stand whole in
``wide/constraints``. make writes the patched copies under ``build/wide`` and runs the 1.0 stage rules on them
from a tree there, with the tool layer's SRAM setting naming the 256 x 256 SRAM.

Changes from release 1.2
------------------------

* A window with fewer than two local maxima now sends 127 in the closing word's second-peak field, where
  1.2 sent 0 (interface document, Second peak). A second peak in bin 0 is still sent as 0. The depth
  post-processor can take 127 as "no second return". Everything else in the output is unchanged.
* The change is in metal only. 18 spare cells of the ``east`` island were wired into the peak stage, and 48
  nets were routed again: the 18 new nets, 19 nets of the held second peak's flip-flops that gained a spare
  input, 7 nets that lost a D pin and 4 tie nets. No cell was added, removed, moved or resized, and fill,
  ports, pins, outline, clock tree and scan chains are those of 1.2. The wiring changed on M1 to M7; V7, M8,
  V8 and M9 are unchanged.
* Timing, drop and power are those of 1.2 to within 4 uW. The new paths have 466 ps of setup slack at SS and
  43 ps of hold slack at FF. Scan patterns of 1.1 and 1.2 still apply.
* The netlist, SPEF, DEF, timing views and GDS are new. They come from ``make eco3-views``, in
  ``build/eco3/views``, with the list of the 587 spare and tie cells left. ``make eco2-views``,
  ``make eco-views`` and ``make views`` still build the views of releases 1.2, 1.1 and 1.0.

Changes from release 1.1 to 1.2
-------------------------------

* The block holds 539 spare cells and 66 tie cells in 11 islands (see Spare cells below). They have no
  function: every input is tied low and every output is open. The netlist has 605 more cells, 32,549 in all
  beside taps and fill, of which 31,944 are the cells of 1.1.
* Nothing else changed. Ports, pins, outline, abstract, supply pins, clock tree, scan chains and every cell
  of 1.1 are where they were, and timing, drop and power are those of 1.1 to within 1 uW. Scan patterns of
  1.1 still apply, since the spare flip-flops are on no chain.
* The netlist, SPEF, DEF, timing views and GDS are new. They come from ``make eco2-views``, in
  ``build/eco2/views``, with the spare list ``inanga_hdn_spares.tsv``. ``make eco-views`` still builds the
  views of release 1.1 and ``make views`` those of 1.0.

Changes from release 1.0 to 1.1
-------------------------------

* Configuration word 19 is no longer ignored. Its bits 11:0 are the minimum peak height, and bits 35:12 stay
  reserved. A host that sends anything but 0 there changes the output, so every configuration packet must
  now carry the intended minimum. In release 1.1 a minimum of 0 gives exactly the output of release 1.0.
  From release 1.3 the second-peak field differs from 1.0 whatever the minimum.
* A closing word with position 2047 and depth 0 means no return. The post-processor must read the position,
  not the depth, since a depth of 0 is also a valid return.
* The ports, pins, outline, abstract, supply pins and clock tree are those of release 1.0. The tree's
  buffers are unchanged, and the 74 new flip-flops hang on its leaves.
* The scan chains are longer and their order changed: chain 0 has 693 flip-flops and the others 692
  (5,537 in all), and every chain's output is now the complement of its input. Scan patterns of 1.0 must
  be generated again from the new chain table.
* The netlist, SPEF, timing views and GDS are new. They come from ``make eco-views``, in
  ``build/eco1/views``. ``make views`` still builds the views of release 1.0 in ``build/views``.

Neighbors
---------

The raw stream comes from the stacked-die receiver, the prior stream from the frame store, and the filtered
stream goes to the depth post-processor on the east and back to the frame store. Two copies of the block
serve the two halves of the array, each with 180 columns plus a two-column overlap (W = 182).

The frame store must send the prior packet of a window's center pixel in the same cycle as the raw header
that completes the window (see the interface document, The prior stream). The prior header's peak bin and
amplitude are the frame store's to choose, and the closing word gives the refined peak as p / 16 bins. The
post-processor and the frame store count pixels from the first filtered word with tag 6, which marks pixel
(0, 0) of every frame, and must restart their count on it. Configuration echoes (tag 2 header) are not
pixels.

The source must send W + 1 flush packets before a width change and at the end of a sequence, and frames of
at least two lines.

Clock and reset
---------------

================ ============================================================================
item             value
================ ============================================================================
clock            ``clk``, 941.176 ps (1.0625 GHz) in functional mode, 10 ns in scan shift
uncertainty      28 ps setup, 8 ps hold, 5% OCV on cells and nets, 10% on the SRAMs
reset            ``rst_n``, asynchronous, active low; two-flop synchronizer inside
scan             ``scan_en`` high for shift; eight chains from ``scan_in[i]`` to ``scan_out[i]``
================ ============================================================================

Port budgets are counted from the mean clock arrival at the block's registers.

============ =============== ==============================================================
ports        budget          meaning
============ =============== ==============================================================
raw_*        470 ps input    arrival after the clock edge, the receiver across the die
prior_*      425 ps input    arrival after the clock edge, the frame store
filt_*       380 ps output   required before the next edge, the post-processor
every port   BUFx4 driver    5 fF load
============ =============== ==============================================================

Clock insertion and skew
------------------------

The block has its own clock tree from ``clk``. The chip balances its clock to the block's mean arrival at
the registers, which is also the reference of the port budgets above. Figures of the whole sign-off of the
ECO 1 configuration in run s11 on the routed block of release 1.1 (1.0's, from run s9, in brackets). The
spares of release 1.2 leave them unchanged to 0.1 ps (run s13), since their clock pins are tied.

=============================================== ===================== =====================
item                                            SS                    FF
=============================================== ===================== =====================
mean clock arrival at the registers, from clk   341.8 ps (341.6 ps)   205.3 ps (205.1 ps)
port registers, worst distance from the mean    14.0 ps (14.2 ps)     11.1 ps (11.2 ps)
skew over all registers                         48.7 ps (51.7 ps)     not reported
=============================================== ===================== =====================

The SRAM clock pins hang on the register tree, within 15 ps of the operand registers of their lanes.

Pins and power
--------------

Both input streams are on the west edge (M4), the filtered stream on the east edge (M4), and clock, reset
and scan on the south edge (M5). Signals use M2 to M7. The supply pins are the block's vertical M9 straps,
1.6 um wide, VDD at x = 9.16 + 10 k um and VSS at x = 4.16 + 10 k um, over the full height. Inside, M8
straps join every M9 strap of a net above the SRAM bank, so the chip may feed the block on any M9 strap.

Sign-off assumes that the chip's bumps lie on a 45 um grid, with VDD at (22.5 + 45 i, 22.5 + 45 j) um and
VSS at (45 + 45 i, 45 + 45 j) um from the block's origin. Each bump is a 16 um pad that lands on the one or
two M9 straps beneath it (55 VDD and 40 VSS points). With ideal bumps the block's static drop is 1.57% on
VDD (11.0 mV) and 1.77% on VSS (12.4 mV) in release 1.2 as in 1.1 and 1.0 (runs s13 and s11), against
the 3% that the specification allows the block. The chip's grid and package drop add to it, so the chip must
budget them on top. The chip must also place the
block so that its bumps fall as assumed, or check the drop again.

=========================================== =============================================
item                                        value
=========================================== =============================================
supply                                      0.7 V (SS corner 0.63 V)
power on the sustained run                  65.2 mW (typical corner, workload run of the bench)
of which the nine SRAMs                     54.2 mW, with 3 mW each beyond their view
current in each supply net                  93 mA at 0.7 V
=========================================== =============================================

Reset and scan
--------------

``rst_n`` is asynchronous at the pin and passes a two-flop synchronizer, so the block enters reset two
edges after ``rst_n`` is sampled low, and the first transfer that it accepts after reset is the one sampled
two edges after ``rst_n`` is sampled high (see the interface document, Reset). The block must be reset after
power-up. ``scan_en`` high selects shift, at a 10 ns clock. Eight chains run from ``scan_in[i]`` to
``scan_out[i]`` through every flip-flop but the synchronizer's first stage, 693 flip-flops in chain 0 and
692 in each of the others (5,537 in all). A chain's output is the complement of its input where the table
says so (ASAP7's scan flip-flop has only an inverting output), which in releases 1.1 and 1.2 is every
chain. The 88 spare flip-flops are on no chain. ``make scan-shift`` simulates a shift through every chain of
the final netlist.

Views
-----

``make eco3-views`` collects the hand-off views of release 1.3 in ``build/eco3/views``. It runs the spare
check, reads each view back in a fresh tool session (``make check-views`` on that folder) and proves the
final netlist equal to the ECO 3 patched RTL with ``scan_en`` held at 0 (``make eco3-equivalence``). Only
then does it write ``MANIFEST.rst``, which repeats the table below with the commit that every file came from
and lists what was read back. ``make eco2-views``, ``make eco-views`` and ``make views`` do the same for
releases 1.2, 1.1 and 1.0 in ``build/eco2/views``, ``build/eco1/views`` and ``build/views``.

==============================  ===========================================  ===========  =======================
File                            Contents                                     Mode         Corner
==============================  ===========================================  ===========  =======================
``inanga_hdn.gds``              layout of the routed block                   all          none
``inanga_hdn.lef``              abstract: outline, pins, obstructions        all          none
``inanga_hdn_slow.lib``         timing model                                 func         SS, 0.63 V, 100 C
``inanga_hdn_fast.lib``         timing model                                 func         FF, 0.77 V, 0 C
``inanga_hdn.v``                scan netlist, without taps, fill and decaps  func, shift  none
``inanga_hdn_scan_chains.tsv``  scan chain order                             shift        none
``inanga_hdn.spef``             parasitics of the routed block               all          SS and FF, one RC model
``inanga_hdn_func.sdc``         constraints, stand-alone                     func         SS and FF
``inanga_hdn_shift.sdc``        constraints, stand-alone                     shift        SS and FF
``inanga_hdn_spares.tsv``       spare and tie cells left: name, island,      all          none
                                type, cell, origin, orientation (1.2, 1.3)
==============================  ===========================================  ===========  =======================

The GDS has the top cell ``inanga_hdn`` and the kit's layer map. Every pin carries a text label on the label
datatype of its metal (M4 pins on 40/2, for example). The nine SRAMs are instances of an empty
``fakeram7_2048x39`` cell, because the kit has no layout for that macro, so the chip's GDS must bring its
own SRAM layout under that name.

The LEF is read after the ASAP7 technology LEF. The macro is of class BLOCK. The stream pins lie on M4 at the
west and east edges, the clock, reset and scan pins on M5 at the south edge, and VDD and VSS are the vertical
M9 straps. Every routing layer is an obstruction over the whole block, so the chip routes only to the pins.

The two Liberty files (libraries ``inanga_hdn_slow`` and ``inanga_hdn_fast``, cell ``inanga_hdn``) model the
functional mode, with ``scan_en`` held at 0. They leave the input drivers out, since the chip's own drivers
set the input slews. Paths through the SRAMs rest on the SRAM's typical timing view, so their figures are
estimates.

The netlist is flat Verilog with the kit's LVT and SLVT cells and the nine SRAMs. It serves both modes. The
scan chain table is tab-separated. Its comment lines give each chain's ports, length and whether
``scan_out`` shows the complement of what was shifted in. Each row gives the chain, the position counted
from ``scan_in``, the flop's instance name as in the netlist, and whether that flop holds the complement of
the bit shifted in. For example, the 1 at position 1 of chain 0 means that this flop holds the complement
of the bit that was shifted into ``scan_in[0]`` for it.

The SPEF comes from one extraction. The kit's extraction rules hold a single model, so the same file
serves at SS and FF, as it does in the block's own timing views. Read it on the netlist, or on the block's
instance in the chip with ``read_spef -path``.

Each SDC was written out from the timed routed design, with the propagated clock tree, and sources no
other file. Times are in ps and loads in fF, as in the ASAP7 libraries. The port budgets refer to the clock
pin of one register, the one nearest the mean clock arrival, so an SDC reads only with the delivered netlist
linked. The driving cell is named without its library, so either corner's libraries serve.

Spare cells
-----------

Release 1.2 holds 11 islands of spare cells for a later fix in metal only. Each island has 8 scan
flip-flops (SDFHx1), a clock gate (ICGx1), 8 inverters, 6 NAND2, 6 NOR2, 4 AOI22, 4 OAI22, 2 XOR2, 2 XNOR2,
4 AND2, 3 OR2 and one BUFx6f, all LVT, and 6 TIELOx1 tie cells. A fix of up to 40 gates and 8 flip-flops
inside one unit fits one island, and every logic cell has a spare of each type within 84 um. The islands lie
in the band under the SRAM bank (``band_west``, ``band_centre``, ``band_east``), in the west units
(``west_south``, ``west_north``), at the east edge (``east``) and along the SRAMs' pin edges (``pins_0`` to
``pins_4``). ``inanga_hdn_spares.tsv`` among the views lists every cell with its place; the specification
(Spare cells) gives the derivation.

Spares are named ``spare_<island>_<type>_<k>``, their tie cells ``spare_<island>_tie_<k>`` and the tie nets
``spare_<island>_low_<k>``. Every input, clock pins included, is on a tie net of its island, and every output
is open. The spares are don't-touch in the database, so a timing repair of the chip must not remove them.
Equivalence checks see them as logic with no observable output. Timing sees the flip-flops as unclocked
registers (``check_setup`` lists their 88 clock pins) and nothing else.

Release 1.3 used 18 spares of the ``east`` island for the second-peak fix:

================== ================================================================================
type               spares used
================== ================================================================================
NAND2              ``spare_east_nand2_0`` to ``_5``, each ORing a pair of height bits
NOR2               ``spare_east_nor2_0``, ``_3`` and ``_5``
AND2               ``spare_east_and2_2``
AOI22              ``spare_east_aoi22_0`` to ``_3``, as NAND2 with shorted input pairs
OAI22              ``spare_east_oai22_0`` to ``_3``, as NAND2 with shorted input pairs
================== ================================================================================

The spare map ``eco3/spare_map.tsv`` gives each one's gate, nets and distance. 521 spares and all 66 tie
cells are left, listed in ``inanga_hdn_spares.tsv``. The east island has no NAND2, AOI22 or OAI22 left, so
the nearest of those types to the peak stage and egress now lie in ``band_east`` and ``pins_4``, up to
134 um away. ``spare_east_tie_3`` lost all its inputs and drives nothing, and it stays as a spare tie cell.

A fix with spares changes only wiring. It disconnects the chosen spares' inputs from their tie nets,
connects them and their outputs to the design's nets, and hangs a spare flip-flop's clock pin on the
nearest leaf net of its clock domain. Wires and vias from M1 to M7 may change, and so may the tie nets;
cells, their placement and fill, and the M8 and M9 grid may not. Its sign-off keeps, against the previous
release's DEF, ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``, ``clock_tree`` and
``base_layers`` in [frozen], and names the layers that must stay unchanged in ``layers``. The clock-tree
sinks that the fix adds go under ``except``, and the tree's skew at those leaves must be checked again.

ECO 3 showed what the flow needs in practice:

* A spare and its tie net are don't-touch, and the database refuses to rewire them until that is lifted.
  The stage lifts it on the used spares and puts it back on the tie nets.
* A net that loses a pin must be routed again, or its old wire ends on the pin's new net. So every net
  whose pins change loses its wires first, and on a routed block that changes M5 to M7 even where the new
  wires would not reach them. Only the power layers could be kept.
* With the other nets' wires in place, the router rerouted only the 48 changed nets and moved none of the
  others, in under a minute. Capacity taken off M6 and M7 did not keep the new nets off them, and it made
  the router move two more nets.
* AOI22 and OAI22 spares with shorted input pairs serve as NAND2 where an island runs short.
* The spare check takes the spare map and holds every unused spare to the rules of 1.2. It reports the
  distance rule for the types that the fix used up as unmet rather than failing.

What is not delivered or not checked
------------------------------------

* SRAM layout. The kit's ``fakeram7_2048x39`` has no layout, so the GDS holds empty SRAM cells and the chip
  must merge the SRAM's own layout under that name.
* SRAM timing beyond the typical view. The SRAM has one timing view, which sign-off uses at every corner
  with a 10% derate, so every path figure through an SRAM is an estimate.
* LVS with devices. The kit has no LVS deck for this flow, so sign-off traces the GDS's metal and vias to
  the cells' pins and takes the SRAMs as black boxes with their LEF pins.
* Antennas. The kit has no antenna rules, so no antenna check was made.
* Dynamic drop and electromigration. Only the static drop at the sustained run's power was checked.
* Spare coverage after 1.3. The distance rule no longer holds for NAND2, AOI22 and OAI22 near the east
  units (see Spare cells).
* Open items. signoff/pending is empty. The one mutant that survives the sign-off draw of releases 1.1 to
  1.3, which its bars allow, is proved to change no output (``make eco-mutant-proof``, runs/eco1.rst, and
  ``make eco3-mutant-proof`` on the ECO 3 patched RTL), with ``scan_en`` held at 0 and each clock gate read
  as the enable of its flip-flops.
