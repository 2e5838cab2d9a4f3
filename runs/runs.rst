.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

==============
Firefinch runs
==============

Each run of the flow that decided something is listed in the following table, with its record. Slack is at
the slow corner (1.08 V, 125 C) in the func mode; hold is not timed before the clock tree. Area is the
standard-cell area after synthesis. Run P2 ran the RTL of 5207127 with the flow of 5024c69 less its SPI
port placement, which was not committed on its own.

=====  =========  ==============  ========  =========  =========  ==========  =====  ===========  =================
Run    Commit     Stage           WNS ns    TNS ns     Hold ns    Overflow    DRC    Area um2     Record
=====  =========  ==============  ========  =========  =========  ==========  =====  ===========  =================
S1     fe67e72    synthesis       n/a       n/a        n/a        n/a         n/a    1,141,123    synth-lanes.rst
P1     3c00d09    placement       -1.816    -75.544    n/a        n/a         n/a    1,141,137    place-1.rst
P2     5207127    placement       -0.943    -4.080     n/a        n/a         n/a    1,172,062    place-2.rst
P3     5024c69    placement       +0.182    0.000      n/a        n/a         n/a    1,172,062    place-2.rst
R1     4216509    global route    -1.029    -6.646     +0.011     0           n/a    1,172,062    route-1.rst
=====  =========  ==============  ========  =========  =========  ==========  =====  ===========  =================
