Release 1.3 (release-1.3)
=========================

Release 1.3 closes the engine at the 1,100 MHz grade, a core period of
0.909 ns, with the function, outlines and pins of release 1.2. The locked
1.1 testbench passes on its RTL and final netlists at both levels, and both
levels' abstracts equal 1.2's. The only RTL change is ``mc_if``'s response
register (runs/rtl-freeze.rst), which changes no register, port or cycle.

The layouts are those of run l13-9 (runs/top-grade-1.rst), built by
``make layouts`` in the working tree. The design, flow and constraint files
of the layouts are those of commit ``70d4879``, which later commits
change only in records, documents and checks that read the layouts. The
sign-off and own checks below ran in the same working tree, beside the
locked files, so ``lock`` is judged. We did not repeat ``make signoff`` in
a fresh clone for this release, as was done for 1.2 (clean-signoff-5): the
time was spent on the top's closure.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - run
     - verdict
     - time (UTC)
   * - ``dfea_part`` (``build/signoff/dfea_part``)
     - ``SIGNOFF PASS dfea_part: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
     - 01:56 to 02:25
   * - ``dfea_part`` release (``--release``)
     - ``SIGNOFF PASS dfea_part: 29 passed``, with ``lock``, ``goals`` and
       ``record`` 15 of 15
     - 01:26 to 01:46
   * - ``dfea_top`` (``build/signoff/dfea_top``)
     - ``SIGNOFF FAIL``: 25 passed; ``power``, ``ir``, ``levels`` and
       ``goals`` could not run, since the partition's second run emptied
       its report folder while this run read it, and ``record`` held 1.2's
       figures. Every timing, layout, function and logic check passed.
     - 01:58 to 03:30
   * - ``dfea_top`` release (``--release``)
     - ``SIGNOFF PASS dfea_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``, with ``lock``, ``levels``, ``goals`` 5 of 5 and
       ``record`` 18 of 18
     - 03:24 to 04:46

``make handoff HANDOFF_UPSTREAM=as-built`` then wrote both levels' views
into ``build/handoff/``; its check passed at both levels (``release 1.3, 12
files, none empty, all as MANIFEST.txt lists them``), and the manifests name
the two release runs.

Figures
-------

Release 1.2's figures (clean-signoff-5) in brackets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - dfea_part
     - dfea_top
   * - worst setup, SS, func and mbist
     - +33.3 ps (+70.1 at 0.952 ns)
     - +10.6 ps (+14.5)
   * - worst hold, FF
     - +7.7 ps (+12.5)
     - +3.2 ps in shift, +15.9 ps in func (+14.7)
   * - setup, shift, SS
     - +4,563.5 ps
     - +217.6 ps (flat)
   * - clock-pin slew at TT (target 54 ps)
     - 22.7 ps (23.6)
     - 29.8 ps (28.7)
   * - port registers from the mean arrival, SS (45.5 ps)
     - 22.6 ps
     - 21.4 ps
   * - power on the workload, TT (goal 30.36 / 251.4 mW)
     - 28.64 mW (27.41)
     - 233.57 mW (223.29): 4.435 mW of its own cells and eight
       partitions
   * - energy per core cycle on the workload
     - 26.04 pJ (26.10)
     - 212.3 pJ for the engine (212.6)
   * - cells placed
     - 28,616 (28,987)
     - 29,155 (28,902)
   * - spare groups, cells, area, largest distance to a group
     - 15, 210, 24.9 um2, 27.4 um
     - 50, 700, 83.1 um2, 34.2 um

The energy per cycle is the workload's energy over its cycles: the
partition's 243.72 nJ over 8,509.4 ns at 0.909 ns (9,361 cycles), against
244.04 nJ over 8,902.2 ns at 0.952 ns (9,351 cycles) in 1.2. The power rises
with the clock, by 4.5%, and the energy per cycle stays within 0.3%.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and parasitics, every mode at
SS and FF: PASS.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold FF
   * - func, mbist
     - +10.8 ps
     - +12.0 ps
   * - shift
     - +217.6 ps
     - +3.1 ps

Insertion delay at the PHY port registers 562.5 ps at SS (limit 595 ps) and
418.6 ps at FF. Skew across the partitions 14.7 ps at SS and 14.3 ps at FF
(limit 100 ps).

SLVT share
----------

``make slvt-share``: 2.06% of all cells (2.24% in 1.2), against 28%. The
partition has 1.44% (1.86%) and the top's own cells 6.96% (5.29%). The
faster clock cost the top 502 more SLVT cells (2,030 against 1,528), mostly
in the repair of the long strip paths and the ECO; the partition, whose
slack at 1,100 MHz stayed above 20 ps, came out with fewer.

Scan
----

``make scan-shift`` shifts through every chain of both final netlists: 8
chains of 595 and 596 flops in the partition (all 4,765 registers) and 68
at the top (595 to 937 flops). Off the chains, as the architecture's test
section has them:

.. list-table::
   :header-rows: 1

   * - kind
     - registers
     - reason
   * - TAP state, instruction and IR shift
     - 12
     - run on ``tck``, reset by ``trst_n``, control the test itself
   * - TAP data registers (``BIST_STATUS`` and ``BIST_CTRL`` shift), ``tdo``
       and ``bist_run``
     - 53
     - as above
   * - TAP's BIST status synchronizers
     - 4
     - as above, and a synchronizer
   * - reset synchronizers of the core and APB domains
     - 4
     - reset synchronizers
   * - spare flops (two in each group)
     - 100 and 30
     - spares, tied, no design state

Own checks
----------

Each ran in the working tree on the sign-off outputs above. The checks that
read the top's power and IR files (idle power, IR maps, IR corners) took them
from the top's release run, since the normal run lost those checks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - flat timing
     - PASS, every mode at SS and FF (above)
   * - SLVT share
     - PASS, 2.06%
   * - scan shift
     - PASS, 8 and 68 chains
   * - four-state reset
     - PASS on the RTL of both levels and both final netlists
   * - BIST on the final netlists
     - PASS: partition 4 runs naming its banks, top 2 runs naming
       ``u_part_1`` and ``u_part_6`` and their banks
   * - BIST stopped in its report
     - PASS
   * - IR maps at 1.25 times peak (TT)
     - PASS: partition 0.341% VDD, 0.288% VSS (share 0.5%); top 0.647% and
       0.807% (share 2.5%); the two added, 0.988% VDD and 1.095% VSS,
       against 3%
   * - IR at every corner
     - PASS: worst 1.251% VSS at SS against 3%, each bank topped up to
       3.14 mW at peak; partition at most 0.366% (SS VDD) of its 0.5%, top at
       most 0.945% (SS VSS) of its 2.5%; the typical solve equals sign-off's
       drop within 0.03%
   * - idle power from reset (TT)
     - PASS: partition 3.647 mW (limit 5.0), engine 32.079 mW, 16.0% of
       1.1's 200.771 mW (limit 25%)
   * - idle power after a window, a pass, a BIST run and APB traffic
     - PASS: partition 3.649 mW, engine 32.092 mW (16.0%); no clock net
       behind a gate toggles at either level (0 of 149, 0 of 1,367)
   * - ingress power with the PHY inputs toggling outside a window
     - partition 5.707 mW (+2.059), engine 49.987 mW (+17.908), 24.9% of
       1.1's figure; every gate stays closed. No limit binds this figure.
   * - clock enables
     - PASS on the RTL of both levels
   * - code steps
     - PASS on the RTL of the partition
   * - spare report
     - PASS at both levels, at every stage from global placement to the
       final DEF
   * - spare trial
     - PASS on the release partition: one NAND2 rebuilt from a spare by
       wiring alone, sign-off ``frozen`` 5 of 5 with ``base_layers``
       (``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
       nets_rerouted=4``)
   * - abstracts against 1.2
     - PASS at both levels (``make abstracts`` against the 1.2 worktree's
       partition view and top hand-off abstract): outline, class, pin set
       (1,273 and 8,604 pins), pin order and every pin's shapes;
       ``abstracts-bad`` fails on a pin moved by one track

``make -k`` of the bad cases (flat timing twice, SLVT, scan shift,
four-state reset, IR map, BIST netlist, BIST abort twice, clock enables,
code steps, spare report, idle power after activity and under PHY traffic)
ended with exit 0: each check failed on its bad input with the failure it
must report. ``ir-corners-bad`` failed as it must too. ``idle-power-bad`` was not run:
it reads release 1.1's sign-off outputs, which ``make release-1.1``
rebuilds, and that was not run for this release.

Release 1.2 rebuilt
-------------------

``make release-1.2`` checked out commit 04b4e55 in a worktree and ran its
own ``make signoff`` there, at 1,050 MHz::

    release 1.2: commit 04b4e55, started 2026-12-26T23:40:37Z, ended 2026-12-27T03:53:21Z, make signoff exit 0
    release 1.2 dfea_part: SIGNOFF PASS; not passed: none
    release 1.2 dfea_top: SIGNOFF PASS; not passed: none

Both levels' final DEFs equal, byte for byte, those of 1.2's release run
clean-signoff-5. ``lock`` is not applicable beside a worktree.

What was not run or stays open
------------------------------

* No ``make signoff`` in a fresh clone for this release (above).
* The top's normal sign-off run could not run ``power``, ``ir`` and
  ``levels``; they passed in its release run.
* Hold margins at the top are thin: +3.2 ps at sign-off and +3.1 ps flat,
  in mode ``shift`` at FF.
* The bank views are typical-only, so the bank paths at SS and FF, bank
  power and IR are estimates. The bank derate at which the flush loop and
  the BIST compare paths reach zero slack was not computed (review W4).
* Sign-off's mutation check leaves survivors at the top (5, 8, 91, 92, 93,
  101) and in the partition (23, 96, 97, 99), within its bars. Our own
  benches catch 23, 91, 93, 96 and 97; 99 only with a window against the
  interface's rules; 5, 8, 92 and 101 are not proved.
* The CI trial of commit 98f1276 passed ``make test`` in a fresh clone with
  an empty home in 1,725 s, with the apt step run; a trial of 9f7555d had
  failed on the spare flops in the placement timing report, which 98f1276
  mends.
