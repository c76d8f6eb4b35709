Sign-off of release 1.5
=======================

Release 1.5 mends a read answered as the core enters reset. The slice is release 1.4's,
and the top is laid out again from the mended RTL.

Cause and fix
-------------

The core side's answer register (``core_rdata``, ``core_error``) was cleared by the core
reset in the same cycle as ``core_ack`` fell. The APB side takes the answer on its
synchronized acknowledge and sees the core reset through a second synchronizer, so for up
to two ``pclk`` edges after the reset acted it could still see the old acknowledge and not
yet the reset. It then ended the access with ``apb_pready`` high, ``apb_pslverr`` low and
``apb_prdata`` zero. An unmapped address answered in that window also ended with
``apb_pslverr`` low, since the error bit was cleared with the data.

The answer register is now written only in the cycle that raises the acknowledge and has
no reset. A read answered before the reset returns its value, and every later access is
refused once the APB side sees the reset. The request side keeps its address and data
registers without reset, loaded only when the request has been down for a ``pclk`` cycle
and its acknowledge is seen down, so they hold while the core can still see the request,
across either reset. The top's crossing reasons in ``signoff/hsb_top.toml`` say this.

The bench gained two sweeps. At the end of the ``reset_core`` run, a core reset of 64
cycles falls 0 to 44 ``clk`` cycles after the first access edge of a read of
``VXLAN_PORT2`` holding 0xBEEF, at five ``pclk`` phases, and of the unmapped 0x018 once at
each offset. At the end of the ``reset_apb`` run, a ``presetn`` of 4 ``pclk`` cycles falls
across a write and a read of ``VXLAN_PORT2`` at 70 offsets. Both sweeps were run alone
(``tb/run.sh reset_core_sweep reset_apb_sweep``) on the RTL before and after the fix:

==========================================  ==========================  ==================
Sweep                                       Release 1.4 RTL             Release 1.5 RTL
==========================================  ==========================  ==================
core reset, 270 reads                       114 wrong (reset 7 to 25    none wrong
                                            cycles into the read)
``VXLAN_PORT2`` answered with its value     95 of 225                   190 of 225
``VXLAN_PORT2`` refused, zero data          35                          35
0x018 ended with ``apb_pslverr``            26 of 45                    45 of 45
``presetn``, 70 writes and 70 reads         pass                        pass
==========================================  ==========================  ==================

The ``presetn`` sweep passes on both, as the request side needed no change. In it every
write took effect, since the APB side takes the access before it sees its own reset.

The new layout
--------------

The top was laid out again from the mended RTL with release 1.4's floorplan, pin, grid
and stage scripts (``table.rst``). The slice's netlist, parasitics and DEF rebuilt from
release 1.4's RTL byte for byte, and its GDS differs only in the time stamps. Before the
closing run, sign-off runs of the top with ``--record`` (``--only
size,placement,routing,slack,exceptions,constrained``) wrote the new layout's figures to
``signoff.csv``: setup +114.1 ps, hold +13.3 ps, 18,194 synthesized cells, 557,060 um of
wire. The block's power figure stayed release 1.4's 70.816 mW, since a ``--only power``
run reads the top alone (21.452 mW) without a whole slice run beside it.

The closing run
---------------

``make signoff`` ran on a clean clone of commit dfec377 with an empty build folder and an
empty home folder, after ``scripts/install.sh``, alone on the machine (6 sign-off jobs, 4
layout threads). It ran from 11:56 to 13:48 UTC on 25 December (112 minutes), and
``make`` exited 0, since both verdicts are open rather than failed. The clone stood beside
the lock, so ``lock`` was judged at both levels. The rebuilt top's netlist and DEF equal
the recorded layout's byte for byte.

=============  ======================================================================
Configuration  Result
=============  ======================================================================
hsb_slice      ``SIGNOFF OPEN``, 28 passed, open: mutants (pending)
hsb_top        ``SIGNOFF OPEN``, 29 passed, open: levels (the slice is open)
=============  ======================================================================

The slice gave release 1.4's figures and the same mutant draw and survivors (4, 9, 20, 28,
29)::

    OPEN  mutants      1 of 2 items passed, 1806 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_mpps=333.4 synth_cells=25493 die_area_um2=14877 core_area_um2=11333
      cell_area_um2=5260.6 wire_length_um=3.9618e+05 power_mw=12.395 period_ns=1
      setup_slack_ns=0.030909 hold_slack_ns=0.010766 timed_endpoints=29742 exceptions=4
      excepted_endpoints=0
    SIGNOFF OPEN hsb_slice (not signed off): 28 passed; open: mutants; not applicable:
      frozen, antenna, rebuilt, levels, faults

The top passed every check but ``levels``. Its bench (16 items) ran the new sweeps on the
RTL, and ``gatesim`` ran them on both netlists. Its mutant draw caught 27 of 30 and 17 of
20 with release 1.4's survivors (5, 6, 9, 105, 106, 107)::

    PASS  crossings    8 of 8 items passed, 192 s
    PASS  bench        16 of 16 items passed, 331 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 2783 s
    PASS  drc          3 of 3 items passed, 3788 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail hsb_slice: build/signoff/hsb_slice/report.json says OPEN
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mpps=333.4 synth_cells=18194 die_area_um2=1.1706e+05 core_area_um2=89156
      cell_area_um2=4145 wire_length_um=5.5706e+05 power_mw=71.03 period_ns=1
      setup_slack_ns=0.11407 hold_slack_ns=0.013341 timed_endpoints=34582 exceptions=10
      excepted_endpoints=336 max_delays_ns=1
    SIGNOFF OPEN hsb_top (not signed off): 29 passed; open: levels; not applicable: frozen,
      antenna, rebuilt, faults

Top figures beside those: IR drop 0.662% (4.63 mV), register skew 28.8 ps, port registers
within 14.4 ps of the mean, 24,636 placed cells, coverage 100%. The block's power of
71.03 mW is the top's 21.45 mW and four slices of 12.39 mW, within the goal of 71.5 mW.

================  ==========================  ==========================
Top figure        Release 1.4                 Release 1.5
================  ==========================  ==========================
setup at SS       +86.8 ps                    +114.1 ps
hold at FF        +12.5 ps                    +13.3 ps
power (block)     70.82 mW                    71.03 mW
placed cells      23,950                      24,636
wire length       564,312 um                  557,060 um
static IR drop    0.662%                      0.662%
================  ==========================  ==========================

Own checks
----------

==================  ==========  ==========================================================
Check               Result      Figures
==================  ==========  ==========================================================
flat-timing         PASS        setup +45.4 ps at SS, hold +12.6 ps at FF between
                                registers; slice inputs change 36.7 ps after the edge at
                                FF (budget 30 ps)
scan-flush          PASS        18 of 18 chains (7,831 bits), 92 of 92 (39,371 bits)
fourstate-final     PASS        no unknown control output after reset
targets             PASS        placed utilization 53.52%, chains of 396 and 398 flops,
                                SLVT 7.3% and 7.0%
census              PASS        63 hold buffers behind the slice's inputs (28 data, 35
                                scan) against 80; block 144,136 cells (at most 154,000)
abstract-check      PASS        0.00 ps at SS and FF in both modes; LEF against the DEF
ir-estimate         PASS        slice 0.330%, top pins 1.837%, top cells 1.796%, at
                                1.25 x peak 2.707%
ir-compare          PASS        estimate over routed drop 1.82 (slice) and 2.50 (top)
handoff             PASS        18 files, manifest names commit dfec377
==================  ==========  ==========================================================

CI on a clean clone of commit c8f4513 with an empty home folder, alone on the machine,
passed ("15 passed, 0 failed") in 719 s.

What was not run
----------------

No release run (``--release``) was made: the slice's pending mutant draw fails its bars,
as release 1.4's release runs showed. The sweeps offset the reset in whole ``clk``
cycles at five ``pclk`` phases in a simulation without cell delays; a reset edge within
a ``clk`` cycle of a synchronizer's sampling edge, where it may resolve either way, is
covered only by the two outcomes that the sweep already meets at neighbouring offsets.
Release 1.5 is not signed off.
