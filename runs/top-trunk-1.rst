Top, clock trunk study (top-trunk-1)
====================================

The insertion delay at the partitions' PHY port registers must be at most
595 ps at SS. Flat timing on sign-off's parasitics read 682 ps on
top-route-9, 716 ps on top-route-20 and 696 ps on top-route-22, with the
partition pins at about 510 ps and the partition's own tree adding about
180 ps. These runs, in a copy of the repository with the flow of top-route-15, looked
for the cause in the trunk and H-tree. Figures are flat timing at SS on the
router's own extraction, which reads the trunk faster than sign-off's.

Cause
-----

The wide rule holds (0.16 um on M6 and M7), and a 141 um M6 span costs about
8 ps of wire against 29 ps of its BUFx16f. Two things made the excess:

* Each H-tree node drove both of its branches (63 to 68 fF) and took 46 to
  68 ps, against about 37 ps for a repeater.
* Where M6 is full in the middle of the strip the router took default-width
  M4 for up to 61 um of a span (1,584 ohm in place of about 640), and the
  west half came 30 ps late.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - change
     - PHY port registers
     - skew
     - result
   * - none (calibration)
     - 648.3
     - 31.1
     - setup -28.8 ps
   * - INVx13 repeaters
     - 614.3
     - n/a
     - setup -292.7 ps, 3,161 hold cells on the memory controller inputs
   * - CKINVDCx20 repeaters
     - 640.7
     - 53.7
     - 6,893 hold cells
   * - two buffers a node, one for each branch, and M4 in the wide rule
     - 583.4
     - 16.0
     - setup -13.3 ps, routed clean
   * - the same with three spans of 230 um in the trunk
     - n/a
     - n/a
     - global route overflow beside the update unit

The node split, measured again on top-route-22's flow (ECO included), gave
598.4 ps against 625.5 ps without it on the router's extraction, 27 ps
better, with setup +18.3 ps and 1,170 more cells from the ECO. Sign-off's
extraction reads this trunk about 70 ps later than the router's (696 ps
against 625.5 ps on top-route-22), so the split alone would leave about
670 ps. It was not taken into this pass, whose layout had just passed its
sign-off runs, and stands as the first step for the insertion delay, ahead
of fewer via stacks on the trunk and a faster partition tree.

Where the two extractions part
------------------------------

On top-route-22, stage by stage to partition 6 at SS (ps)::

    stage                 router's    sign-off's
    port to mux output      59.5        59.1
    clk_trunk_0             24.7        21.0
    four trunk spans     35.6-38.7   42.2-50.3
    H-tree root             46.7        51.8
    h3 repeater, h2, h1  45.3-54.9   53.2-59.0
    h1 output              429.5       489.0

The gates agree and every span of wide wire reads 6 to 12 ps slower in
sign-off's extraction, 60 ps over the path. The next trunk should be
designed against sign-off's figures: the ECO already extracts with the same
extractor.
