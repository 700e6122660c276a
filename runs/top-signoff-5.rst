Sign-off of the redesigned clock (part-signoff-4, top-signoff-5)
================================================================

Both levels were signed off on the layouts of the clock redesign
(runs/top-trunk-2.rst): the partition of part-route-4 with its SLVT tree, and
the top of top-route-24 with the trunk and H-tree 27 um up the strip. The
partition ran with ``-j 4`` in 15 minutes, the top with ``-j 10 --record`` in
45 minutes. Both give ``SIGNOFF PASS``.

The partition was signed off twice. Its configuration changed only in the
quoting of ``CTS_ARGS`` after the first run, and the rebuilt DEF was identical,
but the GDS writer stamps the date, and sign-off's ``levels`` check at the top
needs the partition's run on the same GDS. The second run is part-signoff-4.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - part-signoff-4
     - top-signoff-5
     - top-signoff-4, part-signoff-3
   * - setup, SS (func, mbist)
     - +90.7 ps
     - +27.2 ps
     - +96.2, +12.2 ps
   * - setup, SS (shift)
     - +4,390 ps
     - +177.1 ps
     -
   * - hold, FF (worst mode)
     - +12.1 ps
     - +13.9 ps (shift)
     - +8.7, +6.6 ps
   * - IR drop VDD / VSS at peak
     - 0.26% / 0.37% (0.4%)
     - 0.55% / 0.66% (2.0%)
     - 0.19% / 0.19%, 0.59% / 0.67%
   * - clock-pin slew at TT
     - 23.7 ps
     - 24.3 ps
     -
   * - cells, placed
     - 28,888
     - 25,431
     - 28,898, 26,060
   * - die area
     - 14,247.97 um2
     - 188,906.66 um2
     - the same

Lines from the top's report::

    PASS  clocks       27 of 27 items passed
      port_skew/func/SS/core_clk  0.015925 ns (at most 0.0476)
    PASS  levels       1 of 1 items passed
      dfea_part  build/signoff/dfea_part/report.json says PASS
    PASS  goals        4 of 4 items passed
      die_area_um2  1.8891e+05 (at most 1.8891e+05)
    PASS  mutants      2 of 2 items passed
      all  93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    SIGNOFF PASS dfea_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's worst drop moved from 0.19% to 0.37% on VSS, at a leaf buffer
of the new SLVT tree (``clkbuf_leaf_109_core_clk``), which now draws the
largest current in the block. It stays under the 0.4% share. The top's
worst VSS drop is at the first trunk buffer in the south-west corner, away
from the bumps' middle rows.

The AO22 that replaces the core clock mux's gates passed the ``structure``,
``equiv``, ``rtl`` and ``crossings`` checks against the frozen RTL. The run
wrote the top's figures to ``runs/signoff.csv``; the partition's stayed
within 2% of those recorded and were not written again.
