Design review
=============

The plan was reviewed twice from the requirements and the plan alone, by
working concrete cases through its area and pin counts, its budgets across
boundaries and corners, its clock and power plans and the design's own
hazards. Cases R1 to R13 come from the first review and S1 to S6 from the
second, and each fix is in the design plan or the interface specification. A
serious case breaks function or misses a limit while a minor one costs area or
margin, and the last column names the bench run or check that covers the case,
with its result in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counted from the first bank read, a code update took 13 edges to
       ``phy_code``, against 12.
     - serious
     - The second bank word goes straight into the ``gth_rsp_*`` pin
       register, and the code registers are the south ``phy_code`` pin
       registers fed from the ``upd_*`` pin register, for 10 edges.
     - Top bench ``workload`` (``code_latency_cycles`` for the far
       partitions), on RTL and in sign-off ``gatesim``.
   * - R2
     - The update unit saw only counters. It could neither hold a code at 63
       nor step it from its value, and APB could not read codes back.
     - serious
     - ``upd_*`` carries hold, step up, step down or load for each code,
       applied with saturation in ``code_regs``. A gather request can return
       a bit's codes.
     - Partition bench ``codes``. Top bench ``apb`` (code read-back after a
       pass).
   * - R3
     - Nothing wrote zero to the banks. X or stale contents entered the
       counts, and a second window on one step added to the first.
     - serious
     - The first flush of each word in a window writes without reading. The
       banks are cleared after ``core_rst_n`` before ``win_idle`` rises.
     - Partition bench ``reset`` (random bank contents, reset in
       mid-window) and ``hazards`` (two opposite-sign windows on one step).
   * - R4
     - An APB counter read in a sustained burst either stole flush slots
       and lost UIs or held ``apb_pready`` low for the rest of the window.
     - serious
     - Core accesses are served only while the engine is idle and drained.
       Otherwise they end with ``apb_pslverr``.
     - Top bench ``apb`` (accesses in the first, a middle and the last
       window cycle and during a pass, with ``lost_uis``).
   * - R5
     - The kit's bank model ORs each write into the old word and starts at
       X. March C- failed, and a flush of 3 onto 4 stored 7.
     - serious
     - Every simulation uses the project's plain-write model with the same
       ports.
     - Partition bench ``bist`` (March C-) and ``hazards`` (flush with
       carry, 5 + 3).
   * - R6
     - With ``trst_n`` held and ``tck`` stopped, synchronously reset TAP
       flops kept power-up values, so BIST start could be X or 1. Test
       crossings had no synchronizer.
     - serious
     - The TAP uses asynchronous-reset flops on ``trst_n``. Every crossing
       goes through a synchronizer wrapper.
     - Four-state reset simulation with ``tck`` stopped during ``trst_n``.
       Sign-off ``crossings`` in ``func`` and ``mbist``.
   * - R7
     - RVT repeaters took about 450 ps on the 1,235 um path to a partition
       pin, for an insertion delay of 620 ps against 595.
     - serious
     - SLVT trunk and H-tree buffers on a wide non-default rule. Budgets of
       330 ps to the partition pin and 210 ps inside.
     - Flat timing at SS (latency at each partition pin and PHY port
       register), sign-off ``clocks``, clock slew, SLVT share.
   * - R8
     - The IR split gave the top 1.4% where 2.2 to 3.1% was expected, and
       the partition 1.0% where about 0.2% was expected.
     - serious
     - 0.4% for the partition and 2.0% for the top. Wide M8 and M9 straps,
       more M8 between bump rows, pad-sized sources.
     - Sign-off ``ir`` at both levels on the first grid.
   * - R9
     - With 2 um halos no row was left above the 42 um banks, and the
       6.9 um gaps had to hold the north logic at 62 to 80% density.
     - serious
     - A band of rows of at least 8 um above the banks, code registers in
       the south band, outline derived with the bank height fixed.
     - CI floorplan check. Global placement density map in the run record.
   * - R10
     - Top flops on the trunk launched about 180 ps early into partition
       flops, for 3,000 to 4,000 hold buffers.
     - minor
     - Top flops that exchange data with a partition are clocked from its
       H-tree leaf at the partition's register latency.
     - Sign-off ``timing`` (hold at SS and FF) and the hold buffer count in
       the run table.
   * - R11
     - Adding 3 mW per bank on top of its Liberty power counted bank power
       twice.
     - minor
     - Bank power from Liberty, plus only a shortfall to 3 mW that the power
       report shows.
     - Sign-off ``power``, per-bank figures.
   * - R12
     - 475 + 475 + 30 ps exceeds the 952 ps period, so a combinational
       path from ``mc_req_valid`` to ``mc_req_ready`` fails.
     - minor
     - ``mc_*`` outputs come from flops, with a four-command queue that
       drops ready while fewer than two places are free.
     - Sign-off ``timing`` on the ``mc_*`` ports. Top bench ``mc``.
   * - R13
     - Timed from the end of the window, a pass included the drain of about
       22 cycles and missed 180.
     - minor
     - A pass is timed from its first gather request. The drain belongs to
       the window.
     - Top bench ``workload`` (``update_pass_cycles``).
   * - S1
     - After a gap in reads, the tap products used decisions from an older
       burst.
     - serious
     - A decision of the previous word is valid only if the nibble's word in
       the previous cycle was valid. Tap k then adds zero for its first k
       UIs after a gap.
     - Partition bench ``gaps``.
   * - S2
     - Back-to-back windows mixed their UIs in the pre-accumulators, while
       one sum can go to only one step.
     - serious
     - A window starts only while every partition shows ``win_idle``.
     - Partition bench ``hazards``. Top bench ``sweep``.
   * - S3
     - A sweep window could count samples sliced with the previous step's
       codes.
     - serious
     - ``SETTLE`` register. The sequencer opens a window ``SETTLE`` cycles
       after its last code update reaches ``phy_code``.
     - Top bench ``sweep``.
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
   * - S5
     - Windows and APB reads could start while BIST owned the banks, and
       BIST could start during the clear after reset.
     - serious
     - BIST is granted only while the sequencer is idle and no command is
       queued. Commands that reach the head during BIST are refused, core
       accesses end with ``apb_pslverr``, and ``win_idle`` stays low during
       the clear and BIST.
     - Top bench ``mbist`` and ``reset_core``. Partition bench ``bist``.
   * - S6
     - The TAP ignored the first two ``tck`` edges after ``trst_n`` release,
       because its reset went through a synchronizer.
     - serious
     - The TAP registers are reset directly by ``trst_n``. The release is
       safe because ``jtag_tms`` is held at 1 during it.
     - Top bench ``reset_tap``, and every top run, which loads an instruction from the first ``tck`` edge after ``trst_n``.
       Four-state reset simulation.
