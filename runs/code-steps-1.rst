Code steps at the partition (code-steps-1)
==========================================

Sign-off's mutation check at the 0.909 ns core period left mutant 93 of the
top alive: ``code == '1`` stuck at 1 in ``code_regs`` of partition 7, so that
the code it touches never steps up. The release 1.2 run caught it at 0.952 ns
in the top bench's workload, which no longer reaches it at the new period
(run record Clock enables on the RTL, section Sign-off's mutation check,
again). The locked benches stay as they are, so we added a partition bench
of our own, ``tb/code_step_tb.sv``, which drives only the ``upd_*`` pins,
reads only ``phy_code`` and compares every code against its own expected
value in every cycle::

    make code-steps        0.44 s, build/checks/codes/sim.log
    make code-steps-bad    0.41 s, build/checks/codes/bad/code_steps.log

The RTL is that of commit ``af6b455`` (``rtl/`` unchanged in the working
tree), with the kit's cell models for the clock gates and the bank model,
under the simulator at a core period of 0.909 ns. The make file is
``mk/codes.mk``.

Bench
-----

The expected codes follow the interface specification, section Code update:
an update sampled at edge t shows at ``phy_code`` from edge t + 1, a step
saturates at 0 and 63, a load takes its field of ``upd_value``, and a reset
sampled low at edge t sets every code to 32 at edge t + 1. The comparison
starts with that reset, so the reset value is checked too. Between updates
``upd_op``, ``upd_bit``, ``upd_all`` and ``upd_value`` carry random values
with ``upd_valid`` low, and step and hold operations carry random value
fields.

The traffic, one update a cycle within each group:

* For each of the 20 bits in turn, a walk of 146 updates, in which every
  code runs the same 141 operations: load 0, a step down at 0, 64 steps up
  (0 to 63, then one at 63), 64 steps down (63 to 0, then one at 0), loads
  followed at once by a step on the same code (a middle value and up, 63 and
  up, 62 and up, 1 and down, another middle value and down), and a hold.
  Code c runs the list c updates late, so the six codes of one update take
  different operations. The middle values vary from 2 to 61 over bits and
  codes.
* Eight updates with ``upd_all`` set, random operations and values.
* One update for each local bit from 20 to 31, which must change nothing.
* 200 cycles of random updates (bits 0 to 23, ``upd_all`` in one of 16)
  with gaps, then a reset.

At the end the bench fails if any code of any bit was not stepped up and down
from each of the 64 values, or lacks a step in each direction right after a
load, or if no ``upd_all`` or out-of-range update was sent.

Results
-------

::

    2994: walks done
    dfea_part: 3232 cycles, 3093 updates, 0 errors
    CODE STEP PASS

With the mutant (``tests/cases/code_saturation_stuck.sed`` on a copy of
``code_regs.sv``) the bench fails at the first step up of the first walk::

    ERROR: .../tb/code_step_tb.sv:74: cycle 18: bit 0 code 0 reads 0, expected 1 after a step up from 0
    dfea_part: 3232 cycles, 3093 updates, 721 errors
    CODE STEP FAIL 721 errors

``make code-steps-bad`` passes because this failure is reported. The case
was also applied to a copy that already had the mutant, and the target
refused it (``code_saturation_stuck.sed changed nothing in code_regs.sv``).

Probes
~~~~~~

We also ran the bench by hand on other changes to copies of ``code_regs.sv``
and of the bench in ``build/checks/codes/probe``. These are not make
targets and are not kept as cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - first complaint
   * - step down's compare stuck at 1
     - bit 0 code 0 reads 63, expected 62 after a step down from 63
   * - step up without saturation
     - bit 0 code 0 reads 0, expected 63 after a step up from 63
   * - load keeps the code
     - bit 0 code 0 reads 32, expected 0 after a load of 0
   * - update applied with ``upd_valid`` low
     - bit 0 code 1 reads 46, expected 47 after a step down from 48
   * - ``upd_all`` ignored
     - bit 0 code 0 reads 60, expected 59 after a step down from 60
   * - ``upd_bit[4]`` ignored
     - bit 16 code 0 reads 0, expected 32 after reset
   * - codes loaded from the pins, one cycle early
     - bit 0 code 0 reads 0, expected 32 after reset
   * - one more pin register stage, one cycle late
     - bit 0 code 0 reads 32, expected 0 after a load of 0
   * - reset value 0
     - bit 0 code 0 reads 0, expected 32 after reset
   * - bench walk shortened (one step up fewer, no load of 63, holds
       after the down loads)
     - bench: bit 0 code 0 not stepped up from every value (118 errors)

Every probe failed. The shortened walk shows that the bench's own coverage
check fails when the traffic no longer reaches a case.

Weaknesses
----------

* The model restates the interface's rule, and it samples the pins and
  updates the codes one edge apart much as the RTL does. A reading of the
  specification shared by both would not be found.
* An update at the edge that samples the release of ``core_rst_n`` is never
  sent. The interface does not say whether it counts, and the RTL drops it.
* ``upd_all`` gets eight random updates, not a walk of its own, so its steps
  at saturation are reached only by chance.
* The mutant is applied to every instance of ``code_regs``, at the
  partition. The mutation check changed the one in partition 7 of the top.

Not done
--------

* Only the partition's RTL was simulated, not the top and not the final
  netlists.
* ``code-steps`` and ``code-steps-bad`` are not in the Makefile's
  ``own-checks`` and ``own-checks-bad`` lists, so ``make signoff`` does not
  run them. The run table and the step table of the tools are not updated.
* The bench is not a sign-off bench, so sign-off's mutation check still
  counts mutant 93 as a survivor at the top. Sign-off was not run.
* Codes read back through the gather port (``gth_req_codes``) are not
  checked here.
