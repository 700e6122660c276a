Release 1.1 (release-1.1)
=========================

Release 1.1 gives the failing bank, not only the partition, in the TAP's
``BIST_STATUS`` (interface specification, section TAP), the weakness listed
in the README of release 1.0. It is an ECO on the routed 1.0 layouts
(part-route-5, top-route-25), with spare cells for the next change, and it
closes five findings of the review of 1.0.

Clean run (clean-signoff-3)
---------------------------

``make signoff THREADS=10`` ran in a fresh clone at ``/work/release11``,
beside the locked limits, where ``lock`` is judged. Its first step
(``make layouts-1.0``) had been run in the same clone at commit 654b5c2,
and ``make signoff`` at commit ea9bd00 went on from those stamps: the 1.0
sources are the same in both commits, so no 1.0 stage was redone. The 1.0
layouts it built equal release 1.0's (``cmp`` of both levels'
``6_final.def`` against the release-1.0 clone). Before the top's sign-off
began, ``runs/signoff.csv`` was brought to commit 62cb360, which records the
top's 1.1 figures; nothing else changed.

Both levels passed, every check run. Verdicts::

    SIGNOFF PASS dfea_part: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dfea_top: 31 passed; not applicable: antenna, rebuilt, faults

``lock``, ``frozen``, ``equiv``, ``rtl``, ``goals`` (partition 4 of 4, top
6 of 6), ``record`` (15 and 18 items) and at the top ``levels`` passed. The
top's run took 46 minutes at ``-j 10``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - ``dfea_part``
     - ``dfea_top``
   * - setup, SS (func, mbist / shift)
     - +90.8 / +4,427.9 ps
     - +19.5 / +121.0 ps
   * - hold, FF (every mode)
     - +8.5 ps
     - +13.2 ps
   * - IR drop at peak (TT), VDD / VSS
     - 0.25% / 0.23%
     - 0.62% / 0.65%
   * - clock-pin slew at TT (limit 60 ps)
     - 24.6 ps
     - 57.9 ps
   * - power at peak (TT)
     - 30.36 mW
     - 251.4 mW (eight partitions at 30.36 mW each)
   * - cells placed
     - 28,920 (24,967 after synthesis)
     - 26,927 (8,685 after synthesis)

The own checks of ``make signoff`` on the 1.1 layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing, every mode at SS and FF
     - PASS; setup +19.9 ps, hold +14.0 ps; insertion delay 578.7 ps at SS
       (434.8 ps at FF) against 595 ps; skew across partitions 32.9 ps at SS
       and 33.5 ps at FF against 100 ps
   * - SLVT share
     - PASS; 2.22% partition, 5.04% top's own cells, 2.51% of all 258,287
       cells, against 28%
   * - scan shift
     - PASS; 8 chains, 659 shifts; 68 chains, 981 shifts (lengths of 1.0)
   * - four-state reset, RTL and netlists of both levels
     - PASS; 1,426 and 3,445 checks
   * - IR maps and IR at SS, TT and FF
     - PASS; at 1.25 times peak, both levels added, the worst rail is VSS at SS
       with 1.188% against 3% (VDD 1.093%); TT 1.090% / 1.097%, FF 1.166% /
       1.147%. The partition's own share is at most 0.343% (FF VDD) against
       0.5%
   * - BIST on the final netlists
     - PASS; the partition in four runs (banks 0, 2 and 4; 1 and 2; 3 and 4;
       none), the top in two (banks 0, 1 and 3 of partition 1 with banks 2
       and 4 of partition 6, then none), each run 2,820 core cycles from
       ``bist_run`` to ``bist_done``; the top read ``BIST_STATUS`` as
       ``02800000b0217`` and then ``0000000000003``

Release runs (release-1.1)
--------------------------

In the same clone, each level with the release bars, into a folder of its
own::

    signoff run eco/signoff/dfea_part.toml --release -j 4 --out build/signoff/dfea_part.release
    signoff run eco/signoff/dfea_top.toml --release -j 10 --out build/signoff/dfea_top.release

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - level
     - verdict
     - time
   * - ``dfea_part``
     - ``SIGNOFF PASS dfea_part: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``, with ``lock`` 2 of 2
     - 15 min
   * - ``dfea_top``
     - ``SIGNOFF PASS dfea_top: 31 passed; not applicable: antenna,
       rebuilt, faults``, with ``lock`` 2 of 2, ``frozen`` 7 of 7,
       ``record`` 18 of 18, ``goals`` 6 of 6 and ``levels`` 1 of 1
     - 58 min, beside the own checks

``lock`` was judged in both, against the locked limits beside the clone.
The partition's release run started when its normal run had ended, and the
top's when the top's normal run had ended, while ``make signoff`` went on
with the own checks.

``make handoff HANDOFF_UPSTREAM=as-built`` then wrote the hand-off views of
both levels from the 1.1 layouts, and each ``MANIFEST.txt`` names its level's
passing release run (``SIGNOFF PASS, release run (--release)``) and the
hashes that run judged. ``make handoff-bad`` and ``make path-excerpts-bad``
failed on their bad inputs as they must.

ECO
---

The ECO (``make eco-layouts``) starts from the routed 1.0 databases, which
make rebuilds from the 1.0 sources. Its figures, from sign-off's frozen
check against the 1.0 DEF, in clean-signoff-3 (sign-off counts a net as
routed again wherever its wires changed, so the top's count includes the
1.0 nets that the router moved aside):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``dfea_part``
     - ``dfea_top``
   * - cells added (patch, repair, spares)
     - 197 (41, 0, 156)
     - 1,577 (514, 439, 624)
   * - cells removed
     - 6
     - 91
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 109
     - 3,993

The partition's patch is small: the bank flags' cone and the ``bist_fail``
pin register's (2 registers changed, 4 new, 37 new gates, 6 gates removed).
The top's is not. Its 40 new flag registers, 48 collector registers and 40
new ``BIST_STATUS`` bits span the strip, from each partition's north pins to
the TAP beside the die's centre, where the clock root and the middle channel
already fill M4 and M6. Four things were needed there, each found by a run:

* Placed by the mean of their neighbours, the new fail registers stayed
  beside their partitions, and their enable missed setup by 2.3 ns at SS,
  with 600 pins over their slew limit. The new cells are now placed by
  global placement around the locked 1.0 cells, with the 32 new fail
  registers held beside the done register.
* Packed beside routed cells, the new cells left pins that the router could
  not reach (781 violations that it could not clear). They now keep three
  free sites on each side.
* Five repair rounds (func, shift, func, func, func) size and buffer the
  ECO's own paths on extracted wires, with every 1.0 cell dont_touch and
  locked. The router's way for the new wires slowed a few 1.0 gather and
  update paths by up to 38 ps and took four pins over their slew limit, so
  the last three rounds also release the 1.0 nets of paths under 35 ps and
  of pins within a tenth of their slew limit, for buffering only.
* A new register chosen a clock leaf by its nearest register took sinks
  40 um away (44 clock pins over 60 ps). It now joins the leaf with the
  nearest buffer, three new sinks a leaf at most, and the TAP, whose two
  leaves were too few for 40 new registers, got 12 new leaf buffers, copies
  of its own on the same input.

Sign-off's equivalence then found that the top's any-fail bit
(``u_tap_ctrl.dr_shift[2]``) had kept its 1.0 cone: no random pattern had
met the case of a new flag set with the eight old ones clear. The patch now
also takes a cone as changed where it reads other inputs than before,
inside the changed units.

Every cell that the ECO added, removed or resized is listed in
``runs/eco-changes-1.1.txt``, written by ``make eco-changes`` from the
clean run's ECO report and repair logs. No 1.0 cell moved or changed size
(goals ``cells_moved`` and ``cells_resized`` at 0 at both levels).

Spare cells
-----------

Each level got spare groups of 13 RVT cells (two ``DFFHQNx1``, two each of
``NAND2x1`` and ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, two
``INVx2``, ``BUFx4``) and a ``TIELOx1`` that ties their inputs, on a grid
over the logic (design plan, section Spare cells):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``make eco-layouts``)
     - ``dfea_part``
     - ``dfea_top``
   * - groups, cells
     - 12, 156
     - 48, 624
   * - area
     - 19.4 um2
     - 77.7 um2
   * - largest distance from a logic cell to a group's centre
     - 28.2 um
     - 38.5 um

``make spare-trial`` took the first NAND2 of the partition's patch
(``eco_7``) and rebuilt it from the nearest spare NAND2 (``spare_10_3``,
13.6 um away) by wiring alone: the spare took the gate's three nets and the
gate's inputs went to the spare's tie net. Sign-off's frozen check, with
``base_layers`` kept, against the 1.1 partition
(``eco/signoff/spare_trial/dfea_part.toml``, ``--only frozen``, its own
``--out``)::

    PASS  frozen       5 of 5 items passed, 52 s
            pass base_layers: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The trial ran on the partition only, and no timing or sign-off but
``frozen`` was run on it.

Worst paths
-----------

``make path-excerpts`` on the release runs and the flat timing check of
clean-signoff-3; each line is start point, end point and slack.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - level, mode, corner, check
     - slack
     - from, to
   * - partition func/mbist SS setup
     - +90.8 ps
     - ``u_flush_4.stage_first[2]`` to ``u_flush_4.sum_q[22]``
   * - partition func/mbist FF setup
     - +307.4 ps
     - ``u_ctrl.rst_n`` to ``scan_out[4]``
   * - partition shift SS / FF setup
     - +4,427.9 / +4,933.6 ps
     - ``scan_en`` to ``u_ingress.phy_dec_q[157]``
   * - partition hold, every mode, SS / FF
     - +27.0 / +8.5 ps
     - ``upd_value[3]`` to ``u_codes.upd_value_q[3]``
   * - top func/mbist SS setup
     - +19.5 ps
     - ``mc_req_step[4]`` to ``u_mc_if.req_step_q[4]``
   * - top func/mbist FF setup
     - +204.8 ps
     - ``mc_rsp_ready`` to ``u_mc_if.mc_rsp_status[0]``
   * - top shift SS / FF setup
     - +121.0 / +287.9 ps
     - ``u_tap_ctrl.tdo`` to ``jtag_tdo``
   * - top hold, every mode, SS
     - +47.4 ps
     - ``u_part_3`` (``gth_rsp_valid``) to ``u_gather_xbar.gen_part[3].stage1_valid``
   * - top hold, every mode, FF
     - +13.2 ps
     - ``u_gather_xbar.gen_part[5].stage1_data[50]`` to ``...stage2_data_q[50]``
   * - flat, across a partition boundary, func/mbist SS setup
     - +32.5 ps
     - ``scan_in[31]`` to ``u_part_3/u_codes.upd_value_q[12]`` (SI)
   * - flat, across a partition boundary, FF hold (every mode)
     - +14.0 ps
     - ``u_part_3/u_gather.gth_rsp_valid`` to ``u_gather_xbar.gen_part[3].stage1_valid``

The full excerpts, with the last cells, the arrival and the required time of
each path, are in ``runs/worst-paths-1.1/``. The top's worst setup path in
func at SS is an ``mc_*`` input, whose budget counts from the mean clock
arrival at the registers, and none of the worst paths runs through the
ECO's cells.

Review findings of release 1.0
------------------------------

* The own clock-slew check measured nothing, since no SDC sets a clock-path
  limit. It was removed; sign-off's ``clocks`` check holds every clock pin
  to 60 ps at the typical corner at each level.
* ``--release`` ran with ``lock`` not applicable. The 1.1 release runs ran
  beside the locked limits and judged ``lock``.
* No worst path was in runs/. The section above gives them.
* The IR pictures' colour bar had no values. The scale is now labelled in mV
  and percent of the rail, and the worst point is marked
  (``doc/images/ir_*.png``, from ``make ir-images``).
* The 1.0 manifests named a FAIL verdict. The hand-off now writes each
  manifest from the level's passing ``--release`` report and refuses a
  report that did not judge the files handed off.

Not checked or open
-------------------

* ``make own-checks-bad`` in the clone: every bad case failed as it must
  (flat timing twice, SLVT share, scan shift, IR map, IR corners, BIST on
  the netlists) but one. ``reset-x-bad`` passed its bad input: with the
  TAP's reset of ``tdo`` taken out, the four-state run no longer shows
  ``jtag_tdo`` unknown, in the clone and in the working repository alike.
  That case stays a listed miss; the cause is not found. The four-state
  runs on the RTL and the 1.1 netlists pass.

* No bench run lowers ``bist_run`` inside the five edges of a partition's
  report (review case U3); the behaviour there was read from the RTL only.
* The top bench cannot see the partitions' pins, so a top that set done
  before the last flag arrived would be caught only by a read at that
  moment. The faults planted are stuck read bits, not write, address or
  coupling faults.
* Mutant survivors of the 1.1 runs, none with a catching test: at the top
  5 (``tap_ctrl``, equivalent by reading), 8 and 100 (a partition's BIST
  shortened by 256 cycles, which the top cannot see while the other
  partitions run; the partition bench catches the same change), 91
  (``apb_core_link``); in the partition 21 and 95 (``flush_ctrl``, bank
  reads whose data nothing uses).
* The 124 registers that the ECO added are not on the scan chains.
* Sign-off's figure ``nets_rerouted`` at the top (3,993) counts the 1.0 nets
  that the router moved aside for the ECO's wires. The last three repair
  rounds released 210, 119 and 83 nets of slow 1.0 paths to repair, which
  added 154 cells on them and on the ECO's own nets
  (``runs/eco-changes-1.1.txt``).
* The spare trial was run on the partition only, and only ``frozen`` was
  judged on it.
* The clean run reused the 1.0 layouts that ``make layouts-1.0`` had built
  in the same clone one commit earlier, and ``runs/signoff.csv`` was brought
  up to date before the top's sign-off began (section Clean run).
