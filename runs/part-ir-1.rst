Partition IR drop at FF after the SLVT clock tree (part-ir-1)
=============================================================

``make ir-corners`` on part-signoff-4 and top-signoff-5 solved both grids at
1.25 times the peak power of SS, TT and FF. The sum of the two levels stayed
far inside the specification's 3% (worst 1.40%, VSS at SS), but the
partition's own drop at FF came over its share of 0.4% at peak, 0.5% at 1.25
times peak::

    FF     dfea_part    35.171   2.726  0.354   3.989  0.518    0.50
    FAIL FF dfea_part VSS: 0.518% at 1.25 times peak, over 0.50%
    ir corners: FAIL

Sign-off, which takes IR at TT, had passed the partition at 0.37% on VSS
against 0.4%. The layout signed off in part-signoff-3, with its LVT tree, read
0.19%. The worst point was a leaf buffer of the new SLVT tree
(``clkbuf_leaf_109_core_clk``, ``BUFx24``), whose load of 32 registers and
their wires made it the largest local current in the block.

The tree builder was given ``BUFx12f`` and ``BUFx16f`` alone. In a copy of the
repository (``signoff run --only power,ir`` at TT) the partition then read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tree
     - VDD
     - VSS
     - pin to PHY registers
   * - with ``BUFx24`` (part-signoff-4)
     - 0.256%
     - 0.373%
     - 152.7 ps
   * - without ``BUFx24``
     - 0.248%
     - 0.229%
     - 148.6 ps

The pin-to-register figures are the partition alone on OpenROAD's
extraction, with a 40 ps edge at the pin. A variant with clusters of 24
registers overflowed one global-route edge and was not taken further. The
change goes into part-route-5 and the final sign-off.
