Slice boundary
==============

Release 1.3 left the slice's boundary unsteady. Its input hold buffers went from 49 to 232
between small changes of the release, and earlier records show 56 to 302. Its worst setup
path at sign-off was +21.0 ps, against +37.4 ps in release 1.2. We read both from the
copy of release 1.3's closing build (commit 258b727), timed one corner at a time on the
routed slice with its own extraction, and from its sign-off report.

Causes
------

**The flow counted the port budgets from the wrong register.** Every port delay counts
from the register nearest the mean clock arrival, which ``at_mean_arrival`` picks when the
constraints are read. Each stage after the tree read them right after loading its
database, before the clock nets had any parasitics, and kept that choice through its
repairs and reports. On release 1.3's routed slice that choice was
``lanes[1].u_lane.u_fetch.window_beat[4].value[0]``, a lane register behind two gate
levels, whose clock arrives 8 ps before the mean at SS and 13 ps before it at FF. Read
again once the extraction was loaded, the same constraints pick
``lanes[2].u_lane.u_fetch.window_beat[3].value[87]`` (sign-off, one corner at a time, picks
``u_bank.return_data[43]``), and the port paths move by those amounts::

    path                                        as the flow read it   read after extraction
    desc_data[6] -> u_sched.incoming[4], FF hold      +17.2 ps              +24.3 ps
    res_data[75] output, SS setup                     +19.9 ps              +27.0 ps
    hw_data[72] -> u_bank.write_data[72], SS setup    +32.4 ps              +23.6 ps

So every layout repaired input hold against a reference 13 ps too early at FF and padded
inputs that sign-off would have passed, and it read the input setup paths 9 ps too well
and never repaired them. Which register the wireless timing picked changed with every
layout, and the count of input hold buffers with it.

**The input hold margin was smaller than the tree's spread.** With the right reference, a
data input whose register stands next to its pin has about 9 to 24 ps of hold at FF
before repair, against the repair's aim of 11 ps. The parts, for ``hw_data[150]`` on the
first trial below::

    30.0  input budget
    18.1  pin wire and port buffer (BUFx2, 15.7 ps)
   -25.7  capture clock late (159.9 ps) against the reference early (134.2 ps)
    -8.0  hold uncertainty
    -5.1  library hold time
     9.3  slack before repair, so one hold buffer (13.2 ps)

The clock term is the register's offset from the mean (+10 ps here) and the derate spread
of both clock paths (about 15 ps at FF), of which the timer credits nothing, since a port
delay's reference path gets no reconvergence credit. The tree places port registers
anywhere within about 8 to 18 ps of the mean from one layout to the next, so whether an
input gets a buffer is chance.

**The worst setup path was an input wire.** Sign-off's +21.0 ps was ``hw_data[72]`` into
``u_bank.write_data[72]``, whose register stood 115 um east of its pin, next to the lower
bank, behind the pin's BUFx2 and a BUFx2 repeater into 23 fF (129 ps of the 300 ps that
the slice keeps). The flow read it at +32.4 ps for the reason above and left it. The
flow's own worst, ``res_data[75]`` at +19.9 ps, was the same error the other way: its
register stands 6.5 um from the pin, clocked at 248.1 ps (late, behind
``u_result.u_data_gate``) against the early reference at 201.7 ps, with 119 ps of clock to
output on an SDFHx1, an INVx1 and the BUFx2 port buffer into 10 fF (67 ps). Read against
the right register it has +27.0 ps, and sign-off gives the result outputs +61.3 ps.

Fix
---

* Every stage after the tree reads the constraints again once its wires are timed
  (``read_port_budgets`` in ``flow/stage.tcl``): after the placement estimate at the tree,
  after the global-route estimate, and after each extraction, in the timing views too.
  The flow's setup then matches sign-off's to within about 3 ps, its repair sees the
  input wires, and it pads no input that meets hold.
* Each data input's port buffer is a delay cell, ``HB2xp67_ASAP7_75t_R`` (24 ps at FF
  into a register beside it, against 15 ps for a BUFx2, and of the same size), so that
  the input keeps about 10 ps beyond the tree's spread. Setup repair can still trade it
  for a faster buffer where an input has a long wire, and that wire gives the hold. The
  scan inputs keep the ordinary buffer, since their budget is 0 ps and the chain scripts
  follow scan paths through buffers and inverters only.

We tried and dropped three other ways:

* Registers at their pins. Pulling each data input's register to its pin after global
  placement (346 registers) shortened every input path, and the input hold buffers rose to
  384; the walk's paths lost 72 ps on global routes.
* An RVT BUFx2 as the port buffer. The placement and tree came out otherwise (skew 39.5 ps,
  port registers up to 18 ps from the mean) and the count was 235.
* An earlier clock for the input registers: every tree buffer that clocks only input
  registers took its SLVT cell. That gave 61 on one layout, but moved the registers only
  about 5 ps at FF (10 ps at SS), less than the tree's spread, and a layout with other
  port buffers kept them up to 12.6 ps behind the mean at FF, with 201 buffers.

Results
-------

Each column is a slice layout built from release 1.3's netlist with the flow named. Setup
and hold are sign-off's where a slack run was made, else the flow's last report (marked
flow). Register skew and port registers are the finished layout's clock report at SS (FF
in parentheses); input registers are the data input registers' offset from the register
mean at FF, mean and range.

==============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Figure                          release 1.3  constraints  registers    RVT BUFx2    SLVT tree    SLVT tree,   delay cells  delay cells,
                                             read again   at pins                                RVT BUFx2                 density 0.51
==============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
input hold buffers (data)       232 (193)    113 (80)     384 (346)    235 (198)    61 (27)      201 (165)    63 (28)      37 (9)
setup at SS (ps)                +21.0        +47.6        +31.9 flow   +16.7 flow   +45.5        +33.2 flow   +30.9        +0.3 flow
hold at FF (ps)                 +11.7        +10.7        +12.7 flow   +12.7 flow   +10.7        +12.6 flow   +10.8        +12.6 flow
register skew (ps)              24.9 (16.6)  24.6 (17.3)  28.5 (22.4)  39.5 (32.9)  28.8 (18.4)  37.8 (28.1)  44.2 (30.3)  43.2 (36.9)
port registers from mean (ps)   6.9 (7.4)    8.6 (6.5)    11.7 (8.3)   16.4 (18.1)  17.9 (8.2)   15.9 (13.7)  9.3 (8.1)    26.7 (20.0)
input registers at FF (ps)      +1.1         -0.3         n/a          n/a          -2.7         +3.1         +1.3         -1.0
input registers, range (ps)     -4.4, +5.0   -4.7, +2.9   n/a          n/a          -5.9, +2.1   -2.6, +12.6  -1.6, +5.2   -12.5, +20.0
cells (census)                  29,793       29,698       29,397       29,765       29,700       29,691       29,875       30,007
==============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The second column is commit cad561c and the seventh commit 1ad7f99; the others are trials
on top of these, in build folders of their own. The last column is commit 1ad7f99 with a
placement density of 0.51 in place of 0.5, which gave a different placement and a poor
tree (data input registers from 12.5 ps before to 20.0 ps after the mean at FF), and it
kept 9 hold buffers on data inputs. Release 1.3's setup and hold are its closing run's
sign-off figures, the others sign-off's ``slack`` runs on each layout
(``build/signoff/slice_slack_N``) where not marked flow. The scan inputs hold the rest of
each count, 28 to 39 buffers, since their budget is 0 ps.

A layout of commit 1ad7f99 with the tree's cluster diameter at 95 um in place of 100 um
came out the same to every figure, so it is not a column.

With the delay cells the worst setup path at sign-off is ``hw_en`` into the write gate's
enable, +30.9 ps, and the result outputs have +80.2 ps. The worst hold at FF is a scan
input, +10.8 ps. The routed layout has no router violation.

The write gate's enable comes straight from the ``hw_en`` pin, and the gate sits one buffer
below the root, so its clock (105.9 ps at SS) is 158.6 ps ahead of the reference register
(264.5 ps, late) from which the input's 700 ps count. Of the slice's 300 ps, that leaves
141.4 ps for 28 ps of pin, buffer and wire, the ICG's setup time of 52.5 ps and the 30 ps
uncertainty. The slack falls as the insertion below the gate grows: +47.6 ps on the first
layout (register mean 233.3 ps at SS) and +30.9 ps on the last (243.2 ps)::

    0.7000    0.9645 ^ input external delay
    0.0043    0.9688 ^ hw_en (in)
    0.0177    0.9864 ^ input29201/Y (BUFx12f_ASAP7_75t_SL)
    0.0061    0.9925 ^ u_bank.u_write_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
              1.1059 ^ u_bank.u_write_gate.u_icg/CLK (ICGx5_ASAP7_75t_L)
              1.0234   data required time

Top
---

The top was built again on the last slice (``make finish-top``), with the same change to
its own stages: its port budgets now also count from the register that sign-off takes.
Its sign-off ``slack`` run (``build/signoff/top_slack_1``) then read +86.8 ps of setup
and +8.8 ps of hold at FF, on ``rx_axis_tdata[187]`` into ``u_rx_ingress.in_data[187]``,
where the flow had read +12.6 ps. At FF alone, sign-off counts the ingress budgets from
another register than the flow does with both corners loaded, 3.8 ps later for these
inputs (1.2 ps in release 1.2). The top's ECO now repairs hold to +14.5 ps in place of
+12.5 ps (commit 336a177), and the second build is the result.

===================================  ============  ===============  ===============
Figure                               release 1.3   1ad7f99          336a177
===================================  ============  ===============  ===============
setup at SS, sign-off (ps)           +53.4         +86.8            +86.8
hold at FF, sign-off (ps)            +10.3         +8.8             +9.9
setup and hold, flow (ps)            +47.1, +12.7  +77.2, +12.6     +77.2, +14.6
hold buffers                         1,689         1,411            1,448
of them behind its input pins        1,211         769              778
register mean at SS (ps)             433.6         446.8            446.8
port registers from the mean (ps)    14.6          18.8             18.8
cells (census), block                24,052        23,823, 143,323  23,860, 143,360
flat setup at SS, hold at FF (ps)    +42.7, +12.6  +45.4, +12.6     +45.4, +12.6
slice inputs after the budget, FF    33.0          38.2             38.2
abstract check at SS                 5.06          5.05             5.05
===================================  ============  ===============  ===============

The second build still misses the specification's +10 ps of hold at FF by 0.1 ps, on
``rx_axis_tdata[111]`` into ``u_rx_ingress.in_data[111]`` (``build/signoff/top_slack_2``),
where the flow read +14.6 ps: the gap between the flow's reference and sign-off's at FF
grew to 4.7 ps with the new hold buffers. Repairing the ingress hold with the FF corner
alone loaded, as sign-off times it, is the next step; a larger margin only chases the gap.

Flat timing passes in both modes at both corners. The abstract check still fails at SS by
about 0.05 ps on a scan output (``scan_out[25]``, ``scan_out[51]`` in release 1.3), and
passes at FF and on the LEF.

Lane gate level
---------------

The lanes' two gate levels cost the slice 27 ps of insertion at SS (201.3 ps in release
1.2, 228.3 ps in release 1.3) and the top follows it (register mean 397.0 to 433.6 ps). On
release 1.3's slice, at SS, a lane register's clock passes the root, the lane gate
(36.3 ps), a BUFx12 that drives the lane's six sub-gates and registers (32.4 ps), the
window gate (26.3 ps) and two buffers. A one-gate branch passes the root, two buffers that
the builder added to match (47.3 and 24.5 ps), its gate and two buffers. The lane gate's
level is therefore the gate and the buffer after it, about 69 ps, and the builder balances
every other branch to it.

The gate could drive its sub-gates directly, which takes out the 32 ps buffer, and the
other branches would then need one buffer less before their gates, so the insertion would
fall by about 25 to 30 ps at SS, near release 1.2's figure. The builder offers no way to
leave one net in the middle of the tree unbuffered, and a tree edited after the build must
be balanced again by hand. The write gate's enable path above would gain as much, and the
top only where its own mean falls with the slices' (446.8 ps at SS on the new slice, which
put its register mean 13 ps later than in release 1.3). We made no change.

Not checked
-----------

* Whole sign-off of the new slice and top. The slice ran ``slack``, ``electrical`` and
  ``power``, the top ``slack`` alone. The scan flush, the four-state simulation and the
  top's targets were not run on the new netlists; the slice's targets pass (placed
  utilization 53.52%, SLVT 7.3%).
* The top's power and IR drop. The slice's power on the workload run
  (``build/signoff/slice_power_1``) is 12.395 mW, against 12.385 mW in release 1.3 and
  the goal of 12.5 mW.
* Only one layout tested the delay cells against a changed placement (density 0.51).
