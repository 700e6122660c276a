Integration notes
=================

The engine is delivered as one hard macro, ``dfea_top``, which contains eight
placements of the partition ``dfea_part`` and 40 SRAM banks. Its outline is
1,225.31 x 154.17 um and the partition's 146.18 x 97.47 um, both frozen at the
RTL freeze. It routes signals on M1 to M7 and uses M8 and M9 for power only. The macro is placed with its south edge facing the PHY
macro whose 160 DQ lanes it serves. Its ports and registers are defined in the
interface specification, and its floorplan and budgets in the design plan.

Views
-----

``make handoff`` (``mk/handoff.mk``) writes the views of each level into a
folder of its own, ``build/handoff/dfea_top/`` and
``build/handoff/dfea_part/``, from the level's final database in ``build/``
(``6_final.odb`` and its copies in ``build/LEVEL/final/``), which is that of
release 1.3.3. Earlier releases are handed off from their own commits. The
manifest names the passing release run (``--release``) of each level.
``dfea_top`` is
the macro that the chip places; the partition's folder serves whoever works
inside it. In the file names below ``LEVEL`` is ``dfea_top`` or
``dfea_part``.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - file
     - content
     - corner or mode
   * - ``LEVEL.gds``
     - layout, the flow's merged GDS; the top's holds the eight placements of
       the partition's. The banks are empty cells: the kit has no layout for
       ``fakeram_256x64``
     - all
   * - ``LEVEL.lef``
     - abstract: size, pins, obstructions on the occupied layers
     - all
   * - ``LEVEL_slow.lib``
     - timing model (``write_timing_model``)
     - slow: 0.63 V, 100 C
   * - ``LEVEL_fast.lib``
     - timing model
     - fast: 0.77 V, 0 C
   * - ``LEVEL_typical.lib``
     - timing model
     - typical: 0.70 V, 25 C
   * - ``LEVEL.v``
     - final netlist without supply pins, taps and fill left out (the
       content of the flow's ``6_final.v``)
     - all
   * - ``LEVEL.pg.v``
     - the same netlist with ``VDD`` and ``VSS``
     - all
   * - ``LEVEL.spef``
     - parasitics: OpenROAD's extractor with the platform's via resistances
       (``scripts/extract_openroad.tcl``), as sign-off extracts
     - slow, fast and typical: the kit has one set of extraction rules, so
       one extraction serves every corner
   * - ``func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - the committed constraints of ``constraints/LEVEL/``. They source
       ``/opt/signoff/sdc.tcl``, which comes with the installed ``signoff``
       command and must be present where they are read
     - one per mode, every corner
   * - ``LEVEL_views.sdc``
     - the constraints the Liberty views were written with: ``func.sdc``
       without ``set_driving_cell`` and with ``scan_en`` free, so that the
       scan arcs are in the views
     - func
   * - ``MANIFEST.txt``
     - for each file its content, corner or mode, the run that made it (make
       target, source database, commit and whether the work tree was dirty)
       and its sha256
     -

Each Liberty view is written in a session of its own with that corner's
libraries alone: with several corners loaded the fast view takes the slow
clock-to-output, which hides hold at the top. The partition's views are those
of the Makefile's ``views`` target, on the flow's own ``6_final.spef``. The
top's are written the same way (``scripts/write_views.tcl``), each session
with the partition's view of the same corner, on the hand-off SPEF. Their
constraints come from ``scripts/view_sdc.awk`` on the committed
``constraints/dfea_top/func.sdc``, the file that sign-off reads, because the top's
``func.sdc`` continues ``set_driving_cell`` over two lines, which the
``views`` target's line-by-line ``sed`` would cut in half.
``write_timing_model`` leaves out the top's path exceptions with
``-through`` or ``-to`` (the layout tool warns of it), so the top's models may be
tighter than the layout.

To build them::

    make handoff THREADS=2

By default this first runs ``make layouts``, which redoes whatever stage its
stamps ask for. ``HANDOFF_UPSTREAM=as-built`` takes the layouts as they stand and runs
no flow stage. Either way the copies in ``final/`` must equal the flow's
``6_final.def`` and ``6_final.gds``, and the partition's views must be those
of its final layout (stamp ``views.sha``). The target ends with a check that
fails if a file is missing, empty or not as ``MANIFEST.txt`` lists it;
``make handoff-bad`` shows it failing on a copy of the top's folder without
``dfea_top_fast.lib`` (``FAIL handoff dfea_top: dfea_top_fast.lib
missing``).

The manifest names the passing ``--release`` sign-off run of the level,
from its ``report.json`` (``HANDOFF_REPORT_DIR``, by default
``build/signoff/LEVEL.release``), and is refused unless that run judged the
GDS, DEF and views being handed off. The release's views, their manifest and
the run that made them are recorded in the run record Release 1.3.3. Each level's SPEF equals sign-off's extraction
of it except for the hierarchy divider (``/`` here, ``|`` in sign-off's).

``fakeram_256x64`` has a typical Liberty only (0.7 V, 25 C). What rests on
it is an estimate:

* every path through a bank in the partition's slow and fast views, and so
  in the top's, which see the partition through them; the bank arcs there
  are the typical ones with the 10% derate of ``constraints/dfea_part/``;
* the slack of such paths in the partition's and the top's sign-off
  (clean-signoff-2) and in ``make flat-timing``;
* all power, and the IR drops that follow from it (clean-signoff-2,
  ``make ir-map``, ``make ir-corners``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - port
     - position
     - notes
   * - ``core_clk``
     - south edge, 6 um from the south-west corner
     - 1,100 MHz (1,050 MHz up to release 1.2). Insertion delay at most 595 ps and skew across the
       partitions within 100 ps, to match the PHY lanes. ``tck`` replaces it
       through the test clock mux in mode ``shift``.
   * - ``core_rst_n``
     - south edge, 8 um from the south-west corner
     - asserted asynchronously, released through a synchronizer
   * - ``pclk``
     - north edge, 64 um west of the middle, first of the APB group
     - 100 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - beside ``pclk``
     - asserted asynchronously, released through a synchronizer
   * - ``tck``
     - north edge, 20 um east of the middle, first of the JTAG group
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
reset: ``mc_req_ready``, ``mc_rsp_valid`` and ``mc_win_open`` are low at every
core edge two core periods or more after ``core_rst_n`` falls, and
``apb_pready`` at every ``pclk`` edge one period or more after ``presetn``
falls. A memory controller must treat the commands and responses still open
at a core reset as lost.

Clock at the PHY port registers
-------------------------------

The PHY's clocking must match the engine's insertion delay at the registers
beside the PHY pins, the partitions' sample and ``phy_code`` registers. Flat
timing over both levels on sign-off's parasitics, with the 5% late derate at
SS (``make flat-timing`` in clean-signoff-2):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - corner
     - insertion delay, latest register
     - earliest register
     - skew across partitions
   * - SS (0.63 V, 100 C)
     - 578.5 ps
     - 545.6 ps
     - 32.8 ps
   * - FF (0.77 V, 0 C)
     - 434.6 ps
     - 401.2 ps
     - 33.4 ps

The limits are 595 ps at SS and 100 ps of skew across the partitions. The
clock passes a port buffer, the test clock mux, a trunk of five buffers, four
H-tree stages and the partition's own tree of four levels (design plan,
section Clock tree).

Ports and budgets
-----------------

Port delays count from the mean clock arrival at the top's own registers, at
every corner, as the top's constraints set them. Inputs are driven, and
outputs loaded, as below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - ports
     - clock
     - budget
     - driver
     - load
   * - ``phy_dec``, ``phy_err``, ``phy_valid``, ``phy_code``
     - ``core_clk``
     - 340 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``mc_*``
     - ``core_clk``
     - 475 ps
     - ``BUFx4_ASAP7_75t_R``
     - 8 fF
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - ``jtag_*``, ``scan_*``, ``test_mode``
     - ``tck``
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF

A budget is the share of the period that the chip may use outside the macro,
on each side. The minimum delay is 0 on every port, so the chip must hold
each input for the registers' hold time after the clock edge at the
reference.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - pins
     - operation
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - all three clocks, asynchronous to each other
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en``, ``scan_in[67:0]``, ``scan_out[67:0]``
     - ``tck`` at 100 MHz clocks every scan flop through the test clock
       muxes. Chains ``8p`` to ``8p + 7`` run through partition ``p`` and
       chains 64 to 67 through the top.
   * - ``mbist``
     - ``test_mode`` = 0, TAP pins
     - BIST is started and read through the TAP and runs at speed on
       ``core_clk`` for all 40 banks. ``BIST_STATUS`` is 51 bits long from
       release 1.1 and names each failing bank of each partition (interface
       specification, section TAP).

The registers that the 1.1 ECO added (four in the partition, so 32 over the
eight placements, and 120 in the top's BIST control and TAP) are not on the
scan chains. The chains and
their lengths are those of release 1.0. The scan flops have an inverting output. The scan shift simulation
(``make scan-shift``) traces every chain from the final netlists, with its
length and polarity, and shifts a pattern through it.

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
     - 10.37 to 156.55
   * - ``u_part_1``
     - 20 to 39
     - 161.57 to 307.75
   * - ``u_part_2``
     - 40 to 59
     - 312.77 to 458.95
   * - ``u_part_3``
     - 60 to 79
     - 463.97 to 610.15
   * - ``u_part_4``
     - 80 to 99
     - 615.17 to 761.35
   * - ``u_part_5``
     - 100 to 119
     - 766.37 to 912.55
   * - ``u_part_6``
     - 120 to 139
     - 917.57 to 1,063.75
   * - ``u_part_7``
     - 140 to 159
     - 1,068.77 to 1,214.95

The partitions stand 2.16 um above the south edge, at a pitch of 151.2 um.
Each DQ bit has its own 7.21 um span of the edge, and the spans run west to
east in bit order, starting 1 um inside each partition. From west to east a
span holds ``phy_valid[m]`` if the bit is the first of global nibble ``m``,
then ``phy_dec[8*i +: 8]``, ``phy_err[8*i +: 8]`` and ``phy_code[36*i +: 36]``
with the index rising to the east. A lane's samples and codes are therefore
adjacent. The positions are those of the final layout (top-route-25).

Bumps and straps
----------------

The macro takes both supplies from bumps on a 50 um grid over its whole
outline, with VDD and VSS alternating in both directions. The grid is
symmetric about the middle of the outline (x = 612.657 um), which falls
between two columns, so that a column stands near the middle of every
partition. The figures below are those of the final layout
(1,225.314 x 154.17 um) and of the bump table that the top's sign-off reads.
Coordinates are in the macro's frame, with the origin at its lower-left
corner.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - bump grid
     - value
   * - pitch
     - 50 um in x and in y
   * - columns and rows
     - 24 x 3, 72 bumps, 36 on VDD and 36 on VSS
   * - first bump (column 0, row 0)
     - (37.657, 27.085) um, VDD
   * - last bump (column 23, row 2)
     - (1,187.657, 127.085) um, VSS
   * - rail of the bump in column c, row r
     - VDD where c + r is even, VSS where it is odd
   * - pad
     - 16 um square, landing on the three M9 straps of its own rail under it
   * - nearest bumps of one rail
     - 70.7 um on the diagonal, 100 um along a row or column

Straps
~~~~~~

The straps below were read from the grid scripts of both levels and checked
against the SPECIALNETS of each final DEF with ``make straps``, which lists
every supply wire of the DEF that sign-off read by layer, width and span.
Positions are strap centres. A pair is one VSS and one VDD strap, VSS first,
at the spacing given.

.. list-table:: ``dfea_part`` (146.178 x 97.47 um)
   :header-rows: 1
   :widths: 10 12 26 10 10 14 18

   * - layer
     - direction
     - straps
     - width (um)
     - pitch (um)
     - first (um)
     - vias to the layer below
   * - M1, M2
     - horizontal
     - rails on every row, 181 per rail
     - 0.018
     - 0.54
     - VSS y = 0, VDD y = 0.27
     - V1 along the rails
   * - M5
     - vertical
     - pairs 0.072 um apart, also over the banks, 54 per rail
     - 0.12
     - 2.7
     - VSS x = 1.200, VDD x = 1.392
     - stacked V2 to V4 onto M2 (1 x 3, 1 x 2, 1 x 2 cuts), V4 (1 x 2)
       onto the banks' M4 stripes
   * - M6
     - horizontal
     - pairs 0.096 um apart over the full width, 18 per rail, which are the
       supply pins
     - 0.288
     - 5.4
     - VSS y = 1.200, VDD y = 1.584
     - V5 M6_M5widePWR1p152, 1 x 2 cuts at 0.058 um

.. list-table:: ``dfea_top`` (1,225.314 x 154.17 um)
   :header-rows: 1
   :widths: 10 12 26 10 10 14 18

   * - layer
     - direction
     - straps
     - width (um)
     - pitch (um)
     - first (um)
     - vias to the layer below
   * - M1, M2
     - horizontal
     - rails on the rows of the south margin and the strip
     - 0.018
     - 0.54
     - VSS y = 0.27, VDD y = 0.54
     - V1 along the rails
   * - M5
     - vertical
     - pairs 0.072 um apart in the south margin and the strip, in line with
       every second pair of the partitions, 227 per rail
     - 0.12
     - 5.4
     - VSS x = 0.768, VDD x = 0.960
     - stacked V2 to V4 onto M2
   * - M6
     - horizontal
     - pairs 0.096 um apart, one in the south margin and six in the strip
     - 0.288
     - 8.64
     - VSS y = 1.000, VDD y = 1.384, strip from VSS y = 104.680
     - V5 M6_M5widePWR1p152, 1 x 2 cuts at 0.058 um
   * - M7
     - vertical
     - pairs 0.096 um apart in the south margin and the strip, 112 per rail,
       and two full-height pairs in the west and east margins
     - 0.544
     - 10.8
     - VSS x = 2.540, VDD x = 3.180
     - V6 M7_M6, 4 x 7 cuts at 0.078 um
   * - M7 over the partitions
     - vertical
     - pairs 0.096 um apart, 27 per rail over each partition, one pair at its
       middle, from y = 3.2 to 95.7 um
     - 0.544
     - 5.4
     - VSS x = 12.937, VDD x = 13.577 (``u_part_0``)
     - V6 M7_M6, 4 x 7 cuts at 0.078 um, onto the partitions' M6 pins
   * - M8
     - horizontal
     - groups of four (VSS, VDD, VSS, VDD) 1.0 um apart over the full width,
       none over the band, 22 on VDD and 21 on VSS
     - 1.6
     - 12.5 per group
     - VSS y = 10.685, VDD y = 13.285
     - V7 M8_M7, 21 x 7 cuts at 0.078 um
   * - M9
     - vertical
     - groups of six (VSS, VDD, ...) 1.0 um apart, centred on each bump
       column, 72 per rail
     - 1.6
     - 50 per group
     - VSS x = 31.157, VDD x = 33.757
     - V8 M9_M8, 14 x 14 cuts at 0.114 um

Over the south margin the grid also holds two narrow M8 straps, 0.4 um wide
at y = 0.916 (VDD) and 1.396 (VSS), on the M6 pair there, with 5 x 7 and
3 x 14 cut arrays.

The top reaches the partitions' supply pins as follows:

* A bump lands on the three M9 straps of its rail in its column's group.
* The M9 straps drop through V8 arrays onto every M8 strap of their rail
  that they cross. The M8 groups over the partition row (y = 10.7 to
  98.2 um) serve the partitions, and those over the strip serve the top's
  own cells.
* Over each partition the top places its own M7 pairs at 5.4 um, which take
  the current from M8 through V7 arrays and hand it through V6 arrays to each
  of the partition's 18 M6 pins per rail that they cross.
* The band between the partitions and the strip holds no M8 strap and no
  grid via. Apart from the two pairs in the west and east margins, the
  top's M7 straps at 10.8 um stop at the south margin's and the strip's M6
  pairs. The partitions are fed only from above.

The limit is a static drop of 3% per rail at 1.25 times peak power, shared
at peak as 2.0% in the top and 0.4% in each partition. At 1.25 times the
peak power of the slow corner, the worst over both levels, the two levels
add up to at most 1.19% (VSS, clean-signoff-2). The figures of each corner
and the maps are in the design plan, section Power and IR drop.

What the chip provides
----------------------

* The bump grid above, centred on the macro, with both rails over the whole
  outline.
* ``core_clk`` and ``core_rst_n`` on the south edge at the south-west corner, with the PHY's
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

Every figure that rests on the typical-only bank model is an estimate: the
bank paths at SS and FF, and bank power and IR drop at every corner.
