.. ============================================================================
.. results.rst : power, IR drop and timing results of the release run
.. ============================================================================

=====================
Firefinch-TSC results
=====================

This document gives the measured power, static IR drop and timing of the finished chip. Its parts are written
by scripts from the outputs of one run, named in each part: flow/power_results.py from the power-ratio
folder and the sign-off output, flow/timing_summary.py from the sign-off output and the clock-tree report.
`make results RUN=<run>` writes them after `make signoff`.

.. include:: results_power.rst

4. Timing
=========

.. include:: results_timing.rst
