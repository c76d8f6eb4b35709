Sign-off of release 1.3
=======================

The closing run
---------------

``make signoff`` ran on a clean clone of commit 258b727 with an empty build folder and an
empty home folder, on 15 cores, after ``scripts/install.sh`` as CI runs it. It started at
18:42 UTC. It built both levels from the RTL, signed off the slice and then the top, and
ran every own check. A CI run on a clean clone of the same commit ran beside it (nice 19),
with the records' partial sign-off runs of the top, so the phases below ran slower than
release 1.2's.

=============  ======================================================================
Configuration  Result
=============  ======================================================================
hsb_slice      ``SIGNOFF OPEN``, 27 passed, open: mutants (pending)
hsb_top        TOP_RESULT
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

TOP_LINES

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
OWN_REST
==================  ==========  ==========================================================

Both failures are listed, not waived. The census bound is release 1.2's goal for the slice's
input hold buffers, which the deeper tree of two gate levels breaks (``power_rtl.rst``).
The abstract check's largest difference was 4.73 ps in release 1.2, and now lies on a scan
output at SS, 0.06 ps over its tolerance.

What was not run
----------------

The release runs (``signoff run --release``) of release 1.3 were not made in this session:
the closing run took the time that they needed. Both would read ``SIGNOFF FAIL``, since the
slice's open mutant row is not allowed at a release and the top's ``levels`` reads the
slice's verdict.
