Bank derate at zero slack (bank-derate-1)
=========================================

Each partition holds five ``fakeram_256x64`` banks, for which the kit gives a
typical view only (0.7 V). Sign-off reads that view at SS and FF and derates
the bank's delays by 10% each way (1.10 late, 0.90 early). The derate covers
cell delays only, so the bank's setup and hold checks are timed at their
typical values at both corners. The view's tables are flat: clock to
``rd_out`` is 218 ps at every slew and load, and setup and hold are 50 ps on
every input pin. Review case W4 asked at what bank derate the bank paths
reach zero slack. We measured it on the release 1.3 partition::

    make bank-derate bank-derate-bad CHECKS=/var/cache/alton-dfea/hw4/checks \
      BANK_SIGNOFF=/work/main/build/signoff/dfea_part THREADS=3

Both targets passed, in 8 min 8 s for the two together. The inputs were the
partition's sign-off outputs of the release 1.3 layouts (``final.odb``,
``SS.spef``, ``FF.spef`` and sign-off's SEQ library copies) and the
constraints of this tree, at commit 252f0c0 with this change not committed.

Method
------

``scripts/bank_derate.tcl`` times the layout in one mode and corner a
session, with sign-off's set-up: the corner's kit libraries with sign-off's
own SEQ copies, the bank's typical view, the sign-off database, the SPEF read
before and after the mode's SDC, propagated clocks and on-chip variation.
Setup is taken at SS and hold at FF, in modes ``func`` and ``mbist``.

The bank paths fall into five classes. Every path out of a bank must belong
to one of the read classes, or the session fails.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - class
     - paths
     - bank figure
   * - flush read
     - bank ``rd_out`` to the flush unit's ``read_q`` registers
     - clock to ``rd_out``
   * - BIST compare
     - bank ``rd_out`` to ``u_bist.mismatch``
     - clock to ``rd_out``
   * - gather read
     - bank ``rd_out`` to the gather's word registers
     - clock to ``rd_out``
   * - flush write
     - flush registers to the bank's ``wd_in``
     - setup or hold check
   * - bank write
     - every path into ``addr_in``, ``we_in``, ``wd_in`` and ``ce_in``
     - setup or hold check

The flush loop is registered at ``read_q``, so no single path runs from the
bank through the adder. Its bank paths are the read into ``read_q`` and the
write from ``sum_q`` and the clear control into ``wd_in``. The adder stage
between them holds neither the bank's delay nor its check.

For each class the session reports the worst path to every endpoint through
the bank (full clock expanded) and reads the report line by line. A line it
does not know fails the session. The bank figure is the delay of the bank's
clock-to-output arc in a read path and the library setup or hold time in a
write path. A second timing with the bank's derate at 1 gives the bank's own
figure. At each endpoint the derate for zero slack is then (timed + slack) /
own, or (timed - slack) / own for a hold path out of the bank, where a faster
bank loses slack. This is the factor over sign-off's derate, 1 + slack /
timed, multiplied by sign-off's derate. The class is limited by the first of
its endpoints to reach zero.

The derate is then set on the bank's library cell alone
(``set_timing_derate -cell_delay`` for reads, ``-cell_check`` for writes,
``-late`` at SS and ``-early`` at FF), rounded to four places, and the whole
class is timed again. Its worst slack must lie within 0.5 ps of zero. A
class with no path, a failed session, an unread report line or a table row
that is not numbers where numbers belong fails the target.

The sessions run in OpenROAD. The layout tool cannot read sign-off's
database, which has an older schema. On the netlist it timed the bank's
address pins up to 35.7 ps away from sign-off (hold at ``u_bank_3/u_ram``
``addr_in[5]``, where one ``AO332x1`` arc read 23.8 ps against 41.8 ps).
OpenROAD on the database gave sign-off's worst slack at all 21,192 endpoints
in ``func`` at SS to within 0.001 ps. That comparison was a one-off during
this work and is not part of the target. Within the target, the write
classes' worst slacks equal sign-off's endpoint slacks at
``u_bank_3/u_ram/addr_in[5]`` (163.46 ps), ``u_bank_4/u_ram/wd_in[14]``
(244.94 ps) and ``u_bank_0/u_ram/wd_in[50]`` (26.39 ps).

Results
-------

From ``bank_derate.rpt`` in mode ``func``::

    class         mode   corner check  endpoints  slack ps  bank ps  sign-off  derate  confirmed
    flush read    func   SS     setup        320    573.81   218.00     1.100  3.7322      -0.01
    BIST compare  func   SS     setup          5    239.62   218.00     1.100  2.1992      -0.01
    gather read   func   SS     setup        128    299.65   218.00     1.100  2.4746      -0.01
    flush write   func   SS     setup        320    244.94    50.00     1.000  5.8987       0.00
    bank write    func   SS     setup        370    163.46    50.00     1.000  4.2692       0.00
    flush read    func   FF     hold         320    164.93   218.00     0.900  0.1435       0.01
    BIST compare  func   FF     hold           5    210.43   218.00     0.900    none      14.23
    gather read   func   FF     hold         128    167.98   218.00     0.900  0.1294      -0.01
    flush write   func   FF     hold         320     26.39    50.00     1.000  1.5279      -0.00
    bank write    func   FF     hold         370     26.39    50.00     1.000  1.5279      -0.00

Mode ``mbist`` gave the same rows to the last digit, since its SDC differs
from the functional one in comments only. The bank column is the typical
view's figure, and the derate is the factor on it. The confirmed column is
the class's worst slack at that derate, so its residual is that of the
rounding. The BIST compare keeps hold with no bank delay at all, so its
derate is given as none and the confirmed figure is its slack at derate 0.

The limiting paths:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - class, corner
     - from
     - to
   * - flush read, SS
     - ``u_bank_4/u_ram/rd_out[29]``
     - ``u_flush_4.read_q[29]``
   * - BIST compare, SS
     - ``u_bank_2/u_ram/rd_out[19]``
     - ``u_bist.mismatch[2]``
   * - gather read, SS
     - ``u_bank_4/u_ram/rd_out[17]``
     - ``u_gather.low_word[17]``
   * - flush write, SS
     - ``u_flush_4.clearing``
     - ``u_bank_4/u_ram/wd_in[14]``
   * - bank write, SS
     - ``u_flush_3.take[4]``
     - ``u_bank_3/u_ram/addr_in[5]``
   * - flush read, FF
     - ``u_bank_2/u_ram/rd_out[18]``
     - ``u_flush_2.read_q[18]``
   * - BIST compare, FF
     - ``u_bank_2/u_ram/rd_out[52]``
     - ``u_bist.mismatch[2]``
   * - gather read, FF
     - ``u_bank_1/u_ram/rd_out[62]``
     - ``u_gather.gth_rsp_data[126]``
   * - flush write and bank write, FF
     - ``u_flush_0.sum_q[50]``
     - ``u_bank_0/u_ram/wd_in[50]``

In every class the limiting endpoint was also the one with the worst slack,
as the flat tables give every path of a class the same bank figure.

The bad cases failed as they must::

    FAIL bank derate func SS: no library cell */fakeram_512x64
    FAIL bank derate func SS: class flush read has no path

The second is a functional session timed with the shift constraints, which
hold every bank disabled.

What it means
-------------

On the read side the typical-only view has a wide margin. At SS the BIST
compare fails first, at 2.20 times the typical clock-to-output (479 ps), or
twice the 1.10 times that sign-off times. The flush loop's read follows at 3.73
and the gather at 2.47. At FF a faster bank takes hold away, but the flush and
gather reads reach zero only at 0.14 and 0.13 times typical (31 and 28 ps),
and the BIST compare keeps 14.23 ps with a bank of no delay.

The write side is tighter at FF. The bank's hold check may grow by only 53%,
from 50 to 76.4 ps, before the flush's write data (``sum_q`` to ``wd_in``,
26.39 ps of hold slack) fails, and sign-off's 10% does not cover the check at
all. The setup check at SS may grow 4.27 times, to 213 ps. The adder stage
of the flush loop moves with neither figure. The partition's worst setup
path at sign-off (+33.3 ps in ``func`` at SS, ``u_corr_3.flush_word[9]`` to
``u_flush_3.sum_q[16]``) is in that stage.

Not covered
-----------

* Setup at FF and hold at SS were not derated, nor was the typical corner.
* Mode ``shift`` was not run as a case. Its constraints hold ``test_mode``
  high, which disables every bank, and sign-off's shift runs time no bank
  pin.
* The derate scales the bank's delay and check only. A real slow view would
  also slow the output transition (9 to 227 ps with load in the typical
  view), and so the next cell's delay, which no derate here reaches.
* A bank slow in its read delay and in its checks together was not timed,
  since no path holds both.
* The bank's minimum clock period (157 ps) and pulse width were not derated.
* The top level was not timed. The bank paths lie inside the partition, and
  the partition's Liberty views were not written again at any derate.
