Tonasket-HSB interface
======================

Tonasket-HSB takes the MAC's receive stream, parses every packet's header stack and
delivers one 512-bit metadata record per accepted packet, in arrival order, to the
match-action stage. This document gives what is seen at the ports and in the registers
of both levels, `hsb_top` and `hsb_slice`. Times are in cycles of `clk` unless a clock
is named. It covers releases 1.0 and 1.1. Release 1.1 adds the ``VXLAN_PORT2`` register
and its use in the outer pass, and the text marks each place where the two differ.

Top level ports
---------------

============================  =====  =====  =========  ===========================================
Port                          Dir    Width  Clock      Meaning
============================  =====  =====  =========  ===========================================
``clk``                       in     1                 core clock, 1.0 GHz
``rst_n``                     in     1                 core reset, active low, any phase to ``clk``
``pclk``                      in     1                 APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                   in     1                 APB reset, active low, any phase to ``pclk``
``rx_axis_tdata``             in     256    clk        ingress beat, byte 0 in bits 7:0
``rx_axis_tkeep``             in     32     clk        valid bytes of the last beat
``rx_axis_tlast``             in     1      clk        last beat of a packet
``rx_axis_tuser``             in     1      clk        MAC error, valid with ``tlast``
``rx_axis_tvalid``            in     1      clk        beat valid, no ready
``md_data``                   out    512    clk        metadata record
``md_valid``                  out    1      clk        record valid
``md_ready``                  in     1      clk        match-action stage takes the record
``apb_paddr``                 in     12     pclk       byte address
``apb_psel``                  in     1      pclk       select
``apb_penable``               in     1      pclk       access phase
``apb_pwrite``                in     1      pclk       write
``apb_pwdata``                in     32     pclk       write data
``apb_prdata``                out    32     pclk       read data
``apb_pready``                out    1      pclk       access done
``apb_pslverr``               out    1      pclk       access refused
``scan_en``                   in     1                 scan shift enable
``test_mode``                 in     1                 test mode, 0 in mission mode
``scan_in``                   in     N                 scan chain inputs (see the specification)
``scan_out``                  out    N                 scan chain outputs
============================  =====  =====  =========  ===========================================

Ingress stream
~~~~~~~~~~~~~~

A beat is taken in every cycle in which ``rx_axis_tvalid`` is high. The MAC keeps
``rx_axis_tvalid`` high from the first beat of a packet to its last, strips the FCS and
never stalls. ``rx_axis_tkeep`` is read on the last beat only and must be a contiguous
run of ones from bit 0; the packet length is 32 bytes per earlier beat plus the number of
ones in the last beat's ``tkeep``. A last beat with ``tkeep`` all zero adds no bytes.
``rx_axis_tuser`` is read with ``tlast`` and marks the record with a MAC error.

The first 256 bytes (8 beats) of each accepted packet are stored. Longer packets are
parsed from those bytes only.

A packet is at most 65,535 bytes (2,048 beats), the largest length that ``LENGTH``
holds, and far above any frame that the MAC passes. A longer packet still yields exactly
one record in order and leaves the packets after it unaffected, but its fields are not
specified.

A packet is dropped, with no record, when it starts while ``CTRL.RX_ENABLE`` is 0
(counted in ``RX_DROP_DISABLED``) or while no slice has a free slot (counted in
``RX_DROP_NOSLOT``). When both hold, it is counted in ``RX_DROP_DISABLED`` only. The
decision is made at the first beat and holds for the whole packet. Every other packet
yields exactly one record.

Metadata stream
~~~~~~~~~~~~~~~

``md_data`` and ``md_valid`` follow the AXI4-Stream rule: once ``md_valid`` is high it
stays high, and ``md_data`` stays unchanged, until a cycle with ``md_ready`` high.
Records leave in the order in which their packets' first beats arrived. ``md_ready`` may
stay low for any time. The retire stage then stops and up to 66 records wait in the block
(64 in the completion buffer, 2 in the output buffer). Dispatch stops, the slices stop
freeing slots, and later packets are dropped for lack of a slot.

Record layout
-------------

``md_data[255:0]`` is beat 0 and ``md_data[511:256]`` is beat 1 (``res_data`` of the
first and second slice beats). Bit numbers below are within the beat. A field that the
walk did not reach is zero. Offsets within the window count bytes from the tunnel
header offset (``TOFF``).

Beat 0, common part:

=========  ==============  ===============================================================
Bits       Field           Meaning
=========  ==============  ===============================================================
3:0        ``STATUS``      how the walk ended (table below)
5:4        ``TUNNEL``      0 none, 1 VXLAN, 2 Geneve, 3 SRv6
6          ``OUTER_V6``    outer EtherType is IPv6 (0x86DD)
7          ``MAC_ERR``     ``rx_axis_tuser`` was set on the last beat
23:8       ``LENGTH``      packet length in bytes
31:24      ``TOFF``        byte offset of the walk's first header in the packet
55:32      ``VNI``         VXLAN or Geneve VNI; for SRv6, bits 39:32 Segments Left,
                           47:40 Last Entry, 55:48 the routing header's Next Header
57:56      ``L3_TYPE``     inner L3: 0 none, 1 IPv4, 2 IPv6
59:58      ``VLANS``       inner VLAN tags seen (0 to 2)
64:60      ``STEPS``       headers walked (0 to 16)
71:65      ``L3_OFF``      inner L3 offset within the window
78:72      ``L4_OFF``      inner L4 offset within the window
79         reserved        zero
87:80      ``L4_PROTO``    IPv4 Protocol or the last IPv6 Next Header
95:88      ``TCP_FLAGS``   TCP flags byte (byte 13 of the TCP header)
111:96     ``SPORT``       inner L4 source port
127:112    ``DPORT``       inner L4 destination port
=========  ==============  ===============================================================

Beat 0, tunnel part (bits 255:128). For SRv6 it holds the active segment, bits 255:248
being its first byte on the wire. Otherwise:

=========  ==============  ===============================================================
Bits       Field           Meaning
=========  ==============  ===============================================================
175:128    ``DMAC``        inner destination MAC, first byte on the wire in bits 175:168
223:176    ``SMAC``        inner source MAC, first byte in bits 223:216
235:224    ``VLAN_ID``     VID of the first inner VLAN tag
251:236    ``ETYPE``       last inner EtherType
255:252    reserved        zero
=========  ==============  ===============================================================

Beat 1:

=========  ==============  ===============================================================
Bits       Field           Meaning
=========  ==============  ===============================================================
127:0      ``SRC_ADDR``    inner source address; IPv4 in bits 31:0
255:128    ``DST_ADDR``    inner destination address; IPv4 in bits 159:128
=========  ==============  ===============================================================

Addresses, ports, EtherTypes and VNIs are stored with their first byte on the wire in
the most significant position of the field.

Status codes
~~~~~~~~~~~~

====  ================  =======================================================================
Code  Name              The walk ended because
====  ================  =======================================================================
0     ``OK``            it reached a header that it does not parse further (TCP, UDP, or a
                        protocol, Next Header or EtherType that it does not know)
1     ``NOT_IP``        the outer EtherType is neither IPv4 nor IPv6; nothing is walked
2     ``FRAGMENT``      an IPv4 header with a nonzero fragment offset, or an IPv6 Fragment
                        header with a nonzero offset; no L4 header and, at the outer level,
                        no tunnel
3     ``WINDOW``        a header would end past ``TOFF`` + 128
4     ``TRUNCATED``     a header would end past the bytes stored for the packet
5     ``STEP_LIMIT``    the step limit (``ENGINE.STEP_LIMIT``, at most 16) was reached
6     ``MALFORMED``     IPv4 IHL below 5, an IP version that does not match the EtherType
                        or Next Header, Geneve version not 0, or SRv6 Segments Left greater
                        than Last Entry + 1
7     ``OPTIONS``       Geneve options end past the window
====  ================  =======================================================================

Codes 8 to 15 are not used.

Headers and the walk
--------------------

The outer pass in the top walks Ethernet, up to two VLAN tags (TPID 0x8100, or
``ENGINE.TPID2``), IPv4 or IPv6, and then:

* UDP with destination port ``VXLAN_PORT`` or ``VXLAN_PORT2`` (VXLAN) or ``GENEVE_PORT``
  (Geneve), if the tunnel is enabled in ``CTRL``: the walk starts at the tunnel header
  after UDP;
* an IPv6 routing header (Next Header 43, routing type 4) right after the IPv6 header, if
  SRv6 is enabled: the walk starts at the routing header;
* otherwise the packet is not tunneled, and the walk starts at the outer IP header, so
  the record's inner fields describe the outer L3 and L4 headers.

``VXLAN_PORT2`` is present from release 1.1. In release 1.0 only ``VXLAN_PORT`` marks
VXLAN. A release 1.1 block with both VXLAN ports equal behaves as release 1.0.

An outer IPv4 header with a nonzero fragment offset ends the outer pass with
``FRAGMENT``, ``TUNNEL`` 0 and no walk. An outer header that runs past the stored bytes
ends it with ``TRUNCATED``, and an outer IPv4 IHL below 5 with ``MALFORMED``.

The outer pass checks, in this order, that the stored bytes hold Ethernet and its tags,
the 20 fixed bytes of IPv4 (then IHL below 5 gives ``MALFORMED``), 4 x IHL bytes (then
a nonzero fragment offset gives ``FRAGMENT``), or the 40 bytes of IPv6, and then the
8 bytes of UDP when the protocol is 17 and the first 8 bytes of the routing header when
the Next Header is 43, whatever the ``CTRL`` enables. The outer IP version nibble is not
checked. ``OUTER_V6`` is set for an outer EtherType of 0x86DD once the stored bytes hold
Ethernet and its tags, even when the IPv6 header is cut short (``TRUNCATED``). When
either VXLAN port equals ``GENEVE_PORT`` and both tunnels are enabled, VXLAN is taken. A
tunnel that is disabled in ``CTRL`` matches no port. In the descriptor, ``TOFF`` is
0 when ``START`` is 0, ``L3_OFF`` is 14 + 4 x tags for an IP packet and 0 otherwise, and
``L4_OFF`` is set only for TCP or UDP after a whole IP header that is not a fragment. A
one-beat packet with ``tkeep`` all zero has ``STORED`` 0 and status ``TRUNCATED``.

The slice's walk takes one header per step:

======================  ==========================  ============================================
Header                  Length                      Next
======================  ==========================  ============================================
VXLAN                   8                           inner Ethernet
Geneve                  8 + 4 x Opt Len             by Protocol Type: 0x6558 Ethernet, 0x0800
                                                    IPv4, 0x86DD IPv6, else end ``OK``
SRv6 routing header     8 + 8 x Hdr Ext Len         by Next Header: 143 Ethernet, 4 IPv4,
                                                    41 IPv6, else end ``OK``
Ethernet                14                          by EtherType: VLAN, IPv4, IPv6, else ``OK``
VLAN tag                4                           by EtherType; a third tag ends ``OK``
IPv4                    4 x IHL                     fragment check, then 6 TCP, 17 UDP, else
                                                    ``OK``
IPv6                    40                          6 TCP, 17 UDP, 0, 43, 60 and 44 as below
IPv6 ext (0, 43, 60)    8 x (Hdr Ext Len + 1)       by Next Header, if enabled in ``ENGINE``
IPv6 fragment (44)      8                           offset nonzero: ``FRAGMENT``, else by Next
                                                    Header
TCP                     20                          end ``OK``
UDP                     8                           end ``OK``
======================  ==========================  ============================================

Offsets are 12 bits wide. Before a header is parsed, its end is compared with
``TOFF`` + 128 (``WINDOW``) and with the stored byte count (``TRUNCATED``); Geneve
options that end past the window give ``OPTIONS``. Each header taken counts one step.
When the step count reaches ``ENGINE.STEP_LIMIT`` with the walk not finished, it ends
with ``STEP_LIMIT``.

For SRv6, Segments Left (SL) up to Last Entry (LE) selects Segment List[SL] at
``TOFF`` + 8 + 16 x SL as the active segment. SL equal to LE + 1 is a reduced routing
header (RFC 8754, section 4.1.1): the active segment is the outer IPv6 destination
address, the 16 bytes just before the routing header. SL above LE + 1 ends the walk with
``MALFORMED``, with the routing header's fields recorded.

Walk details
~~~~~~~~~~~~

* Each header is first checked with its minimum size (IPv4 as 20 bytes, SRv6 routing
  header as 8, IPv6 extension headers as 8). When its end passes both the window end and
  the stored end, ``WINDOW`` is reported. The full length is then checked the same way,
  except that Geneve options that end past both the window end and the stored end give
  ``OPTIONS``.
* A header that passes the bounds check counts a step and has its fields recorded, even
  when it then ends the walk with ``MALFORMED`` or ``FRAGMENT``. A header that fails
  ``WINDOW``, ``TRUNCATED`` or ``OPTIONS`` is neither counted nor recorded.
* An SRv6 active segment that lies outside the routing header (2 x (SL + 1) greater
  than Hdr Ext Len, for SL up to LE) ends the walk with ``MALFORMED``. The routing
  header's fields are recorded and the active segment is zero.
* For SRv6, bits 255:128 of beat 0 always hold the active segment, so an inner Ethernet
  header after the routing header leaves ``DMAC``, ``SMAC``, ``VLAN_ID`` and ``ETYPE``
  unrecorded. ``VLANS`` still counts its tags.
* Inner VLAN tags match TPID 0x8100 or ``TPID2``. With ``INNER_VLAN`` clear, a VLAN
  EtherType ends the walk with ``OK``. When a third tag ends the walk, ``ETYPE`` is the
  second tag's EtherType.
* ``TPID2`` is compared before the IP EtherTypes, in the outer pass and in the walk. A
  ``TPID2`` of 0x0800 or 0x86DD therefore marks a VLAN tag, not an IP header.
* The engine settings are taken once per packet, when its walk starts.
* ``START`` values 6 and 7 act as 0. A ``STORED`` of 0 reads nothing.
* ``stat_event`` bit 6 pulses once in each cycle in which at least one lane read waited.
  The status bits pulse in the cycle of ``res_req``, for records with ``START`` 0 too.
  Bit 7 pulses in the cycle in which the output register holds beat 1.
* ``slot_free`` pulses as soon as the read of the window's last beat is issued, or right
  after the descriptor is taken when nothing needs reading.

Register map
------------

Registers are 32 bits wide at 4-byte aligned addresses. They live in the core domain.
Unused bits read as zero and ignore writes. An access to an address not listed
completes with ``apb_pslverr`` high and no effect. Counters wrap at 2\ :sup:`32`, and a
write of any value clears one.

=======  =====================  ======  ==========  ============================================
Offset   Name                   Access  Reset       Bits
=======  =====================  ======  ==========  ============================================
0x000    ``ID``                 RO      0x48534201  block identifier
0x004    ``CTRL``               RW      0x0000000F  0 RX_ENABLE, 1 VXLAN_EN, 2 GENEVE_EN,
                                                    3 SRV6_EN
0x008    ``VXLAN_PORT``         RW      0x000012B5  15:0 UDP port (4789)
0x00C    ``GENEVE_PORT``        RW      0x000017C1  15:0 UDP port (6081)
0x010    ``ENGINE``             RW      0x88A803D0  4:0 STEP_LIMIT (0 and values above 16
                                                    act as 16), 8:5 IPv6 extension enables
                                                    (5 Hop-by-Hop, 6 Routing, 7 Destination
                                                    Options, 8 Fragment), 9 INNER_VLAN,
                                                    31:16 TPID2
0x014    ``VXLAN_PORT2``        RW      0x00002118  15:0 UDP port (8472, the Linux VXLAN
                                                    default), from release 1.1
0x100    ``RX_PACKETS``         RC      0           packets accepted
0x104    ``RX_DROP_NOSLOT``     RC      0           packets dropped for lack of a slot
0x108    ``RX_DROP_DISABLED``   RC      0           packets dropped while RX_ENABLE is 0
0x10C    ``RX_CUT``             RC      0           packet tails discarded after a core reset
0x110    ``RX_MAC_ERRORS``      RC      0           packets with ``rx_axis_tuser`` set
0x114    ``MD_RECORDS``         RC      0           records taken at ``md_*``
0x118    ``ST_WINDOW``          RC      0           records with status ``WINDOW``
0x11C    ``ST_TRUNCATED``       RC      0           records with status ``TRUNCATED``
0x120    ``ST_STEP_LIMIT``      RC      0           records with status ``STEP_LIMIT``
0x124    ``ST_MALFORMED``       RC      0           records with status ``MALFORMED``
0x128    ``ST_FRAGMENT``        RC      0           records with status ``FRAGMENT``
0x12C    ``ST_OPTIONS``         RC      0           records with status ``OPTIONS``
0x130    ``BANK_WAITS``         RC      0           lane read cycles lost to ingress writes
0x134    ``MD_STALLS``          RC      0           cycles with ``md_valid`` high and
                                                    ``md_ready`` low
=======  =====================  ======  ==========  ============================================

``RX_PACKETS`` counts at the first beat, ``RX_CUT`` once per discarded tail at its last
beat, and ``RX_MAC_ERRORS`` accepted packets only. The ``ST_*`` counters count every
record, those with an outer-pass status included. Events reach the counters 1 to 3
cycles after the port activity, and an event in the cycle of a clearing write is lost.
For the ``ST_*`` counters the event is the slice finishing the record (its ``res_req``
pulse), before the record leaves on ``md_*``. For ``BANK_WAITS`` it is a lane read that
waited (``stat_event`` bit 6).
A write to ``ID`` is ignored without an error, and an unaligned address gives
``apb_pslverr``. In release 1.0 offset 0x014 is not decoded, so an access to it
completes with ``apb_pslverr`` high and no effect. Slot allocation and record grants both
start at slice 0 after reset.

RC: read-only, cleared by a write. A change to an RW register applies to packets whose
first beat comes at least 8 cycles after the write completes on the core side. That cycle
comes before ``apb_pready`` ends the write, so a packet whose first beat arrives after the
``pclk`` cycle in which ``apb_pready`` is high sees the new value. Packets already in the
block may be parsed with the old or the new value. One packet may also see the old
``TPID2`` in the outer pass and the new ``ENGINE`` in its slice.

APB access
~~~~~~~~~~

The APB side takes an access when ``apb_psel`` and ``apb_penable`` are both high and it
is idle. It passes the access to the core domain by a request and acknowledge handshake
and holds ``apb_pready`` low until the answer returns. With ``clk`` at 1.0 GHz and
``pclk`` at 100 MHz, ``apb_pready`` is high in the fifth cycle of the access phase, so
an access has four wait states and ends with ``apb_pready`` high for one cycle.
``apb_prdata`` is valid in that cycle for a read.

The APB side sees a core reset through a synchronizer, a few ``pclk`` cycles after it
begins and again after it ends. While the APB side sees the core in reset, every access
ends with ``apb_pready`` and ``apb_pslverr`` high, ``apb_prdata`` zero and no effect. An
access that begins in that time ends in the second cycle of its access phase. One that is
already waiting ends in the cycle after the APB side sees the reset.

A read that is waiting when the core enters reset ends in one of two ways. It returns its
value with ``apb_pslverr`` low when the core answered it before entering reset and the APB
side saw that answer before it saw the reset. Otherwise it ends with ``apb_pslverr`` high
and ``apb_prdata`` zero.

Slice ports
-----------

Every data and handshake port below is registered on both sides of the boundary. Cycle
numbers count from the cycle in which the driving side's output register holds the value.

====================  =====  =====  ==================================================================
Port                  Dir    Width  Meaning
====================  =====  =====  ==================================================================
``clk``               in     1      core clock, not registered
``rst_n``             in     1      synchronous reset, active low, from the top's reset synchronizer
``scan_en``           in     1      scan shift enable, not registered
``test_mode``         in     1      test mode, not registered
``scan_in``           in     S      the slice's own scan chains
``scan_out``          out    S
``hw_en``             in     1      header write
``hw_addr``           in     8      slot in bits 7:3, beat in bits 2:0
``hw_data``           in     256    beat; bits 127:0 to the low bank, 255:128 to the high bank
``desc_valid``        in     1      descriptor push
``desc_data``         in     128    descriptor
``desc_tag``          in     6      completion index of the descriptor
``desc_credit``       out    1      one-cycle pulse per descriptor taken out of the slice's FIFO
``res_req``           out    1      one-cycle pulse per finished record
``res_grant``         in     1      one-cycle grant of one record
``res_data``          out    256    record beat
``res_last``          out    1      high with the second beat
``res_tag``           out    6      completion index, with both beats
``slot_free``         out    1      one-cycle pulse: a slot's window has been read
``slot_free_id``      out    5      the freed slot
``cfg_step_limit``    in     5      ``ENGINE`` bits 4:0
``cfg_ipv6_ext``      in     4      ``ENGINE`` bits 8:5
``cfg_inner_vlan``    in     1      ``ENGINE`` bit 9
``cfg_tpid2``         in     16     ``ENGINE`` bits 31:16
``stat_event``        out    8      one-cycle pulses: 0 ``WINDOW``, 1 ``TRUNCATED``, 2 ``STEP_LIMIT``,
                                    3 ``MALFORMED``, 4 ``FRAGMENT``, 5 ``OPTIONS``, 6 bank wait,
                                    7 record sent
====================  =====  =====  ==================================================================

Descriptor
~~~~~~~~~~

=========  ===============  ==============================================================
Bits       Field            Meaning
=========  ===============  ==============================================================
1:0        ``SLICE``        slice that holds the packet
6:2        ``SLOT``         slot in that slice
15:7       ``STORED``       bytes stored in the slot, 1 to 256
31:16      ``LENGTH``       packet length in bytes
39:32      ``TOFF``         offset of the walk's first header. With ``START`` 3,
                            ``TOFF`` is 54, 58 or 62.
42:40      ``START``        first header: 0 none, 1 VXLAN, 2 Geneve, 3 SRv6 routing
                            header, 4 IPv4, 5 IPv6
44:43      ``TUNNEL``       record's ``TUNNEL``
45         ``OUTER_V6``     record's ``OUTER_V6``
46         ``MAC_ERR``      record's ``MAC_ERR``
50:47      ``STATUS``       outer pass status; with ``START`` 0 it is the record's status
55:51      reserved         zero
63:56      ``L3_OFF``       outer L3 offset
71:64      ``L4_OFF``       outer L4 offset, zero if none
127:72     reserved         zero
=========  ===============  ==============================================================

Credits
~~~~~~~

The top holds 4 credits per slice after reset, spends one on each ``desc_valid`` pulse
to that slice and gets one back on each ``desc_credit`` pulse. It never pushes without a
credit, so the slice's four-entry FIFO cannot overflow.

While its records wait for grants, a slice still takes at least four descriptors into its
FIFO and one more for each lane. It may take more, and the top does not rely on that.

Record grant
~~~~~~~~~~~~

The slice pulses ``res_req`` once for each record that it has finished and holds the
record until it is granted. The top counts the pulses of each slice, grants one slice at
a time while its count is nonzero, and takes one off the count with each grant. A grant
held in the top's ``res_grant`` register in cycle t is in the slice's input register in
cycle t + 1; the slice's output registers hold beat 0 in cycle t + 2 and beat 1, with
``res_last``, in cycle t + 3; the top's input registers hold them in cycles t + 3 and
t + 4. Grants to all slices together are at least 2 cycles apart. A slice sends records
in the order of its ``res_req`` pulses. Outside the two beats after a grant, ``res_data``,
``res_last`` and ``res_tag`` are zero.

Slots
~~~~~

The top gives a slot to a packet at its first beat and writes its beats at
``hw_addr = {slot, beat}``. The slot returns to the free list when the slice pulses
``slot_free`` for it, which it does once the lane has read the window. A slot is never
written between its allocation and its ``slot_free`` pulse other than by its packet.

Input spacing
~~~~~~~~~~~~~

The top keeps the least spacings below, and the slice is specified only for inputs that
keep them. Each figure counts the cycles from the first event to the second, both
numbered as for the ports above.

============================================================  ======
Spacing                                                       Cycles
============================================================  ======
last ``hw_en`` of a slot to the ``desc_valid`` of its packet  5
``slot_free`` pulse to the next ``hw_en`` of that slot        4
``res_req`` pulse to the ``res_grant`` of that record         3
============================================================  ======

After a reset the slice takes ``hw_en``, ``desc_valid`` and ``res_grant`` from the second
cycle in which ``rst_n`` is high, and ignores them in the first. The top drives none of
them before the third such cycle. The ``cfg_*`` inputs are registered in every cycle.

Meeting requests
----------------

Header bank
    An ingress write and a lane read of the same bank in one cycle: the write is done
    and the read waits a cycle (counted as a bank wait). A lane never reads a slot that
    is being written, because the descriptor follows the last beat.
Descriptor SRAMs
    A descriptor write and a dispatch read in one cycle: the write is done, the read
    waits.
Completion SRAMs
    A record write and a retire read in one cycle: the write is done, the read waits.
    A retire read never reads an entry before its record has been written, since the
    valid bit is set with the write.
Slice FIFO
    A push and a pop in one cycle both take effect.
Record grant
    Requests from several slices in one cycle: grants rotate round-robin from the slice
    after the last one granted.
Slot allocation
    A ``slot_free`` pulse and an allocation in one cycle: the allocation does not see
    the freed slot until the next cycle.
APB against a reset
    Described under APB access, and under Resets.

Resets
------

``rst_n`` and ``presetn`` are each sampled by a synchronizer of three flops of their own
clock, without asynchronous clear, so both the assertion and the release reach the logic
on a clock edge. Every flop that is reset has a synchronous reset. The data registers of
the APB handshake are not reset, because the handshake qualifies them.

Core reset alone (``rst_n``)
    All core state clears: slots are freed, queued descriptors, records and credits are
    discarded, counters and registers return to their reset values and ``md_valid`` goes
    low. A record on ``md_*`` that was not taken is lost. The ingress stage samples
    ``tvalid`` and ``tlast`` through the reset: the tail of a packet in progress when the
    reset ends is discarded up to its ``tlast`` and counted in ``RX_CUT``. Seen at the
    ports, the core is in reset from the fifth rising edge of ``clk`` at which ``rst_n``
    is sampled low (``md_valid`` is low after it) until the fourth rising edge at which
    ``rst_n`` is sampled high. A first beat sampled on that fourth edge, the first cycle
    after the reset, is taken when the cycle before was idle or a last beat. No ingress
    beat is taken and ``md_valid`` stays low while the core is in reset.
    The APB side answers every access with ``apb_pslverr`` from the time it sees the
    reset until it sees it end.
APB reset alone (``presetn``)
    The APB side's handshake state clears and ``apb_pready`` goes low. A request that the
    core side had taken is completed there and its answer is discarded. The core domain
    is not otherwise affected, and traffic continues. No access is taken while the APB
    side is in reset.
Both together
    Both sides clear as above.

``rst_n`` must be held low for at least 64 ``clk`` cycles and ``presetn`` for at least
4 ``pclk`` cycles, with ``pclk`` at 100 MHz. The derivation is in the specification.
