Partition, grid and bench fixes, sign-off passed (part-route-3, part-signoff-2)
==============================================================================

part-signoff-1 failed two checks besides ``record``: ``ir`` and ``gatesim``.

Static drop between two banks
-----------------------------

Sign-off read 0.99% on VDD and 0.93% on VSS, against the partition's share of
0.4%, at one clock buffer between banks 0 and 1::

    drop/VDD  0.99% (limit 0.4), 6.91 mV at clkbuf_3_5__f_core_clk (30.1, 59.1)

The M5 straps stood every 5.4 um. The one at x = 28.39 um fell over bank 0's
halo, so the rail segment from 29.27 um was fed from the strap at 33.79 um
alone, and the large clock buffer sat at its open end. Elsewhere the drop
was at most 0.39%, which left no margin either. We halved the M5 pitch to
2.7 um, so that every rail segment beside a bank has a strap near each end
(part-route-3). The top's M5 straps continue every second one of them.

BIST fault run on flat netlists
-------------------------------

The ``bist`` run of the partition bench injects a stuck bit into one bank by
its path. In sign-off's flat netlists the bank is named
``\u_u_bank_2.u_ram``, so the scope ``dfea_part_tb.dut.u_bank_2.u_ram`` found
no bank and ``bist_fail`` stayed 0 from every start state. The bank model now
takes the scope as the end of a path in a canonical form (slashes as dots,
escapes dropped), and the benches give ``u_bank_2.u_ram`` or
``u_part_3.u_bank_2.u_ram``.

Result
------

``make signoff-part`` on part-route-3, with ``--record``: ``SIGNOFF PASS
dfea_part``, 28 checks passed, with antenna (no rules in the kit), rebuilt,
frozen, levels and faults not applicable and ``record`` written to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-1
     - part-signoff-2
   * - static IR drop, worst rail
     - 0.99%
     - 0.19%
   * - gatesim
     - bist fails from every start
     - 18 of 18 pass
   * - setup WNS at SS
     - +77.7 ps
     - +96.2 ps
   * - hold WNS at FF
     - +8.1 ps
     - +8.7 ps
   * - clock latency at SS (mean), skew
     - 155 ps, 15.7 ps
     - 169 ps, 13.8 ps
   * - clock pin slew at TT
     - 25.3 ps
     - 25.9 ps
   * - power (typical corner, workload)
     - 29.8 mW
     - 29.8 mW

DRC ran on 36 of the die's 150 windows, as the command samples them; 21,625
markers in 11 rules that stock blocks also break were not judged. The banks'
timing view is typical only, so the paths through them are estimates with
the 10% derate, and their power (15.2 mW for five banks) is the view's.
