Release 1.1 (run s11)
=====================

Release 1.1 is ECO 1, the minimum peak height, made on the routed database of release 1.0 (runs/eco1.rst). It
was built from a clean checkout of commit 7e17b4d with one command, which rebuilds the 1.0 database from
synthesis, runs its whole sign-off and project checks and its views, then makes the ECO on that database and
runs the ECO's sign-off, its project checks and its views::

    make signoff SIGNOFF_ARGS=--record

It took 55 min 14 s at 8 threads with an empty build folder. The trial s10, the same command on commit
caf9fb9, which lacks only the ECO picture and the proof target of the surviving mutant, took 53 min 40 s and
gave the same figures.
The two summary lines::

    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO's frozen check compares its final layout with 1.0's::

    PASS  frozen       7 of 7 items passed
            pass placement: 0 changes
            pass clock_tree: 0 changes
            note: clock_tree: frozen.except allows 75 changes
    cells_added=313 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=465

and its equivalence check proves the final netlist against the patched RTL's synthesized netlist::

    pass registers: 5538 of 5538 registers' next states proved equal to the synthesised netlist
    pass macros: 477 of 477 macro inputs proved equal to the synthesised netlist

The project's checks in the same run:

========== ========================================= =======================================
check      1.0                                       ECO 1
========== ========================================= =======================================
flow       ``check_flow: passed`` (global placement) ``check_flow: passed`` (final database)
floorplan  passed, placed and routed DEF             passed, routed DEF, chains 693 and 692
clock      ``check_clock: passed``                   ``check_clock: passed``
scan shift ``SCAN SHIFT PASS``, 747 cycles           ``SCAN SHIFT PASS``, 757 cycles
targets    SLVT 15.98%, SRAM +519.3 ps               SLVT 15.83%, SRAM +519.3 ps
four-state ``FOURSTATE PASS``                        ``FOURSTATE PASS`` (patched RTL)
views      read back, ``EQUIVALENT``, manifest       read back, ``EQUIVALENT``, manifest
========== ========================================= =======================================

The manifest of the 1.1 views (``build/eco1/views/MANIFEST.rst``) names commit 7e17b4d for every file: the GDS,
LEF, Liberty at SS and FF, scan netlist, chain table, SPEF and the SDC of each mode, as listed in the
integration notes.

Sign-off figures of both configurations were recorded in runs/signoff.csv by this run.

Not run
-------

``make ci`` is not part of the release run. ``.ci/run`` passed in a clean clone with an empty home folder on
commit 8de1bbd, which has the ECO's bench, coverage and mutant checks (6 min 32 s, ci4). The proof of the one
surviving mutant on the patched RTL (``make eco-mutant-proof``) is not part of ``make signoff`` and was run on
its own (runs/eco1.rst). The sign-off checks antenna, rebuilt and levels had nothing to judge, and the record
check wrote runs/signoff.csv rather than comparing.
