ECO 2: spare cells
==================

ECO 2 adds islands of spare cells to the routed 1.1 database, so that a later fix can be made in metal only,
as the specification describes (Spare cells (ECO 2)). This record gives the plan as built, the runs that
made the stage work, and the figures of the block with spares against 1.1. The release run is recorded in
runs/release_1_2.rst.

The spare plan
--------------

Eleven islands, each with 8 scan flip-flops, a clock gate, 40 gates and 6 tie cells, all LVT (eco2/spares.tsv):

=========== ============== ======== ====== ====================================
type        cell           island   block  inputs tied in each island
=========== ============== ======== ====== ====================================
flop        SDFHx1         8        88     D, SI, SE and CLK: 32
clock_gate  ICGx1          1        11     ENA, SE and CLK: 3
inv         INVx1          8        88     8
nand2       NAND2x1        6        66     12
nor2        NOR2x1         6        66     12
aoi22       AOI22x1        4        44     16
oai22       OAI22x1        4        44     16
xor2        XOR2x1         2        22     4
xnor2       XNOR2x1        2        22     4
and2        AND2x2         4        44     8
or2         OR2x2          3        33     6
buf         BUFx6f         1        11     1
tie         TIELOx1        6        66     122 inputs, at most 24 on each
total                      55       605
=========== ============== ======== ====== ====================================

The 539 spares and 66 tie cells are 1.9% of the 31,944 placed cells of 1.1. Three islands lie in the band
under the SRAM bank, two in the west units, one at the east edge and five along the SRAMs' pin edges, one
for SRAM 0 and one for each shared pin channel (picture below). The distance rule allows 84 um (a wire of
19.7 ps at SS) from every logic cell to the nearest spare of each type. In the final layout it binds at the
lane operand register ``u_lane_2.operand_q[23]`` at the mouth of the first pin channel, 75.4 to 78.7 um
from the spares of ``band_west`` (XNOR2 the farthest), and at ``hold7241`` beside it for three types.

.. image:: pictures/eco2_spares.png

The spares (red) over the cells of 1.1 (grey) and the SRAMs (blue), drawn by eco/picture.py from the final
DEF of run s13. Each island spreads over a few rows of free sites, about 25 um wide.

How the stage works
-------------------

``eco2/layout.tcl`` reads ECO 1's final database and the plan. It removes the fill, creates each island's
cells at the island's centre and joins an island that lies in a unit region to that region's group. It ties
every input to the island's tie cells in order, 24 to a tie cell, and marks spares and tie nets don't-touch.
Then it locks every 1.1 cell and legalizes: the spares spread over the nearest free sites, at most 6.4 um
from their centre. Global routing is incremental, and detailed routing takes only the 66 tie nets and the
1.1 wires in their way. Fill, DEF, netlist, chain trace, SPEF and abstract follow as in the 1.0 finish stage.
The stage takes about 30 seconds.

Runs
----

======= ====================================================================================================
run     result
======= ====================================================================================================
e6      Stage complete with 0 router violations after three iterations (81 at the first), but each tie net
        had its tie cell's name. Sign-off t3 (``--only frozen,goals,equiv,rtl,slack,clocks,constrained,
        electrical``) could not read the netlist: ``ERROR: Cannot add cell `\spare_band_centre_tie_0'
        because a signal with the same name was already created``. slack, clocks, constrained and
        electrical passed, the tied clock pins included.
e7      Tie nets renamed ``spare_<island>_low_<k>``. Whole sign-off t4: 30 checks passed, and record failed
        since runs/signoff.csv had no row for the new configuration yet. nets_rerouted was 85 (66 tie
        nets and 19 1.1 nets), against a placeholder goal.
t5      ``--only frozen,goals,faults`` with the nets_rerouted goal of 366 and the fault of a floating spare
        input (see below).
s12     ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 9218300. The 1.0 sign-off
        passed and every check and view of the three levels passed, but the 1.2 views' manifest left the
        spare list out of its table and named the 1.0 targets. The run was stopped during the 1.1 sign-off,
        the manifest was mended (commit c1160e1), and the release was run again as s13.
======= ====================================================================================================

The project's flow check failed on e7, since the timer lists the 88 spare flip-flops as unclocked
registers (``Warning: There are 88 unclocked register/latch pins.``). The check now counts the spares' tied
clock pins apart and fails on any other unclocked register; ``make test-eco2-check-flow`` shows it failing on
the 1.2 database with constraints that create no clock. The clock check left the spares out in the same way,
since a tied clock pin has no arrival (its mean was ``-inf`` before).

Before and after
----------------

Figures of the whole sign-off of 1.1 (run s11) and of ECO 2 (run s13, a clean checkout of the release
commit, ``make signoff SIGNOFF_ARGS=--record``):

================================= ================== ==================
figure                            1.1                ECO 2 (1.2)
================================= ================== ==================
setup at SS, func                 +47.1 ps           +47.1 ps
setup at SS, shift                +528.7 ps          +528.7 ps
hold at FF, func and shift        +8.5 ps            +8.5 ps
static drop, VDD                  1.57% (11.0 mV)    1.57% (11.0 mV)
static drop, VSS                  1.77% (12.4 mV)    1.77% (12.4 mV)
leakage power                     1.2707 mW          1.2714 mW
total power (typical, workload)   65.2073 mW         65.2083 mW
cells placed                      31,944             32,549 (605 spare and tie cells)
cells added                                          605
cells moved, resized, removed                        0, 0, 0
nets routed again                                    85 (66 new tie nets)
DRC violations                    0                  0
utilization                       46.82%             46.93%
SLVT share                        15.83%             15.53%
================================= ================== ==================

The spares change no timing path: their inputs are constant and their outputs open, and the 19 1.1 nets that
were routed again kept their slack. The ECO adds 0.7 uW of leakage (the spares are LVT) and no switching
power, since nothing in them toggles.

Checks made and not made
------------------------

Made on the 1.2 block: the whole sign-off of its configuration (with [frozen] against the 1.1 DEF and the
ECO's goals), the spare check (``make check-spares``: count by type, ties, open outputs, scan, clock pins,
regions, distance and the nets routed again), the flow, floorplan, clock, scan shift and targets checks, the
views with their read-back, and the equivalence of the final netlist with the patched RTL (EQUIVALENT, with
``scan_en`` held at 0). ``make test-check-spares`` shows the spare check failing on a floating spare input, an
island moved out of its region, a 1.1 net rerouted far from the spares and a missing DEF, and sign-off's
faults check plants the first of these.

Not made: no fix was made with the spares, so no metal-only ECO has been tried on this database. The
spares' own timing is unknown until one is used. The bench and four-state runs are the patched RTL's, since
the RTL did not change.
