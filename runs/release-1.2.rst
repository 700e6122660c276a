Release 1.2 (release-1.2)
=========================

Release 1.2 is commit 04b4e55. It gates the clocks of the correlators,
flush units, gather stages, banks, crossbar data and update data, to cut
the power that the engine draws while it waits with ``core_clk`` running.
Its function is release 1.1's: the locked 1.1 testbench passes on its RTL
and final netlists at both levels, and both levels' outlines and pins are
1.1's, so it drops in where 1.1 stood. Every figure below comes from the
runs of this record unless another run is named.

Clean run (clean-signoff-5)
---------------------------

One ``make signoff THREADS=8`` in a fresh clone of commit 04b4e55 beside
the locked files, where ``lock`` is judged, with an empty build folder::

    start 2026-12-26 20:52:21 UTC, commit 04b4e55
    end 2026-12-26 22:45:03 UTC, make signoff exit 0

It built both levels from the RTL, ran both sign-offs and then every own
check. Verdicts::

    SIGNOFF PASS dfea_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfea_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` (the locked testbench included), ``equiv``, ``rtl``, ``record``,
``goals`` and, at the top, ``levels`` passed at both levels. The final DEFs
of both levels equal, byte for byte, those of the working tree's
part-signoff-4 and top-signoff-7 and those of clean-signoff-4.

clean-signoff-4 was the same run on commit 5b8356b (18:45:55 to 20:48:59
UTC, exit 0, both levels ``SIGNOFF PASS``, every own check PASS). It is not
the release run: sign-off's goals did not yet hold the power on the
workload to 1.1's figure, and ``runs/signoff.csv`` still held some of 1.1's
figures. Commit 04b4e55 added both, and clean-signoff-5 was started from a
new clone. Of the release runs of 5b8356b, the partition's had passed
and the top's was stopped before its end.

Release runs
------------

In the same clone, each level with the release bars, into a folder of its
own, beside the locked files::

    signoff run signoff/dfea_part.toml --release -j 4 --out build/signoff/dfea_part.release
    signoff run signoff/dfea_top.toml --release -j 8 --out build/signoff/dfea_top.release

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - level
     - verdict
     - time
   * - ``dfea_part``
     - ``SIGNOFF PASS dfea_part: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, with ``lock`` 3 of 3, ``equiv``, ``rtl``,
       ``goals`` 3 of 3 and ``record`` 15 of 15
     - 17 min (20:54 to 21:11 UTC)
   * - ``dfea_top``
     - ``SIGNOFF PASS dfea_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``, with ``lock`` 3 of 3, ``equiv``, ``rtl``,
       ``levels`` 1 of 1, ``goals`` 5 of 5 and ``record`` 18 of 18
     - 66 min (21:11 to 22:17 UTC)

The partition's release run started once its layout and views were built,
beside the top's layout; the top's once the partition's normal sign-off
had ended, beside the top's normal sign-off.

``make handoff HANDOFF_UPSTREAM=as-built`` then wrote the hand-off views of
both levels, and each ``MANIFEST.txt`` names its level's release run
(``SIGNOFF PASS, release run (--release)``) and the hashes that it judged.
The release runs' check lines, figures and verdicts are in
``runs/release-1.2-signoff.txt``.
Both levels' hand-off checks passed (12 files each, none empty, all as
the manifest lists them), and ``make handoff-bad`` failed as it must.

The pictures in ``doc/images`` were drawn in the same clone from the
release layouts: ``make layout-images``, ``make clock-image`` and, after the
own checks, ``make ir-images`` (corner SS).

Power
-----

Idle power by ``make idle-power``: each level's final netlist simulated
idle (``core_clk`` and ``pclk`` at their periods, ``tck`` stopped, resets
released, no window, no APB access, no BIST), 64 cycles skipped after reset
and 2,000 core cycles recorded, the activity read into the power engine at
TT on sign-off's extracted parasitics. Release 1.1's figures are
idle-power-1, on release 1.1's clean-run layouts, repeated in this clone by
``make idle-power-1.1`` with the same result. Peak power is sign-off's
figure on the workload at TT, split into the idle run's groups by
``make peak-split`` (release 1.1 from the sign-off of ``make release-1.1``,
whose layouts equal its release's). The banks' figures rest on a
typical-only view that charges every clock edge: they are estimates.

Partition (mW):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - idle 1.1
     - idle 1.2
     - peak 1.1
     - peak 1.2
   * - banks (estimate), dynamic
     - 14.128
     - 0.000
     - 14.577
     - 12.430
   * - registers, dynamic
     - 6.081
     - 1.758
     - 7.704
     - 7.046
   * - clock tree, dynamic
     - 3.293
     - 1.098
     - 3.293
     - 3.116
   * - gates, dynamic
     - 0
     - 0.010
     - 0
     - 0.056
   * - logic, dynamic
     - 0.000
     - 0.000
     - 4.123
     - 4.105
   * - leakage (banks 0.645 included)
     - 0.661
     - 0.668
     - 0.661
     - 0.662
   * - total
     - 24.164
     - 3.534
     - 30.358
     - 27.413
   * - registers behind a gate
     - 0%
     - 71.1% (3,388 of 4,765), 5 of 5 banks
     - 0%
     - 71.1%

The top with its eight partitions, the whole engine (mW):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - idle 1.1
     - idle 1.2
     - peak 1.1
     - peak 1.2
   * - banks (estimate), dynamic
     - 113.025
     - 0.000
     - 116.616
     - 99.437
   * - registers, dynamic
     - 53.136
     - 15.061
     - 66.002
     - 57.392
   * - clock tree, dynamic
     - 29.288
     - 10.498
     - 29.262
     - 26.641
   * - gates, dynamic
     - 0
     - 0.089
     - 0
     - 0.457
   * - logic, dynamic
     - 0.000
     - 0.000
     - 34.251
     - 34.019
   * - leakage
     - 5.322
     - 5.389
     - 5.318
     - 5.339
   * - total
     - 200.771
     - 31.037
     - 251.448
     - 223.285
   * - registers behind a gate
     - 0%
     - 71.2% (29,858 of 41,938), 40 of 40 banks
     - 0%
     - 71.2%

The top's own cells: idle 7.435 to 2.734 mW, peak 8.585 to 3.979 mW.
Targets: a partition idle at most 5.0 mW (3.534 mW, PASS); the engine idle
at most 25% of 1.1's (15.5%, PASS); the workload figure not above 1.1's
(sign-off's goals ``power_mw`` at most 30.36 and 251.4 mW, PASS at both
levels). Idle power in the idle run is the clock tree up to the gates, the
free registers' clock pins and leakage; the gated branches do not toggle.
The peak figures count the banks at 2.49 mW each on the workload in 1.2,
against 2.92 mW in 1.1, since the view charges only the edges that reach
them.

Clock gates
-----------

146 gates: 16 in each partition (correlators, flush units, gather stages,
one for each bank) and 18 at the top (crossbar data and output stages,
update return and pipeline), each the wrapper ``clock_gate`` on the kit's
integrated clock gate, with ``scan_en`` as test enable (design plan,
section Clock gates). Sign-off times their enables as gating checks in
``slack``, which passed in every mode at SS and FF at both levels.

Clock tree
----------

From flat timing (``make flat-timing``, both final netlists with each
level's extracted parasitics):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - SS
     - FF
   * - insertion delay at the PHY port registers (limit 595 ps at SS)
     - 562.8 ps
     - 420.9 ps
   * - skew across partitions (limit 100 ps)
     - 23.0 ps
     - 21.3 ps

The latest partition is ``u_part_2`` (559.8 ps on average at SS), 16.6 ps
after the earliest, ``u_part_7`` (543.2 ps). Clock-pin slew at TT, sign-off
``clocks`` (limit 60 ps, target 54 ps): partition 23.6 ps at
``u_flush_4.first[4]``, top 28.7 ps at
``u_gather_xbar.gen_part[6].stage2_data_q[102]`` (1.1: 24.6 and 57.9 ps).

Worst paths
-----------

``make path-excerpts`` on the release runs and on the flat timing of
clean-signoff-5; the full excerpts, with the last cells, arrival and
required time of each path, are in ``runs/worst-paths-1.2/``. Slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - level, mode, corner, check
     - slack
     - from, to
   * - partition func/mbist SS setup
     - +70.1
     - ``u_corr_1.flush_word[0]`` to ``u_flush_1.sum_q[0]``
   * - partition func/mbist SS hold
     - +36.2
     - ``upd_op[0]`` to ``u_codes.upd_op_q[0]``
   * - partition func/mbist FF setup
     - +321.3
     - ``u_ctrl.rst_n`` to ``scan_out[4]``
   * - partition func/mbist FF hold
     - +12.5
     - ``upd_value[21]`` to ``u_codes.upd_value_q[21]``
   * - partition shift SS setup / hold
     - +4,554.0 / +36.2
     - ``scan_en`` to ``u_codes.upd_bit_q[4]``; ``upd_op[0]`` to
       ``u_codes.upd_op_q[0]``
   * - partition shift FF setup / hold
     - +4,991.7 / +12.5
     - ``scan_en`` to ``u_gather.low_word[16]``; ``upd_value[21]`` to
       ``u_codes.upd_value_q[21]``
   * - top func/mbist SS setup
     - +14.5
     - ``mc_rsp_ready`` to ``u_mc_if.mc_rsp_status[1]``
   * - top func/mbist SS hold
     - +56.8
     - ``u_update_unit.step_op_q[5]`` to ``u_update_unit.tag_valid_pipe[0]``
   * - top func/mbist FF setup
     - +191.4
     - ``mc_rsp_ready`` to ``u_mc_if.mc_rsp_status[0]``
   * - top func/mbist FF hold
     - +15.8
     - ``u_part_2`` to ``u_gather_xbar.gen_part[2].stage1_data[114]``
   * - top shift SS setup / hold
     - +158.1 / +56.8
     - ``u_tap_ctrl.tdo`` to ``jtag_tdo``; ``u_update_unit.step_op_q[5]``
       to ``u_update_unit.tag_valid_pipe[0]``
   * - top shift FF setup / hold
     - +319.3 / +14.7
     - ``u_tap_ctrl.tdo`` to ``jtag_tdo``; ``phy_err[462]`` to ``u_part_2``
   * - flat func/mbist SS setup / hold
     - +15.4 / +36.6
     - ``mc_rsp_ready`` to ``u_mc_if.mc_rsp_status[1]``;
       ``u_part_2/u_corr_4.flush_word[9]`` to ``u_part_2/u_flush_4.read_q[54]``
   * - flat func/mbist FF setup / hold
     - +191.8 / +13.6
     - ``mc_rsp_ready`` to ``u_mc_if.mc_rsp_status[0]``;
       ``u_part_7/u_flush_0.first[0]`` to ``u_part_7/u_corr_1.flush_word[9]``
   * - flat shift SS setup / hold
     - +96.4 / +36.6
     - ``u_tap_ctrl.tdo`` to ``jtag_tdo``; as func
   * - flat shift FF setup / hold
     - +278.4 / +13.6
     - ``u_tap_ctrl.tdo`` to ``jtag_tdo``; as func
   * - flat, across a partition boundary, SS setup / FF hold
     - +47.4 / +13.7
     - ``scan_in[13]`` to ``u_part_1/u_flush_4.clear_address[5]`` (SI);
       ``phy_dec[450]`` to ``u_part_2/u_ingress.phy_dec_q[130]`` (shift)

The top's worst setup path in func and mbist at SS is an ``mc_*`` input,
whose budget counts from the mean clock arrival at the top's registers. In
shift the flat SS setup of ``jtag_tdo`` (+96.4 ps) is below the top's own
(+158.1 ps), since flat timing takes ``tck``'s reference at the TAP's
registers.

Scan
----

``make scan-shift`` shifts a pattern through every chain of the final
netlists and compares what comes out:

* partition: 8 chains of 595 and 596 flops, all 4,765 registers; 660 shifts;
* top: 68 chains, 64 through the partitions (595 and 596 flops) and the
  top's own 4 (936, 936, 936 and 937 flops, 3,745 of the top's 3,818
  registers); 1,001 shifts;
* off the chains: the top's 73 TAP and reset-synchronizer flops, which are
  reset asynchronously by ``trst_n`` or synchronize a reset (design plan,
  section Test), among them the 40 ``BIST_STATUS`` bank-flag registers that
  the 1.1 ECO added to the TAP; no spare flops (1.2 has none).

The issue's target puts every register that holds design state on a chain,
spare flops alone excepted. The 40 TAP flag registers and the TAP's other
registers hold design state and are not on a chain, so that target is not
met; the other 84 registers that the 1.1 ECO added off the chains are on
them now.

Other targets
-------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - target
     - result
   * - setup and hold, every mode, SS and FF; flat timing
     - PASS (table above)
   * - IR drop at 1.25 times peak, each corner (3%, partition 0.5%)
     - PASS: worst 1.246% VSS at SS, both levels added; the partition's
       own at most 0.383% (VSS, FF) (``make ir-corners``)
   * - SLVT share (28%)
     - PASS: 2.24% of 260,798 cells; partition 1.86%, the top's own 5.29%
   * - die area
     - PASS: partition 14,248 um2 (14,250), top 188,907 um2 (188,910),
       sign-off ``goals``
   * - cell ceilings, routing layers
     - PASS: sign-off ``size`` and ``routing`` at both levels
   * - UIs lost, update pass, code latency
     - 0 UIs; 172 cycles (180); 10 cycles (12); sign-off ``bench`` and
       ``goals``
   * - memory BIST on both final netlists
     - PASS: partition 4 runs, top 2 runs, the failing partition and bank
       named (``BIST_STATUS`` ``02800000b0217``, then ``0000000000003``);
       ``bist_run`` lowered within the report (``make bist-abort``) PASS
   * - four-state reset, RTL and both netlists
     - PASS: 1,426 and 3,445 checks
   * - pins and outlines against 1.1
     - PASS: the partition's view (1,271 signal pins, 108 supply shapes) and the
       top's hand-off abstract (outline 1,225.314 x 154.17 um, 8,602 signal
       pins, 830 supply shapes) equal 1.1's in outline, class, pin set, pin
       order and every pin's direction, use, layers and shapes
       (``make abstracts`` against the views of ``make release-1.1``);
       ``make abstracts-bad`` fails on a pin moved by one track

Bad cases
---------

In the same clone after the clean run, ``make -k own-checks-bad`` (exit 0),
``make abstracts-bad``, ``make handoff-bad``, ``make path-excerpts-bad`` and
``make peak-split-bad``: every check failed on its bad input with the
failure it must report.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad case
     - the check's failure
   * - flat timing: a late partition clock; an early request step
     - ``FAIL skew: 148.0 ps over 100.0 ps across the PHY port registers``
       (with insertion 690.1 ps); ``FAIL hold: worst slack -13.3 ps from
       mc_req_step[2]``
   * - SLVT share: cells swapped to SLVT
     - ``FAIL dfea_part: SLVT share 97.12% over 28.0%``
   * - scan shift: the partition's scan enable cut
     - ``SCAN SHIFT FAIL``
   * - four-state reset: the TAP's reset of ``tdo`` taken out
     - ``jtag_tdo`` unknown after reset (the review finding on 1.1, seen to
       fail here in a clean clone)
   * - IR map: maps over the limit; IR corners: the top's VDD voltages 20 mV lower at TT
     - ``FAIL dfea_part VDD: 0.536% ... over 0.50%``; ``FAIL TT dfea_top VDD:
       4.242% ... over 2.50%``
   * - BIST on the netlists: a bank's compare cut
     - ``u_bank_2 not named`` (partition), ``u_part_6.u_bank_2 not named``
       (top)
   * - BIST stopped in its report: two changed ``part_bist``
     - ``BIST ABORT FAIL`` twice
   * - idle power: clock nets cut out of 1.1's dump
     - ``FAIL dfea_part: 172 of 173 clock nets without activity from the
       simulation``
   * - abstracts: a pin moved by one track
     - ``FAIL signal pins: ... first that differ: bist_done``
   * - hand-off: a view missing; the release report's verdict set to FAIL
     - ``FAIL handoff dfea_top: dfea_top_fast.lib missing``; ``refused,
       ... has verdict SIGNOFF FAIL, not SIGNOFF PASS``
   * - path excerpts: a report cut before its slack
     - ``path 1 ... has no slack line``
   * - peak split: a register left out of the groups
     - ``1 instances with power and no group``

Earlier releases rebuilt
------------------------

``make release-1.1`` (commit 62cb360) rebuilt release 1.1 from its commit in
a worktree (13:11 to 16:12 UTC): both levels ``SIGNOFF PASS``, ``lock`` not
applicable there, the top DEF and both abstracts byte for byte those of its
release (runs/signoff-1.2-1.rst).

``make release-1.0 THREADS=4`` (commit 4ea05f4) started at 15:58 UTC the
same day. Its partition gave ``SIGNOFF PASS dfea_part: 28 passed``; its
top's sign-off was cut off before its end when every run on the machine
was stopped. That sign-off was run again in the same worktree with the
same command (``signoff run signoff/dfea_top.toml -j 4``, 18:46 to 20:53
UTC), on the layouts that the target had built::

    SIGNOFF PASS dfea_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    release 1.0 dfea_part: SIGNOFF PASS; not passed: none
    release 1.0 dfea_top: SIGNOFF PASS; not passed: none

The rebuilt 1.0 DEFs of both levels equal, byte for byte, the 1.0 layouts
that release 1.1's clean run built, which equalled release 1.0's
(runs/release-1.1.rst).

What stays open
---------------

* Scan: the TAP's registers, the 40 flag registers that the 1.1 ECO added
  among them, and the reset synchronizers are off the chains (section Scan),
  against the target that only spare flops be off.
* The bank views are typical-only (0.7 V), so the bank paths at SS and FF,
  the bank power and IR drop are estimates, and so is most of the idle
  saving.
* The idle run starts from reset with the PHY inputs still: it does not
  show an enable left high after a window, pass or BIST run, nor ingress
  power under PHY traffic outside training (review case V15).
* Mutants that survive in the new enable logic (``corr_active_q`` and the
  flush units' four-cycle tail) change no output that a bench can reach;
  they are listed by sign-off and not proved.
* Release 1.2 has no spare cells; 1.1's were part of its ECO.
* The top's Liberty views leave out its ``-through`` and ``-to`` exceptions,
  so they may be tighter than the layout (``doc/integration.rst``).
