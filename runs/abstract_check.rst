Abstract check: the slices' views in the hand-off
=================================================

The abstract check compares the top's hand-off Liberty views with a flat view, which the
same ``write_timing_model`` characterizes from both levels' final netlists and
parasitics, and fails on any judged arc more than 5 ps off. On release 1.3's closing
build (commit 258b727) it failed at SS in both modes::

    clk to output, late     1206   +5.06  yes  scan_out[51], cell_fall, slew 0 ps, load 46.08 fF (view 930.57)
    clk to output, early    1206   +4.45  yes  scan_out[38], cell_rise, slew 0 ps, load 6.2833 fF (view 872.47)
    input hold to clk        764   +2.92  yes  scan_in[7], fall_constraint, clock slew 0 ps, data slew 5 ps (view 107.80)
    input setup to clk       766   -2.63  yes  scan_in[7], fall_constraint, clock slew 5 ps, data slew 5 ps (view 19.08)
    FAIL clk to output, late: scan_out[51] differs by +5.06 ps (cell_fall, slew 0 ps, load 46.08 fF), over 5 ps
    ABSTRACT TIMING hsb_top_ss_func.lib FAIL

The same build gave this again with ``make abstract-check``. The figure
grew with each layout, from 1.56 ps in release 1.0 to 4.73 ps in release 1.2.

Cause
-----

Only the scan bits that the top wires straight to a slice (``scan_in`` and ``scan_out``
0 to 71) differ. Every other arc, the top's own chains (72 to 91) included, is the same
on both sides to 0.00 ps. The hand-off view was written from the routed top with each
slice read as its own timing view, while the flat view reads each slice as its netlist
with its extraction. Everything else matched: both sides load one corner, read the views
SDC without driving cells, propagate the clocks, and ``write_timing_model`` sets the port
loads and the derates aside on both, which the direct insertion figures confirm (view and
direct timing agree to 0.00 ps). The top's parasitics of ``11_eco.spef`` and of the final
SPEF are the same, and the slice's differ only in their name map.

``scan_out[51]`` is chain 15 of ``u_slice2``. Its worst path starts at
``u_bank.write_data[77]``, leaves the slice through the port buffer ``output29493``
(BUFx2, 23.1 fF of top wire, 190 ps slew at the pin), and goes through the top's
``load_slew35711``, ``load_slew35712`` and ``output34422`` to the port. Timed at the
failing point (falling, clock slew 0, 46.08 fF, derates off as in the characterization):

==============================================  =========  =========  ==========
Arrival (ps)                                    View       Flat       Difference
==============================================  =========  =========  ==========
top leaf ``clkbuf_leaf_0_clk``, its delay       25.33      22.89      +2.44
first top cell after the slice                  612.27     607.36     +4.91
``scan_out[51]``                                939.04     933.98     +5.06
==============================================  =========  =========  ==========

Two approximations of the slice's view account for it:

* The view gives the slice's ``clk`` pin as a lumped 14.47 fF. In flat timing the top's
  leaf buffer drives the same capacitance behind the resistance of the slice's own clock
  wire, so it is faster at SS (2.44 ps for ``u_slice2``, 2.84 ps for ``u_slice0``). Every slice
  register's clock is then that much later through the view, which is nearly the whole of
  the input difference (hold of ``scan_in[7]`` into ``u_slice0``, +2.92 ps).
* The view gives each output as a table driver. The top times its wire from that table
  in place of the real BUFx2 and the slice's wire to its pin, which added 2.5 ps on this
  output. The slice's scan outputs are weak drivers on long top wires, so they show it
  most. Timed alone at a lumped load, the same table also reads 1.5 to 2.2 ps below the
  slice's own timing.

Both depend on the slice's boundary wires and drivers, so they would move again with the
next slice layout.

Fix
---

Commit a9ba4a1 writes the hand-off timing views from the final netlists and parasitics
that the hand-off carries (``hsb_top.v``, ``hsb_slice.v`` and their SPEF files), with each
slice linked to its netlist and its SPEF read under its instance, one corner a session,
from the views SDC. The flat view of the check is made from the same files, libraries,
constraints and command. The two sides therefore agree by construction, whatever the
slice's layout, and the check now guards that the views were written from the release's
final files, constraints and corner. It no longer measures the error of the slices' own views, since neither side reads them. Those views still serve the top's layout
flow, where flat timing covers their boundary error.

While the script was written, a version that read SS's Liberty for the FF views failed the
check by +637 ps, as it must.

Results
-------

``make abstract-check`` on the same build before the fix (commit 5fa7132) and after it
(commit 28b8e6b, with the hand-off and flat views both written again), largest difference
over every judged arc:

===========  ==============================================  ==========================
View         Before                                          After
===========  ==============================================  ==========================
SS, func     +5.06 ps, ``scan_out[51]`` clock to output      0.00 ps, every arc (PASS)
SS, shift    +5.06 ps, ``scan_out[51]`` clock to output      0.00 ps, every arc (PASS)
FF, func     +2.86 ps, ``scan_out[8]`` clock to output       0.00 ps, every arc (PASS)
FF, shift    +2.86 ps, ``scan_out[8]`` clock to output       0.00 ps, every arc (PASS)
===========  ==============================================  ==========================

The next outputs at SS before the fix were ``scan_out[38]`` (+4.95 ps), ``scan_out[24]``
(+4.88 ps), ``scan_out[46]`` (+4.72 ps) and ``scan_out[22]`` (+4.66 ps), and at FF the
input checks of ``scan_in[1]`` (hold +1.68 ps, setup -1.51 ps). The LEF comparison passed
both times. The new views are that much faster on the slices' scan outputs and ask that
much less hold on their scan inputs, and every other arc is unchanged. Modes still agree
within 0.24 ps at each corner, so one view a corner is handed over.

``make cases-abstract`` still fails each bad input as required::

    FAIL input setup to clk: rx_axis_tdata[0] differs by -20.00 ps (rise_constraint, clock slew 0 ps, data slew 40 ps), over 5 ps
    FAIL pin place: 1 pins differ, md_valid (moved 0.192 um)
    bump plan: VDD: 1 points of build/cases/abstract_check/one_point.toml are not on this layout's straps, 1 of the layout's are not listed

Not checked
-----------

* The TT views were compared by hand in mode func only (0.00 ps); the check covers SS and
  FF.
* ``make handoff`` was not run, so no manifest names the new views, and no sign-off or CI
  run was made.
* The argument that both sides agree on any slice layout rests on their identical inputs.
  It was not shown on a second layout.
* The slices' views keep their boundary error in the top's own repair. Flat timing was
  not run again, since the layout did not change.
