grade-baseline-1: release 1.2 timed at 1,100 MHz
==================================================

The layouts of release 1.2 (commit ``04b4e55``, its release run
clean-signoff-5) were timed with the constraints of release 1.3, whose core
period is 0.909 ns, on sign-off's extracted parasitics of that run: each level
alone (the top with the partition's 1.2 Liberty views) and the engine flat, in
every mode at SS and FF. ``make grade-baseline`` runs the 18 sessions and
``scripts/endpoint_classes.py`` sorts the failing endpoints. The period takes
43.3 ps from every core path, and the budgets of the partition's north pins,
half a period, move from 476 to 454.5 ps.

Worst slack
-----------

.. list-table::
   :header-rows: 1

   * - level
     - setup SS, func and mbist
     - setup SS, shift
     - hold FF, every mode
     - failing endpoints (setup, SS)
   * - ``dfea_part``
     - +20.9 ps
     - +4,553.8 ps
     - +12.5 ps
     - 0
   * - ``dfea_top``
     - -28.3 ps, TNS -1,004.0 ps
     - +108.8 ps
     - +11.3 ps
     - 87 in func, 87 in mbist
   * - flat
     - -27.6 ps, TNS -999.1 ps
     - +96.4 ps
     - +13.6 ps
     - 86 in func, 86 in mbist

No hold check fails at either corner, and nothing fails at FF or in mode
``shift``. Insertion at the PHY port registers stays 562.8 ps at SS and the
skew across partitions 23.0 ps, since the tree does not depend on the period.

Failing endpoints by class
--------------------------

Mode ``func`` at SS. Mode ``mbist`` gives the same lists, since the bank
input muxes are timed on both sides in both modes.

.. list-table::
   :header-rows: 1

   * - class
     - top: count, worst, TNS (ps)
     - flat: count, worst, TNS (ps)
     - worst path
   * - ports, ``phy_*``
     - 0
     - 0
     -
   * - ports, ``mc_*``
     - 7, -28.3, -62.1
     - 6, -27.6, -57.7
     - ``mc_rsp_ready`` to ``u_mc_if.mc_rsp_status[1]``
   * - ports, ``apb_*``, ``jtag_*``, scan
     - 0
     - 0
     -
   * - flush loop
     - 0
     - 0
     - partition's worst path, +20.9 ps: ``u_corr_1.flush_word[0]`` to
       ``u_flush_1.sum_q[0]``
   * - bank paths
     - 0
     - 0
     -
   * - gather
     - 42, -21.8, -485.3
     - 42, -21.8, -485.3
     - ``u_gather_xbar.gen_part[7].stage2_valid_q`` to
       ``u_gather_xbar.gather_data[44]``
   * - update unit
     - 27, -23.2, -305.9
     - 27, -23.1, -305.4
     - ``u_sweep_seq.pass_dead_band[2]`` to ``u_update_unit.step_op_q[4]``
   * - crossings' bounds
     - 1, -1.3, -1.3
     - 1, -1.3, -1.3
     - ``u_apb_core_link.link_rsp_data[1]`` to ``u_apb_regs.prdata[1]``
       against its one-period bound
   * - rest
     - 10, -26.9, -149.5
     - 10, -26.9, -149.5
     - ``u_sweep_seq.gen_part[7].win_idle_q`` to ``u_sweep_seq.all_idle``

Of the gather class, 34 endpoints are the crossbar output register
``gather_data``, fed from the second stages of the far partitions, and 8 are
the request stages beside the partitions, fed from the sequencer in the
middle. The update class holds the dead band compare (``pass_dead_band`` to
``step_op_q``) and the return stages of the far partitions. The rest are the
sequencer's per-partition window registers and its collected idle bit, the
update unit's code read into the APB link, and the BIST start of partition 0.
All are wires across half the strip, 500 to 600 um, with a few gates.

The ``mc_*`` inputs have 282 ps from the port to the register at SS once the
475 ps budget, uncertainty, setup time and the derates on about 600 ps of
clock are taken off. The direct inputs (``mc_req_step``, ``mc_req_op``) carry
chains of the kit's delay cells from the hold repair after the clock tree,
273 ps at SS on ``mc_req_step[3]``, where hold at FF needs about 50 ps. The
response register's enable takes ``mc_rsp_ready`` through six gates.

What was not run
----------------

The baseline times the partitions' inside only in the partition's own
sessions and in the flat ones. The bank paths rest on the banks' typical-only
view with its 10% derate, so their slack is an estimate.
