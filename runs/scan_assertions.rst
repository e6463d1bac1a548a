Assertions during and after scan shift (runs fs1, s19 to s21, ci20 and ci21)
============================================================================

A report against release 1.3 showed the lane's weight assertion failing in RTL simulation a few cycles into
a scan shift made in mid-frame: ``assert (weight_q <= 9'd256)`` in ``hdn_lane`` fired in several lanes at
once. On the wide-memory derivative's RTL the accumulate array's width assertion failed the same way. The
main testbench holds ``scan_en`` at 0, so no run of the project had shifted with traffic in flight.

Cause
-----

The RTL has no scan multiplexers, so a shift there opens every clock gate through its test enable and the
registers run on their functional inputs with whatever they hold. The weight unit then hands the lanes a
center weight of 256 minus stale quotients, which wraps above 256, and the sums of the accumulate array are
formed from the same registers. The lane assertion was guarded by reset alone, and those of the accumulate
array by reset and the pipeline's valid bits. Scan data stays in the registers until the next reset has
acted, so holding the checks off while ``scan_en`` is 1 is not enough: in the cycles between the end of a
shift and the reset the block runs on that data too.

The checkers of the low-power and wide-memory derivatives (lp/tb and wide/tb) were held to ``scan_en`` = 0
only. Their final checks also compared counts taken under different conditions: the gated edges were
counted only while ``scan_en`` was 0, and the cycles with the chip enable high in every cycle.

Fix
---

Each RTL module with an assertion keeps a simulation-only flag behind ```ifndef SYNTHESIS``, set while
``scan_en`` is 1 and cleared by reset, and its assertions judge nothing while ``scan_en`` or the flag is 1.
The two checkers keep the same flag (the low-power checker's bind now passes ``rst``), and their assertions,
per-cycle checks and both sides of each count wait for it. Synthesis, the equivalence references and the
mutant draw read the RTL with ``SYNTHESIS`` defined, so they see none of it.

Test (run fs1)
--------------

The four-state run (tests/fourstate_tb.sv) keeps its first run as before and then, three times, resets the
block, sends the same stream up to stream cycle 245, 370 or 530 (inside the frame of three lines at W = 4,
which starts at stream cycle 200), stops the stream and shifts for 100, 300 or 600 cycles with random
``scan_in``, waits 1, 4 or 12 cycles, resets and sends the whole stream again. Every cycle of each later copy
of the stream, the part before the shift included, must give the outputs of the first run. The low-power and
wide-memory levels' runs now bind their checkers in. The run was made on every level's RTL at commit 4317a73
(before) and beeaa79 (after):

=========== ======================================================= ======
RTL of      before                                                  after
=========== ======================================================= ======
1.0 to 3.0  604 failures of the lane assertion                      pass
3.1         604 of the lane assertion, 7 checker errors (counts)    pass
4.0         604 of the lane assertion, 27 and 27 of the two         pass
            accumulate assertions, 8 checker errors (counts)
=========== ======================================================= ======

After the fix every run judges 5,915 of its 6,948 cycles, finds no unknown output, and compares 4,691 cycles
with 1,930 output words against the first run, with no difference. With the lane's guard held to ``scan_en``
alone (tests/faults/lane_check_before_reset.patch) the run still fails, with 12 failures of the lane
assertion, all in the cycles between a shift and its reset. ``make test-fourstate`` shows the run failing on
that patch and with ``rst_n`` kept high after the shifts (792 of the 1,138 output words compared differ).

The checkers' per-cycle checks did not fire between a shift and its reset in these runs. Only their counts
failed before the fix, so the flag's part in them rests on reading the code. The shifts stand at three fixed
points of one frame at one width. A shift in RTL simulation runs the registers on their functional inputs;
the shift through the chains of the final netlist is ``make scan-shift``.

Netlists
--------

The change is in simulation code only. Synthesis of 1.0, of the ECO 1 and ECO 3 patched designs, of the grade
and of the three derivatives at 4317a73 and at beeaa79 gave netlists equal byte for byte (``cmp``). The
low-power derivative's SRAM clock checks and the wide-memory derivative's bench assertions print the same
tables as before, and sign-off's lock, design, bench and coverage checks passed on 1.0 and on the wide-memory
derivative with nothing uncovered.

Sign-off (runs s19, s20 and s21)
--------------------------------

Each of the three runs was ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout, with an empty build
folder: the command that rebuilds all eight levels, runs the project's checks and views of each, signs off
all eight one after another and checks the power targets of 3.1 and 4.0.

Run s19, at commit beeaa79, passed every project check and gave SIGNOFF PASS on the first seven levels. The
machine was shut down during the wide-memory derivative's sign-off, so it has no verdict on that level and no
power checks.

Run s20, at commit 6faa15d (beeaa79 with documents only), ran to the end on a second machine in 163 minutes
with exit status 0. Every project check passed, the eight summary lines were those of release 4.0's run s18
word for word, and the power targets passed with s18's figures (41.56 mW sustained and 36.73 mW at sensor
rate, against 45.0 and 40.0 mW). That machine was replaced before its reports were copied, so s20 leaves no
excerpts beyond these figures and was not checked for a change to runs/signoff.csv.

Run s21 repeated s20 on this machine, at commit 6faa15d in a clean checkout, alone but for CI run ci21 in
its first 22 minutes. It took 163 min 15 s, ended with exit status 0, and left runs/signoff.csv as it was
(``git status`` clean after ``--record``). Its first step and the eight summary lines::

    check-space: 119 GB free under build/flow, at least 90 GB needed
    SIGNOFF PASS inanga_hdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_compact: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS inanga_hdn_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The wide-memory derivative's sign-off figures, those of s18::

    PASS  slack        36 of 36 items passed, 100 s
    PASS  ir           2 of 2 items passed, 375 s
    PASS  clocks       10 of 10 items passed, 417 s
    figures: ... cell_area_um2=6428.5 wire_length_um=5.2274e+05 power_mw=41.559 period_ns=0.94118
             setup_slack_ns=0.029661 hold_slack_ns=0.008718 timed_endpoints=37778

The project's checks of the low-power and wide-memory derivatives, and the power targets::

    CLOCK CHECKS PASS: 13 runs
    WIDE CHECKS PASS: 17 checks
    PASS sensor-rate run: total 50.24 mW against 62.29 mW, 19.3% lower (at least 10%)
    PASS sustained run: total 60.89 mW against 65.38 mW (not above)
    POWER TARGETS PASS
    PASS sustained run: 41.56 mW, at most 45.0 mW (release_3.1: 60.89 mW)
    PASS sensor-rate run: 36.73 mW, at most 40.0 mW (release_3.1: 50.24 mW)
    POWER TARGETS PASS

The routed-block pictures that the flow draws of 1.0, 1.3, 2.0, 3.0, 3.1 and 4.0 in s21 equal byte for byte
those committed with their releases (runs/pictures/s9_routed.png, s14_routed.png, s15_routed.png,
s16_compact_routed.png, s17_lp_routed.png and wf6_wide_routed.png, by ``cmp``), so no new picture is added.

CI run ci21, ``.ci/run`` with an empty HOME in a clean clone of commit afe5129, passed in 21 min 42 s beside
s21. Its four-state runs each read::

    four-state run: 3 shifts of 1000 edges in all, 4691 cycles and 1930 output words compared with the first run, 0 differ
    FOURSTATE PASS
