Design review
=============

The specification was reviewed against the requirements before the RTL was written, in passes on ordinary
operation, on limits, errors and mode changes, and on the budgets. A second reading of the specification
added cases S1 to S5. Every finding below is fixed in the specification, and the last column names the bench
run, test or flow run that covers it. For every serious finding a patch in tests/faults/ takes its fix out
of the RTL, and the sign-off faults check shows that the named runs then fail.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At full rate the next window's weights reached the lanes in the cycle of this window's bin word 31,
       so bins 93 to 95 of every pixel were weighted for the next pixel.
     - serious
     - The weight unit's result is held and loaded into the lanes with the window's first operand (cycle 10
       for cycle 11).
     - workload, every bin against the model; fault lane_weights_early fails all twelve runs
   * - 2
     - Row slots reset at a frame start. With W = 32 and eight lines, frame 2's pixel (0, 11) was written
       into the SRAM that holds a tap of window (7, 10): a read and a write in one cycle on one port.
     - serious
     - The row slot counter and slot offsets run on across frames, and reset only at a restart.
     - workload (two frames back to back); fault row_slots_frame_reset fails workload and seven other runs
   * - 3
     - Narrowing the width from 32 to 16 at a frame start made packets complete two windows each, and the
       first frame after reset was framed with the reset width.
     - serious
     - A width change needs W + 1 flush packets. The width is taken at the start-of-frame header, where the
       window count restarts. A change without flush is a framing error and restarts.
     - random seeds 1 and 2 (narrower and wider frames, change without flush); fault width_change_taken fails them
   * - 4
     - With one pending bank, a configuration packet after frame B's packet 10 overwrote B's settings and the
       last pixel of frame A took B's bin width.
     - serious
     - A pending bank and two frame banks; every window carries its bank index to the peak stage.
     - random, full_width and banks (ten frames with different banks); fault window_bank_current fails them
   * - 5
     - The configuration banks sit behind clock gates, so they kept their power-up values through reset and
       the line width was unknown in four-state simulation.
     - serious
     - The synchronous reset is ORed into every gate's enable whose registers have a reset value.
     - reset run and ``make fourstate``; fault config_gate_no_reset fails both
   * - 6
     - A packet one word short made the next header early, and dropping it shifted every later pixel without
       a flag.
     - serious
     - A framing error lets the windows in flight finish, padded and flagged, and the block then waits for a
       start of frame. A missing prior only zeroes the temporal weight.
     - malformed run (all eight framing errors); fault error_keeps_running fails it and the chaos runs
   * - 7
     - With 7 and 8 delay stages on the two streams, filtered word j took prior word j − 1, and word 0 took
       the prior header as counts.
     - serious
     - Both streams pass eight stages, and the SRAM write data is taken from the seventh.
     - workload with a non-zero prior; fault prior_seven_stages fails all twelve runs
   * - 8
     - The closing word needed 38 bits.
     - minor
     - Two flags, so the payload is exactly 36 bits.
     - interface document; the bench decodes every field
   * - 9
     - M5 straps over the SRAMs break the power layers, and M8 runs parallel to the SRAMs' M4 stripes.
     - minor
     - Straps are only on M8 and M9, and rails and SRAM pins join vertical M9 straps by via stacks.
     - floorplan check (layers); sign-off grid and ir in the first whole run
   * - 10
     - A per-window last-row rule misjudged window (6, 31) of an 8-line frame.
     - minor
     - Row r is last when the packet that would start row r + 1 is a start of frame or a flush packet.
     - workload, window (6, 31) against the model
   * - 11
     - A start of frame in the two cycles after rst_n rises is lost in the synchronizer.
     - minor
     - The interface states the first accepted cycle (edge t + 2).
     - reset run, a header at edges t + 1 (lost) and t + 2 (taken)
   * - 12
     - With one lane per SRAM, the 5-tap cross changes only the weight unit, so it is no size lever.
     - minor
     - 3 x 3 is built, and the first synthesis count corrects the planned size.
     - first synthesis, 25,140 cells (runs/placement.rst, run r1)
   * - 13
     - histogram_interval_cycles over the whole run reads about 35.2, because the first W + 1 packets
       complete no window.
     - minor
     - The figure is the mean spacing from the first output to the last.
     - workload, FIGURE histogram_interval_cycles 33
   * - 14
     - After a flush, the next sequence's first W + 1 packets completed windows centered on flush packets.
     - minor
     - Windows centered on flush packets are not sent, and a start of frame after a flush restarts the stream.
     - random runs, flush followed by a new sequence
   * - 15
     - The output has no header, so a packet cut by a reset can't be framed downstream.
     - minor
     - The first filtered bin word has its own tag.
     - reset and reset_phase runs, reset at every phase of a window
   * - S1
     - After a stray word with no window in flight, the block went silent and resumed at the next frame's
       pixel (0, 0), which looked like the next pixel of the broken frame.
     - serious
     - The first filtered word of a frame's pixel (0, 0) has tag 6.
     - malformed run; fault no_frame_tag fails all twelve runs
   * - S2
     - A lost whole pixel packet caused no framing error and shifted the border rules for the rest of the
       frame.
     - serious
     - A start-of-line or start-of-frame mark that disagrees with the expected column is a framing error, and
       a start of frame then restarts at once.
     - malformed run; fault line_mark_ignored fails it and two chaos runs
   * - S3
     - A configuration packet cut after word 10 left a mixed pending bank, which the next frame took.
     - serious
     - The pending bank has a valid bit, cleared at a configuration header and set after a complete packet.
       A frame start with an invalid bank keeps the previous frame's settings.
     - malformed run, cut configuration packet; fault pending_stays_valid fails it
   * - S4
     - A prior that breaks after its header can't give the window zero temporal weight, because the weights
       were loaded ten cycles earlier.
     - serious
     - From the first missing prior word on, the temporal weight moves to the center. Earlier words keep
       their weights, and the window is flagged.
     - malformed run, prior broken at words 0, 17 and 31; fault prior_break_ignored fails it
   * - S5
     - The first configuration after reset was not echoed, because nothing was sent before the first start
       of frame.
     - minor
     - Configuration packets are echoed in every state; only pixel output waits for a start of frame.
     - reset and malformed runs (echo after reset and after an error)

ECO 1: minimum peak height
--------------------------

The plan of ECO 1 (the change, the specification's new text, the compare in the peak stage's pipeline, the banks,
and the scan and clock hook-up) was reviewed against the requirements before the patch was written. The
reviewer worked a minimum changed between frames while the old frame's windows complete, a cut window, a
missing or broken prior, an all-zero histogram, minimums of 4095 and 1, and a reset in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan put an OR with the no-return flag after the reset logic of ``position_out_q``, so a reset with
       the flag set would load 2047 where the RTL loads 0.
     - serious as stated
     - None needed: the peak stage's output registers have no reset in 1.0, since every window loads them
       before they are used, so the OR in front of the D pin is exactly the patched RTL. The interface now says
       which registers are reset.
     - equivalence of the final ECO netlist with the patched RTL; four-state run of the patched RTL
   * - E2
     - A new flip-flop put into a chain between two flops of other clock leaves, and the new functional paths,
       had no timing step, so a hold miss in shift or at FF could remain.
     - serious
     - Each new flop joins its chain behind a flop on its own clock leaf and takes over that flop's link, so
       1.0's hold cells stay in front of the next flop. Setup and hold of the new paths are repaired before the
       route and again on extracted wires, to 10 ps of hold.
     - sign-off slack in func and shift at SS and FF; scan shift simulation of every chain
   * - E3
     - The plan gave the peak copy's load as cycle 10 in one place and 12 in another. At cycle 10, two windows
       33 cycles apart would give the first the second's minimum.
     - minor
     - The specification gives cycle 12, held from cycle 13 to the next window's cycle 12, sampled at the end
       of cycle 45.
     - minimum run, cases b1 and b2 (pixels (1, 0) and (1, 1) back to back across a minimum change); fault
       eco1_minimum_no_copy
   * - E4
     - A cut window followed at once by a restart might reload the window's settings before its closing word.
     - minor
     - None needed: the window register loads only at the start of a window that will be sent, and a restart
       sends none for W + 1 packets. The specification says so.
     - minimum run, cases f1 and f2 (restart into a bank with another minimum and bin width)
   * - E5
     - New flops joining the nearest chain would lengthen a few chains by 20 to 40 flops and break the balanced
       chains.
     - minor
     - Each new flop joins a chain that is still short: one chain of 693 flops and seven of 692.
     - floorplan check on the routed ECO block; scan shift simulation
   * - E6
     - The plan did not say where the new clock gate's test enable goes; at 0 the twelve word-19 flops would
       not shift.
     - minor
     - The test enable is on ``scan_en``, at the nearest leaf of its buffer tree.
     - scan shift simulation through the chains that hold the word-19 flops
   * - E7
     - Legalization on a database that holds fill finds no free site.
     - minor
     - The ECO removes fill and decaps first and fills again after routing.
     - ECO run; sign-off placement, DRC and LVS
   * - E8
     - The plan had no sign-off configuration of its own.
     - minor
     - signoff/inanga_hdn_eco1.toml: the same limits, the patched design, a [frozen] table on 1.0's final
       layout and the ECO's goals.
     - make eco-signoff
   * - E9
     - The verification plan left out cases that the plan itself claims: minimum 1 and 4095, a cut window,
       missing and broken priors, cut configuration packets, and E3 and E4.
     - minor
     - Named cases a to g of the minimum run.
     - minimum run, which fails a case that saw no window of the kind it must produce
   * - E10
     - Wording: no position exceeds 1520, a height of 4095 needs no saturation, a depth of 0 is also a return,
       and a host that leaves garbage in word 19 now changes the output.
     - editorial
     - Fixed in the interface document and the integration notes.
     - none

ECO 2: spare cells
------------------

ECO 2 had no separate plan review. The findings below came up while its stage and checks were brought up
(runs/eco2.rst), from failing runs and from reading the checks against a block with spares. Each has a fix
and a test.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Each tie net had the name of its tie cell, and sign-off's netlist reader refuses a net and a cell of
       the same name, so equiv, rtl and frozen could not run (run e6).
     - serious
     - Tie nets are named ``spare_<island>_low_<k>``.
     - sign-off equiv, rtl and frozen on the 1.2 netlist; the spare check's naming rule
   * - S2
     - The spare flip-flops' tied clock pins are unclocked registers to the timer, so the flow check failed
       on the 1.2 database.
     - minor
     - The flow check counts unclocked pins of ``spare_`` flops apart and fails on any other.
     - ``make test-eco2-check-flow`` (1.2 database, constraints without a clock)
   * - S3
     - The clock check took the mean arrival over every register, which is ``-inf`` once a clock pin is tied.
     - minor
     - Spare flops are left out of the clock check and counted.
     - clock check on the 1.2 database in ``make eco2-checks``
   * - S4
     - A spare flip-flop is a scan flop, so a chain could take one in, and the chain trace would then count it
       as a chain flop.
     - serious
     - The chain trace, the floorplan check and the netlist view check fail on a spare on a chain.
     - ``make test-spare-scan-checks``; the spare check's scan item
   * - S5
     - Routing the tie nets may move wires of 1.1 anywhere, which the goal alone would not show.
     - minor
     - The spare check fails if a 1.1 net whose wiring changed has no wire on M1 to M3 within 0.1 um of a
       spare; the goal bounds the count.
     - ``make test-check-spares`` (rerouted case); sign-off goals
   * - S6
     - Every make call rewrote the patched source copy, which the sign-off runs of 1.1 and 1.2 read while
       the checks of the other levels run beside them.
     - serious for the release run
     - The copy is made in a folder of its own and replaces the old one only if it differs.
     - release run s12, in which checks and sign-offs ran side by side
   * - S7
     - No fix has been made with the spares, so a spare's timing and the metal-only flow are untried.
     - open
     - None yet; the integration notes give the flow.
     - none

ECO 3: the missing second peak, in metal only
---------------------------------------------

The plan of ECO 3 (the RTL change, the gates of the fix in ``eco3/cone.tsv``, the choice of spares and the
metal-only stage) was read against the interface document, the 1.2 netlist and a timing report of the 1.2
database before the stage was written. T1 to T8 came from that reading. T9 and T10 came from the first trial
of the stage (runs/eco3.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A zero height stands for "fewer than two maxima" only if no local maximum can have height 0.
     - serious
     - None needed: a maximum is higher than its left neighbour, and the left neighbour of bin 0 is 0, so its
       height is at least 1. The RTL comment and the interface document say so.
     - minimum run (second-peak part), all-zero histograms and single maxima in bins 0, 50 and 95
   * - T2
     - Equal heights: a second maximum that ties the first must still count as present.
     - minor
     - None needed: the rank keeps the lower bin, and the held second then has the tied height, not 0.
     - minimum run (second-peak part), a second peak tying the first and a third tying the second
   * - T3
     - The scan flops have only QN, so the gates see the held bits inverted; a fix written for true bits
       would force 0 instead of 127.
     - serious
     - The cone reads QN and each bin bit is a NAND of its inverted bit and "second present".
     - the ECO's equivalence proof; sign-off equiv and rtl on the ECO 3 configuration
   * - T4
     - Forcing 127 at the output register would need a flip-flop to carry the flag down the pipeline.
     - minor
     - The force is at the D pins of the first final register (``second_bin_final_q``), which loads from the
       held second peak in the same cycle as before, so no flop is used.
     - minimum run; the ECO's equivalence proof
   * - T5
     - The east island holds 6 NAND2, and the cone needs 14 two-input NANDs.
     - minor
     - AOI22 and OAI22 spares with their input pairs shorted act as NAND2. The island has no NAND2, AOI22 or
       OAI22 left afterwards.
     - the spare check's count by type on 1.3
   * - T6
     - The twelve height nets and seven bin nets gain 30 to 60 um of wire, which slows their paths into the
       peak ranking.
     - minor
     - None needed: their worst setup slack on 1.2 was 378 ps.
     - sign-off slack on 1.3
   * - T7
     - One AOI22x1 drives the "second present" net into 14 input pins.
     - minor
     - None needed: the net stays inside the island (about 5 um), and its slew is inside the limits.
     - sign-off electrical check; the stage's net table
   * - T8
     - The new paths end on registers whose hold slack was 28 ps with one inverter in the path.
     - minor
     - None needed: the cone only lengthens them. The stage stops on a hold miss at a new path, since hold may
       be repaired only with spare buffers or inverter pairs.
     - the ECO 3 stage's path report; sign-off slack at FF
   * - T9
     - The old D nets lose their load, so their wires end on a pin of another net, a short, unless they are
       routed again.
     - serious
     - Every net whose pins change loses its wires and is routed again.
     - sign-off LVS and DRC on 1.3
   * - T10
     - Routing the old D nets again removes their wires on M5 to M7, so those masks change however the new
       nets are routed. A trial that barred M6 and M7 to the new nets still changed them, and moved two more
       nets.
     - minor
     - The [frozen] table keeps V7, M8, V8 and M9, the power grid's layers.
     - sign-off frozen on the ECO 3 configuration
   * - T11
     - A tie net can lose every input; its tie cell then drives nothing.
     - minor
     - The cell stays as an idle spare tie, and the spare check lists it.
     - the spare check on 1.3
   * - T12
     - Once the east island's NAND2, AOI22 and OAI22 spares are used, the east units have none of those types
       within 84 um.
     - minor
     - Stated in the specification and the integration notes, which give the nearest islands left.
     - the spare check's distance item on 1.3
   * - T13
     - A model error in the new rule would hide the same error in the RTL.
     - minor
     - The minimum run states the field's value for each of its 94 second-peak windows and checks it, as well
       as comparing with the model. It fails unless both 127 and a present second peak in bin 0 occur.
     - minimum run; fault eco3_second_missing_kept
   * - T14
     - The interface said that a minimum peak height of 0 gives exactly the output of release 1.0, which is
       no longer true for the second-peak field.
     - editorial
     - Fixed in the interface document and the integration notes.
     - none

The 1.25 GHz grade
------------------

The plan of the grade (the specification's section on it, with the base measurement of run g0 and the closure
plan) was read against the requirements, the grade's limits and its SDC files before the grade's layout was
built further. The reading worked the port budgets, hold at FF, the drop and the shift mode through at 800 ps.
G1 to G10 came from it. G11 and G12 came from the grade's first two whole sign-offs (runs gs1 and gs2).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan gave WNS +19.5 ps at global route, while its class table showed +18.7 ps for the multipliers.
     - editorial
     - The class table is timed in a session of its own after global routing again, so it differs from the
       stage's own figure by about a picosecond. The specification says so.
     - the run record's tables name the session of each figure
   * - G2
     - At 800 ps the stream ports keep 302 ps (raw), 347 ps (prior) and 392 ps (filtered) inside the block,
       against 443, 488 and 533 ps at 1.0625 GHz, and the plan's input-port row was ``scan_en``, which sign-off
       does not time, so nothing showed the raw and prior budgets met.
     - minor
     - The specification gives the budgets at 800 ps, and the class table separates the stream ports from the
       scan ports.
     - sign-off slack on the grade (port paths in both modes); path classes of every run
   * - G3
     - The output row left about 145 ps of the filtered budget unexplained, and the plan gave no offset of the
       port registers from the mean clock arrival.
     - minor
     - None needed in the design. The clock check reports every port register's offset (at most 9.9 ps in run
       g1, limit 30 ps), and the specification gives them.
     - ``make grade-checks`` (clock); sign-off clocks
   * - G4
     - ``scan_en`` is held by case analysis in both sign-off modes, so its paths to the scan flops and the
       clock gates' test pins are timed only by the flow, at the 190 ps budget.
     - minor
     - None in the constraints: shift runs at 10 ns, and capture after shift is not an at-speed mode of this
       block. The flow times ``scan_en`` with the functional period and repairs it, and the integration notes
       say that the top must deliver it within 190 ps of the clock, as for 1.0.
     - the flow's timing at global route and after routing (``scan_en`` free)
   * - G5
     - Figures through the SRAMs rest on a typical-only view with a 10% derate.
     - minor
     - They are marked as estimates in the specification and the run record, as for 1.0.
     - none beyond sign-off slack
   * - G6
     - More SLVT cells make short paths faster, and hold at FF had no figure in the plan. Hold buffers on the
       arithmetic endpoints could take setup slack that is only about 20 ps.
     - minor
     - The flow repairs hold after the tree and at global route with a 5 ps margin and then repairs setup
       again after routing. The run record gives hold at FF in both modes from sign-off.
     - sign-off slack at FF, both modes
   * - G7
     - The plan said that sign-off checks the SLVT share; no sign-off limit covers it.
     - minor
     - Corrected: only the project's target check holds the share to 32%, and ``make test-check-targets`` shows
       it failing on a layout with too many SLVT cells.
     - ``make grade-checks`` (targets)
   * - G8
     - At 84 um a spare gate costs about 95 ps (wire and x1 gate), which most arithmetic paths of the grade
       can't give, since they close with about 20 to 30 ps.
     - minor
     - The distance rule is kept as the plan of release 1.2 states it. The specification states which path
       classes can take a one-gate spare fix at 800 ps.
     - the spare check on the grade
   * - G9
     - The bench's clock is 941.176 ps by default, so a power run at that period would give the activity of
       the 1.0625 GHz grade.
     - minor
     - None needed: sign-off runs the workload at the SDC's period, and its command line passes
       ``+period_ns=0.8`` to the bench, which reads it (run gs1).
     - sign-off power on the grade
   * - G10
     - The plan kept a Booth-recoded multiplier in reserve without its cost, and a recoded 12-bit count needs
       21 bits and 27 more flip-flops a lane.
     - minor
     - The reserve is removed from the plan, since no class needed a change of structure.
     - none
   * - G11
     - The 1.0 floorplan places the pins by the netlist's connections, so the grade's own netlist moved 130 of
       the 139 signal pins and broke the drop-in.
     - serious
     - The grade's floorplan places every signal pin from a table taken from the 1.3 DEF (1g25/pins.tsv), and
       ``make grade-pins`` checks that the table is its generator's output.
     - sign-off frozen (pins, pin order) on the grade
   * - G12
     - Static drop at 800 ps: the tree put a cluster of clock cells (a clock gate, its tree's root buffer, two
       trunk buffers and five SRAM clock buffers) at the end of a channel row, 9 um from the row's only VSS
       stack, and the rail alone added 11 mV. VSS dropped 3.28% against 3% (run gs2).
     - serious
     - Above the lanes the channel rows are cut to the span within 5 um of a via stack of each net, before
       the taps, and the grid stage checks every such row against the real straps.
     - sign-off ir on the grade; the grid stage's row check

The compact derivative
----------------------

The plan of the derivative (the specification's section on it) was read against the requirements, the
derivative's limits and the budgets before its channel widths were fixed, which gave C1 and C2. Once the
section held the base measurement and the designed floorplan (runs c0 and c2), one reader read it again for
faults at the budgets: band capacity, channel routing, the SRAMs' pin access, the drop with fewer bumps, hold
at FF and spare distances in the new outline. That gave C3 to C8. C9 to C11 came from the derivative's first
layout and its first whole sign-off (runs c1 and cs1).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Channel width set without the supply straps. With 1.6 um M9 straps, VDD and VSS in turn every 5 um, a
       channel narrower than about 10.6 um has rows that no strap of one net crosses, and a wider one meets
       both nets only by chance, as in the 1.25 GHz grade's run gs2 (VSS 3.28% at a row end 9.1 um from its
       only stack).
     - serious
     - Each channel is set on the straps: its rows start within 0.40 um east of a strap centre and end west of
       the centre 10 um on, so every site lies within 5 um of a stack of each net (specification, the compact
       derivative, Floorplan).
     - the grid stage's row check (``compact-channels``), seen failing on a channel moved 2.48 um east
       (``make test-compact-channels``); sign-off grid and ir
   * - C2
     - Room for logic overstated. The band under the bank and the strips beside it lose rows to the halo and
       to the M8 straps, and the units kept west and east of the bank in 1.3 could spill into the band, which
       already carried the most wire.
     - serious
     - The specification counts the rows by region after the halos and the M8 bands, against the cell area
       placed there, and names the units in each. The base layout went to global route before the channels
       were fixed (run c0: no overflow, 84 gcells over the adjusted capacity, 82 of them in the band and at
       the foot of the side strips). The side units take 1,059 um2 in 1.3, not 3,000, and no unit moves into
       the band.
     - ``make compact-room``; the congestion map and overflow of runs c0 and c3 in the run record
   * - C3
     - Spare distance held by the placement, not by the plan. In run c2 the worst logic cell lay 82.7 um from
       a spare, and free sites at the third channel's mouth (199.6, 77.6) lay 84.8 to 88.1 um from one, so a
       later fix placed there would have broken the 84 um rule.
     - moderate
     - The third channel's island moved from y = 160 to 140 um. The reach is measured from every row site,
       not only from the cells that stand (run c4: worst 80.0 um, for BUF, at the block's north-east corner).
     - ``make compact-spare-reach`` on every routed block, seen failing on c2 and on an island moved 20 um
       north (``make test-compact-spare-reach``)
   * - C4
     - Rail reach outside the channels. In run c2 the lone SRAM's lane strip, which holds lane 0, ended
       9.0 um from a VDD stack, because its rows stopped short of the strap at 29.16 um. The rows at the core's
       west and east ends lie 7.0 um (VDD) and 8.2 um (VSS) from a stack.
     - moderate
     - SRAM 0 moved to 31.10 um, so the lane strip's rows end on the VDD strap, and the row check covers the
       lane strip. The core's ends stay as in 1.3 (7.0 and 8.0 um there), which its sign-offs passed; the
       specification says so.
     - the grid stage's row check, which failed on c2's grid and passes on c3's; sign-off ir
   * - C5
     - The section gave the band as 30 um high against 56 um in 1.3, counting the core margin as room. It has
       28.1 um of rows (104 rows), against 54.0 um.
     - minor
     - The text gives the rows.
     - ``make compact-room`` (row areas)
   * - C6
     - The section said four fifths of the room beside the bank go west, but the share is taken of an
       estimated bank width, so the placed split differs (28.1 and 11.2 um in c2).
     - minor
     - The text gives the measured strips (28.9 and 11.2 um in c3).
     - ``compact/room.py`` prints the bank's edges
   * - C7
     - The unit column counted only named cells, about half the cell area. By fan-in, 62% of the peak stage
       lies in the band's east end, as in 1.3, while the settings said the band took the egress. Five of the
       88 gcells over the adjusted capacity in c2 were not accounted for (over SRAMs 0 and 8).
     - minor
     - The table says what it counts, the peak stage's compares are placed in the band's east end in the
       text and the settings, and the congestion count covers every gcell.
     - ``make compact-room`` and ``compact-measure``
   * - C8
     - Runs c0 to c2 had no record, and the integration notes did not cover the derivative. The drop was
       computed with the chip's bump grid on the block's origin; at other offsets each net gets between 36
       and 70 source points instead of 44 and 36.
     - minor
     - The run record and the run table give every run. The integration notes give the derivative's pins,
       bumps and drop, and ask for the block's origin on the bump grid or a new drop analysis.
     - runs/compact.rst; sign-off ir at the chip's real alignment (not run here)
   * - C9
     - Where an SRAM's halo cut an M9 strap, the grid had a narrower M8 to M9 via beside the centre, and the
       M8 bridges added the full via on top: 896 cut shorts and spacing faults on V8 after detailed routing
       (run c1).
     - serious
     - The narrower via gives way to the full one (compact/flow.patch, grid stage).
     - the router's DRC count and sign-off drc
   * - C10
     - Timing repair at placement removed the buffer of one scan output, and the tree stage, which moves
       chain ends ahead of those buffers, stopped (run c1).
     - moderate
     - The scan output buffers are kept from repair, and released only while the tree stage rewires the
       chain ends.
     - the tree stage stops on a missing buffer; ``scan-shift`` through every chain
   * - C11
     - The east strip is narrower than a strap pitch, so the grid's M8 straps stopped short of the
       outermost M9 straps, and the VSS strap at 294.16 um reached M8 nowhere. The project's grid check failed
       on it and VSS dropped 2.87% at the east edge (run cs1).
     - serious
     - The M8 bridges reach over the outermost M9 straps of their net (VSS 1.63% in run c2's ir check).
     - ``check-floorplan`` grid items; sign-off ir

The low-power derivative
------------------------

The plan of the low-power derivative (the specification's section on it) was read against the compact
derivative's tree stage, the SRAM view and the bench's limits before any RTL was written, which gave P1 to P4.
They concern the flow and the measurement, not the RTL's function, so each is covered by a check of the
project that is seen to fail on a bad input, or by the power runs, rather than by a fault patch. Once the
section described the first signed-off layout (l4), one reader read it against the RTL, the bench patch, the
checks, the flow patch and the layout's logs, which gave P5 to P12.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The tree stage cuts the new gate out. It disconnects every SRAM clock pin before the register tree is
       built and hangs it again through a BUFx8 chain from an ungated tree net, so a gate at the pin would be
       left driving nothing, CI (which runs the flow only to placement) would stay green, and sign-off would
       find the netlists different at the SRAM clock pins, or the saving would vanish.
     - serious
     - The gate stands at the source end of the chain. The tree stage takes the gate off the clock with its
       SRAM, hangs the gate on the tap, times the arrival at the SRAM's pin, and keeps the gate, the chain and
       their nets from repair (specification, the low-power derivative, Layout).
     - ``make lp-sram-clocks`` after the tree stage and on the routed block, seen failing on an SRAM hung on
       the ungated tree (``make test-lp-sram-clocks``) and, on layout l3, on a repair buffer in SRAM 5's
       chain; sign-off equiv and rtl; each SRAM's power on the sensor-rate run against its counted edges
   * - P2
     - A gate at the pin can't drive it. The wrapper's ICGx1 into the pin's 25 fF gives about 270 ps of slew
       and 130 to 145 ps of delay at SS, against sign-off's clock-pin slew limit and the view's 227 ps.
     - serious
     - The gate drives the chain, and a BUFx8 repeater drives every SRAM clock pin. The gate is an ICGx3,
       since it drives the chain's first wire.
     - the slew at every SRAM clock pin in ``lp-sram-clocks`` after the tree stage and after routing (run
       record); sign-off clocks and electrical
   * - P3
     - The sensor-rate run can't be added as a run. The bench has the twelve runs that sign-off allows, all
       locked, and an unknown test name ends in BENCH FAIL. Made the workload, the sensor-rate run would judge
       the drop at lower power and read the interval goal from a slower run.
     - serious
     - The sensor-rate variant is a plusarg of the workload run (``+sensor_rate``), added by the level's bench
       patch, which only adds lines. The level's configuration keeps the sustained run for power, drop and
       goals, and the sensor-rate power is sign-off's power check run alone with the variant.
     - ``signoff run --only lock,design,bench`` with twelve runs (CI); ``make lp-bench-patch``, seen failing
       on a patch that changes a locked line; the variant's power runs on both layouts (``make
       lp-sensor-power``)
   * - P4
     - The bench overstates the saving. Even at full rate its SRAMs are idle in about 16% of the cycles
       (taps outside the image, header slots, the first W + 1 packets, flush packets), a larger share than in
       the sensor's 182 x 240 frames. Totals also move with the rebuilt tree.
     - serious
     - The saving is taken from the SRAM, gate and chain rows of the power report by instance, against the
       clock edges counted at each SRAM in each run, and scaled to the sensor's frames; both figures are
       given.
     - ``make lp-clock-checks`` (edge counts of every run), ``make lp-power-targets`` (seen failing with the
       layouts swapped), power by instance on both runs and both layouts in the run record
   * - P5
     - The section said each gate hangs near its SRAM's lane. Five of the nine gates hang on a first-level
       tree net with six repeaters, the search's limit, and two stand a channel away from their SRAMs. Their
       clock arrives at 119 to 228 ps against a mean of 349 ps at the registers. The SRAM input pins were the
       worst hold endpoints at every flow stage, on a typical-only SRAM view; on sign-off's extraction the
       worst is ``u_sram_0_1`` ``wd_in[1]`` at +8.8 ps at FF (3.0: +20.6 ps).
     - serious
     - The section describes the built structure (taps up to five levels above the lane's gate, one to six
       repeaters), and the run record gives each gate's tap, place, arrival and enable slack, and each SRAM's
       worst input hold at FF on sign-off's extraction.
     - ``make lp-compare`` (run record); sign-off slack, whose worst hold is elsewhere (+5.2 ps)
   * - P6
     - "A full cycle ahead of the gate" was wrong in the layout: the gate's clock is about 240 ps early, so
       the enable has about 600 ps. The test enable of every gate is timed only by the flow, since sign-off
       holds ``scan_en`` constant in both modes.
     - moderate
     - The section gives the enable's budget and says which check times each pin; the 190 ps budget of
       ``scan_en`` stands in the integration notes as for 1.3.
     - sign-off slack (clock-gating checks of the nine gates); the enable slack in ``make lp-compare``
   * - P7
     - The scan paragraph gave a wrong reason for opening the gates in shift and left out the gates' test
       coverage: the SRAMs are black boxes to scan, so a gate stuck open or closed is not seen by the chains.
     - moderate
     - The section gives the reason (every gate has its test enable on ``scan_en``) and says what sees each
       fault: stuck closed fails every bench run, stuck open only shows in power and in the project's
       assertions. No production test covers a gate stuck open; this stays open.
     - ``make test-lp-clock-checks`` (a gate always open), bench runs (a gate never open)
   * - P8
     - The estimate for the sensor's frames took the header slots at 1.3% of the SRAM cycles, where six of the
       nine SRAMs are idle in that slot (2.0%), and assumed a restart every frame.
     - moderate
     - Corrected to 2.6 to 3.1% idle at full rate, with and without a restart, 9.4 to 9.5 mW gross, and the
       net effect of the new tree given from the measured runs.
     - the edge counts of ``make lp-clock-checks`` (header share 2.1% in the bench)
   * - P9
     - The only sensor-rate measurement was of an earlier layout, and the power targets stood in no document.
     - moderate
     - The section states the three targets once; the release run measures the released layout on both runs
       and checks them.
     - ``make lp-sensor-power`` and ``make lp-power-targets`` in the release run
   * - P10
     - About 24 mW of SRAM clock power now stops and starts at every line gap of the readout, a step that the
       static drop check cannot see.
     - moderate
     - The integration notes give the busy and idle power of the block and the step; the chip's supply
       analysis must take it. Not analysed here.
     - not run (no dynamic drop analysis in the project)
   * - P11
     - Without the unit regions, the compact derivative's floorplan text no longer held: the east strip is
       empty and the units lie elsewhere.
     - moderate
     - The section gives where each unit lies and the room table of the released layout.
     - ``make lp-room``; the spare check from every logic cell
   * - P12
     - The leaf buffers' text quoted 35 to 60 ps early for release 3.0, which was the derivative's first
       layout, and gave no resulting skew.
     - minor
     - Corrected, with the leaves buffered in the released layout and the skew on the flow's extraction and
       at sign-off.
     - ``check-clock``; sign-off clocks

The wide-memory derivative
--------------------------

The plan of the wide-memory derivative was read against the requirements, the released line buffer and its
specification, the low-power derivative's record and the 256 x 256 SRAM's views, with the storage mapping
checked by script for every width from 3 to 184, which gave W1 to W6. The specification's section on the
derivative was then read by one reader against the requirements, the plan and the interface, with the mapping
and a cycle model of the schedule run by script, which gave W7 to W10. Both came before the derivative's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The last row of a pixel can't be written among the next packet's reads. Fed from the seventh delay
       stage, row 4 of pixel n is complete only in cycle 41, the cycle in which a packet that follows back to
       back reads row 0 of the same pixel (tap (+1, 0)) from the same SRAM. Any fixed later write cycle meets
       the same read after a gap of that many cycles.
     - serious
     - Every write of a pixel ends by cycle 40 and misses its SRAM's tap reads (8, 14, 21, 28, 35). The write
       row register is fed from the raw delay line's second stage and writes in cycles 10, 17, 24, 31 and 36.
     - ``make wide-schedule``, back to back and with every gap up to 40 cycles, seen failing with row 4
       written in cycle 41 (``make test-wide-schedule``); the unit testbench; the bench assertion on write
       cycles; the sustained run
   * - W2
     - A header fetch overwrites a row register. Every lane's row register is in use from cycle 10 to 41, and
       a fetch must end by cycle 32. A fetch of (l − 2, c + 1) in cycle 12 from the SRAM that holds tap
       (0, −1) would give bin words 4 and 5 of that tap from the fetched pixel.
     - serious
     - Only the tap's five reads load the row register. A fetch's header goes from the read data to the header
       registers, in cycle 9 of the schedule.
     - ``make wide-schedule``, seen failing on a fetch into the row register; the bench assertion that a row
       register loads only after its tap's read; the unit testbench
   * - W3
     - Four lines are in use at a line wrap, not three. At W = 16, packet (3, 0) completes the window of
       (1, 15) and reads (0, 14) from SRAM 6 at place 1. If line 3's base replaces line 0's when line 3
       begins, the read goes to place 7, which holds no pixel of line 0.
     - serious
     - One base for each SRAM and each of four lines.
     - ``make wide-schedule`` at every width, seen failing with three bases; unit testbench widths 3 to 10
       and 177 to 184
   * - W4
     - The area estimate used a routed cell area where the rule asks for the synthesized scan netlist. By the
       rule the outline is 42 steps, not 43, and then the core is 177.12 um high against 176 um for two
       stacked SRAMs with halos.
     - minor
     - The basis is named (the synthesized scan netlist). The step count comes from the first synthesis and
       is fixed at the RTL freeze.
     - the outline table of the first synthesis (run record); the floorplan check
   * - W5
     - The south pins can't keep their spacing and lie clear of the stacks. Nineteen pins at the released
       spacing span 119.7 um, and about five fall under each pair of stacks.
     - minor
     - The south pins keep their order and may take a new spacing, which the interface gives.
     - the floorplan check of pin edges; the routed pins against the derivative's pin table and its order
       against release 3.1's on every edge (run record)
   * - W6
     - The unit testbench widths missed the residue W mod 8 = 2 (W = 10 or 178), at which a line's first
       pixel is written into the SRAM that holds the wrap window's tap (l − 3, W − 1) at its last read.
     - minor
     - Every residue of W mod 8 at both ends of the range (3 to 10 and 177 to 184), and 31 to 33.
     - the unit testbench
   * - W7
     - The section gave no cycle for any change of the shared state. At W = 32 packet (5, 10) is cut at bin
       word 31 by a restart header in its cycle 32, and its row 4 reads in cycle 35 are still needed for bin
       words 27 to 30 of window (4, 9). A restart's clear seen by those reads moves them from places 13 to 21
       to place 1, which holds pixels of line 0. A pointer that advanced only with the last write (cycle 36)
       would give the next line's base, loaded at the next packet's take, a place too few, and at W = 32 pixel
       (1, 4) would overwrite (0, 31) while four windows still read it.
     - serious
     - Every place of a packet is fixed at its take (cycle 1) and held. Bases load, the written place is
       taken and the pointer advances in that order at the take, and a restart's clear leaves the places
       already fixed.
     - the unit testbench's cuts at every bin word followed at once by a restart, and flush followed at once
       by a restart; ``make wide-schedule``; the sustained run
   * - W8
     - The bench's frames of 8 lines (and the sensor's 240) give the same 3 l mod 8 and l mod 4 whether or not
       the line count restarts at each frame, so the fault of finding 2 would pass every run. At H = 6,
       frame 2's first line would replace the base of frame 1's line 4 while windows (5, 0 to 31) and (4, 31)
       still read it.
     - minor
     - Frames of 2 to 8 lines, back to back, in the schedule check and the unit testbench.
     - ``make wide-schedule``; the unit testbench
   * - W9
     - The section named no streams for the schedule check and the unit testbench and dropped W6's widths.
     - minor
     - Both streams are listed in the section.
     - the logs of both checks, which name the streams that they ran
   * - W10
     - The interface said the pins keep their spacing in every release and had no entry for the derivative,
       so W5's fix was not written down. The section also dropped the plan's outline rule, floorplan and power
       estimate.
     - minor
     - The section gives the outline rule, the floorplan and the power estimate as estimates, and the
       interface gives the derivative's pin positions at the RTL freeze.
     - the floorplan check; the outline table at the RTL freeze

Release 4.0 hand-off reading
----------------------------

Before the release run of 4.0 the README, the closure records (runs/release_4_0.rst) and the integration notes
were read as an integration engineer would read a hand-off, against the sign-off report of run ws3, the views
and the project's check outputs, with 26 figures checked against the reports (all agreed). The findings and
what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - finding
     - severity
     - fix or reason it stays open
     - covered by
   * - H1
     - Every power figure and the saving against 3.1 rest on SRAM views that charge a 256-bit access what they
       charge a 39-bit one, and the README and the integration notes did not say so; the read-cycle current
       rests on the same views. The ceilings were set after the first full pass had been measured.
     - serious
     - The README, the integration notes and the specification state the views' equal access energy, the break-
       even factor of about 6.5 and that the ceilings came after the first measurement; the chip must budget
       power again from the real macro.
     - ``make wide-power-targets`` (break-even factors); runs/release_4_0.rst, Power at both rates
   * - H2
     - The README called DRC clean, while sign-off's drc check ran its deck on 107 of the die's 532 windows and
       left 47,305 markers in 15 stock rules unjudged.
     - serious
     - The README and the integration notes give what the check ran. The window count and the unjudged rules
       are sign-off's own choice and stay as it reports them.
     - sign-off drc (ws3 and the release run)
   * - H3
     - The README's equivalence cell said proved with no unknown left free, while sign-off's rtl check leaves
       620 of 27,141 compare points to random cycles and the project's proof holds ``scan_en`` at 0 with the
       SRAMs as boxes.
     - moderate
     - The cell names ``make wide-equivalence`` with its assumptions and the rtl check's limit.
     - ``make wide-equivalence``; sign-off rtl
   * - H4
     - The integration notes did not state that the chip must deliver ``scan_en`` within 190 ps, although it
       now reaches sixteen clock gates and only the flow times it.
     - moderate
     - Stated, with the flow's worst slack of +130.4 ps to SRAM 4's gate.
     - ``make wide-classes`` (scan inputs)
   * - H5
     - No test patterns, coverage or memory self-test, and the row registers capture unknowns from the black-
       box SRAMs, were not told to the test integrator.
     - moderate
     - Stated in the integration notes. Patterns and coverage stay open, since the project runs no ATPG.
     - open
   * - H6
     - The floorplan depends on the macro's LEF (height, pin edge, orientations, the lower SRAMs' 0.024 um
       offset), which the notes did not say.
     - moderate
     - Listed under what an integrator must not assume.
     - the floorplan check
   * - H7
     - CI had not run since the tool layer's SRAM setting, the drop estimate's change and the scan chain order,
       which the release run rebuilds for all eight levels.
     - moderate
     - CI run ci18 passed on commit 91cd01b; the release commit changed only documents and the pending
       file after it.
     - ``make ci`` (ci18)
   * - H8
     - The views in the build folder name commit bde396e-dirty.
     - moderate
     - Stays until the release run, which writes the views again from a clean checkout of the release commit
       with its manifest.
     - ``make wide-views`` in the release run
   * - H9
     - The notes gave no supply current, leakage or line-gap step for 4.0, and the bump model's dropped VSS row
       at y = 180 um, the east VSS column's overhang and the south pins' old spacing were unclear.
     - moderate
     - Current (59 mA), leakage, the 14 mW step and the bump rule are given; the old spacing is no longer
       quoted.
     - sign-off power and ir
   * - H10
     - The run record put each SRAM's clock target 60 ps ahead of its row register, where the check takes the
       earlier of its earliest input register and its row register's mean.
     - minor
     - Corrected.
     - the project's clock check
   * - H11
     - The drop estimate's comparison named a clock buffer as ws3's worst VSS point, carried over from ws2; at
       ws3 it is a logic cell at (21.5, 175.0) um.
     - minor
     - Corrected.
     - sign-off ir
   * - H12
     - Stale text: the run record promised a release run section before it existed, the README counted six
       releases and seven sign-offs, the release table lacked 4.0, and the general notes call signoff/pending
       empty while it holds the derivative's record row.
     - minor
     - Corrected, and the release run's section, the release table row and the empty pending file come with the
       record commit.
     - the release run
   * - H13
     - The README's source column for scan and equivalence named no 4.0 target, and no kept log shows wf6's 17
       project checks.
     - minor
     - Sources added; the release run's log keeps the checks' summary.
     - ``make wide-checks``
   * - H14
     - The views: the LEF's ``clk`` pin is USE SIGNAL, the Liberty cell's area is the cells' and not the die's,
       the SDC clock is named ``core`` and writes the SRAM derate twice, and the LEF's obstructions cover every
       layer over the whole block, the M9 supply pins included.
     - minor
     - Stays open: the views are made as for releases 1.0 to 3.1, whose integration notes describe the same
       abstract, and a change would touch every level.
     - open
   * - H15
     - The specification set release 3.1's SRAM group (50.00 mW) beside its total (60.89 mW), which reads like
       its sensor-rate total of 50.2 mW.
     - minor
     - Reworded.
     - none needed

Noted without a fault
---------------------

The peak stage's edge cases (a plateau, bins 0 and 95, a zero three-bin sum) have exact rules in the
interface document. The lane and delay-line clock gates follow the pipeline's own valid bits. The stock
ASAP7 platform marks the scan flip-flops and clock gates as don't-use, which the flow lifts. The SRAM has
only a typical timing view, so every path figure through it is an estimate.
