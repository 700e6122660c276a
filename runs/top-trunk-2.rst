Top, clock redesign for the insertion delay (top-trunk-2)
=========================================================

The specification bounds the core clock's insertion delay at the PHY port
registers at 595 ps at SS, and the plan measures it on sign-off's parasitics
with the 5% late derate. The layout signed off in top-signoff-4 read 696.2 ps.
These runs built the clock plan of the design plan's section Clock tree, one
step at a time, in copies of the repository. Every figure is flat timing at
SS on OpenROAD's extraction with the platform's via resistances, which is
sign-off's (``make clock-stages`` for the stage tables).

Where the time went
-------------------

Sign-off's extraction takes each layer's resistance per micron from its rules,
which list the default width only, so a wide span reads as a narrow one. A
141 um trunk span on M6 at 0.16 um read 1,977 ohm and 18.7 fF on
top-signoff-4. The repeater study (``make repeater-study``, 14.0 ohm/um and
0.133 fF/um, no derate) gives ``BUFx12f`` at 150 um as the fastest
repeater, 45.1 ps a stage or 300 ps/mm, against 47.4 ps for ``BUFx16f``.
Inverters are no faster and leave slews of about 100 ps.

On top-signoff-4, to partition 0 (ps)::

    segment                          delay
    port buffer, AND and OR gates     59.1
    trunk, five buffers and spans    209.3
    H-tree to the partition pin      258.3
    partition pin to PHY registers   169.5
    insertion delay                  696.2

The trunk already ran near 300 ps/mm. The H-tree nodes drove both branches
(44 to 48 fF) and ran at about 490 ps/mm, and the partition's LVT tree took
170 ps.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - change
     - partition 0
     - partition 7
     - result
   * - 1: SLVT partition tree, split H-tree nodes, ``BUFx12f`` repeaters,
       the mux's OR gate at x6, one delay buffer fewer at the local roots
     - 623.2
     - 610.8
     - routed clean, setup +8.8 ps on the router's extraction
   * - 2: as 1, the mux as one AO22, the trunk rule without width
     - 625.4
     - 616.1
     - mux 15.5 ps faster, H-tree 7 ps slower, global route overflow 1
   * - 3: as 2, the trunk nets held to M6 and M7 and near their pins'
       span by the router
     - 612.9
     - 604.1
     - global route overflow 3, and the ECO's router left 568 violations
   * - ``top-route-23``: as 1 with the AO22 mux and the partition tree
       in clusters of 32
     - 623.3
     - 601.2
     - routed clean, the west half 22 ps late
   * - 4: as ``top-route-23``, the trunk and H-tree moved 21.6 um up the
       strip
     - 584.0
     - 554.3
     - global route overflow 6 beside the middle channel, ECO of 2,047
       cells

The partition's SLVT tree took 130.7 ps from the pin where the LVT tree took
169.5 ps, in three levels, and its variant in clusters of 32 registers with
40 ps edges 133.8 ps with a setup slack of +85 ps against +29 ps. A variant
with the root at the pin took 154 ps in five levels.

In ``top-route-23`` the west half of the H-tree ran in the same rows as the
trunk's east run and the gather buses. Its span from the west repeater to
the h2 nodes read 2,937 ohm against 2,182 ohm on the east side. The M6 use in
the west half of the strip (final DEF of ``top-route-23``, um of wire per um of
height) is over 1,700 from 102 to 116 um and under 700 from 117 to 147 um.
Attempt 4 took the trunk and the H-tree to about 123 um, where every span
read 14 to 17 fF in place of 18 to 23 fF. One west span still took M4 for
98 um (4,604 ohm).

Idle power
----------

``make idle-power`` runs the partition with ``core_clk`` toggling and every
other net held, at TT on sign-off's parasitics. On the final partition
(part-route-5, clean-signoff-2)::

    Group        Internal   Switching   Leakage     Total
    Sequential   5.481 mW   0           0.003 mW    5.484 mW
    Clock        1.387 mW   1.903 mW    0.007 mW    3.297 mW
    Macro       14.128 mW   0           0.645 mW   14.773 mW
    Total                                          23.558 mW

Sign-off power on the workload's activity gave 30.35 mW for the same
partition.
