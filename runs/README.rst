Runs
====

One row for each run that reached a stage. Setup is read at SS with 5% late
derate and 28 ps uncertainty, hold at FF, both with ideal clocks and placement
estimates until a clock tree exists, with global-route estimates at global
route, and by ``signoff run`` on extracted parasitics for a final database.
Records of the runs that decided something are beside this file.

.. table:: Runs

   ====  =========  =========  ==========  ========  ========  ========  ========  =====  =========================  ======================
   run   commit     stage      WNS (ps)    TNS (ns)  hold      overflow  DRC       LANES  area (um2, cells / core)   record
   ====  =========  =========  ==========  ========  ========  ========  ========  =====  =========================  ======================
   s1    bea72f3    synthesis  n/a         n/a       n/a       n/a       n/a       2      10,195 / n/a               First synthesis
   s2    bea72f3    synthesis  n/a         n/a       n/a       n/a       n/a       1      8,452 / n/a                First synthesis
   p1    a74ece4    place      -823        -665      -9.7      n/a       n/a       1      10,992 / 34,260            Placement timing
   p2    (flow)     place      -563        -398      n/a       n/a       n/a       1      n/a                        Placement timing
   p3    (flow)     place      -451        -339      n/a       n/a       n/a       1      n/a                        Placement timing
   p4    (flow)     place      -254        -132      n/a       n/a       n/a       1      n/a                        Placement timing
   p5    (flow)     place      -213        -59       n/a       n/a       n/a       1      n/a                        Placement timing
   p6    33bf8db    place      -4.2        -0.006    -9.7      n/a       n/a       1      16,286 / 29,406            Placement timing
   p7    e7c595d    place      -5.9        -0.011    -12.1     n/a       n/a       1      16,381 / 29,873            Placement timing
   c1    a4be8c6    clock      -1.0        -0.002    +4.6      n/a       n/a       1      10,919 cells / n/a         First clock tree
   c5    5ba4db2    clock      -1.0        -0.001    +4.8      n/a       n/a       1      n/a                        Clock tree
   c11   c067214    clock      -0.8        -0.001    +6.3      n/a       n/a       1      n/a                        Clock tree
   f1    f898f3f    global rt  -2.6        -0.003    +7.1      0         n/a       1      18,055 / 29,847            First route
   f2    be2b0a7    final      +10.3       0         -2.6      0         0         1      17,484 / 29,847            First route
   c15   (flow)     clock      -48.5       n/a       -17.2     n/a       n/a       1      n/a                        Clock without stubs
   c16   (flow)     clock      -1.5        n/a       +4.6      n/a       n/a       1      n/a                        Clock without stubs
   c17   (flow)     clock      -1.4        n/a       +4.7      n/a       n/a       1      n/a                        Clock without stubs
   c19   d83ae7d    clock      -1.5        n/a       +4.6      n/a       n/a       1      n/a                        Clock without stubs
   c19   d83ae7d    global rt  -0.6        n/a       +4.9      0         n/a       1      n/a                        Clock without stubs
   e1    8bff8e9    eco        n/a         n/a       n/a       n/a       1,798     1      n/a                        Routed ECO
   e2    1afa0b5    eco        met         0         met       n/a       n/a       1      n/a                        Routed ECO
   f5    3dc423a    global rt  -1.6        -0.004    +9.5      0         n/a       1      17,878 / 29,847            Sign-off run f5
   f5    3dc423a    final      +5.6        0         -108.0    0         0         1      10,721 / 29,847            Sign-off run f5
   f7    74e6d99    eco        n/a         n/a       n/a       0         3,525     1      n/a                        Routed ECO run f7
   f8    f3a5032    eco        +5.6        0         -108.0    n/a       0         1      10,721 / 29,847            Routed ECO run f7
   f9    803df16    eco        n/a         n/a       n/a       0         2,095     1      n/a                        Routed ECO runs f9, f10
   f10   8243b45    final      +7.1        0         +5.0      0         0         1      10,741 / 29,847            Routed ECO runs f9, f10
   r11   44d3d3b    final      +7.1        0         +5.0      0         0         1      10,741 / 29,847            Release 1.1, run r11
   c24   (flow)     clock      n/a         n/a       n/a       n/a       n/a       1      n/a                        Clock stage for 1.2
   c25   (flow)     clock      n/a         n/a       n/a       n/a       n/a       1      n/a                        Clock stage for 1.2
   c26   (flow)     clock      -1.5        -0.002    +7.0      n/a       n/a       1      10,051 cells / n/a         Clock stage for 1.2
   c26   (flow)     global rt  -3.5        -0.008    +9.5      0         n/a       1      n/a                        Clock stage for 1.2
   c27   (flow)     clock      -0.1        0         +8.2      n/a       n/a       1      9,523 cells / n/a          Clock stage for 1.2
   c28   (flow)     clock      -0.1        0         +8.2      n/a       n/a       1      9,609 cells / n/a          Clock stage for 1.2
   c29   (flow)     clock      0           0         +8.2      n/a       n/a       1      n/a                        Clock stage for 1.2
   c30   (flow)     clock      0           0         +8.2      n/a       n/a       1      9,526 cells / n/a          Clock stage for 1.2
   c31   90d4bc8    clock      0           0         +8.2      n/a       n/a       1      9,526 cells / n/a          Clock stage for 1.2
   c32   9ba44a3    clock      0           0         +8.2      n/a       n/a       1      9,527 cells / n/a          Clock stage for 1.2
   c33   80021cd    clock      -0.4        -0.001    +8.2      n/a       n/a       1      9,542 cells / n/a          Clock stage for 1.2
   r12   80021cd    global rt  -2.6        -0.005    +9.2      0         n/a       1      n/a                        Release 1.2 candidate, run r12
   r12   80021cd    final      +4.1        0         -1.5      0         0         1      9,574 / 29,847             Release 1.2 candidate, run r12
   c34   (flow)     clock      -0.2        -0.0002   +8.2      n/a       n/a       1      9,565 cells / n/a          Clock stage after r12
   c34   (flow)     global rt  -2.8        n/a       +9.2      0         n/a       1      n/a                        Clock stage after r12
   c35   02cd2dd    clock      -1.6        -0.002    +8.2      n/a       n/a       1      9,591 cells / n/a          Clock stage after r12
   c37   (flow)     clock      -0.5        -0.001    +8.2      n/a       n/a       1      9,559 cells / n/a          Clock stage after r12
   r13   02cd2dd    global rt  -2.3        -0.007    +9.2      0         n/a       1      n/a                        Release 1.2 candidate, run r13
   r13   02cd2dd    final      +2.5        0         +3.1      0         0         1      9,620 / 29,847             Release 1.2 candidate, run r13
   r14   a6134df    global rt  -2.4        -0.007    +9.2      0         n/a       1      n/a                        Release 1.2, run r14
   r14   a6134df    final      +2.2        0         +2.7      0         0         1      9,620 / 29,847             Release 1.2, run r14
   n9    (study)    route      n/a         n/a       n/a       n/a       0         1      10 nets rerouted           Incremental route on the final database
   n10   (study)    route      n/a         n/a       n/a       n/a       0         1      40 nets rerouted           Incremental route on the final database
   r15   c012259    final      +2.2        0         +2.7      0         0         1      9,620 / 29,847             Release 1.3 change on run r14
   v5    87ddf90    change     +2.2        0         +2.6      n/a       204       1      +197 cells, 635 nets       Release 1.3 change on run r14
   r16   29feb80    final      +2.2        0         +2.7      0         0         1      9,620 / 29,847             Release 1.2.1, runs m1 to m13
   m1    29feb80    eco        met         0         -17.3     0         n/a       1      n/a                        Release 1.2.1, runs m1 to m13
   m2    2bac747    final      +1.4        0         +0.1      0         0         1      9,724 / 29,847             Release 1.2.1, runs m1 to m13
   m5    d8a9a1c    final      +1.3        0         +1.0      0         6         1      9,724 / 29,847             Release 1.2.1, runs m1 to m13
   m6    1a3e67e    final      +8.3        0         +0.2      0         0         1      9,714 / 29,847             Release 1.2.1, runs m1 to m13
   m7    1a3e67e    final      +1.4        0         +0.1      0         0         1      9,724 / 29,847             Release 1.2.1, runs m1 to m13
   m8    3969365    final      n/a         n/a       n/a       0         n/a       1      9,733 / 29,847             Release 1.2.1, runs m1 to m13
   m9    f80db08    global     -0.4        0         -27.3     0         n/a       1      n/a                        Release 1.2.1, runs m1 to m13
   m11   f80db08    final      +0.7        0         +3.0      0         0         1      9,684 / 29,847             Release 1.2.1, runs m1 to m13
   m12   311b16b    final      +0.7        0         +3.0      0         3         1      9,685 / 29,847             Release 1.2.1, runs m1 to m13
   m13   bd07301    final      +0.7        0         +3.0      0         0         1      9,684 / 29,847             Release 1.2.1, runs m1 to m13
   ====  =========  =========  ==========  ========  ========  ========  ========  =====  =========================  ======================

Runs p2 to p5 were made on RTL and flow scripts between commits while the
pipelining was being done, so they name no commit, and their areas were not
kept. Runs p6 and p7 are ``make ci`` on clean checkouts of ``33bf8db`` and
``e7c595d``. Run c1 is the first clock tree, on a placed database of the RTL of
``a4be8c6``; its hold is after hold repair. In p1 and p6
the area is the placed standard-cell and macro area (``Design area`` in the
placement log) over the core area. Hold is the fast-corner worst slack before
any hold repair, which the flow leaves to the clock tree stage.

Runs c5 and c11 are clock-stage runs on placement estimates, described in the
clock tree record; c5 ran on the placement of ``59da8dd`` and c11 on that of
f1. Run f1 is the current RTL (``70446ed``) placed at ``f898f3f``, with the
clock stage of c1's method; its detailed route was stopped. Run f2 takes f1's
placement through the clock stage of c5 (``7601791``), global and detailed
routing and the final stage with its ECO (``be2b0a7``). Its figures are those
of the whole ``signoff run``: setup at SS in the function mode, hold at FF, 0
router and DRC markers, and the standard-cell (10,491 um2) and macro
(6,993 um2) area over the core.

Runs c15 to c21 are clock-stage runs on one placement of the floorplan of
``d83ae7d``, described in the record of the clock tree without long stubs.
c15 to c17 ran on flow scripts between commits and name no commit, and c18,
c20 and c21 were stopped before repair, so they have no row. c19 is the clock
stage of ``d83ae7d``; its second row is its global route with a 10 ps hold
margin, before the margin was raised to 20 ps in the same commit. Their TNS
was not kept.

The idle power record breaks the idle power of f2 down by clock branch and
weighs Vt swaps on its database in scratch sessions, so it adds no row.

Run e1 is the ``eco`` stage of ``8bff8e9`` on f2's routed database. Its
detailed route was ended in its 2nd iteration without converging, so the DRC
column holds the router's count after the 1st, and no timing after the change
exists.

Run e2 is the ``eco`` stage of ``1afa0b5`` on the same database. It changes
flavours only, so it moves no wire, and its setup and hold were read by the
stage itself on extracted parasitics (every endpoint met at SS and FF).

Run f5 is ``make signoff`` on a clean checkout of ``3dc423a``, every stage
built in one go. Its final row gives the whole ``signoff run``: setup at SS in
the function mode, and as hold the worst at FF in any mode, which is the shift
mode's -108.0 ps (-131.8 ps at SS); the function mode's hold is met. Its global
route row gives the design area over the core as the flow reports it, and the
final row the standard-cell area that sign-off counts. Runs f3 (``d83ae7d``)
and f4 (``1afa0b5``) were the same kind of run and were cut off in detailed
routing when the machine stopped, so they have no row.

``make signoff`` on a clean checkout of the release commit ``40b9db5`` reused
every stage of f5, since no stage input had changed, and ran ``signoff run``
and the own checks again on the same database: ``SIGNOFF OPEN`` with 26 items
passed and slack and clocks open on their listed rows, and own checks 14
passed, 1 open, 0 failed. Its recorded figures equal f5's.

Run f7 is ``make eco`` on a checkout of ``74e6d99`` with a copy of f5's build
folder: the ECO stage with its edits that add cells (196 delay cells on the
shift-mode crossings, nine clock leaves with a second driver). Its overflow
column is the incremental global route's; its DRC column is the router's
count after the last iteration that completed (the 0th of the third attempt),
since the detailed route did not converge and was stopped, and no timing
after the change exists.

Run f8 is ``make gds`` on checkouts of ``54c2cc2`` and ``f3a5032`` with another copy of f5's build
folder: the ECO stage with those edits off. It wrote a ``5_eco.odb`` equal byte
for byte to f5's, so the final stage, the GDS and the hand-off views were not
rebuilt, and its row repeats f5's final figures. Its shift-mode list on the
result (``reports/5_eco_shift_hold.txt``) reads -131.8 ps at SS and -108.0 ps
at FF on the same 49 endpoints, as sign-off did on f5.

``make signoff`` on a clean checkout of ``b5cd78a``, with f8's build folder,
rebuilt nothing and ran ``signoff run`` and the own checks again on that
database: ``SIGNOFF OPEN`` with 26 items passed and slack and clocks open on
their listed rows, and own checks 14 passed, 1 open, 0 failed. Its recorded figures equal
f5's.

Run f9 is ``make eco`` on a checkout of ``803df16`` with a copy of f5's build
folder (through f8's): the edit stage with a delay on the fabric clock, delay
cells on the crossing D pins in allowed cells, nine clock leaves with a second
driver, and an incremental reroute of the changed nets and those beside and
over the changes. Its DRC column is the router's count at the last progress
line of its first iteration, where it was stopped; no timing after the change
exists.

Run f10 is the same folder at ``65af5e0`` (edit stage, every net routed again
from its guides, 0 router markers) and ``8243b45`` (the edit and flavour
stages split, setup mended by flavour; only the flavour pass ran), then
``make handoff`` and ``make signoff`` on a clean checkout of ``bd9aeb4``, which
rebuilt no stage: ``SIGNOFF PASS`` with 28 items passed. Its row gives
sign-off's figures (setup at SS, hold over all modes and corners, worst at FF).

Run r11 is ``make signoff`` on a clean checkout of ``bfbee68`` with an empty
build folder, every stage built in one go and stopped at its sign-off step,
then ``make release`` on a clean checkout of the release commit ``44d3d3b``
with the same folder, which rebuilt nothing: ``SIGNOFF PASS`` with 29 items
passed under the release bars. ``signoff run --record`` on the same database
wrote ``runs/signoff.csv`` unchanged. Its final database is equal byte for
byte to f10's, so its row repeats f10's figures.

Runs c24 to c33 are the clock stage alone on r11's placed database, 4 threads,
on the flow of the commit named or on flow changes between ``fdc7942`` and
``90d4bc8`` (record "Clock stage for release 1.2"). Their hold is after the
clock stage's repair at its margin. Run c26 also went through global route.
Their area is the standard-cell area in um2 that ``scripts/clock_report.tcl``
reads. Run r12 is ``make signoff`` on a clean checkout of ``80021cd`` with an
empty build folder (record "Release 1.2 candidate, run r12"); its final hold
is the function mode at FF, and shift-mode hold missed by 11.2 ps.
Runs c34 to c37 are the clock stage alone on a placed database equal to
r11's, on the flow of ``02cd2dd`` or on settings changed from it (record
"Clock stage after run r12"); c35 is run r13's own clock stage. Run c36 was
stopped once its one change had moved no clock pin, and has no row.

Run r13 is ``make signoff`` on a clean checkout of ``02cd2dd`` with an empty
build folder (record "Release 1.2 candidate, run r13"). Its final hold is the
function mode at FF; shift-mode hold missed by 4.4 ps at one input path.

Run r14 is ``make signoff`` on a clean checkout of ``a6134df`` with an empty
build folder, and release 1.2's database (record "Release 1.2, run r14"); its
final hold is the worst of both modes at FF.

Runs n9 and n10 route a null change and a ten-buffer edit on a copy of r14's
final database, with every kept net held (record "Incremental route on the
final database"); their DRC column is the router's count. Run r15 is ``make
gds handoff`` from an empty build folder on a clean checkout of ``c012259``;
its databases equal r14's byte for byte, so its figures are r14's. Run v5 is
the change's stages on r15's folder at ``87ddf90``: timing from the flow's
final view, DRC from the change's sign-off (routing check, 204 markers). Runs
v1 to v4 stopped before sign-off and have no row (record "Release 1.3 change
on run r14").

Run r16 is release 1.2 built again from an empty folder beside the mended
runs; its databases equal r14's byte for byte, so its figures are r14's. Runs
m1 to m8 are release 1.2.1's layout runs: m1's hold is the flow's own view
after the flavour pass, the other rows' figures are their sign-off's, and
the DRC column counts the routing check's markers. Runs m3 and m4 stopped on
their clock figures and hold and have no row. Run m7 ran in a checkout of its
own on a copy of m5's folder, and its sign-off did not write
``runs/signoff.csv``. Run m8 was stopped after its final stage on its own
clock figures and had no sign-off; its area is the own clock report's.
Run m9 moved clock gates before the tree and stopped at global route, with
the flow's figures there; run m10, the same on every branch, stopped after
the clock stage on its clock figures and has no row. Both ran the script of
``f80db08`` from a study branch, whose copy differs only in its comments.
Run m11's figures are the flow's final view, since its sign-off failed
``electrical`` and was replaced; runs m12 and m13 are run m11's route with
the edit stage of their commits and the stages after it, and their figures
are their sign-off's.
