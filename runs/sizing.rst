Sizing: UIs correlated per cycle
================================

The size of the partition moves most with ``dfea_pkg::UIS_PER_CYCLE``, the
number of UIs correlated per core cycle (8 planned, 4 to 8 accepted). We
synthesized the full partition at both ends of the range with the project's
synthesis script (``make synth-part``, slow corner Liberty, RVT, LVT and
SLVT, registers kept under their RTL names) and counted instances in the
netlist, the five banks included.

.. list-table::
   :header-rows: 1

   * - ``UIS_PER_CYCLE``
     - cells
     - registers
     - area (um2)
     - worst slack at synthesis (ps)
   * - 8
     - 25,003
     - 4,756
     - 6,933
     - +1.3
   * - 4
     - 22,393
     - 4,336
     - 6,553
     - -4.8

The setting of 4 was built in a scratch copy of the repository with only the
package value changed. The estimate in the requirements is about 26,000
instances for each partition, and 8 comes nearer to it (25,003 against
22,393). The correlator is a small share of the partition, because the code
registers, pin registers and flush datapath do not scale with it, so halving
the UIs saves only about 10% of the cells while doubling every window's
length. We keep ``UIS_PER_CYCLE`` at 8.

After placement the partition holds 30,355 instances, of which 2,580 are
taps and the rest cells, banks and the port and scan-enable buffers (run
``part-place-1``).
