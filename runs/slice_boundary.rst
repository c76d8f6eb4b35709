Slice boundary
==============

Release 1.3 left the slice's boundary unsteady. Its input hold buffers went from 49 to 232
between small changes of the release, and earlier records show 56 to 302. Its worst setup
path at sign-off was +21.0 ps, against +37.4 ps in release 1.2. We read both from the
copy of release 1.3's closing build (commit 258b727), in single-corner sessions on the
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
  The flow's port paths then match sign-off's to within about 2 ps, its repair sees the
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

With the delay cells the worst setup path at sign-off is ``hw_en`` into the write gate's
enable, +30.9 ps, and the result outputs have +80.2 ps. The worst hold at FF is a scan
input, +10.8 ps. The routed layout has no router violation.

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
be balanced again by hand. The top gains only where its own mean falls with the slices'.
We made no change.

Not checked
-----------

* Whole sign-off of the new slice and top (only ``slack`` and ``electrical`` ran), and the
  scan flush, four-state simulation and targets on the new netlists.
* Power on the workload run. The delay cells replace port buffers one for one.
