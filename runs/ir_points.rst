Estimated and routed worst points
=================================

The floorplan IR estimate's worst points against sign-off's routed worst points, at peak, from
the release run (``make signoff`` at commit 838eb44). The table is written by ``make
ir-picture`` (``scripts/ir_picture.py``), which also draws ``pictures/hsb_slice_ir.png`` and
``pictures/hsb_top_ir.png``, the routed drop of each level's worse rail.

=========  ====  ==============  ===============================  ===========================  ==========================  ==========
Level      Rail  Routed worst    Routed at                        Estimate worst               Estimate at                 Apart (um)
=========  ====  ==============  ===============================  ===========================  ==========================  ==========
hsb_slice  VDD   1.23 mV 0.176%  clkbuf_0_clk M1 (78.1, 35.9)     2.08 mV 0.330% (slice)       hsb_slice M1 (59.1, 21.9)   23.6
hsb_slice  VSS   1.21 mV 0.173%  FILLER_129_1434 M1 (78.0, 35.6)  2.08 mV 0.330% (slice)       hsb_slice M1 (120.8, 45.4)  43.9
hsb_top    VDD   4.31 mV 0.616%  u_slice0 M1 (152.3, 198.3)       12.25 mV 1.944% (top-cells)  hsb_top M1 (267.3, 120.7)   138.7
hsb_top    VSS   4.77 mV 0.681%  u_slice3 M1 (331.6, 43.4)        12.49 mV 1.982% (top-cells)  hsb_top M1 (116.5, 121.0)   228.6
=========  ====  ==============  ===============================  ===========================  ==========================  ==========

The estimate bounds the worst case of every current distribution that its caps allow, so its
worst point lies where the caps can gather the most current, while the routed drop follows
the workload's own distribution. The estimate is 1.69 times the routed figure in the slice and
2.62 times in the top (``make ir-compare``).
