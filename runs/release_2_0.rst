Release 2.0 (runs s15 and s15b)
================================

Release 2.0 is the 1.25 GHz grade of release 1.3 (runs/grade_1g25.rst). It was built from a clean checkout of
commit 377fc9d with the one command that rebuilds the 1.0 database from synthesis, makes ECO 1 on it, ECO 2 on
that and ECO 3 on that, builds the 1.25 GHz grade from synthesis, runs the project's checks and views of all
five levels, and then the five sign-offs one after another::

    make signoff SIGNOFF_ARGS=--record

Run s15 took 120 min 24 s at 8 threads with an empty build folder. Building the five databases and running
the checks and views of the five levels took 33 minutes, beside a CI run (ci10). The sign-offs of 1.0,
1.1 and 1.2 passed. During the ECO 3 sign-off the machine's disk filled: each fault check copies the whole
checkout, build folder included (21 GB here), into a temporary folder, and old build folders of earlier
releases had taken the rest. The ECO 3 sign-off then failed 14 of its 18 fault checks with "No space left on
device" while building the bench, and the grade's sign-off stopped with a traceback while writing its DRC
windows (errno 28). Neither failure came from the design. We removed the old build folders, which freed
63 GB, and ran the two sign-offs again in the same checkout and build folder, one after the other (run
s15b)::

    make -o eco3-finish -o eco3-synth eco3-signoff SIGNOFF_ARGS=--record
    make -o grade-finish grade-signoff SIGNOFF_ARGS=--record

Nothing was rebuilt for s15b: the ``-o`` options keep make from touching the databases of s15.

The five summary lines (1.0 to 1.2 from s15, 1.3 and 2.0 from s15b)::

    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record

The grade's databases of s15 are bit for bit those of run g3 (DEF, netlist and SPEF; the GDS differs only in
its records' dates), on which run gs3 passed every sign-off check but record. The rebuilt 1.0, 1.1, 1.2 and
1.3 DEFs and netlists are bit for bit those of release 1.3's run s14, and so are their GDS files apart from
the dates.

The grade's frozen check compares its final layout with the 1.3 DEF::

    PASS  frozen       4 of 4 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes

Everything inside the outline is new (against 1.3: 9,251 cells added, 7,287 removed, 18,484 resized and
25,258 moved, as sign-off counts them in gs3), which the grade's configuration does not bound.

Its equivalence check proves the final netlist against the synthesized netlist of the grade's RTL, with
``scan_en`` at 0::

    pass outputs: 40 of 40 outputs proved equal to the synthesised netlist
    pass registers: 5538 of 5538 registers' next states proved equal to the synthesised netlist
    pass macros: 477 of 477 macro inputs proved equal to the synthesised netlist

Sign-off's rtl check proves 4,882 of the 5,538 registers' next states against the RTL and covers the other
656 compare points (the adders' totals and similar) with 64 random runs of 20,000 cycles, which it states as
"not a full proof". The project's own proof, ``make grade-equivalence``, proves the final routed netlist
equal to the grade's RTL in full: ``Verdict: EQUIVALENT (exit 0)``, with ``golden_x: free`` because the
reference has no unknown.

The project's checks of the grade in s15 (those of 1.0 to 1.3 repeated their records of run s14):

============ =====================================================================
check        2.0
============ =====================================================================
flow         ``check_flow: passed``
floorplan    ``check_floorplan: passed`` on the placed and the routed DEF
clock        ``check_clock: passed``: insertion 322.2 to 379.8 ps, skew 57.6 ps, port
             registers within 20.5 ps of the mean (17.9 ps in sign-off's clocks check,
             runs/grade_1g25.rst), SRAMs within 14.4 ps of their lanes
scan shift   ``SCAN SHIFT PASS``, 757 cycles at 10 ns, eight chains
targets      ``CHECK TARGETS PASS``: SLVT 20.04%, utilization 47.20%, SRAM +366.1 ps
four-state   ``FOURSTATE PASS`` on the grade's RTL
spares       ``CHECK SPARES PASS``: 539 spares and 66 tie cells in 11 islands
pin table    ``the pin table is its generator's output``
RTL          ``the grade's RTL is the 1.3 RTL, file for file``
path classes every class at or above +26.6 ps, no endpoint below 0
views        read back, ``EQUIVALENT``, manifest naming 377fc9d for every file
============ =====================================================================

Sign-off figures of the five configurations were recorded in runs/signoff.csv by these runs, the grade's
rows for the first time.

.. image:: pictures/s15_routed.png

The routed grade of s15, supply wires and fill hidden.

Not run
-------

``make ci`` is not part of the release run; ``.ci/run`` passed on the release commit in a clean clone (run
ci10, 12 min 54 s, beside s15) and on the record commit 2e12521 (run ci11, 13 min 45 s). The bad-input tests of the project's checks are not part of ``make
signoff``: ``make test-grade-pins`` (a moved pin) and ``make grade-rtl GRADE_RTL_REFERENCE=build/eco1/src/rtl``
were run on the main build and failed, as they must. The grade's channel row check in the grid stage was seen
failing on the trial layout described in runs/grade_1g25.rst. The surviving mutant's proof is not part of the
release run; it was run for 1.3, whose RTL the grade's is, file for file. The sign-off checks antenna, rebuilt
and levels had nothing to judge, and the record check wrote runs/signoff.csv rather than comparing.
