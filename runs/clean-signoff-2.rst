Sign-off from a clean checkout (clean-signoff-2)
================================================

``make signoff THREADS=10`` ran in a fresh clone of commit 3159cb5, with an
empty home folder and a build folder of its own. The top's global route then
left one M4 edge a track over beside the middle channel (x = 605 um), and the
run stopped before routing, as the Makefile requires::

    Total         14236950       1035125            7.27%             1 /  0 /  2
    global route overflows: Total  ...  1 /  0 /  2

The fix, M4 and M6 at their full global-route capacity
(``flow/dfea_top/fastroute.tcl``), was committed as 0617b49 and written into
the clone, whose ``flow/`` then equalled that commit's. ``make signoff
THREADS=12`` went on from the stamps: the partition's layout stood, the top was
built again from its floorplan, and both levels were signed off, then the own
checks ran. The layouts are part-route-5 and top-route-25.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``dfea_part``
     - ``dfea_top``
   * - sign-off
     - ``SIGNOFF PASS``, 28 checks
     - 28 checks passed, ``record`` failed (below)
   * - setup, SS (func, mbist)
     - +90.8 ps
     - +19.9 ps
   * - hold, FF
     - +8.5 ps
     - +15.1 ps (shift)
   * - IR drop at peak (TT), VDD / VSS
     - 0.25% / 0.23% (limit 0.4%)
     - 0.55% / 0.65% (limit 2.0%)
   * - cells
     - 24,998 synthesized, 28,729 placed
     - 8,272 synthesized, 25,441 placed
   * - die area
     - 14,247.97 um2 (goal 14,250)
     - 188,906.66 um2 (goal 188,910)

The top's ``record`` compared the run with ``runs/signoff.csv`` as committed,
which held top-signoff-5's figures from top-route-24::

    fail excepted_endpoints: 2734, recorded as 3178
    fail wire_length_um: 5.7752e+05, recorded as 5.57e+05 (within 1.11e+04)

The global-route change of 0617b49 rerouted the top, 3.7% more wire, and the
changed hold buffers moved the count of endpoints under exceptions. The
figures of this layout were recorded in the clone with ``signoff run
--only routing,exceptions --record`` and committed, and the top's release run
(``runs/release-1.0.rst``) then compared against them.

Own checks
----------

The own checks of ``make signoff`` all passed on the clean build. Its exit
status was 1, because of the top's ``record`` alone (``sign-off failed at
dfea_top``). The whole run took 85 minutes after the restart.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - result
   * - flat timing
     - PASS in every mode at SS and FF. Insertion delay 578.5 ps at SS
       (partition 4) and 434.6 ps at FF, skew across partitions 32.8 and
       33.4 ps; setup +20.7 ps, hold +13.8 ps.
   * - clock slew
     - PASS; no SDC sets a clock-path limit, so it measures nothing and says
       so. Sign-off's ``clocks`` (60 ps at TT) passed at both levels.
   * - SLVT share
     - PASS: 2.22% partition, 4.97% top's own cells, 2.49% of 255,273 cells.
   * - scan shift
     - PASS through the partition's 8 chains (659 shifts) and the top's 68
       (981 shifts).
   * - four-state reset
     - PASS on the RTL and the final netlists of both levels.
   * - IR maps (TT)
     - PASS: both levels 1.000% VDD and 1.094% VSS at 1.25 times peak.
   * - IR at each corner
     - PASS: worst 1.188% VSS at SS; partition's own at most 0.343% (VDD,
       FF) against its 0.5% share.
   * - BIST on the netlists
     - PASS: clean runs with the fail flag low, and a stuck bit in
       ``u_bank_3`` raising the flag and naming ``u_bank_3`` (partition)
       and ``u_part_5.u_bank_3`` (top), 2,820 cycles each.

Partition 4's clock comes about 20 ps later than the other partitions'
(578.5 against 554.7 to 560.1 ps at SS). Its leaf wire from the H-tree to its
pin takes 42.9 ps against about 22 ps at the others (``make clock-stages``).
It sets the insertion delay and the skew, both inside their limits.
