Integration notes
=================

Inanga-HDN is delivered as a routed flat block on ASAP7. This page gives what the chip integration needs
beyond the interface document: the neighbors' duties, the clock and reset, the timing budgets and the views.

Neighbors
---------

The raw stream comes from the stacked-die receiver, the prior stream from the frame store, and the filtered
stream goes to the depth post-processor on the east and back to the frame store. Two copies of the block
serve the two halves of the array, each with 180 columns plus a two-column overlap (W = 182).

The frame store must send the prior packet of a window's center pixel in the same cycle as the raw header
that completes the window (see the interface document, The prior stream). The prior header's peak bin and
amplitude are the frame store's to choose; the closing word gives the refined peak as p / 16 bins. The
post-processor and the frame store count pixels from the first filtered word
with tag 6, which marks pixel (0, 0) of every frame, and must restart their count on it. Configuration
echoes (tag 2 header) are not pixels.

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

Pins and power
--------------

Both input streams are on the west edge, the filtered stream on the east edge, and clock, reset and scan on
the south edge. Signals use M1 to M7. The supply pins are the block's vertical M9 straps, VDD and VSS,
which the chip grid must feed at its bump pitch.

Views
-----

``make signoff`` builds the GDS, LEF, Liberty, scan netlist, SPEF and the SDC of both modes. The SRAMs
have only a typical timing view, so every path figure through them is an estimate.
