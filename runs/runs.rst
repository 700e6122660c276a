Runs
====

One line for each run of the flow that decided something. The bench and
mutant runs are recorded in ``mutants-1.rst`` and ``sizing.rst``. Slack is the
worst at the slow corner over the modes (hold also at the fast corner), in
ps. Each name has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``part-place-1``
     - ``dfea_part``
     - global placement
     - -11.6
     - -11.6
     - +1.0
     - 0 (trial route)
     - not run
     - 6,933 (synthesis)
