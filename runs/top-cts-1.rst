Top, first clock trees (top-cts-1 to top-cts-4)
===============================================

Each run takes the placement through placement repair, legalization, the
placed trunk and H-tree (``flow/dfea_top/clock_trunk.tcl``), the tree
builder below the local roots and the repair in ``after_cts.tcl``
(``make cts-top``, eight threads). Slack is read per mode on wires estimated
from the placement, with the clock propagated. Hold is repaired to 15 ps.

Trunk
-----

In top-cts-1 the trunk cells stood two partition pitches apart. Each span
took 77 to 115 ps at SS, and the partition clock pins came 572 ps late (488
early), against the 330 ps planned to the pin::

     1   39.2   30.6   77.5  120.8 ^ clk_trunk_226217/Y (BUFx16f_ASAP7_75t_SL)
     2   99.4   60.1   86.6  284.6 ^ clk_h3_026215/Y (BUFx16f_ASAP7_75t_SL)
     2   51.4   50.5  114.8  399.4 ^ clk_h2_026213/Y (BUFx16f_ASAP7_75t_SL)

With one pitch (151 um) between trunk cells, a span takes 44 to 60 ps and
the pins are at 456 ps early and about 530 late. The wire is most of each
span, so shorter spans gain little more. This leaves the PHY port registers
of every partition at about 530 + 160 = 690 ps at SS, over the 595 ps limit
on insertion delay. Flat timing on the routed layout gives the final
figure.

Hold at the PHY inputs
----------------------

A PHY input's minimum delay counts from the mean clock arrival at the top's
registers, and the partition pin register is clocked through the same
trunk. The reference and the pin share no pessimism removal, so the 5%
derates on about 450 ps of tree cost 45 ps at FF, and the partition's
internal latency adds the rest. In top-cts-1 hold repair stopped at its
buffer limit with -63 ps left, and in top-cts-2, with the limit raised, it
took 16,692 buffers, well over the 30,000 cells of the limits in all::

    [INFO RSZ-0032] Inserted 16682 hold buffers.

top-cts-3 makes three changes:

* a chain of four LVT buffers ahead of each local root, so that the top's
  registers are clocked about as late as the partitions' own registers;
* the kit's delay cells (HB2 to HB4) are let into the repair after the tree;
* the memory controller registers stand under their ports at the west end,
  where the input paths had missed setup by 82 ps.

That brought the hold buffers down to 1,935. The three ends still missing
hold were the first SI pins of the top's chains, whose ports were bounded by
``set_max_delay`` with no room left for hold delay. top-cts-4 gives
``scan_in`` the whole period from the mean arrival (top-place-1).

Shift mode
----------

In every run shift mode misses hold by about 550 ps at FF and 720 ps at SS,
on 107 paths from the APB registers into ``u_apb_core_link``::

    u_apb_core_link.u_sync_req.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  748.84  218.87 -529.96 (VIOLATED)

With ``test_mode`` high both clock muxes pass ``tck``. The APB tree is about
200 ps long and the core tree behind the trunk about 750 ps, so the
crossings launch early and capture late. The paths back from the core into
the APB registers have 704 ps of hold at SS and 500 at FF, which is less
than the delay that the APB tree would need at FF, so no delay on the APB
clock alone closes both directions, and buffer chains of 500 ps on the data
would break the crossings' 952 ps bound in functional mode. This is left
open.

Figures
-------

Worst over the functional and BIST modes (they share one tree), shift mode
separately. Cells leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-1
     - top-cts-2
     - top-cts-3
     - top-cts-4
   * - trunk step
     - 2 pitches
     - 1 pitch
     - 1 pitch
     - 1 pitch
   * - partition pin latency at SS, early (ps)
     - 488
     - 459
     - 456
     - 456
   * - func setup WNS at SS (ps)
     - -49.1
     - -81.6
     - -2.8
     - -0.1
   * - func hold WNS at FF (ps)
     - -63.0
     - +1.9
     - -31.5
     - +13.9
   * - shift hold WNS at SS (ps)
     - -688.6
     - -658.1
     - -674.1
     - -719.8
   * - hold buffers
     - 5,361 (limit)
     - 16,692
     - 1,935
     - 2,151
   * - cells
     - 27,187
     - 38,546
     - 24,191
     - 24,100

Not checked in these runs: routed and extracted timing, and the clock
latency at the partitions' own registers, which only flat timing shows.
