ECO timing against sign-off on the final top (eco-correlation-1)
================================================================

The top's last closure step is the scripted ECO on the routed layout, three
rounds (func, shift, func), each timing both corners in one session of the
layout tool. Its setup margin was raised to 35 ps after the ECO read the
``mc_rsp_ready`` path 19 ps better than sign-off did (l13-6 in
runs/top-grade-1.rst). We timed the final layout of release 1.3 (l13-9) with
the ECO's set-up and with sign-off's, on the 20 worst setup endpoints of func
at SS and the 20 worst hold endpoints of shift at FF, as sign-off ranks them,
and then changed one factor at a time. The check is ``make eco-correlation``
(mk/eco_correlation.mk), and every figure here comes from its run with
``CHECKS=/var/cache/alton-dfea/hcor/checks``.

Set-up of the sessions
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - ECO session
     - sign-off session
   * - timer
     - the layout tool
     - OpenROAD
   * - layout
     - the final database
     - sign-off's copy, exported from the final DEF
   * - corners
     - slow and fast, both defined
     - one, none defined
   * - libraries
     - the flow's list of each corner with the partition view of that corner
     - the same list, with sign-off's copies of the SEQ libraries (the
       clock-gate ``when`` attributes taken out) and the SRAM library
   * - extraction
     - the database written as DEF, OpenROAD's extractor through
       scripts/extract_openroad.tcl, one SPEF read for both corners
     - OpenROAD's extractor on its own copy, one SPEF for each corner,
       read under its ``|`` divider
   * - constraints
     - SPEF, the mode SDC with ``::clock_tree_built``, propagated clocks,
       SPEF again
     - the same order
   * - derate
     - the SDC's 0.95 early and 1.05 late on cells and nets
     - the same
   * - pessimism removal
     - the timer's default (on)
     - OpenROAD's default (on, same pin)

The ECO-side slacks come from scripts/eco_correlation.tcl set up as
flow/dfea_top/eco.tcl sets up its timing, on
``build/dfea_top/flow/results/asap7/dfea_top/base/6_final.odb``, reading the
slow corner's slack for setup and the fast corner's for hold. The sign-off
slacks are those of sign-off's own sta.tsv, which lists every endpoint, so no
sign-off figure below comes from our own session. Our OpenROAD replica of
sign-off's set-up reproduced sign-off's sta.tsv to 0.01 ps on all 40
endpoints, after it read sign-off's SPEF under its ``|`` divider (without the
divider, 17 drivers lost part of their parasitics, and one hold endpoint moved
by 11.8 ps).

Endpoints
---------

Slacks in ps. A positive difference means that the ECO reads the endpoint
better than sign-off.

.. list-table:: func, SS, setup
   :header-rows: 1
   :widths: 55 15 15 15

   * - endpoint
     - sign-off
     - ECO
     - ECO - sign-off
   * - ``u_mc_if.end_read_ptr[1]$_DFF_P_/D``
     - 10.60
     - 10.71
     - 0.11
   * - ``u_mc_if.req_op_q[0]$_DFF_P_/D``
     - 18.34
     - 19.06
     - 0.72
   * - ``u_mc_if.req_step_q[0]$_DFF_P_/D``
     - 18.94
     - 19.65
     - 0.71
   * - ``u_mc_if.end_read_ptr[0]$_DFF_P_/D``
     - 19.62
     - 20.27
     - 0.64
   * - ``u_mc_if.req_step_q[4]$_DFF_P_/D``
     - 21.56
     - 22.27
     - 0.71
   * - ``u_mc_if.req_step_q[3]$_DFF_P_/D``
     - 21.83
     - 22.55
     - 0.72
   * - ``u_part_2/scan_in[7]``
     - 28.89
     - 29.59
     - 0.70
   * - ``u_mc_if.req_step_q[2]$_DFF_P_/D``
     - 32.05
     - 32.77
     - 0.72
   * - ``u_mc_if.mc_rsp_status[0]$_DFFE_PP_/D``
     - 32.22
     - 32.63
     - 0.41
   * - ``u_mc_if.req_step_q[1]$_DFF_P_/D``
     - 36.09
     - 36.80
     - 0.70
   * - ``u_gather_xbar.gen_part[0].stage2_data_q[100]$_DFF_P_/SI``
     - 36.52
     - 37.38
     - 0.86
   * - ``u_mc_if.req_op_q[1]$_DFF_P_/D``
     - 40.67
     - 41.40
     - 0.73
   * - ``u_mc_if.mc_rsp_status[1]$_DFFE_PP_/D``
     - 42.15
     - 42.70
     - 0.55
   * - ``u_mc_if.req_valid_q$_SDFF_PP0_/D``
     - 43.44
     - 44.17
     - 0.73
   * - ``u_part_4/scan_in[7]``
     - 43.46
     - 44.15
     - 0.69
   * - ``u_part_5/scan_in[7]``
     - 46.70
     - 47.39
     - 0.69
   * - ``u_part_6/scan_in[7]``
     - 47.50
     - 48.20
     - 0.70
   * - ``u_part_3/scan_in[5]``
     - 49.14
     - 49.84
     - 0.70
   * - ``u_part_4/scan_in[5]``
     - 49.44
     - 50.10
     - 0.66
   * - ``u_part_5/scan_in[5]``
     - 50.10
     - 50.76
     - 0.66

.. list-table:: shift, FF, hold
   :header-rows: 1
   :widths: 55 15 15 15

   * - endpoint
     - sign-off
     - ECO
     - ECO - sign-off
   * - ``u_gather_xbar.gen_part[3].stage2_data_q[68]$_DFF_P_/SI``
     - 3.21
     - 2.95
     - -0.26
   * - ``u_gather_xbar.gen_part[0].stage2_data_q[100]$_DFF_P_/SI``
     - 14.47
     - 14.14
     - -0.33
   * - ``u_apb_regs.sweep_base[5]$_DFFE_PP_/D``
     - 14.89
     - 14.70
     - -0.20
   * - ``u_part_1/phy_err[14]``
     - 15.07
     - 14.79
     - -0.29
   * - ``u_part_2/phy_err[45]``
     - 15.13
     - 14.85
     - -0.28
   * - ``u_part_2/phy_err[19]``
     - 15.18
     - 14.89
     - -0.29
   * - ``u_part_7/phy_valid[1]``
     - 15.19
     - 14.91
     - -0.28
   * - ``u_part_1/phy_dec[124]``
     - 15.20
     - 14.91
     - -0.29
   * - ``u_part_0/phy_err[141]``
     - 15.20
     - 14.92
     - -0.28
   * - ``u_part_7/phy_dec[106]``
     - 15.20
     - 14.92
     - -0.28
   * - ``u_part_3/phy_dec[30]``
     - 15.21
     - 14.94
     - -0.27
   * - ``u_part_2/phy_dec[157]``
     - 15.21
     - 14.93
     - -0.28
   * - ``u_part_3/phy_dec[158]``
     - 15.23
     - 14.96
     - -0.27
   * - ``u_part_0/phy_dec[157]``
     - 15.24
     - 14.96
     - -0.28
   * - ``u_part_2/phy_err[114]``
     - 15.25
     - 14.96
     - -0.29
   * - ``u_part_2/phy_err[132]``
     - 15.25
     - 14.97
     - -0.28
   * - ``u_part_3/phy_dec[29]``
     - 15.26
     - 14.99
     - -0.27
   * - ``u_part_3/phy_dec[39]``
     - 15.26
     - 14.99
     - -0.27
   * - ``u_part_1/phy_err[109]``
     - 15.28
     - 15.00
     - -0.28
   * - ``u_part_2/phy_dec[117]``
     - 15.29
     - 15.02
     - -0.27

On the final layout the ECO's set-up reads setup at most 0.86 ps better than
sign-off (0.66 ps on average) and hold 0.20 to 0.33 ps worse. The
``mc_rsp_ready`` endpoints (``end_read_ptr``, ``mc_rsp_status``) agree to
0.11 to 0.64 ps.

Factors
-------

Each row is a session of the layout tool set up as the ECO's, with the one
factor changed, and gives the shift against the ECO's own reading of the
same endpoints. The worst shift is the one of largest magnitude, with its
sign. The last two rows take all of sign-off's set-up at once.

.. list-table:: Shift against the ECO's set-up (ps)
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - factor
     - setup mean
     - setup worst
     - hold mean
     - hold worst
   * - extraction: sign-off's corner SPEF for the ECO's
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - extraction: the ECO's SPEF of its last round in the mode
     - 2.22
     - 16.80
     - 0.26
     - 0.58
   * - libraries: one corner, sign-off's list with the partition view of
       that corner
     - 0.11
     - 0.12
     - 0.42
     - 0.42
   * - derate: the SDC's derates set back to 1
     - 65.24
     - 73.23
     - 58.31
     - 69.25
   * - clock reconvergence pessimism removal off
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - all of sign-off's set-up, layout tool
     - 0.11
     - 0.12
     - 0.42
     - 0.42
   * - all of sign-off's set-up, OpenROAD replica
     - -0.66
     - -0.86
     - 0.28
     - 0.33

Notes on the rows:

- The SPEF that the ECO's set-up extracts from the final database is the same
  as sign-off's SS and FF SPEF, apart from the header (38,128 nets each), so
  the extraction moves nothing.
- Sign-off applies no derate of its own. Both sides read the SDC's derates,
  and the row shows only their weight, which is the same on both sides.
- Pessimism removal moves none of these 40 endpoints, since every one of them
  is a path from an input port. Register-to-register paths are not in either
  set.
- With one corner the budget's reference register changes (for core_clk,
  ``u_apb_core_link.dead_band[4]`` instead of
  ``u_gather_xbar.gen_part[4].stage1_data[59]``, and for tck in shift,
  ``u_gather_xbar.gen_part[0].stage1_data[55]`` instead of
  ``u_update_unit.gen_part[1].op_q[2]``), but its latency is within 0.4 ps,
  so this is the whole effect of the second corner. Sign-off's OpenROAD
  chooses other registers again (``u_sweep_seq.win_remaining[10]``,
  ``u_gather_xbar.gen_part[0].stage1_data[90]``), because the constraint
  helper script of sign-off takes another branch in the layout tool. The registers were chosen
  again at the end of each session.
- The ECO's last-round SPEF is ``eco_3_func.spef`` for setup and
  ``eco_2_shift.spef`` for hold, each written at the start of its round,
  before that round's repair and routing.

Cause
-----

The ECO's timing set-up is not the cause. Corners, libraries, extraction,
derates and pessimism removal together move these endpoints by less than
1 ps, and the layout tool agrees with OpenROAD on sign-off's own set-up to
within 0.9 ps. The second corner changes the reference register of the port
budgets, as the ECO section of the top's flow configuration states, but on
this layout that is worth 0.1 ps on setup and 0.4 ps on hold, not 19 ps.

The difference comes from the parasitics that the ECO judges its own repair
on. Each round extracts once, before it repairs, and the router then lays new
wires for every net that the repair touched. The last functional round of
l13-9 resized 8 cells and routed 18 nets again, and its repair ended on that
round's SPEF::

    final |       0 |       8 |        0 |      0 |     0 |    +0.0% |   19.080 |        0.0 |      0 | u_mc_if.req_op_q\[0\]$_DFF_P_/D

On the final database with that SPEF, ``u_mc_if.end_read_ptr[1]`` reads
+27.51 ps and ``end_read_ptr[0]`` +30.32 ps, where the fresh extraction reads
+10.71 and +20.27 ps and sign-off +10.60 and +19.62 ps. The ECO therefore
reported +19.1 ps (on ``req_op_q[0]``) for a layout whose worst setup slack at
sign-off is +10.6 ps. This is the same 17 to 19 ps as on the
``mc_rsp_ready`` path of l13-6. The ``mc_rsp_status`` endpoints of the same
cone read 8 ps better on the stale SPEF, and of the other endpoints none moves
by more than 1.5 ps.

Margins
-------

We take the margin as the worst ECO-minus-sign-off difference on the set plus
an allowance of 5 ps. The allowance covers endpoints outside the two sets and
the difference between the two timers, which is below 1 ps here.

.. list-table:: Margins (ps)
   :header-rows: 1
   :widths: 12 38 14 14 12 10

   * - check
     - ECO reading
     - worst
     - derived
     - config
     - verdict
   * - setup
     - set-up on the final layout
     - 0.86
     - 5.86
     - 35
     - supported
   * - setup
     - last round's own SPEF
     - 16.91
     - 21.91
     - 35
     - supported
   * - hold
     - set-up on the final layout
     - -0.20
     - 5.00
     - 15
     - supported
   * - hold
     - last round's own SPEF
     - 0.38
     - 5.38
     - 15
     - supported

The setup margin must cover the ECO's reading of its own changes, so it is
derived as 22 ps. The configured 35 ps is supported, with 13 ps to spare. A
hold margin of 5.4 ps would cover the correlation, so 15 ps is supported. Note
that the hold margin is also held down by the setup that hold repair costs
(l13-8), which this check does not measure. The reason given for the 35 ps in
the top's flow configuration (the reference register with two corners) is not
borne out by this run. A re-extraction after the ECO's routing, ahead of its
final report, would remove most of the setup margin's need.

Commands and results
--------------------

::

    make -j4 eco-correlation CHECKS=/var/cache/alton-dfea/hcor/checks
    make eco-correlation-bad CHECKS=/var/cache/alton-dfea/hcor/checks

The check ran 16 sessions (eight per set), each under a minute on one
thread. It fails when an endpoint is missing on either side, when a session
fails or leaves no end line, or when a line of its output cannot be parsed.
The bad case gives the ECO's session an endpoint list with a register that
the layout does not have (``u_mc_if.no_such_register$_DFF_P_/D``), and the
session stops before it extracts::

    Error: eco_correlation.tcl, 46 correlation: no endpoint u_mc_if.no_such_register$_DFF_P_/D in the layout

What was not covered
--------------------

- Only the two sets were compared. Setup in shift and mbist, hold in func,
  setup at FF and hold at SS were not.
- All 40 endpoints start at input ports, so the weight of pessimism removal on
  register-to-register paths was not measured.
- The ECO's state right after its repair was not rebuilt, since the database
  of each round is written over. The last-round row stands in for it, with the
  final cells and wires on the round's SPEF, whereas the ECO judged 45 nets
  without detailed wires on its own estimate.
- The corner row changes the number of corners and sign-off's library copies
  together. The partition view of the corner is the same file on both sides,
  so its own effect was not separated.
- Ranks 17 to 25 of the hold set lie within 0.1 ps, and the list breaks ties
  by name.
