Peak power and IR drop at each corner (ir-corners-1)
====================================================

Sign-off takes power and IR drop at the typical corner only, while the
limit asks for one grid at every corner. We repeated sign-off's power step
at SS, TT and FF and solved both levels' grids at each corner's peak power,
from the sign-off runs part-signoff-3 and top-signoff-4
(``build/signoff/dfea_part`` and ``build/signoff/dfea_top``)::

    make -j4 power-corners CHECKS=/var/cache/alton-dfea/power/checks    1 min 12 s
    make -j4 ir-corners CHECKS=/var/cache/alton-dfea/power/checks       3 min 43 s, 3.0 GB per session
    make ir-images CHECKS=/var/cache/alton-dfea/power/checks
    make straps CHECKS=/var/cache/alton-dfea/power/checks
    make ir-map CHECKS=/var/cache/alton-dfea/power/checks

The inputs are the final netlists that sign-off wrote (sha256
``58c94b4722d277b4affd833306cb6cef2ec061bbe8184640c428655b2f37ee87`` for
``dfea_part``, ``d06cc7355a1ef60bec87e3dfaad1afc3f559f36f309277e53e150167c687630a``
for ``dfea_top``), their SPEF of each corner, the workload's activity, the
port loads of sign-off's power step, the kit's Liberty of each corner and
the partition's slow, typical and fast views. The power step runs in
OpenSTA and the grids in OpenROAD, the engines of sign-off's own steps.

How the runs match sign-off
---------------------------

* The bank's view and the partition's views time their outputs from the
  clock edge. With such an arc the power engine drops the workload's toggles
  on the output and counts no switching power there, so the power views time
  those arcs as combinational. Sign-off's power step does the same.
* The SDC's clocks are left out and only the port drivers and loads are
  read. A clock gives every pin of its network the clock's own rate, and
  through the now combinational arcs that network ran on into the banks'
  read data: with the func SDC the partition came to 31.64 mW against
  sign-off's 29.82 mW, with 7,277 pins at the clock's rate. The workload
  sets the clock pins' toggles itself.
* The bank's view has a typical corner only and serves all three corners.
  It gives 2.966 mW per bank (2.838 mW internal, 0.129 mW leakage), so
  0.034 mW is added to each bank to reach 3 mW.
* The top is fed at the bump table's points on M9, as squares as wide as the
  strap, and its own pins become plain wires. The partition is fed at its M6
  pins. Resistances are the kit's, with M7's 0.401 ohm per square on M8 and
  M9.

Without the bank top-up the typical power equals sign-off's to five figures,
and the typical drops agree within 0.4%::

    sign-off dfea_part: TT without top-up 29.815 mW, sign-off 29.815 mW (...), -0.00%
    sign-off dfea_top: TT without top-up 247.307 mW, sign-off 247.307 mW (...), -0.00%
    sign-off TT dfea_top VDD: 4.150 mV here, 4.148 mV in .../build/signoff/dfea_top/ir, +0.05%
    sign-off TT dfea_top VSS: 4.677 mV here, 4.660 mV in .../build/signoff/dfea_top/ir, +0.36%

Before the corner runs, the IR script solved both levels with sign-off's own
instance power: every node voltage equalled sign-off's within 1 uV.

Results
-------

Peak power with the bank top-up, and the static drop at 1.25 times that
power in % of the corner's supply:

.. list-table::
   :header-rows: 1

   * - corner
     - level
     - peak power
     - VDD drop
     - VSS drop
   * - SS (0.63 V)
     - ``dfea_part``
     - 26.99 mW
     - 0.230% (1.45 mV)
     - 0.226% (1.42 mV)
   * - SS
     - ``dfea_top``
     - 223.04 mW
     - 0.760% (4.79 mV)
     - 0.929% (5.85 mV)
   * - SS
     - both
     -
     - 0.990%
     - 1.155%
   * - TT (0.70 V)
     - ``dfea_part``
     - 29.98 mW
     - 0.237% (1.66 mV)
     - 0.233% (1.63 mV)
   * - TT
     - ``dfea_top``
     - 248.65 mW
     - 0.741% (5.19 mV)
     - 0.835% (5.85 mV)
   * - TT
     - both
     -
     - 0.978%
     - 1.068%
   * - FF (0.77 V)
     - ``dfea_part``
     - 34.35 mW
     - 0.257% (1.98 mV)
     - 0.252% (1.94 mV)
   * - FF
     - ``dfea_top``
     - 286.12 mW
     - 0.796% (6.13 mV)
     - 0.841% (6.48 mV)
   * - FF
     - both
     -
     - 1.053%
     - 1.093%

The limits at 1.25 times peak are 0.5% for the partition, 2.5% for the top
and 3% for both. FF draws the most (371.6 mA against 355.2 mA at TT and
354.0 mA at SS), but SS has the highest drop in percent, because its
supply is the lowest and the banks draw their typical power there too. The
check's last lines::

    highest drop: SS VSS 1.155% of 3.0%
    ir corners: PASS

``make ir-map`` on sign-off's own typical runs gave 0.978% on VDD and 1.065%
on VSS over both levels, without the bank top-up.

The top's typical drop with the flow's own M8 and M9 resistances (0.336 and
0.356 ohm per square, ``IR_RC=flow/dfea_top/wire_rc.tcl`` in a folder of its
own) was 0.725% on VDD and 0.783% on VSS at 1.25 times peak, against 0.741
and 0.835% with sign-off's values.

Checks
------

``make power-corners-bad`` removes the banks from the typical partition run,
``make ir-corners-bad`` lowers the typical top's VDD voltages by 20 mV, and
``make straps-bad`` holds the partition's DEF against the top's sign-off.
All three checks failed as they must::

    FAIL dfea_part TT: 0 of 5 banks
    FAIL TT dfea_top VDD: 4.313% at 1.25 times peak, over 2.50%
    FAIL TT dfea_top VDD: 24.150 mV, +482.21% from sign-off's 4.148 mV
    FAIL .../build/dfea_part/final/dfea_part.def (sha256 13121d23234f1a6e) is not the DEF of .../build/signoff/dfea_top/report.json

Not done or not checked
-----------------------

* Bank power at SS and FF is the typical view's. No bank view exists for
  those corners.
* The top's wires driven by the partitions count no power: the engine gives
  the partition's placements 0 W, as in sign-off, and each partition run
  loads its outputs with 4 fF. A one-off estimate from the top's parasitics
  and the workload's toggles came to about 1 uW over the 6,880 partition
  outputs at TT.
* Both levels are added as their worst drops. The map of both levels adds
  each partition's drop to the top's drop at that partition's supply pins,
  which is one node per placement in the solver.
* The strap tables of the integration notes were written by hand from the
  ``make straps`` listing. No script compares the two.
* Current density was not judged.
