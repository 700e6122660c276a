Design plan
===========

The DFE adaptation engine trains the receivers of the two DDR5 channels of one
PHY macro. For each of the 160 DQ bits it correlates the PHY's decisions and
error-slicer signs during training reads, and from the results it steps six
6-bit codes: DFE taps 1 to 4, the reference level and the offset. A processor
with twelve channels has six engines.

The top level ``dfea_top`` holds the shared logic and eight placements of one
hardened partition, ``dfea_part`` (``u_part_0`` to ``u_part_7``, west to
east). Each partition serves 20 DQ bits as five x4 nibbles and holds one
256 x 64 SRAM bank per nibble, 40 banks in all. The core clock runs at
1,100 MHz (DDR5-8800 over 8) from release 1.3, and at 1,050 MHz (DDR5-8400)
up to release 1.2. We estimate about 26,000 instances in each
partition and 15,000 in the top's own logic, about 223,000 as placed.

What is seen at the ports and registers of both levels is defined in the
interface specification. This plan gives the structure, the floorplan and the
budgets behind it.

Data flow
---------

Samples flow south to north through a partition, and codes flow north to
south.

#. Each core cycle the PHY presents eight decisions and eight error signs for
   each bit on the partition's south edge. They are registered beside the
   pins, and each bit keeps its last four decisions for the taps that reach
   into the previous word.
#. The correlators form the sign-sign products of the correlated UIs and add
   them into pre-accumulators. A fixed frame flushes the pre-accumulators by
   read-add-write into the nibble's bank.
#. For an update pass the sequencer in the top requests one bit per cycle.
   The partition reads the bit's two bank words and returns them as one
   128-bit gather word on its north edge. The crossbar in the top's strip
   brings the word to the update unit in the middle.
#. The update unit decides a step for each of the bit's six codes and
   broadcasts it on the update bus. The partition applies it in its code
   registers, which drive ``phy_code`` on the south edge next to the bit's
   sample pins.

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - count
     - function
   * - ``part_ingress``
     - 1
     - Pin registers for ``phy_dec``, ``phy_err`` and ``phy_valid``. Decision
       history of each bit, with a valid flag per nibble that a gap in
       ``phy_valid`` clears.
   * - ``corr_nibble``
     - 5
     - Eight products per bit and cycle, summed over the correlated UIs into
       eight pre-accumulators per bit.
   * - ``flush_ctrl``
     - 5
     - The 16-cycle flush frame, read-add-write with 16-bit saturation, a
       plain write on the first flush of each word in a window, and the bank
       clear after reset and after BIST.
   * - ``bank_wrap``
     - 5
     - ``fakeram_256x64`` with the functional and BIST input muxes.
   * - ``gather_port``
     - 1
     - Gather requests. Two bank reads for counters, or the bit's 36 code
       bits, into the 128-bit ``gth_rsp_*`` pin register.
   * - ``code_regs``
     - 1
     - The 120 codes, which are the ``phy_code`` pin registers. Hold, step up,
       step down or load per code, loaded from the ``upd_*`` pin register.
   * - ``part_bist``
     - 1
     - March C- over the five banks in parallel at the core clock, with a
       fail flag for each bank.
   * - ``part_ctrl``
     - 1
     - Window open and step, drain, ``win_idle``.

Because a word is read every 16 cycles, a pre-accumulator collects at most
16 cycles of U correlated UIs (128 at U = 8). Counters 0 to 5 therefore need
9-bit signed pre-accumulators and counters 6 and 7 need 8-bit unsigned ones.

The bank is single-port and takes one access per cycle. Each of its eight
words needs one read and one write per frame, with the write three cycles
after the read. The only 16-cycle schedules that meet this alternate reads
and writes, and we read word ``w`` in cycle ``2w`` and write it in cycle
``2w + 3`` (modulo 16). A word's next read comes 13 cycles after its write
and cannot meet it. The other read-after-write cases (window end,
back-to-back windows on one step, a gather right after the last flush)
cannot reach a bank, because a window starts and a gather request arrives
only while every partition shows ``win_idle``. No forwarding path is needed.

The kit's simulation model of ``fakeram_256x64`` ORs each write into the old
word and starts at X. Every simulation uses the project's plain-write model
with the same ports instead.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``clk_rst``
     - Test clock muxes at the root of each clock domain, the reset
       synchronizers, and a reset register in the strip beside each
       partition.
   * - ``gather_xbar``
     - Pipelined 8:1 crossbar from the eight gather words to the update unit,
       with two register stages along the strip and the output register at
       the update unit.
   * - ``update_unit``
     - One bit per cycle. For each code, a step from the counter's sign
       against ``DEAD_BAND``, sent on the ``upd_*`` broadcast with a return
       stage in the strip beside each partition.
   * - ``sweep_seq``
     - Runs windows, passes and sweeps from the command queue, counts
       ``SETTLE``, owns the gather and update buses, serves APB core accesses
       while idle and grants BIST.
   * - ``apb_regs``
     - APB3 register file in the ``pclk`` domain, with the settings,
       command and result crossings into ``core_clk``.
   * - ``mc_if``
     - Memory controller handshake from flops on both sides and the
       four-command queue.
   * - ``tap_ctrl``
     - IEEE 1149.1 TAP with the ``BIST_CTRL`` and ``BIST_STATUS`` data
       registers.
   * - ``bist_ctrl``
     - Starts the eight partition BIST engines and collects done and the
       40 bank flags.

Sizing parameter
----------------

``dfea_pkg::UIS_PER_CYCLE`` is the number of UIs of each word that are
correlated per cycle. We plan 8, and 4 to 8 are accepted. It scales the
correlators and the pre-accumulator adders. At 4 a window of the same UI
count takes twice the cycles. The decisions of all eight UIs enter the
history at any value.

The value is fixed after the first synthesis, at the one that brings the
partition nearest 26,000 instances. The instance counts for each value tried
are tabled in the run records.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.909 ns (0.952 ns up to release 1.2)
     - correlators, banks, gather, update unit, sequencer, core end of the
       crossings
   * - ``pclk``
     - 10 ns
     - APB register file
   * - ``tck``
     - 10 ns
     - TAP, and the scan flops in mode ``shift``

The three clocks are asynchronous to each other. Setup uncertainty is 30 ps
and hold uncertainty 8 ps on all three. Setup is closed at SS (0.63 V,
100 C) and hold at SS and FF. Every crossing goes through a synchronizer
wrapper: settings, commands and results between ``pclk`` and ``core_clk`` as a
handshake with held data, BIST run and status between ``tck`` and
``core_clk``, and the resets.

``core_rst_n`` and ``presetn`` are asserted asynchronously and released
through a two-flop synchronizer in their domain. Flops on scan chains use
a synchronous reset, because the kit's scan flops have no reset pin. The TAP
and its registers are not scanned and are reset directly by ``trst_n`` on
asynchronous-reset flops. This lets ``trst_n`` work with ``tck`` stopped, and
the TAP follows ``jtag_tms`` from the first ``tck`` edge after release. The
release is asynchronous to ``tck``, which is safe because ``jtag_tms`` is held
at 1 then and Test-Logic-Reset with ``jtag_tms`` at 1 stays in
Test-Logic-Reset. This is the reason given to the crossing check for the
unsynchronized release. What
each reset does alone, and its minimum length, is given in the interface
specification, section Resets.

A reset asserted asynchronously reaches the registers behind it at whichever
edge comes first, while the other side of a handshake still sees their old
values. The ports that hand over or take transfers (``mc_req_ready``,
``mc_rsp_valid``, ``mc_win_open`` and ``apb_pready``) are therefore gated with
the synchronizer's output outside the scan modes, so that they fall with the
reset. The logic behind them takes the reset from a late reset, which holds
off for two core edges (``mc_if``) or one ``pclk`` edge (``apb_regs``) after the
edge that samples the synchronizer low, so it never drops a transfer at an
edge at which its port showed it. The core side waits two edges because the
hold delay that mode ``shift`` needs on ``core_rst_n`` lies on the path to the
ports (1,343 ps of the 1,818 ps that two periods leave past the ports' 475 ps
budget). The replies that the APB end and the TAP take across the crossing
(``link_rsp_data``, ``link_rsp_refused`` and the BIST fail flags) have no
reset, so that a core reset leaves them as they were served.

A register takes the asserted reset at the first or the second edge after
it, so for one edge a load enable can be formed from registers that have
taken it and registers that have not. ``link_rsp_data`` therefore loads
only while ``rst_n`` is high, which it is at no register by the second edge,
since the synchronizer's output reaches every register within one period.
Its loads come an edge before ``link_ack`` can rise, so a load that the
reset stops is never acknowledged. ``link_rsp_refused`` and the fail flags
load at the edge at which ``link_ack`` or done rises, so gating them would
let the flag and its acknowledge take the reset at different edges. They
stay ungated: a load at the second edge needs two registers with a reset
(``acc_valid`` and ``acc_done``) that have both not taken it, or a BIST
start that the sequencer gives only from idle, and it is then never
acknowledged, or it loads flags equal to those held. Sign-off times the
reset ports' bounds through the synchronizers' clear, which the timers
follow once the SDC sets ``sta_preset_clear_arcs_enabled``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - active
   * - ``func``
     - All three clocks, ``test_mode`` = 0, ``scan_en`` = 0.
   * - ``shift``
     - ``tck`` drives the scan flops through the test clock muxes,
       ``test_mode`` = 1. ``scan_en`` is timed as an input, not held.
   * - ``mbist``
     - ``core_clk`` at speed with the bank inputs selected from the BIST
       engines, ``test_mode`` = 0.

Each level has one SDC per mode. In mode ``shift`` the partition's SDC
creates ``tck`` on its ``core_clk`` port, which keeps one clock name at both
levels.

Partition floorplan
-------------------

The partition is a 3:2 rectangle at 53% utilization, counting cells, tap
cells and the five banks over the core. The bank height of 42 um is fixed,
and a band of rows of at least 8 um is kept between the banks and the north
edge. The core fills the outline, and the pins sit on its edge. The outline
follows from the first estimate of the cell area, and the first synthesis
fixes it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - cell area, with tap cells (estimate)
     - 3,200 um2
   * - banks, 5 x 16.72 x 42.0 um
     - 3,511 um2
   * - area at 53%
     - (3,200 + 3,511) / 0.53 = 12,662 um2
   * - 3:2 rectangle
     - sqrt(1.5 x 12,662) = 137.8 um wide, 91.9 um tall
   * - outline on the site and row grid
     - 138.0 x 92.1 um (2,556 sites of 0.054 um, 341 rows of 0.27 um),
       12,710 um2, 52.8%

The five nibble columns run west to east in lane order, each 138.0 / 5 =
27.6 um wide. From south to north the partition has three bands.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - band
     - height
     - contents
   * - south band
     - 38.0 um
     - South pin registers, ingress, correlators and code registers of each
       column, under its pins.
   * - bank row
     - 46.0 um
     - Five banks of 42 um with 2 um halos. Flush logic and the bank input
       hold buffers sit in the 6.9 um gap west of each bank.
   * - north band
     - 8.1 um
     - North pin registers, gather port, BIST and window control.

Each bank sits at the east side of its column with its M4 pin edge facing
west toward its flush logic, in orientation R0. Across a column the widths
are 6.88 um of gap, 2 um of halo, 16.72 um of bank and 2 um of halo. Bank
``n`` has its lower-left corner at about (27.6 n + 8.88, 40.0) um, snapped to
the site and row grid, which leaves 92.1 - 38.0 - 46.0 = 8.1 um of rows above
the halos. Outside the banks and their halos 7,944 um2 of rows remain, which
puts the average cell density at about 40%. The partition routes on M1 to M6.

The south edge carries 1,045 pins: 160 decisions, 160 error signs, 5 valid
bits and 720 code bits. They are on M5 in lane order, with one span of the
edge per bit. The first and last 1 um of the edge stay free, so a bit's span
is 136.0 / 20 = 6.8 um for 52 pins, or 53 with its nibble's valid bit. That
is an average pitch of 0.13 um, about 2.7 M5 tracks. Within its span the pins
are spread evenly over the free tracks, at least two tracks (0.096 um) apart
so that a free track lies between neighbours, and they skip the tracks of the
partition's M5 power straps. From west to east a span holds ``phy_valid[n]``
for the first bit of nibble ``n``, then ``phy_dec[8*b +: 8]``,
``phy_err[8*b +: 8]`` and ``phy_code[36*b +: 36]`` with the index rising to
the east. A lane's samples and codes are therefore adjacent.

The north edge carries 226 pins on M5. ``core_clk`` and ``core_rst_n`` take
the middle. The scan pair of chain ``c`` (0 to 7) stands at the middle of
eighth ``c`` of the edge, counted from the west, near that chain's flops. The
other 208 pins are spread evenly in the order below over the 136 um, at least
two tracks apart, for an average pitch of about 0.65 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - north pins
     - count
   * - ``win_open``, ``win_step``, ``win_idle``
     - 7
   * - ``gth_req_*``
     - 12
   * - ``gth_rsp_*``
     - 129
   * - ``upd_*``
     - 55
   * - ``bist_*``
     - 3
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
   * - ``core_clk``, ``core_rst_n``
     - 2
   * - total
     - 226

Top floorplan
-------------

The eight partitions stand in one row along the south edge, about 2 um inside
it, all in orientation R0 so that the lane order runs west to east in each. A
band of 4.3 um separates them from a strip that holds the top's logic, with
the update unit and sequencer at its middle and the crossbar and return
stages spread toward each partition's north pins. The top routes on M1 to M7.
M8 and M9 carry power only.

The partition pitch is 138.0 + 12 um rounded down to a multiple of 0.432 um.
That step is a multiple of the site, M3 and M5 pitches, so the partitions'
edge pins land on the top's tracks. The channels come to 11.9 um, within the
12 um allowed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - partition pitch
     - 347 x 0.432 = 149.9 um, channel 11.9 um
   * - west and east margins
     - 10 um rounded up to a multiple of 0.432 um, 10.4 um
   * - width
     - 2 x 10.4 + 7 x 149.9 + 138.0 = 1,208.1 um
   * - height
     - 2.2 + 92.1 + 4.3 (band) + 34.0 (strip) + 2.2 = 134.7 um
   * - partition ``p``, lower-left corner
     - (10.4 + 149.9 p, 2.2) um
   * - middle of the strip
     - x = 604 um

``core_clk`` and ``core_rst_n`` are on the south edge, 6 and 8 um from the
south-west corner, and the PHY ports lie on the south edge under their
partitions. On the north edge the memory controller and APB ports, with
``pclk`` and ``presetn``, lie in the west half, and the JTAG ports, with
``tck`` and ``trst_n``, start 20 um east of the middle. The scan ports of partition
``p`` lie above partition ``p``, and the top's four chains, ``scan_en`` and
``test_mode`` at the middle.

The west margin holds the clock entry, the test clock mux and the first trunk
buffers beside the south-west corner. The gap under the row holds the top's
PHY port buffers in seven rows. Under one partition the 1,045 buffers of
0.27 um take about 282 um of the 966 um of row length there.

The band above the partitions has no rows and no grid vias. The wires from
the north pins jog there from their pin tracks onto the strip's tracks. Its
4.3 um (16 rows) give about 90 M4 and 67 M6 tracks for the jogs of 226 pins
spread over 138 um.

The strip height is set by the wires that run along it. Its worst cross
section is beside the middle, where each side carries the following.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - bus, one side of the middle
     - wires
   * - four gather words, 128 data and 1 valid each
     - 516
   * - gather request (valid, partition, bit, step, codes)
     - 15
   * - update (valid, partition, all, bit, op, value)
     - 58
   * - window (open, step) and four ``win_idle``
     - 10
   * - BIST (run, four done, four fail)
     - 9
   * - total
     - 608

The horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch) give
20.8 + 15.6 = 36.5 tracks per um. We plan on half of them, because M4 also
carries the strip's local routing and M6 loses tracks to the power pairs and
the clock trunk. That gives 608 / 18.2 = 33.4 um, and the strip is made
34 um tall.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - layer
     - partition
     - top
   * - M1, M2
     - rails
     - rails
   * - M5
     - straps, which also cross the banks' M4 power stripes
     - straps in the strip, as in the partition
   * - M6
     - straps, which are the partition's power pins
     - narrow VDD and VSS pairs along the strip, 8.64 um apart
   * - M7
     -
     - straps over the whole outline, with vias onto the partitions' M6 pins
   * - M8
     -
     - wide straps under each bump row and more between rows
   * - M9
     -
     - wide straps under each bump column

Bumps are on a 50 um grid over the whole outline, alternating VDD and VSS.
They are modelled as pad-sized sources on the straps under them. The M8 and
M9 straps are grouped under each bump line, each up to the kit's maximum
width of 2 um, and the first grid and IR run set their number and the
pitches below them.

In the strip, M6 power runs in narrow pairs of one VDD and one VSS strap of
0.288 um, 8.64 um apart. A pair takes about 10 of the 135 M6 tracks in its
pitch, which leaves the gather buses whole groups of M6 tracks between the
pairs. The band between the partitions and the strip is the via keep-out
above the north pins. It has no grid via, so the M5 and M7 tracks there stay
free for the wires that turn from the buses down to the pins. The M7 straps
cross the band without vias and join the partitions' M6 pins south of it.

Pipeline budgets
----------------

The code update is counted in clock edges, from the edge at which the bank
takes the bit's first counter read (edge 0) to the edge that changes
``phy_code``. We plan 10 edges against the limit of 12.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - stage
   * - 0
     - bank takes the read of half 0
   * - 1
     - bank takes the read of half 1, half 0 held
   * - 2
     - both halves in the partition's ``gth_rsp_*`` pin register
   * - 3, 4
     - crossbar stages in the strip
   * - 5
     - crossbar output register (8:1) at the update unit
   * - 6, 7
     - update unit, edge 7 drives ``upd_*``
   * - 8
     - return stage in the strip beside the partition
   * - 9
     - partition's ``upd_*`` pin register
   * - 10
     - ``code_regs``, the ``phy_code`` pin registers

The two spare edges are kept for a crossbar or return stage that timing may
call for. With one writer on the update bus, two updates cannot meet on one
code.

An update pass is timed from its first gather request to the edge at which
its last code reaches ``phy_code``, against the limit of 180 cycles. The drain
of the preceding window belongs to the window. The edges follow the interface
specification, section Update pass timing, where edge ``S + k`` is the edge at
which the sequencer's request register takes request ``k``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - event
   * - A
     - pass command accepted on ``mc_req_*``
   * - S = A + 4
     - request 0 issued
   * - S + k + 1
     - the strip's request stage beside the partition takes request ``k``
   * - S + k + 2
     - partition's ``gth_req_*`` pin register takes request ``k``
   * - S + k + 3
     - bank takes the first read for request ``k`` (edge 0)
   * - S + k + 13
     - the bit's codes change at ``phy_code`` (edge 10)
   * - S + 159 + 13 = S + 172
     - last code

The pass takes 172 cycles from its first request, 8 under the limit, and 176
from the accepting edge. Because requests visit the partitions in turn, a
bank sees one two-word read in 40 cycles.

Clock tree
----------

``core_clk`` enters on the south edge at the south-west corner, passes a port
buffer and the test clock mux, and runs as a placed trunk north through the
west margin into the strip and east to the middle, 27 um above the strip's
south edge. From the middle a balanced H-tree of equal wire length runs along
the same rows and drops to the eight partition clock pins in the middle of
their north edges.
The path to the far partition's pin is about 1,295 um, 60 um more than the
shortest path from the port to it, because the trunk climbs to the rows where
M6 is free and the leaves drop back to the pins. The balanced tree costs the
far partitions no other wire.

.. image:: images/dfea_top_clock.png
   :width: 100%

The core clock of the final layout of release 1.2 (clean-signoff-5), drawn
by ``make clock-image``: the trunk from the port in the south-west corner, the
H-tree with its buffers, and the eight partition clock pins.

The insertion delay is measured at the partitions' PHY port registers, at SS
with the 5% late derate, on sign-off's parasitics.

Trunk and H-tree wires
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extractor takes each layer's unit resistance whatever the wire's
width. A trunk span of 141 um on M6 at 0.16 um read 1,977 ohm and 18.7 fF on
top-signoff-4, which is 14.0 ohm/um and 0.133 fF/um with its via stacks, about
what the same span has at the default width. A wide rule therefore gains
nothing at sign-off. The trunk keeps its 0.16 um rule with double spacing,
because the spacing keeps the coupling low, but every delay below is
computed with sign-off's figures.

We compared repeaters on a uniform wire with these figures (repeater study in
runs/top-trunk-2.rst). Rising delay per stage at SS, without the derate:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - SLVT repeater
     - 100 um
     - 125 um
     - 150 um
     - 175 um
   * - ``BUFx12f``
     - 31.6 ps
     - 37.9 ps
     - 45.1 ps
     - 52.8 ps
   * - ``BUFx16f``
     - 33.7 ps
     - 40.1 ps
     - 47.4 ps
     - 55.3 ps
   * - ``BUFx24``
     - 38.1 ps
     - 44.7 ps
     - 52.3 ps
     - 60.7 ps
   * - ``INVx11``
     - 30.2 ps
     - 38.4 ps
     - 47.3 ps
     - 57.6 ps

``BUFx12f`` at 150 to 175 um is the fastest, about 300 ps/mm. Inverters are
no faster at these spans and leave slews near 100 ps. Larger buffers are
slower, because their input loads the previous span's resistance.

Topology
~~~~~~~~

* The port buffer and the test clock mux are SLVT and stand beside the
  port. The mux's two AND gates and its OR gate are mapped to one AO22 cell
  in the layout, which has the same function, no consensus term, and one
  stage less. It drives the first trunk buffer beside it.
* The first trunk buffer and four repeaters drive five spans of about
  147 um to the H-tree root, 130 um up the west margin and 606 um east. The
  spans keep their length, which is already near the fastest, and take
  ``BUFx12f`` in place of ``BUFx16f``.
* The trunk and the H-tree run 27 um up the strip. Along its south side,
  among the gather buses, M6 carries over 1,700 um of wire per um of height
  and the spans were detoured onto M4. From 117 to 147 um it carries under
  700, and the spans read 14 to 18 fF in place of 18 to 23 fF
  (runs/top-trunk-2.rst).
* Each H-tree node is two buffers side by side, one for each branch, so that
  every stage drives one wire. A node that drove both of its branches took
  46 to 68 ps, and splitting the nodes gave 27 ps on the router's parasitics
  (top-trunk-1).
* The root's branches of 302 um have a repeater at their midpoint. The
  spans below the root are 151 um, one partition pitch, and the last one
  runs 76 um along the strip and 31 um down to the partition pin.
* Each partition pin is driven by its H-tree leaf alone, apart from the
  input of the local root beside it (see below).
* Inside the partition the tree builder makes an SLVT tree of ``BUFx12f``
  and ``BUFx16f`` with clusters of at most 32 registers and 40 ps edges.
  ``BUFx24`` is left out, because at the leaves it drew the block's largest
  local current and the partition's drop at FF came over its share
  (runs/part-ir-1.rst). The PHY port registers are the
  farthest sinks, in the south band about 90 um from the pin. This tree took
  134 ps from the pin in four levels, where the LVT tree took 170 ps
  (runs/top-trunk-2.rst).

Delay budget
~~~~~~~~~~~~

The budget sums to 560 ps, which leaves 35 ps of the 595 ps limit for the
difference between the placed tree and the routed one. Rising delays at SS,
sign-off's parasitics, 5% late derate, with the figures of the layout signed
off in top-signoff-4 and of the final one:

.. list-table::
   :header-rows: 1
   :widths: 36 14 10 12 14 14

   * - segment
     - wire
     - stages
     - budget
     - top-signoff-4
     - top-route-25
   * - port buffer and test clock mux
     - a few um
     - 3
     - 50 ps
     - 59.1 ps
     - 42.9 ps
   * - trunk, to the last repeater before the root
     - 735 um
     - 5
     - 210 ps
     - 209.3 ps
     - 180.5 ps
   * - H-tree, root to partition pin
     - 560 um
     - 4
     - 170 ps
     - 258.3 ps
     - 220.7 ps
   * - partition pin to PHY port registers
     - up to 160 um
     - 4
     - 130 ps
     - 169.5 ps
     - 134.4 ps
   * - insertion delay
     -
     -
     - 560 ps
     - 696.2 ps
     - 578.5 ps

The top-signoff-4 column is partition 0, the latest then, and the
top-route-25 column partition 4, the latest of the final layout
(``make clock-stages`` on clean-signoff-2, with part-route-5). The final
insertion delay is 578.5 ps, 16.5 ps inside the limit. The trunk and mux came
in under their budgets and the H-tree over its own, because each of its spans
carries a via stack at both ends and the last stage also drives the
partition's own wire from its pin to its root buffer. Partition 4's leaf wire
takes 42.9 ps against about 22 ps at the others, which makes it 20 ps later
than the rest; the skew across the partitions is 32.8 ps.

The skew across partitions is set by the equal wire lengths and stage counts
of the H-tree. It was 25 ps on top-signoff-4 against the limit of 100 ps, and
we budget 40 ps. The clock-pin slew limit is sign-off's, 60 ps at the
typical corner at the registers, and its ``clocks`` check judges it at each
level. No SDC sets a clock-path transition limit, so release 1.0's own
clock-slew check had nothing to judge. It was removed in 1.1, and sign-off's
``clocks`` check stands in its place. A partition's own run drives its clock
pin from the specification's port driver, not from the top's tree. The spans end with slews of 25 to 70 ps at
SS, which the stage report lists.

Cells are SLVT on the trunk, the H-tree and the partition's tree, about 1,500
cells in all against the cap of 28% of about 257,000.

Registers at the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the top on ``core_clk`` is clocked from the local root
nearest to it, one beside each partition's pin. This includes the registers
that exchange data with a partition (crossbar and return stages, request,
window, reset and BIST registers beside it) and those of the update unit,
the sequencer and the memory-controller interface near the middle. The local root's input is on the
leaf's wire at the pin, and a chain of LVT buffers ahead of its own tree
stands in for the partition's pin-to-register latency. Its registers are
thus clocked within a few tens of ps of the partition's registers, and the
paths across the boundary need few hold buffers. The chain's length follows
the partition's latency (134 ps in place of 170 ps, one buffer fewer). After the tree is built each chain is trimmed so that every local
root's registers come at the mean of all of them, which is the reference of
the port budgets.

The top's port budgets count from the mean arrival at its registers, which
moves earlier with the faster trunk. Because every register of the top sits
behind a local root, the reference moves with all of them and with the
partitions' registers, and the ``mc_*`` and ``phy_*`` port paths keep their
budgets. The paths between the top's registers and the partitions do
move, by the difference between the chain and the partition's tree, and the
repair after the tree and the layout ECO close them.

Test clocks
~~~~~~~~~~~

In the test modes ``tck`` passes the core clock mux and the trunk like
``core_clk``. The APB and TAP clock muxes take their test clock from the
core clock tree, not from the ``tck`` port, so that every register sees
``tck`` through the trunk. Their test inputs are driven by a buffer of their
own behind the delay chain of the nearest local root, not by an H-tree node. With ``tck`` fed to the APB and TAP trees straight
from the port, those registers were clocked about 550 ps before the core's,
and the paths between the domains missed hold by up to 637 ps in mode
``shift``. The muxes are kept as modules in synthesis, which else merges the
APB and TAP muxes with the core mux.

Clock gates
~~~~~~~~~~~

From release 1.2 the groups of registers that only training uses, and the
banks, sit behind clock gates. The engine works only during training reads
and waits with ``core_clk`` running for the rest of the time, so the gates
cut the idle power (section Release 1.2) and leave the workload's power at
most where it was.

Each gate is an instance of ``clock_gate``, a wrapper around the kit's
integrated clock gate with a test enable (``ICGx2_ASAP7_75t_SL``). The
wrapper's test enable is ``scan_en`` at both levels, so every gate passes the
clock in mode ``shift`` whatever its enable. In modes ``func`` and ``mbist``
the gate follows its enable. The enable is latched while the clock is low,
so it must be valid before the rising edge that it opens, like any data
input.

Each enable is high in the cycle before every edge at which a register of
its group could load a new value, and in every cycle of a reset of the
group's registers. The gate therefore opens for exactly the edge of the
first write and never later: it opens zero cycles ahead of the write, in the
same cycle as the write's data, and stays open for the tail of the group's
pipeline. The corr, flush and gather modules assert, on their ungated
clock, that none of their registers would change while the gate is closed.
The data-only groups at the top (crossbar data, output word, update data)
hold values that count only beside a valid bit on the free clock, so they
are checked where they are read: the crossbar asserts that its output
word is zero whenever that word's gate is closed, the select reads a stage
only with its valid bit, and the partition reads ``upd_*`` only with
``upd_valid``. While their valid bit is low these registers and
the partition's ``upd_*`` pins may hold other values than in 1.1, which the
interface specification leaves free.

Partition
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - group
     - gates
     - registers
     - enable
   * - ``u_corr_N`` products, pre-accumulators and taken word
     - 5
     - 484 each
     - ``!rst_n``, ``window_open`` (the ``win_open`` pin register),
       ``accumulate`` (``part_ctrl`` in its run state, which lasts from the
       first frame to the end of the flush units' drain), or either of the
       last two in the cycle before. That extra cycle clears the products
       after the window and the pre-accumulators after the drain.
   * - ``u_flush_N`` frame, write pipeline and clear
     - 5
     - 177 each
     - ``!rst_n``, ``frame_start``, ``clear_start``, any unit busy (running
       or clearing), or busy in one of the four cycles before. The write
       pipeline settles three edges after the last read slot.
   * - ``u_gather`` request and word stages
     - 1
     - 83
     - ``!rst_n``, the request pin register, or either stage valid.
   * - bank ``u_bank_N``
     - 5
     - the bank
     - the bank's own chip enable (functional or BIST, low in
       ``test_mode``). The bank does nothing at an edge with its enable low,
       so the gate changes no access.

The tail of a gate is the number of cycles its enable may stay high after
its group's last access: one for the corr gates, four for the flush gates,
none for the gather and bank gates. At the top it is one for the crossbar
output word, which ``gather_valid`` clears a cycle after the last response,
and none for the other gates. ``make clock-enables`` holds every enable to
its tail, and to being high in every cycle in which its registers take a
new value (runs/clock-enables-1.rst).

The enables come from free-running registers of ``part_ctrl`` and of the
units themselves, and one enable net serves the five corr gates and one the
five flush gates. Of about 4,770 registers of the partition, 3,388 (71%) are
gated. These stay free-running:

* ``u_ingress``: the PHY input registers and the decision history (410). They
  are PHY port registers, whose clock must arrive inside the insertion-delay
  budget, and a gate stage would take up that budget.
* ``u_codes``: the code registers that drive ``phy_code`` and the update pin
  registers (775). The same reason holds, and they are written by updates at
  any time between windows.
* The gather pin registers and response registers (141), which are port
  registers of the north edge and are judged by their clock arrival.
* ``u_ctrl`` (17) and the enable registers, which must see every cycle, and
  ``u_bist`` (30), whose start comes from a pin and which is too small to pay
  for a gate.

Top
^^^

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - group
     - gates
     - registers
     - enable
   * - crossbar data stages of partition ``p``
     - 8
     - 256 each
     - the partition's ``gth_rsp_valid`` or the first stage valid.
   * - crossbar output word
     - 1
     - 128
     - ``!rst_n``, any second stage valid, or ``gather_valid``, which clears
       the word after the last response.
   * - update return stages of partition ``p`` (data)
     - 8
     - 54 each
     - the bus register's valid bit of the partition. The partition reads
       ``upd_*`` only with ``upd_valid``.
   * - update unit tags, step and bus registers
     - 1
     - 146
     - ``tag_valid``, any tag valid in the delay line, ``step_valid`` or
       ``direct_valid``.

Of about 3,830 registers of the top, 2,754 (72%) are gated. The valid,
reset and landing registers of the crossbar and update unit stay free, so
that they clear at every reset and give the enables. ``sweep_seq`` (279),
``apb_regs`` (235, on ``pclk`` at a tenth of the core rate), ``apb_core_link``
(144), ``bist_ctrl`` (123), ``tap_ctrl`` (69, ``tck`` stopped when idle),
``mc_if`` (61, port registers), the request registers beside the partitions
(96) and the reset synchronizers stay free-running. The code registers of the
partitions are not gated, so an APB command or a sweep can update a code in
any cycle.

Gates in the tree
^^^^^^^^^^^^^^^^^

The placer puts each gate among its registers: the corr and flush gates
among their nibble's correlators and flush logic, a bank gate at the bank's
clock pin, and at the top each crossbar and return gate beside its
partition's local root.

In the partition the clock pin feeds two buffers beside it, one for the free
registers and one for the 16 gates. Each buffer's net gets a tree of its
own, and each gate's output another. The gates thus skip the levels that
the free registers need, and the gated registers come later than the free
ones by about the gate and one cluster level. The tree builder balances
through gates when it builds one tree, and it did so by delaying the free
registers: a single tree took the PHY port registers from 155.8 ps (1.1) to
183.0 ps at SS on placement wires, which the insertion budget cannot take.
Without balancing, and with the gates at the leaf level, the gated registers
came 100 ps after the free ones. With the two trees the PHY port registers
come at 147.1 ps and the gated registers at 180.7 ps on average (193.0 ps
at most), so the skew between them is 34 ps on average and 46 ps at most,
inside our budget of 60 ps (``make clock-gates`` at the clock tree stage).
The paths between gated and free registers take it as skew. From a free to
a gated register (ingress to corr) it costs hold margin, which hold repair
buys. From a gated to a free register (gather word to response) it costs
setup, against 86 ps of setup slack at that stage.

Sign-off counts the port budgets from the mean arrival over all registers,
gated ones included, and wants the port registers within 5% of the period
(47.6 ps at 0.952 ns, 45.5 ps at 0.909 ns) of it. In the partition the mean moves about 24 ps after the free
port registers at SS, inside that margin, and the PHY inputs, the widest
budget, lose the same amount of their margin. The top's gated registers are
data stages beside its port registers, so the top keeps one tree below each
local root and lets the tree builder balance through its gates. Its mean
then stays at its free registers, whose ``mc_*`` inputs have the least
setup slack of the top (19.5 ps in 1.1).

The gates add no stage ahead of the PHY port registers, so the insertion
delay budget of section Delay budget stands at 560 ps against 595 ps. The
requirement's limit is there to match the PHY lanes, so it is measured at
the PHY port registers, as in 1.0 and 1.1. The gated registers of a
partition come about 34 ps after them, 613 ps at SS if the final 1.1 tree is
taken as it was, and below the limit once partition 4's late leaf is
removed.

The enables' gating checks are setup and hold at each gate's enable pin
against the gate's clock. Some enables start at gated registers (the flush
units' busy bits, the banks' chip enables) and reach a gate whose clock
comes before theirs. At the clock tree stage the worst gating check had
138 ps of setup at SS and 121 ps of hold at FF.

In mode ``shift`` every gate passes ``tck`` through its test enable, and the
shift paths between gated and free registers get the same hold repair as
the rest. In mode ``mbist`` the bank gates follow the BIST's chip enable.

Power and IR drop
-----------------

The limit is a static drop of 3% per rail at 1.25 times peak power, with one
grid for every corner. Static drop is linear in current, so the limit is
3 / 1.25 = 2.4% at peak. Drops of the two levels add at a partition's flops.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - share
     - drop
     - reason
   * - partition
     - 0.4%
     - dense M6 straps feed the partition from above over its whole area
   * - top
     - 2.0%
     - a rail's bumps stand 70 to 100 um apart, and most of the drop is in
       the M9, M8 and M7 path to the partition pins
   * - total at peak
     - 2.4%
     - 3% at 1.25 times peak

Peak power is a sustained burst on all 160 bits with random data, with every
bank busy each cycle on flush reads and writes. The ``workload`` runs of the
benches drive it on the final netlists and give the activity for power and
IR. Sign-off takes both at the typical corner only. ``make power-corners``
repeats sign-off's power step at SS, TT and FF on the same netlists,
parasitics, port loads and activity, and ``make ir-corners`` solves both
grids at each corner's power with sign-off's feed points and resistances.

Bank power is counted once, from the bank's Liberty view. It charges 1.345 pJ
on each clock edge, 2.838 mW at the workload's 0.952 ns, plus 0.129 mW of
leakage, 2.966 mW per bank. Against 3 mW per busy bank that is 0.034 mW
short, which is added to each bank at every corner, so that each bank draws
3.000 mW plus 0.055 to 0.098 mW in the read-data nets that it drives. The
view has only a typical corner (0.7 V) and serves SS and FF as well, so bank
power is the same at every corner. At SS this overstates the banks, which at
0.63 V would draw less.

Peak power of the final layouts (``make power-corners`` in clean-signoff-2,
final netlists with sha256 ``eaacae45`` for ``dfea_part`` and ``4391a7fc`` for
``dfea_top``), in mW:

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 16 14 14

   * - corner
     - supply
     - partition
     - partition cell leakage
     - top's own cells
     - top in all
     - current
   * - SS
     - 0.63 V
     - 27.61
     - 0.123
     - 6.82
     - 227.7
     - 361.4 mA
   * - TT
     - 0.70 V
     - 30.52
     - 0.016
     - 8.37
     - 252.5
     - 360.7 mA
   * - FF
     - 0.77 V
     - 35.15
     - 0.010
     - 10.77
     - 292.0
     - 379.2 mA

The engine draws the most power and current at FF. The banks draw about
120 mW at every corner, about half of the total, and the cells' dynamic
power grows with the supply. Cell leakage is about eight times higher at SS
(100 C) than at TT, but it stays under 0.5% of the total at every corner. A
partition draws 30.5 mW at TT on 14,248 um2, 2.1 W/mm2, against the estimate
of 24 mW. Without the bank top-up the typical figures are sign-off's own.

Static drop at 1.25 times each corner's peak power, in % of that corner's
supply (``make ir-corners`` in clean-signoff-2):

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 16 16 18

   * - corner
     - level
     - VDD
     - VSS
     - limit
     - VDD, VSS in mV
   * - SS
     - partition
     - 0.322
     - 0.288
     - 0.50
     - 2.03, 1.81
   * - SS
     - top
     - 0.771
     - 0.900
     - 2.50
     - 4.86, 5.67
   * - SS
     - both levels
     - 1.093
     - 1.188
     - 3.00
     -
   * - TT
     - partition
     - 0.310
     - 0.286
     - 0.50
     - 2.17, 2.00
   * - TT
     - top
     - 0.690
     - 0.811
     - 2.50
     - 4.83, 5.68
   * - TT
     - both levels
     - 1.001
     - 1.097
     - 3.00
     -
   * - FF
     - partition
     - 0.343
     - 0.313
     - 0.50
     - 2.64, 2.41
   * - FF
     - top
     - 0.731
     - 0.801
     - 2.50
     - 5.63, 6.17
   * - FF
     - both levels
     - 1.074
     - 1.114
     - 3.00
     -

Both levels are added as their worst drops, wherever these lie. The worst is
1.188% on VSS at SS, well inside the 3% limit. In percent the drop is
largest at SS although the current is largest at FF, because the current is
nearly the same at SS and TT and the supply is lowest at SS. The top's worst
VSS drop is at the first clock trunk buffer in the south-west corner, and
the partition's worst drops at clock buffers of its tree. Added where they
meet, at each partition's supply pins, the two levels come to 1.104% (VSS,
SS, ``u_part_0``). The first run of these checks, on part-signoff-4, found
the partition's VSS drop at FF over its share at a ``BUFx24`` leaf of the
clock tree (runs/part-ir-1.rst).

At TT the partition's worst drop equals sign-off's and the top's is within
0.1% of it, the difference being the bank top-up. The check allows 2%.
Sign-off gives M8 and M9 the kit's M7 resistance, 0.401 ohm per square,
which these runs keep (runs/ir-corners-1.rst compares the flow's own values).

.. figure:: images/ir_total_VSS.png

   VSS drop at 1.25 times peak at SS, both levels added, from 0 (blue) to the
   3% limit (red) and beyond (magenta, none). Each partition's own drop is
   added to the top's drop at its supply pins (clean-signoff-5, release 1.2).

.. figure:: images/ir_total_VDD.png

   VDD drop at 1.25 times peak at SS, both levels added, on the same scale
   (clean-signoff-5, release 1.2).

.. figure:: images/ir_part_VSS.png

   VSS drop of the partition alone at 1.25 times peak at SS, from 0 to its
   0.5% share (clean-signoff-5, release 1.2).

.. figure:: images/ir_part_VDD.png

   VDD drop of the partition alone at 1.25 times peak at SS, from 0 to its
   0.5% share (clean-signoff-5, release 1.2).

The pictures are written by ``make ir-images`` from the corner with the
highest drop. The map of a level is drawn from the solver's voltage at each
cell's supply pin.

Port budgets
------------

The top's port budgets are those of the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - top ports
     - budget
     - clock
   * - ``phy_*``
     - 340 ps
     - ``core_clk``
   * - ``mc_*``
     - 475 ps
     - ``core_clk``
   * - ``apb_*``
     - 4.5 ns
     - ``pclk``
   * - ``jtag_*``, ``scan_*``, ``test_mode``
     - 4.5 ns
     - ``tck``

The partition's budgets follow from them, as input and output delays at its
pins, counted from the mean clock arrival at its registers like the top's.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - partition ports
     - edge
     - delay
     - derivation
   * - ``phy_dec``, ``phy_err``, ``phy_valid``, ``phy_code``
     - south
     - 380 ps
     - the top's 340 ps plus its port buffer and 2 um of wire, about 40 ps at
       SS (estimate). The partition keeps 909 - 380 - 30 = 499 ps.
   * - ``win_*``, ``gth_*``, ``upd_*``, ``bist_*``, ``core_rst_n``
     - north
     - 454.5 ps
     - half the period, because the strip registers on the other side hang
       from the partition's local root. Each side keeps 454.5 - 30 = 424.5 ps.
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - north
     - 4.5 ns
     - the top's budget, which leaves 10 - 4.5 - 4.5 = 1.0 ns of the ``tck``
       period for the top's wire
   * - ``test_mode``
     - north
     - static
     -

``core_rst_n`` comes from the reset register beside the partition. Inside,
it is registered once more in the sequencer, and that register's fan-out
resets the partition's flops, so the pin itself has a single load.

In the flat timing check both netlists are linked, so a partition's own ports
become internal nets and carry no budget there. The top's ports keep the
reference of the top's sign-off, in which each partition is a Liberty view.
That reference is the mean clock arrival over the top's own registers on the
rising edge of their clock. Read into the flat design, the top's SDC would
also average over the partitions' registers, so the check issues every port
delay of that SDC again once the parasitics are read. Each delay keeps its
value, clock and edge, and is referred to the top register whose late arrival
is nearest that mean. The check fails if the delays as timed differ from those
read in anything but the reference pin.

Test
----

Scan is mux-D with the kit's scan flops, which have an inverting output.
Chains are stitched by location: eight in each partition and four in the top,
each on its own top port pair. Partition ``p`` uses ``scan_in`` and
``scan_out`` bits ``8p`` to ``8p + 7``, and the top uses bits 64 to 67. Within
a level the longest chain is at most 5% longer than the mean. The reset
synchronizers and the TAP, whose registers are reset by ``trst_n`` on
asynchronous-reset flops, are not scanned; every other register is. In mode
``shift``, ``tck`` clocks all scan flops at 100 MHz through the test clock
muxes, and through the clock gates, whose test enable is ``scan_en``
(section Clock gates).

Memory BIST runs March C- at speed in mode ``mbist``, started from the TAP. All
40 banks run in parallel for 10 x 256 = 2,560 cycles and are then cleared in
256 cycles, 2,816 cycles or 2.7 us in all. A bank does one access per cycle,
as in the peak-power workload, and BIST adds no bank power above it. BIST is
simulated on the final netlist.

Verification
------------

The interface specification and a SystemVerilog reference model come before
the RTL. A partition bench and a top bench drive the RTL and the netlists
and check them against the model. Each has a sustained-burst workload with
random data that prints ``FIGURE lost_uis`` (limit 0). The top's workload also
prints ``FIGURE update_pass_cycles`` (limit 180) and
``FIGURE code_latency_cycles`` (limit 12).

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bench
     - run
     - cases
   * - partition
     - ``workload``
     - Sustained burst on all 20 bits over many windows and steps, counters
       against the model.
   * - partition
     - ``gaps``
     - Gaps of one and more cycles in ``phy_valid`` per nibble, next to
       window edges, with the tap products after each gap.
   * - partition
     - ``hazards``
     - Windows back to back on one step and on different steps, two
       opposite-sign windows on one step, a gather in the first cycle of
       ``win_idle``, a flush with carry (5 + 3) and counter saturation.
   * - partition
     - ``codes``
     - Each update operation at codes 0 and 63 stepping outward, loads,
       ``upd_all``, bits above 19, code reads by gather.
   * - partition
     - ``bist``
     - March C- passing, a stuck bit in one bank, ``bist_run`` falling before
       the end, the clear afterwards; ``bist_fail`` checked edge by edge.
   * - partition
     - ``bist_list``
     - From 1.1: runs in turn with stuck bits in given banks, every bank
       position failing, several banks in one run and a clean run after a
       failing one.
   * - partition
     - ``reset``
     - ``core_rst_n`` of four cycles in mid-window and mid-flush from random
       bank contents, then a window from the first cycle of ``win_idle``.
   * - top
     - ``workload``
     - Sustained burst on all 160 bits with windows and passes, the three
       figures, and the activity for power.
   * - top
     - ``sweep``
     - Sweeps over each code with several bases, strides and lengths,
       windows back to back.
   * - top
     - ``apb``
     - Every register, core accesses in the first, a middle and the last
       cycle of a window and during a pass, code read-back after a pass,
       settings writes ahead of a command.
   * - top
     - ``mbist``
     - BIST through the TAP with commands queued and APB core accesses during
       it, an injected failure, run cleared early, all 51 bits of
       ``BIST_STATUS`` and the register's length.
   * - top
     - ``mbist_list``
     - From 1.1: runs in turn with stuck bits in given partitions and banks,
       every bank position across two partitions, two partitions failing in
       one run, a status read in mid-run and a clean run after a failing
       one. The same runs go on both final netlists (``make bist-netlist``).
   * - top
     - ``mc``
     - Ready low with valid held, a full queue, response backpressure,
       op 3 refused.
   * - top
     - ``resets``
     - Each reset alone in mid-traffic, at its minimum length alone and
       together, from a random start, in each cycle of a crossing transfer,
       an access in the first cycle after each reset, ``trst_n`` with ``tck``
       stopped and the TAP driven from the first ``tck`` edge.
   * - top
     - ``settle``
     - Code changes by pass, sweep and APB write followed by windows, for
       ``SETTLE`` at 0, 1 and its reset value, checking the cycles from the
       last ``phy_code`` change to the first counted word.

Sign-off runs the installed command at each level with the limits in
signoff/: benches on RTL and netlists with coverage and mutants, equivalence,
crossings, timing in each mode at SS and FF with extracted parasitics and
5% OCV, port budgets, slew, capacitance and fanout, the grid and IR drop,
power, DRC and LVS. The project's scripts cover the rest:

* flat timing across the hierarchy at SS and FF, with the clock latency at
  each partition pin and PHY port register,
* the SLVT share of cells, at each level and over the whole engine,
* a scan shift simulation through each chain,
* a short four-state simulation in which no control output is unknown after
  reset, including ``trst_n`` with ``tck`` stopped.

CI runs the lock, design and bench checks, the flow through global placement
of the partition with an equivalence check of its netlist, the early sign-off
of each level, and a check of the placed design against this floorplan and
the scan plan.

Release 1.1: BIST status by bank
--------------------------------

Release 1.0 gave the TAP one fail bit for each partition, so a failing die
could not be traced to its bank. Release 1.1 adds the bank. It is made as an
ECO on the routed 1.0 layouts, because the rest of the design is signed off
and must not move.

Change
~~~~~~

We chose the change that leaves both layouts' pins as they are. Each
partition keeps its ``bist_fail`` pin and sends its five bank flags on it,
one a cycle, in the first five cycles of ``bist_done``. Five new pins a
partition (40 nets across the strip) would have changed the abstract, the
top's pin access and its routing near every partition. The serial form costs
five cycles at the end of a run, against 2,816.

* ``part_bist`` keeps a sticky flag for each bank in place of one. While the
  partition reports, the flags shift down one place a cycle into the
  ``bist_fail`` pin register (four flops and some 40 gates more).
* ``bist_ctrl`` shifts each partition's flags into a 6-bit register behind a
  marker bit. Done is set once the marker has reached bit 0 in all eight
  partitions, and the 40 flags are held with it (80 flops more). The held
  copy changes only at the edge that sets done, so the TAP, which takes the
  flags without a synchronizer, never reads them while they shift.
* ``tap_ctrl`` captures ``BIST_STATUS`` as 51 bits. The first 11 are those of
  1.0, and bits 50 to 11 are the bank flags (40 flops more).

The new registers are not on the scan chains. Stitching them in would move
the chains' wires and the shift-mode timing of both levels for 124 flops of
test logic (four in the partition, 120 in the top), which BIST and the TAP
reads exercise at speed.

ECO flow
~~~~~~~~

The 1.0 RTL and scripts stay as they are, so that make rebuilds the 1.0
layouts. The RTL and bench changes are patches in ``eco/``, which make applies
to a copy of the sources. For each level, partition first:

#. The new RTL is synthesized exactly as 1.0 was.
#. Both netlists are simulated on the same 256 random patterns of register
   outputs, ports and macro pins. A register, macro or partition input whose
   values differ has changed, and so has every register that is new.
#. On the routed 1.0 database (before fill), each changed input leaves its
   old net, gates whose outputs then drive nothing are removed, and the new
   netlist's cone is built behind it from the new netlist's cells, down to the
   layout's register outputs, ports and macro pins. A new register joins the
   clock leaf net of the nearest register of its own clock.
#. Spare cells are added (below). Every 1.0 cell is locked while the new
   cells are legalized in free sites, so no 1.0 cell moves or is resized.
   New cells keep three free sites on each side at the top, where packed cells
   left pins that the router could not reach.
#. Only the nets that gained or lost a pin lose their wires and are routed
   again, by incremental global and detailed routing.
#. At the top the patch spans the strip, from each partition's flag
   registers to the TAP. Its new cells are placed by global placement around
   the locked 1.0 cells, with the 32 new fail registers held beside the done
   register, so that their enable stays short and the long wires are the
   flag inputs, which have the whole cycle. Placed by the mean of their
   neighbours instead, they stayed beside their partitions and the enable
   missed setup by 2.3 ns at SS.
#. The top then gets three repair rounds (functional, shift, functional), each
   in a session of its own on extracted wires, as the 1.0 top's ECO had. In
   them every 1.0 cell is dont_touch and locked and every net without a new
   cell is dont_touch, so that repair sizes and buffers only the patch's own
   paths. The shift round adds the hold delay of the TDI end of
   ``BIST_STATUS``.
#. The flow's own steps fill, extract and write the GDS. The partition's
   views are written again from its 1.1 layout for the top's ECO.

The sign-off configurations of 1.1 are in ``eco/signoff``. They carry the
same limits and a frozen table that starts from the 1.0 layout and keeps its
placement, outline, pins and clock tree (and pin order at the top). The ECO's
cells and the spares are listed as exceptions.

Spare cells
~~~~~~~~~~~

Spares let the next change be made in metal only. A group has 13 cells, all
RVT at the smallest drive that is allowed in the design:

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
   * - ``AO22x1``
     - 1
     - mux, with one of the inverters on the select (the kit has no mux cell)
   * - ``INVx2``
     - 2
     - inverters
   * - ``BUFx4``
     - 1
     - buffer
   * - ``TIELOx1``
     - 1
     - ties every input of the group low

Groups lie on a grid over each level's logic, 36 um in the partition (12
groups) and 50 um along the top's strip and channels. A group goes to a grid
point with a logic cell within 36 um (partition) or 25 um (top) in x and y,
and is legalized into free sites near it. In clean-signoff-3 no logic cell
was more than 28.2 um from a group's centre in the partition and 38.5 um at
the top, one or two gate delays of wire at M2 to M4. The partition holds 156
spares (19.4 um2) and the top 624 (77.7 um2).

Inputs are tied low and outputs are open. The flops' clock pins are tied low
too, so they are neither clock sinks nor scan flops, and the tree's balance
is unchanged. Every spare is marked dont_touch, so repair never uses one.

Release 1.2: clock gates
------------------------

Release 1.1 draws most of its power while it waits. Its idle run, with
``core_clk`` and ``pclk`` running and nothing else, gave a partition 23.6 mW
at TT against 30.4 mW at peak: 14.8 mW in the banks, whose view charges
every clock edge, 5.5 mW in the registers and 3.3 mW in the clock tree.
Release 1.2 adds the clock gates of section Clock gates and lays out both
levels again from the RTL. The function is exactly that of 1.1, and so are
the outlines and pins, so that 1.2 can stand where 1.1 stood. The locked
testbench of 1.1 must pass unchanged.

Targets
~~~~~~~

Besides every target of 1.1:

* Idle power of a partition at most 5.0 mW at TT.
* Idle power of the engine, the top and its eight partitions, at most 25% of
  that of 1.1.
* Sign-off's power on the workload no higher than 1.1's (30.36 mW for the
  partition, 251.4 mW for the top).
* Every register that holds design state on a scan chain, but the TAP and
  the reset synchronizers, which the architecture leaves off.
* Sign-off's gating checks met in every mode at SS and FF.
* Insertion delay at the PHY port registers at most 595 ps at SS, skew
  across partitions at most 100 ps at SS and FF.
* Every clock pin at least 10% inside sign-off's clock slew limit (54 ps
  against 60 ps at TT) at both levels. The 1.1 top was at 57.9 ps.
* Pins and outlines as in 1.1, shown by comparing the 1.1 and 1.2 abstracts.

Idle power
~~~~~~~~~~

A power engine that propagates the clock through a gate charges the gated
branch whatever the enable is, so the idle figure comes from activity. The
final netlist of each level is simulated in the idle state, and the activity
of every net, clock nets included, is read into the power engine at TT on
extracted parasitics. In the idle state ``core_clk`` and ``pclk`` run at
their periods, ``tck`` is stopped, the resets have been released and the
banks cleared, no window is open and no APB access or BIST run takes place.
The run skips the cycles up to the end of the bank clear and measures at
least 1,000 core cycles. Powers are split into banks, registers, clock tree,
gates and leakage. The bank figures rest on a typical-only view that charges
every edge, so they are estimates. ``make idle-power`` measures the current
layouts and ``make idle-power-1.1`` the 1.1 layouts (runs/idle-power-1.rst).

Estimate of the gated partition at TT, from the 1.1 split: the free
registers (about 1,380) draw about 1.6 mW, their tree about 1.0 mW, the
gates 0.1 mW and leakage 0.7 mW, about 3.4 mW in all. The banks draw
nothing while their gates are closed.

The idle run starts from reset, holds the PHY inputs still and runs at TT
alone. From release 1.3 two more runs stand beside it: one idle after a
window, an update pass, a BIST run and APB traffic, held to the same
targets and to no gated clock net toggling, and one with the PHY inputs
toggling outside a window, whose ingress power is recorded against no limit
(runs/idle-power-2.rst). None shows leakage at SS, which is about seven
times that at TT. The bank figures
rest on the typical-only view, so most of the saving is an estimate.

Sign-off's power on the workload comes from the same kind of activity, read
from the final netlist with the clock pins, so it counts the gates and what
they stop. In the burst the corr, flush and bank gates are open in most
cycles, and only the gather and update stages idle, so the workload figure
is expected close to 1.1's, with the gates' own power and the hold buffers
of the gated paths against the saving.

Measured on the 1.2 layouts (runs/signoff-1.2-1.rst), a partition draws
3.534 mW idle at TT (registers 1.758, clock tree 1.098, gates 0.010,
leakage 0.668) and the engine 31.037 mW, 15.5% of 1.1's 200.771 mW.

Earlier releases
~~~~~~~~~~~~~~~~

``make release-1.0`` and ``make release-1.1`` check out the released commit
as a git worktree under ``build/releases/`` and run its own ``make signoff``
there, which rebuilds its layouts and signs them off.

Speed grade 1,100 MHz
---------------------

Release 1.3 runs ``core_clk`` at 0.909 ns, the DDR5-8800 grade (8,800 MT/s
over 8). Function, outlines, pins and every other target stay as in 1.2, so
1.3 can stand where 1.2 stood, and a layout closed at 0.909 ns also serves the
1,050 MHz grade. The port budgets stay in ps (340 ps for ``phy_*``, 475 ps for
``mc_*``), so the whole 43.3 ps comes out of the paths inside. Each SDC sets
the period once, and every bound that follows from it (the crossings, the
resets, the scan outputs and the strip budgets of half a period) is derived
from that line. Peak power for the IR drop is taken at 1,100 MHz, with each
bank at 3 mW times 1,100 / 1,050, 3.14 mW.

Baseline
~~~~~~~~

The 1.2 layouts timed with the 1.3 constraints (runs/grade-baseline-1.rst)
meet hold everywhere and setup in mode ``shift`` and at FF. The partition
keeps +20.9 ps at SS, on the flush loop. The top misses by 28.3 ps at SS in
``func`` and ``mbist`` (87 endpoints, TNS -1,004 ps), and flat timing gives
the same paths.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - class
     - baseline (top, SS)
     - cause
     - fix
   * - ports ``mc_*``
     - 7, -28.3 ps
     - The budget leaves about 282 ps from port to register at SS: 909 - 475
       - 30 (uncertainty) - 28 (setup) = 376 ps, less 94 ps between the
       reference register's late arrival and the capture register's early
       one (both derated, 5% each way, on about 600 ps of clock, plus their
       placement on different local roots). Hold repair after the tree, on estimated wires
       with a 25 ps margin, puts chains of the kit's delay cells on the
       direct inputs, which are three times slower at SS than at FF (273 ps
       at SS where about 50 ps at FF is needed). The response register's
       enable takes ``mc_rsp_ready`` through six gates.
     - On the routed layout, each delay cell of an ``mc_*`` input chain whose path misses its setup margin takes the fastest
       smaller cell that keeps the hold margin at SS and FF (the ECO's hold
       trim, in its first functional round only, so that the shift round
       that follows restores any hold that mode ``shift`` needs). The port
       registers stay beside their ports at the west end of the strip. The
       command queue's entries and read side, which feed only the sequencer,
       are left to placement (l13-2, below).
   * - ports ``phy_*``, ``apb_*``, ``jtag_*``, scan
     - none
     - 
     - 
   * - flush loop
     - none, partition +20.9 ps
     - The pre-accumulator word into the 16-bit saturating adds, with one
       bank read and one write slot per word and frame. The bank's read data
       enters the same adds from a typical-only view with a 10% derate, so
       its share of the slack is an estimate.
     - None. The loop is not retimed, so its read and write slots stay as in
       1.2. A retimed loop would need two added stages, not one (with one,
       the write lands in the next word's read slot), a flush gate tail of
       six cycles and a new interface timing, in that order.
   * - bank paths
     - none
     - Bank views are typical-only, timed with a 10% derate (estimate).
     - None.
   * - gather
     - 42, -21.8 ps
     - The crossbar output register in the middle ORs the second stages of
       all eight partitions, and a far partition's second stage stood halfway
       to it (300 um). The request stages beside the partitions are fed
       from the sequencer in the middle.
     - The second stage stays halfway to the middle. Its clock comes from
       the partition's gate beside the partition's local root, so moving it
       three quarters of the way (l13-2) made its clock later and the path
       out of it worse (-124 ps before the ECO, against -66 ps halfway in
       l13-1), even though the path into it had 162 ps to spare. Repair
       after the tree and the routed ECO.
   * - update unit
     - 27, -23.2 ps
     - The dead band compare from the sequencer's pass settings, and the
       return stages of the far partitions, 550 um from the unit.
     - Repair after the tree and on the routed layout.
   * - crossings' bounds
     - 1, -1.3 ps
     - The APB link's response into ``pclk`` against its one-period bound.
     - Repair; the bound stays one core period.
   * - rest
     - 10, -26.9 ps
     - The sequencer's per-partition window registers and its collected idle
       bit, the update unit's code read into the APB link, the BIST start of
       partition 0. All are wires of 500 to 600 um across half the strip.
     - Repair after the tree and on the routed layout.

No fix changes a cycle at any port, so the interface specification is
unchanged and the locked benches apply as they are. Were the routed top
still short, the next step would be a register stage on the update return
path. The code update has two spare edges (10 of 12), and one more edge
would make the pass 173 cycles against 180. The sequencer counts
``SETTLE`` from the edge at which the last code reaches ``phy_code``, so that
count would move by the same edge. The change would go into the interface
specification first, and the locked benches, which check the pass and the
settle time, would no longer apply as they are.

Stage budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

A stage between two registers of one local tree keeps 909 - 30 (setup
uncertainty) - 30 to 40 (setup time) - 50 to 60 (clock to output) = about
790 ps at SS for logic and wire. A stage between local roots at opposite
ends of the strip loses up to another 30 ps to the 5% derates on the
branches that the two clocks do not share.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - pipeline, stage
     - distance
     - contents
   * - PHY input, port to ``u_ingress``
     - 2 um + 20 um
     - top port buffer (partition's 380 ps includes it), pin register;
       909 - 380 - 30 = 499 ps
   * - flush, pre-accumulator to sum
     - within a nibble
     - 64-bit read word split in four 16-bit saturating adds, write mux
   * - flush, sum to bank write
     - 30 um
     - write data register to the bank's pins (M4, west edge)
   * - gather, pin register to first stage
     - 10 to 20 um
     - across the partition's north edge, half a period each side
   * - gather, first to second stage
     - up to 370 um
     - repeated wire on M4 and M6
   * - gather, second stage to output
     - up to 120 um
     - 8:1 AND-OR into ``gather_data`` at the update unit
   * - update, output word to step
     - in the middle
     - dead band compare of six counters, step encode
   * - update, bus to return stage
     - up to 550 um
     - repeated wire; the partition's ``upd_*`` pin register follows with
       half a period
   * - ``mc_*`` input, port to register
     - west end, 10 um
     - about 282 ps at SS (derived in the table above), of which hold delay
       takes what the FF corner needs

Judging the fixes
~~~~~~~~~~~~~~~~~

Each fix is judged after placement, with the scan flops, clock gates, OCV and
uncertainty in, and again after the clock tree. Routing starts only once the
tree stage is within about 5% of the period (45 ps) and global routing has no
overflow. The last misses are repaired by the scripted ECO stage on the routed
layout, in functional, shift and again functional mode, each on OpenROAD's
extraction, the one that sign-off uses.

Release 1.3.3 layout
--------------------

Releases 1.3.2 and 1.3.3 change only the top's reset handling (Clocks,
resets and modes). The partition's RTL and flow are unchanged, and so is its
layout. The top's layout is built from release 1.3's RTL (commit
``45a1a4a``) with the constraints of commit ``8b7bd73`` and this release's
flow, and a functional ECO on the routed layout (``scripts/reset_eco.tcl``)
brings it to ``rtl/``:

* three late-reset scan flops, two beside the memory-controller queue and one
  beside the APB registers, each spliced into the scan chain after the flop
  it stands beside, and the gates that form the late resets from them;
* the 23 reset pins of ``mc_if`` moved to the core's late reset, and the APB
  reset's repeater tree driven from the APB late reset, with
  ``settings_pending`` left on the synchronizer's output;
* the reset pins of the kept replies tied to their running level, with the
  three gates that they share with other registers copied;
* an AO22 at the D pin of each of the 32 ``link_rsp_data`` flops, which
  takes the next state while the core reset is released and the flop's own
  value while it is asserted, with a buffer and an inverter from the nearest
  reset pin for each ten flops, so that the next state passes a single gate;
* the four port gates, each placed ahead of the buffer that drives its port,
  with ``test_mode`` brought to them through two buffers of their own; the
  memory-controller gates take the core synchronizer's output through an
  inverter beside it and a buffer halfway, since the reset mux and its tree
  put about 220 ps on the path that their 1,343 ps bound times;
* the repeaters that lost every load removed.

Only the new cells move, the changed nets are routed again, and four more
rounds of the timing ECO follow (``shift``, then ``func`` three times, since
each round judges slew before its own routing), now with the constraints in
``constraints/``. Sign-off's equivalence check compares the final netlist
with a synthesis of ``rtl/``. New layouts of the 1.3.2 netlist missed setup
by 134 to 340 ps after the tree and at global route, for the reasons given
in the run record Closing the top at 1,100 MHz (run record Release 1.3.2).

Spare cells in the flow
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has no spare cells. From 1.3 they are designed in by the flow at
both levels, as a scripted stage right after global placement (``spares.tcl``
of each level): at least 1.1's count and spacing (12 groups in the
partition, 48 at the top), a mix that can rebuild a gate, a mux and a flop,
inputs tied, off the scan chains and on the rows. The spare flops are plain
flops with their clock tied, so they are neither clock sinks nor scan flops.
A flop that an ECO takes from the spares is off the chains, and that ECO must
say so. ``make spare-report``
gives their count, mix and the largest distance from any cell to a group,
and ``make spare-trial`` rebuilds one gate of the partition from a spare by
wiring alone.

Estimates and risks
-------------------

The figures that rest on the typical-only bank model are estimates: the bank
paths at SS and FF, and bank power and the IR drop that follows from it at
every corner. The plan's other estimates were replaced by runs: the outlines
by the first synthesis (runs/sizing.rst), the clock delays by
runs/top-trunk-2.rst and the peak power by the power and IR runs of
clean-signoff-2.

The main risks are these:

* Gather buses against grid vias in the strip. The M6 pairs and the via
  keep-out above the north pins are built in from the first grid.
* The clock crossing the strip from the corner. The trunk is placed by
  script, and the first clock tree is judged by its insertion delay.
* The top's IR share. The grid is built and analysed with the first top
  placement, not at closure.
* Hold on the PHY ports of partitions away from the mean clock arrival, which
  the top's port buffers absorb.
