Runs
====

Each row is one stage of a layout run, with setup (WNS, TNS) and hold slack at SS and FF
together, global-route overflow (gcell edges over the adjusted capacity, and edges short
of tracks), router violations and utilization (cells, taps and macros over the core).
Slack at placement and global route uses ideal clocks or estimated wires; from routing on
it uses extracted parasitics.

Layout of commit 5023cee (make handoff, 4 threads, 8 for detailed routing)
------------------------------------------------------------------------------

=====  ==============  ========  ========  =========  ========  ==========  =====
Level  Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Router      Util.
                                                                violations
=====  ==============  ========  ========  =========  ========  ==========  =====
slice  placement       +15.5     0         n/a        22 / 0    n/a         53.7%
slice  clock tree      +39.6     0         +15.0      n/a       n/a         n/a
slice  global route    +4.6      0         +3.1       22 / 0    n/a         n/a
slice  detailed route  +28.0     0         +13.2      n/a       1,230       57%
slice  ECO             +28.0     0         +13.2      n/a       1,233       57%
top    placement       +72.7     0         n/a        69 / 0    n/a         74.7%
top    clock tree      +32.0     0         +14.9      n/a       n/a         n/a
top    global route    +14.6     0         -9.5       231 / 0   n/a         n/a
top    detailed route  +59.0     0         +13.6      n/a       0           76%
top    ECO             +59.0     0         +13.6      n/a       0           76%
=====  ==============  ========  ========  =========  ========  ==========  =====

The top's hold misses at global route are repaired in the same stage; the figure is the
one before repair. The slice's router violations sit at the pins of its turned header
SRAMs (see ``slice_bank_pins.rst``).


Layout with upright header SRAMs, commit f94461e (make signoff, 4 threads)
-------------------------------------------------------------------------------

=====  =================  ========  ========  =========  ========  ==========  =====
Level  Stage              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Router      Util.
                                                                   violations
=====  =================  ========  ========  =========  ========  ==========  =====
slice  clock tree         +15.3     0         +14.8      n/a       n/a         n/a
slice  global route       +15.3     0         -4.7       8 / 0     n/a         n/a
slice  after hold repair  +15.3     0         +15.0      n/a       n/a         n/a
slice  detailed route     +18.3     0         +12.5      n/a       0           n/a
slice  ECO                +18.3     0         +14.6      n/a       0           56.5%
top    clock tree         +49.7     0         +14.9      n/a       n/a         n/a
top    global route       +20.2     0         +0.5       26 / 0    n/a         n/a
top    after hold repair  +93.9     0         +15.1      n/a       n/a         n/a
top    detailed route     +129.2    0         +9.9       n/a       0           n/a
top    ECO                +129.2    0         +14.1      n/a       0           58.3%
=====  =================  ========  ========  =========  ========  ==========  =====

The slice stands at 53.8% after placement. The top's utilization counts the slices as
macros and has no target. The same layout scripts gave these figures at commits d35a129
and f94461e, since the later commits change only the Makefile's sign-off job count.

Release run, commit 838eb44 (make signoff, 4 threads), die 483.89 x 241.92 um
------------------------------------------------------------------------------

Columns as the specification names them. Overflow is gcell edges after global routing
(the detailed router resolved them), DRC is the router's violation count, and area is the
design area that the layout reports (cells, taps and macros, the slices counted as macros
at the top).

=====  =================  ========  ========  =========  ========  =====  ============
Level  Stage              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====  =================  ========  ========  =========  ========  =====  ============
slice  placement          n/a       n/a       n/a        n/a       n/a    7,855
slice  clock tree         +15.3     0         +14.8      n/a       n/a    8,164
slice  global route       +15.3     0         -4.7       8         n/a    n/a
slice  after hold repair  +15.3     0         +15.0      n/a       n/a    n/a
slice  detailed route     +18.3     0         +12.5      n/a       0      n/a
slice  ECO                +18.3     0         +14.6      n/a       0      8,247
top    placement          n/a       n/a       n/a        n/a       n/a    67,881
top    clock tree         +107.7    0         +14.9      n/a       n/a    67,954
top    global route       +98.0     0         -17.9      168       n/a    n/a
top    after hold repair  +102.2    0         +15.0      n/a       n/a    n/a
top    detailed route     +109.5    0         +5.0       n/a       0      n/a
top    ECO                +109.5    0         +13.8      n/a       0      69,085
=====  =================  ========  ========  =========  ========  =====  ============

Hold at global route is before the repair in the same stage. Sign-off of the same layout
gave the slice +20.5 ps and +13.6 ps and the top +115.8 ps and +14.0 ps
(``signoff_third.rst``). The spine-height trials are in ``spine_height.rst``.

Closing run, commit f1279cc (make signoff, 4 threads), core M5 pairs 0.216 um
------------------------------------------------------------------------------

Columns as in the release run. The slice's layout inputs did not change, and its figures
equal the release run's.

=====  =================  ========  ========  =========  ========  =====  ============
Level  Stage              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====  =================  ========  ========  =========  ========  =====  ============
slice  placement          n/a       n/a       n/a        n/a       n/a    7,855
slice  clock tree         +15.3     0         +14.8      n/a       n/a    8,164
slice  global route       +15.3     0         -4.7       8         n/a    n/a
slice  after hold repair  +15.3     0         +15.0      4         n/a    n/a
slice  detailed route     +18.3     0         +12.5      n/a       0      n/a
slice  ECO                +18.3     0         +14.6      n/a       0      8,247
top    placement          n/a       n/a       n/a        n/a       n/a    67,891
top    clock tree         +46.5     0         +15.0      n/a       n/a    68,140
top    global route       +59.0     0         -11.2      31        n/a    n/a
top    after hold repair  +88.6     0         +15.0      24        n/a    n/a
top    detailed route     +98.3     0         +4.1       n/a       0      n/a
top    ECO                +98.4     0         +14.2      n/a       0      69,026
=====  =================  ========  ========  =========  ========  =====  ============

Hold at global route is before the repair in the same stage (hold TNS -121.4 ps at the top).
The wider M5 straps left 31 and 24 overflowed gcell edges at the top's global route, against
168 and 139 in the release run. Sign-off of the same layout gave the slice +20.5 ps and
+13.6 ps and the top +106.4 ps and +13.7 ps (``signoff_fourth.rst``).

ECO of release 1.1, commit fe006c1 (eco/vxlan_port2, 4 threads, 8 for detailed routing)
------------------------------------------------------------------------------------------

Columns as above, on the routed top of release 1.0. The ECO's first version gated each
mismatch bit (``eco_vxlan_port2.rst``); it is the first row.

=====  ===============================  ========  ========  =========  ========  =====  ============
Level  Stage                            WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====  ===============================  ========  ========  =========  ========  =====  ============
top    trial, each bit gated, routed    -66.8     -388.0    +13.3      n/a       0      n/a
top    trial, after repair              +1.8      0         +14.2      n/a       0      n/a
top    release 1.0 (start)              +98.4     0         +14.2      n/a       0      69,026
top    ECO routed, root gated           +60.4     0         +13.3      n/a       0      69,042
=====  ===============================  ========  ========  =========  ========  =====  ============

The ECO needed no repair. Its whole sign-off gave +82.7 ps and +12.6 ps
(``eco_vxlan_port2.rst``).

Release 1.2, commit 353ce95 against the closing run (4 threads, 8 for detailed routing)
---------------------------------------------------------------------------------------

Columns as above. The first layout of release 1.2 was built with release 1.1's scripts on
the folded RTL (commit 353ce95); the closing run's layout is that of the release commit
(``signoff_sixth.rst``), the same as trial 12 to the byte. Hold on global routes is before
their repair. The trials in between are in ``slice_input_hold.rst``, ``top_hold.rst``,
``top_repeaters.rst`` and ``power.rst``.

=====  =================================  ========  ========  =========  ========  =====  ========
Level  Stage                              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells
=====  =================================  ========  ========  =========  ========  =====  ========
slice  353ce95, clock tree                +15.3     0         +14.8      n/a       n/a    n/a
slice  353ce95, global route, repaired    +15.3     0         +15.0      8 / 0     n/a    n/a
slice  353ce95, routed and repaired       +18.3     0         +14.6      n/a       0      32,253
top    353ce95, clock tree                +73.9     0         +15.0      n/a       n/a    n/a
top    353ce95, global route, repaired    +83.5     0         +15.0      29 / 0    n/a    n/a
top    353ce95, routed and repaired       +92.4     0         +14.5      n/a       0      41,776
slice  release 1.2, clock tree            +32.4     0         +11.0      n/a       n/a    n/a
slice  release 1.2, global route          -151.3    -9,967    +1.9       n/a       n/a    n/a
slice  release 1.2, repaired              +23.9     0         +11.1      8 / 0     n/a    n/a
slice  release 1.2, routed and repaired   +33.0     0         +12.6      n/a       0      28,266
top    release 1.2, clock tree            +74.7     0         +11.0      n/a       n/a    n/a
top    release 1.2, global route          +22.5     0         -11.0      n/a       n/a    n/a
top    release 1.2, repaired              +109.1    0         +11.1      30 / 0    n/a    n/a
top    release 1.2, routed and repaired   +123.4    0         +12.7      n/a       0      24,330
=====  =================================  ========  ========  =========  ========  =====  ========

The slice's setup on its first global routes, -151.3 ps, is the price of estimating wires
at M4 and M5 values, which the global routes then correct; the repair on them closes it
with 23.9 ps to spare, and the routed slice ends at +33.0 ps.

Release 1.3, commit 258b727 (make signoff, 4 threads, 8 for detailed routing)
----------------------------------------------------------------------------------

Columns as above, with cells from the census. The slice estimates signal wires at
30 ohm/um and 0.22 fF/um (``wire_estimate.rst``), the lanes have two levels of clock gates
(``power_rtl.rst``). Hold on global routes is before their repair. The figures are those of
the layouts that the closing run rebuilt (``signoff_seventh.rst``).

=====  =================================  ========  ========  =========  ========  =====  ========
Level  Stage                              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells
=====  =================================  ========  ========  =========  ========  =====  ========
slice  release 1.3, clock tree            +34.9     0         +11.0      n/a       n/a    n/a
slice  release 1.3, global route          +18.9     0         -5.6       n/a       n/a    n/a
slice  release 1.3, repaired              +15.6     0         +11.0      40 / 0    n/a    n/a
slice  release 1.3, routed and repaired   +19.9     0         +12.6      n/a       0      29,793
top    release 1.3, clock tree            +48.7     0         +11.0      n/a       n/a    n/a
top    release 1.3, global route          +36.3     0         -13.4      n/a       n/a    n/a
top    release 1.3, repaired              +36.3     0         +11.1      2 / 1     n/a    n/a
top    release 1.3, routed and repaired   +47.1     0         +12.7      n/a       0      24,052
=====  =================================  ========  ========  =========  ========  =====  ========

The slice drops 16.0 ps from its clock tree to its first global routes, against 183.7 ps
in release 1.2, so its placement and tree stages now read its routes closely. Its last
figure is a result output, which sign-off reads at +21.0 ps.

Release 1.4 slice boundary, commits cad561c, 1ad7f99 and 336a177 (4 threads, 8 for detailed routing)
----------------------------------------------------------------------------------------------------

Columns as above, with cells from the census. Both slices are built from release 1.3's
netlist; the first reads its constraints after each stage's wires are timed (commit
cad561c), the second also gives its data inputs delay cells as port buffers (commit
1ad7f99), and the top is built on the second, its ECO repairing hold to +14.5 ps (commit
336a177). Hold on global routes is before their repair. The trials between them are in
``slice_boundary.rst``.

=====  =================================  ========  ========  =========  ========  =====  ========
Level  Stage                              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells
=====  =================================  ========  ========  =========  ========  =====  ========
slice  cad561c, clock tree                +32.3     0         +11.0      n/a       n/a    n/a
slice  cad561c, global route              +30.8     0         -2.5       n/a       n/a    n/a
slice  cad561c, repaired                  +30.8     0         +11.0      30 / 0    n/a    n/a
slice  cad561c, routed and repaired       +48.4     0         +12.6      n/a       0      29,698
slice  1ad7f99, clock tree                +16.5     0         +11.0      n/a       n/a    n/a
slice  1ad7f99, global route              +16.2     0         -9.0       n/a       n/a    n/a
slice  1ad7f99, repaired                  +16.2     0         +11.1      62 / 0    n/a    n/a
slice  1ad7f99, routed and repaired       +31.7     0         +12.6      n/a       0      29,875
top    336a177, clock tree                +80.6     0         +11.0      n/a       n/a    n/a
top    336a177, global route              +63.4     0         -15.8      n/a       n/a    n/a
top    336a177, repaired                  +63.4     0         +11.0      1 / 1     n/a    n/a
top    336a177, routed and repaired       +77.2     0         +14.6      n/a       0      23,860
top    1acb444, routed and repaired       +77.2     0         +16.3      n/a       0      23,950
=====  =================================  ========  ========  =========  ========  =====  ========

Sign-off's ``slack`` runs on these layouts read the slice at +47.6 ps of setup and +10.7 ps
of hold (cad561c, ``hw_en`` into the write gate's enable and a scan input) and at +30.9 ps and
+10.8 ps (1ad7f99, the same two ends). Flat timing on the second slice and its top gives
+45.4 ps of setup at SS and +12.6 ps of hold at FF between registers, with every slice data
input changing 38.2 ps or more after its budget's edge at FF (budget 30 ps). Sign-off's
``slack`` run of the top (336a177) reads +86.8 ps of setup and +9.9 ps of hold at FF, on an
ingress input, 0.1 ps short of the specification's +10 ps. The top's ECO then aimed hold at
+16.5 ps (commit 1acb444), which added 149 hold buffers in that stage, and sign-off's
``slack`` run reads +86.8 ps and +12.5 ps. The closing run of release 1.4 rebuilt these
layouts with the same netlists (``signoff_eighth.rst``).

Top layout of release 1.5, commit dfec377 (4 threads)
----------------------------------------------------

The slice is release 1.4's, rebuilt to the same netlist, parasitics and DEF byte for byte.

=====  =================================  ========  ========  =========  ========  =====  ========
Level  Stage                              WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells
=====  =================================  ========  ========  =========  ========  =====  ========
top    clock tree                         +52.4     0         +11.1      n/a       n/a    n/a
top    global route                       +13.5     0         -27.5      n/a       n/a    n/a
top    repaired                           +98.5     0         +11.0      2 / 1     n/a    n/a
top    routed                             +105.6    0         +7.7       n/a       0      n/a
top    routed and repaired                +105.6    0         +16.6      n/a       0      24,636
=====  =================================  ========  ========  =========  ========  =====  ========

Sign-off's ``slack`` run on this layout reads +114.1 ps of setup at SS and +13.3 ps of hold
at FF (``u_retire.spare`` into ``u_retire.md_data``).

Sign-off runs
-------------

See ``signoff_first.rst`` for the whole runs of both levels on the turned banks and
``signoff_second.rst`` for those on the upright banks, ``signoff_third.rst`` for the
release run of commit 838eb44, ``signoff_fourth.rst`` for the closing run and the release
runs of commit f1279cc, and ``signoff_fifth.rst`` for the closing run of release 1.1 and its
release run, with their excerpts, ``signoff_sixth.rst`` for the closing run of release
1.2 and its release runs, and ``signoff_seventh.rst`` and ``signoff_eighth.rst`` for the
closing runs of releases 1.3 and 1.4, the latter with its release runs, and
``signoff_ninth.rst`` for release 1.5.
