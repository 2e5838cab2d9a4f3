.. ============================================================================
.. index.rst : Firefinch-TSC document list
.. ============================================================================

=======================
Firefinch-TSC documents
=======================

Firefinch-TSC is a touch controller chip in IHP SG13G2 for a 12-inch in-cell display. Its documents are given
in the following table, in the order in which a new reader takes them.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Document
     - File
     - Contents
   * - Firefinch-TSC interface specification
     - interface.rst
     - pins, clocks and resets, sample links, scanning, SPI and registers, as seen at the pads
   * - Firefinch-TSC specification
     - specification.rst
     - units and their interfaces, clocks and gating, cycle budgets, memories, floorplan, power and test
   * - Firefinch-TSC integration notes
     - integration.rst
     - pinout, supplies, clocks, reset, bring-up over SPI, interrupts, test access and hand-off views
   * - Firefinch-TSC design review
     - design_review.rst
     - failing cases found in the plan, their fixes and the runs that cover them
   * - Firefinch-TSC verification
     - verification.rst
     - bench runs, their results, mutants left alive and what was not run
   * - Firefinch-TSC pinout
     - pinout.rst
     - all 66 pads with their place, cell, direction, drive and load, generated from the finished database
   * - Firefinch-TSC results
     - results.rst
     - power by state, group and unit, static IR drop and timing by mode and corner, from one run
