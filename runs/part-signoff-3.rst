Partition of release 1.2 with clock gates (part-route-6, part-signoff-3)
=======================================================================

The partition was laid out again from the 1.2 RTL (commit 940278c, with the
floorplan check of 3389c4b), at eight threads, and signed off with
``signoff run signoff/dfea_part.toml -j 4``. Every check passed but
``record``, which still holds release 1.1's figures::

    PASS  slack        51 of 51 items passed
    PASS  clocks       15 of 15 items passed
    PASS  goals        2 of 2 items passed
    FAIL  record       13 of 15 items passed
            fail power_mw: 27.413, recorded as 30.357 (within 0.607)
            fail setup_slack_ns: 0.070142, recorded as 0.090824 (within 0.019)
    SIGNOFF FAIL dfea_part (not signed off): 28 passed; failed: record

Both changes are those of the release: the gates stop the bank clocks and
the correlators between windows, and the gated paths have less slack than
1.1's. The csv takes the 1.2 figures at the release.

Clock trees
-----------

The clock pin feeds two buffers, one for the free registers and one for the
16 gates (``flow/dfea_part/clock_split.tcl``). ``make clock-gates`` at the
clock tree stage, placement wires, SS:

.. list-table::
   :header-rows: 1

   * - tree
     - single tree, balanced
     - ``-no_insertion_delay``
     - two trees (kept)
   * - PHY port registers, mean
     - 183.0 ps
     - 148.4 ps
     - 147.1 ps
   * - gated registers, mean / latest
     - 186.4 / 190.6 ps
     - 248.9 / 268.7 ps
     - 180.7 / 193.0 ps
   * - setup, SS
     - +77.2 ps
     - +30.8 ps
     - +85.7 ps
   * - hold buffers
     - 947
     - 940
     - 848

Release 1.1's tree gave the PHY port registers 155.8 ps on the same
measure.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (clean-signoff-3)
     - part-signoff-3
   * - setup SS / hold FF
     - +90.8 / +8.5 ps
     - +70.1 / +12.5 ps
   * - power on the workload (TT)
     - 30.36 mW
     - 27.41 mW (banks 13.07, registers 7.05, clock 3.18, leakage 0.66)
   * - clock-pin slew at TT (limit 60 ps)
     - 24.6 ps
     - 23.6 ps
   * - port registers against the mean arrival, SS (limit 47.6 ps)
     - not recorded
     - 25.1 ps
   * - IR drop at peak, TT
     - 0.25%
     - 0.28%
   * - cells placed / registers
     - 28,920 / 4,760
     - 28,987 / 4,765

An earlier layout of the same RTL took the outline from the netlist's cell
area, 146.340 x 97.740 um, and ``goals`` refused its die area (14,303 against
14,250 um2). The outline is now set at its frozen value (940278c), and the
abstract equals 1.1's in outline, pin order and every pin's shapes
(``make abstracts``). A run with hold repaired to 20 ps left one global
route edge a track over, so the margin stays at 15 ps.
