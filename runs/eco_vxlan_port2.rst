ECO of release 1.1: VXLAN_PORT2
===============================

Release 1.1 adds a second VXLAN destination port, ``VXLAN_PORT2`` at offset 0x014 (reset
8472), by a functional ECO on the routed top of release 1.0 (``eco/vxlan_port2/``). The
slices are untouched. The figures below come from the ECO run of commit fe006c1 on the
working build and from its whole sign-off run (``signoff run
signoff/hsb_top_vxlan_port2.toml --record``, recorded at commit 7ef1c48). The clean
``make signoff`` that gave the README's figures is in ``signoff_fifth.rst``.

Netlist difference
------------------

The patched RTL, synthesized with the project's script, has 18,091 cells against 18,031
(7,247 registers against 7,231). The 16 new registers are ``u_core_regs.vxlan_port2[15:0]``,
behind three clock gates that synthesis inferred on the settings clock, as for
``VXLAN_PORT``. No other register changed name. The next-state functions that change are the
new register's, ``core_rdata[15:0]`` (a read of 0x014), ``core_error`` (0x014 no longer an
error), the settings gate's enable (a write of 0x014), and every descriptor bit that the
outer pass's VXLAN decision reaches. Synthesis shares the new read leg and decode with the old
logic, so its net growth of 60 cells is no measure of an ECO that must leave every other cell
in place.

Cells added, removed and resized
--------------------------------

The script adds 101 cells and removes none (the part table is in *Tonasket-HSB
specification*, ECOs). Sign-off's ``frozen`` check counts the same:

===============  =====  ===============================================================
Figure           Value  Note
===============  =====  ===============================================================
cells_added      101    19 clock leaves (16 flops, 3 gates) under ``frozen.except``
cells_removed    0
cells_resized    0
cells_moved      0      every start cell locked while the new ones were legalized
nets_rerouted    199    172 nets had pins changed by the script; the router moved 27 more
===============  =====  ===============================================================

The goal on cells added is 101, the sum of the parts: the new register and its gates (19),
its next state (16), the decode (6), the two enables (3), the read leg (33), the error bit
(1) and the second comparator (23). The routed ECO met setup and hold within the margins, so
the repair step did not run and added nothing. The new flops joined chain ``scan_in[80]``
(397 flops before, 413 after) between ``u_core_regs.g_slice[1].slice_tpid[2]`` and its
successor, 1 um from the flops' centre.

Timing and IR before and after
------------------------------

==========================================  ================  ================
Figure                                      Release 1.0       Release 1.1
==========================================  ================  ================
setup at SS, flow's extracted timing        +98.4 ps          +60.4 ps
hold at FF, flow's extracted timing         +14.2 ps          +13.3 ps
setup at SS, sign-off (``func``)            +106.4 ps         +82.7 ps
hold at FF, sign-off (both modes)           +13.7 ps          +12.6 ps
setup in ``shift`` at SS, sign-off          +414.2 ps         +414.2 ps
flat timing, setup SS / hold FF             +39.8 / +14.2 ps  +39.8 / +13.3 ps
static IR drop at peak, VDD / VSS           0.615% / 0.681%   0.615% / 0.681%
power on the workload run                   73.50 mW          73.50 mW
wire length                                 562,287 um        564,347 um
cells (without macros)                      41,989            42,090
==========================================  ================  ================

The worst setup path of release 1.1 is the new read leg, ``u_core_regs.access_addr[5]`` to
``u_core_regs.core_rdata[2]`` (+82.7 ps at sign-off), followed by the outer pass's
descriptor bits through the gated comparator root (+75.4 ps in the flow). The worst hold
path moved to ``u_complete.g_slice[0].tag[5]`` into the scan input of
``u_core_regs.tpid2[3]`` (+12.6 ps at FF), whose clock net gained the three new gates.

Sign-off of the ECO configuration
---------------------------------

::

    PASS  equiv        6 of 6 items passed, 70 s
    PASS  frozen       7 of 7 items passed, 226 s
            note: clock_tree: frozen.except allows 19 changes
    PASS  rtl          7 of 7 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 2124 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS hsb_top_vxlan_port2: 30 passed; not applicable: antenna, rebuilt, faults, record

Coverage on the patched RTL is 100% of 930 lines and 355 branches; mutants were caught 27
of 30 and 17 of 20, as on release 1.0. ``rtl`` rests 5 of 24,766 compare points on random
runs (``u_rx_ingress.end_keep``), as on release 1.0. Our own checks on the ECO layout all
passed: flat timing, scan flush (92 of 92 chains, chain 80 at 413 flops), four-state on
the ECO netlist, targets (longest chain 413, SLVT 5.9% of the final cells), the IR
comparison (estimate 2.44 times the routed drop) and the abstract check (largest difference
1.56 ps at SS, 0.59 ps at FF).

What failed on the way
----------------------

* The first script gated each of the sixteen mismatch bits of the first comparator with the
  second one's result. The path from ``select_word`` through the new OR tree (one OR4 drove
  all sixteen gates, 119 ps) into the old tree took the worst setup slack from +98.4 ps to
  -66.8 ps, and the repair step then resized 11 existing buffers to reach +1.8 ps. The
  script now finds the old tree's root and gates it once, with the tree's other terms
  (``stop & (mismatch2 | other)``); no repair is needed.
* ``frozen`` failed on ``clock_tree`` with three added cells: the new clock gates had the
  script's own names. They are now named ``u_core_regs.vxlan_port2_gate_N`` and fall under
  the one ``except`` entry with the flops.
* ``design`` failed on the patched bench with 14 runs, above the command's 12. The new
  cases now run at the end of the ``regs`` and ``reset_core`` runs, so the run list is
  release 1.0's.
* On this machine ``make ir-estimate`` had no SciPy until ``scripts/install.sh`` ran, and
  ``scripts/preflight.sh`` failed on it as intended.

Known weaknesses of the bench for this change: the 8-cycle rule is checked only against
the write's completion as seen at the APB port, so a value taken 12 to 16 cycles late would
pass; each mid-traffic change is tried at one phase of ``pclk``; an access to 0x014 during a
core reset is covered only by the common refusal path on other addresses.
