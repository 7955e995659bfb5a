Whole sign-off of runs 18 and 19
================================

``make signoff`` ran once in a fresh clone of commit 2b3ee21 with an empty build folder, on 8
threads. It rebuilt stepping A from synthesis to GDS and the hand-off views (run 18, the same
layout as the working checkout's, byte for byte in the final DEF), ran the project's own checks
on it, the sign-off of stepping A, then stepping B's ECO (run 19), its checks, its equivalence
with A and the sign-off of stepping B, and wrote both runs' figures to ``runs/signoff.csv``.
The whole run took about 76 minutes, of which DRC took 29 minutes in each sign-off.

.. code-block:: text

   SIGNOFF OPEN atemoya_sfa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN atemoya_sfa_b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   failed: none

The only open item of both is the die-area goal (6,881,745 um² against 5,742,000), listed in
``signoff/pending``. The project's own checks passed: the clock report and hold-buffer share
of both steppings, scan shift through all 16 chains and its two damaged cases, the four-state
check, the equivalence of run 18 with the RTL, the floorplan check, stepping B's flow checks,
ECO share, frozen objects with the damaged case, and the equivalence of B with A.

.. csv-table::
   :header: "figure", "stepping A (run 18)", "stepping B (run 19)"

   "setup / hold slack, sign-off (ns)", "+0.544 / +0.148", "+0.497 / +0.128"
   "clk_sym sinks at ss (ns), skew", "3.573 to 3.910, 0.337", "3.574 to 3.912, 0.338"
   "static drop VDD / VSS", "0.60% / 0.59%", "0.60% / 0.59%"
   "power on the workload, ss", "230.6 mW", "230.7 mW"
   "mutants all / control", "27 of 30 / 19 of 20", "27 of 30 / 19 of 20"
   "coverage lines / branches", "98.6% / 97.4%", "98.6% / 97.4%"
   "ECO share of A's cells", "", "0.82%"

The record check was not compared in this run, since ``--record`` writes the file that it
compares against. No fault is listed for the project's own ``[[fault]]`` entries, so that check
had nothing to judge. CI (``bash .ci/run``, which runs ``make check``) passed on commit 6532a86 in a fresh clone
with an empty HOME: 10 passed, 0 failed, in 634 s, stepping B's ECO and its checks included.
