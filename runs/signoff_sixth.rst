Sign-off of release 1.2
=======================

The closing run
---------------

``make signoff`` ran on a clean clone of commit a30bf8b with an empty build folder and an
empty home folder, on a new machine of 15 cores. Its first start stopped at the preflight,
before any build, since that machine had no SciPy yet::

    PREFLIGHT FAIL: missing python3 module scipy (scripts/install.sh)

After ``scripts/install.sh``, as CI runs it, the same command ran from 09:14 to 11:18 UTC
(124 minutes), and ``make`` exited 0. It built both levels from the RTL, signed off the
slice and then the top, and ran every own check. Times are from the files' dates and the
checks' own counters:

============================================  =======  =========================================
Phase                                         Minutes  Beside it
============================================  =======  =========================================
preflight, synthesis and layout of both       13
levels, slice views, final files, GDS, the
top's hand-off views
slice sign-off, 6 jobs                        31       own checks on the final files (7
                                                       minutes); the floorplan IR estimate (32
                                                       minutes, one core)
top sign-off, 6 jobs (DRC ends it)            80
IR comparison, hand-off, IR pictures          1
============================================  =======  =========================================

=============  ======================================================================
Configuration  Result
=============  ======================================================================
hsb_slice      ``SIGNOFF OPEN``, 27 passed, open: goals (``power_mw``, pending)
hsb_top        ``SIGNOFF OPEN``, 27 passed, open: levels (the slice is open), goals
               (``power_mw``, pending)
=============  ======================================================================

Every check of both levels passed but the power goal, which ``signoff/pending`` lists at
both levels (``power.rst``), and the top's ``levels``, which reads the slice's verdict. The
clone had no lock folder beside it, so ``lock`` was not applicable; the release runs below
judged it. The main lines::

    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 12.749 (at most 12.5) [open: 12.75 mW on the workload run ...]
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_mpps=333.4 synth_cells=25411 die_area_um2=14877 core_area_um2=11333
      cell_area_um2=5117.7 wire_length_um=3.7926e+05 power_mw=12.749 period_ns=1
      setup_slack_ns=0.037433 hold_slack_ns=0.011365 timed_endpoints=29736 exceptions=4
      excepted_endpoints=0
    SIGNOFF OPEN hsb_slice (not signed off): 27 passed; open: goals; not applicable: lock,
      frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 4725 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail hsb_slice: build/signoff/hsb_slice/report.json says OPEN [open: listed ...]
    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 72.7 (at most 71.5) [open: 72.7 mW for the block against 71.5 mW ...]
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mpps=333.4 synth_cells=18083 die_area_um2=1.1706e+05 core_area_um2=89156
      cell_area_um2=4106 wire_length_um=5.6903e+05 power_mw=72.7 period_ns=1
      setup_slack_ns=0.13115 hold_slack_ns=0.010227 timed_endpoints=34578 exceptions=10
      excepted_endpoints=336 max_delays_ns=1
    SIGNOFF OPEN hsb_top (not signed off): 27 passed; open: levels, goals; not applicable:
      lock, frozen, antenna, rebuilt, faults

``record`` passed at both levels: every figure of the run equals the one in
``runs/signoff.csv``, which commit a30bf8b wrote from the complete runs of trial 12
(``table.rst``), whose layout this run rebuilt to the byte.

Further figures of the two runs, from their reports:

==============================  =====================  =====================
Item                            hsb_slice              hsb_top
==============================  =====================  =====================
setup at SS, hold at FF         +37.4 ps, +11.4 ps     +131.1 ps, +10.2 ps
static IR drop at peak          1.00 mV, 0.143%        4.77 mV, 0.682%
power on the workload run       12.749 mW              72.70 mW (block)
bench                           15 of 15               16 of 16
mutants, all and control        26 of 30, 18 of 20     27 of 30, 17 of 20
DRC windows                     36 of 153              245 of 1,225
==============================  =====================  =====================

The slice's mutant draw has one survivor that earlier draws did not, number 17, which
sign-off set aside in the release run below; its reason and the others' are in
``mutants.rst``.

Own checks
----------

=============================  ===============================================================
Check                          Result of the closing run
=============================  ===============================================================
flat timing (``flat-timing``)  between registers: SS setup +48.2 ps, FF hold +12.6 ps (both
                               modes); slice inputs 42.7 ps at FF against the 30 ps budget
scan flush                     18 of 18 slice chains (7,831 bits), 92 of 92 top chains (39,371
                               bits), traced and shifted
four-state, final netlists     4 records, no unknown control output after reset
targets                        slice 53.21% placed, longest chain 396, SLVT 8.6%, 33.8% of M6
                               kept; top 2.000:1, channels 10.21 um, longest chain 398, SLVT
                               6.3%
census                         137,394 cells in the block; 49 hold buffers behind the slice's
                               inputs (12 data, 37 scan)
abstract check                 four views within 5 ps of flat timing, largest +4.73 ps (SS,
                               clock to ``scan_out[27]``); LEF PASS
floorplan IR estimate          slice 0.330%; top at the slices' pins 1.835%, at its cells
                               1.796%; slice cells at 1.25 times peak 2.707%
IR comparison                  slice 2.08 times the routed drop, top 2.42 times
hand-off                       19 files, manifest naming commit a30bf8b
=============================  ===============================================================

The IR pictures (``pictures/hsb_slice_ir.png``, ``pictures/hsb_top_ir.png``) are this run's.

Earlier starts
--------------

A rehearsal of the same command on commit b9cfa58 passed every check but ``record``, since
``runs/signoff.csv`` still held release 1.1's figures; commit a30bf8b recorded the complete
runs of trial 12. A first closing run of a30bf8b on the machine before this one gave the
same slice verdict and was cut off during the top's sign-off when that machine was shut
down. Neither run's logs were kept.

The release runs
----------------

``signoff run signoff/NAME.toml --release -j 6`` ran after the closing run on the same clone
and build, the slice first (11:19 to 11:50 UTC, 31 minutes), with the lock folder reached
through a link beside the clone. The release bars let no item stay open, so the pending
power goal fails them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1849 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 12.749 (at most 12.5) [open: 12.75 mW on the workload run ...]
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL hsb_slice (not signed off): 28 passed; failed: goals; not applicable:
      frozen, antenna, rebuilt, levels, faults

Every other check passed, ``lock`` among them, with the same figures as the closing run.
Its mutant draw caught 27 of 30 and 18 of 20 (one set aside, ``mutants.rst``).

The top's release run followed (11:50 to 12:59 UTC, 69 minutes). Its ``levels`` check read
the slice's release report, which had failed, and its own power goal failed for the same
reason::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4101 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail hsb_slice: build/signoff/hsb_slice/report.json says FAIL
    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 72.7 (at most 71.5) [open: 72.7 mW for the block against 71.5 mW ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL hsb_top (not signed off): 28 passed; failed: levels, goals; not applicable:
      frozen, antenna, rebuilt, faults

Every other check passed, ``lock`` among them, with the closing run's figures and the same
mutant draw (27 of 30, 17 of 20). Release 1.2 is therefore not signed off by the release
bars: the power goals, listed as pending after three attempts (``power.rst``), are the only
items that fail at either level. The link to the lock folder was removed afterwards.

Continuous integration
----------------------

``.ci/run`` ran on clean clones with an empty home folder, each beside a release run on the
same machine. It installed its packages, ran ``make ci`` and ended with
``15 passed, 0 failed`` each time:

=======  ===========================================================  =========
Commit   What it holds beyond a30bf8b                                 Seconds
=======  ===========================================================  =========
3855d4a  documents only                                               935
ac63d86  this record, and the tools' command lines for the abstract   841
         check's flat view and the netlists' four-state runs moved
         into ``tools/tools.mk`` (their expanded commands unchanged)
=======  ===========================================================  =========

Both stay within the 20 minutes that CI may take. Alone on the previous machine, the same
steps on commit a30bf8b took 377 seconds.

The moved command lines were also run on the closing run's build, from a checkout of
commit ce6f8f8: ``make fourstate-final`` gave "FOURSTATE PASS: 4 records, no unknown
control output after reset", and the flat view at SS in mode func, written again, passed
the abstract comparison against the hand-off view ("ABSTRACT TIMING hsb_top_ss_func.lib
PASS"). The other three flat views were not written again.
