Top, first placements on the partition's views (top-place-1, top-place-2)
=========================================================================

Both runs synthesize the top against the partition's final views
(``build/dfea_part/views``) and place it with ``make place-top`` on eight
threads. Slack is read after global placement, before any repair, on wires
estimated from the placement with ideal clocks.

Unconstrained scan inputs
-------------------------

In top-place-1 the placement itself finished, but the timing report stopped
on check_setup::

    Warning: There are 64 unconstrained endpoints.
      u_part_0/scan_in[0]

The partition's views carry setup and hold arcs on ``scan_in``, because they
were written with ``scan_en`` free. The top's functional constraints bounded
those ports by ``set_max_delay`` alone, which gives the path no launching
clock. The functional and BIST constraints now give ``scan_in`` an input
delay of 0 from the mean clock arrival, as the PHY inputs have, and the
``set_max_delay`` from these ports is gone (it counted the reference
latency against the bound and left 2 ps of setup after the tree).

Scan chains stitched too early
------------------------------

top-place-2 adds the top's own scan: 3,665 flops become scan flops, and the
TAP and the four reset synchronizer flops stay out. The chains were first
stitched after a quick placement, as in the partition. The datapath hook
then moved 1,039 registers to the strip above their partitions, which
stretched the scan wires and loaded the functional outputs of those
registers::

    u_gather_xbar.gen_part[7].stage2_data_q[120]$_DFF_P_/D  815.73 1878.83 -1063.10 (VIOLATED)

The chains are now stitched by location after the datapath registers have
moved (``flow/dfea_top/scan_stitch.tcl``, sourced last in the global
placement hook). Each of the four chains covers a quarter of the strip and
takes its APB flops last.

Congestion
----------

The trial global route of top-place-2 shows no overflow on M7, where an
earlier trial on the development view had shown it over the partitions.
The overflow lies in M2 and M4 around the update unit and sequencer::

    M7             2823451         22193            0.79%             0 /  0 /  0
    Total         12545380       1065921            8.50%             4 /  1 / 185
    Tightest area (603.1, 114.0) (605.3, 116.3) um: 109% of what detailed routing can fill

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - func setup WNS at SS, before repair (ps)
     - -412.9
     - -1063.1
   * - func hold WNS at FF, before repair (ps)
     - -11.3
     - +15.9
   * - scan flops
     - none
     - 3,665
   * - trial route overflow (total)
     - not read
     - 185
   * - synthesis cells
     - 8,270
     - 8,270

Slack before repair says little about the result. The stage that decided
the placement settings is the clock tree (top-cts-1).
