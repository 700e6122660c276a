Idle power after activity and under PHY traffic (idle-power-2)
==============================================================

Release 1.2 stops the clocks of the correlators, flush units, gather stages,
banks and the top's data stages while the engine waits. The idle check of
idle-power-1 starts from reset with the PHY inputs still, so it cannot show
that the enables fall again after real work, nor what the free-running
ingress registers draw while the PHY keeps slicing outside training (review
case V15). We added two runs to ``make idle-power`` and measured all three on
the sign-off outputs of release 1.2 at the new core period of 0.909 ns::

    make idle-power                 350 s, build/checks/idle-dev/idle_power/
    make idle-power-activity-bad     17 s, build/checks/idle-dev/idle_power_activity_bad/idle_power.log
    make idle-power-ingress-bad       4 s, build/checks/idle-dev/bad/ingress.log
    make idle-power-1.1              50 s, build/checks/idle-dev/idle_power_1.1/idle_power.rpt
    make idle-power-bad              10 s, build/checks/idle-dev/idle_power_bad/idle_power.log

Every command ran with ``CHECKS=build/checks/idle-dev`` and ``THREADS=4``.
The first three also had ``PART_NETLIST``, ``TOP_NETLIST``,
``PART_PARASITICS`` and ``TOP_PARASITICS`` naming the files below. The last
two ran without them, so that they took release 1.1's files from
``IDLE_BASELINE_SIGNOFF``. The working tree was commit a6140c3 with this
change not committed. The simulation recipe sets no thread count, so every
command ran under ``taskset -c 0-3``. After these runs the top's counter reads
in the testbench were rewritten to name ``CNT67`` (the same four APB reads in
the same order), and ``make idle-power-activity`` was run again with the same
figures to the last digit.

================================  ====================================================================
file (release 1.2 sign-off)       sha256
================================  ====================================================================
``dfea_part/layout/final.v``      ``ff55c45cfec9e6481fbfe24c4ed58996e350ae4670398286d85feb46343ece6d``
``dfea_top/layout/final.v``       ``fafe46480c01cc96d15d41a208ef058a4fed9027cb352230cbc8ffa185923ebd``
``dfea_part/parasitics/TT.spef``  ``02e5d3e00130d350bbb788e2a48eeae8fe169162256883cd999f39e115e0e0b0``
``dfea_top/parasitics/TT.spef``   ``c4d57d6c97cf63aac726a8a83cb8ee09a9dc16789da81fb67cdaf828a0d0525e``
================================  ====================================================================

Runs
----

All three runs use the method of idle-power-1 unchanged: the same cell
models, parasitics, port loads, TT corner, 64 settle cycles after the level
is ready and 2,000 recorded cycles. ``tb/idle_power_tb.sv`` takes the run by
``+run=``.

.. list-table::
   :header-rows: 1
   :widths: 20 36 26 18

   * - run (make target)
     - before the record
     - inputs during the record
     - judged
   * - reset (``idle-power-reset``)
     - reset, ready
     - idle
     - both targets
   * - activity (``idle-power-activity``)
     - reset, ready, the work below, ready again
     - idle
     - both targets, and every clock net behind a gate still
   * - ingress (``idle-power-ingress``)
     - reset, ready, PHY traffic through the settle cycles
     - idle, but a random ``phy_dec``, ``phy_err`` and ``phy_valid`` word in
       every cycle, no window
     - no limit; set against the reset run, gated clock nets still

The idle inputs are those of idle-power-1, and every driver of the activity
run puts its inputs back to them. The testbench fails the record where a step
below does not end as described, and keeps its checks that the control
outputs and ``phy_code`` hold over the record.

Work before the activity run's record, at the partition:

* A window of 128 cycles at step 3 on ``win_open`` with a random PHY word in
  each cycle. The counters gathered afterwards held 10,112 correlated UIs.
* An update pass: the 20 bits' counters gathered one request every other
  cycle, then one ``upd_*`` update a bit that steps each code by its
  counter's sign with no dead band. All 120 codes went to 31 or 33 as
  expected, and a code gather of bit 0 matched ``phy_code``.
* A BIST run: ``bist_run`` held until ``bist_done`` and the five flags (all
  clear), then dropped. The partition was ready again at cycle 3,318.

At the top:

* APB: ``WIN_LEN`` = 128 and ``DEAD_BAND`` = 4 written, ``ID`` and
  ``WIN_LEN`` read back.
* A window command (op 0, step 3) from the memory-controller port with
  random PHY words from before the command to its response, which came at
  cycle 631, then a pass command (op 1, step 3), done at cycle 814, which
  moved 773 of the 960 codes.
* APB core accesses: ``CNT_SEL`` on bit 45, step 3, and ``CNT01`` to
  ``CNT67`` read (``CNT67`` = 010401F0, 496 UIs); ``CODE_SEL`` on bit 45,
  ``CODE_TAP`` and ``CODE_ROF`` read and compared with ``phy_code``, then
  ``CODE_TAP`` written with the inverted taps, which reached ``phy_code``.
* BIST from the TAP: Test-Logic-Reset, run set in ``BIST_CTRL``,
  ``BIST_STATUS`` polled until done (active seen, no fail bit), run cleared,
  back to Test-Logic-Reset and ``tck`` stopped low with ``tms`` high.
  ``STATUS`` was polled until ready and not busy. The engine was ready again
  at cycle 5,853.

Results
-------

====================================  ==============  ==============  ==============  =======================
figure                                from reset      after activity  PHY traffic     target
====================================  ==============  ==============  ==============  =======================
partition, mW                         3.669           3.671           5.778           5.0
whole engine, mW                      32.247 (16.1%)  32.264 (16.1%)  50.232 (25.0%)  50.193 (25% of 200.771)
gated clock nets toggling, partition  0 of 147        0 of 147        0 of 147        0 (activity run)
gated clock nets toggling, engine     0 of 1,370      0 of 1,370      0 of 1,370      0 (activity run)
====================================  ==============  ==============  ==============  =======================

From ``idle_power/activity/idle_power.rpt``::

    PASS partition idle power: 3.671 mW, limit 5.0 mW
    PASS whole-engine idle power: 32.264 mW, 16.1% of release 1.1's 200.771 mW (idle-power-1), limit 25% (50.193 mW)
    PASS dfea_part: 0 of 147 clock nets behind a gate toggle
    PASS dfea_top: 0 of 1370 clock nets behind a gate toggle
    idle power: PASS

Every enable fell again after the window, the pass, BIST and the APB accesses
at both levels: no clock net behind a gate toggled in the record. The
activity run's split equals the reset run's within 2 uW a partition
(registers 1.842 against 1.841 mW, leakage 0.669 against 0.668 mW). The
difference is the state of the registers without reset, which after the
work hold simulated values (none unknown in the partition, 16 at the top)
where the reset run takes 1,009 a partition to hold their D.

The figures from reset are above those of release 1.2's record (3.534 and
31.037 mW), which were measured at 0.952 ns. The dynamic part scales with
the clock and the leakage does not.

PHY traffic outside a window
----------------------------

Under random PHY words the gates stay closed, and the partition gains
2.109 mW (+57.5%) and the engine 17.985 mW (+55.8%). The engine then draws
25.0% of release 1.1's idle figure. No target applies to this run, but it
means that a PHY that keeps sending valid words outside training takes a
partition past 5.0 mW and the engine to the edge of its 25%.

==========  ==========  ============
group       partition   whole engine
==========  ==========  ============
registers   +0.531      +4.240
rest        +1.578      +13.747
others      0.000       -0.002
==========  ==========  ============

The register share is the ingress pin registers and the decision history,
all of ``u_ingress``:

===========================  =========  =========  ============
registers                    count      partition  whole engine
===========================  =========  =========  ============
``u_ingress.phy_err_q``      160        +0.245     +1.957
``u_ingress.phy_dec_q``      160        +0.190     +1.520
``u_ingress.history``        80         +0.085     +0.675
``u_ingress.history_valid``  5          +0.006     +0.046
``u_ingress.phy_valid_q``    5          +0.005     +0.042
===========================  =========  =========  ============

The rest is logic whose instance names carry no unit (1.155 mW of the
engine's is the top's own). A probe outside the repository followed each
of the partition's cells forward to the registers that it reaches. Of the
1.578 mW, 1.087 mW is in 2,247 cells (full adders, AO cells, inverters) that
reach only correlator D pins, the products and pre-accumulator adders in
front of the gated registers. Another 0.413 mW is in 947 cells, 937 of them
buffers, on the paths from the PHY pins to the ingress registers.

The period in simulation
------------------------

The testbench's timescale had a precision of 1 ps, so the half period of
0.4545 ns rounded to 0.455 ns and ``core_clk`` ran at 0.910 ns. The record of
2,000 cycles then spanned 1,820 ns, which the power session counts as 2,002
cycles of 0.909 ns, and the check could not judge. We set the testbench's
precision to 100 fs. Reset run, same testbench otherwise
(``build/checks/idle-dev/ps-precision``):

==================  ==================================  ==========================
                    1 ps precision                      100 fs
==================  ==================================  ==========================
record              1,820.000 ns, read as 2,002 cycles  1,818.000 ns, 2,000 cycles
partition           3.666 mW                            3.669 mW
whole engine        32.218 mW                           32.247 mW
verdict             could not judge                     PASS
==================  ==================================  ==========================

Bad cases
---------

``make idle-power-activity-bad`` simulates a copy of the partition netlist
in which ``tests/cases/idle_enable_after_pass.sed`` ORs the five corr gates'
enable with ``phy_code[0]``. That bit is 0 from reset and 1 once the pass has
stepped the codes, so the window and the pass work as before and the gates
stay open after them. The power session reads the released netlist. The
check failed as it must::

    FAIL partition idle power: 8.628 mW, limit 5.0 mW
    FAIL dfea_part: 90 of 147 clock nets behind a gate toggle
    idle power: FAIL, partition over the target, clock gates open in dfea_part

A probe by hand ran the reset run on the same copy. No gated clock net
toggled and 62 nets toggled, as in the clean run, so only the activity run
sees this case.

``make idle-power-ingress-bad`` hands the reset run to the comparison as the
traffic run::

    FAIL dfea_part: 325 PHY input bits never toggle under PHY traffic, first ['phy_dec[0]', 'phy_dec[100]', 'phy_dec[101]']
    ingress power: FAIL, the check could not judge

``make idle-power-bad`` still fails on release 1.1's dump with the clock
tree nets cut out::

    FAIL dfea_part: 172 of 173 clock nets without activity from the simulation
    idle power: FAIL, the check could not judge

Weaknesses and what was not done
--------------------------------

* Release 1.1's figure of 200.771 mW was measured at 0.952 ns. The same 1.1
  layouts give 210.014 mW at 0.909 ns (``make idle-power-1.1`` in this run,
  25.276 mW a partition), so 25% of it would be 52.504 mW. The targets were
  kept at 200.771 mW.
* The rebuilt 1.1 netlists are those of idle-power-1, but their TT
  parasitics differ in sha256 from clean-signoff-3's.
* One sequence of work was run at each level: one window length and step,
  one pass, one BIST run on fault-free banks and a few APB accesses. No
  sweep, refused command, BIST stop before done, APB error or reset after
  work was run.
* The random PHY words toggle each bit in half the cycles, with valid bits at
  random. Real idle traffic will differ, so the ingress figure is an upper
  case for data, not a measurement of a PHY.
* The share of the ingress change in cells without a unit rests on the probe
  above, which is not part of the check.
* The simulation has zero delay. An enable that glitches would not be seen.
* An enable that stays high for less than the 64 settle cycles after the
  level shows itself ready is not seen either.
* The bad case's power session reads the released netlist, so the five OR
  cells of the changed copy carry no power and the gates' enable pins take
  their original nets' activity.
* The ingress run is matched to the reset run by file list and file dates,
  not by the netlists' contents.
* Only TT was run, as in idle-power-1.
* ``make own-checks-bad`` does not list ``idle-power-activity-bad`` and
  ``idle-power-ingress-bad``.
* The plan's section Idle power, review case V15 and the README still
  describe the idle run from reset alone.
