Spare cells at both levels and the spare trial (spares-1)
=========================================================

Release 1.2 carries no spare cells, since 1.1's came with its ECO. From
this run on, both levels get spare groups as a flow stage at the end of
global placement (``flow/LEVEL/spares.tcl``), after the scan swap and stitch,
so the spare flops stay plain flops off the chains. We built both levels
from the working tree in a build folder of our own and recorded the spares
of each final layout::

    make LEVEL=dfea_part final BUILD_DIR=build/spares THREADS=4
    make views-part BUILD_DIR=build/spares THREADS=4
    make LEVEL=dfea_top final BUILD_DIR=build/spares THREADS=4 \
      PART_VIEWS=$PWD/build/spares/dfea_part/views \
      PART_LEF=$PWD/build/spares/dfea_top/views/dfea_part.lef \
      ADDITIONAL_GDS=$PWD/build/spares/dfea_part/final/dfea_part.gds
    make spare-report BUILD_DIR=build/spares \
      PART_VIEWS=$PWD/build/spares/dfea_part/views \
      PART_LEF=$PWD/build/spares/dfea_top/views/dfea_part.lef
    make spare-report-bad BUILD_DIR=build/spares
    make spare-trial BUILD_DIR=build/spares

The top's flow settings take the partition's views and GDS from the default
build folder, whatever ``BUILD_DIR`` says, so the three paths were given on
the command line to make the top (and its report) read this run's partition.

Groups
------

Each group holds 14 RVT cells, one more than 1.1's, because the mux now has
an inverter of its own on its select:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``DFFHQNx1``
     - 2
     - flops
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gates
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - complex gates
   * - ``AO22x1`` and ``INVx1``
     - 1 each
     - a mux, the inverter on its select
   * - ``INVx2``
     - 2
     - inverters
   * - ``BUFx4``
     - 1
     - buffer
   * - ``TIELOx1``
     - 1
     - ties every input of the group low, the flops' clock pins included

Each band of rows (the whole core in the partition, the south margin and
the strip at the top) is split into equal cells no larger than
``SPARE_PITCH_UM`` (36 um in the partition, 50 um at the top), and a group
goes to the row nearest each cell's centre. This gives 5 x 3 groups in the
partition and 25 in each of the top's two bands, more than the minimum
``SPARE_MIN_GROUPS`` (12 and 48). Detailed placement then legalizes them with
the rest. The logic spares, the tie cells and the tie nets carry dont_touch.
The flops do not, because a dont_touch flop stops the tree builder
(ODB-0370), and their tied clock keeps them out of the tree and out of timing
repair. In the partition the middle line of grid points falls on the banks,
so those five groups went to the rows just below the banks (at y = 42.9 um
in the final DEF).

Results
-------

``make spare-report`` reads each level's spares from the databases after
global placement, the clock tree and routing (the ECO rounds included at the
top) and from the final DEF. Every stage passed the checks of groups, ties,
open outputs and scan, the stages from the clock tree on passed the check of
rows, and the three databases that of dont_touch. The spares' cells and nets
were the same at all four stages. The figures are those of the final DEF:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``make spare-report``)
     - ``dfea_part``
     - ``dfea_top``
   * - groups (minimum)
     - 15 (12)
     - 50 (48): 25 in the strip, 25 in the south margin
   * - cells
     - 210
     - 700
   * - each of ``NAND2x1``, ``NOR2x1``, ``INVx2``, ``DFFHQNx1``
     - 30
     - 100
   * - each of ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``INVx1``, ``BUFx4``,
       ``TIELOx1``
     - 15
     - 50
   * - area
     - 24.93 um2
     - 83.11 um2
   * - largest distance from a standard cell to a group's centre
     - 27.4 um (28,406 cells)
     - 34.2 um (31,036 cells)

The distance is from the centre of every standard cell but taps, fill and
the spares to the centre of the nearest group. The partition's 27.4 um and
the top's 34.2 um are within 1.1's 28.2 um and 38.5 um.

From ``build/spares/checks/spares/dfea_part/final.rpt``::

    PASS groups: 15 groups, at least 12
    PASS tie: 0 inputs off their group's tie net
    PASS outputs: 0 outputs in use
    PASS scan: 0 spares on the scan chains
    PASS rows: 0 spares off the rows or overlapping
    note: dont_touch not judged, since a DEF does not hold it
    spares: PASS

``make spare-report-bad`` ran the report on three edits of the final
partition DEF (groups 12 to 15 renamed, one NOR2 input cut from its tie, one
spare flop made a scan flop on ``scan_en``), and each failed with the
expected line::

    FAIL groups: 11 groups, at least 12
    FAIL tie: 1 inputs off their group's tie net: spare_3_5/A on -
    FAIL scan: 1 spares on the scan chains: spare_1_1 is a scan flop (SDFHx1_ASAP7_75t_R), spare_1_1/SE on scan net scan_en

The third case also failed the tie and rows checks, since the scan flop's
SE and SI pins are off the tie net and the wider cell overlaps its fill.

Spare trial
-----------

``make spare-trial`` took the partition's first ``NAND2x1_ASAP7_75t_R`` by
name (``_27534_``) and rebuilt it from the nearest spare NAND2
(``spare_10_3``, 21.4 um away) by wiring alone: the spare took the gate's
three nets, and the gate's inputs went to the spare's tie net with its
output left open. The router left no violation on the four nets. Sign-off's
frozen check against the final partition, with ``base_layers`` kept
(``signoff/spare_trial/dfea_part.toml``, ``--only frozen``, its own
``--out``), gave::

    PASS  frozen       5 of 5 items passed, 80 s
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

What failed or was not checked
------------------------------

* The floorplan check (``make check-floorplan``, part of ``make test``)
  fails on the partition with spares::

      FAIL scan_flops: 30 flops without scan spare_10_1 spare_10_2 spare_11_1 spare_11_2 spare_12_1

  It counts every flop without scan, and the spare flops are such flops on
  purpose. The check must exempt them before this flow stage can join the
  test command.
* No sign-off run but the trial's frozen check was made on these layouts,
  so timing, structure, routing, DRC and LVS with spares are not judged
  here. Neither the placed netlist's equivalence nor sign-off's early check
  was run on the partition with spares.
* The trial was run on the partition only, and only ``frozen`` was judged on
  its layout.
* The report finds spares by their names (``spare_GROUP_INDEX`` and
  ``spare_GROUP_tie``). A spare renamed in every stage drops out of the
  count unnoticed until fewer than the minimum are left, which is how the
  first bad case works.
* The top's final layout misses setup by 0.5 ps at SS in modes func and
  mbist (total -0.5 ps); the partition meets every mode (func at SS +26.2 ps
  setup, at FF +6.5 ps hold). The constraints of the main tree changed while
  these layouts were built, so their slack is not compared here with layouts
  without spares, and the miss is not traced to its cause. The top's ECO
  and datapath placement scripts and the partition's hold margin were also
  being changed in the working tree during these runs, so the layouts are
  not those of any one commit.
* The clock-gate report (``make clock-gates``) counts the 30 spare flops of
  the partition among its free registers, with an arrival of minus infinity
  at SS, since their clock pins are tied. It must leave out flops whose clock
  pin is on no clock net.
* The scan-shift, reset and BIST checks were not run on these layouts.
