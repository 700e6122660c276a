Partition, first clock trees (part-cts-1, part-cts-2)
=====================================================

Both runs take the placement of part-place-1 through placement repair,
legalization, the clock tree and the repair after it (``make cts-part``,
eight threads). Slack is read with the constraints of each mode on wires
estimated from the placement, with the clock propagated.

Clock tree too slow
-------------------

In part-cts-1 the tree builder picked RVT buffers only (BUFx10 to BUFx24)
and built four levels below the clock pin, 208 buffers in all. The latest
register clock pin was 235 ps from the pin at the slow corner with the 5%
late derate, over the partition's budget of 210 ps in the design plan,
section Clock tree::

    Clock core_clk
      193.8   234.7 latency
               40.9 skew

Each level costs 40 to 50 ps at 0.63 V, and the port's driver model adds
about 19 ps in front of the first buffer. We restricted the tree to LVT
buffers of the same sizes (``CTS_BUF_LIST``). The tree then has 179 buffers
on four levels, and the latest pin is at 194 ps. The buffers add no SLVT
cells.

Scan enable without hold repair
-------------------------------

Shift mode missed hold by 8.2 ps at FF, from ``scan_en`` to the SE pins of
the flops on late leaves (for example ``u_flush_0.sum_q[5]``). The hook
after the tree reads the functional constraints, which hold ``scan_en`` at 0.
It lets the port go so that the SI paths are repaired, but the port then had
no delay, so its own paths to SE were not timed for hold. The hook now gives
``scan_en`` the shift mode's minimum delay of 0 at the mean clock arrival
before repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - part-cts-1
     - part-cts-2
   * - clock buffers
     - 208 RVT
     - 179 LVT
   * - latency at SS, late derate (ps)
     - 194 to 235
     - 154 to 194
   * - func setup WNS at SS (ps)
     - +23.5
     - +44.5
   * - func hold WNS at FF (ps)
     - +10.0
     - +10.0
   * - shift hold WNS at FF (ps)
     - -8.2
     - +10.0
   * - cells (no taps or fill)
     - 28,676
     - 28,636

Not checked in these runs: routing and extracted timing. The clock slew at
the registers was read only from the tree builder's own target (38 ps at the
slow corner).
