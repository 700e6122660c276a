Interface specification
=======================

The engine adapts the DFE tap, reference-level and offset codes of 160 DDR5 DQ
bits from sign-sign LMS correlations of the PHY's training reads. This note
gives everything that is seen at the ports and registers of the top level
(``dfea_top``) and of the partition (``dfea_part``), so that both levels can be
verified from it. The design plan gives the structure and budgets.

Conventions
-----------

* Every port is sampled on the rising edge of its clock. "At edge t" means the
  value that a register on that clock would take at edge t. A register that
  "loads at edge t" shows its new value at edge t + 1.
* A bit of the training data is a DQ bit. Global bit ``i`` (0 to 159) is in
  partition ``i / 20``, local bit ``i % 20``, nibble ``(i % 20) / 4``.
* A decision or an error sign of 1 stands for +1, and 0 for -1.
* Codes are 6-bit unsigned numbers (0 to 63). Code index ``c`` is tap 1 to 4
  for ``c`` = 0 to 3, the reference level for 4 and the offset for 5.
* Counters are 16 bits. Counters 0 to 5 are two's complement and saturate at
  -32768 and +32767. Counters 6 and 7 are unsigned and saturate at 65535.
  Saturation applies to each flush, which adds the sum of up to 16 cycles of
  a word's UIs, not to each UI.

Correlation
-----------

Each core cycle the PHY presents, for every bit, eight decisions
``phy_dec[8*b + u]`` and eight error signs ``phy_err[8*b + u]`` (UI ``u`` = 0
is the oldest), with one ``phy_valid`` bit for each nibble. A word whose
``phy_valid`` is low is ignored, and it also breaks the decision history.

With ``UIS_PER_CYCLE`` = U (8 in this design; 4 is the smallest accepted), the
UIs ``u`` = 0 to U - 1 of each valid word are correlated. Every UI's decision
enters the history, correlated or not. For a correlated UI with error sign
``e`` and decision ``d(u)``, the eight counters of its bit change by:

========  ==============================  ======================================
counter   meaning                         change for one correlated UI
========  ==============================  ======================================
0 to 3    tap 1 to 4 (k = 1 to 4)         +1 if ``e = d(u - k)``, -1 if not, 0 if
                                          ``d(u - k)`` is not valid
4         reference level                 +1 if ``e = d(u)``, else -1
5         offset                          +1 if ``e = 1``, else -1
6         correlated UIs                  +1
7         UIs with the error sign high    +1 if ``e = 1``
========  ==============================  ======================================

For ``u - k < 0`` the decision ``d(u - k)`` is UI ``8 + u - k`` of the same
bit's previous word. It is valid only if the previous cycle's word was valid
for that nibble. After a gap of one or more cycles in ``phy_valid``, the first
word's taps therefore take no product from the older burst: tap k adds zero
for its first k UIs.

Windows
-------

Counting is done in windows. A window has a step index (0 to 31), which
selects the counter set in the banks, and covers a run of consecutive core
cycles. A valid word is counted if and only if it is presented in a cycle of
the window: at the partition, a word sampled at edge t is counted when
``win_open`` is also high at edge t; at the top, when ``mc_win_open`` is high
at edge t.

Each window restarts its step's counters. The first time in a window that a
bit's counters reach the bank, they are written, not added. A window that
counted no valid word still writes zeros to every counter of its step.

After the last cycle of a window, every partition flushes what it still
holds and then raises ``win_idle``. A window starts only while every
partition shows ``win_idle``, so two windows never share a pre-accumulator.

Partition ``dfea_part``
-----------------------

Ports
~~~~~

All ports are on ``core_clk``. Every input except ``core_clk``,
``core_rst_n``, ``scan_en`` and ``test_mode`` goes into a register beside its
pin, and every output comes from one.

=========================  =====  ==================================================
port                       dir    meaning
=========================  =====  ==================================================
``core_clk``               in     core clock, 1,100 MHz; ``tck`` in mode shift
``core_rst_n``             in     synchronous reset, active low, from the top's
                                  reset synchronizer
``phy_dec[159:0]``         in     decisions, ``[8*b + u]``
``phy_err[159:0]``         in     error signs, ``[8*b + u]``
``phy_valid[4:0]``         in     one bit for each nibble
``phy_code[719:0]``        out    codes, ``[36*b + 6*c +: 6]``
``win_open``               in     the window is open (see Windows)
``win_step[4:0]``          in     the window's step; held while ``win_open`` is high
``win_idle``               out    no window open, nothing left to flush, no bank
                                  clear and no BIST running
``gth_req_valid``          in     gather request
``gth_req_bit[4:0]``       in     local bit, 0 to 19
``gth_req_step[4:0]``      in     step of the counters to read
``gth_req_codes``          in     1: return the bit's codes instead of its counters
``gth_rsp_valid``          out    gather response
``gth_rsp_data[127:0]``    out    gather word
``upd_valid``              in     code update
``upd_all``                in     1: apply to all 20 bits; 0: to ``upd_bit`` alone
``upd_bit[4:0]``           in     local bit, 0 to 19
``upd_op[11:0]``           in     operation for code ``c`` at ``[2*c +: 2]``
``upd_value[35:0]``        in     value for code ``c`` at ``[6*c +: 6]``, for load
``bist_run``               in     memory BIST request, a level
``bist_done``              out    BIST finished; held until ``bist_run`` falls
``bist_fail``              out    bank fail flags, one a cycle, while ``bist_done``
                                  reports (see BIST); low otherwise
``scan_in[7:0]``           in     scan chain inputs
``scan_out[7:0]``          out    scan chain outputs
``scan_en``                in     scan shift enable
``test_mode``              in     1 in scan modes; holds every bank disabled
=========================  =====  ==================================================

Gather
~~~~~~

A request sampled at edge t gives ``gth_rsp_valid`` and the data at edge
t + 4. The partition takes at most one request in two cycles, and requests
come only while ``win_idle`` is high. A request that breaks either rule is
not served and gives no response.

* Counters (``gth_req_codes`` = 0): ``gth_rsp_data[16*n +: 16]`` is counter
  ``n`` of the bit at the step, so ``[63:0]`` is the bank word of half 0 and
  ``[127:64]`` that of half 1.
* Codes (``gth_req_codes`` = 1): ``gth_rsp_data[35:0]`` is the bit's 36 code
  bits as on ``phy_code``; bits 127 to 36 are zero.

A request for a local bit above 19 returns zero data.

Code update
~~~~~~~~~~~

An update sampled at edge t changes ``phy_code`` at edge t + 1 (the code
register loads then). For each code the operation is:

========  =========  ==============================================
``op``    name       effect
========  =========  ==============================================
00        hold       no change
01        step up    +1, saturating at 63
10        step down  -1, saturating at 0
11        load       takes ``upd_value[6*c +: 6]``
========  =========  ==============================================

``upd_all`` applies the same operations to every bit. Only one update
arrives in a cycle, since the bus has one writer at the top, so two updates
never meet on one code. An update for a local bit above 19 changes nothing.
After reset every code is 32.

Banks and flushes
~~~~~~~~~~~~~~~~~

Each nibble has one 256 x 64 bank, at address ``{step, bit in nibble, half}``.
Half 0 holds counters 0 to 3 and half 1 counters 4 to 7, counter ``n`` of a
half at bits ``[16*(n % 4) +: 16]``. While a window is open or a flush is
left, the bank runs a fixed 16-cycle frame: each of its eight words has one
read slot and one write slot. A word's write comes three cycles after its
read and its next read 16 cycles after, so a read never meets an earlier
write of the same word that has not reached the bank. The pre-accumulators
of a word are taken at its read slot and restart from zero, so no UI is lost
in a sustained burst.

After ``core_rst_n`` and after every BIST run each partition writes zero to
all 256 words of its banks, all five banks in parallel, and only then raises
``win_idle``.

BIST
~~~~

A rising ``bist_run`` starts March C- over all five banks in parallel at the
core clock: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
up (r0), with all-zero and all-one words. It takes 2,560 cycles, then the
banks are cleared (256 cycles), then ``bist_done`` rises. Each bank has a
fail flag, set if any read of that bank differed (bank n is the bank of
nibble n). If D is the first edge at which ``bist_done`` is high,
``bist_fail`` is bank k's flag at edge D + k for k = 0 to 4, and it is low at
every other edge. ``bist_done`` stays until ``bist_run`` falls, and
``win_idle`` rises at the edge after that. If ``bist_run`` falls within the
five edges, ``bist_done`` and ``bist_fail`` are low from the edge after, and
the remaining flags are not sent. The banks are not cleared a second time.
The flags are sent once, and every flag is cleared when the next run
starts. If ``bist_run`` falls at an edge t before D, the run stops,
``bist_done`` and ``bist_fail`` stay low and no flag is sent. The banks are
cleared unless their clear has ended already, and ``win_idle`` rises at the
edge after the clear ends: at t + 1 if it had ended, and at most 258 edges
after t otherwise. ``bist_run`` is raised only while ``win_idle`` is high.

Reset
~~~~~

The partition registers ``core_rst_n`` beside its pin, so the reset takes
effect at the edge after it is sampled low: no window, no flush, codes at 32,
``gth_rsp_valid``, ``bist_done``, ``bist_fail`` and ``win_idle`` low. After it
rises the banks are cleared as above. It must stay low for at least four
core cycles.

Top ``dfea_top``
----------------

Ports
~~~~~

=======================  =====  =========  ======================================
port                     dir    clock      meaning
=======================  =====  =========  ======================================
``core_clk``             in     -          core clock, 1,100 MHz
``core_rst_n``           in     async      core reset, active low
``pclk``                 in     -          APB clock, 100 MHz
``presetn``              in     async      APB reset, active low
``tck``                  in     -          test clock, 100 MHz
``trst_n``               in     async      TAP reset, active low
``phy_dec[1279:0]``      in     core_clk   decisions, global bit i at ``[8*i +: 8]``
``phy_err[1279:0]``      in     core_clk   error signs, same order
``phy_valid[39:0]``      in     core_clk   one bit for each nibble, ``[i / 4]``
``phy_code[5759:0]``     out    core_clk   codes, ``[36*i + 6*c +: 6]``
``mc_req_valid``         in     core_clk   training command
``mc_req_ready``         out    core_clk   command accepted when both are high
``mc_req_op[1:0]``       in     core_clk   operation
``mc_req_step[4:0]``     in     core_clk   step for a window or a pass
``mc_rsp_valid``         out    core_clk   a command has ended
``mc_rsp_ready``         in     core_clk   response taken when both are high
``mc_rsp_status[1:0]``   out    core_clk   0: done; 1: refused
``mc_win_open``          out    core_clk   a word at the PHY ports is counted
``apb_psel``             in     pclk       APB3 slave
``apb_penable``          in     pclk
``apb_pwrite``           in     pclk
``apb_paddr[11:0]``      in     pclk       byte address, word aligned
``apb_pwdata[31:0]``     in     pclk
``apb_prdata[31:0]``     out    pclk
``apb_pready``           out    pclk
``apb_pslverr``          out    pclk
``jtag_tms``             in     tck        IEEE 1149.1 TAP
``jtag_tdi``             in     tck
``jtag_tdo``             out    tck        changes on the falling edge of ``tck``
``scan_in[67:0]``        in     tck        scan chains; 8*p to 8*p + 7 are
                                           partition p's, 64 to 67 the top's
``scan_out[67:0]``       out    tck
``scan_en``              in     tck        scan shift enable
``test_mode``            in     static     1 in scan modes: ``tck`` clocks
                                           every register
=======================  =====  =========  ======================================

Every ``mc_*`` output comes from a register, because the two 475 ps budgets
leave no room for a path from ``mc_req_valid`` to ``mc_req_ready``. The
request inputs are registered at their pins. ``mc_rsp_ready`` is not: it
enables the response register directly, so that a response is taken at the
edge at which ``mc_rsp_valid`` and ``mc_rsp_ready`` are both high and the next
response, or a low ``mc_rsp_valid``, shows from that edge on.

Commands
~~~~~~~~

Commands come from the memory controller (``mc_req_*``) or from the APB
register ``CMD``. The engine runs one at a time, in the order accepted.

=====  ==========  =========================================================
op     name        action
=====  ==========  =========================================================
0      window      one window of ``WIN_LEN`` cycles at ``step``
1      pass        one update pass from the counters of ``step``
2      sweep       for s = 0 to ``SWEEP.LAST``: load ``min(63, BASE + s *
                   STRIDE)`` into code ``SWEEP.CODE`` of every bit, then a
                   window at step s
3      reserved    refused
=====  ==========  =========================================================

The settings are taken when a command starts. Every window opens at least
``SETTLE`` cycles after the last change of any ``phy_code`` bit, so that
no counted word was sliced with an older code: the sequencer counts
``SETTLE`` cycles from the edge at which its last code update reaches
``phy_code`` before it opens the window. A window keeps ``mc_win_open``
high for exactly ``WIN_LEN`` consecutive cycles.

If the last change of ``phy_code`` is at edge X, the first edge at which
``mc_win_open`` is high is X + ``SETTLE`` + 1 or later.

A window command ends when every partition has flushed, which takes at most
40 cycles after the window's last cycle; a sweep ends after its last window
has. A pass ends when its last code has reached ``phy_code``. The response
shows 29 cycles after a window's last cycle, and 4 edges after the edge at
which a pass's last code change is first seen at ``phy_code``.

Where requests meet, the outcome is fixed as follows:

* A memory-controller command and an APB core access that reach the
  sequencer in the same cycle: the command goes first and the access ends
  with ``apb_pslverr``.
* A command accepted while an APB core access is being served waits in the
  queue until the access has ended.
* A BIST request waits until any command and any APB core access have
  ended, and while a command is queued.
* A BIST run request that is still set when ``core_rst_n`` ends starts BIST
  once the banks are clear and the settings have arrived.

Memory controller handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A request is accepted at every edge at which ``mc_req_valid`` and
  ``mc_req_ready`` are both high. The controller may hold ``mc_req_valid``
  with its command while ready is low.
* The engine holds up to four accepted commands. A place is held from
  acceptance until the command's response is taken. ``mc_req_ready`` is low
  while fewer than two places are free, and during and after
  ``core_rst_n`` until the core is ready (see Resets).
* Each accepted command gets exactly one response, in order.
  ``mc_rsp_valid`` and ``mc_rsp_status`` hold until the edge at which
  ``mc_rsp_ready`` is high.
* Status 1 (refused) is given to op 3, and to any command that reaches the
  head of the queue while BIST has the banks. Such a command does nothing.

Update pass timing
~~~~~~~~~~~~~~~~~~

A pass sends 160 gather requests, one a cycle, then steps the codes from the
counters. Request ``k`` (0 to 159) is for partition ``p = k % 8`` and local
bit ``b = 4 * (j % 5) + j / 5`` with ``j = k / 8``, so that each bank sees one
two-word read every 40 cycles. For each code ``c`` of the bit, counter ``c``
above ``DEAD_BAND`` steps the code up, below ``-DEAD_BAND`` steps it down,
and otherwise leaves it.

The timing is fixed. When a pass command is accepted at edge A while the
engine is idle (no command running or queued, every partition idle, no BIST,
no settings write still crossing to the core),
the sequencer issues request k at edge ``S + k`` with ``S = A + 4``. The
partition's bank takes the first read for request k at edge ``S + k + 3``
(edge 0 of the code latency), and the bit's codes change at ``phy_code`` at
edge ``S + k + 13`` (edge 10). The pass therefore takes 172 cycles from its
first request to its last code, against the limit of 180, and each code
changes 10 edges after its counter read, against 12.

APB registers
~~~~~~~~~~~~~

APB3: an access with no wait state unless it needs the core, or its setup
phase is sampled at one of the first two ``pclk`` edges after ``presetn``
rises, where the reset synchronizer still holds the registers (one or two
wait states). Addresses that are not listed give ``apb_pslverr``. Writes to
``ID``, ``STATUS`` and the ``CNT`` registers are ignored and ``CMD`` reads
0, without ``apb_pslverr``. Bits outside the fields read 0. Reset values are
given in hex.

=========  ==============  ======  ========  ====================================
address    register        access  reset     fields
=========  ==============  ======  ========  ====================================
0x000      ``ID``          RO      0DFEA001  fixed
0x004      ``STATUS``      RO      -         [0] core ready; [1] busy (a command
                                             running or queued, or BIST); [2]
                                             BIST active; [3] last APB command
                                             refused, kept in the core, so
                                             ``core_rst_n`` clears it and
                                             ``presetn`` does not
0x008      ``WIN_LEN``     RW      00000100  [15:0] window length in cycles;
                                             0 is taken as 1
0x00C      ``SETTLE``      RW      00000010  [7:0] settle cycles before a window
0x010      ``DEAD_BAND``   RW      00000010  [14:0] dead band of the update rule
0x014      ``SWEEP``       RW      0200041F  [4:0] LAST step; [10:8] CODE (0
                                             to 5; 6 and 7 load nothing); [21:16]
                                             BASE; [29:24] STRIDE
0x018      ``CMD``         WO      -         [1:0] op; [12:8] step
0x020      ``CNT_SEL``     RW      00000000  [7:0] bit; [12:8] step
0x024      ``CNT01``       RO      -         counter 1 in [31:16], 0 in [15:0]
0x028      ``CNT23``       RO      -         counters 3 and 2
0x02C      ``CNT45``       RO      -         counters 5 and 4
0x030      ``CNT67``       RO      -         counters 7 and 6
0x040      ``CODE_SEL``    RW      00000000  [7:0] bit
0x044      ``CODE_TAP``    RW      -         [23:0] taps 4 to 1, tap 1 in [5:0]
0x048      ``CODE_ROF``    RW      -         [5:0] reference level; [11:6] offset
=========  ==============  ======  ========  ====================================

``CMD``, the ``CNT`` registers and reads and writes of the ``CODE``
registers are core accesses: each reads the counters or codes of the
selected bit, or loads the selected bit's codes, through the gather and
update buses. A core access is served only while the core is ready, no
command is running or queued and BIST does not have the banks. Otherwise it
ends with ``apb_pslverr``: at once, where ``STATUS`` already shows the
engine busy or not ready, or after the round trip, where the core refuses it
then. A selected bit above 159 gives ``apb_pslverr``. A ``CMD`` write is
complete once the core has accepted the command, not when it ends. A write
of ``WIN_LEN``, ``SETTLE``, ``DEAD_BAND`` or ``SWEEP`` completes at once,
and every core access and command sees every settings write completed before
it. A command therefore waits until every settings write completed before it
has reached the core, about 58 core cycles after the write completes, and
back-to-back settings writes keep it waiting for as long as they go on. A
core access that follows a settings write goes to the core only once that
write has arrived (about 10 wait states in all for a read that follows the
write closely, against 5 alone), so a memory-controller command accepted in
the meantime goes first, and the access may then be refused.

TAP
~~~

IEEE 1149.1, with a 4-bit instruction register that captures 0001 and is
reset to ``BYPASS``. Instructions not listed select ``BYPASS``.

===========  ======  ===========================================================
instruction  code    data register
===========  ======  ===========================================================
BYPASS       1111    1 bit, captures 0
BIST_CTRL    1000    1 bit: run. Captures the current value; update sets it.
BIST_STATUS  1001    51 bits, read only, bit 0 shifted out first; see below
===========  ======  ===========================================================

========  ==================================================================
bits      BIST_STATUS field
========  ==================================================================
0         active: BIST has the banks
1         done: every partition has reported
2         any fail: OR of bits 50 to 3
10:3      partition p failed, at bit 3 + p (OR of its five bank flags)
50:11     bank b of partition p failed, at bit 11 + 5p + b
========  ==================================================================

Setting run to 1 asks for BIST. The sequencer grants it at the first cycle
at which it is idle and no memory-controller command is queued. While BIST
runs, commands are refused and core accesses end with ``apb_pslverr``. When
every partition has given its five bank flags, done is set together with
the fail bits, and the engine stays in BIST until run is set to 0; done then
clears, the fail bits read 0 and the banks have been cleared. Setting run to 0
before the end stops BIST in the same way. Test-Logic-Reset, whether reached
by ``trst_n`` or by ``jtag_tms``, sets run to 0. Done can be captured within
2,896 core cycles (2,816 + 80) of the Update-DR that sets run, and commands
and core accesses are served again within 280 core cycles and one ``tck``
cycle of the Update-DR that clears it.

The top collects each partition's five flags on its own ``bist_done``, so
partitions may report in different cycles. Done is set once all eight have
sent their five flags, together with the 40 flags, which then hold until
run is set to 0. If run is set to 0 before
that, done is never set and no flag is kept. A partition that never reports
keeps done at 0 until run is set to 0. A new run starts only after every
partition's ``bist_done`` has fallen, and clears the flags at its start.
Setting run to 1 while it is already 1 starts nothing and keeps the flags.

The status is captured in Capture-DR, through two-flop synchronizers for
active and done. Every fail bit reads 0 while the synchronized done is 0,
so a read during a run, after run has been set to 0, or before the first
run gives active and zeros. A read with done at 1 gives the flags of the
last run. The flags are taken without a synchronizer, because they are
written at the edge that sets done and hold until the next run starts, and
the synchronized done lags by two ``tck`` edges. A core reset clears done
and leaves the flags, so a capture within two ``tck`` cycles of
``core_rst_n`` falling may still show done, with the flags of that run.
Bits 10 to 0 are laid out as in release 1.0. In a chain of TAPs the register is 51 bits long,
so software written for 1.0 that shifts 11 bits through the chain must
change, while a read that stops after 11 bits gives the 1.0 fields.

Resets
~~~~~~

Each reset is asserted asynchronously. ``core_rst_n`` and ``presetn`` are
released through a two-flop synchronizer in their own domain. The TAP's
registers are reset directly by ``trst_n``, so the TAP follows ``jtag_tms``
from the first rising edge of ``tck`` after release; ``jtag_tms`` is held at
1 while ``trst_n`` is released. No port accepts a transfer while the logic
behind it is in reset.

The ports that hand over or take transfers fall with their reset, within
the time that the table gives, and the logic behind them takes the reset at
a later edge, so a transfer that a port showed it taking is never dropped at
that edge. Replies that cross to the APB end and to the TAP have no reset,
so a reply that the other side takes during a core reset is the one served
before it.

==============  ==============  ==============================================
reset           minimum length  effect
==============  ==============  ==============================================
``core_rst_n``  40 ns, with     the core registers but the replies, the
                                partitions, the core
                ``core_clk``    end of the APB crossing and the queue; codes
                and ``pclk``    go to 32 and the banks are cleared. An APB
                running         transfer waiting for the core ends with
                                ``apb_pslverr``. ``mc_req_ready``,
                                ``mc_rsp_valid`` and ``mc_win_open`` fall
                                within 1,343 ps, so they are low at every core
                                edge 1,818 ps (two core periods) or more after
                                the fall. Commands accepted before then and
                                responses not taken are dropped with the
                                queue, and an open window ends. After release
                                the APB side sends every setting again; the
                                core is ready, and ``mc_req_ready`` can rise,
                                once the banks are clear and the settings
                                have arrived.
``presetn``     40 ns, with     the APB registers go to their reset values
                ``pclk``        and the APB end of the crossing is reset. A
                running         core reply still in flight is dropped.
                                ``apb_pready`` falls with it, and is low at
                                every ``pclk`` edge 10 ns (one ``pclk``
                                period) or more after the fall. After
                                release the reset settings are sent to the
                                core, which keeps running its command. A
                                command that has not started by about one
                                ``pclk`` cycle after ``presetn`` falls waits
                                until the reset settings have reached the
                                core, and then runs with them.
                                ``mc_req_ready`` stays high while places are
                                free.
``trst_n``      20 ns           the TAP goes to Test-Logic-Reset and run goes
                                to 0, which stops a BIST run as above. The
                                flags of a finished run are lost.
==============  ==============  ==============================================

The minimum lengths cover two edges of each synchronizer that must see the
reset, the partitions' reset register and the return path of the crossing.
