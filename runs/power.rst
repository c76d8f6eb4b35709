Power
=====

Sign-off measures power on the workload run (sustained minimum-size SRv6 traffic, all
slices busy) at TT, from each instance of the final netlist with extracted wires. Release
1.1 gave 12.73 mW a slice and 73.50 mW for the block. We split each level's figure by kind
of cell from sign-off's ``power/instances.tsv``.

Breakdown of the slice
----------------------

=====================================  ==========  ==========  ==========  ==========
mW on the workload run                 353ce95     trial 4     trial 10    closing run
=====================================  ==========  ==========  ==========  ==========
SRAMs (4.0 mW each, and their views)   10.228      10.227      10.227      10.227
clock tree buffers                     0.840       1.004       0.830       0.831
flops                                  0.819       0.815       0.814       0.814
logic of synthesis                     0.357       0.371       0.364       0.364
timing and slew repair buffers         0.288       0.287       0.291       0.291
port buffers                           0.065       0.110       0.112       0.112
clock gates                            0.074       0.079       0.105       0.105
hold buffers                           0.061       0.033       0.006       0.006
slice, sign-off's power_mw             12.732      12.925      12.749      12.749
=====================================  ==========  ==========  ==========  ==========

The SRAMs are four fifths of the slice: 8.0 mW that the specification states, 2.0 mW of
their views' clock pin energy (1.345 pJ an edge, both edges, on the 37% of cycles that
access a bank) and 0.26 mW of their leakage. None of that depends on the layout. Of the
2.5 mW of logic, a third is the clock tree.

What the changes did
--------------------

* Fewer buffers (``slice_input_hold.rst``, ``top_hold.rst``, ``top_repeaters.rst``). The
  slice's hold buffers fell from 3,359 to a few hundred, but they drew only 0.061 mW, since
  most sit on scan inputs whose data toggles with the flop before it. The placer's early
  buffers gave way to slew repair on the same nets, the SRAM read data's broadcast to the
  three lanes, at the same power. Trial 4 came out 0.19 mW higher, almost all in its clock
  tree.
* Clock tree leaves. The part of the tree that is never gated reaches the 67 clock gates
  and 108 registers without an enable, which lie all over the slice. The builder's own
  clusters gave that part 54 leaves of ``BUFx12f`` for about three sinks each, and those
  leaves drew 0.58 mW. Leaves that gather up to 30 sinks within 100 um cut the slice's
  clock buffers from 419 to 336, and the tree's power from 1.004 to 0.830 mW (trial 10).
* Threshold voltage. 944 SLVT cells outside the tree drew 0.162 mW, 20% more a cell than
  LVT, and 3,837 LVT cells 0.257 mW, 4% more than RVT. The router's power recovery
  (``repair_timing -recover_power``, sizes kept) was tried on the extracted wires of the
  slice and took itself back ("it saved no area, or it cost slack"), since it prices area,
  not power. It is not in the flow. A swap of every such cell would save at most about
  0.05 mW.

Result
------

The slice stays at 12.75 mW against the target of 12.5 mW: the three attempts above left
the SRAMs' 10.23 mW and the 2.5 mW of logic, whose largest parts, the clock tree and the
flops, serve gates and registers that the RTL sets. The target is listed in
``signoff/pending`` with this figure.

Breakdown of the top
--------------------

The closing run gave 72.70 mW for the block: the four slices at 12.75 mW each from their
own run and 21.70 mW of the top's own, against 22.57 mW in release 1.1 (73.50 mW less four
slices at 12.73 mW).

=====================================  ==========
mW of the top's own, closing run       mW
=====================================  ==========
SRAMs (10.0 mW stated, and views)      15.012
flops                                  2.728
clock tree buffers                     1.963
slew repair buffers                    0.618
logic of synthesis                     0.566
port buffers                           0.284
setup repair buffers                   0.230
clock gates                            0.211
hold buffers                           0.091
=====================================  ==========

The SRAMs are 69% of the top's own power. The flops' share sits in the data path that
moves every packet (the ingress registers 0.45 mW, the write spine's output registers
0.43 mW, its west and east registers 0.45 mW, completion and retire 0.70 mW). The 17,400
cells that went saved 0.87 mW at the top, and the block stays at 72.7 mW against the
target of 71.5 mW, also listed in ``signoff/pending``.
