Sign-off from a clean checkout (clean-signoff-1)
================================================

``make signoff THREADS=6`` in a fresh clone of commit fc98f80, with an empty
home folder and a build folder of its own, took 96 minutes. It built both
levels from the RTL to GDS and views, ran both sign-offs and the own checks,
and ended with exit status 2 because checks failed, as below.

* The final DEF of each level was identical, byte for byte, to the working
  build's (top-route-22, part-route-3).
* ``dfea_part``: ``SIGNOFF PASS``, 29 checks passed.
* ``dfea_top``: ``SIGNOFF FAIL`` on ``record`` alone, 29 other checks
  passed. The run compared its figures with ``runs/signoff.csv`` as committed
  in fc98f80, which still held top-signoff-2's::

      fail cell_area_um2: 3172.4, recorded as 3104.2 (within 62.1)
      fail setup_slack_ns: 0.012161, recorded as -0.007705 (within 0.019)

  Its figures equal those of top-signoff-4, which are committed since.
* Own checks: scan shift (8 and 68 chains), four-state reset (four runs),
  SLVT share, clock slew and IR maps passed; flat timing failed on the core
  insertion delay (696.2 ps at SS in func and mbist) and on the flat hold in
  shift at FF (-19.5 ps), the two items of ``signoff/pending``.
