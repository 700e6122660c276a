Top, test clock and ECO (top-route-10 to top-route-22)
======================================================

These runs answer top-signoff-1. Each takes the top from synthesis to the
final layout (``make final-top``, eight threads, about three minutes), and
the figures are the final stage's report on the router's own extraction,
worst over the modes. Sign-off's extraction reads a few ps worse (see the
end).

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 14 14

   * - run
     - change
     - setup (SS)
     - hold (FF)
     - result
   * - top-route-9
     - (top-signoff-1)
     - +20.5
     - -550 (shift, SS)
     - routed
   * - top-route-10
     - APB and TAP test clocks from the core clock root
     - not reached
     - -718 (shift)
     - 4,300 shift hold cells
   * - top-route-11
     - clock muxes kept as modules
     - not reached
     - -308 (shift)
     - overflow 18
   * - top-route-12
     - PHY inputs left out of the shift repair
     - not reached
     - n/a
     - overflow 2
   * - top-route-13
     - muxes without consensus term, test inputs on the H-tree leaf
     - -221.9
     - -36.0 (shift)
     - routed
   * - top-route-14
     - test inputs behind a buffer at the leaf, constraints read after
       the wire estimate
     - -122.2
     - -7.7 (shift)
     - routed
   * - top-route-15
     - local roots trimmed to the earliest
     - -28.8
     - -5.8 (shift)
     - 2,625 hold cells
   * - top-route-16
     - local roots trimmed to the partitions' latency
     - not reached
     - n/a
     - overflow
   * - top-route-17
     - trimmed to the mean, shift repair on test clock paths only
     - +18.8
     - -34.3 (shift)
     - routed
   * - top-route-18
     - test inputs behind the delay chain, hold margin 25 ps
     - -0.9
     - -15.3 (shift)
     - routed
   * - top-route-19
     - ECO in func, then shift
     - -0.5
     - +5.2
     - routed
   * - top-route-20
     - ECO func, shift, func at 8 ps
     - +8.0
     - +4.0
     - top-signoff-2
   * - top-route-21
     - ECO at 20 and 15 ps, slew margin 10% after the tree, full M2
       capacity in global routing
     - +18.4
     - +15.2
     - top-signoff-3
   * - top-route-22
     - ECO on OpenROAD's extraction, drivers of slow slews sized up
     - +20.8
     - +17.0
     - top-signoff-4

Test clock through the trunk
----------------------------

In top-signoff-1 the APB registers and the TAP took ``tck`` straight from
the port in test mode, about 550 ps before the core's registers behind the
trunk, and hold missed by 637 ps in shift. The APB and TAP clock muxes now
take their test clock from the core clock root. Flattened, synthesis merged
the three muxes and the APB flops still saw ``tck`` at 340 ps::

    u_apb_regs.settings_pending/CLK   339.8   u_apb_core_link.u_sync_pending.stage1/CLK 1160.3
    slack (VIOLATED)   -718.2

Kept as modules, each mux was built with a consensus term (an OA222). That
term keeps the deselected clock live, which sign-off's crossing check reads
as one domain for the TAP and the core. ``clock_mux`` now keeps its two AND
branches and the OR apart, and no ``set_sense`` is needed.

Where the test inputs hang
--------------------------

On the H-tree leaf itself, the two mux inputs made that leaf 35 ps later
than the others (``clk_h1`` outputs 427 to 473 ps). Behind a buffer at the
leaf, the APB and TAP registers came about 100 ps before the core's in shift.
The buffer now shares the local root's delay chain, so the muxes and the
trees behind them stand where the local tree would.

Local roots
-----------

The tree builder gives each local root a tree of its own, two to four
levels deep, so the local roots' registers lay 743 to 809 ps apart at SS
(top-route-13)::

    clk_local_0  sinks   184 levels 4  mean 809.0
    clk_local_7  sinks    76 levels 2  mean 743.3

``after_cts.tcl`` now removes delay-chain buffers (about 27 ps each) from
each local root that is late against the mean of all of them. Trimmed to the
earliest root, the mean fell below the partitions' registers and the PHY
inputs needed 2,600 hold cells. Trimmed to the mean, one root loses one
buffer.

Shift-mode hold repair
----------------------

A session of its own repairs hold in shift on the paths that change with the
test clock: to and from the APB and TAP registers, and from the APB, JTAG,
scan and reset ports. Repaired in full, the PHY inputs, which pass in shift
by a few ps, took 5,957 hold cells to the margin and the die overflowed; the
memory controller inputs took one more delay cell and missed setup by
122 ps in functional mode.

ECO on the routed layout
------------------------

``eco.tcl`` repairs the routed layout on extracted wires, in func, shift and
func again, with only new and resized cells allowed to move, and reroutes the
touched nets. Without ``-hold_missed_only`` the hold repair padded ends that
already passed, 2,984 cells for 56 missing ends. A repair of slew and load in
the ECO buffered 946 long wires and cost 40 ps of setup, so it was taken out
and the repair after the tree keeps 10% of each limit instead.

top-route-21 took 8, 100 and 5 cells in the three rounds, with no router
violation. Global routing keeps M2's full capacity: at 0.05 one M2 edge
beside the update unit stayed a track over its adjusted capacity with free
tracks on it.

Figures of top-route-21: 24,916 cells (cell area 3,088 um2), 2,460 hold cells,
global routing without overflow, 0 router violations.

Router's extraction against sign-off's
--------------------------------------

On top-route-20 the router's extraction read setup +8.0 ps and hold +4.0 ps,
and sign-off (top-signoff-2) -7.7 ps on two ``gather_data`` ends and
-0.2 ps on four PHY inputs in shift at FF. With the ECO's margins raised to
20 ps and 15 ps (top-route-21), sign-off (top-signoff-3) still read setup
-6.7 ps on one end, hold -1.1 ps on one ``scan_en`` path in shift, and
seven pins up to 47 ps over the slew limit. The router timed the same
layout with sign-off's SPEF at -7.3 ps and found the same seven pins, so the
difference lies in the extraction, not the timer. The ECO of top-route-22
extracts with OpenROAD, as sign-off does, and sizes up the driver of each
pin over its slew limit (two flops of ``u_gather_xbar``). Its shift round
then added 1,412 hold cells, which the router's extraction had not asked
for. top-route-22 has 26,060 cells (cell area 3,172 um2) and 3,604 hold
cells.
