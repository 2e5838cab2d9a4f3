.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

==============
Firefinch runs
==============

Each run of the flow that decided something is listed in the following table, with its record. Slack is at
the slow corner (1.08 V, 125 C) in the func mode; hold is not timed before the clock tree, and is the worst
of every mode and corner that the stage timed. The figures of runs R3 and R5 are signoff's, with its own
extraction, and their DRC counts leave out the kit's pad markers; before run R3 the DRC column gives the
detailed router's count. Run R4 stopped when the setup repair after global route failed. Run R5's hold figure
is the shift mode's, at four or five clock-gate enables, and it ran the RTL of 3b7cb9e. Runs R6 and R7 ran
the RTL of e03cc20. Run R6's stages ran the scripts of 041fe3a, its finish stage a second time; run R7 carried
its build on from the shift-mode ECO with the ECO of 71b9ae6, whose own extraction gives its figures, and was
stopped there. Run R6's hold figure is its sign-off's worst over every mode and corner. Run R8 tried the ECO
changes on run R6's routed database; its figures are signoff's on the finished database of its first part
(R8a, the ECO of 5bedb06 before its second round), whose hold figure is the shift-mode miss that the
shift-hold stage of 5fe2377 then repaired. Run R9 ran the RTL of e03cc20 with the flow of 763a497, and
its hold figure is its sign-off's worst over every mode and corner. Trial E10 ran the ECO stages of 11c11cb,
which read each corner's extraction with its own capacitance unit, on a copy of run R9's detailed route; its
figures are the ECO's own, and its finish stage and sign-off were cut off when the machine was shut down. Run
R10 rebuilt the chip from an empty build folder at e6f867f (PERF_SAMPLES counted one cycle late); its
figures are the ECO's own on the slow copy of the extraction, and its hold figure is the worst of the ECO
stages' func and shift timing. Run R11 carried run R10's build on from the ECO, with the shift-hold stage of
b878d97 and the eco_fix stage of ad3521b; its figures are signoff's on the finished database of 888c4da, and
its hold figure is signoff's worst over every mode and corner. Trial C11, a changed tree stage on run R10's
placed database that was not committed, has no row: it measured clock trees alone (runs/route-11.rst,
section 6). Run R12 rebuilt the chip from an empty build folder at eead9a7 (the tree's leaf balance and the
faster ECO stages); its figures are the eco_fix stage's own extraction, with the clock nets annotated, and it was
stopped in the finish stage. Trials C12, E12 and C13 tried the tree stage, the ECO stages and the clock wire's estimate
on copies of earlier databases and have no row (runs/route-12.rst). Run R13 rebuilt the chip at 0632886 (its
placement made at 1c42c30 with equal inputs) and run R14 at 11b803c, each from an empty build folder in a
fresh clone; their figures are signoff's, and the hold figure its worst over every mode and corner. Trials C14
and F13 have no row (runs/route-13.rst). Runs R15 (092c8a8, the RTL's idle and doze clock gates) and R16
(ac54f87, the macro clock buffers off the balance chains) rebuilt the chip from empty build folders in fresh
clones, and their figures are signoff's in the same way; trials C16 and C16b have no row (runs/route-15.rst). Run R17 (6899a4e, each routing layer's RC from the
extraction for the global-route estimates) did the same, and trial T17 has no row (runs/route-17.rst). Runs R18 (cf63f0e, a diode beside every SRAM input that
logic drives) and R19 (6968e08, with eco_fix's diode step of 4d92e6b) rebuilt the chip from empty build
folders in fresh clones, and their figures are signoff's; run R18's sign-off failed on one antenna net, and
its continuation from the eco_fix stage with 4d92e6b was ended by a restart of the machine and gave no
figures. Trials T18a, T18b and T18c have no row (runs/route-18.rst). Run R20 carried a copy of run R19's build on from the
eco_fix stage with f98132a (diodes at gates within 5% of the antenna ratio); its figures are signoff's. Run R21 (58c3b3a, an
antenna buffer at each block pin near the ratio with the block's own metal counted) rebuilt the chip from an
empty build folder in a fresh clone, and its figures are signoff's; trial T21a has no row (runs/route-21.rst). Runs
R22a and R22b were stopped after routing, and run R23 (0ba6d2b) rebuilt the chip from an empty build folder in a fresh
clone (runs/route-22.rst). Run R24 carried a copy of run R23's build on from the eco_fix stage with the eco_close stage
of 68a531f; its figures are signoff's (runs/route-24.rst). Runs R25 and R26 started from synthesis in fresh
clones and were not finished; their figures are the flow's own at the stage given (runs/route-25.rst). Run R27
(02ffcf0, its eco stage of 4a11ec2) started from synthesis in a fresh clone and stopped in the eco_close stage,
runs R28 (f2f2348) and R29 (7fecada) started from run R27's placed and scan databases and were stopped after
the route stage; their figures are the flow's own at the stage given, and trials T25 to T35 have no row
(runs/route-27.rst). Run R30 is trial T35 carried on from its detailed route (synthesis to scan from run
R27) with the eco_close stage of 4b71c49; its figures are signoff's, its hold figure signoff's worst over
every mode and corner. Run R30a is the same build with the eco_close stage of f96d1f9, whose figures are
that stage's own. Trials T36 and T37 have no row (runs/route-30.rst). Runs R31 and R31b laid out the RTL of ddd7208 from synthesis in fresh
clones, run R31b from run R31's placement with its own tree stage (e964b2d); both ran the eco_close stage of
af84c2f, and run R31b, carried on in a copy of its build, the eco_final stage of 4706583 (runs/route-31.rst).
Run R31's figures are those of its first sign-off, which was stopped after its judge; run R31b's are
signoff's on its finished database. Run R32 rebuilt 279c1f8 from synthesis in a fresh clone with the metal
fill of 4d303bf; its stages read run R31b's figures, and its figures are signoff's (runs/route-32.rst). Area is the
standard-cell area after synthesis. Run P2 ran the RTL of 5207127 with the flow of 5024c69 less its SPI port
placement, which was not committed on its own.

=====  =========  ==============  ========  =========  =========  ==========  =====  ===========  =================
Run    Commit     Stage           WNS ns    TNS ns     Hold ns    Overflow    DRC    Area um2     Record
=====  =========  ==============  ========  =========  =========  ==========  =====  ===========  =================
S1     fe67e72    synthesis       n/a       n/a        n/a        n/a         n/a    1,141,123    synth-lanes.rst
P1     3c00d09    placement       -1.816    -75.544    n/a        n/a         n/a    1,141,137    place-1.rst
P2     5207127    placement       -0.943    -4.080     n/a        n/a         n/a    1,172,062    place-2.rst
P3     5024c69    placement       +0.182    0.000      n/a        n/a         n/a    1,172,062    place-2.rst
R1     4216509    global route    -1.029    -6.646     +0.011     0           n/a    1,172,062    route-1.rst
R2     69985e0    detailed route  -1.244    -44.596    +0.019     0           0      1,172,048    route-2.rst
R3     c74623f    sign-off        -1.588    -5.803     -0.084     0           851    1,172,048    route-3.rst
R4     3b7cb9e    global route    -2.153    n/a        +0.043     n/a         n/a    1,168,616    route-4.rst
R5     459057a    sign-off        -0.553    -3.879     -0.749     0           3      1,168,631    route-5.rst
R6     041fe3a    sign-off        -0.441    -3.205     +0.068     0           7      1,175,564    route-6.rst
R7     71b9ae6    ECO, stopped    -3.193    -187.597   -1.512     n/a         n/a    1,175,564    route-6.rst
R8     5bedb06    ECO trial       +0.179    0.000      -0.486     n/a         0      1,175,564    route-8.rst
R9     763a497    sign-off        -0.206    -0.253     +0.075     0           0      1,175,564    route-9.rst
E10    11c11cb    ECO trial       +0.015    0.000      +0.050     n/a         n/a    1,175,564    route-10.rst
R10    e6f867f    ECO             +0.207    0.000      +0.027     0           0      1,176,225    route-10.rst
R11    888c4da    sign-off        +0.402    0.000      +0.086     0           0      1,176,225    route-11.rst
R12    eead9a7    eco_fix         -0.026    -0.026     +0.051     0           0      1,176,225    route-12.rst
R13    0632886    sign-off        +0.395    0.000      +0.083     0           0      1,176,225    route-13.rst
R14    11b803c    sign-off        +0.395    0.000      +0.076     0           0      1,176,225    route-13.rst
R15    092c8a8    sign-off        +0.305    0.000      +0.090     0           0      1,177,435    route-15.rst
R16    ac54f87    sign-off        +0.381    0.000      +0.080     0           0      1,177,435    route-15.rst
R17    6899a4e    sign-off        +0.374    0.000      +0.091     0           0      1,177,435    route-17.rst
R18    cf63f0e    sign-off        +0.342    0.000      +0.073     0           0      1,177,435    route-18.rst
R19    6968e08    sign-off        +0.342    0.000      +0.073     0           0      1,177,435    route-18.rst
R20    f98132a    sign-off        +0.342    0.000      +0.073     0           0      1,177,435    route-18.rst
R21    58c3b3a    sign-off        +0.342    0.000      +0.073     0           0      1,177,435    route-21.rst
R22a   815474a    route           -2.559    -35.030    +0.043     n/a         n/a    1,303,761    route-22.rst
R22b   923efbb    route           -3.866    -77.633    +0.013     n/a         n/a    1,309,048    route-22.rst
R23    0ba6d2b    sign-off        +0.465    0.000      -0.0002    0           0      1,313,512    route-22.rst
R24    68a531f    sign-off        +0.465    0.000      +0.039     0           0      1,313,512    route-24.rst
R25    1ddbb1d    eco_fix         -1.797    -2.007     -0.097     0           n/a    1,330,668    route-25.rst
R26    9809041    route           -2.526    -31.425    +0.009     0           n/a    1,332,686    route-25.rst
R27    4a11ec2    eco_fix         -0.926    -9.289     -1.514     0           n/a    1,332,686    route-27.rst
R28    f2f2348    route           -0.810    -3.122     -0.026     0           n/a    1,332,686    route-27.rst
R29    7fecada    route           -1.580    -4.769     +0.014     0           n/a    1,332,686    route-27.rst
R30a   f96d1f9    eco_close       -0.031    -0.031     +0.013     0           n/a    1,332,686    route-30.rst
R30    4b71c49    sign-off        +0.288    0.000      +0.034     0           0      1,332,686    route-30.rst
R31    af84c2f    sign-off        +0.320    0.000      -0.110     0           n/a    1,332,563    route-31.rst
R31b   4706583    sign-off        +0.312    0.000      +0.083     0           0      1,332,563    route-31.rst
R32    279c1f8    sign-off        +0.312    0.000      +0.083     0           0      1,332,563    route-32.rst
=====  =========  ==============  ========  =========  =========  ==========  =====  ===========  =================
