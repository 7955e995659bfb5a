Release 1.0
===========

Release 1.0 was built from commit cbd7ce7 (the release candidate) in a fresh clone with an
empty build folder, on 8 threads. ``make signoff`` rebuilt stepping A from synthesis to GDS
with its hand-off views (run 20), ran the project's own checks and the sign-off of A, then
stepping B's ECO with its views (run 21), B's checks, its equivalence with A and the sign-off
of B, and recorded both. ``signoff run --release`` then ran on each configuration on that
build, A's beside B's ECO and sign-off. ``make signoff`` took 70 minutes and ended with
``failed: none``.

.. code-block:: text

   SIGNOFF OPEN atemoya_sfa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN atemoya_sfa_b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   failed: none
   SIGNOFF FAIL atemoya_sfa (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL atemoya_sfa_b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The release bars allow nothing open, so the die-area goal, which the ordinary runs take from
``signoff/pending`` as open, fails both release runs. It is the only item held against either
stepping: 6,881,745 um² on the working outline against 5,742,000 at the 55% starting
utilization. The three floorplans at that size overflowed global route, the best (attempt 3)
by 73,606 tracks, because the bank buses need about 280 um of channel height against 213 um
(``08_outline.rst``). Neither stepping is therefore signed off. The record check, which the
``--record`` runs could not judge, passed in the release runs against the figures that they
had just written, and those figures equal the committed ``signoff.csv`` of runs 18 and 19, so
the file did not change.

Layouts
-------

The final DEF of run 20 equals that of run 18 byte for byte, and run 21's equals run 19's, so
the figures of both earlier runs stand for the release.

.. csv-table::
   :header: "figure", "stepping A (run 20)", "stepping B (run 21)"

   "setup / hold slack, sign-off (ns)", "+0.544 / +0.148", "+0.497 / +0.128"
   "clk_sym sinks at ss (ns), skew", "3.573 to 3.910, 0.337", "3.574 to 3.912, 0.338"
   "worst clock-tree slew at ss (ns)", "0.377", "0.380"
   "hold buffers of the cell area", "0.27%", "0.26%"
   "static drop VDD / VSS", "0.60% / 0.59%", "0.60% / 0.59%"
   "power on the workload, ss", "230.6 mW", "230.7 mW"
   "global route over the reserve", "2,959 tracks", "not rerouted globally"
   "ECO share of A's cells", "", "0.82% by the sign-off, 0.81% by the ECO's count (413 added, 319 resized)"
   "mutants all / control", "27 of 30 / 19 of 20", "27 of 30 / 19 of 20"
   "coverage lines / branches", "98.6% / 97.4%", "98.6% / 97.4%"

The project's own checks all passed: the clock report and hold-buffer share of both
steppings, scan shift through all 16 chains with its damaged cases, the four-state check, the
equivalence of run 20 with the RTL, the floorplan check, B's flow checks (29, none failed
outside the pending list), ECO share, frozen objects with the damaged case, and the
equivalence of B with A.

Hand-off views
--------------

``make signoff`` built the views of both steppings, A's before A's sign-off and B's after the
ECO (``make handoff`` builds both). Each Liberty view was written in a session of its own.

.. csv-table::
   :header: "view", "stepping A, setup / hold slack (ns)", "stepping B, setup / hold slack (ns)"

   "ss", "+0.587 / +0.305", "+0.591 / +0.277"
   "tt", "+2.673 / +0.222", "+2.686 / +0.200"
   "ff", "+3.213 / +0.147", "+3.213 / +0.126"

The slacks are those that each view's session reported on the stepping's SPEF of that
corner before writing the view. B's abstract, written from B's own database, is identical to A's, header
included, and ``make handoff-b`` printed:

.. code-block:: text

   abstract of stepping B equals stepping A's below the MACRO line

The functional and shift SDC of both steppings are written out with every port budget
resolved to a reference register and read no helper script. The ``view.sdc`` that stands
beside the views is the intermediate from which the Liberty views were written. It still
sources the sign-off's helper and is no deliverable.

Not run or not checked
----------------------

* Global route was not rerun for stepping B, whose ECO routes incrementally.
* The content of the hand-off GDS and SPEF was not compared with anything beyond the
  sign-off's own reading of the same layouts.
* The hand-off SDCs were loaded alone with the netlist and SPEF once, for A's shift and B's
  functional file, before the release. That is not a standing check.
