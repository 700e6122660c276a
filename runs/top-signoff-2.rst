Top, second sign-off (top-signoff-2)
====================================

The run reads the final layout of top-route-20 (``signoff run
signoff/dfea_top.toml -j 12 --record``), with the partition's report of
part-signoff-3 (PASS) beside it. It is the first whole run of the top: every
check reported, drc included.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or what failed
   * - lock, design, size, structure, placement, crossings, grid, rtl,
       equiv, bench, parasitics, macros, corners, coverage, power,
       gatesim, lvs, routing, ir, clocks, exceptions, constrained, sdc,
       mutants, drc, levels, goals
     - PASS
     - crossings 19 of 19, gatesim 22 of 22 (the MBIST run included), drc
       on 394 windows
   * - slack
     - FAIL
     - setup -7.7 ps in func and mbist at SS (two ``gather_data`` ends),
       hold -0.2 ps in shift at FF (four PHY inputs)
   * - electrical
     - FAIL
     - four pins at 323 ps against the 320 ps slew limit
   * - record
     - N/A
     - the run wrote the top's figures to ``runs/signoff.csv``

The fixes of top-route-10 to top-route-20 closed structure, crossings, the
shift-mode hold (-637 ps before), the port skew (708 ps before), the scan
enable slews (1.31 ns before) and gatesim. The remaining misses are within
16 ps of the router's own extraction, which read +8.0 ps and +4.0 ps on the
same layout. top-route-21 repairs to wider margins.

Figures: 8,269 cells after synthesis, cell area 3,104 um2, power 247 mW at
the typical corner, 53,235 timed endpoints, die 188,910 um2.
