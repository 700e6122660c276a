Top, first routed layouts (top-route-1 to top-route-9)
======================================================

Each run takes the top from synthesis through the clock tree of top-cts-4,
global and detailed routing, fill and the final report (``make final-top``,
eight threads). Slack of the last run is read from the stage's report on
extracted parasitics. The runs stopped as follows:

* top-route-1 and -2: pin access at global routing, on 10,168 and then 2,680
  partition pins;
* top-route-3: stopped by hand in the repair after global routing;
* top-route-4: placement check before global routing;
* top-route-5, -6 and -8: overflow of the kept global routes (81, 11 and 1);
* top-route-7: 843 router markers left after four rounds, and unrouted nets;
* top-route-9: the final layout.

No access to the partition pins
-------------------------------

Global routing first stopped in pin access for every pin of the eight
partitions::

    [ERROR DRT-0073] No access point for u_part_1/win_idle (dfea_part). 10168 pins have none

The partition's abstract covers M1 to M6 with one obstruction each, its M5
pins included. The top now reads a copy of the abstract
(``scripts/part_pin_access.py``, run by the Makefile into
``build/dfea_top/views``) in which the M5 obstruction is notched around each
pin, and the M6 obstruction over each pin's length, because the router
reaches a block pin only with a via in it. With the M5 notches alone 2,680
pins still had no access. With M6 notches 0.1 um beside the pin, detailed
routing left 840 spacing markers between the access vias and the
obstruction. At 0.2 um it routes clean. Sign-off names the same copy.

The notches open the abstract where the partition's own M6 may lie near a
pin. Only the check of the merged GDS can tell whether the top's vias meet
it there.

Repair after global routing
---------------------------

The repair after global routing buffered for crosstalk on the nets into and
over the partitions, which no limit asks for::

    [INFO RSZ-0038] Inserted 124456 buffers in 85964 nets.
    [WARNING GRT-9017] Incremental routing left the die too crowded, so all nets are routed anew.

That run was stopped, and the repair after global routing is now skipped
(``SKIP_INCREMENTAL_REPAIR``). Timing is therefore repaired last after the
tree, on estimated wires.

Trunk repeaters on the H-tree nodes
-----------------------------------

With one partition pitch between trunk cells, the repeaters halfway along
the H-tree's top branches fell on the places of two lower nodes, and the
placement check before routing failed (DPL-0033). The repeaters now stand
two rows below the nodes.

Global route overflow
---------------------

The kept routes overflowed by one or two tracks around the stage 2 gather
registers of ``u_part_4`` (x = 756 um) on M2, M4 and M6, each edge with free
tracks left. The layer adjustments of the strip's horizontal layers were
lowered from the platform's 0.25 (``flow/dfea_top/fastroute.tcl``) until the
gate before detailed routing passed:

.. list-table::
   :header-rows: 1

   * - M2, M4, M6 adjustment
     - overflow (kept routes)
   * - 0.25, 0.25, 0.25
     - 81
   * - 0.2, 0.15, 0.15
     - 11
   * - 0.1, 0.1, 0.1
     - 0 (then 1 once the abstract's notches were widened)
   * - 0.05, 0.1, 0.1
     - 0

This spends the derating that the adjustment keeps for detailed routing. The
router closed with no marker after 13 passes::

    [INFO DRT-0199]   Number of violations = 3112.
    [INFO DRT-0199]   Number of violations = 0.

Figures
-------

Last run, on extracted parasitics at the flow's own report.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-9
   * - func setup WNS at SS (ps)
     - +20.5
   * - func hold WNS at FF (ps)
     - +3.4
   * - shift hold WNS at SS, FF (ps)
     - -550.5, -391.5
   * - global route overflow (kept routes)
     - 0
   * - router markers
     - 0
   * - cells (no taps or fill)
     - 24,275
   * - hold buffers
     - 1,983
   * - partition clock pin latency at SS, early (ps)
     - 355
   * - latest top register clock at SS (ps)
     - 660
   * - signal wire (um)
     - 575,153

Hold at FF is 3.4 ps, under the 15 ps that the repair aimed at on estimated
wires, and the clock trunk was not re-timed after routing. Shift mode still
misses hold on the crossings into ``u_apb_core_link`` (top-cts-1).
