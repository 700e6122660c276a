Integration notes
=================

The engine is delivered as one hard macro, ``dfea_top``, which contains eight
placements of the partition ``dfea_part`` and 40 SRAM banks. Its outline is
about 1,208 x 135 um (estimate). It routes signals on M1 to M7 and uses M8 and
M9 for power only. The macro is placed with its south edge facing the PHY
macro whose 160 DQ lanes it serves. Its ports and registers are defined in the
interface specification, and its floorplan and budgets in the design plan.

Views
-----

The Makefile builds all views from the repository. None of them has been
produced yet.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - view
     - contents
     - status
   * - GDS
     - ``dfea_top`` with the partitions and banks merged
     - not yet produced
   * - LEF
     - abstract with signal pins, obstructions on M1 to M7 and the M9 power
       straps as power pins
     - not yet produced
   * - Liberty
     - timing model of ``dfea_top``, one per corner, SS (0.63 V, 100 C) and
       FF (0.77 V, 0 C)
     - not yet produced
   * - netlist
     - Verilog of ``dfea_top`` and ``dfea_part``
     - not yet produced
   * - SPEF
     - parasitics of both levels, one per corner
     - not yet produced
   * - SDC
     - one per mode, ``func``, ``shift`` and ``mbist``
     - not yet produced

The bank views come from a typical-only model (0.7 V). Timing and power
figures that rest on the banks are therefore estimates in each corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - port
     - position
     - notes
   * - ``core_clk``
     - west edge, south-west corner
     - 1,050 MHz. Insertion delay at most 595 ps and skew across the
       partitions within 100 ps, to match the PHY lanes. ``tck`` replaces it
       through the test clock mux in mode ``shift``.
   * - ``core_rst_n``
     - beside ``core_clk``
     - asserted asynchronously, released through a synchronizer
   * - ``pclk``
     - north edge, west half
     - 100 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - beside ``pclk``
     - asserted asynchronously, released through a synchronizer
   * - ``tck``
     - north edge, west half
     - 100 MHz, asynchronous, may be stopped
   * - ``trst_n``
     - beside ``tck``
     - resets the TAP directly, also with ``tck`` stopped
   * - ``test_mode``, ``scan_en``
     - north edge, middle
     - held at 0 in functional operation and in BIST

The minimum reset lengths are those of the interface specification, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - reset
     - minimum length
     - condition
   * - ``core_rst_n``
     - 40 ns
     - ``core_clk`` and ``pclk`` running
   * - ``presetn``
     - 40 ns
     - ``pclk`` running
   * - ``trst_n``
     - 20 ns
     - ``jtag_tms`` held at 1 while it is released

Each reset may be asserted and released alone at any time. At power-up we
expect all three to be asserted with ``core_clk`` and ``pclk`` running and
then released in any order. The core reports ready (``STATUS`` bit 0) and
``mc_req_ready`` can rise once both ``core_rst_n`` and ``presetn`` are
released, the banks have been cleared (256 core cycles) and the settings have
reached the core. No port accepts a transfer while the logic behind it is in
reset.

PHY lanes
---------

Global DQ bit ``i`` is in partition ``i / 20``, and the partitions run west to
east. The top's PHY ports lie on the south edge directly under the matching
partition pins, on M5, at least 0.096 um apart and about 0.13 um on average.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - partition
     - DQ bits
     - outline, x (um)
   * - ``u_part_0``
     - 0 to 19
     - 10.4 to 148.4
   * - ``u_part_1``
     - 20 to 39
     - 160.3 to 298.3
   * - ``u_part_2``
     - 40 to 59
     - 310.2 to 448.2
   * - ``u_part_3``
     - 60 to 79
     - 460.1 to 598.1
   * - ``u_part_4``
     - 80 to 99
     - 610.0 to 748.0
   * - ``u_part_5``
     - 100 to 119
     - 759.9 to 897.9
   * - ``u_part_6``
     - 120 to 139
     - 909.8 to 1,047.8
   * - ``u_part_7``
     - 140 to 159
     - 1,059.7 to 1,197.7

Each DQ bit has its own 6.8 um span of the edge, and the spans run west to
east in bit order, starting 1 um inside each partition. From west to east a
span holds ``phy_valid[m]`` if the bit is the first of global nibble ``m``,
then ``phy_dec[8*i +: 8]``, ``phy_err[8*i +: 8]`` and ``phy_code[36*i +: 36]``
with the index rising to the east. A lane's samples and codes are therefore
adjacent. The positions are estimates until the first synthesis fixes the
partition outline.

Bumps and straps
----------------

Bumps are on a 50 um grid over the whole outline, alternating VDD and VSS in
both directions, and the grid is centred on the outline. For the estimated
outline of 1,208.1 x 134.7 um that gives 24 columns and 3 rows from
(29.0, 17.4) um in the macro's coordinates, 72 bumps or 36 per rail. A rail's
nearest bumps stand 70.7 um apart on the diagonal and 100 um along a row or
column.

* M9 straps run under each bump column and M8 straps under each bump row,
  with more M8 straps between the rows. Each is up to the kit's maximum width
  of 2 um.
* M7 straps cover the whole outline and feed the partitions' M6 power pins.
* The limit is a static drop of 3% per rail at 1.25 times peak power, shared
  at peak as 2.0% in the top and 0.4% in each partition.

The strap pitches and the IR maps at 1.25 times peak are not yet produced.

What the chip provides
----------------------

* The bump grid above, centred on the macro, with both rails over the whole
  outline.
* ``core_clk`` and ``core_rst_n`` at the south-west corner, with the PHY's
  clocking matched to the insertion delay and skew given above.
* The PHY macro along the south edge in the lane order above, meeting the
  340 ps budget of the ``phy_*`` ports.
* The memory controller's training handshake at the west half of the north
  edge, meeting the 475 ps budget of the ``mc_*`` ports.
* APB, JTAG and scan connections on the north edge, within their 4.5 ns
  budgets.
* No chip routing or power on M1 to M9 over the outline, other than the bumps
  that land on the M9 straps.

Still estimated
---------------

* The outline, the pin positions and the bump count, until the first
  synthesis fixes the partition outline.
* The peak power, about 24 mW per partition, until sign-off power runs on the
  workload's activity.
* The clock insertion delay and skew, until the first top clock tree.
* Every figure that rests on the typical-only bank model.
