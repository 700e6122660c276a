Partition, first placement (part-place-1)
=========================================

The first run of the partition at full size and at the real clock: the
RTL of the commit that added the benches, synthesized with
``UIS_PER_CYCLE`` = 8, floorplanned, with the power grid, scan flops swapped
in, globally placed with timing on, and the eight chains stitched by
location (``make place-part``, four threads).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 25,003 (4,756 registers)
   * - instances after placement
     - 30,355 (2,580 taps, 5 banks)
   * - outline
     - 146.18 x 97.47 um
   * - utilization
     - 53.5%
   * - banks
     - one row at y = 45.4 um, 8.1 um band of rows above their halos
   * - scan chains
     - 8, of 594 and 595 flops
   * - trial global route
     - 0 overflow, 22.3% of the tracks, 246 mm of wire

Worst slack at the slow corner, ideal clock, wires estimated from the
placement:

.. list-table::
   :header-rows: 1

   * - mode
     - setup (ps)
     - hold (ps)
   * - func
     - -11.6
     - +16.5
   * - shift
     - +4,169.5
     - +16.5
   * - mbist
     - -11.6
     - +16.5

The worst path runs from one code register to another through the step and
saturation logic of ``code_regs``. It loses its time on weak gates driving
11 to 12 fF, not on logic depth, so placement repair is expected to mend it;
it lies well inside the 48 ps (5% of the period) that this stage allows. The
constraints read without a warning and ``check_setup`` is clean in every
mode. The trial route's tightest spot is beside bank 2 at 103% of what
detailed routing can fill, on 0.1% of the die.

Not checked in this run: clock tree, routing, IR drop. Global placement
leaves about 170 cells over the bank halos, which legalization removes.
