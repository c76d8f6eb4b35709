Surviving mutants
=================

The whole sign-off runs on the upright-bank layout (``signoff_second.rst``) drew 30 mutants
of every kind and 20 of control logic at each level. Both levels pass the bar: the slice
caught 27 of 30 and 18 of 20, the top 27 of 30 and 17 of 20. Each survivor was applied by
hand to every slice and lane of a scratch copy of the RTL, with counters on the internal
value it changes, and all twelve bench runs were repeated on it. Every mutant passed them.
The reasons follow, with the lines that hide each one. None of them shows an RTL fault, and
the RTL and the draw were left as they are.

The ``reset_core`` run has since gained six core resets that reach the lanes in mid-walk,
and the malformed and short-frame runs two outer headers and one packet that the top's
coverage had missed. Mutants were run again at both levels on that bench. The draw, the
figures and the survivors are the same as above.

Release 1.2's closing run (``signoff_sixth.rst``) drew from the new netlists. The top caught
27 of 30 and 17 of 20 with the same six survivors. The slice caught 26 of 30 and 18 of 20:
the five survivors above and a new one, number 17, within the bar of 85%. Sign-off's
analysis of what that mutant changes left an empty log in the closing run
(``mutants/proofs/spread17.log``), so it stayed a survivor. In the slice's release run on
the same tree the same analysis ended in 6 seconds with "Property proved", and set it aside
("27 of 30 caught (0 others proved equivalent, 1 set aside)"). The bench is locked in this
release and was not changed for it; the reason below was worked out from the RTL, and the
mutant was not applied by hand to a scratch copy.

Slice
-----

=======  =======  ================================================  ========================
Number   Draw     Change                                            Why the ports never see it
=======  =======  ================================================  ========================
4        all      ``hsb_lane_fetch.v:205``, the last partial        see (a)
                  beat's byte mask lost
17       all      ``hsb_lane_walk.v:163``, bit 0 of                 see (j)
                  ``vlans_after`` stuck at 0 (release 1.2)
26       all      ``hsb_result_mux.v:80``, ``send`` without the     see (b)
                  order count check
27       all      ``hsb_lane_walk.v:330``, a status constant bit    see (c)
                  inverted at walk start
94       control  ``hsb_lane_walk.v:356``, ``step_valid`` not       see (d)
                  reset
98       control  ``hsb_lane_walk.v:339``, ``ending`` stuck at 1    see (c)
=======  =======  ================================================  ========================

Top
---

=======  =======  ================================================  ========================
Number   Draw     Change                                            Why the ports never see it
=======  =======  ================================================  ========================
5        all      ``hsb_lane_fetch.v:205``, a constant bit in the   see (a)
                  last-beat compare
6        all      ``hsb_hdr_bank.v:71``, the lower bound of the     see (e)
                  grant index
9        all      ``hsb_lane_sched.v:94``, one bit of the stored    see (f)
                  count stuck at 1 in one queue entry
104      control  ``hsb_retire.v:78``, output load on every free    see (g)
                  cycle
105      control  ``hsb_apb_regs.v:57``, idle while a request is    see (h)
                  up
109      control  ``hsb_lane_walk.v:77``, ``walk_init`` whenever    see (i)
                  the walk is free
=======  =======  ================================================  ========================

Reasons
-------

(a) Bytes past the stored count do reach the window registers (543 times in one lane of
    one run), but the walk accepts a header only after its minimum size and full length
    pass the stored-end check (``hsb_lane_walk.v:140-144``), and the status order at lines
    222-240 settles on the bounds before a header byte is used. Every field that
    ``hsb_lane_extract.v`` takes lies inside its own header. The mask is kept as the
    defence of *Tonasket-HSB design review*, D3.

(b) The two differ only when a grant meets a zero order count. The top grants a slice only
    while its count of ``res_req`` pulses is above zero (``hsb_complete.v:101-113``), and
    each pulse follows the announce that raised the count. The RTL assertion at
    ``hsb_result_mux.v:213`` checks the rule in every run.

(c) ``status`` changes only during a walk. Every walk leaves its walking state on
    ``ending``, where ``status <= end_status`` always runs (lines 276-279 and 338), and
    ``status`` is read only once the walk is done.

(d) With ``reset_n`` kept from line 356, ``step_valid`` follows ``walking && taken`` in
    reset, so it stays high for one more cycle when the reset reaches a lane in mid-walk.
    It feeds only the write enables of ``hsb_lane_extract.v`` (lines 72-82). The extra
    writes land in the field registers of the abandoned record, and every field group is
    loaded again at the next ``record_init`` (lines 93-226), which is that lane's
    ``walk_init``. That needs a descriptor, which comes at least ``D + 4`` cycles after a
    packet's last beat, so ``step_valid`` is low long before. A record reaches ``res_data``
    only from a lane that has announced it (``hsb_result_mux.v:56-66``), and the announce
    state and order queue are cleared by the reset. The ``reset_core`` run now resets every
    lane in mid-walk at least twice. Applied by hand to every lane, the mutant gave that
    extra cycle in each of the twelve lanes and passed all twelve runs. So did a stronger
    form that keeps ``step_valid`` at its value through the whole 64-cycle reset.

(e) The mutated constant is the lower bound of a dynamic index, ``candidate >= -1`` for
    ``>= 0``. ``candidate`` is a remainder modulo three (line 66) and never negative, so the
    mutant is equivalent.

(f) Every header length, the window end and the tunnel offset are even, so stored counts
    ``S`` and ``S + 1`` give the same decision at every bound compare (lines 114-144). The
    remaining effect is one more bank read when ``S`` is a multiple of 32, which changes
    only the cycle at which a slot is freed, and the interface fixes no such cycle.

(g) The mutant changes ``md_data`` only in cycles with ``md_valid`` low, which happen after
    a core reset that cuts a stall, because ``md_data`` has no reset. The bench now holds
    ``md_ready`` low across every other mid-traffic core reset (commit af0162e), which
    reaches that state, but the interface says nothing of ``md_data`` while ``md_valid``
    is low, as AXI4-Stream does not. A check there would tie the design to a rule that the
    contract does not make, so none was added.

(h) ``request`` is high only during the same access (lines 68-71), and APB holds
    ``paddr``, ``pwrite`` and ``pwdata`` until ``pready``, so the request registers reload
    the same values (1,735 times in one run).

(i) The extra pulses reload registers that the real start reloads anyway (lines 304-342
    and ``record_init``), and the fetch reacts to ``walk_init`` only when its window is
    already ready (``hsb_lane_fetch.v:131-133``).

(j) ``vlans`` counts the VLAN headers taken in one walk and is cleared at ``walk_init``
    (lines 328 and 337). A header becomes a VLAN only while ``vlan_allowed`` holds
    (line 177), which is false once ``vlans_after`` is 2, so the walk is at a VLAN header
    only with ``vlans`` at 0 or 1, and ``vlans`` never passes 2. ``vlans_after`` therefore
    stays within 0 to 2, and the mutant, which reads 3 as 2, differs from the RTL only in a
    state that no walk reaches. Sign-off's own proof of equivalent mutants did not settle
    it.

Sign-off draws each mutant in one instance. The scratch copies mutated every instance.

Release 1.3
-----------

The slice's closing run of release 1.3 (``signoff_seventh.rst``) caught 24 of 30 and 17 of
20 mutants, one of them proved equivalent and redrawn. The bar of the first draw is 26, so
the row ``hsb_slice:mutants:all`` stays open in ``signoff/pending``. Four survivors are
release 1.2's (4, 28, 29 and 94, 99 as 4, 26, 27, 94, 98 above, and 18 as 17). An earlier
run of the same RTL on a wider slice had proved 18 equivalent and caught 25. The three new
survivors are terms of the lanes' new clock gates:

=======  =======  ================================================  ========================
Number   Draw     Change                                            Why the ports never see it
=======  =======  ================================================  ========================
9        all      ``hsb_lane.v:88``, the lane gate's reset term     see (k)
                  lost
20       all      ``hsb_lane_walk.v:81``, ``busy`` without the      see (l)
                  drain state
101      control  ``hsb_lane_walk.v:81``, ``busy`` always high      see (m)
=======  =======  ================================================  ========================

(k) Without the term the lane's gate opens in reset only while the lane is not idle. An
    idle lane's state registers already hold their reset values, and the counters of the
    fetch (``read_beat``, ``reads_left``, ``returns_left``, ``return_index``) are loaded
    again by the next assignment before any of them is used, since a read request and a
    return need the load state. No output changes in two-state simulation. The term is
    needed for a start from unknown values, which the four-state run covers and the mutant
    run does not simulate. Sign-off's proof read the mutant as unequal in its first cycle.

(l) The walk drains for one cycle between its walk and done states, and in that cycle the
    fetch is still in its busy state, which holds the gate open by itself
    (``hsb_lane_fetch.v``, the front state leaves busy on ``window_done``). Sign-off's proof
    stopped undecided at its frame limit.

(m) A gate held open changes power only. The review's ungated copies of every lane matched
    the RTL on every cycle of all twelve bench runs (*Tonasket-HSB design review*, G2).

Survivor 4 gained a second effect in release 1.3: on a low-only read the upper half of the
read data holds an older word, and without the mask that word reaches the window past the
stored end, where no walk reads it (reason (a)). The assertion that the review asked for
(G1) fails on such a mask in simulation, but the mutant run reads the RTL without
assertions. The review found one gap of the bench that no drawn mutant shows: a low-only
limit of 17 bytes in place of 16 passes every run, since no packet has a header field
ending on byte 16 of a last beat of 17 stored bytes. The locked bench needs such a packet.

The top's closing run caught 27 of 30 and 17 of 20, within both bars. Its survivors 5, 6
and 9 and the control survivors 105 and 107 are release 1.2's 5, 6, 9, 104 and 105 above.
Survivor 106 is new: ``hsb_lane.v:88``, the fetch's ``!idle`` term of the lane gate's enable
lost in lane 1 of slice 3. The gate then stays shut while that lane loads its window with
no descriptor waiting and its walk free, so its reads and returns would be lost. The bench
most likely passes because that lane, in that slice, works only while the queue holds
another descriptor, which keeps the gate open; this reading was not checked in simulation. It is listed as
a weakness of the bench: a test that sends a packet to a lane other than 0 with no further
descriptor behind it, so that the lane fetches with the scheduler's queue empty.

Release 1.4
-----------

The bench gained three tests for release 1.4, and mutants and coverage ran again at both
levels on it. The RTL is unchanged, so the draw is release 1.3's. Each new test was checked
against a scratch copy of the RTL outside the repository, with the change in every slice and
lane, and for 106 in one lane at a time. The real RTL passes all twelve runs in 24.7 s.

* Stored-end packets (commit 468ed91): inner IPv4 and IPv6 headers whose destination address
  ends on the last stored byte, 16 and 18 bytes into a partly filled last beat, and the same
  with one byte more. They go to every lane through the malformed run's lane set.
* Lone upper lanes (commit 97b6ccf): in the smoke run, lanes 1 and 2 of every slice fetch a
  packet with the scheduler's queue empty, behind long walks that hold the lower lanes. This
  closes the gap that release 1.3 named for survivor 106, a lane gate without its fetch term.
* Beats in reset (commit d799e14): the slice port checker holds ``res_data``, ``res_last``
  and ``res_tag`` at zero outside the two cycles after a grant in every cycle, resets and the
  first cycle after each included.

Review finding G1 is only partly testable. With the low-only limit at 18 the malformed run
fails (``DST_ADDR`` of "ipv4 to 18 bytes into the last beat"). With the limit at 17 every run
passes, and no port test can fail on it. Every header starts and ends on an even offset, so
a header that holds byte 16 of a beat with 17 stored bytes ends past the stored count. The
walk records no field of such a header, and the length bytes that it reads first lie inside
the header's minimum size, before byte 16. A limit below 16 only clocks the upper SRAM on
more reads.

A lane gate without its fetch term fails the smoke run in each of the eight upper lanes,
lane 1 of slice 3 among them, with records missing or wrong. Survivor 106 itself is another
change, though. It holds ``idle`` at 0 where the gate's enable reads it, so ``!idle`` is 1 and
that lane's gate never closes, which changes power only (reason (m)). Release 1.3's record
read it as the term lost, and the top's run on the new bench keeps it as a survivor.

The other survivors still pass every run of the new bench on the scratch copy, from a start
of all ones as sign-off runs them and, for 9, 20, 94 and 101, from a random start too. For
the proofs that found a difference (slice 9 in frame 0, 101 in frame 1 and 28 in frame 2),
two slices, one of them mutated, ran on the same unconstrained inputs with random resets
for 20,000 cycles from a start of zeros and one of ones. No slice output differed for 9 or
101. For 28 only ``res_last`` differed, after a grant with no record waiting, which the top
never gives. The proof compares 604 points and the slice has 297 output bits, so its
difference for 9 and 101 lies at a point inside the slice.

=======  =======  ================================================  =========================
Number   Level    Change                                            Reason, and proof log
=======  =======  ================================================  =========================
4        slice    last partial beat's byte mask lost                (a), proof4.log: no
                                                                    difference in 6 frames
5        top      the same mask, by the last-return compare         (a), proof5.log empty
9        slice    lane gate's reset term                            (k), proof9.log: frame 0
18       slice    ``vlans_after[0]`` stuck at 0                     (j), proved in this run
20       slice    ``busy`` without the drain state                  (l), proof20.log: 7 frames
28       slice    ``send`` without the order count check            (b), proof28.log: frame 2
29       slice    status constant bit at walk start                 (c), proof29.log: 7 frames
94       slice    ``step_valid`` not reset                          (d), proof94.log: 7 frames
99       slice    ``ending`` stuck at 1 for ``status``              (c), proof99.log: 7 frames
101      slice    ``busy`` always high                              (m), proof101.log: frame 1
6        top      a constant of the bank's grant index              (e), proof6.log empty
9        top      a stored-count bit stuck at 1 in one queue entry  (f), proof9.log empty
105      top      output load on every free cycle                   (g), proof105.log empty
106      top      lane gate held open by ``idle`` at 0              (m), proof106.log empty
107      top      APB idle while a request is up                    (h), proof107.log empty
=======  =======  ================================================  =========================

The proof logs are those of the release 1.3 closing runs of each level, and "7 frames" means
that the proof stopped at its frame limit with no output failed. In every reachable state the
fetch is busy while the walk drains (20), and an idle lane holds its reset state (9). The
interface lets no walk read past the stored end, since a header's minimum size is checked
against the stored count before any of its bytes is used and its full length before any
field is recorded, so no test can show survivor 4 either. The
scratch copies of 105 and 107, which are top logic, were not simulated, and neither was
106 as sign-off applies it.

Sign-off's run of the slice on the new bench (``signoff run signoff/hsb_slice.toml --only
design,bench,coverage,mutants``) drew the same mutants. It covered 403 of 403 lines and 162
of 162 branches and caught 25 of 30 and 17 of 20::

    OPEN  mutants      1 of 2 items passed, 461 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Survivor 18 was proved equivalent in this run and replaced by 31, which the bench caught.
On the same RTL its proof had stopped at the frame limit in release 1.3, so that figure moved
with the proof and not with the bench. The survivors left are 4, 9, 20, 28 and 29, one over
what the bar allows, and the row stays open in ``signoff/pending``. None of them changes a
slice output that the top can cause, so no test of the bench can close it.

The top's run on the new bench (``signoff run signoff/hsb_top.toml --only
design,bench,coverage,mutants``) drew the same mutants. It covered 938 of 938 lines and 359 of
359 branches and passed both bars with the same six survivors as release 1.3::

    PASS  mutants      2 of 2 items passed, 827 s

=========  ===========================  ===========================
Draw       Release 1.3 closing runs     Release 1.4 bench
=========  ===========================  ===========================
slice all  24 of 30                     25 of 30 (18 proved)
slice ctl  17 of 20                     17 of 20
top all    27 of 30                     27 of 30
top ctl    17 of 20                     17 of 20
=========  ===========================  ===========================

After the closing run of release 1.4
------------------------------------

Two survivors were read again against what a run could still vary: the start state, and the
top's grants.

* Survivor 9 (the lane gate's reset term) was read from any start, not only from reachable
  states. Without the term the lane's clock still runs during reset whenever the lane's
  fetch is busy, a slot return is pending, the walk is busy or a descriptor waits. It stops
  only with the fetch idle and no return pending, the walk free and no step valid, which
  are those registers' reset values. The lane's other registers are loaded before they are
  read: the fetch's read counters (which also have a reset) and descriptor fields at the
  assignment, its window beats cleared in the accept cycle, the walk's registers and
  settings at the walk's start, and the record's groups at the record's start. Before the
  assignment the counters reach only the read address, which the bank takes only with a
  request. A lane whose gate stays closed through reset thus behaves as from its reset
  state, so no start, random or not, lets a port show the change. Runs with other random
  starts were therefore not added.
* Survivor 28 (``send`` without its order count) acts only on a grant with no record
  waiting. *Tonasket-HSB interface*, section Record grant, has the top grant a slice only
  while its count of the slice's requests is nonzero. The top's core reset and each slice's
  reset are registered from the same synchronizer output in the same cycle, so no grant
  crosses a reset that only one side sees. A test with such a grant would test a case that
  the interface rules out.

A run of the slice's mutants with ``patience = 4`` in a scratch copy of its configuration
drew the same 30 and caught the same 25. Its equivalence proofs still ran under a CPU
limit of 20 s and the spreading analyses under 15 s. The proofs of 4, 20 and 29 stop at
their limit of 8 time frames within 0.11 s, not at their time, so a longer time-out would
not decide them.

The release runs on the closing run's tree (``signoff_eighth.rst``) drew the same mutants.
