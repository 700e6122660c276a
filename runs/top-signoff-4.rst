Top signed off (top-signoff-4)
==============================

The run reads the final layout of top-route-22 (``signoff run
signoff/dfea_top.toml -j 8 --record``), with part-signoff-3 beside it. The
verdict is ``SIGNOFF PASS``, with all 29 applicable checks passed and drc
on all 394 windows::

    PASS  crossings    19 of 19 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        66 of 66 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  clocks       27 of 27 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3544 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS dfea_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst paths::

    setup/func/SS   0.012161 ns, mc_req_op[1] to u_mc_if.req_op_q[1]$_DFF_P_/D
    hold/func/SS    0.061001 ns, u_part_5/gth_rsp_data[60] to u_gather_xbar.gen_part[5].stage1_data[60]$_DFF_P_/D
    ir drop/VDD     0.59257 % (at most 2), 4.15 mV at clk_h3_026431 (612.63, 105.3)
    ir drop/VSS     0.66571 % (at most 2), 4.66 mV at clk_trunk_026436 (7.992, 0.27)

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1
     - top-signoff-2
     - top-signoff-4
   * - setup, worst over modes (ps)
     - -2.5
     - -7.7
     - +12.2
   * - hold, worst over modes (ps)
     - -637 (shift)
     - -0.2 (shift)
     - +6.6
   * - pins over the slew limit
     - 143
     - 4
     - 0
   * - checks failed
     - 7
     - 2
     - 0
   * - cells placed
     - 24,275
     - 25,111
     - 26,060

Other figures: die 1,225.31 x 154.17 um, core 1,224.23 x 151.74 um, 8,269
cells after synthesis, cell area 3,172 um2 (63% of the free rows), power
247 mW at the typical corner, 468 crossings in each of func and mbist, line
coverage 99.4% and branch coverage 96.6% of the top's RTL, 93% of all mutants
and 90% of control mutants caught.

The run wrote the top's figures to ``runs/signoff.csv``. The figures of
partial and earlier runs there were replaced.
