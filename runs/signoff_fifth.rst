Sign-off of release 1.1
=======================

The closing run
---------------

``make signoff`` ran on a clean clone of commit 2677d42 with an empty build folder and an
empty home folder, on 15 cores. It rebuilt release 1.0 at both levels and the ECO of
release 1.1 from that checkout, and signed off all three configurations. It took 77 minutes
(04:00 to 05:17 UTC), and ``make`` exited 0:

=============================================  =======  ===========================================
Phase                                          Minutes  Beside it
=============================================  =======  ===========================================
preflight, ECO sources and synthesis, both     13       CI on a clean clone of the same commit
levels' synthesis and layout, the ECO, views             (8.5 minutes)
slice sign-off, 6 jobs                         17       own checks on the final files of both
                                                        releases (6 minutes); the floorplan IR
                                                        estimate (12 minutes, one core)
top (1.0) and ECO (1.1) sign-off, 6 jobs each  46
IR comparison and hand-off of both releases,   1
IR map
=============================================  =======  ===========================================

=====================  ====================================================================
Configuration          Result
=====================  ====================================================================
hsb_slice              ``SIGNOFF PASS``, 28 passed (lock not applicable in the clone)
hsb_top                ``SIGNOFF PASS``, 29 passed (lock not applicable in the clone)
hsb_top_vxlan_port2    ``SIGNOFF PASS``, 30 passed (lock not applicable in the clone)
=====================  ====================================================================

The clone had no lock folder beside it, so ``lock`` was not applicable; the release run
below judged it. The main lines::

    figures: ... setup_slack_ns=0.0205 hold_slack_ns=0.01363 ... power_mw=12.732 ...
    SIGNOFF PASS hsb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.10637 hold_slack_ns=0.013674 ... power_mw=73.498 ...
    SIGNOFF PASS hsb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mpps=333.4 synth_cells=18083 die_area_um2=1.1706e+05 core_area_um2=89156
      cell_area_um2=5541.5 wire_length_um=5.6435e+05 power_mw=73.5 period_ns=1
      setup_slack_ns=0.082682 hold_slack_ns=0.01262 timed_endpoints=34578 exceptions=10
      excepted_endpoints=336 max_delays_ns=1
    SIGNOFF PASS hsb_top_vxlan_port2: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every figure of the three runs equals the one recorded in ``runs/signoff.csv``: release 1.0
as in the closing run of commit f1279cc, release 1.1 as in the ECO's first whole run
(``eco_vxlan_port2.rst``). The ECO's mutant survivors are those of release 1.0's top (three
of 30 and three of 20, ``mutants.rst``).

Own checks of both releases
---------------------------

==========================  ===============================  ===============================
Check                       Release 1.0                      Release 1.1
==========================  ===============================  ===============================
flat timing, SS setup       +39.8 ps                         +39.8 ps
flat timing, FF hold        +14.2 ps                         +13.3 ps
scan flush                  18 of 18, 92 of 92 chains        18 of 18, 92 of 92 chains
four-state, final netlists  no unknown control output        no unknown control output
targets, top                longest chain 397, SLVT 4.0%     longest chain 413, SLVT 5.9%
                            placed                           of the final cells
IR comparison, top          estimate 2.44 times routed       estimate 2.44 times routed
abstract check              PASS                             PASS, largest 1.56 ps (SS)
hand-off                    18 files, manifest               18 files, manifest
==========================  ===============================  ===============================

The slice's checks (targets: 53.82% placed, longest chain 396, SLVT 5.7%; IR comparison 1.69
times) ran for each release and gave the same figures. The floorplan IR estimate, shared by
both releases, passed every line (top cells 1.772% and 1.805%, top grid at the slices' pins
1.848% and 1.836%, slice 0.330%).

The first closing run
---------------------

The same run on commit 7ef1c48 (02:47 to 03:59 UTC, 72 minutes) passed
release 1.0 at both levels and every own check of release 1.0, and failed the ECO's sign-off
on missing inputs::

    error run: the design's files: there is no file build/eco/vxlan_port2/source/rtl/hsb_clock_gate.v
    error run: files.synth: there is no file build/eco/vxlan_port2/synth/hsb_top.v
    SIGNOFF FAIL hsb_top_vxlan_port2 (not signed off): 16 passed; failed: design, bench, ...

The ECO's layout reads only release 1.0's database, so nothing in ``make signoff`` built the
patched sources or their synthesis, which the working build held from earlier steps. The
release 1.1 IR comparison, hand-off and IR map failed behind it. ``make signoff`` now builds
``eco-synth`` first (commit 2677d42), and the run above passed.

The release run
---------------

``signoff run signoff/hsb_top_vxlan_port2.toml --release -j 6`` ran after the closing
run on the same clone and build (05:17 to 06:03 UTC, 45 minutes), with the lock folder
reached through a link beside the clone that was removed afterwards. Its ``levels`` check
took the slices of release 1.0 from the closing run's slice report::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsb_top_vxlan_port2: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1 is signed off. The release runs of release 1.0 (``signoff_fourth.rst``) were not
repeated on this tree; its closing-run sign-off above passed at both levels.
