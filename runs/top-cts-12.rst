Top clock trees with clock gates (top-cts-12)
=============================================

The 1.2 top has 18 clock gates: one for each partition's crossbar data
stages (256 registers) and update return data (54), one for the crossbar's
output word (128) and one for the update unit's tag, step and bus registers
(146). The top's clock is the placed trunk and H-tree of release 1.1, with a
local root beside each partition that clocks the top's registers near it,
behind a chain of LVT buffers that brings them near the partitions'
registers. The tree builder works only on the nets it is given
(``flow/dfea_top/clock_trunk.tcl``), and a gate's output net gets a tree only
if it is listed. Each trial below ran the clock tree stage
(``make LEVEL=dfea_top cts``) on the same placement and was read with
``make clock-gates`` (SS, placement wires).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 12 10 12

   * - gates and their trees
     - free registers (local roots)
     - gated registers, mean / latest
     - setup SS
     - hold buffers
     - cause of the worst setup
   * - gates on the local roots, their output nets listed
     - about 700 ps
     - 844 / 900 ps
     - -219 ps
     - 10,193
     - reset ports to a gate's enable
   * - gates on a root of their own with a chain of three
     - 695 to 750 ps
     - 801 / 858 ps
     - -237 ps
     - 6,664
     - core reset across the strip, behind 180 ps of hold delay
   * - gates on the local roots, output nets not listed, gates may be cloned
     - 816 ps
     - 1,140 / 1,577 ps
     - -704 ps
     - 19,837
     - gate outputs left unbuffered, no gate cloned
   * - gates on a root of their own, no chain
     - 700 to 750 ps
     - 753 / 861 ps
     - -227 ps
     - 4,544
     - core reset across the strip, behind 180 ps of hold delay
   * - gated trees built first, gates on the local roots, chain of three
     - 677 to 856 ps
     - 786 / 815 ps
     - -755 ps
     - 7,367
     - scan input to an APB register through shift-mode hold delay
   * - as above, chain of one
     - 626 to 805 ps
     - 739 / 783 ps
     - -740 ps
     - 2,983
     - the same scan input path

Two changes came from the trials and stand:

* The reset ports reach the gates' enables through the synchronizers'
  asynchronous assertion, as they reach register data pins, and those paths
  are not timed (``constraints/dfea_top/func.sdc``, ``mbist.sdc``).
* With the trees below the gates built first, the local trees see each
  gate's clock pin with its latency and tap the gate earlier, which brought
  the hold buffers back to about 1.1's count (2,710 on the final 1.1 top).
  The balancing delays the free registers of each local tree, so the chain
  keeps one stage of its three.

A trial that gave the test-clock registers' data inputs their own buffers in
the shift-mode hold repair, so that their hold delay would stay off the core
reset, left those buffers where ``insert_buffer`` put them, and the
legalizer then moved about 5,000 cells out of the rows below the
partitions; the PHY inputs of partition 6 missed setup by up to 1,055 ps. It
was taken back.

With a chain of one, the local roots lay 180 ps apart, since a root that
clocks many gated registers comes later than one with few. The chains went
back to four stages, and ``after_cts.tcl`` now trims each root to the latest
root's arrival without its chain, not to the mean, from which only the late
roots could move: the roots came within a chain stage of each other. The
layout from this tree (top-route-26) is in runs/top-route-26.rst.
