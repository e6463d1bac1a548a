Inanga-HDN specification
========================

Inanga-HDN filters the raw time-of-flight histograms of one half of a 360 x 240 SPAD array. Every pixel's
96-bin histogram is replaced by a weighted sum of itself, its eight spatial neighbors and its own filtered
histogram from the previous frame. The weights depend on how far each neighbor's coarse peak lies from the
center's, so that edges between objects at different depths stay sharp. After filtering, the block finds
the two strongest peaks again, refines the strongest to 1/16 bin and sends a depth in millimetres with
every pixel.

The block is one flat level, ``inanga_hdn``, on ASAP7 with nine ``fakeram7_2048x39`` SRAMs and one clock,
``core``, at 1.0625 GHz (941.176 ps). What is seen at the ports is specified in the interface document
(doc/interface.rst). This document explains the design behind it.

Sizes and margins
-----------------

Throughput
  One pixel packet takes 33 cycles on the raw stream, so the block filters one histogram every 33 cycles,
  32.2 M histograms/s. One block serves 180 + 2 columns of 240 lines at up to 16 range gates and 30 fps,
  182 x 240 x 16 x 30 = 21.0 M/s, so the stream is loaded to 65%.

Line buffer depth
  One pixel occupies 33 consecutive SRAM words (header and 32 bin words). An SRAM of 2048 words holds
  62 pixels (2046 words). A line is spread over three SRAMs by column phase, so one row slot holds
  3 x 62 = 186 pixel places. The phase offset (below) can shift a line by up to two places, which leaves
  184 pixels, the largest line width. The half array needs 182.

Latency
  The window of the center pixel completes when the packet at (r + 1, c + 1) arrives. Counting from its
  header in cycle 0: input register (1), weight computation (2 to 8), SRAM header slot (8), first bin read
  at the SRAM pins (9), read data (10), lane operand (11), product (12), group sum (13), total with
  rounding (14). The closing word needs the peak stage's four cycles after the last total (cycle 45), and
  must follow bin word 31 directly, so the bin words wait three cycles (15 to 17). The first filtered word
  is in the output register in cycle 18, against a limit of 20 cycles.

Delay lines
  Raw bin word j is in the input register in cycle j + 2 and must meet the SRAM read data at the lane
  operand register in cycle j + 11, so both streams pass eight delay stages after their input registers.
  The SRAM write data must be at the SRAM pins in cycle j + 9, so it is taken from the seventh stage.

Port budgets
  The raw stream arrives 470 ps after the clock, the prior stream 425 ps. With 28 ps of setup
  uncertainty, the path from a west pin to its input register has 443 ps (raw) and 488 ps (prior), so the
  input registers must sit at the west edge with no logic before them. The filtered stream must leave
  380 ps before the next edge, so clock-to-output and the wire from the output register to the east pin
  have 533 ps. Both are counted from the mean clock arrival at the registers.

Size
  The nine SRAMs take 9 x 20.33 x 166.6 = 30,483 um2. The logic was planned at about 50,000 cells
  (39,500 by unit). The first synthesis of the whole RTL gave 25,140 cells with 5,462 registers and
  3,804 um2 of cell area (flow run r1 in runs/), about half the estimate, so the planned size is now
  about 26,000 cells. The tap count stays 3 x 3, the largest setting, and the RTL is frozen.

Pipeline
--------

Cycle 0 is the cycle in which the completing raw header is on the west pins. A register listed at cycle n
holds its value during cycle n.

===== ==========================================================================================
cycle stage
===== ==========================================================================================
1     input registers (raw, prior); packet decision; the window's taps are known
2     weight unit: range table lookup and amplitude gating
3-4   weight unit: sum S of the ten raw weights
5-7   weight unit: nine exact divisions floor(256 w / S)
8     weight unit: center weight and rotation onto the lanes; result held
8     SRAM header slot: write of the incoming header, or header fetches for the next window
9-40  SRAM bin words 0 to 31 at the SRAM pins
10    lanes load the window's weights (held from cycle 11)
11    lane operand register for bin word 0
12    product register
13    group sums
14    total, rounding and saturation
15-17 output delay
18    output register, first filtered word on the east pins
46-49 peak stage after the last total (cycle 45): final ranking, centroid, depth; from release 1.1 the
      minimum height compare (47) and the no-return code (49)
50    closing word in the output register
===== ==========================================================================================

Bin word j follows 0 by j cycles at every stage. The next window's weights are loaded in its own cycle 10,
which is cycle 43 of this window or later, after this window's last operand (cycle 42). So the last bin
word of every window is still multiplied by its own weights.

Line buffer
-----------

The nine SRAMs hold three lines. SRAM (s, p) holds row slot s and column phase p. The row slot advances at
every line and is not reset at a frame start, because a frame's last line is still read while the next
frame's first lines are written. It is reset only when the stream restarts.

A pixel at column c of a line in slot s lies in SRAM (s, (c + o_s) mod 3) at address 33 k + i, where
k = floor((c + o_s) / 3) and i is the word (0 for the header, 1 + j for bin word j). The offset o_s of
slot s lies between 0 and 2. When a new line enters slot s, its offset advances by W mod 3.

The offset is needed at the end of a line. The window of pixel (r, W − 1) is completed by the packet
at (r + 2, 0), which is written into the slot that holds line r − 1, the window's top line. The window
reads columns W − 2 and W − 1 of that line. Without the offset, column 0 of the new line would land in the
phase of column 0 of line r − 1, which the window reads whenever W is a multiple of 3 plus 1 or 2. With
the offset it lands in the phase of column W, which is outside the image.

Every SRAM makes one access a cycle, on a fixed schedule that starts 8 cycles after a header reaches the
west pins. For a window centered on (r, c) and completed by the packet at (r + 1, c + 1):

* the SRAM of the incoming pixel writes its 33 words in cycles 8 to 40; it holds tap (+1, +1), whose
  operand is taken from the raw delay line through the lane's 2:1 select;
* each of the other eight reads the 32 bin words of its tap in cycles 9 to 40;
* an SRAM whose tap is outside the image is not read, and its lane's operand is forced to zero.

For the window of a line's last pixel, completed by (r + 2, 0), the written SRAM holds tap (−1, +1), which
is outside the image, as shown above.

Header fetch
~~~~~~~~~~~~

The weights of a window must be computed before its bins are read, so all nine tap headers must be known in
cycle 1. Three come with the stream: the incoming header (tap (+1, +1)) and the two pixel headers before
it (taps (+1, −1) and (+1, 0)), which a shift register keeps. The six taps on lines r − 1 and r are
fetched from the SRAMs in the header slot (cycle 8) of the packet before:

* normally the window moves one column, and only column c + 1 of lines r − 1 and r is new, which takes
  two fetches from the SRAMs that read taps (−1, −1) and (0, −1) of the current window;
* at a line wrap, the next window is centered on (r + 1, 0) and needs columns 0 and 1 of lines r and
  r + 1, which takes four fetches from four different SRAMs of two slots that the incoming pixel does not
  write.

A fetched header is read in cycle 9, at least 25 cycles before the next window's cycle 1. The fetch runs
from the first packet after a restart on, as if windows were centered on the line before the frame, so
that the first real window (0, 0) finds its headers.

Borders and frames
~~~~~~~~~~~~~~~~~~

Each row slot keeps a frame bit and a flush bit for the line that it holds. The frame bit toggles at every
start of frame, so two lines of the window belong to the same frame exactly when their bits agree. A tap
outside the image gets raw weight zero and its operand is forced to zero, so that an unread SRAM's output,
which the SRAM model drives unknown, never reaches the sum.

Weight unit
-----------

Each tap's 8-bit raw weight is read from the range table of its class, indexed by the absolute difference
of its peak bin and the center's, capped at 15, and set to zero when the tap's amplitude is below the
class threshold. The ten raw weights are summed (S, at most 2550). Each non-center tap then needs
floor(256 w / S), a 9-bit quotient of a 16-bit dividend by a 12-bit divisor. Nine restoring dividers run
side by side over three cycles, three quotient bits a cycle. The center gets 256 minus the sum of the
others. Because the normalization is exact, the model and the RTL agree bit for bit.

The crossbar rotates the weights, not the data. The line buffer tells the weight unit which tap every SRAM
holds in this window, and cycle 8 selects each lane's weight from the nine tap weights. The result waits in
a holding register until the lanes load it in cycle 10.

The weight unit was planned at about 8,000 cells. With one lane per SRAM, a 5-tap cross would change only
this unit (about 3,000 cells), not the accumulate array, so the tap count is no size lever here. We build
3 x 3.

Lanes and accumulate array
--------------------------

The array has ten lanes of three 12 x 9 bit multipliers, one lane beside each SRAM and one for the prior
stream. A lane's operand register takes the SRAM read data, or the raw delay line in the lane whose SRAM is
being written, or zero. This path, from the SRAM's read data through the 2:1 select to the lane operand
register, is the one that every run reports (``sram_to_operand_slack``).

A prior that breaks at bin word k (see the interface) must move the temporal weight onto the center from
word k on. Each lane keeps a center bit with its weight. At the break, the prior lane's weight becomes zero
and the center lane loads the center weight plus the temporal weight, which the weight unit computes with
the other weights.

The lane products are summed in three groups of three lanes beside the SRAMs. The prior lane and the group
sums are added east of the bank. Each output bin is (sum + 128) >> 8. Because the weights add up to 256 and
counts are at most 4095, the sum is at most 1,048,320, which fits 20 bits, and the rounded result never
exceeds 4095. The saturation to 12 bits is therefore a width argument, and an assertion in the RTL checks
that it never has to act.

Peak stage
----------

The peak stage ranks the filtered bins as they stream out, three per cycle. Bin i can be judged as a local
maximum once bin i + 1 is known, so every cycle judges the last bin of the previous word and the first two
of the current one, and the last bin of the histogram is judged in cycle 46. A compare-exchange network
ranks the new candidates against the two held maxima, ties going to the lower bin. It follows the bitonic
compare-exchange network of section 5.3 of "The Design of an Instruction Scheduler in a Simultaneous
Multi-threaded Processor", cut down to the two largest of five. Because held candidates always lie in lower
bins than new ones, a new candidate displaces a held one only when it is strictly higher.

With each candidate the stage keeps its two neighbors, so the centroid can be formed at the end without a
second pass. The correction of at most 8/16 bin needs a short signed division (cycles 47 and 48), and the
depth an 11 x 12 bit product, rounding and a saturating add (cycle 49). The state of the next window starts
in cycle 47, so the final stages hold their own copy of the result.

Release 1.1 adds the minimum peak height. The setting gate takes the window's minimum with its bin width and
range offset in cycle 45, and the divide gate stores whether the final strongest height lies below it
(``below_q``, cycle 47). That bit follows the position as ``no_return_q`` (cycle 48), and in cycle 49 it
forces the depth register to 0 and the position register to 2047. So the compare costs one 12-bit comparison
between registers and one gate in front of each of the 27 output bits, and the latency does not change. An
all-zero histogram keeps the cleared height 0 of its first word, so it is below every minimum but 0.

Configuration
-------------

A configuration packet writes the pending bank (608 bits: four 16-entry range tables of 8 bits, four
12-bit thresholds, the width, the bin width, the range offset and, from release 1.1, the minimum peak height)
and a valid bit. At each start of frame a
valid pending bank is copied into the frame bank that the previous frame does not use. Each window carries
its frame bank's index from the weight unit to the peak stage, so the last line of a frame, whose windows
complete during the next frame's first line, is filtered and converted with its own settings.

The depth settings travel with the window in two registers, because the next window's settings arrive before
this window is finished. The window register takes the frame bank's word 18 (and word 19 from release 1.1)
at the window start, cycle 1. The peak register takes it from there with the first product, cycle 12, and
holds it from cycle 13 until the next window's cycle 12, which is this window's cycle 45 or later, since
windows start at least 33 cycles apart. The peak stage samples it at the edge that ends cycle 45, so this
path has no cycle to spare, for the minimum exactly as for the bin width. Only a window start can load the
window register, and after a restart none comes for W + 1 packets, so a cut window followed at once by a
restart keeps its own settings.

A frame has at least two lines. The bank of frame F is rewritten at the start of frame F + 2, which is at
least W packets after the last window of frame F completed, long after that window has left the peak
stage. A one-line frame sent by the source would break this, and is not supported. Frames cut short by
framing errors do not break it.

The width is taken at the start-of-frame header by the input side (framing, slot offsets, window count).
Because the window count and the slot offsets depend on the width, a width change needs W + 1 flush
packets and restarts the stream. The line buffer's schedule for a window is fixed when its completing
packet arrives, so the last windows of the old stream finish with the old width.

Errors
------

The exact rules are in the interface document, and here we give only the reasons behind them. A framing
error never stalls the pipeline, because every packet's SRAM schedule is fixed at its header and the next
header is at least 33 cycles later. A cut packet's window is finished with zero counts in every lane from
the cut on, so that the SRAM reads that the next packet's writes may now disturb never reach the sum. After
the error the block waits for a start of frame, as after reset, because a lost or extra pixel would shift
every later window. The start-of-frame tag on the output lets the receiver realign.

Clocks, reset and modes
-----------------------

The SDC clock ``core`` is on port ``clk``. Mode ``func`` runs it at 941.176 ps. Mode ``shift`` runs it at
10 ns with ``scan_en`` held at 1.

``rst_n`` is asynchronous at the pin. It passes a two-flop synchronizer (behind a wrapper), whose output
resets every other register synchronously, because ASAP7's scan flip-flops have no asynchronous reset.
The synchronizer's first stage is the only flip-flop not on a scan chain.

Clock gates (the ASAP7 ICG cell behind a wrapper, test enable on ``scan_en``) gate the configuration
banks, the weight unit's registers, the lanes and the delay lines. The synchronous reset is ORed into every
gate's enable whose registers have a reset value, so that reset reaches them with the gate closed. The
enables of the lane and delay-line gates follow the pipeline's own valid bits, not the input's, so a
pipeline drains fully before an idle gap.

Every flip-flop but the synchronizer's first stage is on one of eight scan chains, stitched by location
after the first global placement.

A shift leaves scan data in the registers until the next reset has acted, so the block must be reset after
scan test. The RTL's assertions and the derivatives' checkers are therefore held off while ``scan_en`` is 1
and from the end of a shift until a reset has acted. The four-state run shifts three times in a frame, each
time resets the block and sends the stream again, and checks that the outputs repeat those of the first run
in every cycle.

Floorplan
---------

The block is a rectangle, 1.5 wide to 1 high. Utilization counts standard cells, taps and SRAMs over the
core. The outline was fixed at the RTL freeze from the synthesized scan netlist, which has 25,433 cells with
4,234.0 um2 of cell area. With 276.4 um2 of taps and 30,482.8 um2 of SRAM, they need a core of about
76,100 um2 at 46%. The die is made of steps of 6.48 x 4.32 um, so that rows, sites and the SRAM pins' M4 tracks
meet its grid and the ratio stays exactly 1.5, with a 2.16 um margin to the core on every side. The nearest
step gives a die of 343.44 x 228.96 um (78,634 um2) and a core of 339.12 x 224.64 um, at 45.9% (flow run
r15). Before the freeze, the trial layouts used 336.96 x 224.64 um, sized from the first synthesis without
scan.

The SRAMs stand upright (166.6 um tall, 20.33 um wide) along the north edge, in four facing pairs and one
single. Their pins are all on one long edge, so each pair is one macro and its mirror image, sharing a
channel of about 14 um on the pin side. Read data leaves on the lower 68 um of each pin edge, and the lanes
sit there, at the mouth of each channel. The raw input registers, delay lines, configuration and weight
unit lie west of the bank. A strip about 60 um high runs under the bank and carries the group sums east. The
peak stage and the output registers lie at the east edge. The raw and prior streams enter on the west edge,
the filtered stream leaves on the east edge, and the clock, reset and scan pins are on the south edge.

The table gives the units' sizes as first planned and as synthesized alone at 941 ps. The control units
were not synthesized alone, and their row is the first synthesis of the top less the other rows.

=========================================================== ======= ===========
unit                                                        planned synthesized
=========================================================== ======= ===========
accumulate array (30 multipliers, operand and product regs) 12,000  9,010
group and total adders, rounding                            3,000   1,344
weight unit (tables, nine dividers, rotation)               8,000   5,780
peak stage                                                  4,000   2,250
line buffer control, delay lines, configuration banks,      12,500  6,756
ingress, egress, framing, reset gating
total                                                       39,500  25,140
=========================================================== ======= ===========

Power
-----

Signals route on M1 to M7, and the power grid uses M8 and M9. Below the straps there are only the M1 and M2
follow-pin rails and the via stacks that join rails and SRAM pins to M9. The chip feeds the block from bumps
on a 45 um grid, VDD at (22.5 + 45 i, 22.5 + 45 j) um and VSS at (45 + 45 i, 45 + 45 j) um, each with a
16 um pad that lands on the one or two M9 straps beneath it. The static drop must stay within 3% of the
0.7 V supply (21 mV) on each rail, with each SRAM taken at 3 mW beyond its view.

Straps
  M9 carries a 1.6 um VDD strap and a 1.6 um VSS strap every 10 um (VDD at x = 9.16 + 10 k, VSS 5 um to its
  left). They run the full height and are the block's supply pins. So every SRAM has two straps of each net
  over it and every channel at least one. Only a third of the M9 straps lie under a bump, so M8 joins them
  with 17 straps of 1.6 um across the whole width, VDD and VSS in turn 10 um apart (20 um per net), from
  y = 62.9 to 223.0 um over the SRAM bank. Each M8 strap meets every M9 strap of its net with a via array
  of 14 x 14 cuts. The lower strip (y < 56 um) has no M8, since its logic draws little current.

Rows under M8
  An M8 strap runs parallel to the rails. A stack from a rail of the other net up to M9 cannot pass the
  strap, and the 1.6 um strap also keeps 1.0 um of wide-metal spacing around it, so no row may lie within
  1.89 um of a strap's centre. The floorplan removes a band of 14 rows (3.78 um) under each M8 strap. Over
  the SRAMs there are no rows, so the bands cost rows only in the west and east zones and the channels:
  about 119 um of row width per band, 17 x 3.78 x 119 = 7,650 um2. The flow removes 7,620 um2, a fifth of
  the rows (38,548 to 30,927 um2). Cells fill 5 to 25% of those rows (flow run r15), so this costs capacity
  but no timing. Each band keeps a stub row of ten sites at the west edge, outside every strap and under a
  hard blockage, because OpenROAD's placement check (which sign-off runs) stops on a core with heights that
  have no row at all. Seven of the straps cross the lane band at the channel mouths. Grid g3 of the closure
  record kept them out (first strap at 133 um). The placed slack changed by 3 ps, while the estimated drop
  rose by 0.5 to 0.9 points, so the straps stay.

Current
  The sustained run draws 65.2 mW (sign-off run s9), 54.2 mW of it in the nine SRAMs (6.0 mW each, with the
  3 mW allowance), so 93 mA flow in each net and 8.6 mA into each SRAM.

Drop by segment
  The worst point is an SRAM whose M9 straps have no bump, such as u_sram_1_1 (x = 175 to 196 um, VDD
  straps at 179.16 and 189.16, the nearest fed straps at 159.16 and 199.16). M8 and M9 straps of 1.6 um at
  0.401 ohm per square have 0.25 ohm/um.

  ==================================================== =========== ===========
  segment                                              current     drop
  ==================================================== =========== ===========
  SRAM M4 stripe, 6 um to its stack                    0.02 mA     0.3 mV
  stack M4 to M9, four cuts a level                    0.02 mA     0.2 mV
  M9 over the SRAM, 10 um to the next M8 strap         0.5 mA      0.2 mV
  M8, 10 to 20 um to a fed M9 strap                    1 mA        2 to 4 mV
  fed M9 strap, up to 10 um to the bump point          1.6 mA      2 to 4 mV
  total                                                            5 to 9 mV
  ==================================================== =========== ===========

  That is 0.7 to 1.3% of the supply. Logic cells add little. A cell is at most 5 um of rail (28 ohm/um for
  M1 and M2 together) from a stack of about 24 ohm, and a row draws about 0.17 uA/um, so rails and stacks
  cost well under 1 mV. The lower strip's unfed M9 straps carry about 0.34 mA over 56 um to the first M8
  strap, about 2.4 mV.

Implementation
--------------

The RTL in rtl/ has one module per file. The names below are instance names in ``inanga_hdn``.

================== ============================ ===================================================
instance           module                       contents
================== ============================ ===================================================
u_reset_sync       hdn_reset_sync               two-flop reset synchronizer
u_ingress          hdn_ingress                  input registers, framing, errors, stream state,
                                                line and column count, configuration capture
u_config           hdn_config                   pending bank, two frame banks, bank choice
u_raw_delay        hdn_delay_line               eight raw stages, SRAM write data from the seventh
u_prior_delay      hdn_delay_line               eight prior stages
u_line_buffer      hdn_line_buffer              nine hdn_sram (u_sram_<s>_<p>), schedule and
                                                addresses, row slots, header fetch, borders
u_weight_unit      hdn_weight_unit              lookup, gating, sum, hdn_divider x 9, rotation
u_lane_<k>         hdn_lane                     k = 3s + p for SRAM (s, p), 9 for the prior lane
u_accumulate       hdn_accumulate               group sums, total, rounding
u_peak_stage       hdn_peak_stage               ranking, centroid, depth
u_egress           hdn_egress                   output delay, tags, closing word, echo, output register
================== ============================ ===================================================

The units connect as follows, with cycles as in the pipeline table:

* weight unit inputs, cycle 1: a start strobe; for each tap t = 3 (dr + 1) + (dc + 1) its peak bin,
  amplitude and inside bit; the prior header's peak bin, amplitude and presence; the window's range tables
  and thresholds; and for each SRAM lane the tap that it holds.
* weight unit outputs, held from cycle 9 until the next window's cycle 8: the ten lane weights, the nine
  lanes' center bits and the center-plus-temporal weight.
* lane controls, in the cycle before the register that they steer: weight load (cycle 10), operand load,
  raw select and forced zero (cycles 10 to 41), prior break (cycle 10 + k).
* lane outputs: three 20-bit products, cycle 12 + j.
* accumulate outputs: three 12-bit bins with valid, first and last word marks, cycle 14 + j.
* peak stage inputs: the totals, and the window's bin width, range offset and (from release 1.1) minimum
  peak height in cycle 45.
* peak stage outputs, cycle 49: depth, position and second peak, with a valid strobe.

ECO 1: minimum peak height
--------------------------

Release 1.1 adds the minimum peak height as a functional ECO on the routed 1.0 database, which stays as it
was released. The RTL, model and bench changes stand in eco/ as patches that make applies to a copy under
build/eco1/src. The 1.0 sources, constraints and layout scripts are not edited, so ``make`` still rebuilds
the 1.0 database, and the ECO stage (eco/layout.tcl) starts from its final database.

The patch adds 74 flip-flops and one clock gate:

============================================ ====== ========== =======================================
register                                     bits   clock gate next value
============================================ ====== ========== =======================================
``u_config.g_pending[19].g_minimum.field_q`` 12     own, new   configuration data, 0 at reset
``u_config.g_frame[b].word19_q``             2 x 12 frame bank pending word 19, 0 at reset
``u_config.window_minimum_q``                12     window     frame bank word 19 of the window's bank
``u_config.peak_minimum_q``                  12     peak       window minimum
``u_peak_stage.minimum_q``                   12     setting    peak minimum
``u_peak_stage.below_q``                     1      divide     strongest height < minimum
``u_peak_stage.no_return_q``                 1      correct    ``below_q``
============================================ ====== ========== =======================================

Synthesis of the patched copy restructures logic far from the change, so the cones of existing registers
can't be matched by structure (2,477 register inputs differ in their gates). The ECO therefore takes from
the new netlist only what 1.0 lacks: the new registers with their input cones, down to registers, clock gates
and ports that the layout already has (120 logic cells). The two changed fields keep their 1.0 input logic,
which holds the depth multiplier, and get one gate in front of each D pin: an AND with the inverted
``no_return_q`` for the 16 depth bits and an OR with ``no_return_q`` for the 11 position bits. The
equivalence checker proves the result equal to the patched RTL.

The new flip-flops are scan flip-flops. Each joins a chain behind a flip-flop on its own clock leaf, on a chain
that is still short, so that the eight chains stay within one flop of each other (5,537 flops: one chain of
693 and seven of 692). Each clock pin joins the nearest leaf net of its own gate's tree, and the new gate the
nearest leaf of the clock root, so no clock buffer is added, moved or resized. Every 1.0 cell is locked while
the new cells are legalized, timing repair may change no 1.0 cell, and only nets whose pins changed lose their
wires before the incremental route.

The ECO's own targets are goals of its sign-off configuration:

* cells moved, resized and removed: 0. No 1.0 cell needs to change for the patch. The three repair
  buffers that the 1.0 closing note named as driving nothing are not in the database rebuilt from 1.0's
  sources (runs/eco1.rst), so nothing is removed.
* cells added: at most 400. The patch has 223 cells (74 flip-flops, a clock gate, 120 cone cells, 27 output
  gates and one inverter). The minimum crosses the block from the configuration banks in the west to the peak
  stage in the east, about 300 um for each of its 12 bits, which at the 320 ps slew limit needs two or three
  repeaters a bit, and ``no_return_q`` drives 28 loads: about 40 buffers. The new register-to-register paths
  between the configuration banks' gated leaves need hold cells as their word-18 neighbours do, about 40
  to 60. That makes about 310, and the goal allows a quarter more.
* nets routed again: at most 600. Every added cell brings one new net, and each of the 48 taps on 1.0 nets,
  the 74 chain splices and the 27 gated D pins changes one 1.0 net.

Spare cells (ECO 2)
-------------------

Release 1.2 adds spare cells to the routed 1.1 database, so that a late fix after the base layers are made
can be done by changing metal and vias only. The function doesn't change. The spares are placed, tied and
routed by a script stage (eco2/layout.tcl) that starts from ECO 1's final database and reads the plan in
eco2/spares.tsv, which holds the figures below. The 1.0 and ECO 1 sources, patches and scripts are not edited.

We size the spares for one class of change: a fix of up to 40 gates and 8 flip-flops with one clock gate,
inside one unit. ECO 1, which added a whole feature, needed 120 logic cells, 74 flip-flops and a clock gate in
two units, so a fix of this class covers a missed condition, a wrong reset value or a changed field, not a
new function. Each island holds exactly one such set:

============ ======================= ======== ====== ================================================
type         cell                    island   block  why
============ ======================= ======== ====== ================================================
flop         ``SDFHx1_ASAP7_75t_L``  8        88     every register of the block is this scan flop
clock_gate   ``ICGx1_ASAP7_75t_L``   1        11     ECO 1 needed one for its new pending word
inv          ``INVx1_ASAP7_75t_L``   8        88     most common cell (6,150 in 1.1), half of ECO 1
nand2        ``NAND2x1_ASAP7_75t_L`` 6        66     with nor2, any function in a few levels
nor2         ``NOR2x1_ASAP7_75t_L``  6        66     1,016 in 1.1, 13 in ECO 1
aoi22        ``AOI22x1_ASAP7_75t_L`` 4        44     a 2:1 select or an AND-OR in one level
oai22        ``OAI22x1_ASAP7_75t_L`` 4        44     535 in 1.1, 12 in ECO 1
xor2         ``XOR2x1_ASAP7_75t_L``  2        22     compares and parity (590 in 1.1)
xnor2        ``XNOR2x1_ASAP7_75t_L`` 2        22     equality compares (382 in 1.1)
and2         ``AND2x2_ASAP7_75t_L``  4        44     1,001 in 1.1, 16 in ECO 1, such as the output gating
or2          ``OR2x2_ASAP7_75t_L``   3        33     876 in 1.1
buf          ``BUFx6f_ASAP7_75t_L``  1        11     drives a long net or a high fanout
tie          ``TIELOx1_ASAP7_75t_L`` 6        66     holds the inputs low, at most 24 inputs each
============ ======================= ======== ====== ================================================

The counts for 1.1 are cells of each function in its final netlist, of every drive and flavor. The complex
cells that synthesis uses most (``AO32``, ``OA332``) are not kept as spares, since a fix rarely needs their
exact function and two levels of the cells above replace them. All spares are LVT, so the SLVT share does
not grow and their leakage stays small. The x1 drives are the smallest the flow allows (it bars the xp
cells), and the flip-flop is the scan flop, so a used spare can join a chain.

An island has 49 spares and 6 tie cells. Its 122 inputs (including the 9 clock pins) are tied to the tie
cells in creation order, 24 to a tie cell, so no tie net leaves its island. The 11 islands hold 539 spares and
66 tie cells, 605 cells in all, which is 1.9% of the 31,944 placed cells of 1.1 (taps and fill not counted).
Cell counts in the documents give the spares separately, since they serve later changes and not the size
target.

Distance rule
~~~~~~~~~~~~~

A spare is useful only if it is close to the logic that it fixes. We bound the wire from a spare to any
logic cell by its own delay at SS. The flow's estimate for signal wires is 32.3 ohm and 0.173 fF per um, so
the Elmore delay of a wire of length L is 0.5 x 32.3 x 0.173 x L\ :sup:`2` fs, about 2.8 fs x L\ :sup:`2` (L
in um). A budget of 20 ps gives 84.5 um, and the rule is 84 um (19.7 ps), Manhattan, from the centre of every
logic cell to the centre of the nearest spare of each type. The driving spare adds its own delay on top: an
x1 cell at SS adds about 5 ps per fF, or 0.9 ps per um of this wire, which is why each island holds a strong
buffer for the longest nets.

The islands lie where the logic is, each inside a region that bounds it:

============= ================ =============================================================
island        centre (um)      serves
============= ================ =============================================================
band_west     (95, 30)         ingress, delay lines and the lanes of SRAMs 0 to 2
band_centre   (170, 30)        prior lane, group sums and the lanes of SRAMs 3 and 4
band_east     (245, 35)        total and rounding and the lanes of SRAMs 5 to 8
west_south    (25, 35)         weight unit and configuration (``west_units`` region)
west_north    (25, 115)        configuration banks (``west_units`` region)
east          (324, 60)        peak stage and egress (``east_units`` region)
pins_0        (50, 190)        address and write-data registers at SRAM 0's pin edge
pins_1 to 4   (109, 168, 227,  the same along the four shared pin channels
              287; 190)
============= ================ =============================================================

The line buffer's address and write-data registers lie along the SRAMs' pin edges up to the top of the
block, 130 um and more from the band under the bank, so each pin channel gets its own island. The region of
an island ends 2 um from the SRAMs, as their halo does. In the final layout the rule binds at
``u_lane_2.operand_q[23]``, a lane operand register at the mouth of the first pin channel, 78.7 um from the
XNOR2 spares of ``band_west`` (spare check on the layout of run e7).

Ties, clock pins and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare, the clock pins included, is tied low. A flip-flop's D, SI and SE and the clock
gate's ENA and SE are low, so no spare toggles and no output floats. Outputs are left unconnected, and the
spares and tie nets are marked don't-touch in the database.

We tie the clock pins rather than hang the spare flip-flops on the nearest clock leaf. The 1.1 clock tree
then stays exactly as it was signed off, with its skew and its 8.5 ps of hold margin, and 99 idle clock
pins draw no clock power. A fix that uses a spare flip-flop connects its clock pin to the nearest leaf net of
its domain in metal, as part of the change that it signs off.

Spare flip-flops are on no scan chain. The chain trace, the floorplan check and the netlist view check count
them by their prefix and fail if one is on a chain, so the 5,537 chain flops and the 88 spare flops are both
counted.

Names
~~~~~

Every spare is named ``spare_<island>_<type>_<k>``, every tie cell ``spare_<island>_tie_<k>`` and the net it
drives ``spare_<island>_low_<k>`` (a net may not share a cell's name in every netlist reader). The prefix
``spare_`` is the specification's; sign-off's [frozen] exceptions and the project's checks use it.

Goals of ECO 2
~~~~~~~~~~~~~~

* cells added: exactly 605, the planned spares and tie cells (minimum and maximum).
* cells moved, resized and removed: 0. Every 1.1 cell is locked while the spares are legalized into free
  sites, and no 1.1 net changes its pins.
* nets routed again: at most 366. The 66 tie nets are new. A 1.1 net may be routed again only where the
  router needs its track to reach a spare's pins, so the bound is the 1.1 nets with a wire on M1 to M3 within
  0.1 um (about three M2 tracks) of a spare or tie cell, 300 in this layout. The spare check counts them from
  the 1.1 DEF and fails if any 1.1 net whose wiring changed is not among them.

The [frozen] check keeps ports, pins, pin order, outline, placement, the clock tree, the logic and the
netlist of 1.1, with the prefix ``spare_`` as its only exception. It counts the 88 spare flip-flops and 11
clock gates as new clock-tree sinks even though their clock pins are tied, and the 605 spare and tie cells as
netlist changes, all under that exception.

Second peak (ECO 3)
-------------------

Release 1.3 sends 127 in the closing word's second-peak field when the window has fewer than two local
maxima (interface document, Second peak). It is the first fix made with the spares of release 1.2, on the
routed 1.2 database and in metal only, as a change after the base layers are made would be done. No cell is
added, removed, moved or resized, and fill stays.

A local maximum is higher than its left neighbour, so its height is at least 1, and the held second peak
(``second_q``) has height 0 exactly when the window has fewer than two maxima. The RTL change is therefore a
zero detect on that height and a forced 127 where the divide gate loads the final second-peak bin
(``second_bin_final_q``, cycle 47), which reads the held second peak in the same cycle as before. No flip-flop
is needed, and forcing at a later register would need one to carry the flag. The change is a patch on ECO 1's
patched copy (eco3/rtl.patch).

The scan flip-flops have only QN, so the gates read the held bits inverted. The fix is 18 gates in five
levels at most:

============== ======= ===================================================================
gates          type    function
============== ======= ===================================================================
6              NAND2   a pair of height bits set, from their QN
3              NOR2    a nibble of the height zero
1              AND2    the low byte zero
1              AOI22   second peak present (a NAND2, with its input pairs shorted)
4 and 3        OAI22,  each bin bit or 1 where no second peak is present: a NAND2 of the bit's
               AOI22   QN and "present", with shorted pairs
============== ======= ===================================================================

The east island is the nearest to the peak stage's registers (31 to 59 um, inside the 84 um of the distance
rule), and it holds every type that the fix needs once AOI22 and OAI22 stand in for the 14 two-input NANDs
against its 6 NAND2. eco3/cone.tsv lists the gates and their connections, and eco3/choose_spares.py gives
each gate the nearest free spare of its type to the registers it joins. Its output, the spare map
eco3/spare_map.tsv, is what the ECO 3 stage (eco3/layout.tcl) reads. The stage takes the used spares' inputs
off their tie nets, wires them, moves the seven D pins to the new nets, and routes again only the nets whose
pins changed. Hold may be repaired only with spare buffers or inverter pairs. The new paths are longer than
the inverter that they replace, so none was needed (worst +43.2 ps at FF, run e8).

After the fix the east island has no NAND2, AOI22 or OAI22 left. The spare check reports these three types
as no longer meeting the distance rule: the worst logic cell lies 134 um from the nearest spare of each
(``u_egress``, to ``band_east``), and 1,361 to 1,502 cells lie beyond 84 um. A later fix in the east units
that needs them must use XOR2, XNOR2 or OR2 spares there, or accept that distance.

Goals of ECO 3
~~~~~~~~~~~~~~

* cells added, removed, moved and resized: 0. The stage creates no instance and touches no placement.
* nets routed again: at most 115. The fix's nets are the 18 new ones, the 19 nets of the height and bin
  flip-flops' QN that gain a spare input, and the 7 nets that lose a D pin. The 4 tie nets of the east island
  lose spare inputs. As for ECO 2, the router may also move a 1.2 net where it needs that track to reach a
  changed pin, so the bound counts the 1.2 nets with a wire on M1 to M3 within 0.1 um of a used spare or a
  rewired register: 67 in this layout, counted by the spare check.

The [frozen] check keeps the base layers (the same cells in the same places, fill too), the ports, pins,
pin order, outline, placement and clock tree of 1.2, with no exception, since no flip-flop is used. The old D
nets lose wires on M5 to M7 when they are routed again, so every signal layer changes. V7, M8, V8 and M9 carry
only the power grid, and [frozen] keeps them too.

Distance rule measured
~~~~~~~~~~~~~~~~~~~~~~

The seven bin nets of the fix are the first routed spare nets, and the rule of ECO 2 can be compared with
them (stage run e8, SS, extracted):

=================== ========= ========= ========== =========== ============
net                 distance  routed    wire delay rule's      gate delay
                    (um)      (um)      (ps)       estimate    (ps)
=================== ========= ========= ========== =========== ============
eco3_second_bin_0   55.6      56.2      5.2        8.6         60.7
eco3_second_bin_1   48.2      48.8      3.6        6.5         57.3
eco3_second_bin_2   52.8      53.8      6.3        7.8         68.9
eco3_second_bin_3   56.9      57.6      4.1        9.0         57.0
eco3_second_bin_4   54.8      55.9      6.4        8.4         85.2
eco3_second_bin_5   58.1      58.6      4.9        9.4         76.1
eco3_second_bin_6   58.7      59.5      7.0        9.6         78.9
=================== ========= ========= ========== =========== ============

Distance is Manhattan from the spare's centre to the register's, and the estimate is the rule's 2.8 fs x
L\ :sup:`2` on that distance. The routes are 1 to 2% longer than the distance, and their wire delay is 46
to 81% of the estimate, mostly because the router took M4 to M7, whose resistance per um is below the flow's
average. The driving x1 gate's delay, 57 to 85 ps into 49 to 60 um, matches the rule's note of about 0.9 ps
per um on top of the cell's own delay. So the rule was not too kind on these nets, and it stands. It rests on
seven nets of one fix in one corner of the block, all routed on open upper layers. A net that must stay on M2
and M3 will come closer to the estimate.

The 1.25 GHz grade
------------------

A second speed grade of the block runs ``core`` at 1.25 GHz (800 ps), so that one block filters 37.9 M
histograms/s instead of 32.2 M and the same columns can be read at a higher frame rate. It is the function of
release 1.3, cycle for cycle, built again from synthesis as base layers of its own, in the 1.3 outline and
with the 1.3 pins, so that it drops into the same place on the die. Release 2.0 is this grade. Releases 1.0
to 1.3 stay as they are.

What stays
~~~~~~~~~~

Everything but the clock period:

* the function, latency (18 cycles) and interval (33 cycles), judged by the 1.3 testbench, model and cases;
* the ports, pins, pin order and outline (343.44 x 228.96 um), which sign-off holds to the 1.3 DEF;
* the port budgets in picoseconds (470 ps raw, 425 ps prior, 380 ps filtered, and the scan ports' 190 ps in
  functional mode and 2 ns in shift mode), so the wires outside the block stay as they are. With 28 ps of
  uncertainty the block keeps 302 ps from a raw pin to its register, 347 ps for prior and 392 ps from the
  output register to a filtered pin, against 443, 488 and 533 ps at 1.0625 GHz;
* the corners (SS, 0.63 V, 100 C for setup; FF for hold), 5% OCV, 28 ps setup and 8 ps hold uncertainty;
* scan shift at 100 MHz, with the eight chains through every flip-flop but the synchronizer's first stage;
* signals on M1 to M7 and the grid on M8 and M9, with the same straps and bumps;
* the SLVT ceiling of 32% of cells;
* the spare plan of release 1.2: eleven islands of 55 cells with their tie cells, and the 84 um distance rule.

The SRAMs are taken at 3.53 mW each beyond their view (the 3 mW of the 1.0625 GHz grade scaled with the
clock). Their view's own power scales with the clock too, so each SRAM draws about 7.1 mW in the sustained
run, against 6.0 mW before.

The grade's sources are kept as patches. Its RTL is the ECO 3 patched copy with 1g25/rtl.patch on top, and
its stage scripts are the 1.0 scripts with 1g25/flow.patch on top. Its SDC files stand whole in
1g25/constraints. The integration notes say how make builds them.

Base measurement
~~~~~~~~~~~~~~~~

Before planning anything we ran the 1.3 patched RTL as it stands through the 1.0 flow at 800 ps (run g0):
synthesis timed at 800 ps, scan flops, clock gates, placement, the clock tree and global routing, with 5% OCV
and the uncertainty in. The table gives the worst setup path of each class at the slow corner, right after
the clock tree (placement parasitics, before the global-route stage repairs) and at the end of global
routing (global-route parasitics). Gate and wire are the path's delays through cells and along wires.
The table is timed by ``1g25/path_classes.tcl`` in a session of its own, which routes the stage's database
globally again, so its worst slack differs by about a picosecond from the stage's own figure. Figures through
the SRAMs are estimates, because the SRAM has a typical view only.

============================== ========= ========== ======== ========= ========== ========
class                          tree      tree       tree     route     route      route
                               slack     gate/wire  below 0  slack     gate/wire  below 0
                               (ps)      (ps)                (ps)      (ps)
============================== ========= ========== ======== ========= ========== ========
lane multiplier                −37.7     666 / 6    76       +18.7     640 / 9    0
SRAM read to operand register  +346.0    71 / 50    0        +375.0    76 / 26    0
lane weights, delay-line data  +154.1    350 / 42   0        +140.6    449 / 29   0
weight unit and dividers       −26.7     681 / 21   90       +19.7     572 / 24   0
group and total adders         −51.7     711 / 14   24       +20.5     577 / 15   0
peak stage and depth           −53.9     671 / 15   23       +19.9     650 / 5    0
configuration                  +124.9    371 / 51   0        +131.4    372 / 37   0
line buffer control            +25.3     567 / 53   0        +45.9     577 / 35   0
ingress, delay lines, egress   +149.4    367 / 133  0        +139.4    474 / 25   0
raw and prior stream inputs    +99.1     106 / 14   0        +54.1     168 / 6    0
filtered stream outputs        +214.0    26 / 16    0        +209.5    26 / 11    0
scan and reset inputs          +5.1      216 / 179  0        +35.9     245 / 45   0
scan outputs                   +266.9    118 / 36   0        +262.5    113 / 20   0
============================== ========= ========== ======== ========= ========== ========

After the tree 213 endpoints were below 0, all in the arithmetic: the multipliers, the adders, the peak stage's
ranking and the weight unit's normalization. Their paths are 95 to 99% gate delay, so they are bound by logic
depth and cell speed, not by distance. The global-route stage's repair, which the 1.0 flow already runs to a
margin of 10 ps, met every one of them (WNS +19.5 ps, TNS 0, no overflow), with the SLVT share at 23.1%. The
SRAM read path, which the requirements name as the block's risk, keeps 375 ps, because the lanes sit at their
SRAMs' channel mouths. At 1.0625 GHz the same flow stopped repairing once it had its margin, which is why
release 1.3 shows only 47 ps of slack at sign-off and nothing more.

The worst scan input after the tree is ``scan_en`` into a lane clock gate's test enable (190 ps budget, 179 ps
of wire across the block). Sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in shift, so this
path is timed only by the flow, which leaves the enable free so that shift paths get hold repair. The stream
ports keep 54 ps or more.

Closure plan
~~~~~~~~~~~~

The measurement leaves no class that needs a change of structure, so the grade keeps the 1.3 RTL, and
1g25/rtl.patch stays empty unless a sign-off report names a path that the flow can't repair. Each class is
closed as follows:

lane multiplier
  The 12 x 9 bit products are synthesized at 800 ps and repaired with SLVT cells along the partial-product
  tree. Operand and product registers stay in the lane's channel region.
SRAM read to the operand register
  Only the AND-OR select lies between the read data and the register, and the lane regions keep the
  registers at the channel mouth. Each SRAM's clock pin hangs on the tree leaf of its lane, within 30 ps of
  the lane's operand registers, so no useful skew is needed. The figure is logged in every run.
weight unit, dividers, adders, peak stage
  Synthesis at 800 ps and repair with SLVT cells. The regions of 1.0 keep each unit together, so these paths
  stay short (at most 24 ps of wire).
ports
  The stream registers stay at their edges with a buffer at most between pin and register, and the tree's
  mean arrival is the reference for the budgets, as in 1.0. The project's clock check keeps every port
  register within 30 ps of the mean. ``scan_en`` is held by case analysis in both sign-off modes, so only the
  flow times it, against its 190 ps budget at 800 ps.
configuration, line buffer control, ingress and egress
  These have 45 ps or more at global route and need nothing beyond the flow.
clock tree
  The 1.0 tree: a BUFx12 tree on M4 to M7, estimated on M5, with the SRAMs hung on their lanes' leaves. Its
  insertion delay (320 to 390 ps in the grade's runs) and skew (40 to 58 ps) do not depend on the period.
static drop
  The clock is 18% faster, so the sustained run draws about 77 mW, and the drop rises by about a fifth, to
  about 1.9% (VDD) and 2.1% (VSS) on the grid. Above the lanes a channel row is fed by a via stack only where
  an M9 strap of its net crosses it, and a busy clock cell at the far end of such a row adds the rail's own
  drop: 11 mV at 9 um from the stack in run gs2. So the channel tops above the lanes keep every cell within
  5 um of a stack of each net. The floorplan cuts their rows to that span before the taps (0.2 um of the first
  channel, 5.2 um of the 10.2 um of each of the others), and the grid stage checks the rows against the real
  straps. The lanes below and the grid itself stay as in 1.3.
hold at FF
  The flow repairs hold at FF with a 5 ps margin after the tree and at global route, with ``scan_en`` free so
  that shift paths are repaired as well. More SLVT cells make fast paths faster, so the hold repair inserts
  more buffers (1,906 at global route in g0). Sign-off then checks hold at FF in both modes.

The plan was built in three attempts (runs/grade_1g25.rst). The first failed sign-off's drop-in check, because
the pin placer moved the pins for the new netlist, and the grade now takes every pin from the 1.3 DEF. The
second failed the drop on VSS (3.28%) at the end of a channel row, which the keep-outs above fixed. The third
(runs g3 and gs3) met every target: setup +30.5 ps at SS, hold +7.1 ps at FF, drop 1.81% and 1.86%, SLVT
20.0%.

The SLVT share (15.5% in 1.3, 32% allowed) is the lever that the flow's repair uses. It is not a goal of its
own. The project's target check holds it to 32%, since no sign-off limit covers it.

The spares keep the plan of release 1.2, with its 84 um distance rule. At that distance a one-gate fix costs
about 95 ps (an x1 gate and its wire), so at 800 ps a spare fix fits only paths with that much slack, such as
those of the ingress, delay lines and egress (+170.7 ps in run g3) and the lane weights (+120.1 ps), and not
the arithmetic, which closes with 27 to 32 ps. A fix there would need its spare closer than about 20 um, or
a new base layer.

The compact derivative
----------------------

The compact derivative is the same block in a smaller outline, so that the chip gets back area that release 1.3
leaves unused. In 1.3 the standard cells fill only about 12% of the core outside the SRAMs, and the block
closes with 47 ps to spare. The derivative runs the function of release 1.3 cycle for cycle at 1.0625 GHz in
an outline of 304.56 x 203.04 um (61,838 um2, 78.6% of 1.3's 78,634 um2). It is built again from synthesis,
as base layers of its own, and is release 3.0. Releases 1.0 to 2.0 stay as they are.

What stays
~~~~~~~~~~

Everything but the outline and the pins' positions:

* the function, latency (18 cycles) and interval (33 cycles), judged by the 1.3 testbench, model and cases;
* the ports, the edge of every pin and the order of the pins along each edge, which sign-off holds to the
  1.3 DEF;
* the clock (941.176 ps in the functional mode, 10 ns in shift mode) and the port budgets (470 ps raw, 425 ps
  prior, 380 ps filtered, 190 ps and 2 ns for the scan ports);
* the corners (SS, 0.63 V, 100 C for setup; FF for hold), 5% OCV, 28 ps setup and 8 ps hold uncertainty;
* scan shift at 100 MHz, with eight chains through every flip-flop but the synchronizer's first stage;
* signals on M1 to M7 and the grid on M8 and M9, with 3 mW per SRAM and at most 3% of drop on each rail;
* the SLVT ceiling of 32% of cells;
* the spare plan of release 1.2 (eleven islands of 55 cells with their tie cells, every logic cell within
  84 um of a spare of each type), with the islands placed again for the new outline.

The derivative's sources are kept as patches, as the grade's are. Its RTL is the ECO 3 patched copy with
compact/rtl.patch on top, which is empty, because no timing or congestion report has asked for a change. Its
stage scripts are the 1.0 scripts with compact/flow.patch on top, and its SDC files stand whole in
compact/constraints.

Outline
~~~~~~~

The outline keeps the 1.5 to 1 ratio and the die grid of 6.48 x 4.32 um steps, with the long side west to
east and the same 2.16 um margin to the core. 47 steps give a die of 304.56 x 203.04 um and a core of
300.24 x 198.72 um (59,664 um2). Release 1.3's 5,060 um2 of cells, 30,483 um2 of SRAM and 276 um2 of taps fill
60.0% of that core. The flow measures 57.5% at the floorplan (the synthesized netlist before scan, with the
SRAMs), 59.1% once placed and 60.35% routed (``check-floorplan`` on run c2).

The pins keep their edges and their order. On each edge the pins move as one group, on their 1.3 tracks and
at their 1.3 spacing, so that the group's centre keeps its place along the shorter edge: the raw and prior
pins move 4.80 um south, the filtered pins 4.94 um south, and the clock, reset and scan pins 19.44 um west.
compact/pins.py makes the table from the 1.3 DEF.

Base measurement
~~~~~~~~~~~~~~~~

Before the floorplan was designed, the 1.3 RTL went through the 1.0 flow at 941.176 ps into the new outline
(run c0, ``make compact-base``). Only what the outline forces was changed: the die steps, the M8 straps moved
down with the bank (35 to 195 um), and the pin regions scaled with the edges. The 1.0 floorplan then fits as
it stands. Its bank of 257 um leaves 29 um west of it and 14 um east, and the band under the bank has 28.1 um
of rows (104 rows) below the 2 um halo, against 54.0 um in 1.3.

The table gives the worst setup path of each class at the end of global routing, on routes made again by
``1g25/path_classes.tcl``, for the base and for the designed floorplan of release 3.0 (run c3).

============================== ========== ========== ======== ========== ========== ========
class                          c0 slack   c0 gate /  c0 below c3 slack   c3 gate /  c3 below
                               (ps)       wire (ps)  0        (ps)       wire (ps)  0
============================== ========== ========== ======== ========== ========== ========
lane multiplier                +24.5      775 / 10   0        +19.1      723 / 9    0
SRAM read to operand register  +512.6     107 / 10   0        +438.7     186 / 10   0
lane weights, delay-line data  +155.8     569 / 48   0        +93.3      713 / 10   0
weight unit and dividers       +22.4      739 / 44   0        +23.5      729 / 38   0
group and total adders         +28.5      702 / 17   0        +16.7      759 / 33   0
peak stage and depth           +22.8      747 / 7    0        +21.1      755 / 10   0
configuration                  +132.3     603 / 109  0        +111.1     609 / 99   0
line buffer control            +115.2     705 / 3    0        +40.2      774 / 5    0
ingress, delay lines, egress   +334.2     355 / 47   0        +169.3     527 / 91   0
raw and prior stream inputs    +209.1     136 / 3    0        +200.4     144 / 5    0
filtered stream outputs        +356.0     59 / 5     0        +290.2     139 / 7    0
scan and reset inputs          +102.5     236 / 82   0        +62.6      423 / 82   0
scan outputs                   +425.4     111 / 28   0        +433.8     77 / 63    0
============================== ========== ========== ======== ========== ========== ========

The base already closes at global route: WNS +18.7 ps, TNS 0, no overflow, and 84 gcells over the adjusted
capacity, 82 of them in the band and at the foot of the side strips (run c0). Gate delay is 94 to 99% of every
path within 30 ps of the limit, so the smaller outline costs no speed where the block is tight. The slack of
the classes that close with 20 ps or so moves by several picoseconds from one placement to the next, as the
flow's repair stops once each stage has its margin. The measurement left three things to design: the channels
against the straps, the room beside the bank, and the spares.

Floorplan
~~~~~~~~~

The floorplan follows the data flow. The raw and prior streams enter low on the west edge, where the ingress
and the delay lines lie in the west end of the band. The configuration banks and the weight unit fill the
strip west of the bank, beside the streams and the lone SRAM 0. Read data leaves each SRAM on the lower 68 um
of its pin edge, so the lanes sit in the channel mouths, and the lone SRAM's lane in a strip of channel width
west of it. The group sums run east along the band, where the accumulate array lies under the bank. The peak
stage's registers and the egress are held in the east strip, beside the filtered pins, and the peak stage's
compares spread into the east end of the band, as in 1.3.

The bank keeps 1.3's order: SRAM 0 alone with its pins to the west, then four facing pairs, each MY macro
facing its R0 partner across a channel. Two rows of upright SRAMs need 333 um of height and a column of lying
ones more than 199 um, so the bank stays upright along the north edge. A mix of upright and lying SRAMs
would split the lanes from the adders and was not tried.

Each channel is set on the M9 straps. The straps are 1.6 um wide, VSS and VDD in turn every 5 um, so a
10 um row has a strap of one net at each end and one of the other in the middle, and every site of it lies
within 5 um of a via stack of each net. Each channel's rows therefore start within 0.40 um east of a strap
centre and end west of the centre 10 um on, and the back gaps between the macros take up what is left (5.6 to
6.0 um). The channels come out 13.4 to 13.8 um wide, against 14.2 um in 1.3, and the pairs lie 60.05 um
apart, so every channel's rows start 0.19 to 0.34 um east of a strap centre. The lone SRAM's lane strip is its
channel, so SRAM 0 stands where the strip's rows end within 0.40 um west of a strap centre (at 31.10 um; at
30.24 um in run c2 they ended 9.0 um from a VDD stack). The keep-out of the 1.25 GHz grade, which cuts channel
rows to within 5 um of a stack of each net, runs over the whole channel height and cuts nothing here. The grid
stage checks every row in the channels and in the lane strip against the real straps, and ``make
test-compact-channels`` shows that check failing on the second channel moved 2.48 um east.

The room beside the bank is 28.9 um west of it and 11.2 um east (the bank spans 31.10 to 291.19 um). The
west strip takes the configuration and the weight unit, the east strip only the peak stage's registers and the
egress. The strips lose the rows under the M8 straps (3.78 um in every 10 um above the band). The table gives
the rows left for cells in each region after the halos and the M8 bands, and the cell area placed there, for
release 1.3 (final DEF of run s14), the base and release 3.0 (placed DEFs of c0 and c3, ``compact/room.py``,
taps, fill and spares apart). The side strips are counted over their full height, and the band only under the
bank and the lone SRAM's lane strip. The last column names the units with the most named cells (registers
and the few gates that keep their unit's name) in each region; about half the cell area has no unit name.

===================== ================ ================ ================ ===============================
region                1.3 rows / cells c0 rows / cells  c3 rows / cells  largest units placed in c3
                      (um2)            (um2)            (um2)            (um2 of named cells)
===================== ================ ================ ================ ===============================
west of the bank      6,576 / 725      2,017 / 658      2,017 / 655      configuration 544, weight 111
lane strip of SRAM 0  1,231 / 64       1,239 / 337      1,239 / 375      weight 63
band under the bank   14,747 / 2,780   7,723 / 2,312    7,801 / 2,354    lanes 244, raw delay 118,
                                                                         prior delay 113
channels              4,232 / 397      4,232 / 542      3,917 / 529      line buffer 154, lanes 145
east of the bank      4,141 / 334      1,698 / 295      1,292 / 295      egress 174, peak stage 93
total                 30,927 / 4,300   16,910 / 4,144   16,266 / 4,208
===================== ================ ================ ================ ===============================

In the compact outline the rows beside the bank shrink to less than half, and the band to 53%. The units held
west and east of the bank in 1.3 take 1,059 um2 of cells there, far less than the 3,000 um2 that the plan
first assumed, and they still fit: the configuration banks and the weight unit fill a third of the west
strip's rows, the weight unit's logic spills into the lone SRAM's lane strip (375 um2 there, against 64 um2 in
1.3), and the egress and the peak stage's registers fill 23% of the east strip. So no unit moves into the
band. The band holds what it held in 1.3: the ingress, both delay lines, the prior lane (``u_lane_9``), the
accumulate array, the peak stage's compares and the lower parts of the lanes and the line buffer control, now
at 30% of its rows against 19%. It carries the most wire, as in 1.3: at global route 56 of c3's 86 gcells
over the adjusted capacity lie in it, 26 at the foot of the side strips and 4 above the band, none more than
2 tracks over, with no overflow.

The spare plan keeps its eleven islands: three in the band, two in the west strip, one in the east strip,
and one near the top of each channel and of the lone SRAM's lane strip, where the line buffer's address and
write registers lie (compact/spares.tsv). The third channel's mouth lies 25 um west of the band's east island,
so its own island stands at y = 140 um, where the others stand at 160 um. The spare check measures the 84 um
rule from every logic cell of the routed block, and ``make compact-spare-reach`` from every row site, so that
a later fix finds its spares wherever it lands. In run c2, with the island at 160 um, sites at the third
channel's mouth lay 88 um from a spare.

The chip's bumps keep their 45 um grid over the block's origin, so the smaller outline has 44 VDD and 36 VSS
source points on the straps instead of 55 and 40. The last VSS column of bumps falls beyond the east edge,
so the straps east of x = 274 um are fed only through the M8 straps. Those reach over the outermost M9
straps of their net (in run c1 they did not, and the east strip read 2.87% on VSS). The rows at the core's
west and east ends lie up to 7.0 um (VDD) and 8.2 um (VSS) from a stack, as in 1.3 (7.0 and 8.0 um); only
the channels and the lane strip are held to 5 um.

The low-power derivative
------------------------

The low-power derivative is the compact derivative with each SRAM's clock gated by its own chip enable. In
the compact derivative every SRAM clock pin toggles in every cycle, and the SRAM view charges 1.345 pJ on each
clock edge whether the SRAM is enabled or not, which is 2.86 mW for each SRAM at 1.0625 GHz, or 26 mW of the
block's 65.4 mW in the sustained run. The sensor needs 21.0 M histograms a second from each block (182 columns
x 240 rows x 16 range gates x 30 frames a second), against 32.2 M at one histogram per 33 cycles, so in about
35% of the cycles at the sensor's rate no word arrives and no SRAM is read or written. The derivative removes
the clock edges of those cycles. It is a drop-in for release 3.0 and is release 3.1.

What changes
~~~~~~~~~~~~

Each of the nine SRAMs gets a clock gate of the library behind the clock-gate wrapper (``hdn_clock_gate``),
``u_line_buffer.g_sram_clock[k].u_sram_gate``. Its enable is the SRAM's registered chip enable
(``enable_q[k]``), which is the same flop that drives the SRAM's ``ce_in``, and its test enable is
``scan_en``. ``enable_q`` changes just after a clock edge and the gate's latch takes it while the clock is
low, so the gate passes exactly the edges at which the SRAM finds ``ce_in`` high. The change is
lp/rtl.patch on the compact derivative's RTL, in the line buffer alone.

``make lp-proof`` proves the changed line buffer equal to its 1.3 form from reset, with every input free
after one reset clock. Each SRAM is cut to a box of its pins without the clock, so the proof covers every
output bit of the unit (562) and every SRAM pin but the clock (ce_in, we_in, addr_in and wd_in, 468 bits) in
every cycle, given equal inputs and equal read data. It does not cover the clock pins, which the assertions
below do: a copy in which all nine gates take ``enable_q[0]`` also passes it. ``make test-lp-proof`` shows
it failing on a copy with SRAM 4's write enable taken from ``write_q[5]``, at that pin alone.

In the layout the gate's clock comes from high in the tree (see Layout), 120 to 230 ps before the registers'
mean arrival, so the enable has the cycle less that lead and the gate's setup, not a full cycle. Sign-off's
slack check times that path as the gate's clock-gating check at every corner, and the tightest of the nine
keeps 291 ps at SS (run record). The test
enable is timed only by the flow, against 190 ps from the clock as for every other gate of the block, since
both sign-off modes hold ``scan_en`` constant.

In a cycle without access the SRAM's read data now holds its last word, where the view of the ungated SRAM
made it unknown. The line buffer takes read data only in the cycle after an access: the lanes' operand
registers take it through their select only from the SRAM that was read, and the held headers only from the
SRAMs whose fetch ran. Data of an idle SRAM does reach the lanes' and-or select and the masked fetch (taps
outside the image, the SRAM being written, words after a cut), but no register loads it. The project's own
assertions check both rules in every run (below).

In scan shift ``scan_en`` opens every gate, so each SRAM is clocked in every shift cycle with whatever chip
enable, write enable and address the chains hold, as in release 1.3, and a capture cycle clocks it through
its gate with the enable that the chains loaded. A scan load therefore leaves the SRAMs' contents undefined,
and the block must be reset after scan test, as before. The test enable sits on ``scan_en`` because every
clock gate of the block has it there. The SRAMs are black boxes to scan test, so a fault in a gate's enable
(stuck open or stuck closed) is not seen by the chains. Stuck closed, it stops the SRAM and every bench run
fails; stuck open, the function is unchanged and only the power shows it, which the project's assertions
catch in simulation (below) but no production test does.

The SRAM view's clock energy does not depend on the chip enable, so the view makes an idle edge cost as much
as an access. A real macro, whose clock energy falls when it is not enabled, would save less than the figures
here.

What stays
~~~~~~~~~~

Everything the chip sees: the function of release 1.3 cycle for cycle (latency 18 cycles, one histogram per
33 cycles), the ports, the outline of 304.56 x 203.04 um, the pins' shapes and their order on each edge, the
clock (941.176 ps in mode ``func``, 10 ns in mode ``shift``), the port budgets, the corners, OCV and
uncertainty, scan shift at 100 MHz with eight chains, signals on M1 to M7, the SLVT ceiling, 3 mW for each
SRAM in the drop and at most 3% of drop on each rail, and the spare plan of the compact derivative with its
84 um rule. The 1.3 testbench, its patches and its cases run unchanged. Sign-off's ``[frozen]`` check holds
the ports, pins, pin order and outline to release 3.0's final DEF.

The sensor-rate run
~~~~~~~~~~~~~~~~~~~

The power of the derivative is measured at full rate and at the sensor's rate. The full-rate figure comes from
the sustained run (``+test=workload``), which sign-off also uses for the drop and the bench's goals. The
sensor-rate run is the same run with ``+sensor_rate``, which paces the workload's packets at the sensor's mean
rate, 20,966,400 histograms a second or 50.676 cycles a histogram at 941.176 ps. The bench already has the
twelve runs that sign-off allows, so the pacing is a plusarg added by lp/bench.patch, a patch that only adds
lines to the locked bench (``make lp-bench-patch`` checks that, and ``make test-lp-bench-patch`` shows the
check failing on a patch that changes a locked line).

The specification gives only the mean load (Sizes and margins) and allows idle cycles only between packets
(interface, Packets). We take a line-by-line readout. Each line of W packets is given W histogram periods,
its packets come back to back as at full rate, and the rest of the line's time is one gap after its last
packet (about 566 cycles at W = 32). A frame boundary is a line boundary with no extra gap, and the flush
packets are paced as one more line. Within a line the block then sees the schedule, fetches and windows of
the full-rate run, and every window that completes after a gap is still checked at latency 18. The run has
27,687 clock cycles, 9,616 of them in 17 line gaps, and its outputs come 50.71 cycles a histogram apart.
If the readout spread its idle cycles evenly instead (17 or 18 after each packet), the pipeline would never
drain, and this run's figure for the logic would be optimistic. The SRAMs' clock edges do not depend on where
the gaps lie, since every access belongs to a packet.

Only sign-off's power check runs the sensor-rate variant, as its workload, on release 3.0's layout and on
this one (``make lp-sensor-power``). It must never feed the interval goal, which the bench reads from the
sustained run.

Clock edges
~~~~~~~~~~~

The project's assertions (lp/tb, bound into the line buffer, ``make lp-clock-checks``) count each SRAM's
enabled cycles in every run. In mode ``func`` each gated clock must pulse in every cycle whose chip enable is
high and in no other, and read data must be taken only in the cycle after a read of that SRAM.
``make test-lp-clock-checks`` shows them failing on four bad copies of the line buffer, one of which (a gate
that is always open) no bench run catches. Even at full rate the SRAMs are idle in 16% of the sustained run's
cycles: taps outside the image are not read, the header slot enables only the written SRAM and its fetches,
the first W + 1 packets read nothing and flush packets write nothing.

============================ ======= ================== ==========================
run                          cycles  enabled, SRAMs 0-8 share of the edges left
============================ ======= ================== ==========================
sustained (workload)         18,071  14,132 to 16,630   83.8%
sensor rate                  27,687  the same           54.7%
============================ ======= ================== ==========================

The expected saving is 2.86 mW for each SRAM times its idle share: 4.17 mW in the sustained run and 11.66 mW
in the sensor-rate run. The bench's frames are small (two frames of eight 32-pixel lines), so their borders,
first packets and flushes weigh more than in the sensor's 182 x 240 frames. There, border windows are 1.9%
of the 43,680 windows. In the header slot, one cycle in 33, six of the nine SRAMs are idle (2.0% of the SRAM
cycles; the bench's counts give 2.1%), and the border taps add 0.6%. A frame that follows the last without a
restart has no first packets and no flush; one that starts with a restart adds 0.4% and 0.1%. At full rate
the SRAMs would then be idle in 2.6 to 3.1% of their cycles, an estimate from the access plan, not a run. At
the sensor's rate 65.1% of the cycles carry a packet, so 36.6 to 36.9% of the SRAM clock edges go, 9 x
2.86 mW x 0.37 = 9.4 to 9.5 mW. That is the saving in the SRAMs' own rows. On the bench's sensor-rate run
(run record), release 3.0 drew 62.3 mW and the derivative 50.2 mW: the SRAMs with their gates and chains
saved 11.7 mW, against 11.66 mW predicted, and the smaller clock tree 0.3 mW more. In the derivative's first
layout (l1) the tree had cost 0.65 mW more than 3.0's instead.

Layout
~~~~~~

The derivative is a new set of base layers on the compact derivative's floorplan, grid, channels, pins and
spare islands. Two changes come from the causes of release 3.0's growth, which ``make lp-causes`` measures
(run record, Causes in release 3.0), and one from the new gates.

* The weight unit, the peak stage and the egress are no longer held in the side strips. In 3.0 the weight
  unit's registers were held in the 16 um west strip, its dividers' logic spread over both sides of SRAMs 0
  and 1, and the worst divider path at placement crossed that pair four times (523 um of way). Placement's
  repair stalled at -185 ps there, and the global-route stage closed it with 2,043 cells. The egress was
  stretched over the 9 um east strip. The configuration stays in the west strip.
* Early leaves of the register tree get a delay buffer. The tree builder balances the branches behind clock
  gates only coarsely. In release 3.0 the line buffer's ungated registers, the egress, the peak stage and the
  accumulate array came 26 to 46 ps before the mean, and in the derivative's first layout (l1) whole lanes,
  the peak stage and the egress's port registers came 35 to 60 ps before it. After the register tree, and
  before the SRAM gates are hung on it, every leaf driver whose registers arrive more than 12 ps before the
  mean gets a buffer ahead of its input, of the size (BUFx2 to BUFx4) that brings them nearest, and a second
  one where they are still early. Only the buffers are kept from repair; the nets behind them are clock
  nets, which repair leaves alone. In the released layout 15 leaves, 12 to 32 ps early, got a buffer, and
  the skew came to 35.4 ps on the flow's extraction and 43.0 ps at sign-off (3.0: 90.8 ps).
* Each SRAM's gate stands at the source end of its repeater chain. The tree stage takes every SRAM clock pin
  and its gate off the clock, builds the register tree, and hangs the gate on an ungated tree net: the net
  ahead of the lane's clock gate or one up to five levels further up, each joined where it comes nearest to
  the SRAM's clock pin, with a chain of one to six BUFx8 repeaters from the gate's output to the pin. Every
  tap and chain length is timed at the SRAM's pin against the mean arrival at its lane's operand registers,
  and the nearest is kept. A chain that crosses up to 200 um takes about 240 ps, so most gates hang high in
  the tree, and some stand a channel away from their SRAM (the run record gives each gate's tap, place and
  arrival). The wrapper names an ICGx1, and the tree stage makes it an ICGx3, since the gate drives the
  chain's first wire, a third of the way to the pin with two repeaters and 70% of it where a lone repeater
  stands near the pin. A repeater drives every SRAM clock pin, because an ICGx1 there would give about
  270 ps of slew into the pin's 25 fF at SS. The gate, the chain and their nets are kept from repair, and the routed
  block's trim lifts that only while it adds a repeater at the pin. ``make lp-sram-clocks`` checks after the
  tree stage and on the routed block that every SRAM clock pin is fed through its own gate, enabled by its
  own ``enable_q`` flop, and a chain, and gives each pin's slew. ``make test-lp-sram-clocks`` shows it
  failing on an SRAM hung on the ungated tree.

Without the unit regions the placer put the weight unit's registers in the band, most of them under the
middle of the bank (x = 22 to 205 um, half below y = 26 um), and the peak stage's registers and the egress
in the band's east part (x = 188 to 255 um), beside the accumulate array and the peak stage's compares,
about 50 um from the filtered pins. The east strip now holds no logic, and its spare island serves the band's
east end and channel 4. The table gives the rows and cell area by region of the released layout
(``make lp-room`` on the routed block), beside release 3.0's placed block.

===================== ================= ================= =========================================
region                3.0 rows / cells  3.1 rows / cells  largest units in 3.1 (um2 of named cells)
                      (um2)             (um2)
===================== ================= ================= =========================================
west of the bank      2,017 / 655       2,017 / 509       configuration 509
lane strip of SRAM 0  1,239 / 375       1,239 / 234       configuration 47, weight 20
band under the bank   7,801 / 2,354     7,801 / 2,818     lanes 285, egress 176, raw delay 121
channels              3,917 / 529       3,917 / 720       line buffer 150, lanes 119, weight 62
east of the bank      1,292 / 295       1,292 / 1         none
total                 16,266 / 4,208    16,266 / 4,280
===================== ================= ================= =========================================

The band now holds 36% of its rows in cells, against 30% in 3.0, and its congestion stays low (36 gcells
over the adjusted capacity at global route, against 86 in 3.0).

Power targets
~~~~~~~~~~~~~

The derivative must meet every target of the compact derivative, and three of power, which ``make
lp-power-targets`` checks from sign-off's power reports by instance (``make test-lp-power-targets`` shows it
failing with the two layouts swapped):

* on the sensor-rate run, the SRAMs with their gates and chains fall by at least 80% of what the counted idle
  edges predict (2.86 mW for each SRAM times its idle share);
* on the sensor-rate run, the block's total is at least 10% below release 3.0's;
* on the sustained run, the block's total is not above release 3.0's.

The clock must not be worse than in 3.0: sign-off's skew at most 90.8 ps, the port registers within 30.9 ps of
the mean, and hold at FF at least +4.6 ps. The run record gives the measured figures.

The wide-memory derivative
--------------------------

The wide-memory derivative, level ``inanga_hdn_wide``, keeps the line buffer in eight ``fakeram7_256x256``
SRAMs (256 words of 256 bits, 33.25 x 84 um) instead of nine ``fakeram7_2048x39``. The nine tall SRAMs take
30,483 um2 of the compact derivative's 59,664 um2 core and fix its floorplan, and each of them is enabled in
84% of the sustained run's cycles because it delivers one 39-bit word a cycle. A wide SRAM delivers seven
payloads in one read, so each of the eight is enabled in about one cycle in six, and together they take
22,344 um2. The derivative builds on the low-power derivative and keeps its gated SRAM clocks. Its outline is
its own and is fixed at the RTL freeze.

Storage
~~~~~~~

A pixel takes five rows of one SRAM. A row holds seven 36-bit payloads in bits 36 i + 35 to 36 i
(slot i), and bits 255 to 252 are zero. Payload 0 is the header's payload and payload 1 + j is bin word j:

=== ========================================= ===============================
row payloads                                  bin words
=== ========================================= ===============================
0   header, bin words 0 to 5                  0 to 5
1   bin words 6 to 12                         6 to 12
2   bin words 13 to 19                        13 to 19
3   bin words 20 to 26                        20 to 26
4   bin words 27 to 31, then two zero slots   27 to 31
=== ========================================= ===============================

Tags are not stored. Flush packets write nothing, and a payload's slot tells a header from a bin word.

Pixel (l, c), at line l and column c, lies in SRAM (c + 3 l) mod 8. The line count l starts at 0 with the pixel
of a restart and advances at every line of the stream, flush lines included. Like 1.3's row slot it is not reset
at a frame start, because a frame's last line is still read while the next frame's first lines are written. Each
SRAM is a ring of 51 pixel places (rows 5 p to 5 p + 4 of place p, row 255 unused), filled in write order. Each
SRAM k keeps a write pointer N(k), its next free place, and the line buffer keeps a base B(l mod 4, k) for each
SRAM and each of four lines. When line l begins, B(l mod 4, k) takes N(k) for every k, and pixel (l, c) lies at
place (B(l mod 4, k) + floor(c / 8)) mod 51 of its SRAM k, because the columns of one line in one SRAM are eight
apart. A pixel packet advances its SRAM's pointer, a flush packet advances none.

Every place that a packet uses comes from the line buffer's state as the packet is taken, in cycle 1, and is held
for its whole schedule: the read place of each tap, the places of its fetches and the place that it writes. The
RTL works the places out in three registered steps after each packet and copies them into the packet's own plan
in its cycle 2. The shared state changes in the same cycle and in this order: the first packet of a line loads
the line's bases from the pointers, the written pixel takes its place (the pointer of its SRAM, which for a
line's first pixel is also the new base), and a pixel packet then advances that pointer. The next packet is taken
33 cycles later at the earliest and sees all of it. A restart clears the pointers and line 0's bases, marks lines
1 to 3 empty (their bases are loaded before any read) and sets the line count to 0 when it is taken, and the
places that the packet before it fixed stay, so a packet that the restart cut still reads its own taps up to its
last needed row (see the cut rule below).

A window centered on (r, x) reads lines r − 1 to r + 1 while the packet that completes it may already
write line r + 2 (the window of a line's last pixel is completed by the first pixel of the line after
next). Four lines are in use then, which is why there are four bases. The base of line r − 2 is replaced
when line r + 2 begins, and no window reads line r − 2 after that.

Tap (i, j) of the window, at line r − 1 + i and column x − 1 + j, is tap 3 i + j, as in 1.3. It lies in SRAM
(t + 3 i + j) mod 8, where t = (x − 1 + 3 (r − 1)) mod 8 is the SRAM of the top left tap. Taps 0 to 7 thus
lie in eight different SRAMs for every width, and SRAM s holds tap (s − t) mod 8. Tap 8, the incoming pixel,
shares SRAM t with tap 0 and comes from the raw delay line instead. For the window of a line's last pixel,
taps 2, 5 and 8 lie at column W, outside the image, and the other six still lie in six different SRAMs. In
every other window the SRAM being written is SRAM t. Between the write of the top left tap and its last read,
its SRAM takes at most 47 writes (at W = 183 and 184), so a ring of 51 places keeps every pixel that a window
still reads.

Lanes and row registers
~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM holds exactly one tap of each window, so the lanes stay beside their SRAMs and the crossbar rotates
the weights, not the data, as in 1.3: lane s (``u_lane_<s>``, s = 0 to 7) weights the tap of SRAM s, lane 8
is the raw lane, which always takes tap 8 from the raw delay line's eighth stage, and lane 9 the prior lane.
The weight unit is unchanged and receives lane s's tap number, (s − t) mod 8, and 8 for lane 8.

Each SRAM lane has a row register of 252 bits behind a clock gate of its own. It loads the SRAM's read data in
the cycle after each of its tap's five reads and at no other time, so a header fetch never reaches it. A
select passes slot (j + 1) mod 7 of the row register in cycle 10 + j to the lane's operand register, which
holds bin word j in cycle 11 + j as in 1.3. A tap outside the image is not read, and its lane's operand is
forced to zero, as is every operand after a cut.

The read path of the run records has two parts now: SRAM read data to the row register, which has no logic
between them, and the row register through the select to the lane's operand register.

Schedule
~~~~~~~~

Each SRAM makes at most one access a cycle, on a fixed schedule relative to each taken packet's header
(cycle 0 at the west pins). The cycle of an access is the one in which its address, enables and write data
are at the SRAM's pins, and its read data is valid in the next cycle.

===== =============================================================================== =====================
cycle access                                                                          SRAMs
===== =============================================================================== =====================
8     read row 0 of each stored tap inside the image                                  up to eight
9     header fetches for the next window: two, or four at a line wrap                 never the written one
10    write row 0 of the incoming pixel                                               (c + 3 l) mod 8
14    read row 1                                                                      as in cycle 8
17    write row 1                                                                     as in cycle 10
21    read row 2                                                                      as in cycle 8
24    write row 2                                                                     as in cycle 10
28    read row 3                                                                      as in cycle 8
31    write row 3                                                                     as in cycle 10
35    read row 4                                                                      as in cycle 8
36    write row 4                                                                     as in cycle 10
===== =============================================================================== =====================

The reads keep latency 18. Row n is read two cycles before its first payload is selected, so the new row enters
the row register as the last payload of the row before leaves it: row 0 is held in cycles 10 to 15, row 1 in
16 to 22, row 2 in 23 to 29, row 3 in 30 to 36 and row 4 from cycle 37.

The write row register gathers the incoming pixel's payloads from the raw delay line's second stage, where
payload q is in cycle 3 + q, into slot q mod 7, and clears slots 5 and 6 with payload 28. Each row is then
complete in exactly one cycle, 10, 17, 24 or 31, and row 4 from cycle 36 until the next header's payload, and
the SRAM writes it in that cycle straight from the register. Every write of a pixel therefore ends by cycle 40,
as design review W1 requires: a packet that follows back to back reads the pixel just written from its cycle 8,
which is cycle 41 of this packet. The register has two copies, one for SRAMs 0 to 3 and one for SRAMs 4 to 7,
so that only the 36-bit stage crosses the block and each copy drives four SRAMs.

The header fetches read row 0 of a pixel, whose slot 0 is its header, into the header registers in cycle 10.
Normally the next window moves one column, and only column x + 2 of lines r − 1 and r is new; these two pixels
lie in SRAMs t + 3 and t + 6, which read taps 3 and 6 of this window. At a line wrap the next window is centered
on (r + 1, 0) and needs columns 0 and 1 of lines r and r + 1, four pixels in four SRAMs other than the written
one. A fetch is made only of a pixel that is stored, that is, written since the last restart on a line that holds
pixels. As in 1.3 the fetches run from the first packet after a restart on, and the restart packet itself fetches
nothing. The restart packet writes pixel (0, 0) into place 0 of SRAM 0 and reads nothing. A window that is not
sent (centered on a flush packet, or one of the first W + 1 after a restart) reads nothing either, but its packet
still fetches every stored pixel that the next window needs.

Every access of a packet lies in cycles 8 to 36, and packets are at least 33 cycles apart, so the accesses of
two packets never meet. Within a packet the reads, the fetches and the writes use different cycles, two
fetches never use one SRAM, and eight taps never share one, so no SRAM is accessed twice in a cycle.

When a packet is cut at bin word k (the word was due at the pins in cycle k + 1), its accesses up to cycle
k + 7 are made and none from cycle k + 8 on. The rows read by then are exactly those that hold bin words
before the cut, the rows whose write falls before cycle k + 8 are written whether complete or not, and a restart
header that follows at once makes its first access in cycle k + 11 or later. After the cut the block waits
for a restart, which clears the line
buffer, so the incomplete pixel is never read.

In a cycle without access an SRAM's clock gate is closed and its read data holds, and the line buffer takes
read data only in the cycle after an access. In scan shift ``scan_en`` opens the SRAMs' gates and the row
registers' gates, and the SRAMs are clocked in every shift cycle with whatever the chains hold, as in the
low-power derivative, so the block must be reset after scan test.

``make wide-schedule`` runs this schedule, as the RTL does, over every width from 3 to 184, with streams back to
back and with every gap from 1 to 40 cycles, frames of 2 to 8 lines back to back (heights that are not a
multiple of 4 or 8 show a line count wrongly reset at a frame start), flush and configuration packets, cuts at
every bin word with a restart that follows at once or later, and width changes. The run records give its
result. It fails on two accesses of one SRAM in a cycle, a row not read in its cycle, a row register loaded
by anything but its tap's read, a write after cycle 40 or on a tap read, a place overwritten before its last
read, a base replaced while a window still reads its line, and two stored taps of one window in one SRAM.

Names
~~~~~

============================================= ==============================================================
instance or register                          contents
============================================= ==============================================================
``u_line_buffer``                             ``hdn_wide_line_buffer``: bases, pointers, schedule, row and
                                              write registers, header registers
``u_line_buffer.u_sram_<k>``                  ``hdn_wide_sram``, the wrapper of SRAM k (``u_ram``)
``u_line_buffer.g_sram_clock[k].u_sram_gate`` SRAM k's clock gate, enabled by ``enable_q[k]``, test enable
                                              on ``scan_en``
``u_lane_<s>``                                lane s: SRAM lanes 0 to 7, raw lane 8, prior lane 9
============================================= ==============================================================

What stays
~~~~~~~~~~

The function of release 1.3 cycle for cycle (latency 18 cycles, one histogram per 33 cycles), the ports, the
port budgets, the clock (941.176 ps in mode ``func``, 10 ns in mode ``shift``), the corners, OCV and
uncertainty, scan shift at 100 MHz with eight chains, signals on M1 to M7, the SLVT ceiling, 3 mW for each SRAM
in the drop with at most 3% on each rail, and the spare plan with its 84 um rule, placed again. The pins keep
their edges and their order on each edge. The 1.3 testbench, its patches and its cases pass unchanged, and
the reference model is 1.3's.

Size, outline and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's estimate, before the first synthesis: the row registers (2,016 flops), the write register, the
bases, the address logic and the selects add about 3,500 cells and 1,100 um2 to the low-power derivative's
25,379 synthesized cells, whose scan netlist is about 4,300 um2. The outline is the smallest whole number of
the compact derivative's die steps (6.48 x 4.32 um, 2.16 um core margin, 1.5 to 1) whose core the synthesized
scan netlist, the SRAMs and the taps fill to at most 60%. At the estimate (5,400 um2 of cells, 22,344 um2 of
SRAMs, 276 um2 of taps) that is 42 steps, a die of 272.16 x 181.44 um and a core of 267.84 x 177.12 um, 59.0%
full. Two upright SRAMs with their halos need 176 um of core height, so 42 steps is also the least that the
floorplan allows.

The first synthesis of the derivative's RTL (``make wide-outline``, run record) gave 29,946 cells with 8,319
flip-flops, 4,567 cells more than the low-power derivative's 25,379, and a scan netlist of 5,475.9 um2, 1,225.9
um2 more than its 4,250.0 um2. The line buffer alone grew by 3,871 cells and 1,111.2 um2, and its flip-flops
from 710 to 3,492. The planned size is corrected to about 30,000 cells. With the SRAMs and the 127.9 um2 of
the placement's 4,385 tap and end cells, 42 steps give a core 58.91% full and 41 steps 61.88%, so the outline
stays at 42 steps, a die of 272.16 x 181.44 um and a core of 267.84 x 177.12 um.

========================== ================ ================
unit                       3.1 cells/um2    wide cells/um2
========================== ================ ================
line buffer                3,064 / 485.7    6,935 / 1,596.9
weight unit                5,616 / 760.7    5,599 / 761.5
configuration              2,213 / 621.8    2,211 / 621.9
peak stage                 2,153 / 304.6    2,129 / 302.4
accumulate array           1,363 / 241.5    1,365 / 241.9
egress                     1,000 / 201.4    1,001 / 201.7
ten lanes                  8,301 / 1,300.8  9,044 / 1,416.6
delay lines                1,251 / 259.1    1,248 / 258.6
ingress, reset, top, ports 418 / 74.5       414 / 74.2
total                      25,379 / 4,250.0 29,946 / 5,475.9
========================== ================ ================

The SRAMs stand upright in two clusters of four, each of two stacks of two facing each other across a
channel. The west stack is mirrored so that its pins face east, and the lower SRAM of each stack is mirrored
north to south, so that the read data pins of both SRAMs meet at the stack's middle height and the clock and
control pins lie at its ends. The channel holds the cluster's four lanes and row registers beside their
SRAMs' read data pins. From west to east lie the ingress, delay lines, configuration and weight unit beside the
input pins, cluster 0 (SRAMs 0 to 3), the raw and prior lanes and the total, cluster 1 (SRAMs 4 to 7), and the
peak stage and egress beside the output pins. The south pins keep their order but may take a new spacing, so
that they lie below the channels and the middle region (design review W5).

At full rate each SRAM reads its tap's five rows in a packet, the written SRAM writes five, and the fetches
add two to four, about 5.9 enabled cycles in 33 for each SRAM (18%, against 84% in the low-power derivative).
The estimate is about 42 mW on the sustained run against the low-power derivative's 60.9 mW. Sign-off's power
check on the first full pass (run ws1) read 41.57 mW, of which 28.63 mW are the SRAM views with the 24 mW
allowance; release 3.1 drew 60.89 mW in all, of which 50.00 mW were its SRAM views with its 27 mW allowance.
Both rest on the SRAM view, which is typical-only, so they are estimates.

Layout
~~~~~~

The trial layout follows the floorplan above with these choices, each judged at global route (run record).
Cluster 0 holds SRAMs 0 and 1 in its west stack and 2 and 3 in its east stack, and cluster 1 holds 4 and 5 and
6 and 7, the even SRAM of each stack at the bottom. The lower SRAMs stand 0.024 um above the placement grid,
because mirrored north to south on the grid every pin centre lay half an M4 pitch off the tracks and the router
found no access to 2,076 pins. Each channel's rows are 24.5 um wide (x = 59.44 to 83.97 um and 194.23 to
218.75 um), from one M9 strap centre to another, the rows west of the clusters 20.0 um, between them 35.8 um
and east of them 14.0 um.

During global placement the input registers are held west of the clusters; the configuration, weight unit,
accumulate array, lanes 8 and 9 and both delay lines between the clusters, so that the configuration's 560 bits
of range tables and thresholds reach the weight unit without crossing a stack and the delay lines lie beside the
lanes and write registers that they feed; and each channel half its two lanes with their row registers. With the
delay lines west of the clusters, where no VSS bump lies nearer than x = 45 um, the drop on VSS was 3.26% (run
ws1); between the clusters it is 2.14% (run ws2). East-west wires can cross a stack only on M6, since the SRAMs
block M1 to M4 and the stacks take the core's whole height, so these crossings are the floorplan's scarce
resource. The regions are dropped after global placement. Kept through detailed placement, they kept the clock
buffers, which belong to no region, out of the middle region, and the configuration's leaves arrived up to 107 ps
late (skew 165 ps, 7,555 hold buffers after the tree stage); dropped, the builder's skew was 21 ps. Each SRAM's
clock is set 60 ps at SS ahead of its earliest input register, because the SRAM's inputs need about 55 ps of hold
and its write data comes from registers at the same arrival. The M8 straps lie at 8.5 + 10 k um up to 168.5 um,
each within one SRAM's span or in the gap between stacked SRAMs, since a strap that crossed a lower SRAM's top
edge shorted VDD to VSS on M8.

The west pins are centred on the west edge (y = 77.58 to 103.88 um) and the east pins on the east edge
(y = 84.78 to 96.68 um), each group with its old tracks and spacing. The south pins keep their order in three
groups at a spacing of 0.96 um: ``scan_in[0]`` to ``scan_in[5]``, ``scan_en`` and ``rst_n`` under channel 0
(x = 68.36 to 75.08 um), ``clk`` and the scan outputs between the clusters (x = 135.28 to 142.96 um), and
``scan_in[6]`` and ``scan_in[7]`` under channel 1 (x = 206.03 to 206.99 um). The spare plan has ten islands.

Power
~~~~~

The derivative's power targets are two ceilings on the block's total from sign-off's power check, set after the
first full pass had measured 41.57 mW on the sustained run, on the same two runs as release 3.1: the sustained
run of the whole sign-off, and the power check alone with the bench paced at the sensor's rate
(``+sensor_rate``).

================  ========  ===================
run               ceiling   release 3.1
================  ========  ===================
sustained         45.0 mW   60.89 mW
sensor rate       40.0 mW   50.2 mW
================  ========  ===================

The limits add 3 mW for each SRAM whatever it does, so 24 mW of each ceiling is taken before the first access,
and 21 mW on the sustained run and 16 mW at the sensor's rate remain for the SRAM views, the clock tree and the
logic. ``make wide-power-targets`` checks both ceilings and prints each total beside release 3.1's, and ``make
test-wide-power-targets`` shows it failing with the two levels' folders swapped. Both SRAM views are typical
only and charge a 256 x 256 access exactly what they charge a 2048 x 39 access, so every figure against the
ceilings is an estimate.

Verification
~~~~~~~~~~~~

The line buffer is new, so it has no proof against 1.3's. The schedule check covers the schedule, the locked
bench covers the block at its ports, and the unit testbench compares the line buffer with the reference model
in every cycle. The model's windows (``hdn_window``) give, for every sent window, its header edge, the taps
inside the image, each tap's pixel and the window's cut, and its ring gives each pixel's header fields and
counts. The unit testbench compares every SRAM lane's and the raw lane's operand in cycles 11 to 42 with the
counts of that lane's tap, zero for a tap outside the image or a word after the cut, and each tap's peak and
amplitude at the window's start with the header fields of its pixel, zero outside the image. Its streams use
the widths 3 to 10, 31 to 33 and 177 to 184 (every residue of W mod 8 at both ends of the range, design review
W6) and some between, frames of 2 to 8 lines, gaps of 1 to 40 cycles and none, flush and configuration packets,
width changes with and without flush, framing errors (short packet, early header, stray word, bad tag) and
restarts, a cut at every bin word followed at once by a restart, and W + 1 flush packets followed at once by a
restart.
