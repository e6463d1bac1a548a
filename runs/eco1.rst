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

What was not checked
--------------------

* The ECO's placement of new cells is a weighted mean of their neighbours and of the 1.0 registers of the same
  field, and was not compared with a fresh placement of the patched design.
* The chaos run with seed 3 does not run on the patched design, since sign-off allows twelve bench
  runs and the minimum run took its place there. It still runs on 1.0 in CI and in sign-off.
* The timing of the pre-route hold estimate against extraction was looked at only on the new paths.
