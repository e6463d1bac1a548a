Release 3.1 (run s17)
=====================

Release 3.1 is the low-power derivative, release 3.0 with each SRAM's clock gated by its chip enable
(runs/lp.rst). It was built from a clean checkout of commit e9d09c1 with the one command that checks the free
space, rebuilds the 1.0 database from synthesis, makes ECO 1 on it, ECO 2 on that and ECO 3 on that, builds the
1.25 GHz grade and both derivatives from synthesis, runs the project's checks and views of all seven levels,
then the seven sign-offs one after another, and last measures releases 3.0 and 3.1 on the sensor-rate run and
checks the power targets::

    make signoff SIGNOFF_ARGS=--record

Run s17 took 197 min 56 s at 8 threads with an empty build folder, in one run. Its first step found 86 GB free
against the 80 GB it asks for::

    check-space: 86 GB free under build/flow, at least 80 GB needed

A first start of the same command (on commit 9a56be9) was stopped during the ECO builds, after CI run ci14's
first attempt showed that the grade's tree, which runs the Makefile, did not link lp/, so the grade's and the
compact derivative's stages would have stopped. Commit e9d09c1 links it, and s17 started again from an empty
build folder. Building the seven databases and running the checks and views of the seven levels took
45 minutes, beside CI run ci14.

The seven summary lines::

    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_compact: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The seven sign-offs took about 20.5, 24.5, 23.5, 23.6, 23.3, 17.8 and 15.2 minutes, one after another (07:43
to 10:11, from the times of their reports), and the two sensor-rate power checks 2.4 and 2.2 minutes.

The rebuilt DEFs and netlists of 1.0 to 3.0 are bit for bit those of run s16, and the low-power derivative's
DEF and netlist are bit for bit those of layout l4, on which run ls1 passed every sign-off check but record.

The derivative's frozen check compares its final layout with release 3.0's DEF and keeps the ports, the pins'
shapes, the pin order and the outline::

    PASS  frozen       4 of 4 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes

Everything inside the outline is new (against 3.0: 9,585 cells added, 13,162 removed, 18,156 resized and
25,214 moved, as sign-off counts them).

Its equivalence check proves the final netlist against the synthesized netlist of the derivative's RTL, with
``scan_en`` at 0::

    pass outputs: 40 of 40 outputs proved equal to the synthesised netlist
    pass registers: 5547 of 5547 registers' next states proved equal to the synthesised netlist
    pass clocks: 5538 of 5538 registers' clocks and edges proved equal to the synthesised netlist
    pass macros: 477 of 477 macro inputs proved equal to the synthesised netlist

The 5,547 registers include the nine SRAM clock gates' latches, which the check proves as enables.

Sign-off's rtl check proves 4,907 of the 5,547 registers' next states against the RTL and covers the other
640 compare points with 64 random runs of 20,000 cycles, which it states as "not a full proof". The project's own proof, ``make lp-equivalence``, proves the final routed netlist equal to the
derivative's RTL in full (``Verdict: EQUIVALENT (exit 0)``), and ``make lp-proof`` the changed line buffer
equal to its 1.3 form from reset at every output and every SRAM pin but the clock.

The project's checks of the derivative in s17 (those of 1.0 to 3.0 repeated their records):

============= =====================================================================
check         3.1
============= =====================================================================
flow          ``check_flow: passed``
floorplan     ``check_floorplan: passed`` on the placed and the routed DEF
clock         ``check_clock: passed``: insertion 348.6 to 384.1 ps, skew 35.4 ps,
              port registers within 11.9 ps of the mean (18.0 ps in sign-off's
              clocks check), SRAMs within 7.0 ps of their lanes
SRAM clocks   ``SRAM CLOCKS PASS`` after the tree stage and on the routed block:
              each pin behind its own gate, enabled by its own ``enable_q``, and a
              chain of BUFx8 repeaters; pin slew 36.3 to 46.3 ps at SS, routed
scan shift    ``SCAN SHIFT PASS``, eight chains
targets       ``CHECK TARGETS PASS``: SLVT 18.84%, utilization 60.14%, SRAM +506.9 ps
four-state    ``FOURSTATE PASS`` on the derivative's RTL
spares        ``CHECK SPARES PASS``: 539 spares and 66 tie cells in 11 islands, worst
              72.0 um from a logic cell
spare reach   ``SPARE REACH PASS``: every one of 120,712 row sites within 80.0 um
channels      1,930 rows in the four channels and the lane strip, every point within
              5 um of a stack of each net, on the grid stage's and the final DEF
line buffer   ``LP PROOF PASS``: equal to 1.3 from reset at every output and every
              SRAM pin but the clock
bench patch   ``BENCH PATCH PASS``: 51 lines added in 8 hunks, no locked line changed
SRAM clock    ``CLOCK CHECKS PASS: 13 runs``: each gated clock pulses exactly in its
assertions    enabled cycles, read data taken only after a read
path classes  every class at or above +46.0 ps, no endpoint below 0
views         read back, ``EQUIVALENT``, manifest naming e9d09c1 for every file
============= =====================================================================

Sign-off figures of the derivative (run s17):

======================================== ============================================
figure                                   value
======================================== ============================================
setup at SS, func / shift                +52.6 ps / +519.0 ps, TNS 0
hold at FF, func / shift                 +5.2 ps / +5.2 ps
static drop, VDD / VSS                   1.08% (7.55 mV) / 1.54% (10.8 mV)
power on the sustained run, leakage      60.9 mW, 1.29 mW
mean clock arrival at SS, skew           348.9 ps, 43.0 ps
port registers from the mean             18.0 ps (limit 47.1 ps)
placed cells, cell area                  34,922 with spares and ties, 5,228 um2
utilization                              60.14%
wire length                              365,174 um
======================================== ============================================

Every figure is that of run ls1 on layout l4.

Power on the sensor-rate run, from sign-off's power check alone (``make lp-sensor-power``) on release 3.0's
layout and on this one, and the power targets (``make lp-power-targets``)::

    figures: power_mw=62.29        (release 3.0, power check alone, +sensor_rate)
    figures: power_mw=50.245       (release 3.1, power check alone, +sensor_rate)
    PASS sensor-rate run: SRAMs, gates and chains fall by 11.71 mW, 100.4% of the 11.66 mW that the idle
         edges predict (at least 80%)
    PASS sensor-rate run: total 50.24 mW against 62.29 mW, 19.3% lower (at least 10%)
    PASS sustained run: total 60.89 mW against 65.38 mW (not above)
    POWER TARGETS PASS

The tables by group, unit and SRAM are in runs/lp.rst and are those of the release run to the last digit.

.. image:: pictures/s17_lp_routed.png

The routed derivative of s17, supply wires and fill hidden.

CI passed on the release commit from a clean clone with an empty home folder (run ci14, 20 min 1 s, beside
the release run's builds). It passed on the record commit fc3706b too (run ci15, 18 min 53 s, alone).

What the release run did not cover: the fault checks and the mutant proofs of the earlier levels ran as in
their own releases; the SRAM paths rest on a typical view; the drop assumes the chip's bump grid on the block's
origin; the current step at the readout's gaps and a real SRAM macro's clock energy were not analysed.
