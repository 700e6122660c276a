Idle power of release 1.1 from simulated activity (idle-power-1)
================================================================

Release 1.2 adds clock gates, and its idle targets are set against release
1.1 on final layouts: at most 5.0 mW for one partition at TT, and at most 25%
of release 1.1's figure for the whole engine (the top's own cells and the
eight partitions). The earlier idle estimate of release 1.1 (23.6 mW for a
partition) held every net at a value and let only ``core_clk`` toggle. A
power engine that carries a clock through a clock gate charges the gated
branch whatever the enable is, so that method cannot judge 1.2. This run
builds the check that takes every net's activity from a simulation of the
final netlist, and measures release 1.1 as the baseline::

    make idle-power-1.1      55 s, build/checks/idle_power_1.1/idle_power.rpt
    make idle-power-bad       9 s, build/checks/idle_power_bad/idle_power.log

``make idle-power`` runs the same on the current sign-off outputs, and takes
``PART_NETLIST``, ``TOP_NETLIST``, ``PART_PARASITICS`` and
``TOP_PARASITICS`` like the other own checks. The inputs here are the
sign-off outputs of clean-signoff-3, both levels ``SIGNOFF PASS``:

============================================  ====================================================================
file (``signoff/LEVEL/`` of clean-signoff-3)   sha256
============================================  ====================================================================
``dfea_part/layout/final.v``                  ``57b271dd77f29a0e40b61a637d03c559c9051a268d3b1a489458c64d4d126285``
``dfea_top/layout/final.v``                   ``88415010a0366ead58f9ee0eb196b9488e4a16146bac0432d72842ec5241f0ac``
``dfea_part/parasitics/TT.spef``              ``8ff20a6a17012d5ef5e9ee749d56bec4cb29d11915987389e39497df6cd1cc74``
``dfea_top/parasitics/TT.spef``               ``90b2ed9f8988d2e49ce029aac236ec7f29c02388c4b5db3a10f4756ba11c624a``
============================================  ====================================================================

Method
------

* The simulator runs each level's final netlist with the kit's cell models
  (LVT and SLVT from the renamed copies, no specify blocks) and the bank
  model: the partition alone, and the top with its eight partition netlists.
  ``tb/idle_power_tb.sv`` resets the level, waits until it is ready
  (``win_idle`` at the partition, ``mc_req_ready`` at the top) and 64 more
  cycles, and only then starts the dump. It holds 2,000 core cycles, the nets
  of each netlist level and not the cell models' insides.
* ``scripts/idle_power.py reduce`` turns the dump into each net's toggles and
  time high. A value counts once simulated time moves on, so zero-time races
  make no toggle, and only changes between 0 and 1 are toggles.
* ``scripts/idle_power.tcl`` links the netlists (flat at the top), reads the
  port drivers and loads of sign-off's power step and the TT SPEF, the
  partition's under each ``u_part_N``, and gives every pin the activity of
  its net. No clock is defined, so no clock net takes a rate from the power
  engine. Each leaf cell's power at TT (the kit's typical Liberty and the
  bank's view, 0.70 V) goes into one group: banks, registers, clock tree
  (buffers, inverters and other cells on the clock nets, found by tracing
  from ``core_clk``, ``pclk`` and ``tck``), clock gates (cells with the
  Liberty's clock-gating attribute) and the rest.
* ``scripts/idle_power.py judge`` reads both levels' summaries and fails
  where a line is not understood, a summary or its ``end`` line is missing,
  fewer than 95% of the pins or not every clock net got activity from the
  simulation, a loaded driver lacks parasitics, the groups do not add up to
  the engine's total or the window is not 2,000 cycles. It exits 1 where a
  target is missed and 2 where it could not judge.

The registers without reset hold x when idle (1,009 in each partition, 9,585
in the whole engine). An idle register holds what its D gives it, and the
library's clock pin energy depends on whether D agrees with the stored
value (1.27 uW for an SDFHx1 when they agree, 1.04 uW when not). Such a
register is taken to hold 0, with D and QN set to agree. Counting x as low
gave 5.849 mW of registers in the partition, and the rule gives 6.081 mW.
Taking them to hold 1 instead gave 6.084 mW.

Idle state
----------

Resets are applied at the minimum lengths of the interface specification
and released. ``core_clk`` runs at 0.952 ns and ``pclk`` at 10 ns (0.31 ns
off the core edges), and ``tck`` is held low.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - inputs
     - value
     - reason
   * - ``core_rst_n``, ``presetn`` (top)
     - low 40 ns
     - minimum length, then high
   * - ``trst_n`` (top)
     - low 20 ns
     - minimum length, then high
   * - ``core_rst_n`` (partition)
     - low 4 cycles
     - minimum length, changed at a falling edge
   * - ``phy_valid``
     - 0
     - no word is counted
   * - ``phy_dec``, ``phy_err``
     - 0
     - ignored while ``phy_valid`` is low
   * - ``mc_req_valid``, ``mc_req_op``, ``mc_req_step``
     - 0
     - no command
   * - ``mc_rsp_ready``
     - 1
     - no response is ever held back
   * - ``apb_psel``, ``apb_penable`` and the other APB inputs
     - 0
     - APB IDLE phase, no access
   * - ``jtag_tms``, ``jtag_tdi``
     - 1, 0
     - ``tms`` high as at the TAP's reset release
   * - ``win_open``, ``gth_req_valid``, ``upd_valid``, ``bist_run`` and their fields (partition)
     - 0
     - no window, gather, update or BIST
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 0
     - functional mode

The partition was ready at cycle 264 and the top at cycle 308. The testbench
checks that the control outputs and ``phy_code`` hold over the whole record.
In the window only clock nets toggle at either level (no other driver
output changed), and the 37 ``tck`` nets of the top stay low.

Results
-------

Dynamic power of each group and the leakage of all cells, in mW. The banks'
figures are estimates, since their view is typical only and charges every
clock edge, enabled or not.

==============  =========  =====================  =============
group           partition  whole engine           top's own cells
==============  =========  =====================  =============
banks           14.128     113.025                0
registers       6.081      53.136                 4.488
clock tree      3.293      29.288                 2.914
clock gates     0          0                      0
rest            0.000      0.000                  0.000
leakage         0.661      5.322                  0.033
total           24.164     200.771                7.435
==============  =========  =====================  =============

The partition's leakage is mostly its banks' (0.645 mW). The clock tree's
figure holds the switching of the clock nets, 1.906 mW in the partition.
Each partition instance in the whole engine comes to 24.166 mW, but
``u_part_4`` to 24.171 mW (its clock tree 3.301 mW against 3.296 mW).

===============================  ======================  ==========================
                                 partition               whole engine
===============================  ======================  ==========================
pins with simulated activity     116,647 of 116,791      1,007,155 of 1,008,883
                                 (99.88%)                (99.83%)
pins without                     144, all unconnected    1,728, all unconnected
                                 spare-cell outputs      spare-cell outputs
clock nets with activity         173 of 173              1,611 of 1,611
registers behind a clock gate    0 of 4,784              0 of 42,186
banks behind a clock gate        0 of 5                  0 of 40
===============================  ======================  ==========================

The verdicts, as expected of the baseline::

    FAIL partition idle power: 24.164 mW, limit 5.0 mW
    FAIL whole-engine idle power: 200.771 mW, 100.0% of release 1.1's 200.771 mW (idle-power-1), limit 25% (50.193 mW)
    idle power: FAIL, partition and whole engine over the target

``scripts/idle_power.py`` holds 200.771 mW as release 1.1's whole-engine
figure. Against the earlier estimate:

===========  ===================  ======================
partition    earlier estimate     idle-power-1
===========  ===================  ======================
banks        14.8 mW              14.773 mW (with leakage)
registers    5.5 mW               6.084 mW (with leakage)
clock tree   3.3 mW               3.300 mW (with leakage)
total        23.6 mW              24.164 mW
===========  ===================  ======================

The clock tree and the banks agree. The registers differ by the state of
D and QN that the clock pin's energy depends on, as above.

sta, run on the partition with the same script and inputs, gave 24.1639 mW
against 24.1638 mW here, in 67 s against 2.8 s, so the check runs its power
session in the layout tool.

Bad case
--------

``make idle-power-bad`` takes the partition's dump of this run with its 172
clock tree nets (``clknet_*``) cut out of the definitions. The check failed
as it must::

    dfea_part: 111539 of 116791 pins (95.50%) have activity from the simulation, 144 pins unconnected, 5108 others without
    dfea_part: 1 of 173 clock nets have activity from the simulation, 1 of them toggle
    FAIL dfea_part: 172 of 173 clock nets without activity from the simulation
    idle power: FAIL, the check could not judge

The partition's total stayed at 24.164 mW: with the nets left without
activity, the power engine carried the port's rate through the buffers by
itself. The 95% floor alone passes this dump, so the clock-net rule is the
one that holds.

A probe outside the repository, a netlist of one buffer, one ICGx1 and three
flops with a hand-written activity in which the gated clock is stopped, gave
the gate its own group, two of three registers behind it, and no internal
power in those two. The repository has no test of that path.

Run times
---------

==============================================  ================
step                                            time
==============================================  ================
partition simulation, 2,328 core cycles         2.4 s
top simulation, 2,372 core cycles               6.6 s
reducing the top's dump (40 MB, 288,040 nets)   15 s
partition power session                         2.8 s
top power session, flat                         16.7 s
make idle-power-1.1 in all                      55 s
==============================================  ================

Weaknesses and what was not done
--------------------------------

* The bank view charges 1.345 pJ for each clock edge whatever ``ce_in``
  is, so the banks are 14.1 of the partition's 24.2 mW. The 5.0 mW target
  can only be met with the banks' clocks stopped, and their leakage alone
  is 0.645 mW.
* The simulation has zero delay, so it shows no glitch. In idle nothing
  outside the clock network switches, but in 1.2 a glitch on a gate's enable
  would not be seen.
* The state of the registers without reset is chosen, not simulated, as
  described above.
* The PHY inputs are held at 0. A PHY that keeps slicing while
  ``phy_valid`` is low would toggle the ingress registers, which capture
  every cycle, and their fanout. That case was not measured.
* Only TT was run.
* Clock gates are recognized by the Liberty's clock-gating attribute. A gate
  built from a latch and an AND would be counted in the clock tree, and the
  registers behind it as ungated.
* Seven clock multiplexer cells of the top (``test_mode`` selects ``tck``)
  are counted in the clock tree.
* The check is not part of ``make own-checks`` or ``make signoff``, which it
  would fail on release 1.1.
* ``IDLE_BASELINE_SIGNOFF`` points at this machine's copy of
  clean-signoff-3. ``make release-1.1`` rebuilds the same files under
  ``build/releases/1.1/build/signoff``, which was not tried.
* The run used the working tree at commit eff30fb, with the files of this
  check not yet committed. Its bank model differs from release 1.1's in the
  fault injection only, which no idle run uses.
