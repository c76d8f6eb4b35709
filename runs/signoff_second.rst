Sign-off of the upright-bank layout
===================================

``make signoff`` ran on a clean clone of commit f94461e with an empty build folder and an
empty home folder. It synthesized and laid out both levels to GDS on 4 threads, ran the
whole ``signoff run`` of the slice and then of the top on 6 jobs each, and then our own
checks. Both levels signed off. The run started at 06:09 and ended at 07:32 UTC, 83
minutes in all: 8 for synthesis and layout, 18 for the slice's sign-off, 44 for the top's
and 12 for our own checks. ``make`` exited with an error because the top's floorplan IR
estimate fails (``own_checks.rst``).

==========  =====================================================  =====================
Level       Result                                                 Time
==========  =====================================================  =====================
hsb_slice   ``SIGNOFF PASS``, 28 passed, record compared           18.3 min
hsb_top     ``SIGNOFF PASS``, 30 passed, record compared           44.4 min
==========  =====================================================  =====================

Two earlier whole runs led here. The slice's first run on the upright banks failed
routing and LVS only because their pending rows still stood; with the rows removed its
second run passed (``upright_banks.rst``). The top's first run (commit dd96d15) failed DRC
on 2,813 markers of M4.W.3, at every header bank inside the slices::

    FAIL  drc          3 of 4 items passed, 2721 s
            fail rule/M4.W.3: 2813 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (417.50, 73.83) in hsb_top, (417.28, 73.83) in hsb_top,
            (415.93, 73.83) in hsb_top and 2810 more; stock blocks have none

The markers were the M4 landings of the slice grid's vias on the banks' 0.096 um M4 supply
pins. The grid fills each landing to the pin's height, which is four times the minimum
width, and at the top the banks' own layout is absent, so the landings stand alone. At
the slice the banks are black boxes taken as their LEF pins, and no marker was raised. The
vias now take one row of cuts with a 0.072 um landing inside the pin (commit d35a129). A
``signoff run --only drc`` of the top on the same 250 windows then passed, and the slice's
IR drop stayed at 0.176%.

Excerpts
--------

Slice::

    PASS  slack        36 of 36 items passed       setup +20.5 ps at SS, hold +13.6 ps at FF
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed         (36 of 153 windows)
    PASS  ir           2 of 2 items passed         0.176% (1.23 mV)
    PASS  power        3 of 3 items passed         12.7 mW on the workload run
    PASS  coverage     3 of 3 items passed         lines 100% (395), branches 100% (158)
    PASS  mutants      2 of 2 items passed         27 of 30, control 18 of 20
    SIGNOFF PASS hsb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top::

    PASS  slack        36 of 36 items passed       setup +138.4 ps at SS, hold +13.5 ps at FF
    PASS  crossings    8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed         (250 of 1,250 windows)
    PASS  ir           2 of 2 items passed         0.669% (4.68 mV)
    PASS  power        4 of 4 items passed         73.6 mW, each slice at 12.73 mW
    PASS  coverage     3 of 3 items passed         lines 99.78% (923 of 925), branches 99.43% (349 of 351)
    PASS  mutants      2 of 2 items passed         27 of 30, control 17 of 20
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS hsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In mode ``shift`` setup slack is +2,720 ps in the slice and +467 ps in the top at SS, and
hold slack equals the ``func`` figure. The top's uncovered lines are
``hsb_outer_parser.v:247-248`` and the branch at ``hsb_rx_ingress.v:105``. The survivors of
both mutant draws are explained in ``mutants.rst``.

Not checked
-----------

DRC ran on the windows that the default seed draws, 36 of the slice's 153 and 250 of the
top's 1,250, and not on the others. The header and completion SRAMs are black boxes in DRC
and LVS, and their power and clock figures come from their views only. The kit has no
antenna rules, so the antenna check does not apply.
