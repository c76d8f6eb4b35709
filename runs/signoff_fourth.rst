Sign-off of the closing run and the release runs
================================================

The closing run
---------------

``make signoff`` ran on a clean clone of commit f1279cc with an empty build folder and an
empty home folder. That tree differs from the release run's (commit 838eb44,
``signoff_third.rst``) in the top's grid, whose core M5 pairs are 0.216 um wide in place of
0.12 um, in the IR estimate's region caps (4.5 times the placed share), and in running the
floorplan IR estimate beside the sign-off runs. The RTL, the constraints and the slice's
layout scripts are the same. It took 115 minutes (18:38 to 20:33 UTC): 15 for synthesis,
layout of both levels on 4 threads and the top's views, 26 for the slice's sign-off and 66
for the top's on 6 jobs each, with the top's IR estimate (29 minutes) beside them, and 8
for the other own checks and the hand-off. ``make`` exited with an error for the top's
``record`` alone.

==========  ==========================================================================  ========
Level       Result                                                                      Time
==========  ==========================================================================  ========
hsb_slice   ``SIGNOFF PASS``, 28 passed, goals and record included                      26 min
hsb_top     ``SIGNOFF FAIL``, 28 passed, ``record`` failed                               66 min
==========  ==========================================================================  ========

``lock`` was not applicable in this clone, which had no lock folder beside it; the lock
copies were compared on their own (``signoff lock``: 0 of 2 locked files missing or
changed) and again in the release runs below.

The top's ``record`` failed on the wire length alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 5.6229e+05, recorded as 5.7949e+05 (within 1.16e+04)

The wider M5 straps moved the placement, and global routing left 31 and 24 overflowed edges
in place of 168 and 139, so the signal wires came out 3.0% shorter. The other main figures
moved within their bars: setup slack +106.4 ps (recorded +115.8), hold +13.7 ps (+14.0),
cell area 5,526 um2 (5,584), power 73.50 mW (73.64). The file was recorded again from this
layout with ``signoff run signoff/hsb_top.toml --only size,placement,routing,slack,power,record
--record`` on the same build (27.6 minutes; commit 8e8d299). Its ``power`` check could not
run: the slice's release run, started beside it, had emptied ``build/signoff/hsb_slice``,
whose report the top's power reads for the slices. So 7 figures were renewed and the power
stays recorded at 73.64 mW from commit 838eb44, within 2% of the 73.50 mW measured here. The
release run of the top below passed ``record`` on the renewed file.

Excerpts
~~~~~~~~

Slice::

    PASS  slack        36 of 36 items passed       setup +20.5 ps at SS, hold +13.6 ps at FF
    PASS  routing      6 of 6 items passed         0 of 33,041 nets open, 0 violations, 0 shorts
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed         258 rules
    PASS  ir           2 of 2 items passed         0.176% VDD (1.23 mV), 0.173% VSS (1.21 mV)
    PASS  power        3 of 3 items passed         12.73 mW on the workload run
    PASS  coverage     3 of 3 items passed         lines 100% (395), branches 100% (158)
    PASS  mutants      2 of 2 items passed         27 of 30, control 18 of 20
    PASS  goals        1 of 1 items passed         die area 14,877 um2 (at most 14,900)
    PASS  record       15 of 15 items passed
    SIGNOFF PASS hsb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top::

    PASS  slack        36 of 36 items passed       setup +106.4 ps at SS, hold +13.7 ps at FF
    PASS  crossings    8 of 8 items passed
    PASS  routing      6 of 6 items passed         0 of 44,316 nets open, 0 violations, 0 shorts
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed         258 rules
    PASS  ir           2 of 2 items passed         0.615% VDD (4.31 mV), 0.681% VSS (4.77 mV)
    PASS  power        4 of 4 items passed         73.50 mW on the workload run
    PASS  coverage     3 of 3 items passed         lines 100% (925), branches 100% (351)
    PASS  mutants      2 of 2 items passed         27 of 30, control 17 of 20
    PASS  goals        2 of 2 items passed         333.4 Mpps, die area 117,062 um2 (at most 121,300)
    FAIL  record       15 of 16 items passed
    SIGNOFF FAIL hsb_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks (the same run)::

    IR ESTIMATE PASS (slice 0.330% VDD and VSS)
    VDD  top-pins      11.64 mV  1.848% limit 1.9%  PASS
    VDD  top-cells     11.17 mV  1.772% limit 1.9%  PASS
    VDD  slice-cells   17.15 mV  2.723% limit 3.0%  PASS  (at 1.25 x peak)
    VSS  top-pins      11.57 mV  1.836% limit 1.9%  PASS
    VSS  top-cells     11.37 mV  1.805% limit 1.9%  PASS
    VSS  slice-cells   17.06 mV  2.707% limit 3.0%  PASS  (at 1.25 x peak)
    IR ESTIMATE PASS (1740 s)
    FLAT ss func setup +39.8 ps (0 violating) hold +34.8 ps (0 violating) PASS
    FLAT ss shift setup +401.5 ps (0 violating) hold +34.8 ps (0 violating) PASS
    FLAT ff func setup +297.5 ps (0 violating) hold +14.2 ps (0 violating) PASS
    FLAT ff shift setup +714.4 ps (0 violating) hold +14.2 ps (0 violating) PASS
    SCAN FLUSH PASS: hsb_slice, 18 chains traced and shifted
    SCAN FLUSH PASS: hsb_top, 92 chains traced and shifted
    FOURSTATE PASS: 4 records, no unknown control output after reset
    PASS utilization: placed 53.82% (target 54%, 53 to 55%), routed 56.51% (not judged)
    PASS SLVT share: 1617 of 28448 cells (5.7%, at most 25%)       (slice)
    PASS SLVT share: 1133 of 28211 cells (4.0%, at most 25%)       (top)
    TARGETS PASS (both levels)
    IR COMPARE PASS: slice estimate 2.08 mV 0.330%, routed 1.23 mV 0.176%, ratio 1.69
    IR COMPARE PASS: top estimate 11.64 mV 1.848%, routed 4.77 mV 0.681%, ratio 2.44
    ABSTRACT TIMING PASS (SS and FF, both modes; largest judged difference 1.56 ps, tolerance 5 ps)
    ABSTRACT LEF PASS
    HANDOFF PASS: 18 files in build/handoff, MANIFEST written

The routed and estimated worst points are in ``ir_points.rst``, and the drop maps in
``pictures/hsb_slice_ir.png`` and ``pictures/hsb_top_ir.png``.

The release runs
----------------

``signoff run signoff/NAME.toml --release -j 6`` ran on the same clone and build, whose tree
then equalled commit 8e8d299 (f1279cc and the renewed ``runs/signoff.csv`` and pictures),
the slice from 20:35 to 21:04 UTC and the top from 21:08 to 22:16 UTC. A lock folder was
linked beside the clone for these runs, so ``lock`` was judged.

==========  ==========================================================================  ========
Level       Result                                                                      Time
==========  ==========================================================================  ========
hsb_slice   ``SIGNOFF PASS``, 29 passed, lock, goals and record included                29 min
hsb_top     ``SIGNOFF PASS``, 30 passed, lock, levels, goals and record included        68 min
==========  ==========================================================================  ========

Slice::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS hsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS hsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal the closing run's: setup +106.4 ps and hold +13.7 ps at the top, 73.50 mW,
wire length 562,290 um.
