B1: the bench build that CI ran out of time in
===============================================

``make ci`` on main at 94dd0a0 did not finish within CI's 180 minutes: the sign-off run of the
bench and its coverage was still building the bench when CI stopped it, while the own checks and
the early sign-off check (sdc, constrained and exceptions, 2,632 s) had passed. The rehearsal on
aeef97e had taken 117 minutes, 116 of them in that run.

What was seen
-------------

Sign-off's bench check builds the bench with Verilator (``--binary --timing``, its own options)
and then compiles the C++ it writes. On 94dd0a0 the front end (one thread) ran for two hours
without finishing, in the sign-off bench check and in a second build of the same files with
``--stats``; both were stopped. The design alone (top ``swc_core``, same options) went through the
front end in 55 s, so the bench made the difference.

A build with a tree dump after each front-end stage showed where the size came from:

====================================  ==========
stage                                 tree dump
====================================  ==========
before task inlining (``case``)       47 MB
after task inlining (``task``)        629 MB
after loop unrolling (``unroll``)     2.6 GB
====================================  ==========

The front end inlines every task and function at each call. Counting the inlined copies in the
dump after task inlining: the configuration access (``config_access``, with its TLP builder,
``send``, the wait for the completion and its error text) 3,624 times, ``make_config`` 3,659,
``config_payload`` 7,285, ``fail`` 4,025, and ``conclude`` (the end-of-run report, called from
``fail``) 4,085. Every run of the bench was inlined into the one main process.

A bench with the configuration access in one process per port and ``fail`` no longer calling
``conclude`` halved the dump after task inlining (295 MB, 1.77 GB after unrolling), but its front
end still spent more than five minutes in the stage after ``dfg-optimize`` and had not finished
when it was stopped after about 40 minutes. With each run in a process of its own as well, the
front end finished.

Change
------

Commit b884409: ``run_test`` starts the run's own process and waits for it, ``config_access``
hands its request to one process per port, and ``fail`` marks the end for one process that
concludes the run. Commit 407dd32 puts sign-off's mutant check into CI, in one sign-off run with
the bench and its coverage (``make function``), since every bench run passes.

After
-----

==========================================  ===============================================
front end of the bench build                210 s (``--stats``; 89 s in scheduling)
C++ of the bench build, ``make -j 4``       17.7 minutes (one output group holds the large
                                            run processes and sets that time)
``make bench`` (lock, design, bench,        11.4 minutes: bench 16 of 16 items (657 s),
coverage)                                   coverage 3 of 3 items (680 s)
``make mutants``                            27 minutes: mutants 29 of 30 and 16 of 20 in
                                            control logic, the same five survivors
bench runs in the simulator                 all twelve entries pass with the same FIGURE
                                            lines; runs end one cycle later, and some
                                            configuration steps in the routing, npblock and
                                            handoff runs land a cycle later
==========================================  ===============================================

The bench runs themselves take 234 to 258 s together in sign-off's build, against the 40 s that
sign-off's help asks for; the workload run alone takes about 85 s. This is what makes the mutant
check take 27 minutes.

``make ci`` on a clean clone of 407dd32 with an empty HOME ended with exit 0 after 79 minutes,
while the machine also built the layout again (``make layout`` on 7 threads) and ran sign-off's
gate-level bench. In that run the sign-off run of the bench, its coverage and the mutants passed
(bench 16 of 16 items at 1,175 s, coverage 3 of 3 at 1,250 s, mutants 2 of 2 at 2,125 s), the
early check passed sdc, constrained, exceptions and placement (2,657 s), and the own checks
passed, with the floorplan utilization and the 7-bank rates printed as open.
