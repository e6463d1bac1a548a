ECO 1: minimum peak height
==========================

ECO 1 adds the minimum peak height of configuration word 19 to the routed 1.0 database, as the specification
describes (ECO 1: minimum peak height). This record gives the patch, the runs that made the ECO stage work,
and the figures of the ECO'd block against 1.0. The release run is recorded in runs/release_1_1.rst.

The functional patch
--------------------

Synthesis of the patched copy (``make eco-synth``) gives 74 flip-flops and one clock gate that the 1.0 netlist
lacks. ``eco/netlist_patch.py`` finds them by name and copies each with its input cone from the new netlist,
down to what the layout already has: 120 logic cells and 48 taps on 1.0 nets. The taps are the configuration
data and word counter of ``u_ingress`` (the word-19 write), ``u_line_buffer.info_bank_q`` (the window's bank),
bits 34 to 45 of ``u_peak_stage.strongest_q`` (the strongest height), the reset, ``scan_en``, the clock root
and seven clock gates. No existing register needs a new cone, but synthesis restructured the logic of 2,477
register inputs far from the change, so their cones could not be matched by structure and none was taken.

========================================= ===== =====================================================
cells                                     count why
========================================= ===== =====================================================
new flip-flops (SDFHx1)                   74    word 19 in the pending and both frame banks, window
                                                and peak copies, the peak stage's copy, below_q and
                                                no_return_q
new clock gate                            1     the pending bank's word 19, as words 0 to 18 have
cone cells                                120   word-19 write decode and data, bank select, reset
                                                terms, 12-bit compare
AND2 and OR2 at the output fields         27    depth forced to 0 and position to 2047
inverter of ``no_return_q``               1     the OR needs the flag's true polarity
repeaters on new nets (repair_design)     41    the minimum's 300 um run to the east, no_return's loads
hold cells on new nets                    49    37 before the route, 12 on extracted wires
removed cells                             0     see below
========================================= ===== =====================================================

The 1.0 closing note named three repair buffers (rebuffer2048, rebuffer2052 and rebuffer2056) that drive
nothing. The database rebuilt from the 1.0 sources has no rebuffer2048 or rebuffer2052, and rebuffer2056
drives rebuffer620, which drives ``u_raw_delay.g_stage[8].data_q[25]`` (read in the 1.0 DEF). The ECO's sweep
for cells that drive nothing found none, so nothing was removed. The note's names were not traced back to the
run that printed them.

Before and after
----------------

Figures of the whole sign-off of 1.0 (run s9, repeated bit for bit by s11) and of ECO 1 (run s11, a clean
checkout of commit 7e17b4d, ``make signoff SIGNOFF_ARGS=--record``):

================================= ================== ==================
figure                            1.0                ECO 1
================================= ================== ==================
setup at SS, func                 +47.4 ps           +47.1 ps
setup at SS, shift                +528.2 ps          +528.7 ps
hold at FF, func and shift        +8.5 ps            +8.5 ps
static drop, VDD                  1.57% (11.0 mV)    1.57% (11.0 mV)
static drop, VSS                  1.77% (12.4 mV)    1.77% (12.4 mV)
SRAM read data to operand         +519.3 ps          +519.3 ps
port registers from the mean, SS  14.2 ps            14.0 ps
cells placed                      31,631             31,944
cells added                                          313
cells removed, resized, moved                        0, 0, 0
nets routed again                                    465
DRC                               0                  0
wire length                       434,894 um         444,094 um
power on the sustained run        65.2 mW            65.2 mW
================================= ================== ==================

The worst setup and hold paths are those of 1.0 in both (``u_lane_7.product_q[39]`` at SS, a divider
remainder at FF). The setup slack of the lane path moved by 0.3 ps, through the coupling of new wires beside
it.

.. image:: pictures/eco1_cells.png

The picture (made by eco/picture.py in ``make eco-finish``) shows the 313 added cells in red: the word-19 banks
in the west, the peak stage's copy and the output gates at the east edge, and the repeaters and hold cells of
the new nets and chain links between them.

Runs of the ECO stage
---------------------

Each run reads the 1.0 final database and takes seconds, so every fix was tried on the whole stage.

e1
  Failed: ``DPL-0033``, 133 overlaps and 12 region faults after legalization. Setup repair had resized 946
  1.0 cells, after the new flops' scan enables hung on trunk nets of the ``scan_en`` tree had slowed
  ``scan_en`` to ``u_line_buffer.held_base[96]/SE`` (-19.6 ps, a path that only the flow times, since
  sign-off holds ``scan_en`` at 0 in func). Grown 1.0 hold cells crossed the edge of the west region.
  Fix: every 1.0 cell don't-touch during repair, no cell moves, and taps on leaf copies of a net.

e2
  Routed with 0 DRC, but with 846 cells added, 597 of them hold buffers and 26 slew buffers, spread over the
  whole block. Parasitics estimated from global routes for all nets made some routed 1.0 nets break the slew
  limit, and hold repair padded endpoints that met the margin. Fix: 1.0's extracted parasitics stay and the
  tool estimates only changed nets, and hold repair takes ``-hold_missed_only``. Cells added fell to 284.

e3
  The ECO's floorplan check failed::

      FAIL scan/chains: chain lengths 730 695 683 683 683 683 683 697 differ by more than one

  The new flops had joined the nearest chain. Fix: each joins a chain that is still short, behind a flop on
  its own clock leaf where that chain passes one. Chains: 693 and seven of 692.

e4
  The flow read +27.5 ps of setup from ``scan_en`` to the new flops' scan enables, hung on the SE nets of
  their chain neighbours, some far away; they now take the nearest leaf of the ``scan_en`` tree. Hold after
  the first route was +1.7 ps in the flow, so a second round of hold repair on extracted wires was added. The
  whole sign-off of this database (t1) failed only on frozen and record::

      FAIL  frozen       5 of 6 items passed
              fail clock_tree: 75 changes: u_config.g_frame[0].word19_q[0]$_SDFF_PP0_ (added), ...
      ERROR record       0 of 1 items passed
              error run: runs/signoff.csv has no row for inanga_hdn_eco1: run once with --record

  The 75 are the new flip-flops and the clock gate, which the frozen table now lists. Hold at FF was +3.0 ps,
  on ``u_config.window_minimum_q[5]``, which the flow had read at +5.2 ps.

e5
  The second round gives the new paths 10 ps of hold, with every 1.0 net don't-touch so that no 1.0 endpoint
  is padded. The flow read +8.8 ps (a 1.0 endpoint). Sign-off t2 read hold +8.5 ps at FF in both modes, on
  the same 1.0 endpoint as release 1.0, and failed frozen again because the patterns ``g_frame?0?`` matched no
  name: sign-off matches the escaped names, so the patterns now use ``*``.

t1 and t2 ran from the working checkout, with the 1.0 bench (t1) and the first minimum run (t2). Neither is
a release figure.

Verification of the patched design
----------------------------------

Every 1.0 bench run passes on the patched RTL with the model of 1.1 (where every minimum is 0). The run
``minimum`` checks every output word against the model in named cases and counts, from the block's own
closing words, the returns and no-returns of each case:

===== ================================================================================ =============
case  stimulus                                                                         returns / none
===== ================================================================================ =============
a1-a3 minimum 1999, 2000 and 2001 against a strongest height of 2000                   8/0, 8/0, 0/8
a4    filtered scene, minimum 1200                                                      6/12
b1-b2 minimum raised, then lowered, across a frame start, with the old frame's last     8/8, 8/8
      windows completing in the new one and pixels (1, 0) and (1, 1) back to back
c1-c3 configuration cut before word 19, cut after word 25, and with an illegal width    8/8, 4/4, 4/4
d0-d2 all-zero histograms at minimum 0 and 1; minimum 4095 against 4095 and 4094        8/0, 4/4, 4/4
e1-e2 missing priors and priors broken at words 5, 20, 21 and 31                       2/14, 6/10
f1-f2 cut window, then a restart into a bank with another minimum and bin width          5/8, 12/1
g1-g3 reset in mid-traffic with a configuration header, a start of frame, or a cut      7/4, 7/3, 7/3
      configuration in the first cycle that the block accepts
===== ================================================================================ =============

The three faults of the ECO's design review (the current bank's minimum in place of the window's, ``<=`` in
place of ``<``, and no copy of the minimum with the last total) each make this run fail, in sign-off's faults
check (16 of 16 with the 1.0 faults planted in the patched copy).

Coverage of the patched RTL is 100% of lines and branches. The mutant draw catches 30 of 30 (five more proved
equivalent) and 19 of 20 in control logic. The one survivor is 1.0's mutant 102 (``last_delay_q`` without its
reset), and ``make eco-mutant-proof`` proves it on the whole patched block from reset, as for 1.0, with
``scan_en`` at 0 and the clock gates read as enables (EQUIVALENT in 47 s at 4 threads). The same proof on
``lead_q`` without its reset ends NOT-EQUIVALENT (``make eco-test-mutant-proof``).

What was not checked
--------------------

* The ECO's placement of new cells is a weighted mean of their neighbours and of the 1.0 registers of the same
  field, and was not compared with a fresh placement of the patched design.
* The chaos run with seed 3 does not run on the patched design, since sign-off allows twelve bench
  runs and the minimum run took its place there. It still runs on 1.0 in CI and in sign-off.
* The timing of the pre-route hold estimate against extraction was looked at only on the new paths.
