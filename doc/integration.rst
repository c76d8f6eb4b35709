Tonasket-HSB integration notes
==============================

Tonasket-HSB sits between the receive stream of one MAC port and the match-action stage,
with its registers on APB. The SmartNIC has one instance per port. It is handed over as one
hardened block, ``hsb_top``, with its four slices, its SRAMs and its power grid up to M9
inside. Ports, registers and layouts are specified in *Tonasket-HSB interface*, and the
reasons behind the figures below are in *Tonasket-HSB specification*.

Ingress from the MAC
--------------------

The ``rx_axis_*`` ports take a 256-bit AXI4-Stream without ``tready``, on ``clk``. The
block cannot stall the MAC, and it keeps up with one beat every cycle. The MAC must
guarantee the following:

* ``rx_axis_tvalid`` stays high in every cycle from a packet's first beat to its last.
  After a core reset the block finds packet boundaries from this, and a gap inside a packet
  would make its remaining beats look like a new packet.
* The FCS is stripped.
* ``rx_axis_tkeep`` is a contiguous run of ones from bit 0 on the last beat. It is not
  read on other beats, which count as 32 bytes.
* ``rx_axis_tuser`` is valid with ``rx_axis_tlast``. A packet with a MAC error still gets a
  record, with its error bit set, and the match-action stage decides what to do with it.
* Byte 0 of the packet is in bits 7:0 of the first beat.

A packet may start in the cycle after the previous packet's last beat. The block stores
and parses the first 256 bytes of each packet.

Metadata to the match-action stage
----------------------------------

``md_data``, ``md_valid`` and ``md_ready`` are the data, valid and ready of a 512-bit
AXI4-Stream on ``clk``. Each transfer is one whole record, so there is no last or keep
signal. Records leave in the order in which their packets arrived.

The match-action stage may hold ``md_ready`` low for any time. The block then buffers up to
66 records (64 in the completion buffer, 2 in the output buffer) and keeps the packets in
its slots, and once those are full it drops new
packets and counts them in ``RX_DROP_NOSLOT``. To keep up with the goal of 333 Mpps it must
take a record every 3 cycles on average. Dropped packets get no record, so software learns
of them only from the counters.

APB
---

The ``apb_*`` ports are an APB completer with ``pready`` and ``pslverr`` on ``pclk``, with
a 12-bit byte address and 32-bit data. There is no ``pstrb``, so every write is a whole
register. The interconnect must accept the following:

* Every access has wait states, because it crosses into the core domain and back. The range
  is given in *Tonasket-HSB interface* (APB access).
* An access to an address that is not mapped ends with ``apb_pslverr`` high and no
  effect.
* While the APB side sees the core domain in reset, from a few ``pclk`` cycles after
  ``rst_n`` falls until a few after it rises, every access ends within two ``pclk`` cycles
  with ``apb_pslverr`` high and no effect. A core reset therefore never stalls the bus.
  *Tonasket-HSB interface* (APB access) gives the cycles.
* While ``presetn`` is low, no access is taken and ``apb_pready`` stays low.

A write to ``CTRL``, the tunnel ports (with ``VXLAN_PORT2`` from release 1.1) or ``ENGINE`` applies to packets that start at least
8 ``clk`` cycles after the write completes in the core domain.

Clocks
------

=========  ==========  ==================================================================
Clock      Frequency   Notes
=========  ==========  ==================================================================
``clk``    1.0 GHz     core clock, on the west edge. In shift mode it carries the shift
                       clock at 100 MHz from the chip's clock controller.
``pclk``   100 MHz     APB clock, on the east edge, asynchronous to ``clk``. It also
                       shifts the APB domain's chains.
=========  ==========  ==================================================================

The constraints define both clocks, and the shift clock on ``clk``, with a 50% duty cycle.

The block is timed with 30 ps of setup and 8 ps of hold uncertainty, and every port is
driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. It assumes these budgets outside
it:

==========================  =========  ========================================
Ports                       Clock      Delay outside the block
==========================  =========  ========================================
``rx_axis_*``               ``clk``    400 ps on inputs
``md_data``, ``md_valid``   ``clk``    450 ps on outputs
``md_ready``                ``clk``    450 ps on the input
``apb_*``                   ``pclk``   4 ns on inputs and outputs
every port, shift mode                 4 ns
==========================  =========  ========================================

The budgets count from the mean clock arrival at the block's port registers, which lie
within 30 ps of it. The Liberty views give each port's timing from the ``clk`` or ``pclk``
pin, with the block's own clock delay included, so the chip times its paths to the block
from those views alone.

The clock trees inside the block add these delays from the ``clk`` and ``pclk`` pins to
the registers (the finished layout's clock reports of release 1.0, closing run at commit
f1279cc; release 1.1's 16 new flops move the top's SS mean to 344.3 ps and its range end to
358.6 ps):

==============================  ==========  ===========================  ===========================
Registers                       Clock pin   SS, mean (range), ps         FF, mean (range), ps
==============================  ==========  ===========================  ===========================
top, 7,144 registers            ``clk``     344.2 (335.1 to 358.5)       213.3 (202.2 to 234.7)
slices, 7,111 registers each    ``clk``     353.3 to 357.7               218.6 to 223.1
APB, 87 registers               ``pclk``    183.0 (177.7 to 184.6)       114.4 (111.0 to 116.7)
==============================  ==========  ===========================  ===========================

The slices' figures are the top's delay to each slice's clock pin (156.4 to 160.8 ps at SS,
100.3 to 104.8 ps at FF) plus the slice's own register mean (196.9 and 118.3 ps). The port
registers lie within 11.6 ps (``clk``) and 5.2 ps (``pclk``) of their mean at SS.

Resets
------

Both resets are active low, asynchronous to every clock, and may be asserted and released
at any phase. The block synchronizes them itself, so the chip's reset controller needs no
synchronizer for them.

===========  ==========================================================================
Reset        Minimum time low
===========  ==========================================================================
``rst_n``    64 ``clk`` cycles with ``pclk`` at 100 MHz, or 6 ``pclk`` cycles with a
             slower ``pclk``
``presetn``  4 ``pclk`` cycles
===========  ==========================================================================

Both clocks must run while either reset is low, because the block's flops have synchronous
resets and each reset is carried into the other clock domain. Either reset may be used
alone. During a core reset no ingress beat is taken and ``md_valid`` stays low, and a
packet that is in progress when the reset ends is discarded up to its last beat and counted
in ``RX_CUT``. An APB reset alone leaves traffic running.

Scan
----

==============  =====  ===================================================================
Port            Width  Use
==============  =====  ===================================================================
``scan_en``     1      shift enable, 1 in shift mode and 0 in mission mode
``test_mode``   1      1 in test, 0 in mission mode
``scan_in``     92     chain inputs
``scan_out``    92     chain outputs
==============  =====  ===================================================================

================  ===================================================================
Mode              Settings
================  ===================================================================
``func``          ``scan_en = 0``, ``test_mode = 0``, ``clk`` at 1.0 GHz
``shift``         ``scan_en = 1``, ``test_mode = 1``, shift clock at 100 MHz on
                  ``clk``, ``pclk`` at 100 MHz
================  ===================================================================

Bits 18k+17 to 18k of ``scan_in`` and ``scan_out`` belong to slice k (k from 0 to 3), bits
89 to 72 to the top's core domain and bits 91 to 90 to its APB domain, which shift on
``pclk``. No chain is longer than 500 flops, and no chain mixes clock domains, so the block
has no lockup latches. A chip that joins a core chain to an APB chain must add a lockup
latch between them. Every scan flop has only an inverted output, so a chain inverts at
each flop. The final netlists give each chain's order, and the chains are these (closing
run of release 1.0, commit f1279cc; in release 1.1 the chain of bit 80 has 413 flops, with
the 16 flops of ``VXLAN_PORT2``):

================  ======  ===========  ========  ================
``scan_in`` bits  Chains  Domain       Clock     Flops a chain
================  ======  ===========  ========  ================
18k+17 to 18k     18      slice k      ``clk``   395 or 396
89 to 72          18      top, core    ``clk``   396 or 397
90                1       top, APB     ``pclk``  44
91                1       top, APB     ``pclk``  43
================  ======  ===========  ========  ================

In mode ``shift`` the chip's clock controller drives the shift clock into ``clk``.

Floorplan and pins
------------------

The block is 483.89 x 241.92 um, and the LEF gives the outline. Its pins are on two edges:

=======  ==========================================================================  =====
Edge     Pins                                                                        Count
=======  ==========================================================================  =====
west     ``rx_axis_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``  387
east     ``md_*``, ``apb_*``, ``pclk``, ``presetn``, ``scan_out``                    689
=======  ==========================================================================  =====

Every pin is on M4, on every second track, in groups placed from the middle of its edge
outward. The east edge has no pin from y = 68.7 to 173.3 um, in front of the completion
SRAMs, so the metadata pins lie north and south of that stretch. The block routes signals
on M1 to M7 and its power grid on M8 and M9, so the chip routes nothing across it. The LEF
gives each pin's layer and place.

Power and bumps
---------------

The block is fed by its own bumps on the chip's 50 um bump grid, 10 columns by 5 rows,
with VDD and VSS in a checkerboard, 25 bumps a rail. The chip must place the block so that
these sites fall on its bumps of the same net. Positions are the sites' centres from the
block's south-west corner.

===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
y \\ x (um)  16.944   66.944   116.944  166.944  216.944  266.944  316.944  366.944  416.944  466.944
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
220.960      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS    
170.960      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD    
120.960      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS    
70.960       VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD    
20.960       VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS    
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The block draws no bump pad, since the Pad layer belongs to the package. Each site is a 16
um square centred on its position, through which three M9 straps of the site's net run.
The package's connection must land on those straps only. Our IR figures feed each site at
points every 2 um along those straps, 24 a site and 600 a rail, and the bump-to-grid plan
lists them. M8 and M9 spread the current across the block, and M7 takes it down to the
slices and the top's own logic.

Power at peak, on sustained minimum-size SRv6 traffic with all slices busy, is the
``workload`` bench run's activity in sign-off's power analysis at TT. The floorplan
estimate bounds the same peak from the placed cells and the SRAM figures, and is the
figure to plan the supply for.

==========================================  ============  ==============  ====================
Figure                                      Power         Current a rail  Run
==========================================  ============  ==============  ====================
sign-off, whole block, at peak              73.5 mW       117 mA          closing run, top's sign-off
sign-off, whole block, at 1.25 x peak       91.9 mW       146 mA          scaled from the above
floorplan bound, at peak                    about 245 mW  about 390 mA    ``make ir-estimate``
floorplan bound, at 1.25 x peak             about 306 mW  about 486 mA    ``make ir-estimate``
==========================================  ============  ==============  ====================

Currents are at the SS supply of 0.63 V. Of the 3% IR limit at 1.25 times peak, the block
takes all of it from the feed points down to its cells, so the drop in the package and
the bumps lies outside it. The two IR reports of the hand-off give these figures at peak:

================================================  =====  ======  ======
Figure                                            Limit  VDD     VSS
================================================  =====  ======  ======
floorplan estimate, top grid at the slices' pins  1.9%   1.848%  1.836%
floorplan estimate, top's cells                   1.9%   1.772%  1.805%
floorplan estimate, slice's own                   0.5%   0.330%  0.330%
routed, sign-off of the top                       1.9%   0.615%  0.681%
routed, sign-off of the slice                     0.5%   0.176%  0.173%
================================================  =====  ======  ======

Every figure of the floorplan estimate is within its share, and its total at 1.25 times
peak, 2.723% (VDD) and 2.707% (VSS), is within 3%. All figures are from the closing run of
release 1.0, ``make signoff`` on a clean clone of commit f1279cc, and the closing run of
release 1.1 (commit 2677d42) gave the same for both releases.

Releases
--------

Release 1.0 is the first hand-off. Release 1.1 is release 1.0's routed top after one
functional ECO, which adds ``VXLAN_PORT2`` at offset 0x014 (reset 8472, the Linux kernel's
VXLAN port). The outer pass then takes UDP traffic to either VXLAN port as VXLAN. In release
1.0 an access to 0x014 ends with ``apb_pslverr``. With both ports equal, release 1.1
behaves as release 1.0, so software that never writes 0x014 sees one difference: traffic to
port 8472 is tunneled after reset. ``runs/releases.rst`` keeps how the views of release 1.1
compared with release 1.0's.

Release 1.2 has release 1.1's function, now in the RTL, on a new layout of both levels
with about a fifth fewer cells (``runs/signoff_sixth.rst``). The outline, every pin's
place, layer and side, the grid and the bump sites are those of release 1.1, since the
floorplan, pin and grid scripts did not change. The hand-off views compare as follows:

=============================================  =============================================
View                                           Release 1.2 against release 1.1
=============================================  =============================================
``hsb_top.lef``                                identical to the abstract that release 1.1's
                                               scripts write from the same RTL's layout
                                               (commit 353ce95): outline, pins, M1 to M7
                                               closed, M8 and M9 supply pins at the sites
bump plan, ``hsb_top.bumps.toml``              identical (the plan of the same comparison,
                                               and the feed points' file is unchanged)
``hsb_top.gds``, ``hsb_top.v``,                new layout of both levels: new placement,
``hsb_top.spef``, ``hsb_slice.v``,             clock trees and routing, and the slices'
``hsb_slice.spef``                             least input delay of 30 ps
``hsb_top_ss.lib``, ``_tt``, ``_ff``           new figures, see below
``hsb_top.func.sdc``, ``hsb_top.shift.sdc``    the same budgets, counted from another
                                               reference register
floorplan IR estimates, routed IR report       new figures (``runs/signoff_sixth.rst``)
=============================================  =============================================

The timing views move because both clock trees and the repeaters between the pins and
their registers are new. Against the views that release 1.1's scripts write from the same
RTL's layout (commit 353ce95), the largest changes over each table, at SS and FF, are:

=======================================  ======================  ======================
Arc                                      SS (ps)                 FF (ps)
=======================================  ======================  ======================
``clk`` to ``md_data``, late             -40.8 to +261.1         -45.7 to +97.3
setup of ``rx_axis_tdata`` to ``clk``    -179.1 to +32.4         -90.5 to +12.2
hold of ``rx_axis_tdata`` to ``clk``     -21.7 to +166.2         -7.9 to +81.9
setup of ``apb_pwdata`` to ``pclk``      -107.2 to -51.4         -43.3 to -17.5
=======================================  ======================  ======================

The large values lie at the tables' far corners (slowest input slew, largest load). At the
constraints' own drive and load every port still meets its budget (400 ps ingress, 450 ps
metadata, 4 ns APB) in sign-off.

Release 1.3 has release 1.2's function and ports. Its RTL gates more clocks: a gate
above each lane's register gates, the upper header SRAM clocked only on the reads that need
it, and at the top one gate above the counters and gates on the event registers and the
completion buffer's valid bits (``runs/power_rtl.rst``). Power on the workload run falls
from 72.7 to 70.9 mW for the block, and the supply figures above hold with margin. The hand-off
views compare with release 1.2's as follows:

=============================================  =============================================
View                                           Release 1.3 against release 1.2
=============================================  =============================================
``hsb_top.lef``                                identical, byte for byte
bump plan (``hsb_top.bump_plan.csv``)          identical
``hsb_top.gds``, ``hsb_top.v``,                new netlists and layout of both levels, with
``hsb_top.spef``, ``hsb_slice.v``,             release 1.2's outline and pins; the slice
``hsb_slice.spef``                             outline is now fixed at 169.02 x 88.02 um
``hsb_top_ss.lib``, ``_tt``, ``_ff``           timing moves with the deeper clock trees:
                                               ``clk``'s insertion delay at SS is 438.5 to
                                               467.9 ps over the table, against 392.7 to
                                               420.5 ps, and the clock-to-output arcs and
                                               input constraints move with it (not
                                               compared arc by arc); the views state no
                                               power, only units
``hsb_top.func.sdc``, ``hsb_top.shift.sdc``    the same budgets, counted from another
                                               reference register
=============================================  =============================================

At the constraints' own drive and load every port meets its budget in sign-off (400 ps
ingress, 450 ps metadata, 4 ns APB), and the top's hold at FF is +10.3 ps.

Release 1.4 has release 1.3's function, ports, outline, pins and bump plan, on new layouts
of both levels. Each slice data input now enters through a delay cell, and the slice's
repairs count its port budgets from the register that sign-off takes
(``runs/slice_boundary.rst``). Its input hold buffers fall from 232 to 63, its setup at SS
rises from +21.0 to +30.9 ps, and the top's setup from +53.4 to +86.8 ps, with hold at FF
of +10.8 ps in the slice and +12.5 ps at the top. The slices' function and timing at their
pins are unchanged for the integrator. The timing views change on the scan ports that pass
straight to the slices, as described below.

Release 1.5 mends one APB case. A read that the core answered just before a core reset
could end with ``apb_pslverr`` low and ``apb_prdata`` zero. It now returns the register's
value, or ends with ``apb_pslverr`` high and zero data (*Tonasket-HSB interface*, APB
access). Software needs no change. The slice is release 1.4's layout, and the top is laid
out again on release 1.4's floorplan, pins and grid. The hand-off views compare with
release 1.4's as follows:

=============================================  =============================================
View                                           Release 1.5 against release 1.4
=============================================  =============================================
``hsb_top.lef``                                identical, byte for byte
bump plan (``hsb_top.bump_plan.csv``)          identical
``hsb_slice.v``, ``hsb_slice.spef``            identical
``hsb_top.gds``, ``hsb_top.v``,                new netlist and layout of the top
``hsb_top.spef``
``hsb_top_ss.lib``, ``_tt``, ``_ff``           new figures: over each table the scan ports
                                               move by up to 270 ps at SS (their chains are
                                               stitched again), the other ports by up to
                                               117 ps at SS and 59 ps at FF
``hsb_top.func.sdc``, ``hsb_top.shift.sdc``    the same budgets, counted from other
                                               reference registers
=============================================  =============================================

At the constraints' own drive and load every port meets its budget in sign-off.

Hand-off views
--------------

``make handoff`` puts every view of the release into ``build/release-1.5/handoff/`` with a
manifest that names the commit and each file's SHA-256. A checkout of an earlier release's
commit builds that release's views in the same way. The views are made from the routed and repaired databases
after the sign-off runs, since the IR reports come from them.

===========================  ==================================================================
View                         Contents and how it is made
===========================  ==================================================================
``hsb_top.gds``              the whole block with the slices merged, streamed from the final
                             DEF with the kit's cell layouts. The kit's SRAMs are abstracts
                             without layout, so their outlines are empty in the GDS.
``hsb_top.lef``              outline, every signal pin with its edge, layer and place,
                             obstructions on M1 to M7, and VDD and VSS as the M9 straps at the
                             bump sites, written from the routed top, with the supply pins
                             added from its special wires
``hsb_top_ss.lib``,          timing views at SS (0.63 V, 100 C), TT and FF, each written in a
``hsb_top_tt.lib``,          session of its own with one corner loaded, from the final netlists
``hsb_top_ff.lib``           and extracted parasitics of both levels below, with each slice as
                             its netlist under its instance, from an SDC without driving cells.
                             Modes ``func`` and ``shift`` give the same arcs, so one view a
                             corner serves both. Figures through the SRAMs rest on their
                             typical-only views and are estimates.
``hsb_top.v``,               final netlists of both levels with the scan chains stitched
``hsb_slice.v``
``hsb_top.spef``,            parasitics of each level, the slice's once for its four instances
``hsb_slice.spef``
``hsb_top.func.sdc``,        the constraints of each mode as timed, written out resolved, with
``hsb_top.shift.sdc``        numbers only
``hsb_top.bump_plan.rst``,   the bump-to-grid plan: every site with its name, net, centre,
``hsb_top.bump_plan.csv``,   size and feed straps, the M8 and M9 mesh, and the feed points that
``hsb_top.bumps.toml``       the IR runs use
``*.ir_estimate.txt``        the floorplan IR estimate of each level at peak, every figure
                             against its limit with its worst point
``hsb_top.ir_routed.txt``,   sign-off's routed drop at peak per rail, with worst points and a
``hsb_top_ir.png``           map of the worst rail
``MANIFEST``                 commit, checksums, and these notes
===========================  ==================================================================

``make abstract-check`` compares the top's timing views at SS and FF with flat timing of
both levels' final netlists and parasitics, arc class by arc class (input setup and hold
to ``clk`` and ``pclk``, clock to output, the clock pins' insertion delay), within 5 ps,
and the LEF with the routed DEF (outline, pin names, sides, layers and places). The 5 ps
is the margin that the top's final repair keeps for the same difference between a view and
flat timing.

Up to release 1.3 the views were written from the routed top with each slice as its own
timing view. That view gives the slice's clock pin as a lumped load and its outputs as
table drivers, so the arcs of the scan bits that pass straight to the slices were up to
5.06 ps (SS) and 2.86 ps (FF) slower than flat timing on release 1.3's layout, and the
check failed at SS. The views are now characterized from the same files as the flat side,
and on that layout they agree with it to 0.00 ps on every arc (``runs/abstract_check.rst``).
Against release 1.3's views, the clock-to-output arcs of ``scan_out`` 0 to 71 are up to
5.06 ps faster, and the arcs of ``scan_in`` 0 to 71 ask up to 2.92 ps less hold and up to
2.63 ps more setup. No other arc changes.

What was not checked
--------------------

* DRC covers the windows that sign-off draws, not the whole die.
* The SRAMs are black boxes in DRC and LVS, because the kit has no layout for them.
* The SRAM timing and power views are typical only. Timing through them is derated by 10%
  at SS and FF, and figures that rest on them are estimates.
* The kit has no antenna rules.
