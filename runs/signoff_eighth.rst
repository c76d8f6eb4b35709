Sign-off of release 1.4
=======================

The closing run
---------------

``make signoff`` ran on a clean clone of commit 0e97107 with an empty build folder and an
empty home folder, on 15 cores, after ``scripts/install.sh`` as CI runs it. Nothing else ran
on the machine, which the preflight now checks, with 6 sign-off jobs and 4 layout threads.
It ran from 00:22 to 02:25 UTC (123 minutes), and ``make`` exited 0, since both verdicts
are open rather than failed. The clone stood beside the lock, so ``lock`` was judged at both levels. Before the clone was taken,
``runs/signoff.csv`` held the figures of these layouts from sign-off runs of them with
``--record`` (commit 5286473), and the rebuilt netlists equal the recorded layouts' byte
for byte.

=============  ======================================================================
Configuration  Result
=============  ======================================================================
hsb_slice      ``SIGNOFF OPEN``, 28 passed, open: mutants (pending)
hsb_top        ``SIGNOFF OPEN``, 29 passed, open: levels (the slice is open)
=============  ======================================================================

The slice passed every check but its first mutant draw, which ``signoff/pending`` lists.
The main lines::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1983 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_mpps=333.4 synth_cells=25493 die_area_um2=14877 core_area_um2=11333
      cell_area_um2=5260.6 wire_length_um=3.9618e+05 power_mw=12.395 period_ns=1
      setup_slack_ns=0.030909 hold_slack_ns=0.010766 timed_endpoints=29742 exceptions=4
      excepted_endpoints=0
    SIGNOFF OPEN hsb_slice (not signed off): 28 passed; open: mutants; not applicable:
      frozen, antenna, rebuilt, levels, faults

Slice figures beside those: IR drop 0.163% (1.14 mV), register skew 43.8 ps, port
registers within 9.3 ps of the mean, 29,875 placed cells, coverage 100% of lines and
branches, 25 of 30 and 17 of 20 mutants. The mutant draw and its survivors (4, 9, 20, 28,
29) equal those of the bench's own run (``mutants.rst``); survivor 18 was proved equivalent
again and replaced by one that the bench catches.

The top passed every check but ``levels``, which reads the slice's open verdict. Its mutant
draw caught 27 of 30 and 17 of 20 with release 1.3's survivors, and ``lock`` and ``record``
passed. The main lines::

    PASS  mutants      2 of 2 items passed, 3033 s
    PASS  drc          3 of 3 items passed, 4437 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mpps=333.4 synth_cells=18112 die_area_um2=1.1706e+05 core_area_um2=89156
      cell_area_um2=4151.3 wire_length_um=5.6431e+05 power_mw=70.816 period_ns=1
      setup_slack_ns=0.086754 hold_slack_ns=0.01247 timed_endpoints=34582 exceptions=10
      excepted_endpoints=336 max_delays_ns=1
    SIGNOFF OPEN hsb_top (not signed off): 29 passed; open: levels; not applicable: frozen,
      antenna, rebuilt, faults

Top figures beside those: IR drop 0.662% (4.63 mV), register skew 39.1 ps, port registers
within 19.0 ps of the mean, 23,950 placed cells, coverage 100%. The block's power of
70.82 mW is the top's 21.24 mW and four slices of 12.39 mW. The hand-off's LEF, bump plan
and feed points are byte for byte release 1.3's.

Own checks
----------

==================  ==========  ==========================================================
Check               Result      Figures
==================  ==========  ==========================================================
flat-timing         PASS        setup +45.4 ps at SS, hold +12.6 ps at FF between
                                registers; slice inputs change 38.2 ps after the edge at
                                FF (budget 30 ps)
scan-flush          PASS        18 of 18 chains (7,831 bits), 92 of 92 (39,371 bits)
fourstate-final     PASS        no unknown control output after reset
targets             PASS        placed utilization 53.52%, chains of 396 and 398 flops,
                                SLVT 7.3% and 6.9%
census              PASS        63 hold buffers behind the slice's inputs (28 data, 35
                                scan) against 80; block 143,450 cells (at most 154,000)
abstract-check      PASS        0.00 ps at SS and FF in both modes; LEF against the DEF
ir-estimate         PASS        slice 0.330%, top pins 1.837%, top cells 1.796%, at
                                1.25 x peak 2.707%
ir-compare          PASS        estimate over routed drop 1.82 (slice) and 2.50 (top)
handoff             PASS        18 files, manifest names commit 0e97107
==================  ==========  ==========================================================

The release runs
----------------

``make signoff SIGNOFF_FLAGS="--release -j 6"`` ran on the closing run's clone and build
from 03:12 to 04:47 UTC on 25 December (95 minutes), alone on the machine, which the
preflight checked. It rebuilt nothing, ran ``signoff run signoff/NAME.toml --release -j 6``
at the slice (28 minutes) and then at the top (66 minutes), and ran every own check again.
``make`` exited 2, since both verdicts failed:

=============  ======================================================================
Configuration  Result
=============  ======================================================================
hsb_slice      ``SIGNOFF FAIL``, 28 passed, failed: mutants
hsb_top        ``SIGNOFF FAIL``, 29 passed, failed: levels (the slice failed)
=============  ======================================================================

The release bars let no item stay open, so the slice's pending mutant draw fails them. It
drew the same 30 mutants and left the same five survivors as the closing run::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1514 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL hsb_slice (not signed off): 28 passed; failed: mutants; not applicable:
      frozen, antenna, rebuilt, levels, faults

The top's ``levels`` read the slice's failed release report. Every other check of the top
passed, its mutants at 27 of 30 and 17 of 20 with release 1.3's six survivors::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3037 s
    PASS  drc          3 of 3 items passed, 3941 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail hsb_slice: build/signoff/hsb_slice/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL hsb_top (not signed off): 29 passed; failed: levels; not applicable:
      frozen, antenna, rebuilt, faults

Both levels' figures equal the closing run's (slice setup +30.9 ps, hold +10.8 ps,
12.395 mW, IR drop 0.163%; top +86.8 ps, +12.5 ps, 70.816 mW, 0.662%). Every own check
passed again with the figures of the table above. Release 1.4 is not signed off.

Survivors, CI and what was not run
----------------------------------

The slice's five survivors are the reason that neither run signs off (``mutants.rst``).
Each was applied to a scratch copy of the RTL and passed every run of the new bench. The
difference that sign-off's proof finds for survivor 9 lies at a point inside the slice,
since two slices, one mutated, on the same unconstrained inputs showed no output
difference in 20,000 cycles, and a lane whose gate stays closed through reset behaves as
from its reset state. Whether survivor 18 is proved equivalent depends on the proof's time
limit, which it met in the closing run, the release run and the bench's own run, and
missed in release 1.3's closing run.

A CI run on a clean clone of commit 1acb444 with an empty home folder passed ("15 passed,
0 failed") in 1,042 s, beside a partial sign-off run of the slice. After the closing run, CI
on a clean clone of commit 3da49cb, alone on the machine, passed in 909 s, and after the
release runs, on a clean clone of commit 0776367, in 898 s.

Not run: a bench run from other random starts for survivor 9, and any test with a grant
that no record waits for (survivor 28), which *Tonasket-HSB interface* rules out. No run
of either level in this release is signed off.
