Review findings of release 1.1
==============================

Two findings of the release 1.1 review are answered here: the bad case of
the four-state reset check passed, and review case U3 (``bist_run`` lowered
inside a partition's five-edge BIST report) had no run. Both were run with
the simulator on the committed 1.1 sources of ``rtl/`` (commit ``c99d499``),
copied to ``build/checks/bist_abort/rtl_1.1`` and given to make as
``RTL_FILES``. We did that because the working tree's ``rtl/`` held
uncommitted release 1.2 edits (clock gates) while this work was done. The
runs were::

    make reset-x-top-rtl reset-x-part-rtl reset-x-bad bist-abort bist-abort-bad \
      RTL_FILES="build/checks/bist_abort/rtl_1.1/dfea_pkg.sv (then the other 22 files of rtl/)"

Four-state reset bad case
-------------------------

``make reset-x`` runs ``tb/reset_x_tb.sv`` from power-up in four states and
fails if a control output is unknown once its reset has acted. Its bad case
deletes the TAP's reset of ``tdo`` with ``tests/cases/tdo_without_reset.sed``
and must then see ``jtag_tdo`` unknown. On 1.1 it did not::

    RESET X PASS: 3445 checks
    reset-x-bad: the check passed a bad input

Cause
~~~~~

The case itself was sound. The script still matches the 1.1 TAP, and the
copy differs from ``rtl/tap_ctrl.sv`` by exactly the reset of ``tdo``::

    135d134
    <       tdo <= 1'b0;

The check had lost its teeth. The bench started ``tck`` at a known 0 from
time 0, and since commit ``356a6b6`` (before release 1.0) the TAP takes its
clock through a clock mux in ``clk_rst``. The mux output is a net, which the
simulator settles from x to 0 at time 0. That is a falling edge, and it
reaches the TAP's falling-edge register before the bench has pulled
``trst_n`` low. With ``trst_n`` still unknown the reset branch is not taken,
the state is unknown, and the default branch loads ``tdo`` with 0. So
``jtag_tdo`` was known from time 0 whether or not ``trst_n`` resets it. A
probe of the bad copy showed it::

    0: clk_tap -> 0 (tck 0, test_mode 0), trst_n x, state x, tdo x
    0: tdo -> 0

The same bad case, bench and script run on older sources confirmed the
point at which it stopped failing:

.. list-table::
   :header-rows: 1

   * - sources
     - bad case
   * - ``7a7caa4`` (TAP on ``tck``)
     - ``RESET X FAIL: 25 unknown control outputs in 3445 checks``
   * - ``356a6b6`` (TAP clock mux)
     - ``RESET X PASS: 3445 checks``
   * - ``4ea05f4`` (release 1.0)
     - ``RESET X PASS: 3445 checks``
   * - ``c99d499`` (release 1.1)
     - ``RESET X PASS: 3445 checks``

The miss therefore dates from before release 1.0 and was first seen in the
1.1 runs. The logs and the probe are in ``build/checks/bad/history``.

Fix
~~~

* The bench keeps every clock unknown until the resets are low, and only
  then starts them low. No register can now take a known value from a
  clock edge that comes before its reset. The judged moments and the number
  of checks are unchanged.
* ``reset-x-bad`` refuses a case script that leaves the TAP unchanged, and
  takes the TAP from ``RTL_FILES``.
* After a failed run the rule prints the bench's own complaints, because
  other errors can fill the end of the log that the bad case reads.
* The RTL runs read the kit's cell models as libraries, for RTL that
  instantiates kit cells (the clock gates of release 1.2).

With the fix, the 1.0 sources fail the bad case as well. On 1.1:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``reset-x-top-rtl``
     - ``RESET X PASS: 3445 checks``
     - ``RESET X PASS: 3445 checks``
   * - ``reset-x-part-rtl``
     - ``RESET X PASS: 1426 checks``
     - ``RESET X PASS: 1426 checks``
   * - ``reset-x-bad``
     - the bad input passes, so the target fails
     - the bad input fails with ``jtag_tdo x``, so the target passes

The bad run now reports::

    20000 ps: power-up, tck stopped, trst_n low: jtag_tdo x
    90000 ps: power-up, after release with tck stopped: jtag_tdo x
    RESET X FAIL: 25 unknown control outputs in 3445 checks

The netlist runs (``reset-x-part-netlist``, ``reset-x-top-netlist``) were
not run, since no final layouts exist. They use the same bench, so the
changed clock start is untried on netlists.

BIST stopped in the report (U3)
-------------------------------

The bench ``tb/bist_abort_tb.sv`` drives a ``dfea_part`` at its pins alone.
It holds every other input low, raises ``bist_run`` only while ``win_idle``
is high and plants stuck read bits through the bank model's fault package.
``make bist-abort`` runs it on the RTL and passes only if the simulator ends
without error and the last line is ``BIST ABORT PASS``. It has a watchdog
of 200 us.

A reference run gives D, the first edge of ``bist_done``, 2,820 edges after
the edge that first samples ``bist_run`` high. Then, for every fall edge
from D - 1 to D + 6, a run with a stuck bit in every bank lowers
``bist_run`` so that it is sampled low at that edge. A clean run follows
each of them and must report no flag at the same latency. A last run with
banks 1, 2 and 4 failing checks the order of the flags. At every edge the
bench checks ``bist_done``, ``bist_fail`` and ``win_idle`` against the
expected outcome, which is kept in one function.

What the specification says
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification, section BIST, gives the outcome of a fall at
edge t from D on:

* ``bist_done`` and ``bist_fail`` are as in a normal report up to edge t and
  low from t + 1, so banks 0 to t - D give their flags and the rest do not.
* ``win_idle`` rises at t + 1, because the banks are not cleared again.
* Every flag is cleared when the next run starts.
* ``bist_fail`` is low whenever ``bist_done`` does not report (section
  Ports).

We count an output at the edge at which its register loads, as the
specification does for the code update and the partition reset. With a
register beside every pin, the other reading (the edge at which a register
takes the output) cannot give ``win_idle`` at the edge after the fall. The
falls run to D + 6, so the five edges and both neighbours are also covered
under that reading.

Results
~~~~~~~

``make bist-abort`` passed on 1.1::

    reference run: bist_done D+0 to D+7, flags sent 11010, win_idle at D+8 (start S, D = S + 2820)
    fall at D-1: bist_done never high, flags sent none, win_idle at D+0 (start S, D = S + 2820)
    fall at D+0: bist_done D+0 to D+0, flags sent 1, win_idle at D+1 (start S, D = S + 2820)
    fall at D+2: bist_done D+0 to D+2, flags sent 111, win_idle at D+3 (start S, D = S + 2820)
    fall at D+4: bist_done D+0 to D+4, flags sent 11111, win_idle at D+5 (start S, D = S + 2820)
    fall at D+5: bist_done D+0 to D+5, flags sent 11111, win_idle at D+6 (start S, D = S + 2820)
    clean run after the fall at D+3: bist_done D+0 to D+7, flags sent 00000, win_idle at D+8 (start S, D = S + 2820)
    last run: bist_done D+0 to D+5, flags sent 01101, win_idle at D+6 (start S, D = S + 2820)
    BIST ABORT PASS

The other falls and clean runs read alike (``build/checks/bist_abort/sim_1.1.log``).

``make bist-abort-bad`` runs the bench on two copies of ``part_bist.sv``,
each made by a script in ``tests/cases``, and both failed as they must:

.. list-table::
   :header-rows: 1

   * - case
     - change
     - complaint that the target requires
   * - ``bist_flags_after_fall``
     - flags still sent after the fall
     - ``fall at D+0, edge D+1: bist_fail is 1, expected 0``
   * - ``bist_flags_kept``
     - flags not cleared at the next start
     - ``clean run after the fall at D-1, edge D+0: bist_fail is 1, expected 0``

Gap in the specification
~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not fix the outcome of a fall before D. It does not
say whether ``bist_done`` may still rise (the fall
sampled at D - 1 reaches the controller at D), nor when ``win_idle`` rises
("the banks are cleared and win_idle rises" has no edge). We propose this
sentence for section BIST:

    If ``bist_run`` falls at an edge t before D, ``bist_done`` and
    ``bist_fail`` stay low and no flag is sent, and ``win_idle`` rises at
    the edge after the bank clear ends: at t + 1 if the clear has already
    ended, and at most 258 edges after t.

The bench first judged this only on request, and the 1.1 RTL met the D - 1
case in a one-off run. The sentence has since been added to the interface
specification (section BIST, in the wording given there), and the bench now
judges the fall at D - 1 in every run. The 258-edge bound comes from a
one-off run with falls from D - 1000 to D - 2, which the bench does not
repeat.

We also note that the Conventions section defines "at edge t" as the value
that a register takes, while the BIST, reset and code update sentences count
an output at the edge at which its own register loads. A sentence in
Conventions that says which one applies to outputs would remove that doubt.

Not checked
-----------

* The netlist runs of the reset check, as above.
* The top level, where the TAP sets run to 0 while partitions report. The
  bench runs at the partition pins alone.
* On the first 1.2 RTL with clock gates, the new gate-closed assertions of
  ``flush_ctrl`` compared unknown pipeline words with ``==`` and failed in
  the four-state runs. They compare with ``===`` since, and on that RTL
  ``reset-x-top-rtl``, ``reset-x-part-rtl`` and ``bist-abort`` pass and both
  bad targets fail as they must.
* The new bench is not built with Verilator.
