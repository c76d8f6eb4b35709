Sign-off of the release run
===========================

``make signoff`` ran on a clean clone of commit 838eb44 with an empty build folder and an
empty home folder, on the outline with the slices at the core margin (483.89 x 241.92 um)
and the spine's edge M6 pairs restored. It synthesized and laid out both levels to GDS on
4 threads, wrote the top's hand-off views, ran the whole ``signoff run`` of the slice and
then of the top on 6 jobs each, then our own checks and the hand-off. It took 144 minutes
(12:47 to 15:11 UTC), longer than before because a CI run and trial estimates shared the
machine for its first hour. ``make`` exited with an error, for the two misses below.

==========  ==========================================================================  ========
Level       Result                                                                      Time
==========  ==========================================================================  ========
hsb_slice   ``SIGNOFF PASS``, 29 passed, goals and record included                      25 min
hsb_top     ``SIGNOFF FAIL``, 29 passed, ``record`` failed                               65 min
==========  ==========================================================================  ========

The top's ``record`` compares the main figures with ``runs/signoff.csv``, which still held
those of the 492.53 x 246.24 um outline::

    FAIL  record       13 of 16 items passed
            die_area_um2 1.1706e+05, recorded as 1.2128e+05 (within 2.43e+03)
            setup_slack_ns 0.11576, recorded as 0.13843 (within 0.02)
            wire_length_um 5.7949e+05, recorded as 5.5997e+05 (within 1.12e+04)

The moves follow from the smaller outline and are not faults. The file was recorded again
from this layout with ``signoff run --only size,placement,routing,slack,record --record``
on the same build (4 checks passed, 34 minutes): die area 117,062 um2, setup slack
+115.8 ps, hold slack +14.0 ps, wire length 579,493 um, cell area 5,584.5 um2. A whole run
of the top on the recorded file has not been made.

Excerpts
--------

Slice::

    PASS  slack        36 of 36 items passed       setup +20.5 ps at SS, hold +13.6 ps at FF
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed         0.176% VDD, 0.173% VSS (1.23 mV)
    PASS  power        3 of 3 items passed         12.73 mW on the workload run
    PASS  coverage     3 of 3 items passed         lines 100% (395), branches 100% (158)
    PASS  mutants      2 of 2 items passed         27 of 30, control 18 of 20
    PASS  goals        1 of 1 items passed         die area 14,877 um2 (at most 14,900)
    SIGNOFF PASS hsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  slack        36 of 36 items passed       setup +115.8 ps at SS, hold +14.0 ps at FF
    PASS  crossings    8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed         0.616% VDD (4.31 mV), 0.681% VSS (4.77 mV)
    PASS  power        4 of 4 items passed         73.82 mW on the workload run
    PASS  coverage     3 of 3 items passed         lines 100% (925), branches 100% (351)
    PASS  mutants      2 of 2 items passed         27 of 30, control 17 of 20
    PASS  goals        2 of 2 items passed         333.4 Mpps, die area 117,062 um2 (at most 121,300)
    FAIL  record       13 of 16 items passed
    SIGNOFF FAIL hsb_top (not signed off): 29 passed; failed: record

Own checks::

    FLAT ss func setup +39.8 ps (0 violating) hold +34.8 ps (0 violating) PASS
    FLAT ff func setup +298.0 ps (0 violating) hold +13.8 ps (0 violating) PASS
    SCAN FLUSH PASS: hsb_slice, 18 chains traced and shifted
    SCAN FLUSH PASS: hsb_top, 92 chains traced and shifted
    FOURSTATE PASS: 4 records, no unknown control output after reset
    TARGETS PASS (both levels)
    VDD  top-cells     12.25 mV  1.944% limit 1.9%  FAIL
    VSS  top-cells     12.49 mV  1.982% limit 1.9%  FAIL
    IR COMPARE PASS: top estimate 12.49 mV 1.982%, routed 4.77 mV 0.681%, ratio 2.62
    ABSTRACT TIMING PASS (SS and FF, both modes), ABSTRACT LEF PASS
    HANDOFF PASS: 18 files in build/handoff, MANIFEST written

Not run: ``signoff run --release`` at either level.
