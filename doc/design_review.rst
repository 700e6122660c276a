Design review
=============

The plan was reviewed three times from the requirements and the plan alone, by
working concrete cases through its area and pin counts, its budgets across
boundaries and corners, its clock and power plans and the design's own
hazards. Cases R1 to R13 come from the first review, S1 to S6 from the
second, and T1 to T9 from a review of the clock plan written for the
insertion delay (section Clock tree), before it was built. Cases U1 to U19
come from a review of the release 1.1 change (BIST status by bank) from the
requirements, the interface specification and the plan, before it was
implemented. Cases V1 to V15 come from a review of the release 1.2 clock
gates from the requirements, the interface specification and the plan,
before the layouts: V1 to V6 are the commonest cases, which the review found
sound, and V7 to V15 its findings. Cases W1 to W13 come from a review of the
release 1.3 speed grade (plan section Speed grade 1,100 MHz) from the
requirements, the interface specification and the plan, before the 1.3
layouts: W1 to W5 are the commonest cases, W6 to W13 its findings. Each fix is in the
design plan or the interface specification. A
serious case breaks function or misses a limit while a minor one costs area or
margin. The last two columns name the bench run or check that covers the
case and its result on the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 26 20 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Counted from the first bank read, a code update took 13 edges to
       ``phy_code``, against 12.
     - serious
     - The second bank word goes straight into the ``gth_rsp_*`` pin
       register, and the code registers are the south ``phy_code`` pin
       registers fed from the ``upd_*`` pin register, for 10 edges.
     - Top bench ``workload`` (``code_latency_cycles`` for the far
       partitions), on RTL and in sign-off ``gatesim``.
     - 10 cycles against 12; bench and ``gatesim`` PASS in clean-signoff-2.
   * - R2
     - The update unit saw only counters. It could neither hold a code at 63
       nor step it from its value, and APB could not read codes back.
     - serious
     - ``upd_*`` carries hold, step up, step down or load for each code,
       applied with saturation in ``code_regs``. A gather request can return
       a bit's codes.
     - Partition bench ``codes``. Top bench ``apb`` (code read-back after a
       pass).
     - PASS in clean-signoff-2.
   * - R3
     - Nothing wrote zero to the banks. X or stale contents entered the
       counts, and a second window on one step added to the first.
     - serious
     - The first flush of each word in a window writes without reading. The
       banks are cleared after ``core_rst_n`` before ``win_idle`` rises.
     - Partition bench ``reset`` (random bank contents, reset in
       mid-window) and ``hazards`` (two opposite-sign windows on one step).
     - PASS in clean-signoff-2.
   * - R4
     - An APB counter read in a sustained burst either stole flush slots
       and lost UIs or held ``apb_pready`` low for the rest of the window.
     - serious
     - Core accesses are served only while the engine is idle and drained.
       Otherwise they end with ``apb_pslverr``.
     - Top bench ``apb`` (accesses in the first, a middle and the last
       window cycle and during a pass, with ``lost_uis``).
     - PASS in clean-signoff-2, ``lost_uis`` 0.
   * - R5
     - The kit's bank model ORs each write into the old word and starts at
       X. March C- failed, and a flush of 3 onto 4 stored 7.
     - serious
     - Every simulation uses the project's plain-write model with the same
       ports.
     - Partition bench ``bist`` (March C-) and ``hazards`` (flush with
       carry, 5 + 3).
     - PASS in clean-signoff-2.
   * - R6
     - With ``trst_n`` held and ``tck`` stopped, synchronously reset TAP
       flops kept power-up values, so BIST start could be X or 1. Test
       crossings had no synchronizer.
     - serious
     - The TAP uses asynchronous-reset flops on ``trst_n``. Every crossing
       goes through a synchronizer wrapper.
     - Four-state reset simulation with ``tck`` stopped during ``trst_n``.
       Sign-off ``crossings`` in ``func`` and ``mbist``.
     - ``make reset-x`` PASS; ``crossings`` PASS in clean-signoff-2.
   * - R7
     - RVT repeaters took about 450 ps on the 1,235 um path to a partition
       pin, for an insertion delay of 620 ps against 595.
     - serious
     - SLVT trunk and H-tree buffers on a wide non-default rule. Budgets of
       330 ps to the partition pin and 210 ps inside.
     - Flat timing at SS (latency at each partition pin and PHY port
       register), sign-off ``clocks``, clock slew, SLVT share.
     - 578.5 ps at SS and 32.8 ps of skew in flat timing on clean-signoff-2; ``clocks`` PASS (runs/top-trunk-2.rst).
   * - R8
     - The IR split gave the top 1.4% where 2.2 to 3.1% was expected, and
       the partition 1.0% where about 0.2% was expected.
     - serious
     - 0.4% for the partition and 2.0% for the top. Wide M8 and M9 straps,
       more M8 between bump rows, pad-sized sources.
     - Sign-off ``ir`` at both levels on the first grid.
     - partition 0.25%, top 0.65% at peak (clean-signoff-2).
   * - R9
     - With 2 um halos no row was left above the 42 um banks, and the
       6.9 um gaps had to hold the north logic at 62 to 80% density.
     - serious
     - A band of rows of at least 8 um above the banks, code registers in
       the south band, outline derived with the bank height fixed.
     - CI floorplan check. Global placement density map in the run record.
     - PASS in CI (``make test``).
   * - R10
     - Top flops on the trunk launched about 180 ps early into partition
       flops, for 3,000 to 4,000 hold buffers.
     - minor
     - Top flops that exchange data with a partition are clocked from its
       H-tree leaf at the partition's register latency.
     - Sign-off ``timing`` (hold at SS and FF) and the hold buffer count in
       the run table.
     - hold +15.1 ps in clean-signoff-2; 2,710 hold buffers (top-route-25).
   * - R11
     - Adding 3 mW per bank on top of its Liberty power counted bank power
       twice.
     - minor
     - Bank power from Liberty, plus only a shortfall to 3 mW that the power
       report shows.
     - Sign-off ``power``, per-bank figures.
     - 2.966 mW per bank, topped up to 3 mW in ``make ir-corners``; ``power`` PASS.
   * - R12
     - 475 + 475 + 30 ps exceeds the 952 ps period, so a combinational
       path from ``mc_req_valid`` to ``mc_req_ready`` fails.
     - minor
     - ``mc_*`` outputs come from flops, with a four-command queue that
       drops ready while fewer than two places are free.
     - Sign-off ``timing`` on the ``mc_*`` ports. Top bench ``mc``.
     - ``slack`` PASS in clean-signoff-2; bench ``mc`` PASS.
   * - R13
     - Timed from the end of the window, a pass included the drain of about
       22 cycles and missed 180.
     - minor
     - A pass is timed from its first gather request. The drain belongs to
       the window.
     - Top bench ``workload`` (``update_pass_cycles``).
     - 172 cycles against 180 in clean-signoff-2.
   * - S1
     - After a gap in reads, the tap products used decisions from an older
       burst.
     - serious
     - A decision of the previous word is valid only if the nibble's word in
       the previous cycle was valid. Tap k then adds zero for its first k
       UIs after a gap.
     - Partition bench ``gaps``.
     - PASS in clean-signoff-2.
   * - S2
     - Back-to-back windows mixed their UIs in the pre-accumulators, while
       one sum can go to only one step.
     - serious
     - A window starts only while every partition shows ``win_idle``.
     - Partition bench ``hazards``. Top bench ``sweep``.
     - PASS in clean-signoff-2.
   * - S3
     - A sweep window could count samples sliced with the previous step's
       codes.
     - serious
     - ``SETTLE`` register. The sequencer opens a window ``SETTLE`` cycles
       after its last code update reaches ``phy_code``.
     - Top bench ``sweep``.
     - PASS in clean-signoff-2.
   * - S4
     - Resetting one clock domain alone lost settings (core copy reset while
       APB still shows the value) or hung APB (core forgets a request in
       flight). With ``presetn`` alone the core kept settings that the
       registers no longer showed.
     - serious
     - A core reset ends a waiting APB transfer with ``apb_pslverr``, and
       the APB side then sends every setting again. ``presetn`` sends the
       reset settings to the core.
     - Top bench ``reset_core``, ``reset_apb`` and ``reset_min``. Four-state reset simulation. Sign-off
       ``crossings``.
     - bench and ``crossings`` PASS in clean-signoff-2; ``make reset-x`` PASS.
   * - S5
     - Windows and APB reads could start while BIST owned the banks, and
       BIST could start during the clear after reset.
     - serious
     - BIST is granted only while the sequencer is idle and no command is
       queued. Commands that reach the head during BIST are refused, core
       accesses end with ``apb_pslverr``, and ``win_idle`` stays low during
       the clear and BIST.
     - Top bench ``mbist`` and ``reset_core``. Partition bench ``bist``.
     - PASS in clean-signoff-2.
   * - S6
     - The TAP ignored the first two ``tck`` edges after ``trst_n`` release,
       because its reset went through a synchronizer.
     - serious
     - The TAP registers are reset directly by ``trst_n``. The release is
       safe because ``jtag_tms`` is held at 1 during it.
     - Top bench ``reset_tap``, and every top run, which loads an instruction from the first ``tck`` edge after ``trst_n``.
       Four-state reset simulation.
     - PASS in clean-signoff-2; ``make reset-x`` PASS.
   * - T1
     - The budget took 130 ps from the partition pin to the PHY port
       registers where 170 ps had been measured, with no change named that
       would bring it. At 170 ps the sum was 600 ps.
     - serious
     - The partition's tree is rebuilt in SLVT cells with clusters of at
       most 32 registers, and the plan names it. It measured 130 ps before
       the budget was kept.
     - Flat timing at SS, and the clock stage report of runs/top-trunk-2.rst.
     - 130.5 to 134.4 ps from the pin in clean-signoff-2 (``make clock-stages``).
   * - T2
     - The repeater table was taken without the 5% late derate and did not
       match the measured spans, and the wide rule buys nothing at sign-off.
     - serious
     - The table is marked as taken without derate, and every budget is
       judged on flat timing with sign-off's extraction and the derate. The
       rule without width was built and came no faster, and global routing
       overflowed, so the width stays for its spacing.
     - runs/top-trunk-2.rst (attempts 1 and 2).
     - attempt 2 came 2 ps slower with an overflow; the width stays.
   * - T3
     - The LVT delay chain ahead of each local root tracks an SLVT partition
       tree only at SS. At FF the strip's registers come early and the paths
       into the partitions need more hold buffers.
     - minor
     - The chain is trimmed to the mean of the local roots, and hold is
       repaired at FF after the tree and in the layout ECO. The hold buffer
       count is kept in the run table.
     - Sign-off ``timing`` (hold at SS and FF), flat timing, hold buffer
       count.
     - hold +15.1 ps in clean-signoff-2 and +13.8 ps in flat timing.
   * - T4
     - The plan gave no clock source for the update unit, sequencer and
       memory-controller interface, so the reference of the port budgets
       could move against the partitions.
     - serious
     - Every register of the top on ``core_clk`` hangs from the local root
       nearest to it, so the reference moves with the partitions' registers.
       The plan says so.
     - Sign-off ``timing`` on the ``mc_*`` and ``phy_*`` ports, flat timing.
     - ``slack`` and ``clocks`` PASS in clean-signoff-2; flat timing PASS in every mode.
   * - T5
     - The tap point of the APB and TAP test clocks was not defined, and a
       third load on an H-tree node would slow every partition.
     - minor
     - The test inputs of the APB and TAP clock muxes are driven by a
       buffer of their own behind the local root's delay chain, not by an
       H-tree node. The plan says so.
     - Sign-off ``timing`` in mode ``shift``, scan shift simulation.
     - shift setup +136.5 ps and hold +15.1 ps in clean-signoff-2; ``make scan-shift`` PASS.
   * - T6
     - The case against clock gates was argued from a stage that a leaf gate
       need not add, and from stopping ``core_clk`` at the chip, which the
       specification does not allow for.
     - minor
     - No clock gates, stated as a choice with its cost in idle power. The
       claim about stopping the clock is dropped.
     - Idle power report in runs/top-trunk-2.rst.
     - 23.6 mW idle against 30.3 mW at peak (``make idle-power`` in clean-signoff-2).
   * - T7
     - The plan's power section still used the estimate of 24 mW a
       partition, where sign-off power gave 29.8 mW.
     - serious
     - Power and IR are taken from the measured peak at SS, TT and FF, both
       levels added.
     - runs/ir-corners-1.rst, ``make ir-corners``.
     - see runs/ir-corners-1.rst and ``make ir-corners`` on the final layouts.
   * - T8
     - No slew limit was budgeted for the clock spans.
     - minor
     - The limit is sign-off's clock-pin slew at the typical corner (60 ps
       on ASAP7) at the registers. The spans' slews are in the stage report.
     - Sign-off ``clocks``.
     - ``clocks`` PASS, 29.5 ps at TT in clean-signoff-2.
   * - T9
     - Figures without their run, and a local root described as the H-tree
       leaf itself.
     - minor
     - Each figure names its run. The north-edge budget describes the local
       roots.
     - Reading of the plan.
     - the plan was revised.
   * - U1
     - The clear of the flags was given at two moments (run set to 0, next run).
     - serious
     - One clear event for each store: the partition's flags are sent once and cleared at the next start; the top's copy holds until run falls and is cleared at the next start; the TAP reads zeros while done is 0.
     - Partition bench ``bist_list`` (a failing run, then a clean one); top bench ``mbist_list`` and the netlist runs of ``make bist-netlist``, each ending with a clean run.
     - bench runs PASS in clean-signoff-3; ``make bist-netlist`` PASS on both 1.1 netlists.
   * - U2
     - The partition's flag stream was not given edge by edge.
     - serious
     - Edge D + k carries bank k's flag for k = 0 to 4, low at every other edge (interface specification, section BIST).
     - Partition bench assertion on every run (``bist_fail`` cycle by cycle).
     - partition bench PASS in clean-signoff-3 (13 of 13 runs, and ``gatesim``).
   * - U3
     - ``bist_run`` falling during the five-edge report was not defined.
     - minor
     - The remaining flags are not sent, done is never set and no flag is kept.
     - Reading of the RTL against the specification; the top bench's stopped run in mid-March.
     - no bench run lowers ``bist_run`` inside the five edges; listed as not covered in runs/release-1.1.rst.
   * - U4
     - Partitions reporting in different cycles, and the equal latency of ``bist_done`` and ``bist_fail``.
     - serious
     - The top collects each partition on its own ``bist_done``. Both pins have one register at the partition and one beside it in the top.
     - Top bench ``mbist_list`` (faults in partitions 1 and 6 at once); top netlist run.
     - top bench and ``gatesim`` PASS in clean-signoff-3; top netlist run names all five banks.
   * - U5
     - A new run while an old ``bist_done`` is still high could shift in zeros.
     - serious
     - A new run starts only after every partition's ``bist_done`` has fallen (specification, section TAP).
     - Top bench: runs in turn in ``mbist_list``.
     - top bench PASS in clean-signoff-3.
   * - U6
     - Run written to 1 again before the status is read.
     - minor
     - Stated: it starts nothing and keeps the flags.
     - Reading of the specification.
     - the specification was revised.
   * - U7
     - The 40 flags cross into ``tck`` without a synchronizer.
     - serious
     - They are written at the edge that sets done and hold until done falls, and are read only under the synchronized done (qualified crossing).
     - Sign-off ``crossings`` at the top; top bench status reads before done.
     - ``crossings`` PASS at the top in clean-signoff-3 (19 of 19).
   * - U8
     - A core reset while the TAP polls can show done with cleared flags.
     - minor
     - Stated as a two-``tck`` window in the specification, section TAP.
     - Reading of the specification.
     - the specification was revised.
   * - U9
     - ``trst_n`` during or after a run loses the status.
     - minor
     - Stated in the Resets table.
     - Top bench ``reset_tap``.
     - top bench PASS in clean-signoff-3.
   * - U10
     - A partition that never reports holds done at 0 for all.
     - minor
     - Stated: done stays 0 until run is set to 0.
     - Reading of the specification.
     - the specification was revised.
   * - U11
     - Software for 1.0 in a chain of TAPs shifts 11 bits.
     - minor
     - Stated: the register is 51 bits long; a read that stops after 11 bits gives the 1.0 fields.
     - Top bench: a marker shifted in behind the status comes out after 51 bits.
     - top bench PASS in clean-signoff-3.
   * - U12
     - The ``bist_fail`` pin now changes every cycle, so it must be timed single-cycle.
     - serious
     - No exception names ``bist_*``; the pin registers and the top's stage registers are timed at 952 ps.
     - Sign-off ``slack`` at both levels, flat timing.
     - ``slack`` PASS at both levels in clean-signoff-3; flat timing PASS.
   * - U13
     - The ECO's own targets were not named.
     - minor
     - The ECO configurations add the goals ``cells_moved`` = 0 and ``cells_resized`` = 0 to the frozen table.
     - Sign-off ``frozen`` and ``goals`` of the 1.1 runs.
     - ``frozen`` and ``goals`` PASS at both levels in clean-signoff-3 (0 cells moved or resized).
   * - U14
     - New sinks on frozen clock leaves, and no planned timing repair.
     - serious
     - New registers join the nearest leaf of their clock and are listed as clock-tree exceptions; the top's ECO repairs its own paths in three rounds with every 1.0 cell held.
     - Sign-off ``clocks``, ``slack`` and ``frozen``; flat timing.
     - ``clocks``, ``slack`` and ``frozen`` PASS at both levels in clean-signoff-3; the top needed new TAP leaf buffers (runs/release-1.1.rst).
   * - U15
     - Random patterns prove nothing.
     - serious
     - The patch is proved by sign-off's equivalence of the final netlist against the 1.1 synthesis, and a missed cone was found that way (top's any-fail bit).
     - Sign-off ``equiv`` and ``rtl`` at both levels.
     - ``equiv`` and ``rtl`` PASS at both levels in clean-signoff-3, after the missed cone was patched.
   * - U16
     - Spares serve no function of this release.
     - minor
     - Stated in the plan with their count and area; they are tied off, dont_touch and counted in power and IR.
     - ``make eco-layouts`` report; ``make spare-trial``.
     - 156 and 624 spares; the spare trial PASS (runs/release-1.1.rst).
   * - U17
     - New flops are neither scanned nor named, and the held flags duplicate the shift registers.
     - minor
     - The plan names the 124 off-chain flops and why the held copy stays. The four-state runs cover the new registers after reset.
     - ``make reset-x`` on the RTL and the 1.1 netlists; ``make scan-shift``.
     - ``make reset-x`` and ``make scan-shift`` PASS on the 1.1 netlists in clean-signoff-3.
   * - U18
     - The plan's test and verification sections still described 1.0.
     - minor
     - The bench runs of 1.1 are listed in the plan's verification table.
     - Reading of the plan.
     - the plan was revised.
   * - U19
     - The partition's reset register was described two ways.
     - minor
     - The plan's port budgets now say that ``core_rst_n`` is registered once inside, as the specification does.
     - Reading of the plan.
     - the plan was revised.
   * - V1
     - A register written in the first cycle after its gate opens.
     - serious
     - None needed: each enable is high in the cycle before the first write, from the same control as the write.
     - The locked benches on the RTL (workload, gaps, hazards, gather, codes); the gate-closed assertions of corr, flush and gather.
     - Locked benches PASS on the RTL of both levels; gate simulation PASS on both 1.2 netlists (part-signoff-4, top-signoff-7).
   * - V2
     - A bank accessed by a flush, the gather or BIST while its clock is off.
     - serious
     - None needed: the bank gate's enable is the bank's own chip enable after the BIST mux.
     - The locked benches (workload, gather, bist); memory BIST on both final netlists.
     - Locked benches PASS on the RTL; BIST PASS on both 1.2 netlists, failing partition and bank named (runs/signoff-1.2-1.rst).
   * - V3
     - Scan shift with every enable low.
     - serious
     - None needed: every gate's test enable is ``scan_en``.
     - ``make scan-shift`` through every chain of both final netlists.
     - ``make scan-shift`` PASS on both 1.2 netlists: 8 chains in the partition, 68 at the top.
   * - V4
     - A reset that arrives while a group's clock is gated.
     - serious
     - None needed: every partition enable holds ``!rst_n``; the top's gated groups hold data only, and their valid bits are free.
     - The locked benches' reset and random-start runs; ``make reset-x`` on the RTL and the final netlists.
     - Reset and random-start runs PASS on the RTL; ``make reset-x`` PASS on the RTL and both 1.2 netlists.
   * - V5
     - An APB write to a gated code register.
     - minor
     - None needed: the code registers and the APB registers are free-running.
     - The locked top bench (codes, direct updates).
     - Locked top bench PASS on the RTL (17 of 17 runs).
   * - V6
     - A change between ``func``, ``mbist`` and ``shift``.
     - serious
     - None needed: ``scan_en`` is 0 in ``func`` and ``mbist``, and the bank gates follow the BIST's chip enable.
     - The top bench's test-mode run; BIST on the netlists; sign-off's slack in every mode, gating checks included.
     - Top bench PASS on the RTL; sign-off ``slack`` PASS in every mode at SS and FF at both levels, gating checks included.
   * - V7
     - As the plan read, the corr gate closed one cycle after the window, before the flush drain takes the last words, so UIs would be lost.
     - serious
     - The RTL's ``accumulate`` lasts to the end of the drain; the plan now says so and names the register behind each enable term. The corr modules assert that every product and pre-accumulator is zero while the gate is closed.
     - The locked workload runs (``lost_uis``) and the corr assertions.
     - No UI lost in the locked workload runs on the RTL and in the gate simulation of both levels.
   * - V8
     - Gated registers one gate and at least one cluster level after the free ones, 69 to 100 ps, over the 60 ps budget.
     - serious
     - The partition builds separate trees for the free registers and for the gates from two buffers at the clock pin, so the gates skip the free tree's levels.
     - ``make clock-gates`` at the clock tree and final stages.
     - Partition after global routing: PHY port registers 147.4 ps, gated registers 182.3 ps on average and 195.4 ps at most (SS).
   * - V9
     - The port-budget reference (mean arrival over all registers) moves with the gated registers.
     - minor
     - In the partition the mean moves about 24 ps after the free port registers, inside sign-off's 5% of the period; the top balances through its gates, so its mean stays at its port registers.
     - Sign-off ``clocks`` (port skew) and ``slack`` at both levels.
     - Port registers 25.1 ps (partition) and 9.1 ps (top) from the mean at SS, against 47.6 ps (sign-off ``clocks``).
   * - V10
     - Enable paths that start at gated registers have no budget.
     - minor
     - The gating checks are judged with the rest of the timing; their slack is reported at each stage.
     - Sign-off ``slack`` (gating) in every mode at SS and FF; ``make clock-gates``.
     - Sign-off ``slack`` PASS in every mode at SS and FF at both levels (part-signoff-4, top-signoff-7).
   * - V11
     - A gate-closed assertion on the update return stages would fire, since their data changes while closed.
     - minor
     - Data-only groups carry no such assertion; they are checked where they are read, and the plan says that ``upd_*`` may differ from 1.1 while ``upd_valid`` is low.
     - The locked top bench.
     - Locked top bench PASS on the RTL.
   * - V12
     - The workload-power target may not be met: in the burst most gates are open, and the gates and hold buffers add power.
     - minor
     - The target stands; sign-off's power reads the clock pins' activity from the final netlist, so the figure shows what the gates cost and save.
     - Sign-off ``power`` at both levels against 1.1's figures.
     - 27.41 mW against 30.36 mW (partition), 223.3 mW against 251.5 mW (top).
   * - V13
     - Nothing named brings the top's clock pins from 57.9 ps to the 54 ps target, and the bank gates are new candidates.
     - minor
     - The 57.9 ps pin was a register that the 1.1 ECO added beside the built tree (``u_bist_ctrl.gen_part[4].flag_shift[4]``); 1.2 builds the tree with every register from the start. Each bank gate stands at its bank's clock pin.
     - Sign-off ``clocks`` (slew at TT) at both levels.
     - 23.6 ps (partition) and 28.7 ps (top) at TT against 60 ps.
   * - V14
     - The gated registers' insertion figure was the budget's, and the limit was read at the PHY port registers without a reason.
     - note
     - The plan gives the measured figure and the reason (the limit matches the PHY lanes).
     - The flat timing check's insertion delay at the PHY port registers.
     - 562.8 ps at the PHY port registers at SS (flat timing on the 1.2 layouts).
   * - V15
     - The idle run cannot show an enable left high after a window, pass or BIST run, ingress power under PHY traffic, or leakage at SS, and the bank share rests on the model.
     - note
     - Listed in the plan; the bank figures are marked as estimates.
     - ``make idle-power``: from release 1.3 also idle after a window, a pass, a BIST run and APB traffic, and with the PHY inputs toggling.
     - 1.3 layouts: after activity 3.649 mW a partition and 32.092 mW the engine, no gated clock net toggling; ingress with PHY traffic 5.707 mW and 49.987 mW (runs/release-1.3.rst). Leakage at SS is still not measured.
   * - W1
     - A back-to-back flush to one word after a retiming of the read-add-write loop: one added stage puts the write of word w in the read slot of word w+2, a read and a write in one cycle on a single-port bank.
     - serious
     - The loop is not retimed in 1.3. The plan states that a retiming needs two stages, a six-cycle gate tail and a new interface timing first, and that the flush loop's +20.9 ps rests partly on the typical-only bank view.
     - The locked benches' flush hazard runs on the RTL and both final netlists (sign-off ``bench`` and ``gatesim``).
     - Locked benches PASS on the RTL and, in sign-off's ``gatesim``, on both final netlists (1.3 sign-off runs of both levels).
   * - W2
     - An ``mc_*`` handshake with ready low for one cycle and for many: a registered ``mc_rsp_ready`` would give a response twice; the interface said that every ``mc_*`` input is registered.
     - serious
     - ``mc_rsp_ready`` enables the response register directly, as in 1.2, and the interface specification now says so. The response logic is not changed, so no cycle changes.
     - The locked top bench's handshake runs with ready low for one and several cycles (``workload``, ``mc``), on the RTL and both final netlists.
     - Locked top bench PASS, 17 runs, on the RTL and the final netlist; top setup +10.6 ps at SS (1.3 sign-off).
   * - W3
     - A code update while an APB write lands on the same bit.
     - none
     - The update bus has one writer and APB code writes are served only while idle, as in 1.2.
     - Locked top bench.
     - Locked top bench PASS (1.3 sign-off).
   * - W4
     - A BIST run at speed on the bank paths, whose views are typical-only: no slack is given for them, and the netlist BIST runs untimed.
     - minor
     - The bank paths are timed at SS and FF with a 10% derate on the bank and marked as estimates; no figure gives the derate at which they reach zero slack.
     - Sign-off ``slack`` in mode ``mbist``; ``make bist-netlist``; ``make bank-derate``.
     - Sign-off ``slack`` PASS in ``mbist`` at SS and FF at both levels; ``make bist-netlist`` PASS on both final netlists. Run bank-derate-1 (release 1.3 partition, ``func`` and ``mbist`` alike, each factor confirmed by re-timing to within 0.01 ps) gives the derate on the bank's typical view at zero slack: at SS the clock-to-output may reach 2.20 times its 218 ps before the BIST compare fails (flush read 3.73, gather read 2.47), and the 50 ps setup check 4.27 times (bank write) and 5.90 times (flush write). At FF the read paths keep hold down to 0.14 times the typical delay (flush read; gather read 0.13), and the BIST compare even with no bank delay. The bank's hold check may grow only 1.53 times (26.4 ps of hold slack from the flush's ``sum_q`` to ``wd_in``), and sign-off's 10% bank derate covers the delays, not the checks.
   * - W5
     - A change between ``func``, ``mbist`` and ``shift``.
     - none
     - ``shift`` keeps its 10 ns ``tck``; ``mbist`` shares the core period; the gates pass ``tck`` through ``scan_en``.
     - Sign-off ``slack`` in every mode at SS and FF; ``make scan-shift``.
     - Sign-off ``slack`` PASS in every mode at SS and FF at both levels; ``make scan-shift`` PASS, 8 and 68 chains.
   * - W6
     - The hold trim changes cells one at a time but names no corner or mode: it could take out delay that mode ``shift`` needs, and a later round could take out delay that the shift round put back.
     - serious
     - The trim checks hold at SS and FF with the functional constraints, runs in the first functional ECO round only, and the shift round after it repairs shift-mode hold on extracted wires.
     - Sign-off ``slack`` (hold) in every mode at SS and FF; the final stage reports of the top.
     - Sign-off ``slack`` PASS in every mode: worst hold +3.2 ps (top, ``shift``, FF), +7.7 ps (partition, FF); flat hold +3.1 ps in ``shift`` at FF.
   * - W7
     - ``scan_in`` paths cannot miss setup in ``shift``, so listing them in the trim can only remove hold delay.
     - minor
     - Confirmed: with ``scan_in`` in the trim, ``scan_in[65]`` missed hold in ``shift`` at FF by 6.1 ps at sign-off (run l13-7). The scan inputs were taken out of the trim.
     - Sign-off ``slack`` of the top in ``func`` and ``shift``.
     - Top hold in ``shift`` at FF +3.2 ps after the change (1.3 sign-off).
   * - W8
     - Moving the gather second stage three quarters of the way to the middle: its clock comes from the partition's gate beside the partition's local root, so the move lengthens its clock.
     - serious
     - Tried in l13-2, where the path out of the stage got worse (-124 ps before the ECO against -66 ps). The stage stays halfway, as in 1.2.
     - Runs l13-2 and l13-3; sign-off ``slack`` and ``clocks`` of the top.
     - Top setup +10.6 ps at SS with the stage halfway (1.3 sign-off).
   * - W9
     - The response register's six gates after ``mc_rsp_ready`` have no fix.
     - minor
     - Confirmed at sign-off after run l13-5 (-3.6 ps on ``mc_rsp_ready`` to ``end_read_ptr[2]``). The response register was recoded with ``mc_rsp_ready`` as its last select, with no register, port or cycle change (runs/rtl-freeze.rst).
     - Sign-off ``slack`` of the top and flat timing.
     - Top setup +10.6 ps at SS, the ``mc_*`` paths no longer the worst (1.3 sign-off).
   * - W10
     - A register stage on the update return path moves the settle count, which the locked benches check.
     - minor
     - The plan lists the settle count with the fallback and says that the locked benches would no longer apply; the stage is not built.
     - Not built.
     - not built
   * - W11
     - The port skew margin of 5% of the period still read 47.6 ps, and the ``mc_*`` budget of 282 ps was not derived.
     - minor
     - The plan gives 45.5 ps at 0.909 ns and derives the 282 ps.
     - Sign-off ``clocks`` (port skew).
     - Port registers 21.4 ps (top) and 22.6 ps (partition) from the mean at SS, against 45.5 ps (1.3 sign-off ``clocks``).
   * - W12
     - The spare flops are not scan flops, and their tied clocks leave unclocked endpoints.
     - minor
     - Spares are off the chains by the release's own target, and the plan says that an ECO using a spare flop must say so. Their data pins are tied and their outputs open, so no timing path starts or ends in one.
     - ``make spare-report``; sign-off ``constrained`` and ``structure``.
     - ``make spare-report`` PASS at both levels; sign-off ``constrained`` and ``structure`` PASS at both levels.
   * - W13
     - The flush loop's margin rests partly on the bank's typical-only view.
     - minor
     - Marked as an estimate in the plan.
     - Sign-off ``slack`` of the partition.
     - Partition setup +33.3 ps at SS (1.3 sign-off); bank paths estimates.
