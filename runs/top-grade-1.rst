Closing the top at 1,100 MHz (runs l13-1 to l13-9)
==================================================

Each run built both levels from the RTL with ``make layouts`` at 0.909 ns.
The partition met its targets from the first run, so the work was at the
top, whose 1.2 flow missed by 28.3 ps on the 1.2 layout (grade-baseline-1).
Runs exp-1 and exp-2 built only the top, to the clock tree, in a build
folder of their own on the partition of l13-4.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - change
     - result
   * - l13-1
     - the 1.2 flow with the 1.3 constraints
     - Partition +27.1 ps setup, +9.1 ps hold at FF. Top +4.7 ps after
       the tree's repair, no overflow, -45.6 ps on the routed layout
       before the ECO. The ECO's first round reached +1.9 ps and stopped
       with "further steps gained less than they cost", and its single
       detailed route left 369 violations in the middle of the strip.
       The routed worst paths were ``mc_req_step[3]`` (+0.9 ps, four
       delay cells of 273 ps at SS where hold at FF needed about 50 ps),
       ``scan_in[2]`` behind an HB3 port buffer (+1.0 ps) and the
       crossbar output word (+3.6 ps, with 162 ps to spare on the path
       into the second stage).
   * - l13-2
     - spares at both levels; the ECO's hold trim and repeated detailed
       route; the gather second stage three quarters of the way to the
       middle
     - Partition +26.2 ps, hold +6.5 ps at FF (the spares). Top -169 ps
       after the tree (``u_mc_if.head_valid`` to ``u_sweep_seq.cmd_op``)
       and -104 ps on the crossbar output word before the ECO, whose
       4,815 rerouted nets left violations after three calls. The moved
       stage is clocked from the partition's gate, so its clock came
       later; the move was taken back (review case W8).
   * - l13-3
     - partition hold margin 20 ps; the ``mc_if`` command queue left to
       placement
     - Partition global route one track over; stopped. The margin went
       back to 15 ps.
   * - l13-4
     - as l13-3 with the partition's margin at 15 ps
     - Top -240 ps after the tree on ``u_mc_if.write_ptr``, which stayed
       at the west end while the queue's read side moved; global route
       one track over; stopped. The queue went back to the west end.
   * - exp-1
     - l13-4's partition, the top of l13-5 without its spares
     - -179 ps after the tree, as with spares: the spares were not the
       cause. The tree's repair judged the target out of reach from its
       first step (-1,095 ps on ``u_sweep_seq.cmd_step``) and took fewer
       steps.
   * - exp-2
     - exp-1 with the whole queue, ``write_ptr`` included, left to
       placement
     - -100 ps after the tree, now on ``mc_rsp_ready`` to
       ``u_mc_if.end_read_ptr``.
   * - l13-5
     - the 1.2 placement of ``mc_if`` again, with the trim and the
       repeated route
     - Top -180 ps after the tree; the ECO closed the routed layout to
       -0.3 ps on the flow's extraction. Sign-off's slack check:
       -3.6 ps on ``mc_rsp_ready`` to ``u_mc_if.end_read_ptr[2]``, three
       endpoints, hold +10.5 ps.
   * - l13-6
     - ``mc_if`` response register with ``mc_rsp_ready`` as its last
       select (runs/rtl-freeze.rst); the ECO's repair priced at 10% of
       area for 1% of the period (``tools/repair_price.tcl``)
     - Top +5.3 ps after the tree, no overflow; the ECO rounds ended at
       +19.7, +15.2 (shift, hold) and +14.4 ps on OpenROAD's
       extraction, with 92, 385 and 13 cells changed and no violation
       left. The flow's own final report reads +3.4 ps setup and
       +17.1 ps hold at FF. Sign-off's slack check: -4.6 ps on
       ``mc_rsp_ready`` to ``u_mc_if.mc_rsp_status[0]``, where the ECO had
       read +14.4 ps.
   * - l13-7
     - ECO setup margin 35 ps
     - The ECO reached +35.4 ps in its first round and +22.1 ps after the
       shift round. Sign-off: setup +21.6 ps at SS (``mc_req_step[4]``),
       but hold in ``shift`` at FF -6.1 ps on ``scan_in[65]`` to a
       crossbar stage, a scan input whose delay cell the trim had
       reduced.
   * - l13-8
     - ECO hold margin 25 ps
     - The shift round added hold delay on the ``mc_*`` inputs and the
       last functional round ended at +1.1 ps on ``u_mc_if.req_valid_q``.
       Stopped before sign-off.
   * - l13-9
     - hold margin 15 ps again, scan inputs out of the trim
     - ECO rounds at +32.0, +15.1 (shift, hold) and +19.1 ps
       (``u_mc_if.req_op_q[0]``), no violation left. The flow's final
       report reads +29.9 ps setup and +16.8 ps hold at FF. These are the
       layouts of release 1.3.

The top's repairs were sensitive to small changes of the netlist: the same
placement script gave +4.7 ps after the tree in l13-1 and -180 ps in l13-5,
where the partition's spares had changed the top's synthesis inputs. In
each bad case the repair after the tree gave up on a long path from the
queue at the west end into the sequencer's command decode, which it judged
out of reach. The RTL change of l13-6 shortened a different path, but the
top's synthesis and placement changed with it, and the tree's repair then
took every step. We did not find a setting that makes that repair robust
against such changes, so the flow relies on the ECO rounds on the routed
layout.
