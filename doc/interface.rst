Inanga-HDN interface
====================

Inanga-HDN takes the raw histograms of one half of the SPAD array on one stream, the previous frame's
filtered histograms on a second stream, and sends one filtered histogram with a depth for every pixel.
This document gives everything that can be seen at the ports, in enough detail to write a model or a
testbench from it. The specification explains why the block works this way.

Ports
-----

The block has one clock, ``clk``. Every input is sampled and every output changes at the rising edge. The
1.25 GHz grade has the same ports, cycles and function as release 1.3. Only its clock is faster, so every
figure in cycles below holds for both grades. The compact derivative (release 3.0) has the ports, cycles,
function and clock of release 1.3 in a smaller outline, with its pins on the same edges and in the same order
(Outline and pin positions, below).
Cycle k ends with rising edge k, which samples the words on the ports in cycle k. Every output is driven
straight from a register.

============== ========= ===== ====== ==========================================================
port           direction width edge   use
============== ========= ===== ====== ==========================================================
clk            in        1     south  core clock, 1.0625 GHz (941.176 ps), or 1.25 GHz (800 ps) in the
                                      1.25 GHz grade (release 2.0); 100 MHz in scan shift
rst_n          in        1     south  reset, active low, asynchronous at the pin
raw_tvalid     in        1     west   raw stream word valid
raw_tdata      in        39    west   raw stream word
prior_tvalid   in        1     west   prior stream word valid
prior_tdata    in        39    west   prior stream word
filt_tvalid    out       1     east   filtered stream word valid
filt_tdata     out       39    east   filtered stream word
scan_en        in        1     south  scan shift enable, 0 in functional operation
scan_in        in        8     south  scan chain inputs
scan_out       out       8     south  scan chain outputs
============== ========= ===== ====== ==========================================================

The streams are AXI4-Stream without ``tready``: a word is transferred at every rising edge at which
``tvalid`` is 1. The block never stalls, and the source and the receiver must take one word per cycle.
``filt_tdata`` is zero in every cycle in which ``filt_tvalid`` is 0.

In functional operation ``scan_en`` must be held at 0. ``scan_in`` is ignored then, and ``scan_out``
carries the scan chains' last flip-flops, which the receiver must ignore.

Outline and pin positions
-------------------------

The pins of each edge lie in the same order in every release and the wide-memory derivative. In every release
they lie in one group at the same spacing, and only the outline and the groups' places differ. The
wide-memory derivative's SRAM stacks take the core's whole height, so its south pins lie in three groups at
a spacing of their own, under the first cluster's channel, the region between the clusters and the second
cluster's channel. Positions are the pins' centres from the block's origin, along the
edge (the abstract in the views gives every pin).

============================ ========================================= ============================================== ================================================
item                         releases 1.0 to 2.0                       releases 3.0 and 3.1                           wide-memory derivative (trial layout)
============================ ========================================= ============================================== ================================================
die                          343.44 x 228.96 um                        304.56 x 203.04 um                             272.16 x 181.44 um
west edge, 80 pins on M4     y = 29.340 to 55.644                      y = 24.540 to 50.844                           y = 77.580 to 103.884
east edge, 40 pins on M4     y = 37.884 to 49.788                      y = 32.940 to 44.844                           y = 84.780 to 96.684
south edge, 19 pins on M5    x = 111.804 to 231.516, ``clk`` 169.788   x = 92.364 to 212.076, ``clk`` 150.348         x = 68.364 to 75.084 (8 pins), 135.276 to
                                                                                                                      142.956 (9 pins, ``clk`` first), 206.028 to
                                                                                                                      206.988 (2 pins), 0.96 um apart in a group
============================ ========================================= ============================================== ================================================

Words and tags
--------------

Every word has a tag in bits 38:36 and a payload in bits 35:0.

=== =========================================== ======================
tag word                                        stream
=== =========================================== ======================
0   bin word, configuration word, ignored word  raw, prior, filtered
1   pixel header                                raw, prior
2   configuration header                        raw, filtered (echo)
3   flush header                                raw
4   closing word                                filtered
5   first filtered bin word of a pixel          filtered
6   first filtered bin word of a frame          filtered
7   not used                                    none
=== =========================================== ======================

A bin word carries three 12-bit counts. Bin word j (0 to 31) of a histogram holds bin 3j in bits 11:0,
bin 3j+1 in bits 23:12 and bin 3j+2 in bits 35:24. Counts are unsigned.

Pixel header (tag 1)
~~~~~~~~~~~~~~~~~~~~

====== ============== ==================================================================
bits   field          meaning
====== ============== ==================================================================
11:0   amplitude      amplitude of the coarse peak, unsigned
18:12  peak bin       bin of the coarse peak (0 to 95; 96 to 127 are taken as given)
19     start of line  the pixel is in column 0
20     start of frame the pixel is pixel (0, 0) of a new frame; taken as start of line
                      whatever bit 19 holds
35:21  reserved       ignored
====== ============== ==================================================================

The prior stream's pixel header has the same layout. Only its amplitude and peak bin are used.

Packets
-------

A packet is a header followed by exactly 32 words with tag 0, with no idle cycle between its words.
Idle cycles may come only between packets.

=============== ====== ================================================================
packet          header the 32 words
=============== ====== ================================================================
pixel           1      the 96 bins of one pixel's histogram
configuration   2      configuration words 0 to 31
flush           3      ignored, as is the header's payload
=============== ====== ================================================================

Pixels arrive in raster order, line by line. The line width W is set by configuration and is between
3 and 184 pixels. A frame has at least two lines. Its height is not configured: a frame ends where the next
frame starts or where flush packets begin.

Configuration
-------------

A configuration packet writes the pending bank. Configuration word k is the (k+1)th word after the
configuration header.

======= ======== ===============================================================================
word    bits     field
======= ======== ===============================================================================
0 - 15  31:0     range tables: word 4n+q holds entries 4q to 4q+3 of class n, entry 4q+i in bits
                 8i+7:8i. Classes: 0 center, 1 edge, 2 corner, 3 temporal. 16 entries, 8 bits each
16      11:0     amplitude threshold, center
16      23:12    amplitude threshold, edge
16      35:24    amplitude threshold, corner
17      11:0     amplitude threshold, temporal
17      19:12    line width W, 3 to 184
18      11:0     bin width, in 1/16 mm
18      27:12    range offset, in mm
19      11:0     minimum peak height, in filtered counts (from release 1.1; ignored by 1.0)
others  all      reserved, ignored
======= ======== ===============================================================================

The pending bank is marked invalid at every configuration header and valid after the packet's 32nd word,
if that packet was complete and its line width lies between 3 and 184. A configuration packet is echoed on
the filtered stream in every state of the block, word for word, with its tags unchanged, at the normal
latency of 18 cycles. A configuration packet that is cut short is echoed up to its last received word.

At reset the pending bank and both frame banks hold the reset configuration, and the pending bank is valid.
The reset configuration has all table entries 0, all thresholds 0, W = 184, bin width 0, range offset 0 and
minimum peak height 0.
With all tables 0, the filter passes the center pixel's histogram through unchanged.

At every start of frame that the block takes (see Stream states), the frame's settings are chosen:

* if the pending bank is valid, it is copied into the frame bank that the previous frame did not use, and
  the new frame uses that bank;
* if the pending bank is invalid, the new frame uses the previous frame's bank unchanged.

A configuration packet that arrives after a start of frame therefore takes effect at the next start of
frame. Every window is filtered and converted to depth with the settings of its center pixel's frame, also
when it completes during the next frame or after restarts.

Windows
-------

The block treats the pixel and flush packets since the last restart (see Stream states) as one stream,
numbered n = 0, 1, 2 ... from the start-of-frame packet of the restart. Configuration packets are not
counted. Packet n completes the window centered on packet n − W − 1, if n ≥ W + 1. For a center at line r,
column c, that is the packet at (r + 1, c + 1), or at (r + 2, 0) for the last pixel of a line.

A window is sent when its center is a pixel packet. Windows centered on flush packets, and the first W + 1
packets after a restart, send nothing. Windows that a restart leaves uncompleted are never sent.

The window centered on (r, c) has nine spatial taps, at lines r − 1 to r + 1 and columns c − 1 to c + 1,
and a temporal tap, the prior stream's packet for the center. A spatial tap is outside the image when:

* its column is −1 or W;
* its line belongs to another frame than the center (line r − 1 of a frame's first line, line r + 1 of a
  frame's last line);
* its line consists of flush packets.

A line r is the last of its frame when the packet that would start line r + 1 is a start of frame or a
flush packet.

Weights
-------

Each tap belongs to a class: center (0, 0), edge (the four taps at (±1, 0) and (0, ±1)), corner (the four
at (±1, ±1)) and temporal. With the window's frame bank, tap t gets the raw weight::

  w_t = table[class_t][min(|peak_t − peak_center|, 15)]

where peak is the header's peak bin, or w_t = 0 when the tap is outside the image, when its amplitude is
below its class's threshold, or, for the temporal tap, when the prior is missing. The center's raw weight
uses index 0 and the center threshold.

With S the sum of the ten raw weights:

* if S = 0, the center's weight is 256 and all others are 0;
* otherwise every non-center tap gets W_t = floor(256 · w_t / S), and the center gets 256 minus the sum of
  the other nine.

The weights add up to exactly 256, and each lies between 0 and 256.

Example. Raw weights 100 (center), 50 for each edge tap, 0 for the corners and 20 for the temporal tap
give S = 320. Each edge tap gets floor(12800 / 320) = 40, the temporal tap floor(5120 / 320) = 16, and
the center 256 − 160 − 16 = 80.

Filtered histogram
------------------

For every bin b,

  out_b = min(4095, (Σ_t W_t · count_t,b + 128) >> 8)

summed over the ten taps, where the count of a tap outside the image is 0. The prior packet's bin word j
gives the temporal tap's counts for bin word j.

Peaks and depth
---------------

The block finds the two highest local maxima of the filtered histogram. Bin i is a local maximum when
out_i > out_(i−1) and out_i ≥ out_(i+1), with out_(−1) = out_96 = 0. On a plateau, this picks the plateau's
first bin when the histogram rises into it. Maxima are ranked by height; of two equal heights, the lower
bin ranks higher. If there are fewer than two maxima, the missing ones are bin 0 with height 0 (only an
all-zero histogram has none) for the depth and the minimum peak height below. The second-peak field of the
closing word is then 127 (see Second peak).

For the strongest peak b, with h− = out_(b−1), h = out_b and h+ = out_(b+1) (0 outside the histogram) and
S3 = h− + h + h+:

* if S3 = 0, the position is p = 16·b;
* otherwise p = 16·b + floor((32·(h+ − h−) + S3) / (2·S3)), with the division rounding toward minus
  infinity, which is 16·(h+ − h−)/S3 rounded half up. The correction lies between −8 and 8.

The depth is

  depth = min(65535, offset + ((p · bin_width + 128) >> 8))

in millimetres, with the bin width and range offset of the window's frame bank.

Example. Bins 40, 41, 42 at 100, 300, 200 and no higher maximum: b = 41, S3 = 600, the correction is
floor((32·100 + 600) / 1200) = 3, so p = 659. With a bin width of 2400 (150 mm) and an offset of 1000 mm,
depth = 1000 + ((659 · 2400 + 128) >> 8) = 1000 + 6178 = 7178 mm.

From release 1.1, a window whose strongest peak is lower than the minimum peak height of its frame bank is
sent as no return: its closing word has depth 0 and position 2047. The height compared is out_b of the
strongest peak, or 0 for an all-zero histogram, and a height equal to the minimum is a return. The bin words,
the second peak and both flags are sent as for any other window. No peak lies above position 16·95 = 1520,
so 2047 can't be a return, whereas a depth of 0 can. A minimum of 0 marks no window, so depth and position
are then those of release 1.0 (the second-peak field has changed since, as described below). A minimum of 1
marks only all-zero histograms.

Example. With a minimum of 301, the window of the example above (out_41 = 300) is sent with depth 0 and
position 2047. With a minimum of 300 it is sent with depth 7178 and position 659.

Second peak
-----------

The closing word's second-peak field is the bin of the second-ranked local maximum. From release 1.3, a
window whose filtered histogram has fewer than two local maxima sends 127 in this field. No bin lies above
95, so 127 never names a peak, and a second peak in bin 0 is still sent as 0. Up to release 1.2 both cases
gave 0. The minimum peak height does not affect this field, and a cut window takes its maxima from the words
sent, as for the depth.

Examples. Bins 40, 41, 42 at 100, 300, 200 and every other bin 0 have one maximum (bin 41), so the field is
127. An all-zero histogram has no maximum and also gives 127. Bins 0 and 1 at 50 and 20, bins 40, 41, 42 at
100, 300, 200 and every other bin 0 have maxima in bins 41 and 0, so the field is 0.

Output packet
-------------

Every sent window gives a 33-word output packet on consecutive cycles: the 32 filtered bin words, then the
closing word. The first bin word has tag 6 when the center is pixel (0, 0) of its frame, otherwise tag 5.
The other 31 have tag 0.

Closing word (tag 4)

====== ================ =================================================================
bits   field            meaning
====== ================ =================================================================
15:0   depth            depth of the strongest peak, mm; 0 for no return
26:16  position         p, the strongest peak's position in 1/16 bin; 2047 for no return
33:27  second peak      bin of the second peak; 127 if there are fewer than two maxima
34     framing error    a framing error was seen 1 to 33 cycles after the window's
                        completing header (see Errors)
35     missing prior    the temporal tap was missing for some or all of the window
====== ================ =================================================================

Latency
-------

Cycle 0 is the cycle in which the header of the completing packet is on ``raw_tdata``. The first word of the
window's output packet is on ``filt_tdata`` in cycle 18, bin word j in cycle 18 + j and the closing word in
cycle 50. This holds for every window, at line and frame starts too. Every word of a configuration packet
is echoed 18 cycles after it arrived: the header in cycle 18 and configuration word k in cycle 19 + k.
Output packets of whole input packets never overlap, because input packets don't. The one exception, a cut
window followed closely by a configuration packet, is given under Errors.

The prior stream
----------------

For every window that is sent, the prior packet's header must be on ``prior_tdata`` in cycle 0, together
with the raw header of the completing packet, and its 32 bin words in cycles 1 to 32. Prior words in any
other cycle are ignored.

* If in cycle 0 ``prior_tvalid`` is 0, or the prior word's tag is not 1, the prior is missing: the temporal
  raw weight is 0 for the whole window, and the closing word's missing-prior flag is set.
* If the header is present but prior bin word k (cycle k + 1) is not a valid word with tag 0, the prior
  breaks at word k. The weights stay as computed for bin words 0 to k − 1. From bin word k to 31 the
  temporal tap's weight is 0 and the center's weight is its own plus the temporal weight, so the weights
  still add to 256. The missing-prior flag is set.

A missing or broken prior never stops the stream.

Stream states
-------------

The block is either waiting or running. It waits after reset and after a framing error.

While waiting, the block frames packets but sends no window. A configuration packet is taken and echoed as
always. A pixel header with start of frame restarts the stream: it becomes packet n = 0, line 0, column 0.
Other pixel and flush packets are dropped. The block must be reset after power-up, and its outputs are
undefined before the first reset.

While running, the block expects the next pixel at column x. A pixel header is taken as follows:

=================================== =========================================================
header                              outcome
=================================== =========================================================
start of frame, x = 0               a new frame in the same stream, if its width is unchanged
start of frame, after a flush       a restart (n = 0), not an error, at any column
start of line only, x = 0           the next line
neither, x ≠ 0                      the next pixel
any other mark                      framing error
=================================== =========================================================

The width of a new frame is the pending bank's when that bank is valid, else the previous frame's. A new
frame in the same stream with another width is a framing error, after which the same header restarts the
stream. A width change therefore needs W + 1 flush packets first.

Flush packets continue the stream and are counted in n. The first flush packet after pixels must come at
x = 0, after a whole line. After a flush packet the next pixel header must start a frame.

Errors
------

Framing errors are found on the raw stream:

1. cut short: a cycle with no transfer while a packet has fewer than 32 words;
2. early header: a header while a packet has fewer than 32 words;
3. stray word: a word with tag 0 outside a packet;
4. bad tag: a word with tag 4 to 7; inside a packet it cuts the packet like an early header, outside it
   counts as a stray word;
5. line marks: a pixel header whose marks disagree with column x, as in the table above;
6. a width change at a start of frame in the same stream;
7. a pixel header without start of frame directly after a flush packet;
8. a flush packet after pixels that does not come at x = 0.

Errors 1 to 4 are also seen while waiting, where they only end the open packet. Errors 5 to 8 are only
defined while running.

On a framing error while running, the block changes to waiting. The pipeline never stalls. Windows whose
completing packet arrived before the error are sent in full. A header that shows the error (errors 2 and 5
to 8) is then taken as the first header of the waiting state, so a start of frame restarts the stream at
once.

The window completed by the most recent pixel or flush header carries the framing-error flag if the error
is seen 1 to 33 cycles after that header and the window is sent. This marks a window whose own packet was
cut (errors 1, 2 and 4), the last window sent before the block stopped on a header that directly
followed it (errors 5 to 8), and a window whose packet was followed directly by a stray word or bad tag
(errors 3 and 4 in cycle 33). When a packet is cut at bin word k, the window that it completes is sent with
bin words k to 31 all zero, as if every tap's counts were zero from word k on, and its closing word is
computed from the words sent. A configuration packet that is cut leaves the pending bank invalid.

A configuration header that arrives within 32 cycles of the header of a cut pixel or flush packet (as the
early header that cuts it, or after the gap that cut it) has its echo start in its normal cycle, before
the cut window's output packet has ended. The echo wins: the cut window's output stops in the cycle before
the echo's header, and its remaining words and its closing word are not sent. The prior words of a window
are judged in cycles 1 to 32 whether or not its raw packet was cut.

The block then sends nothing but configuration echoes until it restarts. Because the first filtered word of
every frame has tag 6, a receiver that counts pixels can realign at the next frame.

Requests that meet
------------------

* Configuration packets and frame starts: a configuration packet changes only the pending bank. Frames
  already started keep their bank, also while their last windows complete in the next frame.
* Configuration during a frame's first line: taken for the next frame.
* Width changes: see Stream states. Without flush packets, the old frame's last W + 1 windows are lost.
* Framing errors with windows in flight: see Errors. Prior words of a window whose raw packet was cut are
  still used for the words before the cut.
* A missing prior: only the temporal tap is affected.
* The SRAMs' single ports (writes of the incoming pixel, bin reads and header fetches) are scheduled so that
  they never meet: every SRAM makes at most one access in every cycle (see the specification). This holds
  for every legal stream and also across restarts and framing errors.

Reset
-----

``rst_n`` passes a two-flop synchronizer. Its output resets synchronously every control register and every
register that drives a port. Data registers that every window loads before it uses them, such as the peak
stage's depth and position, have no reset.

* If ``rst_n`` is sampled low at rising edge t (and was high at edge t − 1), the block is reset from edge
  t + 2 on. Transfers sampled at edges t and t + 1 are lost. ``filt_tvalid`` is 0 in the cycles after edge
  t + 2, so the receiver samples normal output up to edge t + 2 and ``filt_tvalid`` = 0 from edge t + 3.
* If ``rst_n`` is sampled high at rising edge t (and was low at edge t − 1), the first transfer that the
  block accepts is the one sampled at edge t + 2. A transfer sampled at edge t + 1 is ignored.
* After reset the block is waiting, with the reset configuration, and sends nothing until a configuration
  echo or the first window of a new stream.

A reset in mid-traffic or mid-output cuts whatever is in flight without a flag. A low pulse on ``rst_n`` that
no rising edge samples is ignored.
