Runs
====

One line for each run of the flow that decided something. The bench and
mutant runs are recorded in ``mutants-1.rst`` and ``sizing.rst``. Slack is the
worst at the slow corner over the modes (hold also at the fast corner), in
ps. Each name has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``part-place-1``
     - ``dfea_part``
     - global placement
     - -11.6
     - -11.6
     - +1.0
     - 0 (trial route)
     - not run
     - 6,933 (synthesis)
   * - ``part-cts-1``
     - ``dfea_part``
     - clock tree
     - +23.5
     - 0
     - -8.2 (shift, FF)
     - not run
     - not run
     - 28,676 cells
   * - ``part-cts-2``
     - ``dfea_part``
     - clock tree
     - +44.5
     - 0
     - +10.0
     - not run
     - not run
     - 28,636 cells
   * - ``part-route-1``
     - ``dfea_part``
     - final
     - +46.3
     - 0
     - +2.9 (sign-off)
     - 1 (first route)
     - 0
     - 4,171 (cells)
   * - ``part-route-2``
     - ``dfea_part``
     - final
     - +77.7
     - 0
     - +8.1 (sign-off)
     - 0 (kept routes)
     - 0
     - 4,175 (cells)
   * - ``part-signoff-1``
     - ``dfea_part``
     - sign-off, FAIL (gatesim, ir, record)
     - +77.7
     - 0
     - +8.1
     - 0
     - 0 (36 of 150 windows)
     - 4,175 (cells)
   * - ``part-route-3``
     - ``dfea_part``
     - final, M5 straps at 2.7 um
     - +96.2
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - 4,172 (cells)
   * - ``top-cts-4``
     - ``dfea_top``
     - clock tree
     - -0.1
     - 0
     - +13.9 (func, FF); -719.8 (shift, SS)
     - not run
     - not run
     - 24,100 cells
   * - ``top-route-1``
     - ``dfea_top``
     - final
     - +20.5
     - 0
     - +3.4 (FF); -550 (shift, SS)
     - 0
     - 0
     - 24,275 cells
   * - ``top-signoff-1``
     - ``dfea_top``
     - sign-off, FAIL; stopped in drc
     - -2.5
     - n/a
     - -1.7 (FF); -637 (shift, SS)
     - 0
     - not judged
     - 24,275 cells
   * - ``part-signoff-3``
     - ``dfea_part``
     - sign-off, PASS (RTL with the assertion enable of the top's gatesim)
     - +96.2
     - 0
     - +8.7
     - 0
     - 0
     - 4,172 (cells)
   * - ``top-route-20``
     - ``dfea_top``
     - final, ECO in func, shift, func
     - +8.0
     - 0
     - +4.0 (shift, FF)
     - 0
     - 0
     - 25,111 cells
   * - ``top-signoff-2``
     - ``dfea_top``
     - sign-off, FAIL (slack, electrical); every check ran
     - -7.7
     - n/a
     - -0.2 (shift, FF)
     - 0
     - 0
     - 25,111 cells
   * - ``top-route-21``
     - ``dfea_top``
     - final, ECO at 20 and 15 ps
     - +18.4
     - 0
     - +15.2 (shift, FF)
     - 0
     - 0
     - 24,916 cells
   * - ``top-signoff-3``
     - ``dfea_top``
     - sign-off, FAIL (slack, electrical); stopped after ir
     - -6.7
     - n/a
     - -1.1 (shift, FF)
     - 0
     - not judged
     - 24,916 cells
   * - ``top-trunk-1``
     - ``dfea_top``
     - final, five trunk and H-tree variants in a copy
     - -13.3
     - n/a
     - n/a
     - 0
     - 0
     - 25,756 cells
   * - ``top-route-22``
     - ``dfea_top``
     - final, ECO on OpenROAD's extraction
     - +20.8
     - 0
     - +17.0 (shift, FF)
     - 0
     - 0
     - 26,060 cells
   * - ``top-signoff-4``
     - ``dfea_top``
     - sign-off, PASS
     - +12.2
     - 0
     - +6.6
     - 0
     - 0
     - 26,060 cells
   * - ``clean-signoff-1``
     - both
     - ``make signoff`` from a clean clone; top FAIL on ``record`` alone
     - +12.2
     - 0
     - +6.6
     - 0
     - 0
     - same DEF as the working build
   * - ``bist-netlist-1``
     - both
     - memory BIST on the final netlists, clean and with a stuck bit, 4 of 4 PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final netlists of the working build
   * - ``ir-corners-1``
     - both
     - peak power and IR drop at SS, TT and FF; worst 1.155% (VSS, SS) of 3% at 1.25 times peak
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final netlists of part-signoff-3 and top-signoff-4
   * - ``top-trunk-2``
     - ``dfea_top``
     - clock redesign, four attempts in copies; 584.0 ps at partition 0 in the fourth
     - n/a
     - n/a
     - n/a
     - 1 to 6 (attempts 2 to 4)
     - 0
     - n/a
   * - ``part-route-4``
     - ``dfea_part``
     - final, SLVT clock tree in clusters of 32
     - +85.1
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 28,888 cells
   * - ``top-route-23``
     - ``dfea_top``
     - final, split H-tree nodes, AO22 mux; insertion 623.3 ps
     - +21.9
     - 0
     - +21.1 (FF)
     - 0
     - 0
     - 25,638 cells
   * - ``top-route-24``
     - ``dfea_top``
     - final, trunk and H-tree 27 um up the strip; insertion 563.3 ps
     - +33.6
     - 0
     - +22.2 (FF)
     - 0
     - 0
     - 25,431 cells
   * - ``part-signoff-4``
     - ``dfea_part``
     - sign-off, PASS (part-route-4)
     - +90.7
     - 0
     - +12.1
     - 0
     - 0
     - 28,888 cells
   * - ``top-signoff-5``
     - ``dfea_top``
     - sign-off, PASS (top-route-24)
     - +27.2
     - 0
     - +13.9
     - 0
     - 0
     - 25,431 cells
   * - ``part-ir-1``
     - ``dfea_part``
     - IR drop at SS, TT and FF on part-signoff-4: VSS 0.518% at FF against its 0.5% share; fixed without BUFx24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``part-route-5``
     - ``dfea_part``
     - final, SLVT tree of BUFx12f and BUFx16f (built in clean-signoff-2)
     - +80.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 28,729 cells
   * - ``top-route-25``
     - ``dfea_top``
     - final, M4 and M6 at full global-route capacity (built in clean-signoff-2); insertion 578.5 ps
     - +1.6
     - 0
     - +19.6 (FF)
     - 0
     - 0
     - 25,441 cells
   * - ``clean-signoff-2``
     - both
     - ``make signoff`` from a clean clone; partition PASS, top PASS but ``record`` (figures recorded since); own checks PASS
     - +19.9
     - 0
     - +15.1
     - 0
     - 0
     - 28,729 and 25,441 cells
   * - ``release-1.0``
     - both
     - ``signoff run --release`` in the clean clone, on commit 4ea05f4
     - +19.9
     - 0
     - +15.1
     - 0
     - 0
     - same layouts
   * - ``clean-signoff-3``
     - both
     - release 1.1: ``make signoff`` in a clean clone beside the locked limits, the ECO on the 1.0 layouts; both levels PASS with ``frozen``, ``equiv``, ``rtl``, ``record`` and ``goals``; own checks PASS
     - +19.5
     - 0
     - +13.2
     - 0
     - 0
     - 28,920 and 26,927 cells
   * - ``release-1.1``
     - both
     - ``signoff run --release`` in the same clone, ``lock`` judged
     - +19.5
     - 0
     - +13.2
     - 0
     - 0
     - same layouts
   * - ``idle-power-1``
     - both
     - idle power of release 1.1 from simulated activity: 24.164 mW a partition, 200.771 mW the engine (TT)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clean-signoff-3 layouts
   * - ``part-signoff-3``
     - ``dfea_part``
     - release 1.2 with clock gates (part-route-6): sign-off FAIL on ``record`` alone (1.1's figures); idle 3.53 mW
     - +70.1
     - 0
     - +12.5
     - 0
     - 0
     - 28,987 cells
   * - ``top-cts-12``
     - ``dfea_top``
     - clock tree trials for the 1.2 clock gates (runs/top-cts-12.rst)
     - -739.5
     - -1,008
     - +21.8 (FF)
     - 15 edges (global route)
     - not run
     - 26,632 cells
   * - ``part-signoff-4``
     - ``dfea_part``
     - release 1.2 layout (part-route-6) after the figures were recorded: SIGNOFF PASS
     - +70.1
     - 0
     - +12.5
     - 0
     - 0
     - 28,987 cells
   * - ``top-signoff-7``
     - ``dfea_top``
     - release 1.2 layout (top-route-26): SIGNOFF PASS with ``levels``, ``goals`` and ``record``; own checks PASS (runs/signoff-1.2-1.rst)
     - +14.5
     - 0
     - +14.7
     - 0
     - 0
     - 28,902 cells
   * - ``clean-signoff-4``
     - both
     - ``make signoff`` in a fresh clone of 5b8356b beside the locked files (18:46 to 20:49 UTC, exit 0): both levels PASS, own checks PASS; not the release run, since the power goals came in 04b4e55 (runs/release-1.2.rst)
     - +14.5
     - 0
     - +14.7
     - 0
     - 0
     - layouts of top-signoff-7
   * - ``clean-signoff-5``
     - both
     - release 1.2: ``make signoff`` in a fresh clone of 04b4e55 beside the locked files, 20:52 to 22:45 UTC, exit 0: both levels PASS with ``lock``, ``equiv``, ``rtl``, ``record``, ``goals`` (power at most 1.1's) and ``levels``; own checks PASS, every bad case fails (runs/release-1.2.rst)
     - +14.5
     - 0
     - +14.7
     - 0
     - 0
     - 28,987 and 28,902 cells
   * - ``release-1.2``
     - both
     - ``signoff run --release`` in the same clone, ``lock`` judged: partition PASS (17 min), top PASS (66 min); ``make handoff`` manifests name them
     - +14.5
     - 0
     - +14.7
     - 0
     - 0
     - clean-signoff-5 layouts
   * - ``grade-baseline-1``
     - both, flat
     - release 1.2 layouts (clean-signoff-5) timed at 0.909 ns; failing endpoints by class (runs/grade-baseline-1.rst)
     - -28.3
     - -1,004.0
     - +11.3
     - not run
     - not run
     - 1.2 layouts
   * - ``l13-1``
     - both
     - final of the partition; top ECO round 1 left 369 router violations (runs/top-grade-1.rst)
     - +1.9 (ECO)
     - 0
     - +9.1 (partition)
     - 0
     - 369
     - 28,616 and 31,743 cells
   * - ``l13-2``
     - both
     - spares, ECO hold trim, second gather stage moved: top -169 ps after the tree, ECO route not closed
     - -103.8 (routed)
     - not read
     - +6.5 (partition)
     - 0
     - left
     - 28,616 cells (partition)
   * - ``l13-3``
     - dfea_part
     - partition hold margin 20 ps: global route one track over; stopped
     - not read
     - not read
     - not read
     - 1
     - not run
     - -
   * - ``l13-4``
     - both
     - mc_if queue's read side to placement: top -240 ps after the tree, global route one track over; stopped
     - -240 (tree)
     - not read
     - not read
     - 1
     - not run
     - -
   * - ``l13-5``
     - both
     - 1.2 placement of mc_if with the ECO changes: sign-off slack -3.6 ps (mc_rsp_ready)
     - -3.6 (sign-off)
     - -7.0
     - +10.5
     - 0
     - 0
     - 31,743 cells
   * - ``l13-6``
     - both
     - mc_if response recoded, ECO repair price: sign-off slack -4.6 ps (mc_rsp_ready)
     - -4.6 (sign-off)
     - -4.6
     - +1.9 (shift)
     - 0
     - 0
     - 28,075 cells
   * - ``l13-7``
     - both
     - ECO setup margin 35 ps: setup met (+21.6), hold in shift -6.1 ps on a trimmed scan input
     - +21.6 (sign-off)
     - 0
     - -6.1 (shift, FF)
     - 0
     - 0
     - 29,129 cells
   * - ``l13-8``
     - dfea_top
     - ECO hold margin 25 ps: the shift round cost the mc_* inputs their setup (+1.1 ps in the ECO); stopped before sign-off
     - +1.1 (ECO)
     - 0
     - not read
     - 0
     - 0
     - -
   * - ``l13-9``
     - both
     - scan inputs out of the trim, hold margin 15 ps: the release 1.3 layouts
     - +10.6 (sign-off)
     - 0
     - +3.2 (shift, FF)
     - 0
     - 0
     - 28,616 and 29,155 cells
   * - ``part-signoff-1.3``
     - dfea_part
     - layouts of l13-9: SIGNOFF PASS, 29 passed, and SIGNOFF PASS in its release run (record 15 of 15)
     - +33.3
     - 0
     - +7.7
     - 0
     - 0
     - 28,616 cells
   * - ``top-signoff-1.3``
     - dfea_top
     - layouts of l13-9: 25 passed, power, ir and levels could not read the partition's report, record held 1.2's figures (runs/release-1.3.rst)
     - +10.6
     - 0
     - +3.2
     - 0
     - 0
     - 29,155 cells
   * - ``top-release-1.3``
     - dfea_top
     - release run of the same layout: SIGNOFF PASS, 30 passed, lock, levels, goals and record 18 of 18
     - +10.6
     - 0
     - +3.2
     - 0
     - 0
     - 29,155 cells
   * - ``release-1.2-rebuilt``
     - both
     - make release-1.2 (commit 04b4e55, 1,050 MHz): both levels SIGNOFF PASS, own checks PASS, DEFs equal clean-signoff-5's
     - +14.5
     - 0
     - +14.7
     - 0
     - 0
     - 1.2 layouts
   * - ``clean-signoff-6``
     - both
     - release 1.3.1: ``make signoff THREADS=12`` in a fresh clone of 0713bc6 beside the locked files, 06:16 to 08:26 UTC, exit 0; both levels PASS with ``lock``, ``equiv``, ``rtl``, ``goals``, ``record`` and ``levels``, DEFs equal l13-9's; own checks PASS, and every bad case fails in ``make own-checks-bad`` after it (runs/release-1.3.1.rst)
     - +10.6
     - 0
     - +3.2
     - 0
     - 0
     - 28,616 and 29,155 cells
   * - ``release-1.3.1``
     - both
     - release runs (``--release``) on clean-signoff-6's outputs: partition SIGNOFF PASS (06:21 to 06:49 UTC), top SIGNOFF PASS, 30 passed with ``lock``, ``levels``, ``goals`` 5 of 5 and ``record`` 18 of 18 (07:37 to 08:52); ``make handoff`` PASS at both levels, manifests name these runs (runs/release-1.3.1.rst)
     - +10.6
     - 0
     - +3.2
     - 0
     - 0
     - clean-signoff-6 layouts
   * - ``clean-signoff-7``
     - both
     - release 1.3.2: ``make signoff THREADS=12`` in the clone ``/work/clean132`` at 21b94a3, 19:55 to 21:03 UTC, exit 2 (the top's ``record`` only, since its figures moved); partition SIGNOFF PASS, own checks PASS; ``signoff run --record`` of the top on the same outputs SIGNOFF PASS (20:38 to 21:24); ``make own-checks-bad`` exit 0; the top's layout is 1.3's RTL with the functional ECO (runs/release-1.3.2.rst)
     - +16.3
     - 0
     - +15.0
     - 0
     - 0
     - 28,616 and 30,610 cells
   * - ``signoff-record-133``
     - ``dfea_top``
     - development layout of release 1.3.3 (a copy of clean-signoff-7's build, functional ECO and four timing rounds redone): ``signoff run --record`` SIGNOFF PASS, 29 passed, 22:53 to 23:35 UTC; wrote runs/signoff.csv (runs/release-1.3.3.rst)
     - +17.3
     - 0
     - +14.9
     - 0
     - 0
     - 28,616 and 30,685 cells
   * - ``clean-signoff-8``
     - both
     - release 1.3.3: ``make signoff THREADS=12`` in a fresh clone ``/work/clean133`` of 8477c63 with an empty build folder, 23:56 to 01:43 UTC, exit 0; SIGNOFF PASS at both levels (top 31 passed with ``frozen`` and ``record``), own checks PASS, ``make -k own-checks-bad`` exit 0; release runs and ``make handoff`` in the same clone; ``make handoff`` again at 0380430, the top's views from the committed ``func.sdc`` (runs/release-1.3.3.rst)
     - +17.3
     - 0
     - +14.9
     - 0
     - 0
     - 28,616 and 30,685 cells
