Mutants of both benches (mutants-1, mutants-2)
==============================================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic from the RTL of each level and runs the level's bench
against each. Both levels met the bars at the first draw (mutants-1), but
some mutants survived, and each survivor was answered with a better test
where a port can show it. The draw comes from the RTL text, which did not
change between the two runs.

.. list-table::
   :header-rows: 1

   * - draw
     - mutants-1
     - mutants-2
     - survivors left
   * - partition, all
     - 29 of 30
     - 29 of 30
     - 22
   * - partition, control
     - 18 of 20
     - 19 of 20
     - 95
   * - top, all
     - 26 of 30
     - 28 of 30
     - 5, 8
   * - top, control
     - 14 of 20
     - 18 of 20
     - 91, 100

Checks added
------------

* Partition 91 (``!test_mode`` stuck at 1 in bank 0's enable): the ``bist``
  run raises ``test_mode`` between windows during traffic and shows that a
  later window left the step's earlier counters in the banks.
* Top 0 (the -32768 saturation limit inverted in one partition): the
  ``sweep`` run adds a 4,100-cycle window of one-signed data and reads all
  counters of one bit in each nibble at both limits.
* Top 20 (the APB clock mux stuck on ``tck``): the new run ``test_mode``
  clocks the whole engine on ``tck`` alone and checks reset codes, ready
  after the bank clear, ``ID`` and ``STATUS`` and one window.
* Top 93 (instruction register loaded outside Update-IR): ``reset_tap``
  resets the TAP through TMS and expects the bypass register.
* Top 94, 97 (bank clear cut short or never ending) and 106 (no clear after
  a BIST stop): ``reset_core`` and ``mbist`` read counters that the clear
  must have zeroed.

Survivors that no port can show
-------------------------------

* Partition 22 and 95 (``read_slot`` or ``!first[word]`` stuck at 1 in the
  flush controller's read enable): they add bank reads at idle and at a
  word's first slot of a window. No output uses the data read, so only the
  bank's power changes.
* Top 5 (a constant of the Update-DR next state): the Update-DR arm and the
  default arm give the same next state for that value.
* Top 8 and 100 (one partition's BIST ending early or skipping its last
  clear): March C- ends with every bank at zero, so the skipped clear
  changes no content, and the top raises done only when all eight
  partitions are done.
* Top 91 (``sweep_last`` following the crossing's held value): the held
  value changes only at a settings transfer, and no command can take the
  settings before the core has captured them.

The stage took 2,348 s for the top's draw on eight threads, because every
mutant reruns the eleven top runs until one fails.
