Upright header SRAMs
====================

The routed slice of commit 5023cee kept about 1,230 router violations at the pins of its
turned (R90) header SRAMs, and sign-off failed its routing (1,644 markers) and LVS (three
shorts) (``slice_bank_pins.rst``). A scratch floorplan with upright SRAMs had routed clean,
so the orientation and not the logic was the cause.

Change
------

Both ``fakeram_256x128`` now stand upright at the slice's west and east ends, in its north
corners, with their M4 pins toward the lanes between them (MY in the west, R0 in the east).
The router reaches each pin along its own M4 row. An upright SRAM is 84 um tall, so it sets
the slice height, and the width follows from the area at 54%. To keep the block 2:1 the top
gains an end about 72 um wide at the west and at the east, beside both slice rows. The
spine keeps its 64.8 um. The descriptor SRAMs moved to the spine's west end and the
completion SRAMs to a stack at its east end, each with its pins toward its logic.

The first top layout of this arrangement put rows in the ends up to the die corners. Its
floorplan IR estimate rose to 3.71% at peak, worst on the rails at the corners, which lie
74 um from a bump of one rail. The ends' rows now stop 60 um from the spine (commit
52d48c4), where the west end had only three cells.

Before and after
----------------

=====================================  ======================  ======================
Figure                                 Turned (5023cee)        Upright (52d48c4)
=====================================  ======================  ======================
slice outline                          206.9 x 72.4 um         169.02 x 88.02 um
top outline                            429.9 x 214.9 um        492.53 x 246.24 um
bump sites                             9 x 4                   10 x 5
slice router violations after route    1,230                   0
slice sign-off, routing                fail (1,644 markers)    pass
slice sign-off, LVS                    fail (3 shorts)         pass
slice setup at SS, hold at FF          +21.0, +13.0 ps         +20.5, +13.6 ps
slice IR drop at peak (routed)         0.127%                  0.176%
slice power on the workload run        12.8 mW                 12.7 mW
slice utilization, placed and final    53.7%, 56.6%            53.8%, 56.5%
top setup at SS, hold at FF (layout)   +59.0, +13.6 ps         +129.2, +14.1 ps
top floorplan IR estimate at peak      2.51%, 2.56%            2.11%, 2.12%
=====================================  ======================  ======================

The slice figures of the upright column come from its whole sign-off run (``SIGNOFF
PASS``, see ``signoff_second.rst``); the top's setup and hold are from the layout's own
final report.

Slice sign-off, routing and LVS. The first whole run of the upright slice failed both
checks only because their pending rows still stood ("nothing fails under the pending row
hsb_slice:routing: remove the row"); with the rows removed the second run passed::

    PASS  lvs          7 of 7 items passed, 156 s
    PASS  routing      6 of 6 items passed, 677 s
    PASS  drc          3 of 3 items passed, 950 s
    SIGNOFF PASS hsb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked
-----------

The scratch floorplans that led here were not kept. The top's estimate still exceeds its
1.9% share (``own_checks.rst``).
