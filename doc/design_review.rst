Tonasket-HSB design review
==========================

The plan was reviewed before any design work by reviewers who had no part in it and were
given only the requirements and the plan. Each hunted one kind of failure across the whole
design (ordinary operation, then limits, errors and mode changes, then budgets). They
worked concrete cases through the plan step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. The findings were checked against
the kit's files. The plan was changed wherever a finding called for it, and *Tonasket-HSB
specification* and *Tonasket-HSB interface* carry the fixes.

A second review of the plan, on the same terms, found the four cases D10 to D13. Each of
them held for the plan as written, and each is now settled in *Tonasket-HSB interface*,
from which the reference model is written.

Building the design raised six more findings, B1 to B6, from the layout runs, the
equivalence run, the walk's comparison with the reference model and the bench. They are listed after
the review's findings.

Every case names the bench run or flow run that covers it. Bench runs are selected by
``+test=NAME``. Results are recorded with the runs, and measured figures are in the
README.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Slice ports are registered on both sides, so a ready signal reaches the dispatcher
       four cycles late. Slice 0 holds 3 of 4 FIFO entries, the other slices have no free
       slot, and the next three packets go to slice 0. Six descriptors are pushed into four
       places and two are lost. Their completion entries never fill, retire waits, dispatch
       stops at 64 outstanding records, and every later packet is dropped. Record beats are
       lost or repeated the same way.
     - high
     - Descriptors move on 4 credits per slice, one returned by a registered pulse per FIFO
       pop. Records move on a request and a grant, with both beats at a fixed latency after
       the grant.
     - ``credits``, which runs slices down to zero credits, with the boundary assertions
       in the RTL: no push without a credit and at most 4 credits (``hsb_dispatch``),
       beats only in the two cycles of a grant, grants only while a record is pending and
       never back to back (``hsb_complete``), no push into a full FIFO
       (``hsb_lane_sched``), grants only with a record waiting (``hsb_result_mux``).
       Because slots are allocated round-robin, one slice without credits while the
       others are full is reachable only briefly.
   * - D2
     - Geneve with Opt Len 63 is 260 bytes long, and an 8-bit offset wraps to the start
       plus 4, so the VNI is read as inner Ethernet with no error. An SRv6 routing header
       with Hdr Ext Len 31 and Next Header 43 is 256 bytes long, the offset does not move,
       and the lane walks the same header for ever. Segments Left 20 with Last Entry 0
       selects a segment 328 bytes in, outside the window, and reads X.
     - high
     - 12-bit offsets compared with the window end and the stored count, at most 16 steps,
       a bound on Segments Left (revised by D10), and a status code for each way a walk
       ends early.
     - ``malformed``: those three packets, IPv4 IHL below 5, and an IPv6 extension chain
       longer than the window, each with its expected status
   * - D3
     - A 64-byte VXLAN frame writes beats 0 and 1 of its slot, while its window covers
       beats 1 to 5. The inner fields then come from the slot's previous packet, or are X on
       the slot's first use after reset.
     - high
     - The descriptor carries the stored byte count. Lanes read only beats that the packet
       wrote, mask bytes past the count, and end with ``TRUNCATED`` when a header runs past
       it.
     - ``shortframe`` (a short frame into a slot just used by a long one from another
       flow), ``malformed`` (addresses that end on the last stored byte, on every lane),
       four-state reset simulation. The mask of a last partial beat changes no port, since
       no walk reads past the stored end (``runs/mutants.rst``).
   * - D4
     - ``rst_n`` falls at beat 5 of a 47-beat frame and rises 30 cycles later. Beats 38 to
       46 would be parsed as a new packet and get a record with no flag.
     - medium
     - The ingress stage samples ``tvalid`` and ``tlast`` through reset, discards the tail
       up to ``tlast`` and counts it. A first beat right after reset is taken only when the
       cycle before was idle or a last beat. The integration notes require ``tvalid`` to
       stay high within a packet.
     - ``reset_core`` (reset in mid-packet, and a packet starting in the first cycle after
       reset), ``reset_both``
   * - D5
     - ``rst_n`` falls during an APB access phase. Both sides of the handshake clear, and
       ``apb_pready`` stays low for as long as the core is in reset, which stalls the shared
       APB bus.
     - high
     - While the synchronized core reset flag is set, the APB side answers every access at
       once with ``apb_pslverr``, a waiting one included. It takes an access on ``psel``
       and ``penable`` while idle, so one that starts during its own reset release is still
       answered.
     - ``reset_core`` (a read and a write across a core reset), ``reset_apb`` (an access in
       the first ``pclk`` cycle after ``presetn`` ends), ``reset_both``
   * - D6
     - ``fakeram7_64x256`` is 33.25 x 46.8 um, taller than the planned 42 um spine.
       Rotated, its 521 pins lie 0.048 um apart on one edge, and V4 cuts on neighbouring
       pins would be 0.024 um apart against a 0.034 um rule.
     - high
     - The SRAM stays upright with its pins toward the retire logic, and the spine is made
       taller. The plan took 52 um. As built it is 64.8 um (B1). With the upright header
       banks (B2) the outline is 492.5 x 246.2 um with slices of 169.0 x 88.0 um, and the
       two completion SRAMs stand stacked at the east end of the spine.
     - trial floorplan with the macro legality check, detailed route of the spine's SRAM
       pins
   * - D7
     - The kit caps M8 and M9 at 2 um, so a drawn 16 um bump pad fails DRC. An IR estimate
       that joins all straps under a bump into one node reads too low a drop.
     - medium
     - No pad is drawn. Each bump site is a 16 um square over several M9 straps of its
       net, and the feed points are on those straps, in our estimate and in sign-off alike.
     - floorplan IR estimate and routed IR with the same feed points, the estimate at or
       above the routed figure
   * - D8
     - If two lanes came in 20% over the cell estimate, one lane would be nearer the
       count. Four slices at 15 cycles a packet give 267 Mpps, below the 333 Mpps goal and
       the 297.6 Mpps minimum-frame rate, so slots fill and packets drop.
     - medium
     - ``LANES`` is 2 or 3, whichever is nearer the planned count, and never 1.
     - ``throughput``, with the cell count at each value tried recorded with the synthesis
       runs
   * - D9
     - VXLAN over IPv4 with inner IPv4 and TCP is 104 bytes, or 4 beats. Back-to-back
       such frames arrive once every 4 cycles, and the goal of one every 3 cannot be shown
       with them.
     - medium
     - The throughput run uses 92-byte frames with inner UDP and no VLAN tag, with the FCS
       stripped by the MAC. TCP traffic is measured in its own run at one packet every 4
       cycles.
     - ``throughput``, ``tcp``
   * - D10
     - A source sends a two-segment policy (S1, then S2) with a reduced routing header
       (RFC 8754, section 4.1.1). The outer destination is S1 and the list holds only S2,
       so Last Entry is 0 and Segments Left is 1. The plan's check finds 1 above 0 and ends
       the walk with an error, so a valid packet has no inner headers in its record.
     - medium
     - Segments Left up to Last Entry + 1 is accepted, as RFC 8754 (section 4.3.1.1)
       allows. At Last Entry + 1 the active segment is the outer IPv6 destination, the 16
       bytes just before the routing header. The routing header directly follows the IPv6
       header, so those bytes lie in the window's first beat, and the walk goes on. Above
       Last Entry + 1 the walk ends with ``MALFORMED``.
     - ``malformed`` (a reduced routing header, which must give ``OK`` with the outer
       destination as the active segment, and Segments Left of Last Entry + 2)
   * - D11
     - Traffic runs with ``md_valid`` and ``md_ready`` high, and ``rst_n`` falls about
       20 ps before a ``clk`` edge. A synchronizer with asynchronous clear switches at
       once, and unequal path delays let some ``md_data`` flops reset at this edge while
       ``md_valid`` still loads 1. The match-action stage then takes a partly cleared
       record, and ``md_valid`` can go metastable. Timing covers only the release, and a
       zero-delay simulation clears every flop together, so neither shows it. The APB
       request and its data have the same hazard when ``presetn`` falls.
     - medium
     - Both edges of each reset pass through a three-flop synchronizer without
       asynchronous clear, whose output is timed as an ordinary synchronous path. The added
       cycles are counted in each reset's minimum length.
     - ``reset_core`` and ``reset_both`` (``rst_n`` asserted in mid-traffic at a random
       phase, ``md_valid`` low from the sixth ``clk`` edge on, every record shown with
       ``md_valid`` complete), ``reset_apb`` for ``presetn``, the synchronizers of three
       flops without asynchronous clear in the RTL (``hsb_reset_sync``), four-state reset
       simulation, setup and hold at sign-off on the synchronizer outputs
   * - D12
     - The plan's ``res_req`` reads as a level. Only slice 0 has a record, and the top
       grants it in cycle 0. The boundary registers hold ``res_req`` high until about cycle
       4, but the result path is free again in cycle 2, so the top grants slice 0 a second
       time and takes two beats that the slice never sent. If old data and tag are still on
       the bus, a completion entry is marked complete again, possibly after it was retired,
       and 64 packets later the old record retires for a new packet.
     - high
     - ``res_req`` is a one-cycle pulse per finished record. The top counts pending records
       per slice, grants only while the count is nonzero and takes one off at each grant.
       Outside the two beats after a grant, ``res_data``, ``res_last`` and ``res_tag`` are
       zero.
     - ``credits`` with the assertions in ``hsb_complete`` (grants only while the
       slice's pending count is nonzero, beats only in the two cycles of a grant),
       ``throughput``
   * - D13
     - A VXLAN packet carries an inner later fragment of IPv4 (protocol 17, fragment offset
       185) with no UDP header. The walk goes from IPv4 to UDP by protocol alone, reads
       eight payload bytes as ports, and the match-action stage matches the wrong flow. In
       the outer parser, a later fragment of a plain UDP datagram whose payload bytes 2 and
       3 hold 4789 is taken for VXLAN, and its payload is parsed as inner headers.
     - medium
     - Both parsers end the walk after an IPv4 header with a nonzero fragment offset, with
       status ``FRAGMENT``, no L4 header and, in the outer parser, no tunnel.
     - ``malformed`` (inner and outer later fragments)

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - If a descriptor were written when the outer parse ends, a short frame behind a long
       parse would overtake it.
     - low
     - Every descriptor is written a fixed number of cycles after its last beat, at most 6.
     - ``smoke`` and ``shortframe``, which check records in arrival order
   * - L2
     - If ``scan_en`` and ``test_mode`` were registered at the slice boundary, a shifting
       flop would drive the slices' scan enables.
     - low
     - Both reach the slices unregistered, like ``clk``.
     - scan shift simulation through every chain
   * - L3
     - Geneve options can push the inner headers past the 128-byte window.
     - low
     - The walk ends with status ``OPTIONS``.
     - ``malformed``
   * - L4
     - The SRAM views are typical only and state 218 ps from clock to output, which is
       optimistic at SS.
     - low
     - We budget 300 ps at SS and derate the macros by 10%.
     - placed timing at SS, setup at sign-off
   * - L5
     - Sign-off adds the required SRAM power on top of the views' own clock power, so
       routed SRAM power is high by up to 2.7 mW a macro.
     - low
     - No change, because the error is conservative. The wrappers gate idle SRAM clocks.
     - routed IR on the ``workload`` run
   * - L6
     - A clock pin on the west edge was raised against the 450 ps metadata budget at the
       east edge.
     - low
     - No change. Port budgets count from the mean clock arrival at the port registers, so
       the insertion delay cancels. The 30 ps skew rule for port registers still binds the
       tree.
     - port budgets and port register skew at sign-off

Findings of the built design
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The spine at the plan's 52 um does not route. The upright completion SRAMs block M1
       to M4 across it, so the 512 write bits and the metadata bus must pass above them on
       M6 and M7. Global routing at placement overflowed on 22,700 edges.
     - high
     - The spine is 64.8 um (345 overflowed edges, against 1,340 at 60.5 um), and the
       outline is derived again as 430 x 215 um, and as 492.5 x 246.2 um once the header
       banks stood upright (B2).
     - trial floorplan, global route at placement
   * - B2
     - The header SRAMs' pins, turned R90, cannot be reached cleanly on M4, because the
       macro's M4 obstruction covers its whole outline. The routed slice has about 1,230
       router violations at the bank pins.
     - high
     - Fixed. Both banks stand upright at the slice's west and east ends with their pins
       toward the lanes between them (MY and R0), so the router reaches each pin along its
       M4 row. An upright bank is 84 um tall, so the slice is 169.0 x 88.0 um, and the top
       gains about 72 um at each end to stay 2:1. The routed slice has no router violation.
     - detailed route of the slice, routing, DRC and LVS at sign-off, ``make targets``
       (pin edge toward the lanes)
   * - B3
     - At ``LANES = 3`` the result mux's lane select could read past the record buses for
       the unused lane code, and equivalence of the synthesized slice had no answer.
     - medium
     - Fixed. The select is a bounded loop, and an unused code reads zero.
     - equivalence of the slice at ``LANES = 3``
   * - B4
     - The walk compared a header's full length with the window before its minimum size
       with the stored bytes. A Geneve header cut after a few stored bytes, with a large
       option length, gave ``OPTIONS`` where ``TRUNCATED`` was due.
     - medium
     - Fixed. Both compares run side by side and a priority select orders them as
       *Tonasket-HSB interface* (Walk details) specifies.
     - lane-level sweep of cut lengths and length fields of every header kind against the
       reference model (12,059 cases matched, 2,169 mismatches before)
   * - B5
     - The floorplan IR estimate of the top exceeds its 1.9% share at peak. On the first
       outline it was 2.51% (VDD) and 2.56% (VSS), 3.43% and 3.52% in total at 1.25 times
       peak, worst at slice corners on the die edge. With the upright banks and rows in
       the ends up to the die corners it was 3.71% and 3.66%, worst at those corners,
       74 um from a bump of their own rail.
     - high
     - Fixed. The ends' rows stop 60 um from the spine, the spine's edge M6 pairs keep clear
       of the slices' halo, the top's logic is bounded per row region (4.5 times its placed
       share, from the top's workload run), and the core's M5 pairs are 0.216 um wide. In
       the closing run (``make signoff`` at commit f1279cc) the top grid is at 1.848% and
       1.836% at the slices' pins and at 1.772% and 1.805% at the top's cells, and every
       slice cell and the total are within 3% at 1.25 times peak (2.723%, 2.707%). The M8
       and M9 mesh is at the kit's width and spacing limits, so the top grid at the slices'
       pins keeps only 0.05 points of its share.
     - floorplan IR estimate, routed IR at sign-off
   * - B6
     - A packet of 2,048 beats or more with a full last beat makes the ingress length sum
       wrap, so its stored count reads 0 and the record comes out ``TRUNCATED`` with
       nothing parsed. The interface set no largest packet.
     - low
     - Fixed in *Tonasket-HSB interface* (Ingress stream): a packet is at most 65,535
       bytes, the largest length that ``LENGTH`` holds. A longer packet still yields one
       record in order and leaves later packets unaffected, with its fields unspecified.
       The RTL is unchanged.
     - ``shortframe`` (a 2,049-beat packet followed by a normal one)

Review of the upright-bank floorplan
------------------------------------

The change to upright banks (a 492.53 x 246.24 um outline with ends beside the slice rows
and 10 x 5 bumps) was reviewed by reading only, on the same terms as the plan. Each finding
was then run, fixed at its cause where it failed, and covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The IR shares are not shown where the drops add. The estimate's total line equals
       the top's worst point times 1.25, and that point is a top cell, where no slice drop
       adds. Summing the level figures gives 2.44% at peak, 3.05% at 1.25 times peak.
     - high
     - Fixed. The estimate prints the top grid at each
       slice's M6 pins, the top's cells, and each slice cell as the top grid at its
       slice's pins plus the slice's own estimate at 1.25 times peak, each against its
       limit, and *Tonasket-HSB specification* (IR budget) states where each share applies.
       Slice cells are at 2.723% and 2.707% at 1.25 times peak. The top's logic is bounded
       per row region, the spine's edge M6 pairs were restored and the core's M5 pairs
       widened, and the top's cells are at 1.772% and 1.805%, within their share (B5,
       closing run at commit f1279cc).
     - ``make ir-estimate``, ``make cases`` (region and share cases)
   * - R2
     - The 64.8 um spine came from runs on the first outline, with the completion SRAMs
       in the spine. They now stand in the east end, and a 51.8 um spine would make the
       block about 10% smaller. The slices kept 2.7 um to the north and south die edges
       for no stated reason.
     - medium
     - Partly fixed. The slices now stand at the core margin (0.54 um), and the outline is
       483.89 x 241.92 um. The spine's height was derived again from what it holds and run
       at 46.4, 47.5, 51.8, 56.2 and 64.8 um to global routing with the IR estimate. All
       routed, but every smaller spine raised the top cells' estimate (2.00 to 2.31%
       against 1.98%), so the spine keeps 64.8 um.
     - trial floorplans to global route (``runs/spine_height.rst``)
   * - R3
     - The completion SRAM stack reaches about 15 um past the spine, and the ends' rows hold
       the ingress, outer parser, retire, metadata and APB logic, while the specification
       called it all the spine.
     - low
     - Fixed in *Tonasket-HSB specification* (Outline and spine): the top's region is the
       spine plus a west and an east end beside the slice rows, with ingress in the west
       end and retire in the east end.
     - reading of the specification against the floorplan script

The reading found no fault in the timing of the longest top wires after the change, the
clock tree's arrival at the slices and port registers, the pin sides and edge capacity, the
channel widths, the M6 reservation, the bump checkerboard or the slice's utilization
arithmetic. The flat timing and the top's whole sign-off run cover the first two.

Review of the release 1.2 layout change
---------------------------------------

The layout change of release 1.2 sets a least input delay of 30 ps on the slice's data
inputs, repairs hold to +11 ps and only where it misses, walks the scan chains again by
clock leaf, and moves clock gates up the built tree. It changes the plan's timing budgets,
so it was reviewed on the same terms, by a reader given only the requirements, the
specification and the change to the constraints and layout scripts. The change then still
moved the gates of the top's result and input port registers, which F4 and the record of
``runs/top_hold.rst`` dropped.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Hold aimed at +11 ps. Release 1.1 lost 1.3 to 1.4 ps of hold between the layout's
       estimated wires and sign-off, which from +11 leaves about 9.6 ps at FF, below the
       +10 ps target.
     - high
     - Fixed. Both levels repair hold again on their extracted wires in the last layout
       stage, now to +12.5 ps, which also covers the 1.2 ps by which sign-off's one-corner
       sessions read the ingress ports lower than the flow's two-corner session.
     - closing run, hold at FF in both modes at both levels (``runs/signoff_sixth.rst``)
   * - F2
     - The budget's 34.0 ps compares early arrivals. In the hold check the slice's capture
       clock is late, and flat timing derates the top's part of the clock path to the
       slice as well, less the part it shares with the launching register. Unless that
       shared part is at least 60 ps, the derate exceeds the 4 ps reserve, and an input
       repaired to +11 ps in the slice alone could come out near +4.5 ps flat.
     - high
     - No change to the budget. The derate acts on the clock paths that flat timing sees
       in full, so its hold slack across the boundary is the measure, and it must be at
       least +10 ps. The worst path from the top into a slice was +27.0 ps at FF on the
       first layout with the budget, since the top presents more than the budget.
     - ``make flat-timing`` (hold from the top into the slices, ``runs/signoff_sixth.rst``)
   * - F3
     - The top's repair against the slice's view keeps an input only as late as the
       slice needs, not at the 30 ps budget, so an input with slack to spare inside the
       slice may change sooner with hold met, and a moved capture gate could launch a
       slice input earlier.
     - medium
     - The budget check in flat timing fails on any input that changes before 30 ps,
       whether hold is met or not, so such a layout is seen. The gate moves that could
       reach a slice input were dropped.
     - ``make flat-timing`` (earliest change behind every data input), ``make cases-flat``
       (a budget of 500 ps must fail)
   * - F4
     - Moving every input port register of the top one buffer level up puts registers at
       the mean 16 to 36 ps early at SS, against the rule of 30 ps for port registers, and
       moves the mean with them.
     - high
     - Fixed: the top's input port and result capture gates are no longer moved; only the
       SRAMs' gates are.
     - closing run, clocks check at SS and FF
   * - F5
     - The chain walk counts any output port that a flop reaches through buffers as a
       scan load, so a port register whose output buffer drives a data port would stop the
       clock tree stage with two loads.
     - medium
     - Fixed: only the chain's ``scan_out`` ports count.
     - clock tree stage of both levels ("scan reorder: 18 chains"), ``make scan-flush``
   * - F6
     - A moved gate adds a wire to a net one or two levels up, sized for its own subtree,
       and no clock repair follows.
     - low
     - No change. The SRAM gates are the only moved sinks, one ICG pin each, and the
       clock reports of the last stage and sign-off's slew check judge the result.
     - clock reports of the last layout stage, sign-off's clocks check

Review of the release 1.3 clock gating
--------------------------------------

Release 1.3 puts a clock gate above the register gates of each lane, leaves the upper header
SRAM unclocked on reads whose upper half the lane masks, and at the top hangs the counters'
gates below one gate and gates the event registers and the completion buffer's valid bits. This changes the clock
plan, so it was reviewed on the same terms by a reader given only the requirements, the
specification and the RTL change. The reader worked the cases below through the RTL, ran
the bench on the change, and compared every cycle of all twelve bench runs against ungated
copies of each lane and of the top's event registers, counters and valid bits, with no
mismatch. The reading also covered a byte mask closed while no beat of the lane returns,
which was later taken out for its area. Building the change raised G3, whose fix changed the
lane gate's enable after the reading; the bench passes on it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The bench does not fix the limit of a low-only read. With ``stored_tail <= 17`` in
       place of 16, a last beat of 17 stored bytes is read with the upper SRAM unclocked,
       and its byte 16 comes from an older word. Every test still passes, because no test
       has a header field that ends on byte 16 of the last beat.
     - medium
     - Fixed. An assertion in ``hsb_lane_fetch`` requires the upper 16 bytes of the mask
       to be closed at the last return of a low-only read. With the limit at 17 it fails
       in ``throughput`` and ``smoke`` ("upper half kept from a low-only read"). The
       mutant run reads the RTL without assertions. No port test can show a limit of 17,
       since every header ends on an even offset and so no header that the walk takes
       holds byte 16 of such a beat (``runs/mutants.rst``, release 1.4).
     - ``tb/run.sh`` (the assertion, and its failure on the changed limit), ``malformed``
       (addresses that end 16 and 18 bytes into the last beat, on every lane, which fail
       with the limit at 18)
   * - G2
     - The new enables change power only. Held open (the lane gate's enable at 1, the
       reset term of the lane gate stuck, ``walk_busy`` stuck, ``read_low_only`` at 0,
       the top's new enables at 1), no output changes, so the bench cannot catch such a
       mutant.
     - low
     - No design change. Each is equivalent by construction, and the ungated copies
       showed it on all twelve runs. Survivors of this kind are argued in
       ``runs/mutants.rst``. An enable narrowed instead (``walk_busy`` dropped) stops the
       lane and is caught.
     - mutant runs of both levels, ``smoke`` (lanes 1 and 2 of every slice fetch with the
       scheduler's queue empty, which fails when the lane gate loses its fetch term)
   * - G3
     - The lane's gate sits at the top of the lane's tree, and its enable took the
       assignment, which the scheduler picks from every lane's idle state. At the clock
       tree stage that enable missed by 276 ps, and the repair added about 1,100 buffers.
       The deeper tree also moved the register mean by 22 ps, and the bank's write gate,
       whose enable comes from ``hw_en`` 700 ps after the mean, kept only +11.1 ps in the
       layout's last report.
     - high
     - Fixed. The lane's gate takes the scheduler's registered count of waiting
       descriptors in place of the assignment; an assignment needs a waiting descriptor,
       so the enable still covers it, and an idle lane's gate opens for the cycle a
       descriptor waits. The write gate then kept +46.5 ps. Splitting the write gate by
       word was tried first and dropped: it put the write registers up to 11.7 ps behind
       the mean and added about 180 hold buffers at the slice's inputs.
     - ``tb/run.sh``, clock report and timing of the slice's last stage, sign-off's slack
       and clocks checks, ``make flat-timing``, ``make census``

The cases that showed no fault were these. A lane woken in the first cycle after a reset:
the reset term holds its gate open through reset, and the first assignment comes at the
earliest in the third cycle after the slice's reset ends. A grant, a read return, a slot
acknowledge or a record release on the cycle a lane's gate closes: each needs a state that
holds the gate open, and an assignment needs a waiting descriptor, which opens it. Capture and shift in scan mode:
``scan_en`` opens both levels of gates in shift, and capture follows the mission enables,
as before. The masked upper half of a low-only read never reaches the walk, whichever lane
reads next or whether a write comes between. The four-state run on the RTL leaves no new
enable or gate output unknown after reset. The top's counters, event registers and valid
bits change only on cycles that open their gates.
