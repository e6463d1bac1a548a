Release 3.0 (run s16)
=====================

Release 3.0 is the compact derivative of release 1.3 (runs/compact.rst). It was built from a clean checkout of
commit 6f56a31 with the one command that checks the free space, rebuilds the 1.0 database from synthesis,
makes ECO 1 on it, ECO 2 on that and ECO 3 on that, builds the 1.25 GHz grade and the compact derivative from
synthesis, runs the project's checks and views of all six levels, and then the six sign-offs one after
another::

    make signoff SIGNOFF_ARGS=--record

Run s16 took 172 min 35 s at 8 threads with an empty build folder, in one run. Its first step found 94 GB free
against the 70 GB it asks for::

    check-space: 94 GB free under build/flow, at least 70 GB needed

Building the six databases and running the checks and views of the six levels took 43 minutes, beside a CI
run (ci12). During the sign-off of the compact derivative in the main checkout (run cs2, traced every 5 s),
the disk's use rose by at most 6 GB, fault checks included. The 70 GB asked for covers the 21 GB copies that
filled the disk in run s15 three times over.

The six summary lines::

    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

The rebuilt 1.0, 1.1, 1.2, 1.3 and 2.0 DEFs and netlists are bit for bit those of the previous builds (runs
s14 and s15), and the derivative's DEF and netlist are bit for bit those of run c4, on which run cs4 passed
every sign-off check but record.

The derivative's frozen check compares its final layout with the 1.3 DEF and keeps the ports and the pin
order::

    PASS  frozen       2 of 2 items passed
            pass ports: 0 changes
            pass pin_order: 0 changes

Everything inside the outline is new (against 1.3: 13,200 cells added, 7,250 removed, 17,712 resized and
25,308 moved, as sign-off counts them in cs4).

Its equivalence check proves the final netlist against the synthesized netlist of the derivative's RTL, with
``scan_en`` at 0::

    pass outputs: 40 of 40 outputs proved equal to the synthesised netlist
    pass registers: 5538 of 5538 registers' next states proved equal to the synthesised netlist
    pass macros: 477 of 477 macro inputs proved equal to the synthesised netlist

Sign-off's rtl check proves 4,907 of the 5,538 registers' next states against the RTL and covers the other
631 compare points with 64 random runs of 20,000 cycles, which it states as "not a full proof". The project's
own proof, ``make compact-equivalence``, proves the final routed netlist equal to the derivative's RTL in
full: ``Verdict: EQUIVALENT (exit 0)``, with ``golden_x: free`` because the reference has no unknown.

The project's checks of the derivative in s16 (those of 1.0 to 2.0 repeated their records):

============ =====================================================================
check        3.0
============ =====================================================================
flow         ``check_flow: passed``
floorplan    ``check_floorplan: passed`` on the placed (59.1%) and the routed DEF
             (60.67%), every M9 strap joined to M8
clock        ``check_clock: passed``: insertion 335.5 to 431.0 ps, skew 95.5 ps,
             port registers within 28.8 ps of the mean (30.9 ps in sign-off's
             clocks check), SRAMs within 14.3 ps of their lanes
scan shift   ``SCAN SHIFT PASS``, eight chains
targets      ``CHECK TARGETS PASS``: SLVT 18.71%, utilization 60.67%, SRAM +438.1 ps
four-state   ``FOURSTATE PASS`` on the derivative's RTL
spares       ``CHECK SPARES PASS``: 539 spares and 66 tie cells in 11 islands, worst
             75.4 um from a logic cell
spare reach  ``SPARE REACH PASS``: every one of 120,712 row sites within 80.0 um
channels     1,930 rows in the four channels and the lane strip, every point within
             5 um of a stack of each net, on the grid stage's and the final DEF
pin table    ``the pin table is its generator's output``
RTL          ``the derivative's RTL is the 1.3 RTL, file for file``
path classes every class at or above +16.3 ps, no endpoint below 0
views        read back, ``EQUIVALENT``, manifest naming 6f56a31 for every file
============ =====================================================================

Sign-off figures of the derivative (run s16):

======================================== ============================================
figure                                   value
======================================== ============================================
setup at SS, func / shift                +17.8 ps / +502.1 ps, TNS 0
hold at FF, func / shift                 +4.6 ps / +4.6 ps
static drop, VDD / VSS                   1.15% (8.03 mV) / 1.65% (11.6 mV)
power on the sustained run, leakage      65.4 mW, 1.31 mW
mean clock arrival at SS, skew           363.0 ps, 90.8 ps
port registers from the mean             30.9 ps (limit 47.1 ps)
placed cells, cell area                  38,499 with spares, taps and ties, 5,549 um2
utilization                              60.67%
wire length                              520,220 um
======================================== ============================================

The six sign-offs took 22.7, 22.2, 21.1, 23.7, 22.0 and 17.2 minutes, one after another (02:00 to 04:10,
from the times of their logs). The disk's use was not traced during s16.

.. image:: pictures/s16_compact_routed.png

The routed derivative of s16, supply wires and fill hidden: the nine SRAMs along the north edge with the lanes
in the channel mouths, the band under the bank, and the pins low on the west and east edges and in the middle
of the south edge.

CI passed on the release commit from a clean clone with an empty home folder (run ci12, 16 min 20 s, beside
the sign-offs' builds), and on the record commit 0df0f8e (run ci13, 17 min 26 s).

What the release run did not cover: the fault checks and the mutant proofs of the earlier levels ran as in
their own releases; the SRAM paths rest on a typical view; the drop assumes the chip's bump grid on the block's
origin.
