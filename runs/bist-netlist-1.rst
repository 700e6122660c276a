Memory BIST on the final netlists (bist-netlist-1)
==================================================

Each partition runs March C- over its five banks at the core clock, and the
top starts all eight partitions from its TAP. We ran that BIST on the final
netlists of both levels, once clean and once with a stuck bit planted in one
bank, with ``make bist-netlist`` and ``make bist-netlist-bad`` (both with
``CHECKS`` set to a folder outside the build). The netlists are the ones
that sign-off wrote from the final DEFs, and both sign-off reports beside
them read PASS:

==================================================  ====================================================================
netlist                                             sha256
==================================================  ====================================================================
``build/signoff/dfea_part/layout/final.v``          ``58c94b4722d277b4affd833306cb6cef2ec061bbe8184640c428655b2f37ee87``
``build/signoff/dfea_top/layout/final.v``           ``d06cc7355a1ef60bec87e3dfaad1afc3f559f36f309277e53e150167c687630a``
==================================================  ====================================================================

How the runs start
------------------

BIST is started as in mode mbist. At the top, the top bench's own TAP tasks
set ``run`` in ``BIST_CTRL``, poll ``BIST_STATUS`` until done, read the fail
bits and set ``run`` back to 0 (test ``mbist_single``). The partition bench
raises ``bist_run`` while ``win_idle`` is high and holds it until
``bist_done``, as the top's BIST control does (test ``bist_single``). A
wrapper, ``tb/bist_netlist_tb.sv``, runs either bench around the netlist and
prints the result line that the make rule reads.

* The netlists run from X with the kit's cell models, LVT and SLVT cells
  taken from renamed copies, and without specify blocks.
* The fault is bit 41 of the read data stuck at 1, planted through the bank
  model's fault package in ``u_bank_3.u_ram``, and at the top in partition 5.
* Cycles are counted from the edge at which the partition first samples
  ``bist_run`` high to the edge that raises ``bist_done`` (at the top, the
  last of the eight).

The partition's pins carry one fail bit, and ``BIST_STATUS`` one for each
partition, so neither level reports which bank failed. The wrapper names
the bank from the five per-bank compare registers of the BIST engine
(``\u_bist.mismatch[n]$_SDFF_PP0_``, kept under their RTL names by
synthesis): a bank is named when its register is set at any cycle of the
run. This reads flops inside the netlist. It is not a result that the chip
gives at its pins.

Results
-------

All four runs passed. At the top, ``BIST_STATUS`` read 00000000011 (done, no
fail) at the end of the clean run and 00100000111 (fail in partition 5) at
the end of the fault run::

    BIST NETLIST PASS dfea_part: fail flag 0, banks none, 2820 cycles
    BIST NETLIST PASS dfea_part: fail flag 1, banks u_bank_3, 2820 cycles
    BIST NETLIST PASS dfea_top: fail flag 0, banks none, 2820 cycles
    BIST NETLIST PASS dfea_top: fail flag 1, banks u_part_5.u_bank_3, 2820 cycles

.. list-table::
   :header-rows: 1

   * - netlist
     - fault
     - result
     - fail flag
     - bank named
     - cycles
     - simulator time (s)
   * - ``dfea_part``
     - none
     - PASS
     - 0
     - none
     - 2,820
     - 1.0
   * - ``dfea_part``
     - bit 41 stuck at 1 in ``u_bank_3``
     - PASS
     - 1
     - ``u_bank_3``
     - 2,820
     - 0.6
   * - ``dfea_top`` with ``dfea_part``
     - none
     - PASS
     - 0
     - none
     - 2,820
     - 2.9
   * - ``dfea_top`` with ``dfea_part``
     - bit 41 stuck at 1 in ``u_part_5.u_bank_3``
     - PASS
     - 1
     - ``u_part_5.u_bank_3``
     - 2,820
     - 4.1

The 2,820 cycles are four more than the 2,816 of the March and the bank
clear in the specification's BIST section. Simulator time is the wall time
of each simulation, held to two CPUs, as the make rule prints it. ``make
bist-netlist`` took 9 s in all, and ``make bist-netlist-bad`` 4 s.

The check on a bad netlist
--------------------------

``make bist-netlist-bad`` ties the D pin of the bank 2 compare register low
in a copy of the partition netlist, plants the same stuck bit in bank 2 and
runs both levels, the top with that copy in all eight partitions. Both runs
failed, as they must, with the message that the target looks for::

    BIST NETLIST FAIL dfea_part: fail flag clear with a fault in u_bank_2; banks none named, expected u_bank_2; 1 bench errors
    BIST NETLIST FAIL dfea_top: fail flag clear with a fault in u_part_5.u_bank_2; banks none named, expected u_part_5.u_bank_2; 1 bench errors

A missing netlist stops the run with ``bist: no netlist``, and a copy of the
partition netlist in which one compare register had another name stopped at
compile time. Neither gives a result line, and both fail.

After the bench edits we ran sign-off's bench group on both levels
(``--only bench``): 12 of 12 items passed on ``dfea_part`` in 18 s and 16 of
16 on ``dfea_top`` in 115 s.

Not checked
-----------

* Timing. The netlists ran without delays, so these runs show the BIST
  logic and its wiring at the core clock's cycle count, not its timing,
  which is left to sign-off's timing in mode mbist.
* One fault model. Only one stuck bit at one value in one bank was planted
  on each level. Stuck-at-0, coupling and address faults were not run on
  the netlists.
* The bank names depend on the compare registers' names in the netlist. If a
  rebuilt layout renames them, the wrapper no longer compiles and the check
  fails until the names in the wrapper are updated.
* Sign-off's gatesim group, which also runs the benches on netlists, was not
  run after the bench edits.
* The targets are not part of ``own-checks`` or ``make signoff``.
