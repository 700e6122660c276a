Release 1.3.1 (clean-signoff-6)
===============================

Release 1.3.1 is release 1.3 signed off by one ``make signoff`` from a fresh
clone. The design, pins, outlines, constraints and the 0.909 ns core period
are those of 1.3, and the layouts repeat run l13-9 (its DEFs byte for byte). It adds
tests and analyses for 1.3's open items: own tests for the
survivors of sign-off's mutation check, the bank derate at zero slack
(review case W4), the ECO's correlation with sign-off, every bad case in
``make own-checks-bad``, a faster ``make test`` and ``make release-1.3``.

Clean run
---------

One ``make signoff THREADS=12`` in a fresh clone of commit 0713bc6 at
``/work/clean131``, beside the locked files, with ``build/`` a link to an
empty folder::

    start 2026-12-27T06:16:38Z commit 0713bc6
    end 2026-12-27T08:26:10Z make signoff exit 0

Twelve threads is the thread count of l13-9's top flow. The partition was
built at 8 threads in l13-9, but its layout does not depend on the thread
count: a partition built at 8 and one at 12, each from a fresh clone of
45a1a4a, gave the same DEF as l13-9. Nothing else wrote into the clone while
the run went on. Both final DEFs equal l13-9's byte for byte. The GDS files
differ only in the library and structure dates that the stream writer
stamps: with those fields zeroed, every record of both levels' GDS equals
l13-9's (4,399,413 and 13,301,184 records).

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16)
     - equal to l13-9
   * - ``dfea_part.def``
     - ``c0ce5ce748c9de12``
     - yes
   * - ``dfea_top.def``
     - ``e31752b6169ea049``
     - yes

It took 2 h 10 min. The run's own lines:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - run
     - verdict
     - time (UTC)
   * - ``dfea_part`` (``build/signoff/dfea_part``)
     - ``SIGNOFF PASS dfea_part: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, with ``lock`` 3 of 3, ``equiv``, ``rtl``,
       ``goals`` 3 of 3 and ``record`` 15 of 15
     - 06:30 to 06:39
   * - ``dfea_top`` (``build/signoff/dfea_top``)
     - ``SIGNOFF PASS dfea_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``, with ``lock`` 3 of 3, ``equiv``, ``rtl``,
       ``levels`` 1 of 1, ``goals`` 5 of 5 and ``record`` 18 of 18
     - 06:39 to 07:33
   * - own checks (``make -k own-checks``)
     - every check PASS (below)
     - 07:33 to 08:26

Release runs
------------

On the clone's outputs, beside the locked files, each level with the
release bars into a folder of its own outside the clone, so that nothing
wrote into the clone while the clean run went on::

    signoff run signoff/dfea_part.toml --release -j 3 --out /var/cache/alton-dfea/rel131/dfea_part.release
    signoff run signoff/dfea_top.toml --release -j 8 --out /var/cache/alton-dfea/rel131/dfea_top.release

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - level
     - verdict
     - time (UTC)
   * - ``dfea_part``
     - ``SIGNOFF PASS dfea_part: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, with ``lock`` 3 of 3, ``equiv``, ``rtl``,
       ``goals`` 3 of 3 and ``record`` 15 of 15
     - 06:21 to 06:49, beside the clean run's layouts and partition
       sign-off
   * - ``dfea_top``
     - ``SIGNOFF PASS dfea_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``, with ``lock`` 3 of 3, ``equiv``, ``rtl``,
       ``levels`` 1 of 1, ``goals`` 5 of 5 and ``record`` 18 of 18
     - 07:37 to 08:52, beside the clean run's own checks

Both release runs give the same worst slacks as the clean run. The check
lines of all four runs are in ``runs/release-1.3.1-signoff.txt``.

Hand-off
--------

Once ``make signoff`` and the bad cases had ended, the clone's
``build/signoff/dfea_part.release`` and ``dfea_top.release`` were made links
to the two release runs' folders, and ``make handoff HANDOFF_UPSTREAM=as-built
THREADS=8`` wrote both levels' views (08:52 to 08:54 UTC)::

    PASS handoff dfea_part: release 1.3, 12 files, none empty, all as MANIFEST.txt lists them
    PASS handoff dfea_top: release 1.3, 12 files, none empty, all as MANIFEST.txt lists them

Each ``MANIFEST.txt`` names commit 0713bc6 with a clean work tree and its
level's release run (``SIGNOFF PASS, release run (--release)``) with the
hashes that it judged. The manifests state release 1.3, the design release
that 1.3.1 signs off again; ``make handoff`` takes 1.3 as its release.

Pictures
--------

``doc/images/dfea_part.png``, ``dfea_top.png`` and ``dfea_top_clock.png``
were drawn again from the clean run's GDS and DEF (``scripts/layout_image.py``
and ``make clock-image CLOCK_IMAGE_DEF=...``). They equal the committed
pictures of l13-9 byte for byte.

Figures
-------

Every figure below is from clean-signoff-6. Each equals 1.3's figure from
its working-tree runs (runs/release-1.3.rst), which timed the same layouts,
so that column is left out; 1.2's (clean-signoff-5) stand in brackets where
1.3 gave them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - sign-off, worst slack
     - dfea_part
     - dfea_top
   * - setup, func and mbist, SS / FF
     - +33.3 / +286.3 ps
     - +10.6 / +155.4 ps
   * - hold, func and mbist, SS / FF
     - +31.2 / +7.7 ps
     - +47.2 / +15.9 ps
   * - setup, shift, SS / FF
     - +4,563.5 / +4,998.6 ps
     - +268.1 / +354.3 ps
   * - hold, shift, SS / FF
     - +31.2 / +7.7 ps
     - +47.2 / +3.2 ps
   * - clock-pin slew at TT (target 54 ps)
     - 22.7 ps
     - 29.8 ps
   * - power on the workload, TT (goal 30.36 / 251.4 mW)
     - 28.64 mW (27.41)
     - 233.57 mW (223.29)
   * - static IR drop in sign-off (its own sources)
     - 0.273% (1.91 mV)
     - 0.645% (4.52 mV)
   * - cells placed
     - 28,616
     - 29,155

Flat timing (``make flat-timing``, both netlists linked at the top):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func, mbist
     - +10.8 ps
     - +44.1 ps
     - +155.3 ps
     - +12.0 ps
   * - shift
     - +217.6 ps
     - +43.7 ps
     - +322.9 ps
     - +3.1 ps

Insertion delay at the PHY port registers 562.5 ps at SS (limit 595 ps) and
418.6 ps at FF; skew across the partitions 14.7 ps at SS and 14.3 ps at FF
(limit 100 ps).



Own checks
----------

Each ran in ``make signoff`` of clean-signoff-6, on its sign-off outputs.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - flat timing
     - PASS, every mode at SS and FF (above)
   * - SLVT share
     - PASS, 2.06% of all cells (28% allowed); partition 1.44%, top's own
       6.96%
   * - scan shift
     - PASS, 8 chains in the partition and 68 at the top
   * - four-state reset
     - PASS on the RTL and final netlist of both levels
   * - IR maps and IR at every corner, 1.25 times peak, banks at 3.14 mW
     - PASS: worst 1.251% VSS at SS against 3%; the typical solve equals
       sign-off's drop within 0.03%
   * - BIST on the final netlists
     - PASS: partition 4 runs naming their banks, top 2 runs naming
       ``u_part_1`` and ``u_part_6`` and their banks
   * - BIST stopped in its report
     - PASS
   * - idle power from reset, TT
     - PASS: partition 3.647 mW (limit 5.0), engine 32.079 mW, 16.0% of
       1.1's 200.771 mW (limit 25%)
   * - idle power after activity
     - PASS: engine 32.092 mW (16.0%); no clock net behind a gate toggles (0
       of 149, 0 of 1,367)
   * - ingress power under PHY traffic
     - partition 5.707 mW, engine 49.987 mW (24.9%); no limit binds it
   * - clock enables, code steps
     - PASS
   * - spare report
     - PASS at both levels, every stage from global placement to the final
       DEF
   * - TAP mutant proof
     - PASS: unmutated and mutant 5 TAP netlists proved equal to the RTL
   * - sweeps around a SWEEP write
     - PASS
   * - bank derate at zero slack
     - the table below, equal to bank-derate-1's
   * - ECO correlation
     - the tables below, equal to eco-correlation-1's

Bad cases
~~~~~~~~~

``make -k own-checks-bad`` ran in the clone once ``make signoff`` had ended
(08:26 to 08:31 UTC) and exited 0: every check failed on its bad input with
the failure it must report.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - failure seen
   * - ``flat-timing-bad`` (two cases)
     - hold -17.3 ps on ``mc_req_step[2]`` with the early request step;
       skew 147.5 ps over 100 ps with a late partition clock
   * - ``slvt-share-bad``
     - ``FAIL dfea_part: SLVT share 97.42% over 28.0%``
   * - ``scan-shift-bad``
     - ``SCAN SHIFT FAIL: 29 mismatches``
   * - ``reset-x-bad``
     - ``RESET X FAIL: 25 unknown control outputs in 3490 checks``
   * - ``ir-map-bad``, ``ir-corners-bad``
     - ``FAIL dfea_part VDD: 0.536%``; ``FAIL TT dfea_top VDD: 4.273%``
       and the mismatch with sign-off's drop
   * - ``bist-netlist-bad``
     - bank 2 not named at both levels
   * - ``bist-abort-bad`` (four cases)
     - flags after the fall, flags kept, and the top's mutants 9 and 100:
       ``bist_done rose 2564 edges after bist_run`` and ``2565 edges``
   * - ``idle-power-bad``
     - ``FAIL dfea_part: 188 of 207 clock nets without activity from the
       simulation``, on the release's own dump
   * - ``idle-power-activity-bad``, ``idle-power-ingress-bad``
     - partition 8.611 mW with 90 gated clock nets toggling; 325 PHY input
       bits that never toggle
   * - ``clock-enables-bad`` (seven cases)
     - each with its named failure
   * - ``code-steps-bad``
     - ``CODE STEP FAIL 721 errors``
   * - ``spare-report-bad``
     - ``spares: FAIL`` for each case
   * - ``tap-mutant-proof-bad``
     - the Update-DR compare with bit 1 inverted is found unequal
   * - ``sweep-crossing-bad``
     - ``SWEEP CROSSING FAIL 33 errors``, a sweep that ran with the earlier
       SWEEP value
   * - ``bank-derate-bad``
     - a bank cell that matches nothing; a class with no path
   * - ``eco-correlation-bad``
     - an endpoint that is not in the layout

``make sweep-crossing-mutant``, the listed miss, was run in the clone too
and fails as recorded: ``the check passed a bad input``.

Survivors of the mutation check
-------------------------------

Sign-off's mutation check passes its bars at both levels in clean-signoff-6:
partition 29 of 30 caught (96.7%, bar 85%) and 17 of 20 control mutants (85%,
bar 70%); top 28 of 30 (93.3%) and 16 of 20 (80%). The survivors are those of
1.3: partition 23, 96, 97 and 99, top 5, 9, 91, 92, 93 and 100. Its
survivors, and the test of our own for each, are below. A case script makes
the mutation on a copy of one RTL file, in every instance of its module,
where the mutation check changed one instance. The draw numbers the same
mutation differently from run to run: the top's 9 and 100 of clean-signoff-6
and of 1.3's release run are 8 and 101 of 1.3's working-tree run and of the
review's list, so the table names the change too.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - survivor
     - change
     - test
     - outcome
   * - top 5
     - ``tap_ctrl``: bit 0 of the Update-DR compare inverted, so it matches
       Select-IR's code
     - ``make tap-mutant-proof``: the mutant rebuilt from the RTL with the
       mutation check's passes and proved equal to the RTL, registers paired
       (mutant-proofs-1)
     - proved equivalent; a second bit of the same compare is found unequal
       (``tap-mutant-proof-bad``)
   * - top 9 (8)
     - partition 2 moves to its bank clear after a finished BIST run
       without starting it
     - ``make bist-abort`` on the partition, case ``bist_clear_skipped``:
       the interface's 2,560 + 256 cycles from ``bist_run`` to
       ``bist_done``
     - caught: ``bist_done rose 2564 edges after bist_run``
   * - top 100 (101)
     - partition 6 flags its last read two cycles into the last element
     - ``make bist-abort``, case ``bist_last_element_short``
     - caught: ``bist_done rose 2565 edges after bist_run``
   * - top 92
     - ``apb_core_link``: ``sweep_last`` loads the held value in every cycle
       but the capture
     - ``make sweep-crossing``: sweeps aimed at a crossing SWEEP write
       (sweep-crossing-1)
     - not caught, a listed miss (``make sweep-crossing-mutant`` fails).
       No legal stimulus shows it: the sequencer holds every command until
       the settings have arrived. The equivalence checker cannot be given
       the clock ratio and handshake that this rests on, so no proof was
       tried
   * - part 99
     - ``corr_active_q`` stuck at 0 (the corr gates lose their cycle of
       tail)
     - ``make clock-enables`` catches it only with a window opened during
       the bank clear, which the interface does not allow; an equivalence
       proof without input rules was tried (mutant-proofs-1)
     - not proved: the equivalence checker ended undecided after 491 s and
       takes no rule over a sequence of inputs. Listed with that reason
   * - top 91, 93; part 23, 96, 97
     - enable and code-step survivors of 1.3
     - ``make clock-enables``, ``make code-steps``
     - caught, as in 1.3 (runs/clock-enables-1.rst, runs/code-steps-1.rst)

1.3's README listed the partition's mutant 99 among the top's survivors; the
top's draw has no survivor 99.

Bank derate at zero slack
-------------------------

``make bank-derate`` gives the factor on the bank's typical view at which
each class of bank paths reaches zero slack, from the partition's sign-off
database, parasitics and libraries, confirmed by timing the class again at
that factor (residual within 0.01 ps). In clean-signoff-6 it gave the table
of run bank-derate-1 to the last digit. ``func`` and ``mbist`` give the same
figures.

.. list-table::
   :header-rows: 1

   * - class
     - check
     - slack
     - bank figure
     - derate at zero slack
   * - flush read (bank to ``read_q``)
     - setup SS
     - 573.8 ps
     - 218 ps clock to output
     - 3.73
   * - flush write (``sum_q`` and clear to ``wd_in``)
     - setup SS
     - 244.9 ps
     - 50 ps setup
     - 5.90
   * - bank write (address, enable, data)
     - setup SS
     - 163.5 ps
     - 50 ps setup
     - 4.27
   * - BIST compare (bank to ``mismatch``)
     - setup SS
     - 239.6 ps
     - 218 ps clock to output
     - 2.20
   * - flush read
     - hold FF
     - 164.9 ps
     - 218 ps
     - 0.14
   * - BIST compare
     - hold FF
     - 210.4 ps
     - 218 ps
     - none (holds with no bank delay)
   * - flush write and bank write
     - hold FF
     - 26.4 ps
     - 50 ps hold
     - 1.53

The flush loop is registered at ``read_q``, so its read-add-write path is
these two bank paths and an adder stage between registers that holds the
partition's worst path (+33.3 ps) and depends on no bank figure. The bank's
own hold check is the closest: it may grow by 53% before the flush's write
data misses it, and sign-off's 10% bank derate covers the bank's delays,
not its checks.

Timer correlation
-----------------

``make eco-correlation`` times the final top layout with the ECO's own
set-up (both corners, its extraction, the SDC between two
readings of the SPEF) and compares it with sign-off's ``sta.tsv`` on the 20
worst setup endpoints of ``func`` at SS and the 20 worst hold endpoints of
``shift`` at FF. Its figures in clean-signoff-6 equal those of run
eco-correlation-1, which has the table of all 40 endpoints.

.. list-table::
   :header-rows: 1

   * - set
     - ECO minus sign-off, mean
     - range
   * - setup, func, SS
     - +0.66 ps
     - +0.11 to +0.86 ps
   * - hold, shift, FF
     - -0.28 ps
     - -0.33 to -0.20 ps

One factor at a time, on the same endpoints:

.. list-table::
   :header-rows: 1

   * - factor
     - setup mean / worst
     - hold mean / worst
   * - extraction: sign-off's SPEF of the corner
     - 0.00 / 0.00 ps
     - 0.00 / 0.00 ps
   * - extraction: the SPEF of the ECO's last round
     - 2.22 / 16.80 ps
     - 0.26 / 0.58 ps
   * - libraries: one corner loaded
     - 0.11 / 0.12 ps
     - 0.42 / 0.42 ps
   * - derate (the SDC's 0.95 and 1.05 taken out)
     - 65.24 / 73.23 ps
     - 58.31 / 69.25 ps
   * - pessimism removal off
     - 0.00 / 0.00 ps
     - 0.00 / 0.00 ps

Sign-off applies no derate of its own, and both sides read the SDC's, so
the derate row only shows its weight. The set-up itself agrees with sign-off
within 1 ps. The gap that the 35 ps margin was set for is the ECO's last
report: each round extracts once, before its repair, and judges the repair
on that SPEF, though the router then rewires the nets that it touched. On
the last round's SPEF ``u_mc_if.end_read_ptr[1]`` reads +27.5 ps, against
+10.7 ps on a fresh extraction and +10.6 ps at sign-off. The cause is
therefore extraction, in the sense of stale parasitics, and not the derate,
pessimism removal or the corner's libraries. The comment in the top's flow
configuration that puts the gap down to the second corner's reference
register is not borne out; the margin stays.

Margins derived as the worst ECO-minus-sign-off difference plus 5 ps for
endpoints outside the sets: setup 21.9 ps on the last round's SPEF (35 ps
set), hold 5.4 ps (15 ps set). Both set margins are supported.

Continuous integration
----------------------

.. list-table::
   :header-rows: 1

   * - trial
     - make test
     - top's ``mutants`` check
   * - 1.2's last trial
     - 1,151 s
     - 701 s
   * - 1.3, commit 98f1276
     - 1,725 s
     - 1,032 s
   * - 1.3.1, commit 252f0c0
     - 1,183 s
     - 1,179 s
   * - 1.3.1, commit a20bc8a
     - 924 s
     - 921 s

In 1.3's trial the four steps of ``make test`` ran one after another, and the
top's ``mutants`` check alone took 1,032 s. That trial ran while the top's
sign-off of 1.3 used eight jobs on the same machine, which is most of the
growth over 1.2's 701 s; the draw has the same 50 mutants. ``make test`` now
runs three strands side by side: the partition's function checks (3 jobs),
the top's (10 jobs), and the partition's flow followed by the top's early
checks (4 threads). No check was dropped or shortened. The trial of 252f0c0
ran in a fresh clone with an emptied environment and the apt step, beside
runs of our own checks, and took 1,183 s, set by the top's function checks.
The trial of a20bc8a, the release record's commit, ran the same way on an
otherwise idle machine and passed in 924 s.



What stays open
---------------

* Mutant 92 of the top has no test that catches it, and no legal stimulus
  shows it (above). It stays a listed miss.
* The partition's mutant 99 is caught only by a window that the interface
  does not allow, and the equivalence checker cannot decide it.
* The ECO judges its last repair on the SPEF that it extracted before that
  repair. Its final report therefore reads up to 17 ps better than
  sign-off; the 35 ps margin covers that. The comment in the top's flow
  configuration that gives the second corner as the reason is wrong and was
  left as it is, since a change to the flow's files would start the top's
  flow again.
* Hold stays thin at the top: +3.2 ps at sign-off and +3.1 ps flat, in
  ``shift`` at FF.
* The bank views are typical-only; the bank's hold check at FF may grow only
  53% before the flush's write data misses it, and sign-off's bank derate
  does not cover the checks.
* The correlation covers ``func`` setup at SS and ``shift`` hold at FF on 20
  endpoints each, all from input ports, so pessimism removal was not
  exercised on register-to-register paths.
* ``make release-1.3`` was not run.

