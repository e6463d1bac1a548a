Release 1.2 (run s13)
=====================

Release 1.2 is ECO 2, the spare cells, made on the routed database of release 1.1 (runs/eco2.rst). It was
built from a clean checkout of commit c1160e1 with one command, which rebuilds the 1.0 database from
synthesis, makes ECO 1 on it and ECO 2 on that, runs the three sign-offs one after another and, beside them,
the project's checks and the views of each level::

    make signoff SIGNOFF_ARGS=--record

It took 65 min 55 s at 8 threads with an empty build folder. The checks and views of the three levels ran beside
the 1.0 sign-off and were done within its 20 minutes, so the two later sign-offs set the length of the run.
The sign-offs do not overlap each other, since each --record run rewrites runs/signoff.csv. The trial s12,
the same command on commit 9218300, passed the 1.0 sign-off and every check and view before it was stopped
(runs/eco2.rst).

The three summary lines::

    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

ECO 2's frozen check compares its final layout with the 1.1 DEF::

    PASS  frozen       9 of 9 items passed
            pass ports: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass logic: 0 changes
            pass netlist: 0 changes
            note: clock_tree: frozen.except allows 99 changes
            note: logic: frozen.except allows 88 changes
            note: netlist: frozen.except allows 605 changes
    PASS  goals        10 of 10 items passed
            pass cells_added/min: 605 (at least 605)
            pass cells_added/max: 605 (at most 605)
            pass nets_rerouted: 85 (at most 366)
    cells_added=605 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=85

and its equivalence check proves the final netlist against the patched RTL's synthesized netlist::

    pass registers: 5538 of 5538 registers' next states proved equal to the synthesised netlist
    pass macros: 477 of 477 macro inputs proved equal to the synthesised netlist

The project's checks in the same run:

========== ============================== ============================== ==============================
check      1.0                            1.1                            1.2
========== ============================== ============================== ==============================
flow       ``check_flow: passed``         ``check_flow: passed``         ``check_flow: passed``, 88
                                                                         spare clock pins tied
floorplan  passed, placed and routed DEF  passed, routed DEF             passed, routed DEF, 88 spare
                                                                         flops on no chain
clock      ``check_clock: passed``        ``check_clock: passed``        ``check_clock: passed``, 88
                                                                         spare flops left out
scan shift ``SCAN SHIFT PASS``, 747       ``SCAN SHIFT PASS``, 757       ``SCAN SHIFT PASS``, 757
           cycles                         cycles                         cycles
targets    SLVT 15.98%, SRAM +519.3 ps    SLVT 15.83%, SRAM +519.3 ps    SLVT 15.53%, SRAM +519.3 ps
four-state ``FOURSTATE PASS``             ``FOURSTATE PASS`` (patched    the RTL of 1.1
                                          RTL)
spares     none                           none                           ``CHECK SPARES PASS``
views      read back, ``EQUIVALENT``,     read back, ``EQUIVALENT``,     read back, ``EQUIVALENT``,
           manifest                       manifest                       manifest with the spare list
========== ============================== ============================== ==============================

The spare check on the 1.2 block::

    pass count: 539 spares and 66 tie cells in 11 islands, 6 ties of 122 inputs in each (limit 24 loads)
    pass ties: 1342 spare inputs on 66 tie nets of their own islands, 2 to 24 loads each (limit 24), in the netlist and the DEF
    pass outputs: no spare output drives a load, in the netlist and the DEF
    pass scan: 88 spare flops, none in the 5537 chain positions and none with SI or QN on the 9429 nets that the chains reach
    pass clock: CLK of 99 spare flops and clock gates on tie nets of their islands, in the netlist and the DEF
    pass regions: 605 spare and tie cells inside their islands
    pass distance/xnor2: worst 78.7 um from u_lane_2.operand_q[23]$_SDFF_PP0_ to spare_band_west_xnor2_0, 31944 logic cells measured (limit 84 um)
    pass disturbed: 19 start nets routed again, each with a wire on M1 to M3 within 0.1 um of a spare or tie cell; 300 start nets have such a wire; 66 new nets
    pass agreement: the DEF and the netlist hold the same 605 spare and tie cells and masters
    CHECK SPARES PASS

The manifest of the 1.2 views (``build/eco2/views/MANIFEST.rst``) names commit c1160e1 for every file: the
GDS, LEF, Liberty at SS and FF, scan netlist, chain table, SPEF, the SDC of each mode and the spare list, as
listed in the integration notes.

Sign-off figures of the three configurations were recorded in runs/signoff.csv by this run, the rows of
ECO 2 for the first time.

Not run
-------

``make ci`` is not part of the release run; ``.ci/run`` on the record commit is run ci6 in runs/runs.csv. The bad-input tests of the
project's checks are not part of ``make signoff``. ``make test-check-spares``, ``test-eco2-check-flow`` and
``test-spare-scan-checks`` were run on the layout of e7, which s13 rebuilt bit for bit (same DEF and
netlist), and the 1.0 ones (``test-ci-flow``, ``test-check-floorplan``, ``test-check-clock``,
``test-scan-shift``, ``test-check-targets``, ``test-check-views``) on the 1.0 layout of the same build, after
the checks were made spare-aware. Each failed its bad inputs, as it must. The proof of the surviving mutant (``make eco-mutant-proof``) was not run again,
since the RTL of 1.2 is that of 1.1. The equivalence of the final 1.2 netlist with the patched RTL in the
views step gave ``Verdict: EQUIVALENT (exit 0)`` with ``scan_en`` held at 0. The sign-off checks antenna, rebuilt and levels had nothing to judge,
and the record check wrote runs/signoff.csv rather than comparing.
