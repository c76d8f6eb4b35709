Own checks
==========

Our own checks cover what the sign-off command does not measure. The figures below come
from ``make signoff`` on a clean clone of commit f94461e (``signoff_second.rst``), which ran
them after both whole sign-off runs. Each check was also seen to fail on its bad inputs
under ``tests/cases/``: ``make cases`` (14 passed, 0 failed), ``make cases-flat`` (2 of 2)
and ``make cases-scan`` (6 of 6).

========================================  ===========================================  ======
Check                                     Result                                       Pass
========================================  ===========================================  ======
flat timing, 2 modes at SS and FF         setup +39.8 ps (SS), hold +14.1 ps (FF)      yes
scan flush, final netlists                18 of 18 slice chains, 92 of 92 top chains   yes
four-state reset, final netlists          no unknown control output after reset        yes
floorplan and scan targets                both levels                                  yes
floorplan IR estimate, slice              0.330% at peak against 0.5%                  yes
floorplan IR estimate, top                2.116% at peak against 1.9%                  no
estimate against routed drop              slice 1.69 and top 2.85 times the routed     yes
========================================  ===========================================  ======

Flat timing
-----------

Both levels' final netlists and parasitics were loaded in one session a corner, with the
slice's SPEF read into each of the four copies by ``read_spef -path``::

    FLAT ss func setup +39.8 ps (0 violating) hold +38.9 ps (0 violating) PASS
    FLAT ss shift setup +444.1 ps (0 violating) hold +38.9 ps (0 violating) PASS
    FLAT ff func setup +304.9 ps (0 violating) hold +14.1 ps (0 violating) PASS
    FLAT ff shift setup +734.9 ps (0 violating) hold +14.1 ps (0 violating) PASS
    FLAT TIMING PASS

The worst setup path at SS lies inside a slice, in the walk's next-header step
(``lanes[1].u_lane.u_walk.position[6]`` to ``state[1]``), at +39.8 ps in every copy. Hold
inside a slice is the same flat as alone (14.6 ps at FF on the slice's ten worst
endpoints), because the top's tree reaches the four ``clk`` pins within 5 ps of each other.
The slice alone reports +18.3 ps of setup in its layout report (+20.5 ps at sign-off), on
paths from its ``hw_data`` port on the port budget, which have about 550 ps flat.

Scan flush
----------

Each chain is traced in the netlist against the stitch report (length, order and clock),
and then a pattern 40 bits longer than the chain is shifted through it in the simulator
without timing, with ``scan_en`` and ``test_mode`` high::

    SCAN hsb_slice chain 0 clk length 396 direct PASS: 436 bits, 0 wrong, 0 unknown
    SCAN hsb_slice chain 1 clk length 395 inverted PASS: 435 bits, 0 wrong, 0 unknown
    SCAN SHIFT PASS: hsb_slice 18 of 18 chains, 7831 bits
    SCAN TRACE PASS: 92 chains traced, lengths and order as stitched
    SCAN SHIFT PASS: hsb_top 92 of 92 chains, 39355 bits

At the top, bits 72 to 87 carry chains of 397 flops, 88 and 89 chains of 396, and the two
APB chains on ``pclk`` 44 and 43. Shift-mode setup and hold are left to static timing.

Four-state reset simulation
---------------------------

Both final netlists start from all-unknown state and take both resets at their minimum
lengths::

    FOURSTATE PASS: 4 records, no unknown control output after reset

The same bench passes on the RTL and the synthesized netlists (``make fourstate``,
``make fourstate-netlist``).

Targets
-------

On the placed databases::

    PASS utilization: 53.8% of a 167.86 x 86.94 um core (cells, taps and macros; 51 to 57%)
    PASS keep-outs: 15 M6 bands hold 465 of 1375 M6 tracks (33.8%, at least 33.3%)
    PASS pin sides: 746 of 746 signal pins on the south (spine) edge, 0 off M5
    PASS macro orientation: u_bank.u_high.u_ram FN west with pins east, u_bank.u_low.u_ram N east with pins west
    PASS scan chains: 18 chains, 7111 flops, longest 396 (at most 500), bits clk 0-17
    PASS SLVT share: 1617 of 28448 cells (5.7%, at most 25%)
    PASS outline: 492.53 x 246.24 um, 2.000:1 (2:1 within 1.9 to 2.1)
    PASS channels: u_slice0 to u_slice1 10.21 um, u_slice2 to u_slice3 10.21 um (at most 12)
    PASS pin sides: 1076 of 1076 planned ports on their edge
    PASS scan chains: 20 chains, 7231 flops, longest 397 (at most 500), bits clk 72-89; pclk 90-91
    PASS SLVT share: 1286 of 27902 cells (4.6%, at most 25%)

On the routed slice the same check gives 56.5% utilization and 4.3% SLVT (1,401 of 32,253
cells), and on the routed top 7.3% SLVT (2,962 of 40,725). The slice's 56.5% is above the
54% target, which we set at floorplan and meet at placement; clock tree, hold and repair
buffers add the rest. It stays open in ``signoff/pending``.

Clock trees
-----------

The layout's finish stage writes insertion delay and skew of every register and macro
clock pin at each corner (``scripts/clock_report.tcl``), since sign-off counts one level's
registers only::

    hsb_slice clk  ss registers: insertion 188.9 to 201.3 ps, mean 196.9 ps, skew 12.4 ps
    hsb_slice clk  ss port registers (636): furthest from the mean 7.4 ps
    hsb_top   clk  ss registers: insertion 348.3 to 373.4 ps, mean 364.7 ps, skew 25.1 ps
    hsb_top   clk  ss port registers (840): furthest from the mean 16.3 ps
    hsb_top   clk  ss macro u_slice0/clk: 180.2 ps (-184.5 ps from the mean)
    hsb_top   pclk ss registers: insertion 188.0 to 196.7 ps, mean 192.2 ps, skew 8.6 ps

Floorplan IR estimate and the routed drop
-----------------------------------------

::

    VDD  slice     2.08 mV  0.330% limit 0.5%  PASS  (M6 pins to cells, at peak)
    VDD  top      13.30 mV  2.111% limit 1.9%  FAIL  (bumps to block pins and top cells, at peak; worst at hsb_top, M1 at (94.4, 92.1))
    VDD  total    16.63 mV  2.639% limit 3.0%  PASS  (bumps to every cell, at 1.25 x peak)
    VSS  top      13.33 mV  2.116% limit 1.9%  FAIL  (worst at hsb_top, M1 at (0.5, 123.1))
    VSS  total    16.66 mV  2.645% limit 3.0%  PASS
    IR COMPARE PASS: slice estimate 2.08 mV 0.330%, routed 1.23 mV 0.176%, ratio 1.69
    IR COMPARE PASS: top estimate 13.33 mV 2.116%, routed 4.68 mV 0.669%, ratio 2.85

The estimate stays above the routed drop at both levels, as it must. The top's own part
exceeds its 1.9% share. With rows in the ends up to the die corners it was 3.71% and
3.66%, and stopping those rows 60 um from the spine brought it to the figures above
(``upright_banks.rst``). The remaining worst points are a spine row beside the descriptor
SRAMs and the spine's rows at the west die edge. With the current caps spread evenly the
same grid gives 0.88% and 0.74%, so the excess lies in the current bounds that the
estimate places nearest those points rather than in the grid's resistance.

Not checked
-----------

The scan flush has no timing, and capture mode is not simulated. Flat timing checks setup
and hold only, not slew and capacitance. The target check names scan-flop outputs (``QN``)
and clock gates (``ICG``) by pattern.
