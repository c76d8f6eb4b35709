Power in the RTL
================

Release 1.2 met its area and timing targets and missed only its power goals, 12.749 mW a
slice against 12.5 mW and 72.70 mW for the block against 71.5 mW (``power.rst``). Its
attempts were all in the layout. Release 1.3 goes after the part that the RTL sets: which
registers are clocked on which cycles, and which SRAM is clocked on which access. We read
that from the closing run of release 1.2 (commit a30bf8b): sign-off's power table
(``power/instances.tsv``, TT, workload run) and the activity that the workload run annotated
(``activity/activity.tcl``), joined with the final netlist by ``scripts/power_rtl.py``.
Every table below comes from that script, run on that build.

The workload sends the same minimum-size SRv6 packet back to back: 106 bytes stored in four
beats, the inner headers starting at byte 54 (toff), so each packet writes four beats and
reads three (beats 1 to 3), the last with 10 stored bytes. A packet arrives at a slice every
19.3 cycles. The scheduler gives a packet to the lowest idle lane, and lane 0 is free again in
time for the next one, so lanes 1 and 2 never work in this run.

Analysis of release 1.2
-----------------------

Slice
~~~~~

By kind of cell (the 8.0 mW that ``power.macro_mw`` states for the two SRAMs comes on top):

==============================  =====
Kind                            mW
==============================  =====
SRAMs                           2.227
clock tree buffers              0.831
flops                           0.814
logic of synthesis              0.361
slew and length repair buffers  0.245
port buffers                    0.112
clock gates                     0.105
setup repair buffers            0.049
hold buffers                    0.006
total                           4.749
==============================  =====

The ungated part of the tree has 45 buffers (0.606 mW). It reaches 67 clock gates and 108
register bits. Its share by unit, each buffer's power split evenly over the sinks it reaches:

========  =============  =====  ========  =============  ========
Unit      Tree share mW  Gates  Gates mW  Ungated flops  Flops mW
========  =============  =====  ========  =============  ========
(level)   0.064          6      0.005     35             0.043
lanes[0]  0.108          17     0.032     6              0.010
lanes[1]  0.109          17     0.015     6              0.008
lanes[2]  0.140          17     0.015     6              0.007
u_bank    0.039          4      0.025     9              0.012
u_result  0.067          1      0.005     31             0.040
u_sched   0.067          5      0.007     15             0.020
========  =============  =====  ========  =============  ========

The three lanes take 0.357 mW of the tree and 0.062 mW of gate clock pins, although two of
them are idle for the whole run and the third works on part of the cycles. Below is every
gate by the power behind it (first 16 of 73; enable duty is the share of cycles with the
enable high):

=============================================  ===========  =====  =====  =======  ========  =======  =============================================================================================
Gate                                           Enable duty  Sinks  Gates  Tree mW  Sinks mW  Gate mW  Registers
=============================================  ===========  =====  =====  =======  ========  =======  =============================================================================================
u_bank.u_high.u_gate                           0.362        1      0      0.000    1.116     0.007    u_bank.u_high.u_ram
u_bank.u_low.u_gate                            0.362        1      0      0.000    1.111     0.009    u_bank.u_low.u_ram
u_bank.u_write_gate                            0.207        264    0      0.043    0.104     0.005    u_bank.write_data, u_bank.write_address
u_bank.u_return_gate                           0.155        256    0      0.032    0.094     0.005    u_bank.return_data
u_result.u_data_gate                           0.170        256    0      0.023    0.065     0.005    u_result.res_data
lanes[0].u_lane.u_fetch.window_beat[0].u_gate  0.103        256    0      0.019    0.050     0.001    lanes[0].u_lane.u_fetch.window_beat[0].value
lanes[0].u_lane.u_fetch.window_beat[1].u_gate  0.103        256    0      0.019    0.050     0.001    lanes[0].u_lane.u_fetch.window_beat[1].value
lanes[0].u_lane.u_fetch.window_beat[2].u_gate  0.103        256    0      0.019    0.046     0.001    lanes[0].u_lane.u_fetch.window_beat[2].value
lanes[0].u_lane.u_extract.u_l3_gate            0.103        265    0      0.015    0.037     0.003    lanes[0].u_lane.u_extract.destination_field, lanes[0].u_lane.u_extract.source_field
lanes[0].u_lane.u_fetch.window_beat[3].u_gate  0.052        256    0      0.010    0.028     0.001    lanes[0].u_lane.u_fetch.window_beat[3].value
lanes[0].u_lane.u_fetch.window_beat[4].u_gate  0.052        256    0      0.010    0.028     0.001    lanes[0].u_lane.u_fetch.window_beat[4].value
lanes[0].u_lane.u_walk.u_walk_gate             0.207        41     2      0.010    0.021     0.005    lanes[0].u_lane.u_walk.kind, lanes[0].u_lane.u_walk.stored_left
lanes[0].u_lane.u_walk.u_step_gate             0.155        52     0      0.006    0.017     0.002    lanes[0].u_lane.u_walk.step_aux, lanes[0].u_lane.u_walk.step_kind
lanes[0].u_lane.u_extract.u_address_gate       0.103        96     0      0.006    0.015     0.002    lanes[0].u_lane.u_extract.address_field
lanes[0].u_lane.u_extract.u_l4_gate            0.103        47     0      0.004    0.010     0.002    lanes[0].u_lane.u_extract.destination_port_field, lanes[0].u_lane.u_extract.source_port_field
lanes[2].u_lane.u_fetch.window_beat[3].u_gate  0.000        256    0      0.000    0.007     0.001    lanes[2].u_lane.u_fetch.window_beat[3].value
=============================================  ===========  =====  =====  =======  ========  =======  =============================================================================================

Registers on the ungated tree (first 12 of 46 groups):

=============================  ====  ======  ===============
Register                       Bits  mW      Changes a cycle
=============================  ====  ======  ===============
tpid2                          16    0.0196  0.000
stat_event                     8     0.0100  0.013
u_result.res_tag               6     0.0076  0.034
u_sched.slot_free_id           5     0.0062  0.010
step_limit                     5     0.0061  0.000
ipv6_ext                       4     0.0049  0.000
u_sched.count                  3     0.0043  0.034
u_result.announced             3     0.0038  0.034
u_result.order_count           3     0.0038  0.034
lanes[0].u_lane.u_fetch.state  2     0.0036  0.155
lanes[0].u_lane.u_walk.state   2     0.0031  0.155
lanes[1].u_lane.u_walk.state   2     0.0028  0.000
=============================  ====  ======  ===============

Most of them hold their value on nearly every cycle (the settings copies ``tpid2``,
``step_limit``, ``ipv6_ext`` never change in the run), but together they draw 0.139 mW,
too little to pay for the compare logic that an enable would need on a copy of a port.

SRAM clocks:

===================  ===============  =======  =======  =======  =====
SRAM                 Cell             Clocked  Enabled  Written  mW
===================  ===============  =======  =======  =======  =====
u_bank.u_high.u_ram  fakeram_256x128  0.362    0.362    0.207    1.116
u_bank.u_low.u_ram   fakeram_256x128  0.362    0.362    0.207    1.111
===================  ===============  =======  =======  =======  =====

Both macros of the bank are clocked on every access, 36.2% of cycles: 20.7% writes (four
a packet) and 15.5% reads (three a packet). A write fills both halves of a beat. A read
fetches a whole beat, but on the last beat of a packet whose stored count ends in the lower
half (a tail of 1 to 16 bytes) the lane's byte mask clears the upper 16 bytes, so that read
needs only the lower macro. In the workload that is one read in three. No read needs only
the upper macro: the bytes below the window's start are used by a reduced routing header,
which reads the 16 bytes before it.

Data path registers that load unused values: the bank's read data is broadcast to every
lane, and each lane's byte mask passed it to the window registers' inputs on every return,
also in the idle lanes. The idle lanes' window registers drew 0.044 mW each in their D
inputs, with their clocks stopped.

Top
~~~

By kind of cell (10.0 mW stated for the four SRAMs comes on top):

==============================  ======
Kind                            mW
==============================  ======
SRAMs                           5.012
flops                           2.728
clock tree buffers              1.963
slew and length repair buffers  0.618
logic of synthesis              0.562
port buffers                    0.284
setup repair buffers            0.235
clock gates                     0.211
hold buffers                    0.091
total                           11.704
==============================  ======

Share of the ungated tree (81 buffers, 1.071 mW, 66 gates and 238 register bits):

=================  =============  =====  ========  =============  ========
Unit               Tree share mW  Gates  Gates mW  Ungated flops  Flops mW
=================  =============  =====  ========  =============  ========
(level)            0.082          8      0.011     9              0.007
u_complete         0.242          8      0.052     91             0.118
u_core_regs        0.199          18     0.036     56             0.069
u_core_reset_sync  0.010          0      0.000     3              0.004
u_desc_queue       0.053          4      0.023     12             0.019
u_dispatch         0.110          4      0.006     26             0.035
u_outer_parser     0.049          5      0.019     1              0.003
u_retire           0.097          3      0.008     15             0.027
u_rx_ingress       0.078          5      0.019     13             0.021
u_slot_alloc       0.091          5      0.013     6              0.010
u_write_spine      0.046          6      0.023     6              0.009
=================  =============  =====  ========  =============  ========

Clock gates by the power behind them (first 24 of 80):

===================================  ===========  =====  =====  =======  ========  =======  ========================================================
Gate                                 Enable duty  Sinks  Gates  Tree mW  Sinks mW  Gate mW  Registers
===================================  ===========  =====  =====  =======  ========  =======  ========================================================
u_complete.u_beat0.u_gate            0.414        1      0      0.000    1.254     0.009    u_complete.u_beat0.u_ram
u_desc_queue.u_low.u_gate            0.414        1      0      0.000    1.253     0.009    u_desc_queue.u_low.u_ram
u_complete.u_beat1.u_gate            0.414        1      0      0.000    1.253     0.009    u_complete.u_beat1.u_ram
u_desc_queue.u_high.u_gate           0.414        1      0      0.000    1.252     0.009    u_desc_queue.u_high.u_ram
u_rx_ingress.u_in_gate               0.827        289    0      0.174    0.500     0.003    u_rx_ingress.in_data, u_rx_ingress.in_keep
u_write_spine.u_east_gate            0.414        265    0      0.084    0.254     0.003    u_write_spine.east_data, u_write_spine.east_addr
u_write_spine.u_west_gate            0.414        265    0      0.083    0.213     0.003    u_write_spine.west_data, u_write_spine.west_addr
u_complete.u_merged_gate             0.414        263    0      0.059    0.184     0.013    u_complete.merged_data, u_complete.merged_tag
u_retire.u_output_gate               0.207        512    0      0.073    0.131     0.006    u_retire.md_data
u_retire.u_data_gate                 0.207        512    0      0.075    0.132     0.001    u_retire.data
u_write_spine.g_out[1].u_out_gate    0.207        264    0      0.030    0.109     0.008    u_write_spine.g_out[1].data, u_write_spine.g_out[1].addr
u_write_spine.g_out[3].u_out_gate    0.207        264    0      0.037    0.107     0.002    u_write_spine.g_out[3].data, u_write_spine.g_out[3].addr
u_write_spine.g_out[2].u_out_gate    0.207        264    0      0.035    0.108     0.002    u_write_spine.g_out[2].data, u_write_spine.g_out[2].addr
u_write_spine.g_out[0].u_out_gate    0.207        264    0      0.030    0.108     0.007    u_write_spine.g_out[0].data, u_write_spine.g_out[0].addr
u_complete.u_first_gate              0.207        256    0      0.028    0.075     0.006    u_complete.first_beat
u_complete.g_slice[1].u_result_gate  0.103        263    0      0.015    0.045     0.005    u_complete.g_slice[1].data, u_complete.g_slice[1].tag
u_complete.g_slice[2].u_result_gate  0.103        263    0      0.015    0.046     0.004    u_complete.g_slice[2].data, u_complete.g_slice[2].tag
u_complete.g_slice[0].u_result_gate  0.103        263    0      0.015    0.045     0.003    u_complete.g_slice[0].data, u_complete.g_slice[0].tag
u_complete.g_slice[3].u_result_gate  0.103        263    0      0.015    0.044     0.003    u_complete.g_slice[3].data, u_complete.g_slice[3].tag
u_outer_parser.u_second_gate         0.207        112    0      0.013    0.042     0.004    u_outer_parser.second_words
u_outer_parser.u_third_gate          0.207        96     0      0.012    0.035     0.004    u_outer_parser.third_words
u_outer_parser.u_first_gate          0.207        71     0      0.008    0.026     0.003    u_outer_parser.next_header, u_outer_parser.protocol
u_outer_parser.u_desc_gate           0.207        67     0      0.011    0.017     0.004    u_outer_parser.descriptor
u_rx_ingress.u_end_gate              0.207        25     0      0.007    0.008     0.007    u_rx_ingress.end_index, u_rx_ingress.end_keep
===================================  ===========  =====  =====  =======  ========  =======  ========================================================

Registers on the ungated tree (first 14 of 63 groups):

=========================  ====  ======  ===============
Register                   Bits  mW      Changes a cycle
=========================  ====  ======  ===============
u_complete.valid_bits      64    0.0789  0.006
u_core_regs.stat_in        28    0.0343  0.000
u_core_regs.stat_sum       21    0.0259  0.000
u_retire.head              6     0.0105  0.068
u_desc_queue.read_pointer  7     0.0087  0.059
u_dispatch.next_tag        6     0.0075  0.068
u_slot_alloc.free_pulse    4     0.0065  0.103
u_complete.grant_age3      4     0.0059  0.103
u_complete.request         4     0.0058  0.103
u_complete.grant_age2      4     0.0057  0.103
u_complete.res_grant       4     0.0057  0.103
u_dispatch.credit_return   4     0.0057  0.103
u_complete.grant_age1      4     0.0056  0.103
u_dispatch.desc_valid      4     0.0056  0.103
=========================  ====  ======  ===============

SRAM clocks:

=========================  ===============  =======  =======  =======  =====
SRAM                       Cell             Clocked  Enabled  Written  mW
=========================  ===============  =======  =======  =======  =====
u_complete.u_beat0.u_ram   fakeram7_64x256  0.414    0.414    0.207    1.254
u_complete.u_beat1.u_ram   fakeram7_64x256  0.414    0.414    0.207    1.253
u_desc_queue.u_high.u_ram  fakeram7_128x64  0.414    0.414    0.207    1.252
u_desc_queue.u_low.u_ram   fakeram7_128x64  0.414    0.414    0.207    1.253
=========================  ===============  =======  =======  =======  =====

The top sees the traffic of all four slices, so its data path gates run on 10% to 83% of
cycles, and every SRAM access uses both macros: a descriptor keeps 8 of its bits in the
upper word, and a record's two beats go to the two completion macros. The units that sit
idle for most of the run are the status counters (12 of 14 count 1.5% of cycles, two count
22%) and the event registers in front of them. The completion buffer's 64 valid bits change
on 41% of cycles and were clocked on all.

Ranking
~~~~~~~

=====  ==================================================  ==========  =================
Rank   Candidate                                           mW in 1.2   Decision
=====  ==================================================  ==========  =================
1      Slice: upper SRAM clocked on low-only reads         0.37        c: gate it
2      Slice: tree share and gate pins of the lanes        0.42        a: lane gates
3      Top: tree share, gates and flops of the counters    0.30        a: group gate
4      Top: valid bits of the completion buffer            0.08        b: gate by access
5      Slice: window inputs of idle lanes                  0.09        b: tried, dropped
6      Top: event registers of the counters                0.06        b: gate by event
7      Slice: settings copies and other ungated bits       0.14        no change
8      Top: SRAMs, ingress and spine data path             most        no change
9      Threshold voltage swaps                             about 0.05  no change
=====  ==================================================  ==========  =================

Rank 1 is a third of the upper macro's 1.116 mW. Rank 7 needs a compare on each copied port
for under 0.03 mW of flop power. Rank 8 is work that every packet needs.

Changes
-------

Each change answers a row of the ranking.

* c (rank 1). The bank clocks its upper SRAM only on writes and on reads that need it.
  The lane flags a read of a last beat with 16 stored bytes or fewer (``read_low_only``),
  and the arbiter passes the flag of the lane it grants. The upper macro's read data then
  holds an older word, which the lane's mask clears. An assertion in ``hsb_lane_fetch``
  checks that no upper byte of such a read is kept.
* a (rank 2). Each lane gets a gate above all its register gates (``u_lane_gate``). It is
  open in reset, while a descriptor waits in the scheduler and while the fetch or the walk
  holds a packet. The idle lanes' share of the ungated tree then stops, and lane 0's runs
  only while it works. The tree builder balances the branches behind the two levels of
  gates against the rest. The SRAMs' clock advance is unchanged, since their gates are not
  behind a lane's.
* a (rank 3). The top's 14 counter gates hang below one gate, open on any event or clear.
* b (rank 4). The completion buffer's valid bits are clocked on writes and reads only.
* b (rank 6). The top's event registers (``stat_in``, ``stat_sum``) are clocked only while
  an event arrives or is in flight.

What failed on the way
----------------------

* Rank 5. A byte mask closed while none of the lane's beats return kept the broadcast read
  data off the idle lanes' window inputs, but synthesis then mapped the slice to 27,328
  cells and 7,193.6 um2 against 25,495 and 6,985.1 without it. The floorplan sizes the
  slice from that area, and the die came out at 15,357 um2 against its limit of 14,880
  (whole sign-off run of the slice). The mask was taken back.

* The first lane gate took the assignment itself. Its choice among the lanes comes from
  every lane's idle state, and at a gate about 70 ps below the clock root it missed by
  276 ps at the clock tree stage, which cost about 1,100 repair buffers. The gate now takes
  the scheduler's registered count of waiting descriptors.
* The two levels moved the slice's register mean 22 ps later at SS, and the bank's write
  gate, whose enable comes from ``hw_en`` 700 ps after the mean, kept +11.1 ps in the last
  layout report. Moving the lane gates one buffer level up the built tree put lane
  registers 35 ps early and port registers 35 ps from the mean. The tree builder's
  ``-useful_skew`` and ``-latency_for_inputs`` changed nothing. A write gate for each
  32-bit word put the write registers up to 11.7 ps behind the mean and added about 180
  hold buffers behind the slice's inputs. With the new lane enable the single write gate
  kept +46.5 ps, and the word gates were taken out.
* Layouts of the final RTL with the three wire estimates of ``wire_estimate.rst`` gave
  these results (last layout stage, SS):

  ==================  ============  ============  ============
  Estimate            Register      Input hold    Cells
                      skew (ps)     buffers
  ==================  ============  ============  ============
  30 ohm/um, 0.22 fF  19.7          56            31,441
  25 ohm/um, 0.22 fF  23.0          118           31,525
  M4 and M5           40.9          302           31,593
  ==================  ============  ============  ============

  The committed estimate (30 ohm/um) gives the best tree. Each of them ends over the goal
  of 30,000 placed cells, by the repair at the clock tree stage (about 1,200 buffers where
  release 1.2 needed none) and a deeper tree (512 clock buffers against 336).

Result
------

Both levels by kind of cell, in mW on the workload run, before (closing run of release
1.2) and after (sign-off runs of release 1.3's layouts, which its closing run rebuilt). The
SRAMs' stated power (8.0 mW a slice, 10.0 mW at the top) is counted in the totals.

==============================  ===========  ===========  ===========  ===========
Kind                            slice, 1.2   slice, 1.3   top, 1.2     top, 1.3
==============================  ===========  ===========  ===========  ===========
SRAMs (views' clock, leakage)   2.227        2.089        5.012        5.013
flops                           0.814        0.757        2.728        2.576
clock tree buffers              0.831        0.717        1.963        1.782
logic of synthesis              0.361        0.323        0.562        0.633
slew and length repair buffers  0.245        0.196        0.618        0.605
setup repair buffers            0.049        0.136        0.235        0.004
clock gates                     0.105        0.082        0.211        0.199
port buffers                    0.112        0.070        0.284        0.260
hold buffers                    0.006        0.015        0.091        0.291
level, with stated SRAM power   12.749       12.385       21.704       21.363
whole block                                               72.70        70.90
==============================  ===========  ===========  ===========  ===========

The upper SRAM now runs on 31.0% of cycles against 36.2%, which saved 0.14 mW. The lanes'
gates cut the ungated tree from 45 buffers (0.606 mW) to 26 (0.295 mW) and its gates from
67 to 13; lane 0's gate is open on 84.3% of cycles and the idle lanes' on 6.7%, the cycles
in which a descriptor waits. The top saved 0.34 mW, in its tree and flops, while its hold
buffers rose from 1,113 to 1,689 (0.20 mW more), most of them on its ingress inputs. Its
register mean at SS moved from 397.0 to 433.6 ps, since it is balanced against the slices'
deeper trees.

================================  ===========  ===========  ===========  ===========
Figure                            slice, 1.2   slice, 1.3   top, 1.2     top, 1.3
================================  ===========  ===========  ===========  ===========
cells (census)                    28,266       29,793       24,330       24,052
block cells                       137,394      143,224
hold buffers behind slice inputs  49           232
setup at SS, sign-off (ps)        +37.4        +21.0        +131.1       +53.4
hold at FF, sign-off (ps)         +11.4        +11.7        +10.2        +10.3
================================  ===========  ===========  ===========  ===========

Both power goals are met. The slice's input hold buffers are over their goal of 80: its
port registers now reach up to 7.3 ps after the register mean at FF, against 2.6 ps in
release 1.2, behind the deeper tree of two gate levels, and each data input to a late
register needs one or two buffers to keep the 30 ps budget. The top's setup fell from
+131.1 to +53.4 ps with its new placement and tree, above the +20 ps target.
