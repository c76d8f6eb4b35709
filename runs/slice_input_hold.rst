Slice input hold
================

Up to release 1.1 the slice's data inputs had a least input delay of 0 against the clock
edge that its port budgets count from. The slice then assumed that a top register could
change an input at the very edge that captures it, and held every input path with buffers
of its own: 793 of its 3,359 hold buffers lay behind its input pins (747 on data inputs, 46
on scan inputs), and its worst setup path, ``hw_data[233]`` to ``u_bank.write_data[233]``
at +20.5 ps, ran through four of them.

Cause
-----

Every slice input is launched by a top register through spine wire, so it cannot change
before that register's clock to output, its wire and repeaters, and the offset between
the top's leaf and the slice's reference. Flat timing of both levels at FF on the first
layout of this release, built with release 1.1's scripts (commit 353ce95), measured the
earliest change behind each data input of each copy. Its earliest path::

    208.3 ^ u_dispatch.g_slice[0].data[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    232.8 ^ u_dispatch.g_slice[0].data[37]$_DFF_P_/QN
    244.0 ^ rebuffer9401/Y (BUFx3_ASAP7_75t_SL)
    251.3 v _20214_/Y (INVx1_ASAP7_75t_R)
    266.2 v u_slice0/input4248/Y (BUFx2_ASAP7_75t_R)
    279.3 v u_slice0/hold6665/Y ... u_slice0/hold9448/Y (four hold buffers)

Counted from the early clock arrival at the slice register nearest the mean, which is the
edge that ``at_mean_arrival`` gives the slice's constraints, the earliest change was 34.0 ps
at FF (``desc_data[37]`` of ``u_slice0``) and 74.0 ps at SS. The first trials measured it
from the mean of early and late instead, 16.9 ps, and set budgets of 15 ps and then 15 and
20 ps by port group; both left the port registers on their gated branches short at SS, where
the derates open a spread of about 20 ps between the early reference and a late capture.

Fix
---

``constraints/hsb_slice.ports.sdc`` sets ``input_min_delay`` to 30 ps, the FF figure less
4 ps, for ``hw_*``, ``desc_*``, ``cfg_*``, ``res_grant`` and ``rst_n``. The specification
derives it (Timing plan, Slice boundary budget). The slice's timing view then carries hold
arcs that hold the top to it, and ``make flat-timing`` measures the earliest change behind
every data input and fails where it comes before the budget.

=================================================  ===========  ===========  ===========  ===========
Figure                                             353ce95      budget 15    groups       budget 30
=================================================  ===========  ===========  ===========  ===========
hold buffers behind the slice's input pins         793          262          267          35
of them on data inputs                             747          224          229          2
slice hold buffers                                 3,359        784          776          213
earliest change, FF (frame of the constraints)     34.0 ps      n/a          n/a          44.4 ps
=================================================  ===========  ===========  ===========  ===========

The three right columns are trial layouts that already held the changes of the other
classes (chains by clock leaf, hold repair of misses only, no early placer buffers); the
last one also moved the SRAM clocks. The closing run's figures are in
``signoff_sixth.rst``.

The slice before and after the recovery is drawn in ``pictures/hsb_slice_layout_before.png``
and ``pictures/hsb_slice_layout_after.png`` (cells in yellow, signal wires by layer); at this
scale the 3,359 hold buffers that went are spread too thinly to stand out.

The scan inputs keep a least delay of 0: they come straight from the top's scan ports, and
their 33 to 37 hold buffers stay within the target of 80.

The other hold buffers of the slice
-----------------------------------

The slice's remaining 2,566 hold buffers of release 1.1 had three causes, all shared with
the top and described in ``top_hold.rst``: scan neighbours on different clock leaves
(1,436 scan inputs within the 15 ps margin after the tree, median slack 12.5 ps), the
SRAMs' 50 ps of input hold (about 100 write data pins), and the margin of 15 ps itself.

Not checked
-----------

The budget is measured on one layout of the top. The top's hold repair against the slice's
view is what keeps it, and flat timing checks it on each layout; a top that presents less
than 30 ps at some input fails ``make flat-timing`` even where hold is met.
