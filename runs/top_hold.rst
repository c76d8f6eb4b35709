Hold buffers
============

Release 1.1 ended with 4,413 hold buffers at the top, 2,337 of them on scan inputs and 1,591
on data inputs, and 3,359 in each slice. Rebuilt with release 1.1's scripts on the folded
RTL (commit 353ce95) the top had 5,356 and the slice 3,359. We read the hold paths of both
levels after the clock tree and after global routing, before repair, at FF and SS.

Causes
------

Four causes account for nearly all of them.

* Scan neighbours on different clock branches. The stitch orders each chain by place, so
  neighbours often sit behind different clock gates. After the tree, 1,483 of the top's scan
  inputs and 1,436 of the slice's had less than the 15 ps margin, with a median of 37 ps
  (top) and 20 ps (slice) between the capture and launch clocks, derates included::

      109.9 ^ lanes[1].u_lane.u_fetch.window_beat[1].value[167]$_DFF_P_/CLK   (gate window_beat[1])
      131.9 ^ lanes[1].u_lane.u_fetch.window_beat[2].value[167]$_DFF_P_/CLK   (gate window_beat[2])
       -9.8   clock reconvergence pessimism
       12.4   slack (MET), padded for the 15 ps margin

  Nearly all met hold and were padded for the margin alone.
* The hold repair's own padding. At the top's global route, after setup repair, 76 ends
  missed the margin, and the repair inserted 2,109 buffers: it also pads ends that already
  meet it. A path from ``u_slice1/res_data[100]`` went from +16.4 to +51.0 ps through three
  hold buffers. With only the misses repaired, the same call inserted 61.
* The SRAMs' input hold. The macros' views ask about 50 ps at every corner. After the tree,
  264 write data pins of the completion SRAMs missed by up to 35.1 ps and 36 pins of the
  descriptor SRAMs by up to 13.0 ps, each needing two or three buffers.
* The margin. Hold was repaired to +15 ps on estimated wires and +5 ps on extracted ones,
  and release 1.1's sign-off showed +13.6 and +12.6 ps. The target is +10 ps.

Fixes
-----

* After the tree, each chain is walked again with its own flops and its last flop, leaf
  by leaf (``flow/scan_reorder.tcl``). Neighbours on different leaves went from 5,514 to
  984 in the slice and from 4,230 to 619 at the top, and the top's scan inputs below the
  margin after the tree from 1,483 to 119.
* Hold repair mends only the ends that miss its margin (``tools/hooks.tcl``).
* Each SRAM's clock gate is moved two buffer levels up the built tree
  (``flow/clock_advance.tcl``), so the macro is clocked 15 to 70 ps ahead of the register
  mean. The slice's hold buffers fell from 367 to 213 with it.
* Hold aims at +11 ps after the tree and on global routes, and +12.5 ps on extracted wires,
  where each corner's own reference register can put the ingress ports 1.2 ps lower in
  sign-off than with both corners loaded.

=====================================  ============  ==========  ==========  ============
Figure (final layout)                  353ce95       trial 4     trial 8     closing run
=====================================  ============  ==========  ==========  ============
slice hold buffers                     3,359         784         213         235
top hold buffers                       5,356         1,905       1,726       1,113
top scan inputs short after the tree   1,483         119         n/a         n/a
=====================================  ============  ==========  ==========  ============

Trial 4 held the chain walk and the repair of misses only, trial 8 added the SRAM clocks
and the slice's 30 ps budget, and the closing run (``signoff_sixth.rst``) also clusters
the tree's leaves (``power.rst``).

The spine before and after, cells and wire density, is in
``pictures/hsb_top_spine_cells_before.png``, ``..._after.png`` and
``pictures/hsb_top_spine_routing_before.png``, ``..._after.png``; the hold buffers that went
lay mostly in the dense bands of the ingress and completion registers.

Tried and dropped
-----------------

* Moving the gates of the slice's input port registers one level up. ``hw_en`` enables
  ``u_bank.u_write_gate`` straight from a port with 70% of the period outside, and one
  level cost that clock gating check 36 ps at SS (-36.1 ps on global routes).
* Moving the gates of the top's registers that take the slices' results one level up. It
  cut the top's hold buffers from 1,726 to 919, but some of those registers end scan chains
  and so are port registers, which then lay 30.8 ps from the mean at SS against the rule of
  30 ps.
* Moving the top's input port gates one level up as well. The ingress registers are a
  sizeable share of the top's registers, so the mean and its reference register moved with
  them, and the ingress hold buffers stayed (341, then 355).

Left as it is
-------------

The top's ingress and APB inputs have a least input delay of 0 and their registers sit on
gated branches up to 30 ps after the mean, so about 430 hold buffers stay behind the top's
input pins. The least input delay of the MAC's ports is the integration notes' assumption,
not ours to relax. The result registers of ``u_complete`` keep about 500 hold buffers on
the slices' result buses for the same reason in the other direction.
