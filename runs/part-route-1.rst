Partition, first routed layouts (part-route-1, part-route-2)
============================================================

Both runs take the tree of part-cts-2 through global routing with repair
and antenna repair, detailed routing, fill cells and the final report
(``make final-part``, eight threads). The hold repair margin was 10 ps in
part-route-1 and 15 ps in part-route-2. Setup and hold were then read by
sign-off's own timing on extracted parasitics (``signoff run --only
slack,electrical,clocks``, on copies of the layouts in a scratch folder).

Global route overflow
---------------------

In both runs the flow's log shows one gcell edge one track over the
adjusted capacity on M2, in the code registers' update logic just above the
south pins (at 87.2, 4.6 um in part-route-1 and 82.1, 5.7 um in
part-route-2). From part-route-1::

    M2              248934         37938           15.24%             1 /  0 /  1
    Total          1469972        324255           22.06%             1 /  0 /  1

That table belongs to the first global route. Repair then moved cells and
routed their nets again, and the routes that the stage keeps have no
overflow. The stage's report now reads the congestion of the kept routes
(``scripts/report_congestion.tcl``), and detailed routing starts only when
its total is 0::

    Total          1469969        324764           22.09%             0 /  0 /  0

Detailed routing left 2,144 markers after its first pass and none after
the fifth. The tool's check found no antenna violation, which is expected
because the kit has no antenna rules.

Hold margin
-----------

In part-route-1 the flow's own extraction gave 10.3 ps of hold at FF, but
sign-off read 2.9 ps in every mode, on the pin registers of the update bus::

    Startpoint: upd_op[4] (input port clocked by core_clk)
    Endpoint: u_codes.upd_op_q[4]$_DFF_P_
                                            0.0029   slack (MET)

The input delay counts from the mean clock arrival, and this register's
clock arrives 15 ps after it at FF, so the path leans on its port buffer
alone. The estimate after global routing overstated it by about 7 ps. The
top will see the partition 4 to 6 ps worse in flat timing, so we raised
``HOLD_SLACK_MARGIN`` from 10 to 15 ps rather than patch the layout. No ECO
stage was needed.

Figures
-------

Sign-off's figures at each run's final layout, worst over the three modes.

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-1
     - part-route-2
   * - setup WNS at SS (ps)
     - +46.3
     - +77.7
   * - hold WNS at FF (ps)
     - +2.9
     - +8.1
   * - hold WNS at TT (ps)
     - +9.7
     - +17.3
   * - global route overflow (kept routes)
     - not read
     - 0
   * - router markers
     - 0
     - 0
   * - mean clock arrival at SS (ps)
     - 157
     - 155
   * - register skew (ps)
     - 14.9
     - 15.7
   * - clock pin slew at TT (ps)
     - 25.3
     - 25.3
   * - hold buffers
     - 943
     - 1,067
   * - cells (no taps or fill)
     - 28,844
     - 28,980

The bank inputs ended with no hold buffer in front of them. The tree builder
clocks each bank from a register leaf, and the bank input muxes of
``bank_wrap`` give enough delay for the banks' 50 ps hold time. The gap west
of each bank, which the plan keeps for about five buffers on each input, is
therefore unused by hold repair.

Not checked in these runs: the other sign-off checks, which the first full
run covers (part-signoff-1).
