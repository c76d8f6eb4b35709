Slice routing at the turned header SRAMs
========================================

The plan turns the slice's two `fakeram_256x128` by 90 degrees so that a 2:1 outline holds
the slices at 54%, with their pins facing the spine. The routed slice of commit 5023cee
keeps about 1,230 router violations, and nearly all of them lie along the SRAMs' pin edge
(y about 55 um):

::

    fail rules/Short/M4: 1076 ... _07112_ and inst:u_bank.u_low.u_ram at 206.202 55.068 um
    fail rules/Metal_Spacing/M4: 401 ... VDD and _07113_ at 205.902 55.092 um
    fail rules/Corner_Spacing/M4: 134 ... VDD and _07121_ at 203.599 55.092 um
    fail rules/Lef58CutSpacingTable/V5: 13 ... _09097_ at 127.284 54.992 um

Cause
-----

The macro's pins are 24 nm M4 stubs on its west edge, and its M4 obstruction covers the
whole outline. Turned, the stubs stand across the M4 direction. A via from M5, or the
minimum-area patch that M4 needs around it, reaches into the obstruction (a short) or comes
too close to the macro's M4 supply stripes, which run down to the same edge. Pre-routed
stubs in the wrong direction and a limit on vias in pins were tried and did not help. The
plan's note that the 0.288 um pin pitch "is reached by M5" holds for the pitch, not for
the access.

The same run has three shorts in the lane area (M4 and M5 at x 36, 91 and 95 um), left by
the router when it stopped on the bank pins.

What follows
------------

A scratch floorplan with upright SRAMs of the same kit routed with no violation, which
points at the orientation and not at the logic. Two `fakeram_256x128` upright are 84 um
tall, so a slice at 54% becomes about 179 x 88 um, and the block needs more width beside
the slice rows to stay 2:1. That is an architecture change, which is being worked out and
reviewed before it replaces the plan's floorplan. Until then the routing and LVS items of
the slice stay open in `signoff/pending`.

The upright arrangement has since replaced it, and the slice routes with no violation
(`upright_banks.rst`).
