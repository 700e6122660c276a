Clock enables on the RTL (clock-enables-1)
==========================================

Release 1.2 puts 16 clock gates in each partition and 18 at the top. A gate
whose enable stays high too long costs power and changes nothing that a port
shows, so the locked benches cannot see it, and the release's mutation check
left survivors in the enable logic. This run adds a bench of our own,
``tb/clock_enable_tb.sv``, which watches every gate of the engine in every
cycle under real traffic, and runs it on the RTL of both levels and on the
surviving mutants::

    make clock-enables        7.2 s, build/checks/enables/dfea_part/sim.log, build/checks/enables/dfea_top/sim.log
    make clock-enables-bad   23.9 s, build/checks/enables/bad/CASE_LEVEL.log

The RTL is that of commit ``a71c252`` (release 1.2, ``rtl/`` unchanged in the
working tree), with the kit's cell models for the clock gates and the bank
model, under the simulator. The core clock runs at 0.909 ns.

Bench
-----

The bench is bound into every ``dfea_part`` and into ``dfea_top``, so the top
run watches its own 18 gates and the 128 of its eight partitions. It makes
two checks at each gate:

* Close: the enable is low once the group's last access lies more than the
  allowed tail behind (table below). An unknown enable also fails.
* Held: an ungated copy of the group (the same RTL module with its test
  enable tied high, fed from the design's own nets) must read as the gated
  group at every edge, so no register may lose a new value because its gate
  was closed. The top's crossbar data, return and update registers count only
  beside their valid bits (design plan, section Clock gates), so they are
  compared while those bits are set. The output word is compared in every
  cycle.

The banks have no copy, since the gate's enable is the bank's own chip
enable. A bank is instead accessed in a cycle with a write, the clear, any
cycle of the BIST state, or a read whose word is taken at the next edge (the flush adder, the
gather's low or high word). A read that nothing takes fails, and so does a
taken word without a read before it.

Traffic at the partition: reset and bank clear, nine windows of 1 to 300
cycles with PHY data and gaps (one without valid words), code updates during
a window, 30 gather requests (counters of every bit, codes, a bit out of
range), a BIST run to its report and one stopped in the March, a reset inside
an open window, and a window opened during the bank clear after a reset. The
last is against the interface's rule that windows start only with
``win_idle`` high, and it is there because no legal input reaches the corr
gates' cycle of tail (see Mutants). At the top: power-up, settings over APB,
two windows and an update pass from the memory controller, a counter read,
code write and read and a window command over APB, a sweep of two windows,
a BIST run over the TAP to its end and one stopped in the March, a core reset
inside a window, and a window and a pass after it.

The run fails if a gate never opened or was never accessed, or if fewer gates
were watched than 16 and 146.

Results
-------

::

    dfea_part: 5433 cycles, 0 errors
    CLOCK ENABLE PASS
    dfea_top: 9154 cycles, 0 errors
    CLOCK ENABLE PASS

Tails
~~~~~

The tail is the number of cycles that a gate may stay open after its group's
last access. The design plan gives it for the corr and flush gates; for the
others it follows from the plan's enable, which has no term from an earlier
cycle, except the output word, whose ``gather_valid`` term is one cycle
behind the second stage. The last column is the longest wait seen from an
access to a change of the ungated copy's registers.

.. list-table::
   :header-rows: 1
   :widths: 24 34 8 34

   * - gate
     - access
     - tail
     - last change seen
   * - ``u_corr_N``
     - reset, ``window_open`` or ``accumulate``
     - 1
     - 0 at the top and in every legal window; 1 after the window in the
       bank clear
   * - ``u_flush_N``
     - reset, ``frame_start``, ``clear_start`` or any unit busy
     - 4
     - 3 at the partition, 2 at the top
   * - ``u_gather``
     - reset, request pin register, either stage valid
     - 0
     - 0
   * - ``u_bank_N``
     - write, clear, BIST, or a read that is taken
     - 0
     - (no copy)
   * - crossbar data stages
     - ``gth_rsp_valid`` or first stage valid
     - 0
     - (valid bits only)
   * - crossbar output word
     - reset or any second stage valid
     - 1
     - 1
   * - update return stages
     - the bus register's valid bit
     - 0
     - (valid bits only)
   * - update unit
     - request, a tag in the delay line, ``step_valid`` or ``direct_valid``
     - 0
     - (valid bits only)

The flush gates' fourth cycle of tail was never used: the last change of a
flush register came three cycles after the units' last busy cycle, so a tail
of three would have served this traffic. The corr gates' cycle of tail was
used only by the window outside the rules.

Mutants
-------

Each case is a ``sed`` script in ``tests/cases`` applied to a copy of one RTL
file in the build folder; a script that changes nothing is refused (tried on
a ``flush_ctrl.sv`` whose line had been rewritten). A script changes every
instance of its module, where the mutation check changed one.

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 8 34

   * - mutant
     - change
     - case
     - level
     - bench
   * - part 23
     - ``read_ce`` without ``read_slot``
     - ``enable_read_slot_stuck``
     - part
     - fails: banks enabled for reads that nothing takes (1,246), enables
       unknown after reset; also fails at the top
   * - part 96
     - ``read_ce`` without ``!first[word]``
     - ``enable_first_ignored``
     - part
     - fails: the first flush of a window reads the bank (400); also at the
       top
   * - part 97
     - ``corr_active_q`` set while idle
     - ``enable_corr_tail_inverted``
     - part
     - fails: corr gates open while idle (23,685); also at the top
   * - part 99
     - ``corr_active_q`` stuck at 0
     - ``enable_corr_tail_lost``
     - part
     - fails only on the window in the bank clear: products held with the
       gate closed (5, one a nibble). Passes at the top
   * - top 91
     - ``|flush_busy_q`` inverted in ``flush_enable``
     - ``enable_flush_tail_inverted``
     - top
     - fails: flush gates open while idle, and registers held in the tail
       cycles; also at the partition
   * - (none)
     - crossbar data enable without ``stage1_valid``
     - ``enable_stage_short``
     - top
     - fails: second stage held its old word (9)
   * - (none)
     - update unit enable also on ``return_landing``
     - ``enable_update_open``
     - top
     - fails: update gate open after its last access (7)

The last two have no mutant behind them. They show that the top's close and
held checks fail on a bad input.

Mutant 99 changes no register under legal inputs (seen in the runs above and
read from the RTL, not proved): after every legal window
the drain takes each word once more after the products are zero, so the
pre-accumulators and products are zero when ``accumulate`` falls, and the
tail cycle loads zeros over zeros. Only a window opened outside the run
state leaves products for it. The stale products are then never read either,
since the next frame start reloads the products and clears the
pre-accumulators at the same edge, so no port shows the mutant. The corr
module's own assertion that the closed group holds zeros fires on the same
case, but the mutation check runs without assertions.

Survivors outside the enable logic
----------------------------------

The bench does not look at these, and none of them was proved equivalent.
Mutant 93, new in the run below, is described there.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - reason
   * - top 5
     - The mutated compare in the TAP's next state is ``state == 4'b0100``
       (``SELECT_IR``) where ``UPDATE_DR`` (``4'b0101``) stood. In the
       netlist of the mutation check the ``SELECT_IR`` compare sits earlier in
       the mux tree than the mutated one, so ``SELECT_IR`` keeps its own
       transitions, and ``UPDATE_DR`` now matches no item and takes the
       default arm, whose transitions (``tms`` ? ``SELECT_DR`` :
       ``RUN_TEST_IDLE``) are its own. So the mutant is equivalent as
       netlisted; this was read from the muxes of ``mutated.v`` of the
       release sign-off, not proved.
   * - top 8
     - Partition 2 skips the bank clear after a finished BIST run and
       reports about 256 cycles early. March C- ends with every word at zero,
       so the clear writes nothing new, and the top sets done only once all
       eight partitions have reported, which the seven others decide. No top
       port shows it; only a look at partition 2's ``bist_done`` would.
   * - top 92
     - ``sweep_last`` follows the APB side's held value in every cycle but
       the capture. It differs from the captured value only while a SWEEP
       write crosses, so only a sweep that starts in those few core cycles
       would show it. No bench aims a sweep at that window.
   * - top 101
     - Partition 6 finishes two cycles into the last element (up r0) and
       starts its clear, so that element's reads no longer reach the banks.
       A stuck-at fault is already flagged by the earlier elements, and the
       early report is again hidden by the other seven partitions.

Sign-off's mutation check, again
--------------------------------

Run on the current tree with ``--only mutants -j 3`` (at most four jobs; three
left a thread for the simulations beside it), each level with its own output
folder. Sign-off's benches are the locked ones, so the bench above does not
change these counts.

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - survivors
   * - partition (``build/signoff/dfea_part.mutants``)
     - 29 of 30 caught, 4 equivalent (96.7%)
     - 17 of 20 caught, 3 equivalent (85%)
     - 23, 96, 97, 99
   * - top (``build/signoff/dfea_top.mutants``)
     - 28 of 30 caught, 2 equivalent (93.3%)
     - 16 of 20 caught, 1 equivalent (80%)
     - 5, 8, 91, 92, 93, 101

Both levels pass their bars (85% and 70%). The partition took 178 s and the
top 1,405 s. The partition's draw, verdicts and survivors are those of the
release 1.2 sign-off. The top has one survivor more, 93 (``code == '1``
stuck at 1 in ``code_regs``, so a step up of the code that it touches in
partition 7 is lost). The release sign-off caught it in the ``workload``
run at 0.952 ns (``codes of bit 150 are 7df861860, model 7df861861``).
Sign-off now runs the bench at the new core period of 0.909 ns, and
sign-off's own build of that run, started by hand with the mutant on,
passes at 0.909 ns and fails as before at 0.952 ns. The locked benches
therefore no longer catch this lost step up, and the bench above does not
check codes.

Weaknesses
----------

* The close check's accesses restate the plan's enable terms, so it finds an
  enable wider than the plan's rule, not a rule wider than the group needs.
  The last-change column covers part of that, and it shows the flush gates'
  fourth cycle of tail unused.
* Mutant 99 is caught only by a window that the interface does not allow.
  Under legal traffic the corr gates' tail register changes nothing.
* The bank check counts every cycle of the BIST state as an access, the read
  in the cycle that stops a run included, which no compare takes.
* The cases change every instance of a module, where the mutation check
  changed one (``u_flush_3``, ``u_part_0.u_ctrl``). Every instance is
  watched, so the bench would see the single change as well, but that was
  not run.
* The sign-off runs used three jobs, not four.

Not done
--------

* Only the RTL was simulated, not the final netlists.
* Scan shift and mode ``mbist`` on its own (``test_mode`` high) were not run,
  so the gates' test enable and the banks' ``test_mode`` term are unchecked
  here.
* Neither run resets the APB side or the TAP during traffic.
* The bench is not a sign-off bench: it reaches inside the design, so it
  cannot be added to the sign-off configuration as a further bench, and the
  mutation check's counts stay as they are.
