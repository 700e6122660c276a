Release 1.0 (release-1.0)
=========================

Release 1.0 is commit 4ea05f4. Its layouts are part-route-5 and
top-route-25, built by ``make signoff`` in a clean clone
(``runs/clean-signoff-2.rst``), and the flow, constraints and RTL of 4ea05f4
are those that built them: the clone was brought to 4ea05f4 by a
fast-forward, and its files then equalled the commit's.

Both levels were then run with the release bars, each into a folder of its
own::

    signoff run signoff/dfea_part.toml --release -j 4 --out build/signoff/dfea_part.release
    signoff run signoff/dfea_top.toml --release -j 14 --out build/signoff/dfea_top.release

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - level
     - verdict
     - time
   * - ``dfea_part``
     - ``SIGNOFF PASS dfea_part: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``
     - 18 min
   * - ``dfea_top``
     - ``SIGNOFF PASS dfea_top: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults``, with ``record`` 18 of 18, ``goals`` 4 of 4
       and ``levels`` 1 of 1
     - 42 min

``lock`` is not applicable in the clone, which has no copy of the locked
limits' source beside it; the limits it read are the committed ones, which
equal the lock (``lock`` PASS in the working repository's runs). The
partition's release run was made on the clone before the fast-forward; the
files that it reads did not change in it.

Figures of the release
----------------------

The release's figures are those of clean-signoff-2 (same layouts):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - ``dfea_part``
     - ``dfea_top``
   * - setup, SS (func, mbist)
     - +90.8 ps
     - +19.9 ps
   * - hold, FF
     - +8.5 ps
     - +15.1 ps
   * - IR drop at peak (TT), VDD / VSS
     - 0.25% / 0.23%
     - 0.55% / 0.65%
   * - die area
     - 14,247.97 um2
     - 188,906.66 um2
   * - insertion delay at the PHY port registers, SS / FF
     -
     - 578.5 / 434.6 ps (flat)
   * - skew across partitions, SS / FF
     -
     - 32.8 / 33.4 ps (flat)
   * - IR at 1.25 times peak, both levels, worst corner
     -
     - 1.188% VSS at SS
   * - memory BIST on the final netlist
     - PASS clean; fault in ``u_bank_3`` flagged and named, 2,820 cycles
     - PASS clean; fault in ``u_part_5.u_bank_3`` flagged and named,
       2,820 cycles

Hand-off views
--------------

``make handoff HANDOFF_UPSTREAM=as-built THREADS=2`` in the clone wrote the
views of both levels and checked them against their manifests::

    PASS handoff dfea_part: 12 files, none empty, all as MANIFEST.txt lists them
    PASS handoff dfea_top: 12 files, none empty, all as MANIFEST.txt lists them

Each folder holds the GDS, the LEF, Liberty at the slow, fast and typical
corners, the netlist with and without supply pins, one SPEF (the kit has one
set of extraction rules), the SDC of each mode, the SDC the views were written
with, and ``MANIFEST.txt``. The GDS sha256 are ``35906c76`` (``dfea_part``)
and ``2655c0bb`` (``dfea_top``). The manifests name the normal sign-off
run's verdict, which was FAIL on ``record`` alone before the figures were
recorded, and list as changed the three pictures that ``make clock-image``
and ``make layout-images`` had just redrawn in the clone.

What stays open
---------------

No check of either level and none of the project's own. The weaknesses that
stand are listed in the README.
