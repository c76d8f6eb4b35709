Estimated and routed worst points
=================================

The floorplan IR estimate's worst points against sign-off's routed worst points, at peak, from
the closing run (``make signoff`` on a clean clone of commit f1279cc). The table is written by
``make ir-picture`` (``scripts/ir_picture.py``), which also draws ``pictures/hsb_slice_ir.png``
and ``pictures/hsb_top_ir.png``, the routed drop of each level's worse rail. At the top, the
routed worst point of each slice's cells stands against the estimate's top grid at the slices'
pins (``top-pins``), and the rest against the top's cells (``top-cells``).

=========  ====  =========  ==============  ==========================================  ===============  ==========================  ==========
Level      Rail  Part       Routed worst    Routed at                                   Estimate worst   Estimate at                 Apart (um)
=========  ====  =========  ==============  ==========================================  ===============  ==========================  ==========
hsb_slice  VDD   slice      1.23 mV 0.176%  clkbuf_0_clk M1 (78.1, 35.9)                2.08 mV 0.330%   hsb_slice M1 (59.1, 21.9)   23.6
hsb_slice  VSS   slice      1.21 mV 0.173%  FILLER_129_1434 M1 (78.0, 35.6)             2.08 mV 0.330%   hsb_slice M1 (120.8, 45.4)  43.9
hsb_top    VDD   top-cells  2.86 mV 0.408%  u_desc_queue.u_low.u_ram M1 (76.2, 132.2)   11.17 mV 1.772%  hsb_top M1 (267.3, 120.7)   191.5
hsb_top    VDD   top-pins   4.31 mV 0.615%  u_slice0 M1 (152.3, 198.3)                  11.64 mV 1.848%  u_slice3 M6 (366.7, 1.9)    290.7
hsb_top    VSS   top-cells  1.62 mV 0.232%  u_desc_queue.u_high.u_ram M1 (76.2, 109.3)  11.37 mV 1.805%  hsb_top M1 (116.5, 121.0)   42.0
hsb_top    VSS   top-pins   4.77 mV 0.681%  u_slice3 M1 (331.6, 43.4)                   11.57 mV 1.836%  u_slice0 M6 (120.1, 240.3)  288.9
=========  ====  =========  ==============  ==========================================  ===============  ==========================  ==========

The estimate bounds the worst case of every current distribution that its caps allow, so its
worst point lies where the caps can gather the most current, while the routed drop follows
the workload's own distribution. The estimate is 1.69 times the routed figure in the slice and
2.44 times in the top (``make ir-compare``, the worst rail of each level).
