Wire estimates of the slice
===========================

Placement, the clock tree and their repairs time wires by an estimate from the cell
positions (``set_wire_rc``), the stage on global routes times them on the routes, and
sign-off on the extraction. In the closing run of release 1.2 the slice read +32.4 ps after
the clock tree and -151.3 ps (TNS -9,967 ps) on its first global routes, and the repair on
global routes then brought it to +23.9 ps (``table.rst``). Both levels estimated signal
wires with the M4 and M5 values, which had been checked on the top's 295 longest nets only
(``top_repeaters.rst``). Since ideas are judged at placement, a figure after the tree that
the routes then take back is misleading.

Method
------

``scripts/wire_estimate.tcl`` loads one stage of a level and compares an estimate with the
extraction of the same netlist: the mean worst wire delay from the driver to a load and
the mean wire capacitance on the 300 longest nets (pin box of 60 um or more) and on every
net of 24 loads or more, and setup at SS and FF. Each reading is a session of its own,
since an estimate taken after other estimates or after routing in the same session came out
differently. We used two netlists of each level from the closing run: the clock
tree's (``8_cts``), routed as it stands with no repair, and the final one (``11_eco``) with
its own SPEF. The first is routed and extracted by a run without ``SPEF``, at 4 threads::

    env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 RESULTS_DIR=PNR DESIGN_NAME=hsb_slice \
      SDC_FILE=constraints/hsb_slice.func.sdc MIN_LENGTH=60 STAGE=8_cts \
      ROUTED_SPEF=cts_routed.spef REPORT=route.txt \
      laypnr -no_splash -threads 4 -exit scripts/wire_estimate.tcl

and each estimate is then read with ``SPEF=cts_routed.spef`` and ``ESTIMATE`` set to the
``set_wire_rc`` line under test (left out, the level's own values; empty, the platform's).

Where the slice loses
---------------------

The clocks are not the cause. On the worst path at global route the launch and capture
clocks arrived 17 and 15 ps later than after the tree, which nets to under 2 ps. Nor is it
the layer of the long nets: the slice's 300 longest routed nets lie 35% on M6, 27% on M4,
24% on M5 and 14% on M2 and M3.

The loss sits on the nets of many loads in the lanes' walk and extraction logic, with 80
to 190 loads over a pin box of about 80 um. The worst path at global route passes
``_07481_``, 133 loads behind a ``CKINVDCx20``, whose wire to ``_25795_/B`` read 165.8 ps
with a slew of 497 ps. Routed as it stands, the tree's netlist extracted at -13.4 ps (TNS
-66.6 ps). Of the 183.7 ps between the two stages, 45.8 ps were therefore the placement
estimate's optimism, and the other 137.9 ps were the global-route estimate reading these
nets worse than their routes::

    net       loads   M4/M5 estimate   global routes   extracted
    _09618_     104          44.9 ps        184.1 ps     50.2 ps
    _07481_     133          42.8 ps        172.5 ps     56.0 ps
    _09611_     163          59.0 ps        179.1 ps     86.2 ps
    _09605_     190          57.4 ps        156.9 ps     96.4 ps

Over the 57 nets of 64 loads or more the means were 30.8 ps estimated, 83.7 ps on global
routes and 51.1 ps extracted. The slice's routes are longer than the estimated trees, so
every layer choice underestimates their capacitance, and the capacitance loads the
drivers as much as the wire delay does.

Estimate against extraction
---------------------------

The slice's clock tree netlist of the closing run, routed as it stands, extracted at
-13.4 ps with a TNS of -66.6 ps:

==========================  ==========  ==========  ==========  ==========  ===========
Estimate                    Long nets   Long nets   Wide nets   Wide nets   Setup, TNS
                            delay (ps)  cap (fF)    delay (ps)  cap (fF)    (ps)
==========================  ==========  ==========  ==========  ==========  ===========
extracted                   32.1        25.6        21.7        19.5        -13.4, -67
platform                    40.5        22.2        18.6        15.3        +25.9, 0
M4 and M5 (release 1.2)     28.3        23.6        12.7        15.9        +32.4, 0
M2 and M3                   52.8        22.5        21.2        14.9        +15.6, 0
20 ohm/um, 0.21 fF/um       31.7        26.9        13.7        18.6        +8.0, 0
25 ohm/um, 0.22 fF/um       40.1        28.2        16.7        19.4        -15.8, -43
30 ohm/um, 0.22 fF/um       47.1        28.2        19.4        19.4        -25.3, -98
==========================  ==========  ==========  ==========  ==========  ===========

Long nets are the 296 longest, wide nets the 630 of 24 loads or more. On the slice's final
netlist (``11_eco``, extracted +33.0 ps) the long nets read 25.2 ps with M4 and M5, 41.9 ps
with 30 ohm/um and 0.22 fF/um and 31.4 ps extracted, and setup read +25.3 ps and -1.4 ps.

Top, with its M4 and M5 values and for comparison the slice's:

==========================  ==========  ==========  ==========  ==========  ===========
Estimate, top               Long nets   Long nets   Wide nets   Wide nets   Setup (ps)
                            delay (ps)  cap (fF)    delay (ps)  cap (fF)
==========================  ==========  ==========  ==========  ==========  ===========
``8_cts`` extracted         25.9        23.5        11.7        9.3         +66.5
``8_cts`` platform          42.2        23.0        8.9         7.8         +77.8
``8_cts`` M4 and M5         29.7        24.6        6.1         8.1         +74.7
``8_cts`` 30 ohm/um         49.4        29.2        9.0         9.9         -15.2
``11_eco`` extracted        26.4        23.7        11.4        9.5         +123.4
``11_eco`` platform         42.1        22.9        8.8         7.8         +93.7
``11_eco`` M4 and M5        29.6        24.5        6.1         8.1         +101.0
==========================  ==========  ==========  ==========  ==========  ===========

The top has 291 to 295 long nets and 103 wide ones. Its long nets read within 15% of the
M4 and M5 estimate.

Choice
------

* The slice estimates signal wires at 30 ohm/um and 0.22 fF/um
  (``flow/settings_hsb_slice.tcl``). Of the settings tried it is the least pessimistic
  that reads worse than the routes in both worst slack and TNS. Its capacitance matches
  the wide nets' extraction, and it reads the long nets 47% slow.
* The top keeps M4 and M5. It reads its tree's netlist 8 ps better than the routes and
  its final netlist 22 ps worse, and the slice's values would put it 82 ps under its
  routes.

Before and after
----------------

The slice's flow was run from the floorplan to its global-route stage in a build of its
own, on release 1.2's RTL and netlist, at 4 threads. Without the change it gave the closing
run's figures to the byte. The second column is commit 79236ab; the third is a trial at 25
ohm/um and 0.22 fF/um. The routed rows come from a detailed route at 4 threads of each
repaired ``9_route_global``, with no ECO (the closing run's own route stage read +33.0 ps).

=============================================  =============  =============  =============
Slice                                          release 1.2    30 ohm/um      25 ohm/um
=============================================  =============  =============  =============
setup after the tree (estimate)                +32.4          +11.0          +7.4
the tree's netlist routed as it stands         -13.4          +23.8          +15.0
setup on the first global routes               -151.3         -40.8          -168.3
TNS on the first global routes                 -9,967         -547           -4,990
drop from the tree to global routes            183.7          51.8           175.7
hold on the first global routes                +1.9           -7.6           +0.9
setup after repair on global routes            +23.9          +15.7          +11.0
setup routed, extracted                        +31.3          +24.2          +16.1
cells on global routes (taps aside)            28,248         28,444         28,305
of them buffers                                2,685          2,895          2,709
cell area on global routes (um2)               5,116          5,161          5,169
design area after the tree (um2)               7,947          8,010          8,012
clock insertion at SS, mean (skew)             207.2 (23.3)   233.8 (30.7)   229.5 (29.0)
=============================================  =============  =============  =============

All figures are in ps unless named. The estimate after the tree now reads 12.8 ps worse
than the routes of the same netlist, where it read 45.8 ps better. The drop to global
routes is not a steady measure, however: the global-route estimate still reads the wide
nets slow, its figure follows which of them the timing-driven router takes first, and the
trial at 25 ohm/um dropped 175.7 ps although its tree's netlist routed at +15.0 ps. In both
new runs the worst routed ends are ports (the ``hw_en`` input to the write gate's enable at
+24.2 ps, ``res_data`` outputs), whose budgets follow the tree; the worst register paths
read +40.4 ps before and +40.2 ps after.

The placement that the new estimate drives gave a deeper tree on some branches: the mean
insertion at SS rose by 26.6 ps and by 19 ps at FF. On the release placement the tree
builder with the new values gave 204.6 to 215.7 ps, as before, so the change comes from the
placement and not from the builder. The repair after the tree now does the work that the
repair on global routes did, with more low-Vt cells: 6,358 LVT and 1,558 SLVT on global
routes against 4,198 and 971. A power report on the routed probes (SS, the timer's default
activity, not sign-off's) read 31.34 mW against 30.23 mW, leakage 0.518 mW against 0.456
mW; the trial at 25 ohm/um read 29.82 mW and 0.563 mW, so a few percent of total power lies
within the spread between placements.

Not run or not checked
----------------------

* The flow's route and ECO stages (``10_route``, ``11_eco``), which detail-route at 8
  threads, and sign-off. The routed figures above have no ECO.
* The top with the new slice. Its views will carry the slice's longer insertion, which the
  top's tree has to match, and its hold at the slice boundary was not checked.
* One placement per setting. A seed changes the tree, the ports' slack and the drop to
  global routes by amounts like those above.
* Power at sign-off's corner and activity.
* The global-route estimate's reading of wide nets. With ``set_global_route_estimate
  centers`` the closing run's tree netlist read -131.1 ps on global routes, still far from
  its -13.4 ps routed.
