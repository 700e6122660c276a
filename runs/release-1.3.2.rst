Release 1.3.2: transfers at a reset (clean-signoff-7)
=====================================================

Release 1.3.1 broke two rules of the interface specification when
``core_rst_n`` was asserted alone. Release 1.3.2 mends both, and every other
place where a port or a crossing took a transfer at the first edge of its
domain's asynchronously asserted reset, or where a reset cleared a reply that
the other domain could still take. The partition is unchanged. The top's
layout is a functional ECO on a layout of release 1.3's RTL.

Cause
-----

Both failures have one cause. The reset synchronizers clear their output
asynchronously, and the registers behind them take the reset at whichever
core or ``pclk`` edge comes first, while the other side of a handshake still
sees their old values.

* Memory controller. ``mc_req_ready``, ``mc_rsp_valid`` and ``mc_win_open``
  came from registers with a synchronous reset, so they showed their old
  values at the first core edge after the fall, while ``mc_if`` reset its
  input registers at that same edge. A command handed over at that edge was
  dropped and never answered, and a response could be taken from a queue
  that the reset was clearing.
* APB core read. ``apb_core_link`` reset ``link_rsp_data`` and
  ``link_rsp_refused`` at the first core edge, while the APB end, which sees
  ``link_ack`` and the core's reset through two-flop synchronizers, took the
  reply for up to two ``pclk`` edges more. A read served before the reset
  then ended OKAY with 0, and a refused one OKAY.
* The same held for ``apb_pready`` at ``presetn`` (a settings write could end
  at the first ``pclk`` edge and then be lost) and for the BIST fail flags at
  a core reset (a capture could show done with cleared flags).

The exceptions that kept sign-off quiet gave false reasons: the SDC's false
path from the reset ports to register data pins spoke of consensus terms, and
the crossing list's "RESET MUX" said that no change of ``core_rst_n`` reached
the core registers.

Fix
---

* The four handshake outputs are gated with their synchronizer's output
  (or ``test_mode``), so they fall with the reset. The constraints bound
  ``core_rst_n`` to the memory-controller outputs by two core periods, which
  leaves 1,343 ps past their 475 ps budget. As set up here the timers
  followed no synchronizer's clear, so that bound timed the path through
  the reset mux's port input, and ``presetn`` reached ``apb_pready``
  through no timed path. (The timers follow the clear once
  ``sta_preset_clear_arcs_enabled`` is set, which release 1.3.3 does; run
  record Release 1.3.3.) The release of a synchronizer reaches the gates while the registers
  behind them are still low, which assertions in ``mc_if``, ``sweep_seq``
  and ``apb_regs`` check, so that path is false.
* ``mc_if`` takes the reset from a late reset two core edges after the edge
  that samples the synchronizer low, and ``apb_regs`` one ``pclk`` edge after
  it (``settings_pending`` keeps the first edge). The port is then low at
  every edge at which that logic takes the reset.
* ``link_rsp_data``, ``link_rsp_refused`` and the BIST fail flags have no
  reset. A new reply is loaded only for a request captured after
  ``link_req`` fell, and new flags only at a new run.
* The exceptions and the crossing entries give their true reasons, and the
  comment on the top's local trees says LVT, where the partition's tree is
  SLVT.

The core side waits two edges, not one, because the hold delay that mode
``shift`` needs on ``core_rst_n`` lies on the port's path: with one period
(434 ps) the path missed by up to 205 ps after the tree.

Tests
-----

``make reset-cut`` (``tb/reset_cut_tb.sv``) runs in ``make signoff``. It
checks every core edge from the fall of ``core_rst_n`` at 13 phases of a
cycle (0.001 to 0.900 ns before an edge) with a command held and a response
waiting, and again with a window open; 85 CODE_TAP, CODE_ROF, CNT67 and
CNT45 reads each cut by ``core_rst_n`` 1 ns apart from 4 ns before the setup
edge to 80 ns after it, served or refused; ``presetn`` at 10 phases around a
settings write; and ``core_rst_n`` before 10 BIST_STATUS captures.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - part
     - RTL of 1.3.1 (commit d8af8e9)
     - RTL of 1.3.2
   * - handshake, 26 trials, 8,058 edges
     - 117 errors (commands handed over and responses taken at the first
       edge after the fall, held commands never answered)
     - 0 errors
   * - CODE_TAP, CODE_ROF, CNT67, CNT45 cut
     - 20 reads each ended OKAY with 0 (offsets 30 to 49 ns)
     - 34 pslverr and 51 OKAY with the old value each, 0 other
   * - refused reads cut
     - 25 ended OKAY
     - 85 pslverr
   * - reads while a command runs
     - 85 errors (``mc_win_open`` high at the first edge)
     - 0 errors
   * - ``presetn`` around a settings write
     - 10 writes ended after the fall
     - 0
   * - BIST_STATUS after a core reset
     - 10 captures showed done with cleared flags
     - 0
   * - verdict
     - ``RESET CUT FAIL 327 errors``
     - ``RESET CUT PASS``

``make reset-cut-bad`` puts back each old behaviour in turn (ungated
handshake, reset reply, ungated ``apb_pready``, reset flags) and the top's
surviving mutant 4, which inverts the APB late register: the bench fails on
each. The run on 1.3.1's RTL used the RTL of commit d8af8e9 with the same
bench.

Layout
------

New top layouts from the 1.3.2 netlist did not close. Each changed the
top's placement and clock tree, as the record Closing the top at 1,100 MHz
found for small netlist changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - trial
     - result
   * - one-period bound, vertical layers at 0.15
     - global route 67 edges over (51 on M7), in the strip's middle
   * - one-period bound, vertical layers at 0.0
     - -204.7 ps after the tree on ``core_rst_n`` to ``mc_win_open``; the
       routed layout's first ECO round put in 2,232 buffers and the router
       left 23,434 violations in the strip's middle
   * - two-period bound
     - -165.2 ps after the tree (``u_mc_if.head_valid`` to
       ``u_sweep_seq.cmd_step``), -340.7 ps at global route; the ECO ended
       at -70.4 ps after 1,913 setup and 1,583 hold buffers
   * - the sequencer's command registers placed at 450 um
     - -133.8 ps after the tree, -305.3 ps at global route, 5,332 hold
       buffers

In each the top's registers were clocked about 19 ps later on average than
in release 1.3 (715.4 against 696.3 ps at SS after the tree): one local
tree came 19 ps later, and the tree's repair brings every local root to the
latest. The port budgets count from that mean, so the PHY outputs needed
2,979 hold buffers against 1,029. The APB, sweep and crossing logic also
gathered 35 to 46 um further east, in the strip's middle.

The layout of 1.3.2 is therefore release 1.3's RTL (commit 45a1a4a) laid out
with this release's flow and constraints, and the functional ECO of
``scripts/reset_eco.tcl`` on the routed layout:

* The base is built by the flow as any layout: synthesis of the RTL of
  45a1a4a with the constraints of commit 8b7bd73 (8,762 cells, one fewer
  than l13-9's netlist, whose constraints were 1.3's), then placement, tree,
  route and the three rounds of the timing ECO, which ended at +23.5, +15.1
  (shift, hold) and +17.2 ps in their own readings. It is not l13-9's
  layout. Later changes of the constraints reach the ECO and sign-off, not
  the base.
* The functional ECO, in the flow's log::

    eco reset: core reset from _10419_ (OA222x2_ASAP7_75t_SL), running level at parity 1
    eco reset: APB reset from _10505_ (AO21x1_ASAP7_75t_R), 99 pins
    eco reset: 22 pins, memory controller, late reset
    eco reset: 136 pins, core, unchanged
    eco reset: 4 pins, kept replies, tied
    eco reset: 3 pins, kept replies, gate copied
    eco reset: 98 pins, APB, late reset
    eco reset: 1 pins, APB settings_pending, on the reset
    eco reset: 10 repeaters without loads removed
    eco reset: 19 cells added, 50 nets changed

  and the router left no violation on the 50 nets.
* Four more timing-ECO rounds (``shift``, then ``func`` three times). The
  first functional round started at -38.9 ps on ``u_mc_if.req_ready_q`` to
  ``mc_req_ready`` (the new gate) and resized cells to +17.1 ps in its own
  reading. Each round judges slew before its own routing: with one
  functional round sign-off read ``rebuffer10849/A`` at 323.5 ps (limit 320),
  with two it read three pins up to 332.5 ps in the crossbar's second stage
  beside partition 6, since the second round had upsized
  ``stage2_data_q[50]``. The third round upsized ``stage2_data_q[43]``, and
  sign-off's electrical check then passed (19 of 19). The flow's final
  report reads +28.0 ps setup at SS and +17.7 ps hold at FF.
* The first sign-off of the ECO's layout also failed on parasitics: 13 new
  nets bore the names of new cells, and sign-off's extraction gave them
  none. The nets now carry their own prefix. The port gates' ``test_mode``
  pins were 0.63 ns in slew on a long branch, and take it through two
  buffers now; the core's late-reset NAND drove 15 loads at 395 ps, and
  each late reset has a buffer now. The bound from ``presetn`` to
  ``apb_pready`` matched no path, since the timers followed no
  synchronizer's clear without ``sta_preset_clear_arcs_enabled``, and was
  taken out (sign-off's exceptions check).

While the ECO was written it ran on the rebuilt l13-9 layout, where eqcheck
found its netlist equal to the 1.3.2 RTL (tools/README.rst); an earlier
version whose scan splice moved a repeater that also served functional
loads was found unequal there, on ``apb_prdata[1]``.

Sign-off (clean-signoff-7)
--------------------------

``make signoff THREADS=12`` in a clone of the repository at
``/work/clean132``, beside the locked files, with ``build/`` a link to a
folder of its own. The clone's first run (commit 244779e, from an empty
build) stopped at the top's sign-off on the failures above; later runs in
the same clone (ffa7628, 09f29a2) each stopped at one of them as well. The
run of record is that of commit 21b94a3::

    start 2026-12-27 19:55:45 commit 21b94a3
    end 2026-12-27 21:03:36 make signoff exit 2

The stamps redid the top from its functional ECO on; the partition's
layout and the top's base (synthesis to the base's last ECO round) are
those of the clone's earlier runs, whose inputs are unchanged. The
partition's DEF equals release 1.3's byte for byte
(``c0ce5ce748c9de12``); the top's is ``fd2494aead541670``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - run
     - verdict
     - time (UTC)
   * - ``dfea_part``
     - ``SIGNOFF PASS dfea_part: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
     - 19:56 to 20:04
   * - ``dfea_top``
     - ``SIGNOFF FAIL dfea_top (not signed off): 29 passed; failed: record``.
       Every other check passed, ``equiv``, ``rtl``, ``crossings``,
       ``electrical``, ``slack`` and ``levels`` among them. ``record``
       failed because the layout's figures moved from 1.3.1's (cell area
       3,674.8 against 3,562.1 um2, wire 656,150 against 620,777 um,
       exceptions 44 against 38, excepted endpoints 3,002 against 3,316, the
       longest max delay 7.727 against 5.909 ns)
     - 20:04 to 20:37
   * - own checks
     - all PASS (flat timing, SLVT, scan shift, four-state reset, IR maps
       and corners, BIST netlists and abort, idle power, clock enables, code
       steps, spare report, TAP mutant proof, sweep crossing, reset cut,
       bank derate, ECO correlation)
     - 20:37 to 21:03
   * - ``dfea_top --record`` (``signoff run signoff/dfea_top.toml --record``
       on the same outputs, its own ``--out``)
     - ``SIGNOFF PASS dfea_top: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record``, with ``lock`` 3 of 3, ``equiv``, ``rtl``,
       ``levels`` 1 of 1 and ``goals`` 5 of 5
     - 20:38 to 21:24

The figures that this run recorded in ``runs/signoff.csv`` (written by the
sign-off command) are this layout's, so ``record`` compares with them from
the next run on. No run after it judged ``record``.

.. list-table:: Figures, clean-signoff-7 against 1.3.1 (clean-signoff-6)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.3.2
     - 1.3.1
   * - top setup SS, func and mbist
     - +16.3 ps (``scan_in[31]`` to ``u_part_3/scan_in[7]``)
     - +10.6 ps
   * - top hold FF, func and mbist / shift
     - +16.0 / +15.0 ps
     - +15.9 / +3.2 ps
   * - flat setup SS / hold FF, worst mode
     - +18.1 / +10.5 ps (shift)
     - +10.8 / +3.1 ps
   * - reset port to ``mc_*`` output, SS (bound 1,343 ps)
     - 996 ps
     - no such path
   * - insertion at the PHY port registers, SS / FF; skew
     - 555.1 / 413.1 ps; 11.4 / 11.9 ps
     - 562.5 / 418.6 ps; 14.7 / 14.3 ps
   * - top workload power, TT
     - 233.33 mW
     - 233.57 mW
   * - idle power, partition / engine, TT
     - 3.647 / 32.111 mW (16.0%)
     - 3.647 / 32.079 mW (16.0%)
   * - IR drop, worst
     - 1.228% VSS at SS
     - 1.251% VSS at SS
   * - SLVT share, all / top's own
     - 2.24% / 8.23%
     - 2.06% / 6.96%
   * - top scan chains
     - 68, 595 to 938 flops
     - 68, 595 to 937 flops

Mutation check: the top's survivors are 4 (the APB late register
inverted, caught by ``make reset-cut-bad``), 6 (the TAP's Update-DR
compare, proved equal), 9 and 100 (caught by the partition's BIST bench),
92 (the listed miss) and 93 (caught by ``make code-steps``).

Not done
--------

* No release run (``--release``) and no ``make handoff`` for 1.3.2.
* The reset-port paths are timed through the reset mux's port input, not
  through the synchronizers' clear, which the timers followed only once
  release 1.3.3 set ``sta_preset_clear_arcs_enabled``; the path from
  ``presetn`` to ``apb_pready`` is not timed. The 996 ps above comes
  from OpenROAD on sign-off's database and SPEF, with the same constraints.
* ``make -k own-checks-bad`` ran in the clone right after the run (21:12
  to 21:17 UTC, exit 0): every bad case failed as it must, the reset-cut
  cases among them.
