Partition, first full sign-off (part-signoff-1)
===============================================

The layout of part-route-2, rebuilt in the build folder with ``make
final-part`` and judged by ``make signoff-part``, which runs every check of
the partition's sign-off configuration on eight threads. It took 10 minutes.
The verdict was ``SIGNOFF FAIL``, with 26 checks passed, three failed and
five not applicable.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no taps or fill)
     - 28,980, of which 1,067 hold buffers and 179 clock buffers
   * - cell area
     - 4,175 um2, utilization 54.5% with taps and banks
   * - wire
     - 185 mm on M2 to M6, none above M6
   * - router markers, opens, shorts
     - 0, 0, 0
   * - setup WNS at SS
     - +77.7 ps (``u_flush_3.stage_first[2]`` to ``u_flush_3.sum_q[48]``)
   * - hold WNS at FF
     - +8.1 ps (``upd_op[4]`` to its pin register), the same in all modes
   * - mean clock arrival at SS
     - 155 ps
   * - latest clock pin at SS, 5% late derate
     - 183 ps, against 210 ps (our own extraction, ``final_func.rpt``)
   * - register skew, port register skew
     - 15.7 ps, 8.0 ps
   * - clock pin slew at TT
     - 25.3 ps, against 60 ps
   * - power
     - 29.8 mW, 15.2 mW of it in the banks (estimate)
   * - static IR drop
     - 0.99% on VDD, 0.93% on VSS, against 0.4%

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - pass
     - lock, design, bench, coverage, mutants, size, structure, equiv, rtl,
       crossings, placement, macros, grid, routing, parasitics, power, drc,
       lvs, corners, slack, clocks, electrical, sdc, constrained,
       exceptions, goals
   * - fail
     - gatesim, ir, record (error)
   * - not applicable
     - antenna (the kit has no antenna rules), rebuilt, frozen, levels,
       faults

Failures
--------

The bench's BIST test fails on both netlists, from every start state::

    fail synth/test=bist: fails from seed1, seed2, seed3, ones: %Error:
      dfea_part_tb.sv:66: Assertion failed in dfea_part_tb.fail: cycle 9134:
      bist_fail is 0, expected 1

The failing step injects a stuck bit into bank 2 alone. The bench selects
the bank by comparing its instance path with ``dfea_part_tb.dut.u_bank_2.u_ram``,
but sign-off simulates a flattened netlist in which the bank is named
``\u_u_bank_2.u_ram``, so no fault is injected and BIST correctly reports a
pass. The step that injects into every bank passes. This is a fault of the
bench, not of the layout, and it fails on the synthesized netlist too.

The IR drop misses on both supplies::

    fail drop/VDD: 0.98757 % (at most 0.4), 6.91 mV at clkbuf_3_5__f_core_clk (30.132, 59.13)
    fail drop/VSS: 0.92771 % (at most 0.4), 6.49 mV at clkbuf_3_5__f_core_clk (30.132, 59.4)

Only 10 of the 70,205 supply pins are above 0.4%, all within 4 um east of
the west end of one row segment in the gap between banks 0 and 1. The M5
strap pair nearest that end (VDD at x = 28.39 um) lies over the halo of
bank 0, where there are no rails, so the rails from 29.27 um are fed from
the strap at 33.79 um alone. The tree placed a BUFx24 clock buffer at that
end. Elsewhere the drop is at most 0.39%, which leaves little room. The
grid needs a strap near each end of the row segments in the bank gaps, or
the tree must keep its large buffers away from rails fed from one end.

The record check has no row for the partition in ``runs/signoff.csv``
yet, so it stops with an error. Its figures are to be recorded once the
other checks pass.

Not checked
-----------

* DRC ran on 36 of the die's 150 windows of 10 um, as the command does at
  this size. 13,649 markers lie in the 12 rules that stock blocks break too
  and were not judged.
* The banks are black boxes in DRC and LVS, and every figure that rests on
  their typical-only view (timing through them, power, IR) is an estimate.
* Flat timing with the top was not run. The partition keeps 8.1 ps of hold
  for the 4 to 6 ps that flat timing is expected to take.
* The three mutants that survive (two in ``flush_ctrl``, one in
  ``bank_wrap``) were only noted by the mutants check, which passed.
