Tonasket-HSB specification
==========================

Tonasket-HSB builds a header-stack descriptor for every packet that the MAC delivers on one
port of the dual-port 200GbE SmartNIC, and hands one 512-bit metadata record per accepted
packet to the match-action stage, in arrival order. The top level ``hsb_top`` parses the
outer headers at line rate. The inner parse of tunneled packets is deferred to four
identical slices (``hsb_slice``), which are hardened once and placed four times. The block
is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).

Ports, registers, the descriptor and record layouts, and the outcome wherever two requests
meet on one resource are specified in *Tonasket-HSB interface* and are not repeated here.
The findings of the plan's review and the tests that cover them are in *Tonasket-HSB design
review*.

Function
--------

In normal operation a packet passes through these steps:

* The MAC's 256-bit stream enters at the west edge. It has no ready signal, so every stage
  up to the slot write keeps pace with one beat a cycle.
* At the first beat, the slot allocator picks the next slice in round-robin order that has
  a free slot and takes the lowest free slot of that slice. The write spine carries the
  packet's first 8 beats (256 bytes) into that slot of the slice's header bank.
* While the beats pass, the outer parser walks Ethernet, up to two VLAN tags, IPv4 or IPv6
  and UDP. It classifies the tunnel by UDP destination port (VXLAN, Geneve) or by an SRv6
  routing header right after the IPv6 header, and writes a 128-bit descriptor into the
  descriptor queue a fixed number of cycles after the last beat.
* The dispatcher reads descriptors in arrival order, tags each with a completion index (the
  dispatch count modulo 64) and pushes it to its slice when that slice has a credit.
* In the slice, a free lane takes the descriptor, reads the packet's 128-byte window from
  the bank into its own registers and frees the slot. It then walks the tunnel and inner
  headers one per cycle and assembles the record. The slice requests a grant for each
  finished record and returns it in two 256-bit beats.
* The completion stage writes both halves of the record at its completion index in one
  cycle. The retire stage reads records in index order and offers each on ``md_*``.

Lanes and slices finish out of order, and the completion buffer puts the records back in
arrival order.

The special cases are these:

* A packet that starts while reception is disabled, or while no slice has a free slot, is
  dropped at its first beat. It takes no slot, writes no descriptor and gets no record.
* A walk that meets a malformed header, a header past the window or past the stored bytes,
  or the step limit ends with its own status code. A lane never uses a byte that the packet
  did not write.
* An IPv4 header with a nonzero fragment offset ends the walk with ``FRAGMENT``, in the
  outer parser and in the slice alike.
* While ``md_ready`` is low, retire stops and records collect in the completion buffer.
  Dispatch stops at 64 outstanding records, slots stay taken, and later packets are dropped
  and counted. The records of accepted packets keep their order.

Levels, clocks and modes
------------------------

=============  ===========  ==============================================================
Name           Kind         Notes
=============  ===========  ==============================================================
``hsb_top``    top level    own logic, four SRAM macros, four slices
``hsb_slice``  partition    ``LANES = 3``, two SRAM macros
``clk``        clock        core, 1.0 ns in mode ``func``
``pclk``       clock        APB, 10 ns in both modes, asynchronous to ``clk``
``scan_clk``   clock        shift clock on port ``clk``, 10 ns, in mode ``shift`` only
``func``       mode         ``scan_en = 0``, ``test_mode = 0``
``shift``      mode         ``scan_en = 1``, ``test_mode = 1``
=============  ===========  ==============================================================

The plan estimated 24,000 cells for a slice and 15,000 for the top's own logic, about
111,000 for the block, before ``LANES`` was set. With ``LANES = 3`` synthesis gives 25,413
cells a slice and 18,091 at the top, and layout adds the buffers that the clock tree, the
ports, the buses and the hold checks need. The corrected plan counts those, as release 1.2
builds them (counts of the final netlists by the step that added each cell,
``make census``, closing run of release 1.2):

=============================================  ==============  ==============
Cells                                          ``hsb_slice``   ``hsb_top``
=============================================  ==============  ==============
synthesis (``LANES = 3``)                      25,413          18,091
port buffers, one a port                       664             1,072
clock tree                                     336             385
slew, capacitance and length repair            1,204           1,882
setup repair, buffers                          477             1,513
hold repair                                    235             1,113
corrected plan, rounded up                     28,500          24,500
first estimate                                 24,000          15,000
=============================================  ==============  ==============

The block's corrected plan is 138,500 cells (four slices and the top), against the first
estimate of 111,000. Release 1.1 placed 171,102, of which about 33,000 were buffers that a
wrong estimate or a late repair had added (``runs/top_repeaters.rst``, ``runs/top_hold.rst``,
``runs/slice_input_hold.rst``). Repair also rebuilds some synthesized gates, so the census
counts a few as restructured rather than synthesized.

The slices are ``u_slice0`` (north-west) and ``u_slice1`` (north-east), placed R0, and
``u_slice2`` (south-west) and ``u_slice3`` (south-east), placed MX, so that every slice has
its pins on the edge that faces the spine.

Pipeline
--------

Ingress and descriptors
~~~~~~~~~~~~~~~~~~~~~~~

The ingress register at the west edge is the only stage that sees the MAC's timing. From
there a beat takes three more registers to reach the header bank: one in the spine for the
west or the east pair of slices, the top's output register for the chosen slice, and the
slice's input register. We number cycles from the one in which a beat is in the ingress
register (cycle 0), and that beat is written into the bank in cycle 3.

The outer parser needs only the first three beats (96 bytes), which hold every outer header
that it walks. It writes the descriptor exactly ``D`` cycles after the cycle in which the
packet's last beat is in the ingress register, and ``D`` is 3. The descriptor counts as
written in the cycle in which ``desc_write`` is high, because the queue's SRAMs take it at
the end of that cycle. The checks must wait for the stored count, which the last beat sets.
Each step below is registered at the end of its cycle.

=====  ====================================================================================
Cycle  Step
=====  ====================================================================================
0      the last beat's valid bytes are counted and kept with its beat index
1      length and stored count are computed, and the outer fields are picked by the
       packet's tag count (``packet_end``)
2      checks against the stored count (IHL, fragment offset, UDP port or routing type),
       classification and descriptor assembly (``packet_done``)
3      the descriptor is written into the queue's SRAMs (``desc_write``)
=====  ====================================================================================

That is within the limit of 6 cycles from the ingress last beat to the descriptor written.
Because ``D`` is the same for every packet and last beats arrive in order, at most one a
cycle, descriptors are written in arrival order. A delay that depended on the parse would
let a short frame overtake a long one.

The descriptor queue has one port, and the descriptor write always wins it. A minimum
frame of 60 bytes (without FCS) takes two beats, so descriptor writes come at most every
other cycle and the dispatch read gets at least every other cycle. Only a run of one-beat
packets, shorter than any Ethernet frame, could take the port for longer.

Dispatch and the slice
~~~~~~~~~~~~~~~~~~~~~~

A descriptor reaches the slice's FIFO through the queue's SRAM read, the queue's data
register, the top's output register and the slice's input register. Numbered as above, its
earliest cycles are these:

=====  ====================================================================================
Cycle  Descriptor
=====  ====================================================================================
4      read from the queue's SRAMs
5      read data out of the SRAMs
6      queue's data register, dispatched to the slice
7      top's output register (``desc_valid``)
8      slice's input register
9      taken from the slice's FIFO by a lane
10     the lane's first bank read
=====  ====================================================================================

The queue read waits while a descriptor write holds the port, and dispatch waits for a
credit, so a descriptor can come later but never earlier. The slot's last bank write is in
cycle 3, or earlier for a packet longer than 8 beats, whose later beats are not stored. A
lane's first bank read of that slot therefore comes at least 7 cycles after the slot's last
write, so a lane never reads a slot that is still being written.

Every data and handshake port of the slice is registered on both sides of the boundary.
A handshake across it answers four cycles late, so descriptors move on credits and records
on a grant with a fixed latency, as *Tonasket-HSB interface* (Credits, Record grant)
specifies. ``clk``, ``scan_en`` and ``test_mode`` reach the slices unregistered.

Each lane holds one packet at a time. It reads only the beats of its window that the
packet wrote, one read a cycle, into its window registers, and masks bytes at or past the
stored count. A last beat with 16 stored bytes or fewer is read from the lower SRAM alone,
since the mask clears its upper half, and the upper SRAM is not clocked for it. The slot is
freed once the window is read. The walk then takes one header per
cycle (the next-header step), and the extraction shifter pulls each header's fields into
the record in pipeline stages behind the walk, from the offset and header kind that each
step recorded.

Completion and retire
~~~~~~~~~~~~~~~~~~~~~

The completion stage grants one requesting slice at a time, round-robin, with grants at
least two cycles apart. It holds the first beat when it arrives and writes both beats into
the two 64x256 SRAMs in one cycle at the completion index, setting that entry's valid bit.
The retire stage reads the oldest entry once its valid bit is set, clears the bit, returns
the index to the dispatcher and drives ``md_*`` from a two-entry output buffer at the east
edge.

Throughput and latency budget
-----------------------------

Rates
~~~~~

At 200 Gb/s a minimum frame occupies 84 bytes of line time (64 bytes with FCS, 8 of
preamble and 12 of gap), so the port delivers at most 297.6 Mpps, one packet every 3.36
cycles at 1 GHz. We plan for one packet every 3 cycles (333 Mpps). The case that sets it is
back-to-back 92-byte frames of 3 beats each: VXLAN or Geneve without options over IPv4, no
VLAN tag, inner IPv4 with UDP. With inner TCP such a frame is 104 bytes and 4 beats, so TCP
traffic is measured separately at one packet every 4 cycles.

Load per resource
~~~~~~~~~~~~~~~~~

At one packet every 3 cycles the round-robin allocator gives each slice one packet every 12
cycles. The budget below also assumes that every lane reads a full 128-byte window (4 beats,
or 5 when the window is not aligned to a beat). A 92-byte frame stores only 3 beats, so this
combines the rate of the shortest frames with the reads of long ones and is pessimistic.

==============================  ==============================  ==============  ============
Resource                        Use per packet                  Available       Load
==============================  ==============================  ==============  ============
slice header bank               3 writes and 4 or 5 reads       12 cycles       58 to 67%
lane, ``LANES = 2``             about 15 cycles                 24 cycles       63%
lane, ``LANES = 3``             about 15 cycles                 36 cycles       42%
lane, ``LANES = 1``             about 15 cycles                 12 cycles       125%
descriptor SRAMs                1 write and 1 read              3 cycles        67%
completion SRAMs                1 write and 1 read              3 cycles        67%
result path into the top        2 beats                         3 cycles        67%
write spine                     3 beats                         3 cycles        100%
==============================  ==============================  ==============  ============

The lane figure is one cycle to take the descriptor, six for the window (five reads and the
read latency), four walk steps (tunnel header, Ethernet, IPv4, UDP), two extraction stages
and two record beats. A lane that holds its record until the grant adds about four cycles
of round trip across the boundary, and the bank can make it wait up to three cycles for
the slice's own ingress writes. That gives 22 cycles, still within the 24 that two lanes
allow and well within the 36 of three. One lane cannot keep up, because four slices at 15
cycles a packet carry 267 Mpps, below both the goal and the line rate. The slots would fill
and packets would drop.

The write spine moves one beat for each ingress beat, at most one a cycle, so it keeps pace
with the MAC and never limits. The grant spacing of two cycles caps the result path at one
record every two cycles (500 Mpps).

Queues
~~~~~~

* Slots: 32 per slice, 128 in all. A slot is held from the packet's first beat until its
  ``slot_free`` pulse reaches the allocator's free list. For a 92-byte frame that takes 17
  cycles: 2 to the last beat, ``D``, 6 until a lane takes the descriptor, 2 reads and 4 for
  the pulse. A full window of 5 reads makes it 20. At one packet every 12 cycles a slice
  therefore holds at most two slots, and the rest absorb bursts and stalls of ``md_ready``.
* Descriptor queue: 128 entries (two 128x64 SRAMs, low and high halves). Every queued
  descriptor holds a slot, and there are 128 slots, so the queue cannot overflow.
* Slice FIFO: 4 entries and 4 credits. A credit returns three cycles after its pop,
  while a slice takes one descriptor every 12 cycles, so the credits never limit at the
  planned rate.
* Completion buffer: 64 entries, and dispatch stalls at 64 outstanding records. At one
  packet every 3 cycles that allows 192 cycles from dispatch to retire, against 33 in
  the latency table below, so only a stall of ``md_ready`` reaches it.

Latency
~~~~~~~

These are the cycles of a 92-byte VXLAN frame in an idle block, counted from the cycle in
which its last beat is in the ingress register to the first cycle in which ``md_valid`` is
high with its record.

=================================================================  ==============
Step                                                               Cycles
=================================================================  ==============
descriptor written (``D``)                                         3
queue read, data register, both boundary registers                 5
lane takes the descriptor, window fetch                            6
walk (VXLAN, Ethernet, IPv4, UDP)                                  4
extraction and record assembly                                     2
request, grant, both beats across the boundary, completion write   9
retire read, read data, data register, output buffer               4
total                                                              33
=================================================================  ==============

Sizing rule for LANES
---------------------

``LANES`` is the slice's sizing parameter and the only one. The slice is synthesized at 2
and at 3, and ``LANES`` is set to whichever count comes nearer 24,000 cells. One lane is
never chosen, whatever its count, because it misses the throughput goal (above). A third
lane adds logic but no bank load, since the bank serves the same reads per packet. If
neither count is near the estimate, we keep the function and record the difference. Logic
is never padded or cut to reach a count.

The first synthesis gave 17,744 cells at two lanes and 25,468 at three. Three lanes are
1,468 cells over the estimate and two are 6,256 under it, so ``LANES = 3``. The lane load
is then 42% (table above), which leaves room for bank waits and grant round trips.

Floorplan
---------

Utilization is a floorplan figure. It counts standard cells, taps and macros over the core
area, which is the figure that the tools report, and it is measured on the placed database,
with the scan flops and the port and repair buffers of placement but before the clock tree.
Fill and decap cells are not counted. The slice's target of 54% is met within one point
either way (53% to 55%). The outline is fixed in whole sites before placement, from the
synthesized netlist times a growth of 1.2 for scan and buffering, and one point of the
slice's core is 146 um\ :sup:`2`, about 3.5% of the netlist's cell area, which is as close
as that growth can be known beforehand. The clock tree and hold repair come later and are
not part of the floorplan, so the routed figure is reported beside the placed one and not
judged.

The floorplan derives the slice's outline from its synthesized netlist, and the top's
outline from the slice's.

Slice
~~~~~

The two header SRAMs (``fakeram_256x128``, 16.72 x 84 um) stand upright in the slice's
north corners, away from the spine edge. ``u_bank.u_high`` is mirrored (MY) at the west
end and ``u_bank.u_low`` is placed R0 at the east end, so both turn their M4 pin edge
toward the lanes between them, and the router reaches every pin straight along its M4 row.
The lanes take the 134.4 um between the banks.

An upright bank sets the slice's height, which is the sum of:

* the bank, 84 um,
* ten rows (2.7 um) between the bank and the spine edge, for the lanes' wires around its
  corner to the pins,
* the core margin of two rows (0.54 um) at the north and south edges.

That is 87.78 um, rounded up to 326 rows or 88.02 um, with a core 86.94 um high.

The width follows from the area. The core must hold the cells, grown by what placement
adds, and the two banks at the target of 54%:

* Standard cells: 4,229 um\ :sup:`2` in the netlist, times 1.2 for scan flops, port
  buffers and repair, or 5,075 um\ :sup:`2`.
* Two banks, 2,809 um\ :sup:`2`.
* The core at 54%: (5,075 + 2,809) / 0.54, about 14,600 um\ :sup:`2`. Taps add under 1%
  and are left out.

That needs 167.9 um of core width. With the margins and rounded up to whole sites, the
slice is 169.02 x 88.02 um (3,130 sites by 326 rows) with a core of 167.94 x 86.94 um
(14,601 um\ :sup:`2`). At placement it stands at 53.8%, within the target, and after
routing at 56.5% with the clock tree, hold and repair buffers. Cells and taps fill about 43% of the core outside
the banks at placement, which leaves room for that growth.

We first turned the banks R90 and laid them side by side along the north edge, which kept
the slice 72.4 um high. The router could not reach the turned pins cleanly, because the
macro's M4 obstruction covers its whole outline and every pin needed a via into it. That
layout kept about 1,230 router violations at the bank pins, so we moved to upright banks
(*Tonasket-HSB design review*, B2, fixed). The routed slice has no router violation (the
finished layout's route log).

The slice's 746 signal ports sit on the south (spine) edge on M5, between the banks with
2 um to spare at each end, in bit order by bus, with each scan chain's input and output
side by side. That stretch is 130.4 um long and has about 2,700 M5 tracks, so a pin takes
every third track. Packed closer, their wires crowd the bottom rows, and under a bank they
would have to turn round its corner.

Outline and spine
~~~~~~~~~~~~~~~~~

The top's region is the spine between the two slice rows, plus a west end and an east end
beside both rows, which the 2:1 outline leaves over. The ingress registers and the outer
parser sit in the west end and the retire logic, the metadata registers and the APB
registers in the east end, each next to its pins. The ends are not part of the spine.

The die's height is two slices, the spine and a core margin of two rows (0.54 um) at the
north and south edges, where the slices stand. The spine must hold:

* the two descriptor SRAMs, 2 x 21.6 um with their 1 um gap, or 44.2 um, with their halos,
* the rows of the dispatcher and the write spine registers beside them,
* the horizontal wires that run along the die. About 1,100 nets cross the die's middle
  in the placed top (the write spine to the east slices, the descriptor buses, and the
  west slices' result buses to the completion stage). M4 and M6 in the spine give about
  26 usable tracks a micron at the router's 25% adjustment, and the slices' M6 bands
  another 930 tracks over both rows.

The SRAMs set the least height, about 46.4 um (172 rows). We placed, routed globally and
estimated the IR drop of the top at 172, 176, 192, 208 and 240 rows, all with the core
margin. Overflow counts gcell edges after global routing at placement and again after the
clock tree, and slack is at placement with ideal clocks. The IR figures are the floorplan
estimate of the top's cells at peak, worse rail, with the current grid; 172 rows ran with
the earlier grid and estimate only.

============  =================  ===========  ==============  ===============  ================
Spine (um)    Die (um)           Bumps        Overflow        Slack (ps)       Top cells, IR
============  =================  ===========  ==============  ===============  ================
46.44         447.17 x 223.56    9 x 5        9, 153          -40.2            not run
47.52         449.33 x 224.64    9 x 5        14, 31          -18.0            2.08%
51.84         457.97 x 228.96    9 x 5        29, 58          +41.9            2.31%
56.16         466.61 x 233.28    10 x 5       18, 23          +31.7            2.00%
64.80         483.89 x 241.92    10 x 5       36, 43          +104.4           1.98%
============  =================  ===========  ==============  ===============  ================

Every height routed with timing met or nearly met after the clock tree, but each smaller
spine raised the top's estimated drop, so we kept 64.8 um (240 rows). The die is then
2 x 88.02 + 64.8 + 2 x 0.54 = 241.92 um high, and 2:1 asks for 483.84 um of width. Two
slices and the 10.2 um channel take 348.24 um, and the west and east ends take 67.82 um
each after rounding up to whole sites. The outline is 483.89 x 241.92 um (2.000:1, 117,063
um\ :sup:`2`). Earlier the slices kept 2.7 um from the north and south edges for no
reason that held, and the outline was 492.53 x 246.24 um.

The top's rows cover the spine and both ends, up to 2 um from the slices and up to 60 um
above and below the spine. The channel and the margins above and below the slices hold no
cells, because cells there would sit far from all they serve. The ends' rows stop short of
the die corners, which lie up to 70.2 um from a bump of one rail (see Bumps), and within
60 um of the spine no row is farther than 53 um from a bump of either rail.

The two ``fakeram7_128x64`` descriptor SRAMs (16.72 x 21.6 um) are stacked at the west end
of the spine, in line with the west slices' west edges and about the spine's middle. They
are mirrored (MY), so that their pins face east to the dispatcher, and the outer parser
lies west of them in the west end. They stand 1 um apart, because abutted, the wire from
the upper one's first read pin broke M4 spacing against the lower one's obstruction. The
dispatcher and the write spine registers take the middle of the spine.

The two completion SRAMs (``fakeram7_64x256``, 33.25 x 46.8 um) are stacked R0 against
the die's east edge in the east end, 1 um inside the core, about the spine's middle and
1 um apart, with their pins toward the retire logic to their west. That SRAM cannot be
turned, because its pins lie on every M4 track and turned pins would need V4 cuts closer
than the spacing rule allows. The stack is 94.6 um tall and reaches about 15 um past the
spine on either side, beside the east slices. The retire logic and the metadata registers
spread north and south of the spine in the east end, and the metadata pins sit north and
south of the stack, where no SRAM lies between them and their registers. On the first
outline the completion SRAMs stood in the spine, where they closed M1 to M4 across it and
a 51.8 um spine overflowed on 22,700 edges. Facing each other across a 24 um channel in
the spine, they left only M6 for every wire that passed them (240 overflowed edges).

Channels and M6 bands
~~~~~~~~~~~~~~~~~~~~~

The vertical channel between the west and east slices of a row is 10.2 um (10.21 um as
placed on the tracks), within the 12 um limit. It carries the top's own routing between
the rows and holds no cells. The slices abut the spine, so their pins face it directly.

The slice routes on M1 to M6 and keeps a third of its M6 tracks free, as horizontal bands
across its full width that its router and its grid keep out of. At 88.02 um and an M6
pitch of 0.064 um a slice has 1,375 M6 tracks. The bands are 15 bands of 31 tracks, one
every 90 tracks (5.76 um), which frees 465 tracks (33.8%). The top routes signals on M1
to M7 and keeps the bands for its own wires over the slices.

Pins
~~~~

=======  ==========================================================================  =====
Edge     Pins                                                                        Count
=======  ==========================================================================  =====
west     ``rx_axis_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``  387
east     ``md_*``, ``apb_*``, ``pclk``, ``presetn``, ``scan_out``                    689
=======  ==========================================================================  =====

Pins stand on M4, on every second track (0.096 um apart), along the west and east edges in
front of the ends, whose logic takes them. No pin stands within 5 um of the edge of a
macro in front of it, since its wire would have to go around the macro. That closes the
east edge in front of the completion SRAMs, from y = 70.8 to 175.4 um. Each edge hands
out its free places nearest the spine's middle first to the control pins, then to the scan
pins and last to the data buses, whose port registers sit at the edge. Within a group the
bits run in order from south to north. The west edge has 2,533 places and the east edge
1,444 outside the SRAM stack.

On the first outline the slices reached the west and east die edges, and the pins in
front of them stood on M6 in the slices' bands. The ends now lie between the slices and
the edges, so every pin is on M4.

Clocking
--------

``clk`` enters at the west edge and drives one tree for the top's registers and SRAMs and
the four slices. The SRAMs' clock pins hang on the register tree, not on a tree of their
own. The top's tree is balanced against the clock delay inside the slices, which their
timing views give, so that registers on both sides of a slice port see the same edge within
the skew budget. Port registers lie within 30 ps of the mean clock arrival. ``pclk`` drives
only the APB side. ``scan_en`` gets a buffer tree of its own.

Every register group with an enable is clocked through ``hsb_clock_gate``, an ICG cell with
``SE`` on ``scan_en``. Each SRAM wrapper gates its macro's clock with the macro's chip
enable, so an idle SRAM draws no clock power.

Some units have two levels of gates. Each lane's gate (``u_lane_gate``) sits above all of
the lane's register gates and clocks its few registers without an enable. It is open in
reset, while a descriptor waits in the scheduler, and while the fetch or the walk holds a
packet (``!reset_n || queue_waiting || !idle || walk_busy``). Outside those cycles no
register of the lane loads, since an assignment needs a waiting descriptor and every other
load waits on a state that holds the gate open. The gate takes the scheduler's registered
count rather than the assignment itself, because the choice among the lanes depends on
every lane's state and came 276 ps late at a gate so high in the tree. At the top, the
status counters' gates hang below one gate that opens on any event or counter clear. In
shift mode ``scan_en`` opens every gate at both levels. The tree builder balances the
branches behind two gates against the rest, so no gate is moved by hand except the SRAMs'.
No port register sits behind two gates. The second level costs the slice about 27 ps of
insertion at SS, a lane gate and the buffer below it, since the builder balances every
branch to it. The gate could drive its sub-gates without that buffer and win back 25 to
30 ps, but the builder cannot leave one inner net unbuffered, and a tree edited after the
build must be balanced again by hand, so we keep it (``runs/slice_boundary.rst``).

The SRAM clock pins stay on the register tree behind their wrappers' clock gates while
the tree is built. Taken off the tree during the build and joined again after it, they came
130 to 140 ps late at SS.

Once the tree is built, each SRAM's clock gate is moved up it by two buffer levels, so that
the macro is clocked ahead of the registers that feed it (``flow/clock_advance.tcl``). The
gate moves with its macro, so the macro never passes its own gate. An SRAM's inputs need
about 50 ps of hold at every corner, which the registers that write it cannot give from the
same edge. Two levels put its clock 45 to 54 ps ahead of the register mean in the slice and
21 to 80 ps at the top, at SS (12 to 50 ps at FF). The read data gains as much, and the write side gives it up out of a setup slack of several hundred
picoseconds. The same move was tried on the gates of the top's registers that take the
slices' results and of its input port registers, and dropped, since it left scan-chain end
registers 30.8 ps from the mean at SS and moved the mean with them (``runs/top_hold.rst``).

The leaves gather up to 30 sinks within 100 um. The ungated part of the tree reaches only
the clock gates and about a hundred registers without an enable, which lie far apart, and
the builder's own clusters gave it a ``BUFx12f`` leaf for about three of them.

The finished layouts' clock reports give these figures at SS, with FF in parentheses:

==================================  ===============  ===============  ===============
Figure                              ``hsb_slice``    ``hsb_top``      ``hsb_top``
                                    ``clk``          ``clk``          ``pclk``
==================================  ===============  ===============  ===============
registers                           7,111            7,160            87
insertion delay, register mean      201.3 (120.9)    397.0 (247.2)    210.4 (130.4)
register skew                       20.7 (18.1)      37.3 (27.5)      17.4 (12.8)
port registers, farthest from mean  10.8 (8.7)       21.0 (17.1)      12.7 (7.1)
worst clock pin slew                43.6             43.7             26.8
==================================  ===============  ===============  ===============

Times are in ps, from the closing run of release 1.2. The slices' ``clk`` pins are reached
189.1 to 191.5 ps ahead of the top's register mean at SS (113.7 to 116.4 ps at FF), which
the slices' own insertion delay makes up.

Resets
------

Two resets exist: ``rst_n`` for the core domain and ``presetn`` for the APB domain. Each is
sampled by a synchronizer of three flops of its own clock, without asynchronous clear, so
its assertion and its release both reach the logic on a clock edge and are timed as
ordinary synchronous paths. No ASAP7 scan flop has a reset pin, so every flop that is reset
has a synchronous reset. The slices' reset is registered in the top beside the top's own
and once more inside the slice, so the slices enter and leave reset one cycle after the
top's own logic. Both clocks must run during either reset, because a reset acts only on
clock edges and crosses to the other domain.

The APB to core handshake has a request (APB side to core side) and an acknowledge (back),
each crossing through a synchronizer of two flops of the receiving clock (``hsb_sync`` at
its default depth). Each reset also crosses to the other side as a flag, through a
synchronizer of the same kind. The request's address and write data, the core side's
captured copy of them, and the answer's read data and error are data that the request and
the acknowledge qualify, and none of these registers is reset. The core side writes the
read data and error in the cycle that raises the acknowledge and holds them until it
captures the next access, so a read answered just before a core reset keeps its value for
the APB side (*Tonasket-HSB interface*, APB access). The minimum lengths below make sure
that a reset of one domain alone leaves neither side with half an access.

Two rules are used throughout. A level change at the input of a two-flop synchronizer
reaches its output within three cycles of its clock, because the first sampling edge can go
metastable and resolve to the old value. A reset that is held low for ``L`` cycles keeps the
logic behind its three-flop synchronizer in reset for at least ``L - 1`` cycles, because the
same can happen at the assertion and not at the release.

Core reset
~~~~~~~~~~

When the core enters reset, the APB side must see the core reset flag, withdraw its
request and answer every access with ``apb_pslverr``. The withdrawn request must then have
passed the core side's synchronizer before the core leaves reset, or the core would act on
an access that was already refused. Counted from the first edge at which the core logic is
in reset, in ``clk`` cycles:

====================================================================  ==========
Step                                                                  Cycles
====================================================================  ==========
core reset flag registered                                            1
flag through the APB side's synchronizer (three ``pclk`` cycles)      30
APB side clears its request on the next ``pclk`` edge                 10
request through the core side's synchronizer                          3
total                                                                 44
====================================================================  ==========

So the core logic must stay in reset for 44 cycles, and ``rst_n`` must be low for at least
45. The pipelines need far less. The top's control state clears at the first edge and the
slices' one cycle later, and every datapath register without a reset is qualified by a
valid bit or by the APB handshake. We specify 64 ``clk`` cycles, which leaves 19 cycles of
margin. The figure holds for ``pclk`` at 100 MHz. With a slower ``pclk``, ``rst_n`` must be
held for six ``pclk`` cycles instead.

APB reset
~~~~~~~~~

When the APB side enters reset, the core side must see the APB reset flag, finish or drop
the access it holds and lower its acknowledge. The lowered acknowledge must then have passed
the APB side's synchronizer before the APB side leaves reset, or the APB side would end its
next access on a stale acknowledge. Counted from the ``pclk`` edge at which the APB logic
first sees its reset, in ``pclk`` cycles:

====================================================================  ==========
Step                                                                  Cycles
====================================================================  ==========
flag into the core side, access finished, acknowledge lowered, taken  1
acknowledge through the second flop of the APB side's synchronizer    1
total                                                                 2
====================================================================  ==========

The flag takes up to three ``clk`` cycles through the core side's synchronizer, and the
core side lowers its acknowledge on the next edge, finishing any access it holds. The
acknowledge therefore falls about 2 to 4 ns after the APB side's synchronizer asserts the
reset, and the next ``pclk`` edge, 6 ns or more later, takes it into the first flop of the
acknowledge's synchronizer cleanly. The APB logic must stay in reset for 2 cycles, and
``presetn`` must be low for at least 3 ``pclk`` cycles. We specify 4, which leaves one cycle
of margin. A ``presetn`` of 4 cycles is also held over at least two clean ``pclk`` edges,
so the synchronizer cannot miss it.

Both together
~~~~~~~~~~~~~

Each side is cleared by its own reset and by the other's flag, so both together need
nothing beyond each reset's own minimum. What each reset alone does to the ports is
specified in *Tonasket-HSB interface* (Resets).

Timing plan
-----------

Every path is timed at SS (0.63 V, 100 C) with 5% OCV derates on cells and nets, 30 ps of
setup and 8 ps of hold uncertainty, and hold also at FF. The SRAM views are typical only
(218 ps clock to output), and this kit's cells are about 1.35 times slower at SS than at TT,
so we budget 300 ps and derate the macros by 10%. These are the paths to watch:

* Write spine. It leaves a register in the middle of the spine and ends on a slice's input
  register. The farthest ``hw_data`` pin is about 150 um across and 32 um up, about 180 um
  of wire, and it gets a full cycle with no logic.
* Result and descriptor buses. Both are registered on both sides of the slice boundary, so
  each path is one flop, the wire across the boundary and one flop.
* SRAM read data into the extraction shifter. Read data goes straight into a register, and
  the shifting starts in the next cycle. With 300 ps to the output and a 10% derate the
  register still has over 600 ps.
* The next-header step (offset register, narrow byte select, length decode, 12-bit add and
  bound compare). It is a one-cycle loop of about 610 ps of gates by count, which leaves
  about 360 ps of the period for the flops, the derate and the wire. It is the first path to
  look at after placement.
* Port paths. The ingress input delay of 400 ps leaves 570 ps from pin to port register
  after uncertainty, and the metadata output delay of 450 ps leaves 520 ps from port
  register to pin. Port budgets count from the mean clock arrival at the port registers, so
  the tree's insertion delay across the die does not eat them.

Crossings between ``clk`` and ``pclk``, and ``rst_n`` and ``presetn`` into their
synchronizers, are bounded to 1.0 ns by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. The synchronizer outputs carry no exception. The slice's port
budgets are set from the registered boundary.

Repair margins
~~~~~~~~~~~~~~

Layout repairs aim at the limits that sign-off judges and no further:

* Hold is repaired to +11 ps after the clock tree, on global routes and again on the
  extracted wires of the last stage, 1 ps past the +10 ps that sign-off must show at FF.
  Only ends that miss it are repaired. The router's default also pads ends that already
  meet the margin, which at the top's global route added 2,109 buffers for 76 ends.
* Slew, capacitance and fanout are repaired to the libraries' limits with 5% in hand. The
  router's crosstalk cure, which sharpens every net into or over a hardened block toward
  edges of about 70 ps, is off, since no limit of this design asks for it. At the top's
  global route it added 7,909 buffers.
* Placement estimates signal wires with the resistance and capacitance of M4 and M5, since
  the nets long enough to matter are routed on M4 and above. On the 295 longest nets of
  the top the mean wire delay was 41.6 ps by the platform's average values, 29.4 ps by M4
  and M5 and 26.5 ps extracted. The timing-driven placer keeps none of the buffers of its
  own repair, which it made while cells were still heaped.

Slice boundary budget
~~~~~~~~~~~~~~~~~~~~~

The slice is built alone, so its constraints must state what the top presents at its
pins. Setup is budgeted as a share of the period (70% outside for data and handshake
ports). For hold, the slice's data inputs (``hw_*``, ``desc_*``, ``cfg_*``, ``res_grant``
and ``rst_n``) have a least input delay of 30 ps. Like every port delay it counts from the
clock arrival at the slice register nearest the mean, taken early, as ``at_mean_arrival``
sets it. Up to release 1.1 that delay was 0, which told the slice that a top register
could change its input at the very edge that captures it. The slice then held every input
path with buffers of its own, 793 of its 3,359 hold buffers, and four of them sat on its
worst setup path.

A slice input is always launched by a register of the top, so its earliest change is the
sum of three parts at FF:

======================================================  =========
Part (``desc_data[37]`` of ``u_slice0``, the earliest)  ps
======================================================  =========
clock to output of the top's launching register         24.5
repeater and inverter on the top's wire                 18.5
top leaf against the slice's reference, early           -7.7
wire inside the slice to its first cell                 -1.3
earliest change                                         34.0
======================================================  =========

These are the flat timing at FF of the first layout of this release, built with the
scripts of release 1.1 (commit 353ce95). The earliest change over all four copies and
every data input is 34.0 ps at FF and 74.0 ps at SS. The budget is 30 ps, the FF figure
less 4 ps for the next layout of the top, and it holds at both corners since one delay
serves both. The budget binds the top in turn. The slice's timing view, written from its
routed layout, carries a hold arc at each input that reflects the budget, so the top's
hold repair keeps every input at or after it. The flat timing of both levels at FF
(``make flat-timing``) is the proof. It measures the earliest change behind every data
input of every copy in the same frame and fails where it comes before the budget, and its
hold slack across the boundary must be at least +10 ps.

Inside the slice, a data input's hold at FF is the budget plus its own path, less the
clock term, the hold uncertainty and the register's hold time. Its register stands near
its pin, so its own path is its port buffer and a few microns of wire. The clock term is
the capture register's offset from the reference register and the derate spread of both
clock paths, about 15 ps at FF, since the timer gives a port delay's reference path no
reconvergence credit. The tree puts port registers up to about 10 ps either side of the
mean, and from one layout to the next:

=========================================  =============  =============
Part, at FF (ps)                           BUFx2          HB2xp67
=========================================  =============  =============
budget                                     30             30
port buffer and wire                       18             26
clock term, register 10 ps late or early   -25 to -5      -25 to -5
hold uncertainty                           -8             -8
library hold time, at most                 -5             -5
slack before repair                        10 to 30       18 to 38
=========================================  =============  =============

The layout repairs hold to +11 ps, so with a BUFx2 about half the inputs would get a hold
buffer, as chance placed their registers. Each data input's port buffer is therefore the
delay cell ``HB2xp67``, of a BUFx2's size, which keeps every input at least 7 ps past the
repair's aim. At SS it costs about 25 ps of the slice's 300 ps, and setup repair trades
it for a faster buffer where an input has a long wire, whose own delay then gives the
hold. The constraints are read after each stage's wires are timed, so that the flow
counts the budget from the register that sign-off takes.

The scan inputs keep a least delay of 0, since they come straight from the top's own scan
ports. Outputs keep a least delay of 0 as well: the top's capture registers are repaired
against the slice's view, which states the slice's own clock to output.

After routing, with extracted parasitics at SS and FF, the slice has 33.0 ps of setup
slack and 12.6 ps of hold slack, and the top 123.4 ps and 12.7 ps (the finished layouts'
timing reports of release 1.2's closing run). Sign-off gives the slice 37.4 ps and 11.4 ps
and the top 131.1 ps and 10.2 ps, in both modes. Our flat timing across the hierarchy, with
each level's final netlist and parasitics, gives 48.2 ps of setup slack at SS and 12.6 ps
of hold slack at FF between registers, and every slice data input changes 42.7 ps or more
after its budget's edge at FF.

Power
-----

Peak power is sustained minimum-size SRv6 traffic (4 beats, one segment, inner IPv4 with
UDP) with all slices busy. That run is the workload for power and IR drop.

On that run a slice draws 12.39 mW and the whole block 70.90 mW at TT (release 1.3). The
SRAMs take most of it: in a slice, 8.0 mW stated and 2.09 mW of their views' clock energy
and leakage; at the top, 10.0 and 5.01 mW. Of a slice's 2.3 mW of logic, the flops draw
0.76 mW and the clock tree 0.72 mW, and of the top's 6.35 mW, 2.58 and 1.78 mW. The
workload keeps one lane of each slice busy on 84% of cycles, and the two others idle. Their
clock gates above the register gates stop their share of the tree, and the upper header
SRAM is not clocked on the third of the reads that need only the lower half
(``runs/power_rtl.rst``).

SRAM power
~~~~~~~~~~

===================  ======  ===========  ==========
Macro                Count   mW each      mW
===================  ======  ===========  ==========
``fakeram_256x128``  8       4            32
``fakeram7_64x256``  2       3            6
``fakeram7_128x64``  2       2            4
total                12                   42
===================  ======  ===========  ==========

The figures are at 1 GHz. Each slice carries 8 mW of SRAM and the top 10 mW. Sign-off adds
them on top of the clock power that the SRAM views state (about 1.3 pJ an edge), which is
conservative by up to 2.7 mW a macro. The wrappers gate an idle SRAM's clock and recover
most of that.

Bumps
~~~~~

Bumps sit on the chip's 50 um grid, as many sites as lie wholly on the die, which on a
483.89 x 241.92 um block is 10 columns by 5 rows. The grid is centred on the die, with
columns at x = 16.944 + 50k um (k from 0 to 9) and rows at y = 20.960 + 50j um (j from 0
to 4) from the south-west corner. A site is VDD where k + j is even and VSS where it is
odd, so each rail has 25 bumps. The same rail's bumps are 71 um apart on the diagonals,
and no point of the die lies more than 70.2 um from a bump of either rail. The farthest
points are die corners whose own bump belongs to the other rail, the east corners for VDD
and the west corners for VSS.

The block draws no bump pad, because the kit caps M8 and M9 at 2 um and the Pad layer
belongs to the package. Each site is a 16 um square through which three M9 straps of its
net run, and its centre lies halfway between a VDD strap and the VSS strap east of it.
Its feed points lie on those straps every 2 um within the square, 24 a site and 600 a
rail, in our estimate and in sign-off alike.

The plan estimated about 10 mA a bump at peak. The floorplan IR estimate takes the peak
power from the placed cells and the SRAM figures: 33.9 mW of logic and 21.3 mW of SRAM in
the top, and 33.9 mW and 13.6 mW in each slice, about 245 mW in all. At 0.63 V that is
about 390 mA a rail and 16 mA a bump, and about 2.0 W/mm\ :sup:`2`. These are the
estimate's bounds, not expected figures. Sign-off's power on the ``workload`` run is
12.4 mW for a slice and 70.9 mW for the whole block (release 1.3), against 47.5 mW and
about 245 mW in the estimate.

Grid
~~~~

The grid is committed at floorplan, before placement, at both levels.

===========  ===========================================================================
Layer        Top level
===========  ===========================================================================
M9, M8       2 um straps, the widest the kit allows, alternating VDD and VSS, eight
             pairs to a bump pitch (a pair every 6.25 um), 1.125 um apart
M7           0.544 um straps every 2.4 um for each net, placed so that a strap of each
             net lies near every end of the slices' M6 supply pins
M6           0.288 um pairs every 5.76 um in the spine and the ends
M5           0.216 um pairs every 2.7 um, and over the SRAMs 0.216 um pairs every 1.35 um
             that cross their M4 supply pins
M1, M2       rails in the rows of the spine and the ends
===========  ===========================================================================

===========  ===========================================================================
Layer        Slice
===========  ===========================================================================
M6           0.16 um pairs between the M6 bands and one more pair above the last band,
             along the north edge, which are the slice's supply pins
M5           0.12 um pairs every 2.7 um, one of them just inside the east end of the rows
M5, banks    0.216 um pairs every 1.35 um over the header SRAMs, crossing their M4
             supply pins, with vias down to M4 and up to the M6 straps
M1, M2       rails
===========  ===========================================================================

The slice's M6 straps are narrow because M6 is its scarcest horizontal layer and the top's
M7 straps reach them every 2.4 um. The upright banks' M4 supply pins run west to east, so
M5 straps cross them. At the core's 0.12 um every 2.7 um the far ends of those pins had the
worst drop, so the straps over the banks are wider and closer. The rows stop 2 um short
of the east bank's pins, and fed from the west only, their east ends gave the estimate's
worst drop (0.9%), so one M5 pair sits just inside them.

IR budget
~~~~~~~~~

The limit is 3% of the supply per rail at 1.25 times peak power. Static drop scales with
current, so that is 2.4% at peak, which is what sign-off measures. The drops of the two
levels add: a slice's cell sees the top grid's drop at that slice's M6 supply pins plus the
slice's own drop from those pins to the cell. A top cell sees only the top grid's drop. So
we share the limit out by where it applies:

================================================  ==========  ==============
Part                                              At peak     At 1.25 x peak
================================================  ==========  ==============
top grid, bumps to the slices' M6 pins            1.9%        2.4%
top grid, bumps to the top's own cells            1.9%        2.4%
slice, its M6 pins to its cells                   0.5%        0.6%
slice cells, the first and third together         2.4%        3.0%
================================================  ==========  ==============

The top's share bounds both of its parts, because the slices' pins and the top's cells hang
on the same grid and the top's cells get no slice share on top. The slice's share is what
is left of the 3% at a slice cell.

At floorplan our own script solves the committed grid from current bounds per slice and for
the top, with a capped sum over the block, as in *Early Power Grid Verification Under
Circuit Current Uncertainties* (Ferzli, Najm and Kruse), sections 2 and 3, at 1.25 times the
peak bounds. Local bounds cap each 8 um tile at 1.5 times the block's mean power density,
each SRAM's pins at twice their share, and, in the top, each row region (west end, spine,
east end) at 4.5 times its share of the placed cells' power. Global bounds cap each SRAM,
each block's logic and each block, and the block as a whole. The region caps rest on the
top's workload run in the whole sign-off run of commit 838eb44: the west end, with 1.2% of
the placed cells' power, drew 4.7% of the top logic's power (4.0 times its share, with the
clock's root and the ingress buffers there), the spine 1.15 times its share and the east
end 0.4 times. The margin covers the west end with 10% to spare. The slice's own workload
run, in which a third of the slice drew up to 1.72 times its share and a twelfth up to 2.07
times, set the first margin of 2. The estimate must not fall below the routed figure, so
the bounds are kept conservative.

The script prints each part on its own line against its limit, with the worst point and the
drop along the path to it by layer. Its results on the current grid (``make ir-estimate``,
closing run at commit f1279cc) are these:

=========================================  =======  =======  =======  ======
Check                                      Limit    VDD      VSS      Result
=========================================  =======  =======  =======  ======
slice, its pins to its cells, at peak      0.5%     0.330%   0.330%   pass
top grid at the slices' pins, at peak      1.9%     1.848%   1.836%   pass
top grid at the top's cells, at peak       1.9%     1.772%   1.805%   pass
slice cells, at 1.25 x peak                3.0%     2.723%   2.707%   pass
worst of every cell, at 1.25 x peak        3.0%     2.723%   2.707%   pass
=========================================  =======  =======  =======  ======

Every part is within its share. The top's worst cells are spine rows at (267.3, 120.7) um
for VDD and (116.5, 121.0) um for VSS, in the middle of the spine and about 50 um from the
nearest bump of their rail, and the top grid at the slices' pins is 0.05 points inside its
share. This is the fourth grid that we estimated. With rows in the ends up to the die
corners the top was at 3.71% (VDD) and 3.66% (VSS). With the ends' rows stopped 60 um from
the spine it was 2.11% and 2.12%, and the worst top cells drew their current 5 um along M5
from the nearest M6 pair, because the slices' halo had cut the pairs along both spine
edges. With the edge pairs clear of the halo and the top's logic bounded per row region, the
top's cells were at 1.944% and 1.982% with caps of twice the placed share, and 1.975% and
1.982% with the caps of 4.5 times that the top's workload run requires. The trace of the
worst top cell's path put 59% of its drop in the M8 and M9 mesh between the bump and the
spine, which is at the kit's width and spacing limits, and 29% in M5 and its vias. The core's
M5 pairs were then widened from 0.12 um to 0.216 um, as over the SRAMs, which brought the
top's cells to 1.772% and 1.805% (*Tonasket-HSB design review*, B5). Global routing after
the clock tree then left 24 overflowed edges, against 139 before, and setup slack at sign-off
fell from 115.8 to 106.4 ps.

The whole sign-off runs give routed drops well below these estimates, as required. ``make
ir-compare`` holds each level's estimate to its routed figure, and ``make ir-picture`` maps
each level's worst rail with the routed worst points beside the estimate's
(``runs/ir_points.rst``). The README gives both figures.

Test
----

The block has full scan with chains of at most 500 flops, balanced by location and stitched
after the first global placement. Once the clock tree is built, each chain is walked again
with its own flops and its last flop kept: the flops of one clock leaf follow each other,
nearest first, and the leaves follow the order of the first walk. Neighbours on different
leaves see the skew between branches, which left a third of the top's flops with a hold
buffer on their scan input in release 1.1. The stitch report is written again with the new
order, which the scan flush follows. Scan flops have only an inverted output, so a chain
inverts at every flop. Each slice brings its own 18 chains to its ``scan_in`` and
``scan_out`` ports, and the top passes them to its own ports. The APB domain shifts on
``pclk`` in chains of its own, so no chain crosses a clock domain and no lockup latch is
needed. No chain ends on the first stage of a synchronizer.

================  ========  =================  ====================
``scan_in`` bits  Chains    Domain             Flops at most
================  ========  =================  ====================
18k+17 to 18k     18        slice k (0 to 3)   9,000 per slice
89 to 72          18        top, core          9,000
91 to 90          2         top, APB           1,000
================  ========  =================  ====================

The widths were fixed at the first synthesis. It gave 7,111 flops per slice at
``LANES = 3`` and 7,231 in the top's core domain, and each needs 15 chains of at most 500.
With 20% spare that makes 18. The APB domain's 87 flops need one chain and have two. The
top's ``scan_in`` and ``scan_out`` are therefore 92 bits wide.

In mode ``shift`` the chip's clock controller drives the shift clock into ``clk`` (named
``scan_clk`` in the constraints) and ``pclk`` shifts the APB chains. Every clock gate is
open while ``scan_en`` is high.

Our scan flush simulation shifts a pattern through every chain of the final netlists of
both levels (``make scan-flush``). It traces each chain first, so it also knows which
chains end inverted: the slice's chain 0 ends direct and its other 17 inverted, because
the number of flops decides the parity.

RTL freeze
----------

The RTL of both levels is frozen at commit 17801f3, the last change to ``rtl/``. From the
freeze on, an RTL change needs a reason from a report, a review finding or a failing test,
and its commit names it. CI then also runs coverage and mutants at both levels
(``make signoff-function``).

ECOs
----

Once a release is handed off its layout is frozen, and a later change of function comes as
an ECO on the routed top. The RTL, constraints and layout scripts of the frozen release stay
as they are, so that ``make`` still rebuilds its database and ``make signoff`` still signs
it off. Each ECO has a folder under ``eco/`` with the following:

* ``rtl.patch``, the change to the frozen RTL, and ``bench.patch``, the change to the
  reference model and the testbench. ``make eco-source`` applies both to a copy in
  ``build/eco/NAME/source/``, never in place. The patched bench adds directed cases for the
  change to existing runs, because the sign-off command takes at most twelve bench runs.
* ``eco.tcl``, the ECO itself: a script on a link to the routed top of the frozen release.
  It finds the existing registers, nets and gates by query (registers by their RTL names,
  gates by what they read), adds the new cells and connects them, places each new cell at
  the mean place of the cells that it shares a net with and legalizes only the new cells
  with every other cell locked. It stitches new flops into the nearest core-domain chain,
  removes the wires of every net whose pins changed, and routes again. Setup and hold are
  repaired on the extracted wires only where either misses the ECO margins of
  ``flow/settings_hsb_top.tcl``. It refills, reconnects the supplies and writes the database
  as ``11_eco``, from which ``flow/finish.tcl`` writes the DEF, netlist, parasitics and
  constraints, and the GDS is streamed as for any layout.

The patched RTL is synthesized with the project's synthesis script (``make eco-synth``), and
that netlist is the reference for equivalence. An ECO has its own sign-off configuration,
``signoff/hsb_top_NAME.toml``, which includes the locked limits of the top unchanged and
repeats the checks of ``signoff/hsb_top.toml`` below its own tables. Its ``[frozen]``
table holds ports, pins, pin order, outline, placement and the clock tree to the frozen
release's routed DEF, with only the ECO's new clock leaves and any removed cell under
``except``, and its goals bound the cells added, removed and moved. The record of the ECO
derives the bound on cells added from the function.

``make signoff`` builds and signs off the frozen release and then the ECO from one clean
checkout, and runs every own check on both (``RELEASE=1.0`` and ``RELEASE=1.1`` select the
top database that flat timing, scan flush, the four-state simulation, the targets, the
abstract check, the IR comparison and the hand-off read).

The first ECO, ``eco/vxlan_port2``, makes release 1.1. It adds ``VXLAN_PORT2`` (*Tonasket-HSB
interface*, Registers) in 101 cells:

=========================================================  =====
Part                                                       Cells
=========================================================  =====
sixteen scan flops and their three clock gates             19
next state of each flop (reset value or write data)        16
decode of offset 0x014, its enable and the reset inverse   6
write enable of the settings gate, gate enable             3
read select, 16 NOR2 legs and 16 ORs into ``core_rdata``   33
``core_error`` no longer set for 0x014                     1
second comparator: 16 XORs, OR tree, gate at the root      23
=========================================================  =====

The first port's comparator is an XOR a bit followed by an OR tree whose root also takes the
terms that stop VXLAN for other reasons (stop = other | mismatch). The ECO gates the root to
stop & (mismatch2 | other), which equals other | (mismatch & mismatch2), so a match on either
port takes VXLAN and the priority over Geneve is kept. Gating the root rather than each bit
keeps the second tree off the first one's path. In a trial that gated each bit, the worst
setup slack at SS fell from +98.4 ps to -66.8 ps. With the root gated, the flow's extracted
timing puts the descriptor paths through the comparator at +75.4 ps and the new read leg at
+60.4 ps, the worst of the design, so no repair was needed.

Known limits
------------

The releases keep the limits and weaknesses below. Each names the
record that shows it.

* The cell count is the one target that both releases miss. The final layout has 171,001
  cells in release 1.0 and 171,102 in release 1.1, against the plan's estimate of about
  111,000 (+54%). Synthesis is 8% over the plan and layout adds another 43%, nearly all
  buffers, and 23,614 of the top's final cells are buffers (Levels, clocks and modes gives
  the breakdown and its causes). Nothing was padded or cut to reach a count, and the plan's
  estimate was not changed (``runs/releases.rst``).
* The slice's inputs have a minimum input delay of 0 against the mean clock arrival,
  although every one is launched by a top register through spine wire. Hold repair
  therefore buffers the input paths, and 793 of the slice's 3,359 hold buffers lie behind
  its input pins. The slice's worst setup path (``hw_data[233]`` to
  ``u_bank.write_data[233]``, +20.5 ps at SS) runs through four hold buffers. Both releases
  leave it as it is, for a later area and power change (``runs/signoff_fourth.rst``).
* The bench checks the 8-cycle rule of a ``VXLAN_PORT2`` write only against the write's
  completion as the APB port sees it, so a value taken 12 to 16 cycles late would pass
  (``runs/eco_vxlan_port2.rst``).
* In the floorplan estimate the top grid at the slices' pins is only 0.05 points inside its
  1.9% share (1.848%), and the M8 and M9 mesh is already at the kit's width and spacing
  limits (IR budget, ``runs/signoff_fourth.rst``).
* The estimate's region caps rest on the top's workload run of commit 838eb44, in which the
  west end drew 4.0 times its placed share against a cap of 4.5 times (IR budget,
  ``runs/signoff_third.rst``).
* Some mutants survive. With the bench of release 1.4 the slice catches 25 of 30, one under
  its bar of 26, and the row stays open in ``signoff/pending``. Its five survivors change no
  slice output that the top can cause, and none was removed by a change to the design
  (``runs/mutants.rst``). A low-only read limit of 17 in place of 16 is seen only by the
  RTL's assertion, since no header that a walk takes holds byte 16 of a beat with 17 stored
  bytes (*Tonasket-HSB design review*, G1).
* The slice's scan inputs keep an ordinary port buffer, so their hold still rests on the
  tree's spread. Release 1.4 has 63 input hold buffers (28 data, 35 scan) against the goal
  of 80, and a placement at another density gave 37 (``runs/slice_boundary.rst``).
* Sign-off's DRC covers the windows that it draws, not the whole die. The SRAMs are black
  boxes in DRC and LVS, and their timing views are typical only (``runs/signoff_second.rst``).
* The scan flush is zero-delay and runs in shift mode only, so capture is not simulated.
  Flat timing checks setup and hold, not slew or capacitance (``runs/own_checks.rst``).
* Sign-off's own utilization figure for the slice (72.8%) counts cells over the core
  without the macros. The plan's figure, which the target check uses, counts cells, taps
  and macros (53.8% placed, ``runs/own_checks.rst``).
