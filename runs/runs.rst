Runs
====

Each row is one run of the flow, judged at the stage it reached. Setup and hold
are the flow's own worst slacks in the functional mode, setup at the slow corner
and hold at the slow corner until route1 and at both corners after it, on
estimated wires up to global route and on extracted wires after it. The row of a
sign-off run gives sign-off's own figures over every mode and corner. Overflow is
the global router's first figure, in tracks over the adjusted capacity. DRC is
the router's count, or the sign-off deck's where the run reached it. Area is the
placed cell area without fill and taps. Records of the runs that decided something
are beside this table.

==========  ==================  ======  ========  ===========  =========  =====  ==============  ====================
Run         Stage reached       WNS     TNS       Hold (ps)    Overflow   DRC    Area (um2)      Record
                                (ps)    (ps)
==========  ==================  ======  ========  ===========  =========  =====  ==============  ====================
base        global route        -19.9   -19.9     +6.3         4,615      .      .               congestion.rst
e1          global route        -46.2   -46.2     +10.8        2,189      .      .               congestion.rst
e3          global route        -93.0   -301.9    +15.1        2,147      .      .               congestion.rst
e4          global route        +25.8   0         +16.3        3,485      .      .               congestion.rst
e5          global route        +47.1   0         +24.0        1,671      .      .               congestion.rst
e6          global route        +20.8   0         +14.6        3,001      .      .               congestion.rst
e7          global route        +58.4   0         +14.5        1,527      .      .               congestion.rst
e8          global route        +47.3   0         +27.9        1,636      .      .               congestion.rst
route1      final, GDS          +43.8   0         +12.0        1,517      0      .               clock_windows.rst
route2      sign-off            +33.9   0         +7.4         1,613      113    8,647           signoff_first.rst
route3      final, GDS          +33.6   0         +6.6         345        0      8,512           clock_windows.rst
clean       sign-off            +18.4   0         +6.4         345        0      8,511           signoff_clean.rst
latest1     sign-off timing     +28.3   0         +4.1         730        0      .               latest_rtl.rst
latest2     sign-off timing     +15.6   0         +4.5         587        0      .               latest_rtl.rst
final       sign-off            +15.6   0         +4.5         587        0      8,723           signoff_final.rst
tree1       final, GDS          +21.4   0         +8.5         .          .      .               signoff_freeze.rst
tree2       final, GDS          +14.6   0         +8.6         775        0      .               signoff_freeze.rst
freeze1     final, GDS          +36.9   0         +5.3         .          .      .               signoff_freeze.rst
freeze      sign-off            +54.5   0         +0.7         262        0      8,698           signoff_freeze.rst
final2      sign-off            +50.3   0         +7.0         262        0      8,789           signoff_freeze.rst
release     sign-off, release   +50.3   0         +7.0         262        0      8,789           release.rst
eco1        sign-off            +50.3   0         +7.4         0          0      8,794           eco1.rst
release11   sign-off, release   +50.1   0         +7.4         0          0      8,794           release11.rst
r12-1       final, GDS          +40.0   0         +9.4         .          0      8,174           r12.rst
r12-2       sign-off            +48.7   0         +7.5         .          0      8,240           r12.rst
r12-3       final, GDS          +28.8   0         +4.2         1,305      0      8,448           r12.rst
r12-4       sign-off            +69.1   0         +9.0         600        0      8,422           r12.rst
r12-5       final, GDS          +43.8   0         +4.7         580        0      8,381           r12.rst
r12-6       final, GDS          +50.1   0         +8.4         1,165      0      8,440           r12.rst
release12a  sign-off            +74.6   0         +7.9         1,165      0      8,440           release12.rst
r12-7       final, GDS          +31.6   0         +8.7         1,410      0      8,424           r12.rst
release12   sign-off, release   +39.7   0         +8.3         1,410      0      8,424           release12.rst
eco2-1      masks failed        +24.5   0         +8.7         .          0      8,424           eco2.rst
eco2-2      masks failed        +24.5   0         +8.7         .          0      8,424           eco2.rst
eco2-3      masks failed        -148.2  .         +8.7         .          0      8,424           eco2.rst
eco2-4      gate cases failed   +24.5   0         +8.7         .          0      8,424           eco2.rst
eco2-5      wiring              -56.3   .         +8.7         .          0      8,424           eco2.rst
eco2-6      wiring              -89.9   .         +8.7         .          0      8,424           eco2.rst
eco2-7      final, GDS          +24.5   0         +8.7         .          0      8,424           eco2.rst
release13   sign-off, release   +39.7   0         +8.3         .          0      8,424           release13.rst
release13b  sign-off, release   +39.7   0         +8.3         .          0      8,424           release13.rst
r14-1       sign-off timing     +28.3   0         -22.6        1,192      .      .               r14.rst
r14-2       sign-off            +28.3   0         +8.6         1,192      0      8,510           r14.rst
r14-3       sign-off timing     +53.5   0         +7.0         1,449      .      .               r14.rst
release14   sign-off, checks    +53.5   0         +7.0         1,449      0      8,355           release14.rst
r14-4       sign-off, checks    +53.4   0         +7.1         1,449      0      8,370           r14.rst
release14b  sign-off, checks    +53.4   0         +7.1         1,449      0      8,370           release14c.rst
release14c  sign-off, release   +53.4   0         +7.1         1,449      0      8,370           release14c.rst
release14d  sign-off, release   +53.4   0         +7.1         1,449      0      8,370           release14d.rst
==========  ==================  ======  ========  ===========  =========  =====  ==============  ====================

Run ``release`` rebuilt the database of run ``final2`` byte for byte from a
clean checkout, on the outline that is now fixed in the floorplan's settings.
The record "Closure by path class, and cells by class" takes that database
apart by path class and by cell class.

Runs ``eco1`` and ``release11`` are ECO 1 on the database of run ``release``.
Their overflow is that of the incremental global route of the changed nets
alone. The sign-off of run ``eco1`` failed only the record check, for want of
a row of the ECO's configuration. Run ``release11`` rebuilt release 1.0 and
the ECO from a clean checkout and signed off both.

Runs ``eco2-1`` to ``eco2-7`` are ECO 2 on the database of run ``release12``,
a metal-only change with its spare cells, and their figures are the router's
own after the wiring stage. Runs ``release13`` and ``release13b`` rebuilt
``eco2-7`` from clean checkouts and signed it off, with releases 1.0 to 1.2
again; ``release13b`` holds every kept mask in its ``[frozen]`` table. WNS is the design's worst path, which is not a
new one where it reads +24.5 ps. The router's TNS of the failing runs was not
kept. The change places no cell and runs no global route of
its own beyond the incremental one of its nets, so area is release 1.2's and
no overflow is given.

Runs ``r14-1`` to ``r14-3`` are release 1.4's layouts of ECO 3's function by
release 1.2's flow (runs/r14.rst). ``r14-1`` and ``r14-3`` ran the sign-off's
slack, electrical and clocks checks alone, and their hold is the sign-off's
worst over both modes. ``release14`` rebuilt ``r14-3`` from a clean checkout
and passed the sign-off command, but failed two of the project's checks.
``r14-4`` changes the ECO stage's clock window passes alone, so its stages up
to the detailed route are ``r14-3``'s. ``release14b`` rebuilt it from a clean
checkout and passed the whole sign-off and the project's checks, and its
release run was stopped when the bench gained two cases. ``release14c``
rebuilt it with that bench and signed it off, and ``release14d`` did the
same with the final bench.

Runs ``r12-1`` to ``r12-7`` are release 1.2's layouts of release 1.1's
function. ``release12a`` rebuilt ``r12-6`` from a clean checkout and failed
release 1.2's window check, and ``release12`` rebuilt ``r12-7``. Their
area counts the spare cells. The rows of runs that reached only GDS give the
flow's own figures at the end of its ECO stage.

