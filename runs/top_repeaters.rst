Repeaters and timing buffers
============================

Release 1.1's top held 9,615 buffers from slew, capacitance, fanout and length repair and
8,462 from setup repair, on 18,159 cells of synthesized logic. Rebuilt with release 1.1's
scripts on the folded RTL (commit 353ce95) it held 8,201 and 8,601 of the two kinds. The
slice held 2,499 of the second kind.

Causes
------

* The timing-driven placer repairs timing while the cells are still heaped (at overflow 0.3
  and 0.18), and keeps what it inserts. All 8,601 ``rebuffer`` cells of the top and the
  slice's 2,499 were already in the first global placement (``4_global_place``), before the
  scan chains existed: "Timing-driven: repair_design delta area: 270.605 um^2 (+4.93%)" in
  the slice.
* The estimate that placement times with prices signal wires at the platform's average of
  32 ohm/um, where the nets long enough to be buffered run on M4 and above at 12 to 20
  ohm/um. ``scripts/wire_estimate.tcl`` compared, on the 295 longest nets of a routed top,
  the wire delay that placement estimates with the wire delay of the extracted routes::

      mean wire delay over 295 nets: platform 41.6 ps, M4/M5 29.4 ps, extracted 26.5 ps

  The routed long nets (60 um and more) lay 32% on M6, 29% on M4, 10% on M5, 6% on M7 and
  the rest on M2 and M3.
* The router's crosstalk cure. After global routing the repair report read "Found 7312
  net(s) into or over blocks that need sharper edges" and inserted 7,909 buffers in 7,093
  nets, aiming at edges of about 70 ps on every net into or over a slice. No limit of this
  design asks for that: sign-off judges the libraries' 320 ps and the constraints' limits.
  Most of those buffers sat on nets already chopped by the placer's ``rebuffer`` cells.

Fixes
-----

* The placer keeps none of its own repair (``-keep_resize_below_overflow 0`` in both global
  placements). Repair after placement buffers the spread cells instead: the top's
  placement stage then inserted about 2,200 buffers where it had kept 8,634.
* Placement and repair estimate signal wires with the M4 and M5 values
  (``set_wire_rc -signal -layers {M4 M5}``).
* Repairs keep to the libraries' and constraints' limits (``tools/hooks.tcl``).

=========================================  ===========  ===========  ===========
Top, final layout                          353ce95      trial 4      closing run
=========================================  ===========  ===========  ===========
setup repair buffers (``rebuffer``)        8,601        1,539        1,513
slew, capacitance and length repair        8,201        1,827        1,882
all cells                                  41,776       25,174       24,330
setup at SS, layout's last stage           +92.4 ps     +88.7 ps     +123.4 ps
=========================================  ===========  ===========  ===========

Trial 4 held the changes of this class and the chain walk. The spine's cells before and
after are in ``pictures/hsb_top_spine_cells_before.png`` and
``pictures/hsb_top_spine_cells_after.png``, its wires in
``pictures/hsb_top_spine_routing_before.png`` and ``pictures/hsb_top_spine_routing_after.png``.

The buses
---------

The write spine broadcasts each 256-bit ingress beat from the west edge to the west and east
spine registers and from each to the output registers of its two slices, which sit at the
slices' pins. The result buses come back from each slice's pins to the completion
registers of that slice, and the merged record crosses the spine to the completion SRAMs
at the east end. These are the long nets of the top, and the global router, which weighs
each layer's resistance, puts them on M4 and M6 along the spine and M5 and M7 across it.
The buffers they keep are those the plan needs. In the layouts of this release the
ingress port buffers and the east spine registers (``u_write_spine.east_data``) drive
chains of ``load_slew`` repeaters across the spine, and the merged record drives them
toward the completion SRAMs. We did not give these nets a layer range of their own, since
the router already puts 61% of the long nets' wire on M4 and M6 and the estimate now
prices them at M4 and M5.

Not checked
-----------

With the crosstalk cure off, nothing in the flow or in sign-off bounds the noise that a
switching neighbour couples onto the spine's long nets over the slices; sign-off has no
noise analysis. The slews of those nets stay within the libraries' 320 ps.
