Release 1.3 (run s14)
=====================

Release 1.3 is ECO 3, the second-peak fix made in metal only with the spare cells of 1.2 on its routed
database (runs/eco3.rst). It was built from a clean checkout of commit 9693faf with one command, which
rebuilds the 1.0 database from synthesis, makes ECO 1 on it, ECO 2 on that and ECO 3 on that, runs the
project's checks and views of the four levels, and then the four sign-offs one after another::

    make signoff SIGNOFF_ARGS=--record

It took 100 min 35 s at 8 threads with an empty build folder. Building the four databases took about 4 minutes
and the checks and views of the four levels about 16, so the four sign-offs, of about 21 minutes each, set
the length of the run. The checks now run before the sign-offs, since the sign-offs' fault checks patch the
sources and the patched copies in place, which the four-state runs and the proofs read. Only one whole
sign-off runs at a time. The final 1.3 DEF and netlist are bit for bit those of run e10, on which trial t7
passed every sign-off check but record.

The four summary lines::

    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

ECO 3's frozen check compares its final layout with the 1.2 DEF, and its goals bound the change::

    PASS  frozen       11 of 11 items passed
            pass base_layers: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass layer/V7: 0 changes
            pass layer/M8: 0 changes
            pass layer/V8: 0 changes
            pass layer/M9: 0 changes
    PASS  goals        9 of 9 items passed
            pass cells_added: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            pass cells_removed: 0 (at most 0)
            pass nets_rerouted: 48 (at most 115)
            pass bench_latency_cycles: 18 (at most 20)
            pass bench_histogram_interval_cycles: 33 (at most 33)

and its equivalence check proves the final netlist against the ECO 3 patched RTL's synthesized netlist::

    pass outputs: 40 of 40 outputs proved equal to the synthesised netlist
    pass registers: 5538 of 5538 registers' next states proved equal to the synthesised netlist
    pass macros: 477 of 477 macro inputs proved equal to the synthesised netlist

The project's checks of 1.3 in the same run (those of 1.0, 1.1 and 1.2 repeated their records of run s13):

========== =====================================================================
check      1.3
========== =====================================================================
flow       ``check_flow: passed``, 88 spare clock pins tied
floorplan  ``check_floorplan: passed`` on the routed DEF, 88 spare flops on no chain
clock      ``check_clock: passed``, port registers within 16.3 ps of the mean (14.0 ps in
           sign-off's clocks check, runs/grade_1g25.rst)
scan shift ``SCAN SHIFT PASS``, 757 cycles, eight chains
targets    ``CHECK TARGETS PASS``: SLVT 15.53%, utilization 46.93%, SRAM +519.3 ps
spare map  ``the spare map is its generator's output``
spares     ``CHECK SPARES PASS`` (``make check-spares-eco3``)
four-state ``FOURSTATE PASS`` on the ECO 3 patched RTL
views      read back, ``EQUIVALENT``, manifest with the list of spares left
========== =====================================================================

The spare check's count on 1.3::

    type         master                    planned    found     used     left
    nand2        NAND2x1_ASAP7_75t_L            66       66        6       60
    nor2         NOR2x1_ASAP7_75t_L             66       66        3       63
    aoi22        AOI22x1_ASAP7_75t_L            44       44        4       40
    oai22        OAI22x1_ASAP7_75t_L            44       44        4       40
    and2         AND2x2_ASAP7_75t_L             44       44        1       43
    total                                      605      605       18      587
    pass gates: 18 spares take the gates of the map, each with the planned master, its output on the named net and every input on the net of its source, in the netlist and the DEF
    pass loads: 7 register pins on the outputs that the map gives them, in the netlist and the DEF
    UNMET distance: nand2, aoi22, oai22; the spares left of these types no longer lie within 84 um of every logic cell, because the map used spares of them
    bound: 67 other start nets have a wire on M1 to M3 within 0.1 um of the 18 used spares or the 7 rewired cells; other start nets routed again: 0
    CHECK SPARES PASS

(the types with none used are left out here). The manifest of the 1.3 views
(``build/eco3/views/MANIFEST.rst``) names commit 9693faf for every file: the GDS, LEF, Liberty at SS and FF,
scan netlist, chain table, SPEF, the SDC of each mode and the list of spares left, as listed in the
integration notes.

Sign-off figures of the four configurations were recorded in runs/signoff.csv by this run, the rows of ECO 3
for the first time.

Not run
-------

``make ci`` is not part of the release run; ``.ci/run`` passed on the release commit (run ci7, 6 min 38 s)
and on the record commit (run ci8, 7 min 6 s) in clean clones.
The bad-input tests of the project's checks are not part of ``make signoff``. ``make test-check-spares-eco3``
was run on the layout of e10, which s14 rebuilt bit for bit, and ``make test-check-spares`` on the 1.2 layout
of the same build after the check gained its map option; each failed its bad inputs, as it must. The proof of
the surviving mutant on the ECO 3 patched RTL (``make eco3-mutant-proof``, EQUIVALENT) and its bad-mutant test
(``make eco3-test-mutant-proof``, NOT-EQUIVALENT as it must be) were run on that build too, outside the
release run. The sign-off checks antenna, rebuilt and levels had nothing to judge, and the record check wrote
runs/signoff.csv rather than comparing.
