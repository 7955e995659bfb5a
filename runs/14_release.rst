Release 1.3
===========

Release 1.3 was built twice. The second release run, of commit 45bc9d7, is the release. It
carries the ``clk_sym`` tree reworked on the sign-off's extraction (``09_clock_tree.rst``,
attempt cx5), stepping A's own extraction taken as the sign-off takes it, release 1.3's spare
cells, and stepping A1's mapping of ``18_dense_spares.rst`` (attempt m3). The first release
run, of commit 75f5124, follows below.

Second release run
------------------

Commit 45bc9d7 was built in a fresh clone beside the specification's locked files, with an
empty build folder, on 4 threads for the flow and 8 sign-off jobs. ``make signoff`` rebuilt
stepping A from synthesis to GDS with its hand-off views (run 34), built steppings B (run 35)
and A1 (run 36) with their views beside stepping A's own checks and sign-off, then ran each
stepping's checks and sign-off in the order A, B, A1 and recorded all three. ``signoff run
--release`` ran on A once A's record was written, and on B and A1 once B's was, beside A1's
sign-off. ``make signoff`` took 146 minutes (8,790 s) and ended with ``failed: none``. A1's
``--release`` run was killed by the kernel for want of memory while three sign-off runs and a CI
run shared the machine, and was run again once ``make signoff`` had ended.

.. code-block:: text

   SIGNOFF OPEN atemoya_sfa (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN atemoya_sfa_b (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN atemoya_sfa_a1 (not signed off): 26 passed; open: mutants, slack, electrical, goals; not applicable: rebuilt, levels, faults, record
   failed: none
   SIGNOFF FAIL atemoya_sfa (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL atemoya_sfa_b (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL atemoya_sfa_a1 (not signed off): 27 passed; failed: mutants, slack, electrical, goals; not applicable: rebuilt, levels, faults

The die area (6,499,494 um² against at most 5,742,000) and the mutant check (25 of 30 against
26) hold all three steppings, as in release 1.2; both are listed in ``signoff/pending`` and fail
the release runs. Stepping A1 is also open on setup and on its electrical limits, both listed
with their cause. Steppings A and B have nothing open beyond release 1.2's listed misses. No
stepping is signed off.

.. csv-table::
   :header: "figure", "stepping A (run 34)", "stepping B (run 35)", "stepping A1 (run 36)"

   "die", "3211.72 x 2023.68 um, 6,499,494 um², 1.587:1", "same", "same"
   "spare cells", "84 clusters, 2,292 cells, 21,065 um²", "unchanged", "312 used (268 gates, 44 flops) and 40 buf_4"
   "setup / hold slack, sign-off (ns)", "+0.106 / +0.111", "+0.091 / +0.091", "-11.876 / +0.111"
   "setup / hold slack, own timing (ns)", "+0.104 / +0.111", "+0.059 / +0.091", "-11.876 / +0.111"
   "setup at tt, sign-off (ns)", "+2.391", "+2.385", "-0.952 (8 endpoints)"
   "clk_sym from the pin at ss (ns)", "3.603 to 3.904, skew 0.301", "3.602 to 3.931, skew 0.330", "3.606 to 3.910, skew 0.303; new sinks 3.755 to 3.881"
   "clock-pin slew at tt, sign-off (ps)", "125.5", "125.5", "129.5"
   "worst transition on other nets", "no violation of 1.5 ns", "no violation of 1.0 ns", "270 pins over 1.5 ns at ss (worst 6.98 ns), 109 at tt, 25 at ff; 38 over capacitance at ss"
   "hold buffers of the cell area", "0.41% (1,085 cells)", "0.41%", "0.41%"
   "static drop", "0.62% (9.85 mV)", "0.62% (9.85 mV)", "0.62% (9.85 mV)"
   "power on the workload, ss", "242.0 mW", "242.0 mW", "242.4 mW"
   "global route over the reserve", "91 after the passes, 99 after repair", "not rerouted globally", "changed nets only"
   "cells changed against A", "", "377 added, 233 resized, 6 moved (0.67%)", "0 added, removed, moved or resized; 572 changed and 57 held nets routed"
   "mutants all / control", "25 of 30 / 19 of 20", "25 of 30 / 19 of 20", "25 of 30 / 18 of 20"
   "coverage lines / branches", "98.6% / 97.4%", "98.6% / 97.4%", "98.9% / 97.9%"

Stepping A's own timing now reads the sign-off's extraction, and its setup figure lies within
2 ps of the sign-off's (+0.104 against +0.106 ns); B's within 32 ps (+0.059 against +0.091 ns), inside the 50 ps that its rounds aim for. The hold buffers rose
from 0.16% to 0.41% of the cell area with the reworked tree, which moves the early and late
groups closer, and stay far under 2%. The worst SRAM clock pin edge at tt is 0.145 ns
(``u_bank_array.u_bank_1.u_macro/clk0``), measured again since release 1.2's 0.166 ns.

Project checks
~~~~~~~~~~~~~~

Every project check of ``make signoff`` passed. Stepping A: the clock report, the hold-buffer
share, scan shift through all 16 chains, the four-state check, the equivalence of run 34 with the
RTL with the reference's X free, and the floorplan check. Stepping B: its flow checks, the ECO
share (386 added, 233 resized and none moved by the ECO's count), the frozen objects (none of the
19,350 flops and 14 macros changed) with the damaged case caught, the clock report, the
hold-buffer share and the equivalence with A. Its abstract differs from A's only in the antenna
figures of ``scan_in[11]``. Stepping A1: its flow checks outside its open rows, the clean
routing of its 572 changed nets (57 held nets beside them routed again), the sign-off's frozen
check and goals on cells (9 of 9 items), the clock report with the 44 new sinks at 3.755 to 3.881
ns and their edges at most 0.130 ns at tt, the hold-buffer share, and the equivalence with the
patched RTL. A1's abstract has 629 pins, none differing from A's.

The row ``atemoya_sfa_a1:slack:setup*`` as the release run read it said that tt met in the trial
builds; the sign-off reads -0.952 ns at tt on 8 endpoints. The row was corrected after the run.

CI was not completed on the candidate (README, Release 1.3).

Excerpts: ``excerpts/release13b_signoff_a.txt``, ``release13b_signoff_b.txt``,
``release13b_signoff_a1.txt``, ``release13b_release_a.txt``, ``release13b_release_b.txt``,
``release13b_release_a1.txt``.

First release run
-----------------

Release 1.3 was first built from commit 75f5124 (the release candidate) in a fresh clone beside the
specification's locked files, with an empty build folder, on 4 threads for the flow and 8
sign-off jobs. ``make signoff`` rebuilt stepping A with its spare cells from synthesis to GDS
with its hand-off views (run 29), ran the project's own checks and the sign-off of A, then
stepping B's ECO (run 30) and stepping A1's metal-only ECO (run 31), each with its views, its
own checks and its sign-off, and recorded all three. ``signoff run --release`` then ran on A
once A's record was written, on B once B's was, and on A1 after ``make signoff`` ended.
``make signoff`` took 140 (8,430 s) minutes and ended with ``failed: eco-clock-report a1-clock-report``.

.. code-block:: text

   SIGNOFF OPEN atemoya_sfa (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN atemoya_sfa_b (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN atemoya_sfa_a1 (not signed off): 26 passed; open: mutants, slack, electrical, goals; not applicable: rebuilt, levels, faults, record
   failed: eco-clock-report a1-clock-report
   SIGNOFF FAIL atemoya_sfa (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL atemoya_sfa_b (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL atemoya_sfa_a1 (not signed off): 27 passed; failed: mutants, slack, electrical, goals; not applicable: rebuilt, levels, faults

The die area (6,499,494 um² against at most 5,742,000) and the mutant check (25 of 30 against
26) hold all three steppings, as in release 1.2; both are listed in ``signoff/pending`` and fail
the release runs. Stepping A1 is also open on setup (-10.718 ns at ss, -0.412 ns at tt) and on transition (270 pins over 1.5 ns at ss), both listed in ``signoff/pending`` with their cause (``17_stepping_a1.rst``). The two failed project checks are the clock reports of B and A1, which now read the sign-off's extraction and find the insertion window missed (below). No stepping is signed off.

Layouts of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

Run 29 repeats run 27 of ``16_spares.rst`` figure for figure: the flow is deterministic at 4
threads and the spare stage's inputs did not change.

.. csv-table::
   :header: "figure", "stepping A (run 29)", "stepping B (run 30)", "stepping A1 (run 31)"

   "die", "3211.72 x 2023.68 um, 6,499,494 um², 1.587:1", "same", "same"
   "spare cells", "84 clusters, 2,292 cells, 21,065 um²", "unchanged", "312 used: 268 gates, 44 flops"
   "setup / hold slack, sign-off (ns)", "+0.320 / +0.122", "+0.204 / +0.102", "-10.718 / +0.122"
   "setup / hold slack, own timing (ns)", "+0.273 / +0.125 (router's extraction)", "+0.202 / +0.102", "-10.716 / +0.122"
   "clk_sym from the pin at ss, router's extraction (ns)", "3.727 to 3.963, skew 0.236", "", ""
   "clk_sym from the pin at ss, sign-off's extraction (ns)", "3.896 to 4.214, skew 0.318", "3.893 to 4.202, skew 0.309", "3.890 to 4.209, skew 0.319; new sinks 4.045 to 4.143"
   "worst transition on other nets", "no violation of 1.5 ns", "no violation of 1.0 ns", "270 pins over 1.5 ns (worst 5.33 ns), 52 over capacitance"
   "hold buffers of the cell area", "0.16% (439 cells)", "0.16% (440 cells)", "0.16% (439 cells)"
   "static drop", "0.62% (9.91 mV)", "0.62%", "0.62% (9.92 mV)"
   "power on the workload, ss", "243.6 mW", "243.6 mW", "243.9 mW"
   "global route over the reserve", "83 after the passes, 124 after repair", "not rerouted globally", "changed nets only"
   "cells changed against A", "", "452 added, 291 resized, 9 moved (0.82%)", "0 added, removed, moved or resized; 711 nets rerouted"
   "mutants all / control", "25 of 30 / 19 of 20", "25 of 30 / 19 of 20", "25 of 30 / 18 of 20"
   "coverage lines / branches", "98.6% / 97.4%", "98.6% / 97.4%", "98.9% / 97.9%"

The insertion window of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Steppings B and A1 now take their own timing from the sign-off's extraction (``15_eco_timing.rst``),
and on it the ``clk_sym`` tree that they keep from A arrives about 0.17 to 0.25 ns later than on
the router's extraction, on which A's trunk and group trims were tuned. B's clock report reads
3.893 to 4.202 ns at ss and fails the 4.0 ns end of the window. The same tree of run 29, extracted
from its DEF as the sign-off extracts, reads 3.896 to 4.214 ns, 18,420 sinks past 4.0 ns, skew
0.318 ns; A's own clock report, on the router's extraction, reads 3.727 to 3.963 ns and passes.
The window that release 1.2 reported met rests on the router's extraction too. The row
``clock-insertion-window`` of ``signoff/pending`` holds it open. Moving the tree about 0.25 ns
earlier (one trunk stage less, or the trims set on the sign-off's extraction) needs a new run of
stepping A, which the second release run made.

Project checks of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping A's own checks all passed: the clock report (on the router's extraction), the
hold-buffer share, scan shift through all 16 chains with its damaged cases, the four-state check,
the equivalence of run 29 with the RTL with the reference's X free, and the floorplan check (42.0%
of the core less the macros at placement). B's flow checks, ECO share (464 added, 291 resized,
none moved by the ECO's count; the sign-off counts 452, 291 and 9), frozen objects (none of the
19,350 flops, spare flops included, and 14 macros changed) with the damaged case caught,
hold-buffer share and equivalence with A passed, and B's clock report failed on the window. A1's
flow checks passed outside its open rows, its changed nets routed clean in the fourth round
(544 changed and 172 held nets beside them routed again), the sign-off's frozen check and goals
on cells passed, the hold-buffer share passed, the equivalence with the patched RTL passed
(11 s), and its clock report failed on the window, with the 44 new sinks at 4.045 to 4.143 ns
and their edges at most 0.116 ns at tt. B's abstract equals A's below the ``MACRO`` line, and
A1's has 629 pins, none differing from A's.

CI (``bash .ci/run``) ran on commit dfe1724, which differs from the candidate only in the test
command's script (both ECO steps run beside the checks after the flow) and the CI script's
pytest install, in a fresh clone with an empty HOME beside the release run: 11 passed, 0 failed,
1,673 s.

Excerpts: ``excerpts/release13_signoff_a.txt``, ``release13_signoff_b.txt``,
``release13_signoff_a1.txt``, ``release13_release_a.txt``, ``release13_release_b.txt``,
``release13_release_a1.txt``.
