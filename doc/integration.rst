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
64 records and keeps the packets in its slots, and once those are full it drops new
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
* While the core domain is in reset, and for a few ``pclk`` cycles after ``rst_n`` rises
  until the APB side sees the reset end, every access ends in the next ``pclk`` cycle with
  ``apb_pslverr`` high and no effect. A core reset therefore never stalls the bus.
* While ``presetn`` is low, no access is taken and ``apb_pready`` stays low.

A write to ``CTRL``, the tunnel ports or ``ENGINE`` applies to packets that start at least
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
each flop. The final netlist gives each chain's order.

Floorplan and pins
------------------

The block is 492.53 x 246.24 um, and the LEF gives the outline. Its pins are on two edges:

=======  ==========================================================================  =====
Edge     Pins                                                                        Count
=======  ==========================================================================  =====
west     ``rx_axis_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``  387
east     ``md_*``, ``apb_*``, ``pclk``, ``presetn``, ``scan_out``                    689
=======  ==========================================================================  =====

Every pin is on M4, on every second track, in groups placed from the middle of its edge
outward. The east edge has no pin from y = 70.8 to 175.4 um, in front of the completion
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
y \\ x (um)  21.264   71.264   121.264  171.264  221.264  271.264  321.264  371.264  421.264  471.264
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
223.120      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS
173.120      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD
123.120      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS
73.120       VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD
23.120       VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS      VDD      VSS
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The block draws no bump pad, since the Pad layer belongs to the package. Each site is a 16
um square centred on its position, through which three M9 straps of the site's net run.
The package's connection must land on those straps only. Our IR figures feed each site at
points every 2 um along those straps, 24 a site and 600 a rail, and the bump-to-grid plan
lists them. M8 and M9 spread the current across the block, and M7 takes it down to the
slices and the top's own logic.

Our floorplan estimate bounds the peak at about 245 mW, on sustained minimum-size SRv6
traffic with all slices busy, which is about 16 mA a bump at 0.63 V. Of the 3% IR limit
at 1.25 times peak, the block takes all of it from the feed points down to its cells, so
the drop in the package and the bumps lies outside it. The estimate of the block's own
drop is 2.64% (VDD) and 2.65% (VSS) at 1.25 times peak, within the limit, though the
top's own part exceeds its share (see the specification, IR budget). The routed drops
from the sign-off runs and the measured power are in the README.

Hand-off views
--------------

The Makefile builds the views from the routed databases of both levels.

========================  =========================================================
View                      Contents
========================  =========================================================
GDS                       the whole block, slices included
LEF                       outline, pins and obstructions of ``hsb_top``
Liberty                   timing views of ``hsb_top``, one per corner, slow (SS,
                          0.63 V, 100 C) and fast (FF)
netlist                   the final netlists of ``hsb_top`` and ``hsb_slice``, with
                          the scan chains stitched
SPEF                      parasitics of each level, the slice's once for its four
                          instances
SDC                       constraints of ``hsb_top``, one file per mode (``func``,
                          ``shift``)
bump-to-grid plan         each bump site's position, net and feed points
IR reports                the floorplan estimate and the routed IR drop at peak
========================  =========================================================
