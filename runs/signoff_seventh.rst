Sign-off of release 1.3
=======================

The closing run
---------------

``make signoff`` ran on a clean clone of commit 258b727 with an empty build folder and an
empty home folder, on 15 cores, after ``scripts/install.sh`` as CI runs it. It ran from
18:42 to 20:46 UTC (124 minutes), and ``make`` exited 2, on the two own checks below. It built both levels from the RTL, signed off the slice and then the top, and
ran every own check. A CI run on a clean clone of the same commit ran beside it (nice 19),
with the records' partial sign-off runs of the top, so the phases below ran slower than
release 1.2's.

=============  ======================================================================
Configuration  Result
=============  ======================================================================
hsb_slice      ``SIGNOFF OPEN``, 27 passed, open: mutants (pending)
hsb_top        ``SIGNOFF FAIL``, 27 passed, failed: record, open: levels (the slice is
               open)
=============  ======================================================================

The slice passed every check but its first mutant draw, which ``signoff/pending`` lists
(``mutants.rst``). The clone had no lock folder beside it, so ``lock`` was not applicable.
Its figures equal those of the earlier sign-off runs of the same layout, which
``runs/signoff.csv`` holds (``record`` 15 of 15). The main lines::

    OPEN  mutants      1 of 2 items passed, 1898 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_mpps=333.4 synth_cells=25493 die_area_um2=14877 core_area_um2=11333
      cell_area_um2=5264.6 wire_length_um=3.9753e+05 power_mw=12.385 period_ns=1
      setup_slack_ns=0.020986 hold_slack_ns=0.011678 timed_endpoints=29742 exceptions=4
      excepted_endpoints=0
    SIGNOFF OPEN hsb_slice (not signed off): 27 passed; open: mutants; not applicable: lock,
      frozen, antenna, rebuilt, levels, faults

Slice figures beside those: IR drop 0.119% (0.83 mV), register skew 25.3 ps, port
registers within 7.8 ps of the mean, 29,793 placed cells, coverage 100% of lines and
branches, 24 of 30 and 17 of 20 mutants.

The top passed every check but ``record`` and ``levels``. ``levels`` reads the slice's open
verdict. ``record`` compared the top's figures with release 1.2's, since the top's rows of
``runs/signoff.csv`` were recorded on this layout only after the clone was taken: the
figures below equal those that commit 10683c9 records, so a run of a later commit passes
``record``. The main lines::

    PASS  drc          3 of 3 items passed, 4572 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail hsb_slice: build/signoff/hsb_slice/report.json says OPEN [open: listed ...]
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       13 of 16 items passed, 0 s
            fail power_mw: 70.902, recorded as 72.7 (within 1.45)
            fail setup_slack_ns: 0.053399, recorded as 0.13115 (within 0.02)
            fail wire_length_um: 5.558e+05, recorded as 5.6903e+05 (within 1.14e+04)
    figures: bench_mpps=333.4 synth_cells=18112 die_area_um2=1.1706e+05 core_area_um2=89156
      cell_area_um2=4166.8 wire_length_um=5.558e+05 power_mw=70.902 period_ns=1
      setup_slack_ns=0.053399 hold_slack_ns=0.010301 timed_endpoints=34582 exceptions=10
      excepted_endpoints=336 max_delays_ns=1
    SIGNOFF FAIL hsb_top (not signed off): 27 passed; failed: record; open: levels; not
      applicable: lock, frozen, antenna, rebuilt, faults

Top figures beside those: IR drop 0.662% (4.63 mV), mutants 27 of 30 and 17 of 20,
coverage 100%, 24,052 placed cells, block power 70.90 mW (goal 71.5).

Own checks
----------

The own checks ran on the closing run's files, beside the sign-off runs:

==================  ==========  ==========================================================
Check               Result      Figures
==================  ==========  ==========================================================
flat-timing         PASS        setup +42.7 ps at SS, hold +12.6 ps at FF between
                                registers; slice inputs change 33.0 ps after the edge at
                                FF (budget 30 ps)
scan-flush          PASS        18 of 18 chains (7,831 bits), 92 of 92 (39,371 bits)
fourstate-final     PASS        no unknown control output after reset
targets             PASS        placed utilization 53.47%, chains of 396 and 398 flops,
                                SLVT 8.5% and 7.1%, M6 bands 33.8% kept
census              FAIL        232 hold buffers behind the slice's inputs against 80
                                (193 data, 39 scan); block 143,224 cells (at most 154,000)
abstract-check      FAIL        SS views: ``scan_out[51]`` clock to output differs from
                                flat timing by +5.06 ps against 5 ps; FF views and the LEF
                                pass
ir-estimate         PASS        slice 0.330%, top pins 1.835%, top cells 1.796%, at
                                1.25 x peak 2.705%
ir-compare          PASS        estimate over routed drop 2.50 and 2.50 times
handoff             PASS        18 files, manifest names commit 258b727
==================  ==========  ==========================================================

Both failures are listed, not waived. The census bound is release 1.2's goal for the slice's
input hold buffers, which the deeper tree of two gate levels breaks (``power_rtl.rst``).
The abstract check's largest difference was 4.73 ps in release 1.2, and now lies on a scan
output at SS, 0.06 ps over its tolerance.

What was not run
----------------

The release runs (``signoff run --release``) of release 1.3 were not made: the closing
run ended at the time that they needed. A CI run on a clean clone of 258b727 with an empty
home folder passed ("15 passed, 0 failed") in 1,277 s, over the 20 minutes asked, but it
ran at the lowest priority beside the closing run and two partial sign-off runs, so its time
is not a measure of CI alone. Both would read ``SIGNOFF FAIL``, since the
slice's open mutant row is not allowed at a release and the top's ``levels`` reads the
slice's verdict.
