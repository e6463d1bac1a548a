ECO 3: the missing second peak, in metal only
=============================================

ECO 3 makes the closing word's second-peak field 127 when a window has fewer than two local maxima, as the
interface document now says (Second peak). It is the first fix made with the spare cells of release 1.2, on
the routed 1.2 database, with no cell added, removed, moved or resized. The specification (Second peak,
ECO 3) derives the cone, the choice of spares and the goals. This record gives the spare map as built, the
runs, and the figures of 1.3 against 1.2. The release run is recorded in runs/release_1_3.rst.

The change
----------

The RTL change is one line in the peak stage: the final second-peak register loads 127 where the held second
peak's height is 0 (``eco3/rtl.patch`` on ECO 1's patched copy). In the 1.2 netlist that register's D pins
were driven by seven inverters from the QN of the held bin bits, so the fix reads QN too. It is 18 gates and
no flip-flop, in five levels at most: a 12-bit zero detect on the held height (6 NAND2, 3 NOR2, an AND2 and an
AOI22 used as a NAND2), and a NAND of each bin bit's QN with "second present" in front of each D pin (4
OAI22 and 3 AOI22, each used as a NAND2 with its input pairs shorted).

The spare map
-------------

eco3/choose_spares.py gave each gate the nearest free spare of its type to the 1.2 cells that it joins; all
are in the ``east`` island (eco3/spare_map.tsv). Distance is Manhattan, centre to centre, to the farthest
register the gate joins, or to the farthest spare for a gate between spares. Length, gate delay and wire
delay are those of the gate's output net after routing, at SS from the extracted SPEF (the stage's net table,
run e10).

===================== ================== ======= ======== ======== ========== ========== ==========
gate                  spare              type    distance routed   loads      gate delay wire delay
                                                 (um)     (um)                (ps)       (ps)
===================== ================== ======= ======== ======== ========== ========== ==========
height_pair_0         spare_east_nand2_0 NAND2   31.3     0.5      1          30.6       0.1
height_pair_1         spare_east_nand2_3 NAND2   32.5     1.0      1          31.6       0.1
height_pair_2         spare_east_nand2_1 NAND2   37.4     1.4      1          32.0       0.1
height_pair_3         spare_east_nand2_5 NAND2   40.1     0.6      1          26.5       0.1
height_pair_4         spare_east_nand2_2 NAND2   43.3     0.5      1          31.7       0.1
height_pair_5         spare_east_nand2_4 NAND2   46.7     0.5      1          26.0       0.1
height_zero_0         spare_east_nor2_5  NOR2    1.3      1.0      1          15.6       0.1
height_zero_1         spare_east_nor2_3  NOR2    1.3      0.6      1          15.6       0.0
height_zero_2         spare_east_nor2_0  NOR2    1.1      1.0      2          29.1       0.2
height_zero_low       spare_east_and2_2  AND2    1.7      1.6      2          29.8       0.2
second_present        spare_east_aoi22_0 AOI22   4.0      5.3      14         95.6       2.4
second_bin_0          spare_east_oai22_1 OAI22   55.6     56.2     1          60.7       5.2
second_bin_1          spare_east_oai22_3 OAI22   48.2     48.8     1          57.3       3.6
second_bin_2          spare_east_oai22_2 OAI22   52.8     53.8     1          68.9       6.3
second_bin_3          spare_east_oai22_0 OAI22   56.9     57.6     1          57.0       4.1
second_bin_4          spare_east_aoi22_3 AOI22   54.8     55.9     1          85.2       6.4
second_bin_5          spare_east_aoi22_1 AOI22   58.1     58.6     1          76.1       4.9
second_bin_6          spare_east_aoi22_2 AOI22   58.7     59.5     1          78.9       7.0
===================== ================== ======= ======== ======== ========== ========== ==========

The six NAND2 read the held height flops' QN 31 to 47 um away, so the long wires of the fix are the 19 QN
nets that gained a spare input and the seven bin nets down to the D pins. The rule's 20 ps budget covers
each bin net's wire (3.6 to 7.0 ps, against the rule's estimate of 6.5 to 9.6 ps on these distances). The
specification (Distance rule measured) compares them in full; the rule stands.

.. image:: pictures/eco3_wires.png

The east edge of the block, x from 296 um, y up to 70 um: the 1.2 cells in grey, an SRAM corner in blue,
the 18 used spares in red at the island, the 18 new nets in yellow and the 30 nets of 1.2 that were routed
again in white (the height and bin QN nets, the old D nets and the tie nets). Drawn by eco3/picture.py from
the DEFs of 1.2 and 1.3 of run s14.

How the stage works
-------------------

``eco3/layout.tcl`` reads the final 1.2 database and its SPEF. For each gate of the map it lifts the spare's
don't-touch, takes its inputs off their tie nets and connects them to the source nets, and connects its
output to a new net; then it moves the seven D pins to the new nets. Every net whose pins changed loses its
wires, incremental global routing routes them, and the detailed router routes them with every other wire in
place. It writes DEF, netlist, chain trace, SPEF and abstract as the 1.0 finish stage does, with fill left as
it was, then the net table and each new path's setup at SS and hold at FF. The stage stops if a new path
misses timing, since hold may be repaired only with spare buffers or inverter pairs. It takes about 20 s.

Runs
----

======= ====================================================================================================
run     result
======= ====================================================================================================
e8      First trial of the stage (before commit 5f1fd01). 18 spares wired, 48 nets routed again, 0 router
        violations, no cell added, removed, moved or resized, and no other net's wiring changed. New paths
        +466.5 ps setup at SS and +43.2 ps hold at FF. ``spare_east_low_3`` lost all 24 of its inputs.
e9      Scratch trial with the capacity of M6 and M7 set to 0 for the incremental global route, to keep the
        fix off those layers. The new nets still used them (23 nets on M6, 15 on M7), and two more 1.2 nets
        were routed again (32 changed in place of 30). Dropped; the old D nets' wires on M5 to M7 are
        removed in any case.
t6      Sign-off of e8 without bench, coverage, mutants, gatesim and faults: 23 checks passed, [frozen] 11
        of 11 (layers V7, M8, V8 and M9 unchanged), nets_rerouted 48. design failed with ``fail
        bench/runs: 13 runs (at most 12)``, since the new directed run was a thirteenth. The second-peak
        cases now run inside the ``minimum`` run, and goals could not judge latency and interval without the
        bench.
e10     The stage as committed in 5f1fd01, with its net table and path report: the same 48 nets and figures
        as e8. ``make eco3-checks`` passed on it (flow, floorplan, clock, scan shift, targets, spare map and
        spare check), and ``make eco3-equivalence`` gave EQUIVALENT.
t7      Whole sign-off of the ECO 3 configuration on e10 at commit 5d1ce6f, with the second-peak cases folded
        into the minimum run: 30 checks passed, faults 18 of 18. record failed (``runs/signoff.csv has no row
        for inanga_hdn_eco3``), as it must before the first --record run.
s14     Release run, ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 9693faf
        (runs/release_1_3.rst).
======= ====================================================================================================

The stage's layout did not change after e8. The runs found a limit of the bench (the thirteenth run) and how
far the masks can be kept (e9).

Before and after
----------------

Figures of the whole sign-off of 1.2 (run s13) and of ECO 3 (run s14), each from a clean checkout of its
release commit. The new paths' slack is the ECO stage's, from the flow's timer on the extracted SPEF.

================================= ================== ==================
figure                            1.2                ECO 3 (1.3)
================================= ================== ==================
setup at SS, func                 +47.1 ps           +47.1 ps
setup at SS, shift                +528.7 ps          +527.9 ps
hold at FF, func and shift        +8.5 ps            +8.5 ps
new paths, worst setup at SS                         +466.5 ps
new paths, worst hold at FF                          +43.2 ps
static drop, VDD                  1.57% (11.0 mV)    1.57% (11.0 mV)
static drop, VSS                  1.77% (12.4 mV)    1.77% (12.4 mV)
leakage power                     1.2714 mW          1.2714 mW
total power (typical, workload)   65.2083 mW         65.2123 mW
cells added, moved                                   0, 0
cells resized, removed                               0, 0
nets routed again                                    48 (at most 115)
DRC violations                    0                  0
utilization                       46.93%             46.93%
SLVT share                        15.53%             15.53%
================================= ================== ==================

The 4 uW of extra power is switching: the used spares and the longer QN nets now toggle with the held second
peak, while the spares' leakage was there before. Functional setup and hold are unchanged. The worst shift path is
``rst_n`` into the synchronizer, whose input budget counts from the clock arrival at the register nearest the
mean. That mean moved 0.7 ps later (0.3649 to 0.3656 ns), so the reference register changed
(``u_config.g_frame[0].table_q[265]`` to ``u_raw_delay.g_stage[1].data_q[0]``) and the slack lost 0.8 ps. The
clock tree did not change; the extracted clock arrivals moved by this much, most likely through coupling to
the rerouted wires, which was not traced further.

Checks made and not made
------------------------

Made on the 1.3 block: the whole sign-off of its configuration, with [frozen] against the 1.2 DEF (base
layers, ports, pins, pin order, outline, placement, clock tree, and the layers V7, M8, V8 and M9) and the
ECO's goals. The spare map is its generator's output (``make eco3-map``). The spare check on 1.3 (``make
check-spares-eco3``) checked the map's gates and loads, the rewiring against the 1.2 DEF, every idle spare
against the rules of 1.2 and the nets routed again, and reported the distance rule unmet for NAND2, AOI22
and OAI22. ``make test-check-spares-eco3`` shows it failing on a used spare's input left tied, a map entry on
an idle spare, a far net routed again and a missing DEF, and sign-off's faults check plants a floating input
of a used spare. The flow, floorplan, clock, scan shift and targets checks passed, as did the views with
their read-back, the equivalence of the final netlist with the ECO 3 patched RTL (EQUIVALENT, ``scan_en``
held at 0), the four-state run and the proof of the draw's one surviving mutant on the ECO 3 patched RTL.

Not made: no hold repair was needed, so the stage's repair with spare buffers or inverter pairs has not run,
and the stage stops on a hold miss instead. The new paths' slack comes from the flow's timer, not from
sign-off, which reports only the worst path of the block. The bench's random runs never give a window with
fewer than two maxima, so 127 comes only from the minimum and extremes runs. The minimum run's ECO 1 part
has no planned window count, as before. No spare flip-flop was used, so joining a clock leaf and a scan chain
in metal is still untried.
