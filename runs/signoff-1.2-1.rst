Release 1.2 layouts signed off in the working tree (part-signoff-4, top-signoff-7)
=================================================================================

Both levels of release 1.2 were laid out from the RTL with their clock gates
(part-route-6, top-route-26) and signed off in the working tree of commit
1ac4196, with the 1.2 figures recorded in ``runs/signoff.csv`` first. This
is not yet the release run: the release takes one ``make signoff`` from a
fresh clone beside the locked files, then ``signoff run --release`` on both
levels.

The top's layout came from runs of the clock tree stage that are recorded in
runs/top-cts-12.rst. Two more changes closed it. Global placement holds the
cells in the strip above the middle channel to half of the area, where the
APB, TAP, BIST and sweep logic sat beside the gated stages at about 70% and
left 107 vertical global-route edges over; the vertical layers also keep
0.15 of adjustment, and global routing then had no overflow. The layout
ECO's slew round now judges the test controls' nets, which case analysis
had kept out of its report: sign-off read the inverted ``test_mode`` in the
core clock mux at 326.4 ps against 320 ps, and the round upsized its
inverter.

A trial that kept the kit's delay cells out of the setup repair after the
tree, and turned delay cells on failing setup paths back into buffers in the
ECO, moved the worst path from the sequencer's long paths to the update
unit's return stages and came out no better on the flow's own extraction
(-28.8 against -18.6 ps), so it was not kept. On sign-off's extraction the
kept layout has +14.5 ps of setup.

Verdicts
--------

::

    SIGNOFF PASS dfea_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfea_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run is part-signoff-4, after its power and slack figures
were recorded on part-signoff-3's identical layout. The top's first full run
(top-signoff-6) passed every check but ``levels``, which read the
partition's report while part-signoff-4 was running, and ``record``. Its
figures were recorded (``--only placement,exceptions,power,routing
--record``), and top-signoff-7 then passed with ``levels``, ``goals`` (4 of
4) and ``record`` (18 of 18); its DRC took 55 minutes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``dfea_part``
     - ``dfea_top``
     - release 1.1 (clean-signoff-3), partition / top
   * - setup SS, func and mbist / shift
     - +70.1 / +4,554.0 ps
     - +14.5 / +158.1 ps
     - +90.8 / +4,427.9 ps; +19.5 / +121.0 ps
   * - hold FF, func and mbist / shift
     - +12.5 / +12.5 ps
     - +15.8 / +14.7 ps
     - +8.5 ps; +13.2 ps
   * - clock-pin slew at TT (limit 60 ps, target 54 ps)
     - 23.6 ps
     - 28.7 ps
     - 24.6 ps; 57.9 ps
   * - port registers against the mean arrival, SS (limit 47.6 ps)
     - 25.1 ps
     - 9.1 ps
     - not recorded
   * - power on the workload, TT
     - 27.41 mW
     - 223.29 mW
     - 30.36 mW; 251.5 mW
   * - IR drop at peak, TT, VDD / VSS
     - 0.27% / 0.28%
     - 0.50% / 0.60%
     - 0.25% / 0.23%; 0.62% / 0.65%
   * - cells placed (after synthesis)
     - 28,987 (25,057)
     - 28,902 (8,733)
     - 28,920 (24,967); 26,927 (8,685)

Worst paths (sign-off, SS setup and FF hold, every mode):

* Partition: setup from ``u_corr_1.flush_word[0]`` to ``u_flush_1.sum_q[0]``
  (+70.1 ps, func and mbist); hold from the ``upd_value`` pins into the code
  update pin registers (+12.5 ps, every mode).
* Top: setup from the ``mc_rsp_ready`` port into ``u_mc_if`` (+14.5 ps, func
  and mbist), in shift from ``u_tap_ctrl.tdo`` to ``jtag_tdo`` (+158.1 ps);
  hold from partition 2's gather response into the crossbar's first stage
  (+15.8 ps, func and mbist), in shift from a PHY port into partition 2
  (+14.7 ps).

Clock gates
-----------

16 gates in each partition and 18 at the top, 146 in the engine. Of the
engine's 41,938 registers 29,858 (71.2%) and all 40 banks are behind a gate.
Gating checks are part of sign-off's ``slack``, which passed in every mode at
SS and FF at both levels.

Own checks
----------

On the sign-off outputs of part-signoff-4 and top-signoff-6, whose layouts
equal top-signoff-7's (``make own-checks SIGNOFF_OUT=...``):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - result
   * - flat timing
     - PASS in every mode at SS and FF: setup +15.4 ps, hold +13.6 ps.
       Insertion delay at the PHY port registers 562.8 ps at SS (limit 595)
       and 420.9 ps at FF; skew across partitions 23.0 and 21.3 ps. The
       latest partition is ``u_part_2`` (559.8 ps on average at SS), 16.6 ps
       after the earliest, ``u_part_7``; partition 4, 20 ps late in 1.1,
       comes at 546.2 ps.
   * - idle power, TT
     - PASS: a partition 3.534 mW (limit 5.0), the engine 31.037 mW, 15.5%
       of 1.1's 200.771 mW (limit 25%). See the table below.
   * - scan shift
     - PASS through the partition's 8 chains (595 and 596 flops, all 4,765
       registers) and the top's 68 (595 to 937 flops). Off the chains: the
       top's 73 TAP and reset-synchronizer flops, as the architecture has
       it; no spare flops in 1.2.
   * - four-state reset
     - PASS on the RTL and the final netlists of both levels.
   * - BIST on the netlists
     - PASS: partition 4 runs and top 2 runs, failing banks named
       (``BIST_STATUS`` 02800000b0217, then 0000000000003).
   * - BIST stopped in its report
     - PASS (``make bist-abort``).
   * - SLVT share
     - PASS: 2.24% of 260,798 cells, the top's own 5.29%.
   * - IR maps at 1.25 times peak
     - PASS: 1.010% VDD and 1.142% VSS at TT, both levels added.
   * - IR at each corner
     - PASS: worst 1.246% VSS at SS against 3%, both levels added; the
       partition's own at most 0.383% (VSS, FF) against its 0.5% share. The
       first run failed its comparison with sign-off at the top (+8.3% VDD,
       +5.7% VSS) while every drop passed: its power tops every bank up to
       3 mW, which added about 0.5% in 1.1 and 8% with the gated banks, which
       draw 2.61 mW on the workload. The comparison now takes a typical solve
       without the top-up (02bba8d): -0.03% VDD and 0.00% VSS at the top,
       0.00% at the partition. ``make ir-corners-bad`` still fails as it
       must.
   * - abstracts against 1.1
     - PASS: the partition's view (1,271 signal pins, 108 supply shapes) and
       the top's hand-off abstract (outline 1,225.314 x 154.17 um, 8,602
       signal pins, 830 supply shapes) equal 1.1's in outline, pin order and
       every pin's layer and shapes (``make abstracts``, with the top's 1.2
       abstract written by its hand-off rule alone).
   * - bad cases
     - every ``-bad`` target of the own checks failed as it must on these
       layouts (flat timing, SLVT share, scan shift, four-state reset, IR
       map, IR corners, BIST on the netlists, BIST abort, idle power, the
       abstract comparison).

Idle power
----------

``make idle-power`` (TT, 2,000 core cycles from simulated activity; bank
figures are estimates from a typical-only view), against idle-power-1:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - mW
     - partition 1.1
     - partition 1.2
     - engine 1.1
     - engine 1.2
   * - banks (estimate), dynamic
     - 14.128
     - 0.000
     - 113.025
     - 0.000
   * - registers
     - 6.081
     - 1.758
     - 53.136
     - 15.061
   * - clock tree
     - 3.293
     - 1.098
     - 29.288
     - 10.498
   * - gates
     - 0
     - 0.010
     - 0
     - 0.089
   * - leakage (the banks' 0.645 a partition included)
     - 0.661
     - 0.668
     - 5.322
     - 5.389
   * - total
     - 24.164
     - 3.534
     - 200.771
     - 31.037
   * - registers behind a gate
     - 0%
     - 71.1%
     - 0%
     - 71.2%

The top's own cells drew 7.435 mW in 1.1 and 2.734 mW in 1.2 (registers
0.998, clock tree 1.677, gates 0.012, leakage 0.047). Peak power on the
workload, by sign-off: 30.36 to 27.41 mW for the partition, 251.5 to
223.3 mW for the top with its partitions.

Earlier releases rebuilt
------------------------

``make release-1.1 THREADS=4`` checked out commit 62cb360 in a worktree
under ``build/releases/1.1`` and ran its ``make signoff`` there, beside this
work::

    release 1.1: commit 62cb360, started 2026-12-26T13:11:18Z, ended 2026-12-26T16:11:54Z, make signoff exit 0
    release 1.1 dfea_part: SIGNOFF PASS; not passed: none
    release 1.1 dfea_top: SIGNOFF PASS; not passed: none

``lock`` was not applicable there, since no locked files stand beside the
worktree. The rebuilt 1.1 top DEF and both levels' abstracts equal, byte for
byte, those of release 1.1's clean run and hand-off, and every own check of
1.1 passed (exit 0). ``make release-abstracts-1.1`` then wrote the 1.1 top's
abstract in that worktree by 1.1's own hand-off rules.

``make release-1.0 THREADS=4`` on commit 4ea05f4 was started at 15:58 UTC;
its partition signed off (``SIGNOFF PASS dfea_part: 28 passed``) and its
top's sign-off was still running when this record was written.
