Proofs of surviving mutants (mutant-proofs-1)
=============================================

Two survivors of the sign-off command's mutant check had been explained from
the RTL and never proved: top 5 in the TAP's next state and partition 99 in
the corr gates' tail. We rebuilt top 5 on the TAP alone and proved it equal
to the RTL with the equivalence checker. Partition 99 could not be proved.

::

    make tap-mutant-proof CHECKS=/var/cache/alton-dfea/h5/checks        0.9 s
    make tap-mutant-proof-bad CHECKS=/var/cache/alton-dfea/h5/checks    0.9 s

The RTL is that of commit ``45a1a4a``, unchanged in the working tree.

Top 5 on the TAP
----------------

The mutation check reported ``rtl/tap_ctrl.sv:78``: bit 0 of a constant
inverted in the ``UPDATE_DR`` item of the next-state case. After the check's
width reduction that item's compare is ``state == 3'h5``, and the mutant
compares ``state == 3'h4``, the code of ``SELECT_IR``.

``scripts/tap_mutant.py`` runs in Yosys. It reads the package, ``sync_bit``
and ``tap_ctrl`` with ``tap_ctrl`` as top, runs the check's own passes, and
then looks for the mutated cell by a query: the ``$eq`` cells in the cone of
``state_next`` (stopping at the state register) whose ``A`` is ``state`` and
whose ``B`` is the constant 3'h5. Exactly one must be found
(``$procmux$9_CMP0``, from line 78). The compare of the same value that loads
``bist_run`` lies outside the cone and stays. The script inverts the chosen
bit of that constant, then runs ``pmuxtree`` and ``bwmuxmap`` and writes the
Verilog, as the check does. The unmutated netlist comes from the same script
with no bit chosen. The target then requires that the two netlists differ in
exactly that one compare::

    238c238
    <   assign _081_ = state == 3'h5;
    ---
    >   assign _081_ = state == 3'h4;

The mux tree of ``state_next`` in the mutant reads as the earlier note said.
``_080_`` is the ``SELECT_IR`` compare and ``_079_`` the ``CAPTURE_IR`` one.
Their OR selects ``_041_`` before the mutated ``_081_`` is looked at in
``_042_``, so ``SELECT_IR`` keeps its own arm (``tms`` ? ``TEST_LOGIC_RESET``
: ``CAPTURE_IR``, written ``{3'h7, tms}``)::

    assign _035_ = _080_ | _079_;
    assign _041_ = _079_ ? { 2'h2, _008_ } : { 3'h7, tms };
    assign _042_ = _081_ ? { _007_[3], 1'h1, _007_[0], _007_[0] } : { 1'h0, _006_[0], _006_[1:0] };
    assign _043_ = _035_ ? _041_ : _042_;
    assign _080_ = state == 3'h4;
    assign _081_ = state == 3'h4;

With ``state`` at 4'h5 no select is high. The chain then ends in the
default arm, the else of ``_049_``, where ``_013_`` is set exactly as the
``UPDATE_DR`` arm's ``_007_`` (``tms`` ? ``SELECT_DR`` : ``RUN_TEST_IDLE``)::

    assign _049_ = _072_ ? { 2'h3, tms, tms } : { _013_[3], 1'h1, _013_[0], _013_[0] };
    assign { _007_[3], _007_[0] } = tms ? 2'h1 : 2'h2;
    assign { _013_[3], _013_[0] } = tms ? 2'h1 : 2'h2;

The equivalence checker refuses the Yosys Verilog as a netlist, because it
holds behavioural blocks. The script therefore reads the written file back
and maps it with ``techmap`` to Yosys's gate cells, without optimisation, and
that file is proved. The reference is written from the RTL by synthesis. The
registers are paired one to one, with every pin equal, so a pass is the
strict claim and not only equal outputs. ``tck`` is the only clock (both of
its edges are used), and ``trst_n`` is the asynchronous clear. Only exit 0
passes, and an undecided proof or a time-out fails the target.

.. list-table::
   :header-rows: 1

   * - netlist
     - registers
     - result
     - recipe's line
   * - unmutated
     - 69 and 69, paired
     - equivalent
     - ``equivalence: proved``
   * - top 5 (bit 0, 3'h4)
     - 69 and 69, paired
     - equivalent
     - ``equivalence: proved``
   * - bad case (bit 1, 3'h7)
     - 69 and 69
     - differ, trace of 12 frames to ``tdo``
     - ``equivalence: the designs differ``

Each proof took under 0.2 s. Top 5 is proved equivalent to the TAP's RTL in
the netlist form that the mutation check simulates.

Bad case
~~~~~~~~

Bit 1 of the same constant makes the compare ``state == 3'h7``, the code of
``SELECT_DR``. That compare lies in the right half of the tree, behind the
mutated one, so ``SELECT_DR`` takes the ``UPDATE_DR`` arm. The checker found
a trace from any power-up state that reaches ``tdo`` in 12 frames, and named
the state bits' next values at ``state`` = 4'h7 as the points that differ (for
``tms`` high the RTL goes to 4'h4, the mutant to 4'h7).
``tap-mutant-proof-bad`` passes only if the recipe reports that the designs
differ, so an undecided run would fail it. The report and the trace are in
``mutant_proofs/update_dr_bit1/``.

Partition 99
------------

The mutant holds ``u_ctrl.corr_active_q`` at 0, so the corr gates lose
their cycle of tail after ``window_open`` and ``accumulate`` fall. In that
cycle the RTL loads zeros into ``delta_q`` (``count_enable`` is low) and into
``preacc`` (``accumulate`` is low) of every nibble. The mutant keeps what
they held.

We made the mutant with the bench case ``enable_corr_tail_lost`` on a copy
of ``part_ctrl.sv``, synthesized it without constraints and compared it with
the partition's RTL, with registers free (each power-up of the netlist must
act as one of the RTL's). The checker found no relation between the
registers and no trace that reached a port, and gave up undecided after
491 s. The same job on the unmutated RTL's netlist was proved in 9 s. This
was run by hand in ``/tmp``, with no target behind it. A second run with
``core_rst_n`` named as the reset, held for four cycles, was stopped after
about 90 s to keep to the time set for this check, without a result.

The checker can hold an input at a constant and apply a reset, but it takes
no rule over a sequence of inputs. A register-by-register proof fails by
construction, since ``corr_active_q`` and the held products differ. So the
mutant can't be proved under the interface's rules with the tools at hand.

The states differ only after a window opened while ``win_idle`` is low. The
sequence used by the clock enable bench is: reset, then raise ``win_open``
with ``phy_valid`` high during the bank clear that follows, for a cycle or
more, then lower it. The products of that window stay in ``delta_q`` of the
mutant. The Interface specification (section Windows) says that a window
starts only while every partition shows ``win_idle``, and section Banks and
flushes says that ``win_idle`` rises only after the clear, so the sequence is
outside the rules. Reading the RTL, we see that a window raised in the last
cycle of the run state, after the drain has ended, also leaves products. That
is against the same rule, and it was not simulated.

Reading the RTL further, even these stale values seem never to reach a port.
``delta_q`` is read only while ``accumulate`` is high, and the run state is
entered only at a frame start, whose edge has the gate open and loads new
products and zero pre-accumulators. ``preacc`` is read only through
``take``, which stays low until the frame starts. If that holds, the mutant
is equal at the ports for any inputs from reset. This is unproved, and the
checker did not find that invariant.

Weaknesses
----------

* The TAP was proved alone. At the top the mutant sits in
  ``u_tap_ctrl`` of a netlist that the check built from the whole design.
  That netlist was not rebuilt here, so its tree was not compared with ours.
* The script writes the mutant by changing the constant. The check switches
  its mutants on through a gate on the bit, which has the same function when
  switched on.
* The proved file is a gate mapping of the Verilog that the check writes, not
  that Verilog itself, because the checker refuses it.
* Partition 99 remains unproved. The stale products at the ports were only
  reasoned about.

Not done
--------

* The run of partition 99 from the reset was stopped before it ended, and it
  counts as undecided.
* The mutation check was not run again, so its counts are those of
  clock-enables-1.
