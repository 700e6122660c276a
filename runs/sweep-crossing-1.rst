Sweeps around a SWEEP write (sweep-crossing-1)
==============================================

The top's settings reach the core through the APB crossing. The pclk side
loads its held copy (``held_*``) when it launches a transfer, and the core
end (``apb_core_link``) copies it into its own settings registers in the
capture cycle. Sign-off's mutation check left mutant 92 of the top alive in
that copy. It inverts ``capture`` for ``sweep_last`` alone, so that
``sweep_last`` loads ``held_sweep_last`` in every cycle but the capture while
the other settings keep the capture. The run record Clock enables on the RTL
(section Survivors outside the enable logic) put it down to a sweep that
would have to start while a SWEEP write crosses, which no bench aimed at.
This run adds a top bench of our own, ``tb/sweep_crossing_tb.sv``, that does
aim there, and the make file ``mk/sweep_crossing.mk``::

    make sweep-crossing CHECKS=...         30.5 s, $(CHECKS)/sweep_crossing/sim.log
    make sweep-crossing-bad CHECKS=...     $(CHECKS)/sweep_crossing/bad/sweep_settings_not_awaited.log
    make sweep-crossing-mutant CHECKS=...  $(CHECKS)/sweep_crossing/bad/sweep_last_uncaptured.log

The RTL is that of commit ``252f0c0``, with ``rtl/`` unchanged in the working
tree. It ran with the kit's cell models and the bank model under the
simulator, with ``CHECKS`` set to a folder outside the tree. The bench passes
on the design and also on the mutant, so ``sweep-crossing-mutant`` fails. We
found that no stimulus the interface specification allows can show this
mutant (see below), and that target stays in as a listed miss, outside
``own-checks-bad``. The bad case of the bench, ``sweep-crossing-bad``, is a
sequencer that takes a command without waiting for the settings; the bench
fails on it as it must.

Bench
-----

The bench drives only ports. It reads ``mc_win_open``, ``phy_code`` and the
memory-controller responses. ``WIN_LEN`` is 2 and ``SETTLE`` is 4, and the
PHY is quiet. Two SWEEP values alternate. They differ in every field, so a
sweep that took fields from both matches neither:

.. list-table::
   :header-rows: 1

   * - value
     - LAST
     - CODE
     - BASE
     - STRIDE
     - codes loaded
   * - ``030a0501``
     - 1
     - 5 (offset)
     - 10
     - 3
     - 10, 13
   * - ``09280403``
     - 3
     - 4 (reference)
     - 40
     - 9
     - 40, 49, 58, 63
   * - ``0200041f`` (reset)
     - 31
     - 4
     - 0
     - 2
     - 0 to 62

Every sweep must run LAST + 1 windows of the right length and show code CODE
of bits 0, 77 and 159 at ``min(63, BASE + s * STRIDE)`` in the first cycle of
window s. All of these must come from one set of settings (Interface
specification, section Commands: "The settings are taken when a command
starts"). A sweep accepted after the edge that completes the SWEEP write
must take the new value (section APB registers: "every core access and
command sees every settings write completed before it"). A sweep accepted
before that edge may take either value, because a sweep's start is not seen
at the ports. The traffic is as follows:

* Memory-controller sweeps accepted from 30 core cycles before the
  completing edge to 70 after it, one trial per cycle of offset, in three
  passes (303 trials). The range starts ahead of the write's setup phase
  (-11) and ends after the held value has been captured and
  ``settings_pending`` has fallen again.
* CMD sweeps over APB right behind the SWEEP write, 0 to 3 idle pclk cycles
  after it, twice each.
* Memory-controller sweeps accepted 12 cycles before to 124 cycles after
  ``presetn`` falls (45 ns pulse), at a pclk phase that changes from trial to
  trial. No write is involved there, so either the earlier settings or the
  reset ones are right, as long as the sweep takes one of them whole.

The bench classifies each trial by the core's ``capture`` flag, which it reads
through the hierarchy and uses to classify only. It fails if an offset of
the range was never accepted, if no sweep was accepted while the write crossed
at any quarter of the core period, or if either value was never taken. The
clocks are 10 ns and 0.910 ns (the simulator rounds the 0.4545 ns half
period), so the phase of the completing edge moves by 10 ps every pclk cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - design
     - mutant 92
   * - accepted before the write ended, while it crossed, after
     - 91, 43, 169
     - 91, 43, 169
   * - crossing trials by phase quarter
     - 13, 12, 10, 8
     - 13, 12, 10, 8
   * - sweeps with the earlier value, the later
     - 58, 245
     - 58, 245
   * - CMD sweeps, sweeps refused
     - 8, 0
     - 8, 0
   * - presetn trials, with the earlier settings
     - 18, 7
     - 18, 7
   * - result
     - ``SWEEP CROSSING PASS``
     - ``SWEEP CROSSING PASS``

The mutant run ended at the same cycle (220,132) as the design's run::

    dfea_top: 220132 cycles, 0 errors
    SWEEP CROSSING PASS
    sweep-crossing-mutant: the check passed a bad input

The mutant's case is ``tests/cases/sweep_last_uncaptured.sed``. It is applied to a
copy of ``apb_core_link.sv`` and gives exactly the mutant, since the module
has one instance. The case refused a copy that already held the mutant
(``sweep_last_uncaptured.sed changed nothing in apb_core_link.sv``). The
target names the failure that the mutant would give if a sweep took its
settings in the window: ``sweep took LAST [0-9]* of SWEEP [0-9a-f]* with
CODE``.

Why no legal input shows the mutant
-----------------------------------

The mutant's ``sweep_last`` differs from the design's only where
``held_sweep_last`` differs from the last captured value. The only reader
of ``sweep_last`` is ``sweep_seq``, which copies it into ``cmd_sweep_last``
in the cycle after a command starts (``cmd_fresh``). A command can start in
two ways, and both are closed in those cycles:

* From the memory controller. ``head_pop = core_ready && !settings_wait``,
  where ``settings_wait`` is ``settings_pending`` through a two-flop
  synchronizer. ``settings_pending`` rises at the pclk edge of the setup phase
  of a settings write (``psel && pwrite && is_setting``). It stays high
  through ``dirty`` and ``LINK_WAIT_ACK`` and falls only after the core has
  acknowledged the capture. ``held_*`` loads only at ``launch``, at least two
  pclk edges (20 ns, 22 core cycles) after the setup edge, so the core holds
  the command back long before the held value changes. It releases it only
  after the capture. Under ``presetn``, ``settings_pending`` resets to 1,
  and the held copy takes the reset values at the second pclk edge of the
  reset at the earliest. After a core reset, ``core_ready`` stays low until
  the first capture.
* Over APB (CMD). A core access goes out in a transfer of its own, with all
  settings reloaded into ``held_*``. The APB master cannot write SWEEP while
  that access waits. The held value is stable from the launch, at least two
  core edges before the capture, so the mutant's ``sweep_last`` already
  equals it when the sequencer takes it, two cycles after the capture.

The design thus holds the command until the settings arrive. We confirmed this
with a probe, a copy of the bench that counted cycles on the mutant. In 1,796
cycles its ``sweep_last`` differed from the captured value. In every one of
them ``settings_wait`` was high, and none was among the 329 first cycles of a
command. On the design the count was 0.

Only a stimulus outside the rules shows the mutant. The most direct is a pclk
faster than the core clock (Interface specification, section Ports, gives
100 MHz against 1,100 MHz). With a pclk period shorter than a core period,
the launch, two pclk edges after the setup edge, can come before the core's
two-flop synchronizer shows ``settings_pending``. A command that starts in
between then takes the new LAST with the old fields. Holding
``settings_wait`` low would also show it, as the ``head_pop`` probe below
does.

Probes
~~~~~~

We ran these by hand on copies of the bench or the RTL, outside the tree.
They are not make targets and not kept as cases.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - change
     - outcome
   * - mutant, bench counting cycles where ``sweep_last`` differs from the
       captured value
     - 1,796 cycles, all with ``settings_wait`` high, none at a command's
       first cycle. Passes.
   * - mutant, pclk at 0.5 ns (outside the rules)
     - 56 errors. The 20 shown are all mixes, the first ``offset -1, phase 3
       of 4: sweep took LAST 3 of SWEEP 09280403 with CODE 5, BASE 10,
       STRIDE 3 of SWEEP 030a0501``
   * - design, pclk at 0.5 ns
     - no mix and no late value. Fails only on coverage, because offsets below
       -1 cannot be planned at that clock.
   * - ``head_pop`` without ``!settings_wait``, design
     - 33 errors. The 20 shown are sweeps at offsets 0 to 11 that took the
       earlier value, the first ``offset 1, phase 0 of 4: sweep ran with SWEEP
       09280403, written before the later 030a0501``
   * - ``head_pop`` without ``!settings_wait``, mutant
     - 38 errors. The 20 shown are the same as the design's up to offset 9,
       then mixes at offsets 9 to 11, the first ``offset 9, phase 3 of 4:
       sweep took LAST 1 of SWEEP 030a0501 with CODE 4, BASE 40, STRIDE 9 of
       SWEEP 09280403``

The last two show that the bench fails on a design that starts a command
before its settings have arrived, and that it names the mutant's mix when
a sweep does start in the window. The first of them is kept as the bench's
bad case, ``tests/cases/sweep_settings_not_awaited.sed`` on a copy of
``sweep_seq.sv``: ``make sweep-crossing-bad`` then fails the bench with
``SWEEP CROSSING FAIL 33 errors, first: offset 1, phase 0 of 4: sweep ran
with SWEEP 09280403, written before the later 030a0501``, which its rule
requires.

We also built and ran the bench by hand with Verilator 5.046. Lint raised no
error, and a full run gave the same counts and ``SWEEP CROSSING PASS``. On
failure the bench prints its result line and then calls ``$fatal``, so the
simulator's own fatal notice follows the ``SWEEP CROSSING FAIL`` line.
Complaints are printed, not raised with ``$error``, because Verilator stops
at the first ``$error``.

Weaknesses
----------

* The bench does not catch mutant 92, and ``sweep-crossing-mutant`` fails
  with ``the check passed a bad input``. It stays in as a listed miss. No
  proof of equivalence was tried: the mutant differs from the design in
  registers, and only under the interface's clock ratio and handshake, which
  the equivalence checker cannot be told.
* A sweep accepted before the completing edge may take either value. A
  design that gave the later value to a sweep accepted long before the write
  would pass.
* Only bits 0, 77 and 159 are compared, and only the swept code.
* The phase coverage comes from the drift between the two clocks, not from a
  set phase. Each quarter was hit 8 to 13 times while the write crossed.
* The crossing class uses the core's ``capture`` flag through the hierarchy.
  A change of that name would break the build, not the judgement.

Not done
--------

* The tools' step table is not updated.
* The bench is not a sign-off bench, so sign-off's mutation check still
  counts mutant 92 as a survivor. Sign-off was not run.
* No other setting (``WIN_LEN``, ``SETTLE``, ``DEAD_BAND``) was aimed at the
  crossing, and no core reset was placed around a write.
