Releases
========

Each release is one commit. A clean checkout of it rebuilds both levels and signs them off
with its own ``make signoff``. The figures below stay with the run that gave them.

Release 1.0
-----------

Release 1.0 is commit 8e8d299. It was signed off at both levels by ``signoff run --release``
on the tree of the closing run of commit f1279cc (``signoff_fourth.rst``). Its RTL,
constraints and layout scripts were unchanged up to release 1.1. At commit 2677d42
``make`` therefore still rebuilt its database, ``make signoff`` signed it off again (with the
die-area goals then at its outline, 117,100 and 14,880 um2), and ``make handoff-1.0`` built
its views.

Release 1.1
-----------

Release 1.1 adds ``VXLAN_PORT2`` at offset 0x014 (reset 8472, the Linux kernel's VXLAN
port), so that UDP traffic to either VXLAN port is tunneled. It was built as a functional
ECO on the routed top of release 1.0 (``eco/vxlan_port2/`` at commit 2677d42). A patch of
the frozen RTL and one of the bench and model were applied to a copy under ``build/``, and
a script added 101 cells to the routed database by query, moved and removed none, and
routed again only what it touched (``eco_vxlan_port2.rst``). The slices are release 1.0's.
Release 1.2 carries the same change in its RTL.

The closing run
~~~~~~~~~~~~~~~

Release 1.1 is commit 2677d42. Its closing run was ``make signoff`` on a clean clone of that
commit with an empty build folder and an empty home folder (``signoff_fifth.rst``). It
rebuilt and signed off release 1.0 and then the ECO, in 77 minutes on this machine (15
cores):

=================================================================  =======
Phase                                                              Minutes
=================================================================  =======
the ECO's sources and synthesis, synthesis and layout of both      13
levels, the ECO and both releases' views, on 4 threads
the slice's sign-off, with our own checks on both releases' final  17
files and the floorplan IR estimate beside it
the top's and the ECO's sign-off side by side, 6 jobs each         46
the IR comparisons and both hand-offs                              1
=================================================================  =======

=====================  ====================================================================
Configuration          Closing run of commit 2677d42
=====================  ====================================================================
hsb_slice              ``SIGNOFF PASS``, 28 passed (lock not applicable in the clone)
hsb_top (1.0)          ``SIGNOFF PASS``, 29 passed (lock not applicable in the clone)
hsb_top_vxlan_port2    ``SIGNOFF PASS``, 30 passed, frozen, goals and record included
=====================  ====================================================================

Every own check passed on both releases: flat timing, scan flush through every chain (the
new flops in chain 80), four-state on the final netlists, targets, the floorplan IR
estimate and its comparison with each release's routed drop, the abstract check and the
hand-off. Both releases were thereby signed off in both modes at SS, TT and FF with IR,
and the hand-off of release 1.1 (``make handoff``) and of release 1.0
(``make handoff-1.0``) was built.

``signoff run signoff/hsb_top_vxlan_port2.toml --release`` then ran on the closing run's
tree and build, with the lock folder reached through a link outside the repository. It gave
``SIGNOFF PASS``, 31 passed (lock, frozen, levels with release 1.0's slices, goals and
record included), with nothing open, in 45 minutes.

CI (``bash .ci/run``, which runs ``scripts/install.sh`` and then ``make ci``) passed on a
clean clone of commit 2677d42 with an empty home folder ("16 passed, 0 failed") in 8 min
32 s, beside the first 13 minutes of the closing run.

Figures
~~~~~~~

The figures are those of release 1.1, with release 1.0's where they differ. In the Run
column, sign-off is the whole ``signoff run`` of the configuration in the closing run of
commit 2677d42, and a make target is our own check of the same run.

==================================  ===================  ==================================================  ====================  ======
Target                              Limit                Measured                                            Run                   Met
==================================  ===================  ==================================================  ====================  ======
core clock at SS with OCV, setup    1.0 GHz              slice +20.5, top +82.7 ps (release 1.0 +106.4 ps)   sign-off, both modes  yes
hold slack at FF and SS             >= 0                 slice +13.6, top +12.6 ps at FF (release 1.0        sign-off, both modes  yes
                                                         +13.7 ps)
flat timing across both levels      >= 0                 setup +39.8 ps (SS), hold +13.3 ps (FF) (release    ``flat-timing``       yes
                                                         1.0 +14.2 ps)
APB and scan shift clocks           100 MHz              10 ns clocks, setup +414 ps (top)                   sign-off, ``shift``   yes
ingress, metadata, APB delays       400, 450 ps, 4 ns    set in the SDC of each mode, every port             sign-off,             yes
                                                         constrained                                         ``constrained``
records per microsecond             >= 333               333.4                                               bench ``throughput``  yes
full scan, chain length             <= 500 flops         longest 396 (slice), 413 (top, release 1.0 397)     ``targets``           yes
scan shift through every chain      all chains           18 of 18 and 92 of 92 return the pattern            ``scan-flush``        yes
clock gating                        throughout           73 ICG in the slice, 82 in the top (release 1.0     final netlists        yes
                                                         79)
SLVT share of cells                 <= 25%               slice 5.7% placed, top 5.9% of the final cells      ``targets``           yes
                                                         (release 1.0 4.0% placed)
outline                             2:1                  483.89 x 241.92 um (2.000:1)                        ``targets``           yes
die area (um2), top and slice       <= 117,100, 14,880   117,062 and 14,877                                  sign-off, goals       yes
channels between slices             <= 12 um             10.21 um                                            ``targets``           yes
slice utilization at placement      54% +/- 1            53.8% placed (56.5% routed, not judged)             ``targets``           yes
pin sides                           west, east           1,076 of 1,076 top ports, 746 of 746 slice pins     ``targets``           yes
                                                         on the spine edge
layers                              M1-M6, M1-M7,        slice M2-M6, top M2-M7, grid M8-M9                  ``targets``           yes
                                    M8-M9 power
M6 tracks kept over each slice      1/3                  465 of 1,375 (33.8%)                                ``targets``           yes
static IR drop at peak, slice       <= 0.5%              0.176% VDD (1.23 mV), 0.173% VSS                    sign-off, ``ir``      yes
static IR drop at peak, top         <= 1.9%              0.615% VDD, 0.681% VSS (4.77 mV), both releases     sign-off, ``ir``      yes
IR estimate, slice at peak          <= 0.5%              0.330% VDD, 0.330% VSS                              ``ir-estimate``       yes
IR estimate, top at slice pins      <= 1.9%              1.848% VDD, 1.836% VSS                              ``ir-estimate``       yes
IR estimate, top at its cells       <= 1.9%              1.772% VDD, 1.805% VSS                              ``ir-estimate``       yes
IR estimate, slice cells and        <= 3%                2.723% VDD, 2.707% VSS                              ``ir-estimate``       yes
total, at 1.25 x peak
estimate against routed drop        >= routed            slice 1.69 and top 2.44 times the routed drop       ``ir-compare``        yes
unknown control output after reset  none                 none on RTL, synthesized and final netlists         ``fourstate-final``   yes
line and branch coverage            90%                  slice 100% and 100%, top 100% and 100% (930 and     sign-off, coverage    yes
                                                         355 in release 1.1)
DRC, LVS and routing                clean                clean at both levels (the kit has no antenna        sign-off              yes
                                                         rules)
timing views against flat timing    within 5 ps          largest 1.56 ps (SS clock to output), 0.59 ps at    ``abstract-check``    yes
                                                         FF
ECO: cells added, removed, moved    101, 0, 0            101, 0, 0 (no cell of release 1.0 moved or          sign-off, ``frozen``  yes
                                                         removed)                                            and goals
power at peak (workload run)        no limit             12.73 mW a slice, 73.50 mW the block                sign-off, power       noted
cells, plan about 111,000           estimate             119,667 synthesized, 142,003 placed, 171,001 final  sign-off, size, DEFs  missed
                                                         (+54%)
==================================  ===================  ==================================================  ====================  ======

By level, the cell counts are these. Synthesis counts are sign-off's ``synth_cells``, and
placed and final counts are the layout's DEF without fillers, taps and macros:

==============  ========  ==========  ========  ==========================================
Level           Planned   Synthesis   Placed    Final
==============  ========  ==========  ========  ==========================================
``hsb_slice``   24,000    25,411      28,448    32,253
``hsb_top``     15,000    18,023      28,211    41,989 (42,090 in release 1.1)
block           111,000   119,667     142,003   171,001 (171,102 in release 1.1)
==============  ========  ==========  ========  ==========================================

Views of release 1.1 against release 1.0
----------------------------------------

Ports, pins, outline, bumps, grid and the slices were unchanged, and the ECO moved no cell.
The hand-off views compared as follows:

=============================================  =============================================
View                                           Release 1.1 against release 1.0
=============================================  =============================================
``hsb_top.lef``, bump plan, ``hsb_top.bumps``  identical
slice netlist and parasitics                   identical (the slices are release 1.0's)
floorplan IR estimates                         identical
``hsb_top.gds``, ``hsb_top.v``,                101 cells added (the register, its decode
``hsb_top.spef``                               and read leg, the second comparator), 199
                                               nets routed again
``hsb_top_ss.lib``, ``_tt``, ``_ff``           new figures: the minimum period of ``clk`` at
                                               SS rises by 37.9 ps with the new read path,
                                               and ``apb_prdata`` clock to output moves by up
                                               to 6.5 ps at SS and 2.7 ps at FF; every other
                                               arc moves by less
``hsb_top.func.sdc``, ``hsb_top.shift.sdc``    the same budgets; the reference register of
                                               the mean clock arrival is another flop
routed IR report                               the same drop (0.615% VDD, 0.681% VSS)
=============================================  =============================================

Release 1.2
-----------

Release 1.2 is commit a30bf8b. It carries release 1.1's ``VXLAN_PORT2`` in its RTL and
rebuilt both levels against power and area goals of its own, with a new clock tree stage,
placement and slice boundary budget (``power.rst``, ``slice_input_hold.rst``). Its closing
run (``make signoff`` on a clean clone) gave ``SIGNOFF OPEN`` at both levels, on the power
goals alone (12.75 mW a slice against 12.5, 72.7 mW the block against 71.5). Its release
runs on the same tree gave ``SIGNOFF FAIL`` at both levels, on those goals and at the top
on ``levels`` (``signoff_sixth.rst``).

Release 1.3
-----------

Release 1.3 is commit 258b727, with release 1.2's function. It met both power goals
(12.39 mW a slice, 70.90 mW the block). Its closing run gave ``SIGNOFF OPEN`` at the slice,
whose mutant draw caught 24 of 30 against 26, and ``SIGNOFF FAIL`` at the top, whose
``record`` compared its figures with release 1.2's. Two own checks failed: 232 hold buffers
behind the slice's inputs against 80, and the abstract check's 5.06 ps against 5 ps. No
release run was made (``signoff_seventh.rst``).

Release 1.4
-----------

Release 1.4 is commit 0e97107, with release 1.3's RTL, workload, outline, pins, bump plan
and LEF. The bench gained tests for the review's finding G1, for lanes that fetch with the
scheduler's queue empty and for the record beats in every cycle of each reset
(``mutants.rst``). The slice's inputs have a hold margin either way of where the tree puts
their registers, with 63 hold buffers behind them (``slice_boundary.rst``), and the
hand-off timing views are characterized from both levels' final netlists, 0.00 ps from flat
timing (``abstract_check.rst``).

Its closing run (``make signoff`` on a clean clone, alone on the machine) and its release
runs on the same tree (``make signoff SIGNOFF_FLAGS="--release -j 6"``) gave
(``signoff_eighth.rst``):

=============  =====================================  =====================================
Level          Closing run                            Release run
=============  =====================================  =====================================
hsb_slice      ``SIGNOFF OPEN``, 28 passed, open:     ``SIGNOFF FAIL``, 28 passed, failed:
               mutants                                mutants
hsb_top        ``SIGNOFF OPEN``, 29 passed, open:     ``SIGNOFF FAIL``, 29 passed, failed:
               levels                                 levels (the slice failed)
=============  =====================================  =====================================

Every own check passed in both runs, and the figures of both runs are equal. The only item
that fails the release bars is the slice's mutant draw, 25 of 30 against 26: its five
survivors change no slice output that the top can cause (``mutants.rst``), and it stays in
``signoff/pending``. Release 1.4 is not signed off.

Release 1.5
-----------

Release 1.5 is commit dfec377. A read that the core answered just before a core reset
could end with ``apb_pslverr`` low and zero data, and it now returns the register's value
or is refused. The fix keeps the core's answer register out of the reset, and the bench
sweeps both resets across an access. The slice is release 1.4's layout, and the top was
laid out again on release 1.4's floorplan, pins and grid. Its closing run gave
(``signoff_ninth.rst``):

=============  =====================================
Level          Closing run
=============  =====================================
hsb_slice      ``SIGNOFF OPEN``, 28 passed, open:
               mutants
hsb_top        ``SIGNOFF OPEN``, 29 passed, open:
               levels
=============  =====================================

Every own check passed. The top's setup at SS rose from +86.8 to +114.1 ps and its hold
at FF from +12.5 to +13.3 ps, and the block's power from 70.82 to 71.03 mW. The slice's
mutant draw, 25 of 30 against 26, stays in ``signoff/pending``, so release 1.5 is not
signed off.
