Top, first sign-off (top-signoff-1)
===================================

The run reads the final layout of top-route-9 (``signoff run
signoff/dfea_top.toml -j 8``, into ``build/signoff/dfea_top``). The
partition's own report there said PASS when the run started. Figures are
sign-off's own.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what failed, or the figure
   * - lock, design, size, equiv, rtl, placement, grid, bench, coverage,
       parasitics, corners, lvs, macros, power, exceptions, constrained,
       routing, ir
     - PASS
     - static drop 0.65% on VDD and 0.69% on VSS (limit 2.0%); power
       figure not read from the report
   * - structure
     - FAIL
     - ``apb_paddr[1:0]`` and ``apb_pwdata[31:30]`` are never read
   * - crossings
     - FAIL
     - the top lists no ``[[crossing]]`` yet (468 crossings in func and mbist)
   * - electrical
     - FAIL
     - slew up to 1.31 ns on the SE pins and the clock mux input, against
       0.32 ns; no buffer between ``core_clk`` or ``pclk`` and its mux
   * - slack
     - FAIL
     - setup -2.5 ps (func and mbist, SS), hold -1.7 ps (func and mbist,
       FF), shift hold -637 ps (SS) and output hold -407 ps (SS)
   * - gatesim
     - FAIL
     - every test from the all-ones start stops at cycle 0 on an assertion
       in ``u_flush_0`` of the partition RTL
   * - clocks
     - FAIL
     - shift port skew 708 ps at SS against 500 ps (TAP registers on ``tck``
       against the mean of the scan flops)
   * - sdc
     - FAIL
     - ``scan_in`` has an input delay in func and mbist that no
       ``[[timing.port]]`` gives
   * - mutants
     - PASS
     - two survivors noted (``tap_ctrl.sv`` line 70, ``part_ctrl.sv`` line
       103)
   * - drc, levels, goals, record
     - not judged
     - the run stopped while drc was at 211 of 394 windows, before these
       checks reported, and wrote no report.json; they wait for the next
       whole run

Causes
------

The slews come from ``scan_en`` and ``test_mode``, which hold constants in
the flow's constraints. Placement buffers no port under case analysis, and
the one port buffer that ``scan_en`` gets drives all 3,665 SE pins. The
repair after the tree must be told to buffer these nets too.

The two missing clock port buffers follow from the placed trunk, which puts
the core clock mux straight on the port.

The shift-mode hold, output hold and port skew have one cause. With
``test_mode`` high, ``tck`` reaches the core flops through the trunk and
H-tree (about 750 ps) and the APB flops and the TAP through short trees
(about 200 ps). Crossings from the APB registers into ``u_apb_core_link``
launch early and capture late, and outputs driven from APB flops leave
early against the mean arrival (36 output ends; only the worst,
``scan_out[66]`` at the end of a chain that ends on APB flops, was read).
Balancing the APB tree by a delay on its clock
closes one direction and opens the other, because the paths back from the
core have only 500 ps of hold at FF.

Setup and hold in functional mode miss by under 3 ps. Hold was repaired to
15 ps on estimated wires, and no repair runs after global routing.

Flat timing
-----------

``make flat-timing`` stopped in ``scripts/flat_timing.tcl`` at the
annotation report (``with_output_to_variable`` takes a variable and a
script), so it gave no result. A scratch copy with that line mended was run
in functional mode at SS and FF on this run's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latest clock at a PHY port register (ps)
     - 682.3 (limit 595)
     - 495.9
   * - skew across the partitions (ps)
     - 22.1 (limit 100)
     - 20.6
   * - setup WNS (ps)
     - -0.9
     - +220.2
   * - hold WNS (ps)
     - -15.2
     - -34.2
   * - drivers without parasitics
     - 1,286
     - 1,286

Insertion misses the limit by 87 ps. The trunk and H-tree bring the
partition pins to about 510 ps late at SS, against the 330 ps planned. Flat
hold is worse than hierarchical hold on the port inputs, because the mean
clock arrival then also counts the partitions' registers, which are later.
The missing parasitics were not traced.

Not run: the other modes of flat timing, and the own checks other than flat
timing.
