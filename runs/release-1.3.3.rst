Release 1.3.3: a reply cut by a late reset, and the reset bounds timed (clean-signoff-8)
=========================================================================================

Release 1.3.2 still let a core reset clear a served APB reply, and two
bounds of the interface specification (section Resets) were not timed on
the paths that carry them. Release 1.3.3 mends both. The partition is
unchanged, and the top's layout is the functional ECO on release 1.3's
routed top, extended by this release's edits.

Cause
-----

* Reply data. The core's registers take ``core_rst_n`` synchronously from
  the synchronizer's output, which its flops' clear drives low at any time,
  so a register takes the fall at the first or the second core edge after
  it. For the edge between, ``capture = (state == CORE_IDLE) && armed &&
  req_sync`` could come from a ``state`` that had taken the reset and an
  ``armed`` that had not. ``link_rsp_data`` was then cleared at the second
  edge, while the APB end, which sees ``link_ack`` and the core alive
  through its synchronizers, still took it: OKAY with 0. Giving the reply no
  reset (release 1.3.2) did not protect it from its own load enable.
* Timing. OpenSTA and OpenROAD follow a flop's asynchronous clear and
  preset arcs only once ``sta_preset_clear_arcs_enabled`` is set, and no SDC
  set it. The bound from ``core_rst_n`` to the memory-controller outputs
  therefore timed only the path through the reset mux's port input, and the
  bound from ``presetn`` to ``apb_pready`` had been taken out as matching no
  path. The constraints, the README and the run record of 1.3.2 said that
  the timers follow no clear at all, which was wrong.

The same class was looked for at every register without a reset whose value
another domain or a port takes. ``link_rsp_refused`` and the BIST fail
flags load at the edge at which ``link_ack`` or done rises; a load at the
second edge needs ``acc_valid`` and ``acc_done``, which both have a reset, or
a BIST start that the sequencer gives only from idle, so it is never
acknowledged or reloads the flags held. Gating them would let the flag and
its acknowledge take the reset at different edges, so they stay as they
were. The APB side's registers take ``presetn`` from one late reset
register, at one edge, and the TAP's flops are cleared by ``trst_n``
directly; neither has the case. The partitions read only registered inputs
on their own reset register.

Fix
---

* ``link_rsp_data`` loads only while ``rst_n`` is high. Every register sees
  it low by the second edge, since the synchronizer's output reaches every
  register within one period, and the data's loads come an edge before
  ``link_ack`` can rise.
* Each SDC sets ``sta_preset_clear_arcs_enabled``. ``presetn`` to
  ``apb_pready`` has the bound of one ``pclk`` period less its 4,500 ps
  budget (5,500 ps), and ``trst_n`` to ``jtag_tdo``, which the clear arcs
  expose, is a false path (``trst_n`` puts the TAP in Test-Logic-Reset,
  where the host does not sample ``jtag_tdo``).
* With the clear arcs timed, the old layout missed the core bound: 1,401.6
  ps against 1,343 ps at SS, with about 220 ps in the reset mux and its
  tree. The ECO now gives the three memory-controller gates the core
  synchronizer's output through an inverter beside it and a buffer halfway
  (in scan modes ``test_mode`` opens the gates, so the two sources are equal
  there).
* The ECO puts an AO22 at the D pin of each ``link_rsp_data`` flop, which
  takes the next state while the core reset is released and the flop's own
  value while it is asserted. A first trial with a NAND and an OAI21 put
  two gates on the path; its fourth functional timing round saw three reply
  flops within its 35 ps margin (``link_rsp_data[10]`` at +27.4 ps),
  inserted 127 buffers and left 568 router violations after three calls.
  With the AO22 the next state passes one gate, and no round left a
  violation.
* The top's configuration freezes its pins, pin order, outline and clock
  tree against the routed base (``build/dfea_top/final/dfea_top_base.def``);
  the late-reset flops and the four renamed port registers are listed.

Tests
-----

``make reset-cut`` adds late cut reads: CODE_TAP, CODE_ROF, CNT67 and CNT45
reads cut by ``core_rst_n`` 1 ns apart from 4 ns before the setup edge to
80 ns after it, with ``u_apb_core_link.armed`` held at its value for the
first core edge after the fall, as a late arrival of the reset does, and
released so that it takes the reset at the second. The bench checks at each
cut that the held register kept its value at the first edge while
``state`` and ``link_ack`` took the reset, and took it at the second.
Refused reads are cut the same way with ``acc_valid`` and then ``acc_done``
held late.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - part
     - RTL of 1.3.2 (commit 9b120fb)
     - RTL of 1.3.3
   * - late CODE_TAP, CODE_ROF, CNT67, CNT45 (85 cuts each, ``armed`` late
       at all 85)
     - 20, 20, 19 and 19 reads ended OKAY with a value other than the old
       one, at offsets from 30 to 49 ns (each printed one with 0)
     - 34 pslverr and 51 OKAY with the old value each, 0 other
   * - late refused reads (85 cuts each, the register late at 2)
     - 85 pslverr each
     - 85 pslverr each
   * - the earlier parts of the bench
     - pass
     - pass
   * - verdict
     - ``RESET CUT FAIL 78 errors``
     - ``RESET CUT PASS``

``make reset-cut-bad`` gets the case ``reply_enable_ungated``, which takes
the ``rst_n`` terms out again; the bench fails on it with ``late CODE_TAP
read cut at 30 ns ended OKAY with 00000000, not 000a5a5a``. The other five
cases fail as before. No late register made the refused reads or the BIST
flags fail on 1.3.2's RTL, for the reasons above; the refused sweeps stay as
cover. The test holds one register at a time at its present value, and
models no delay behind the synchronizers.

Timing of the bounds
--------------------

``make flat-timing CHECK_CORNERS="SS TT FF"`` at commit ``37cc485`` on
clean-signoff-8's outputs (both final netlists linked, each level's SPEF
from sign-off, the clear arcs set by the SDC). The worst path of each bound
is given; ``mbist`` gives the same figures as ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - bound (limit)
     - SS
     - TT
     - FF
   * - ``core_rst_n`` to ``mc_win_open`` (1,343 ps)
     - 1,300.1 ps, +42.9
     - 879.7 ps, +463.3
     - 644.2 ps, +698.8
   * - ``presetn`` to ``apb_pready`` (5,500 ps)
     - 1,006.9 ps, +4,493.1
     - 654.6 ps, +4,845.4
     - 460.3 ps, +5,039.7

``mc_win_open`` is the worst of the three memory-controller outputs at every
corner. In mode ``shift`` ``test_mode`` opens the gates, and no path is
timed there. Sign-off's own ``slack`` check (hierarchical, on the partition's
Liberty views) reads the core bound at 1,302.1 ps (+40.9 ps) at SS in
``func`` and ``mbist``, the worst path of its path-delay group
(``build/signoff/dfea_top/timing/func/SS/setup.rpt``); a miss there fails
``make signoff``. The path runs from the port through 450 ps of hold delay
for mode ``shift`` to the synchronizer's clear (at 1,068 ps on the 1.3.2
layout), then through the ECO's inverter and buffer to the gates.

On release 1.3.2's layout the same constraints read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bound, SS
     - 1.3.2 layout (clear arcs timed)
     - 1.3.3 layout
   * - ``core_rst_n`` to ``mc_win_open``
     - 1,401.6 ps, -58.6 ps
     - 1,300.1 ps, +42.9 ps
   * - ``presetn`` to ``apb_pready``
     - 1,010.8 ps (no bound then)
     - 1,006.9 ps, +4,493.1 ps

Layout and sign-off
-------------------

The functional ECO on the routed base added 97 cells and changed 195 nets,
and the router left no violation after it or after any of the four timing
rounds (one ``shift``, three ``func``). Sign-off's frozen check on the final
layout: pins, pin order and outline unchanged, the clock tree changed only
in the eleven listed flops; 103 cells added, 14 removed (ten dead repeaters
and the four renamed port registers), 7 resized, none moved, 1,086 nets
routed again.

The top's figures were recorded by ``signoff run signoff/dfea_top.toml
--record`` on a development layout of the same commit's inputs (a copy of
clean-signoff-7's build in ``/work/clean132``, functional ECO and rounds
redone at 8 threads): ``SIGNOFF PASS``, 29 passed (no frozen table yet),
22:53 to 23:35 UTC on 2026-12-27. Its final DEF equals clean-signoff-8's
byte for byte.

Run clean-signoff-8: ``make signoff THREADS=12`` in a fresh clone
(``/work/clean133``) of commit ``8477c63`` beside the locked files, with an
empty build folder, 2026-12-27 23:56 to 2026-12-28 01:43 UTC, exit 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - ``dfea_part``
     - ``SIGNOFF PASS``, 29 passed (``record`` 15 of 15); DEF equal to
       release 1.3's
   * - ``dfea_top``
     - ``SIGNOFF PASS``, 31 passed (``lock``, ``frozen``, ``equiv``,
       ``rtl``, ``crossings``, ``slack`` 66 items, ``levels``, ``goals`` 5 of
       5, ``record`` 18 of 18). Setup +17.3 ps SS, hold +14.9 ps FF
   * - own checks
     - all PASS (flat timing, SLVT share, scan shift, four-state reset, IR
       maps, IR corners, BIST on both netlists, BIST abort, idle power,
       clock enables, code steps, spare report, TAP mutant proof, sweep
       crossing, reset cut, bank derate, ECO correlation)
   * - ``make -k own-checks-bad`` (01:44 to 01:52)
     - exit 0: every bad case failed as it must, ``reply_enable_ungated``
       among them
   * - ``signoff run --release``, partition (00:20 to 00:41)
     - ``SIGNOFF PASS``, 29 passed
   * - ``signoff run --release``, top (01:11 to 02:13)
     - ``SIGNOFF PASS``, 31 passed (``lock`` 3 of 3, ``frozen``, ``levels``,
       ``goals`` 5 of 5, ``record`` 18 of 18)
   * - ``make handoff HANDOFF_UPSTREAM=as-built`` at commit ``37cc485``
       (02:19 to 02:20)
     - ``PASS handoff`` at both levels: release 1.3.3, 12 files each, the
       manifests naming the two release runs

The verdict lines of the four sign-off runs and the bound lines of ``make
flat-timing`` are in ``runs/release-1.3.3-signoff.txt``.

Mutant survivors of this run: top 6, 9, 91, 92, 93 and 100, partition 23,
96, 97 and 99, the same as before but for the top's 4 (the APB late
register inverted), which the locked bench caught by a random start this
time, and 91, which the last run had set aside as equivalent.

Hand-off with the committed constraints
---------------------------------------

Up to commit ``f73cae6``, ``make handoff`` wrote the top's
``dfea_top_views.sdc``, and with it the top's three Liberty views, from
the base constraints of commit ``8b7bd73`` that the functional ECO starts
from, while the manifest named ``constraints/dfea_top/func.sdc``. Those
views therefore lacked the clear arcs, and the views handed off above had
no arc from a reset port to a port. From commit ``7ab6c5d`` the views are
written with the committed ``func.sdc``, which sign-off reads, and from
``0380430`` the hand-off's stamp takes in its own make include and the
manifest script.

``make handoff THREADS=8 HANDOFF_UPSTREAM=as-built`` at commit ``0380430``
in ``/work/clean133`` on clean-signoff-8's build folder (2026-12-28 03:13:56
to 03:15:06 UTC, exit 0): ``PASS handoff`` at both levels, release 1.3.3,
12 files each, the manifests naming the two release runs above. The top's
``dfea_top_views.sdc`` equals ``view_sdc.awk`` on the committed ``func.sdc``,
and ``func.sdc``, ``shift.sdc`` and ``mbist.sdc`` equal the committed files.
Each view now has combinational arcs from ``core_rst_n`` to
``mc_req_ready``, ``mc_rsp_valid`` and ``mc_win_open``, from ``presetn`` to
``apb_pready`` and from ``trst_n`` to ``jtag_tdo`` (the model leaves out
that false path, as it leaves out every exception with ``-to``); the slow
view's ``core_rst_n`` to ``mc_win_open`` delays read 1,157.7 to 1,395.8 ps
over its table, against the flat 1,300.1 ps at SS above. The partition's
views and constraints are copies of the same files as before. ``make handoff-bad`` in the same clone failed as it
must (``FAIL handoff dfea_top: dfea_top_fast.lib missing``).

Not done
--------

* No ``make release-1.3`` or ``make release-1.3.2``.
* The ECO keeps the requirements' form only in part: the RTL change stands
  in ``rtl/`` and not as a patch in ``eco/``, and the frozen table is in the
  top's one configuration.
* The late-reset test holds one register at a time at its present value,
  and models no delay behind the synchronizers; its refused sweeps hold
  their register high at 2 of 85 cuts.
