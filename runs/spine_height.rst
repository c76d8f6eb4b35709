Spine height and slice margins
==============================

The spine's 64.8 um came from overflow runs on the first outline, when the completion
SRAMs still stood in the spine. They now stand in the east end, so we derived the height
again and ran the top at five heights with the slices at the core margin (0.54 um) instead
of 2.7 um from the north and south die edges. Each trial was a copy of the tree at commit
7ca0e54 with only ``margin_y`` and ``spine_height`` in ``flow/outline.tcl`` changed, built to
global routing at placement and after the clock tree, with the floorplan IR estimate. The
slice's layout was the same in all of them.

What the spine must hold
------------------------

The descriptor SRAM stack is 44.2 um with its gap, so with halos the spine needs about
46.4 um (172 rows). In the placed top about 1,100 nets cross the die's middle (1,095 at
x = 246 um, 991 and 1,067 at a quarter of the way in from either side of it), against about
26 usable M4 and M6 tracks a micron in the spine and 930 M6 band tracks over the slices.
The tracks do not bind above the SRAMs' height.

Results
-------

Overflow is gcell edges after global routing, at placement and after the clock tree. Slack
at placement uses ideal clocks; after the clock tree it is before hold repair. "Old" is
the estimate at commit 7ca0e54 (one line for the top, spine edge M6 pairs cut by the
slices' halo). "New" is the estimate with the shares printed apart, region caps and
the edge pairs restored (commit 10dfb4d), top cells at peak. The first row is the
outline before the change.

==========  ======  =================  =====  =========  =========  ==============  ==============  ==============
Spine (um)  Margin  Die (um)           Bumps  Overflow   Slack at   Slack, hold     Old estimate,   New estimate,
                                                         placement  after tree      VDD / VSS       VDD / VSS
==========  ======  =================  =====  =========  =========  ==============  ==============  ==============
64.80       2.70    492.53 x 246.24    10x5   n/a, 26    n/a        +20.2, +0.5     2.111 / 2.116   2.108 / 2.124
46.44       0.54    447.17 x 223.56    9x5    9, 153     -40.2      +30.3, -2.2     2.431 / 2.407   not run
47.52       0.54    449.33 x 224.64    9x5    14, 31     -18.0      +71.0, +1.2     2.285 / 2.446   2.078 / 2.030
51.84       0.54    457.97 x 228.96    9x5    29, 58     +41.9      +41.5, -1.5     2.279 / 2.434   2.313 / 2.015
56.16       0.54    466.61 x 233.28    10x5   18, 23     +31.7      +47.7, +2.4     2.202 / 2.487   1.975 / 2.004
64.80       0.54    483.89 x 241.92    10x5   36, 43     +104.4     +72.0, -10.7    2.132 / 2.114   1.944 / 1.982
==========  ======  =================  =====  =========  =========  ==============  ==============  ==============

The new estimate's other lines at 64.8 um and the core margin are 1.850% and 1.836% for the
top grid at the slices' pins and 2.725% and 2.708% for the slice cells at 1.25 times peak,
against 1.750% and 2.600% at the old margin.

Every height routed globally with a few dozen overflowed edges at most, except 46.4 um
after the clock tree (153), and timing was met or nearly met after the tree. Every smaller
spine raised the top cells' estimate, by 0.02 to 0.33 points on the worse rail. At 46.4 um
the old estimate's total at 1.25 times peak also went over 3% (3.04%).

Decision
--------

The slices now stand at the core margin, which takes the die from 492.53 x 246.24 um to
483.89 x 241.92 um (3.5% less area) with the same 10 x 5 bumps. On the old estimate the
worse rail went from 2.116% to 2.132%, which the restored edge pairs more than make up for
(1.982%). The spine keeps 64.8 um, since every smaller height raised the estimate. The
specification (Outline and spine) carries the derivation and this table.
