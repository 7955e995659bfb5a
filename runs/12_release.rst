Release 1.1
===========

Release 1.1 was built from commit 5788188 (the release candidate) in a fresh clone beside the
specification's locked files, with an empty build folder, on 4 threads for the flow and 8
sign-off jobs. ``make signoff`` rebuilt stepping A from synthesis to GDS with its hand-off
views (run 22), ran the project's own checks and the sign-off of A, then stepping B's ECO with
its views (run 23), B's checks, its equivalence with A and the sign-off of B, and recorded
both. ``signoff run --release`` then ran on A beside B's ECO and sign-off, and on B after B's
record was written. ``make signoff`` took 73 minutes (4,397 s) and ended with
``failed: clock-report eco-clock-report``.

.. code-block:: text

   SIGNOFF OPEN atemoya_sfa (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN atemoya_sfa_b (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record
   failed: clock-report eco-clock-report
   SIGNOFF FAIL atemoya_sfa (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL atemoya_sfa_b (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults

Three items hold both steppings, and the release bars allow none of them. The die area is
6,499,494 um² against at most 5,742,000 (``08_outline.rst``), the mutant check catches 25 of
30 against 26 (``06_mutants.rst``), and the project's clock report finds 33 sinks of A and 25
of B over the 4.0 ns end of the insertion window (``09_clock_tree.rst``). The first two are
listed in ``signoff/pending`` and open in the ordinary runs, and fail the release runs. The
window is the project's own check, so it fails ``make signoff`` and stands in
``signoff/pending`` as a row of the project's own. Neither stepping is signed off. Every other
check passed, the record check of the release runs included, against the figures that the
``--record`` runs had just written into ``signoff.csv``.

Layouts
-------

The final DEF of run 22 equals that of the clock-tree attempt g1 with the routed repair's
setup margin, byte for byte, so the flow repeats at 4 threads.

.. csv-table::
   :header: "figure", "stepping A (run 22)", "stepping B (run 23)"

   "die", "3211.72 x 2023.68 um, 6,499,494 um², 1.587:1", "same"
   "starting utilization", "40.8% at the first global placement", "same"
   "setup / hold slack, sign-off (ns)", "+0.044 / +0.132", "+0.061 / +0.112"
   "clk_sym from the pin at ss (ns), skew", "3.564 to 4.129, 0.565; 33 sinks over 4.0", "3.561 to 4.128, 0.567; 25 sinks over 4.0"
   "clk_sym from the pin at tt / ff (ns)", "1.915 to 2.231 / 1.258 to 1.442", "1.914 to 2.230 / 1.258 to 1.442"
   "worst clock-tree slew at ss (ns)", "0.387", "0.387"
   "worst transition on other nets", "no violation of 1.5 ns", "0.900 ns against 1.0 ns"
   "hold buffers of the cell area", "0.30% (684 cells)", "0.30% (685 cells)"
   "static drop", "0.60% (9.6 mV)", "0.60% (9.6 mV)"
   "power on the workload, ss", "234.4 mW", "234.4 mW"
   "global route over the reserve", "176 tracks", "not rerouted globally"
   "ECO share of A's cells", "", "0.81% by the sign-off and by the ECO's count (444 added, 299 resized, 1 moved)"
   "mutants all / control", "25 of 30 / 19 of 20", "25 of 30 / 19 of 20"
   "coverage lines / branches", "98.6% / 97.4%", "98.6% / 97.4%"

The project's own checks passed but for the clock report of each stepping: the hold-buffer
share of both, scan shift through all 16 chains with its damaged case, the four-state check,
the equivalence of run 22 with the RTL with the reference's X free (24 s), the floorplan check
(41.2% of the core less the macros at placement, corner tables, pairs and orientations), B's
flow checks (29, none failed outside the pending list), ECO share, frozen objects (none of
the 18,978 flops and 14 macros changed) with the damaged case caught, and the equivalence of B
with A.

Hand-off views
--------------

``make signoff`` built the views of both steppings, A's before A's sign-off and B's after the
ECO. Each Liberty view was written in a session of its own, and the scripted step after the
writer set ``max_transition`` to 1.0 ns on ``clk_sym`` and ``clk_fab`` in all six.

.. csv-table::
   :header: "view", "stepping A, setup / hold slack (ns)", "stepping B, setup / hold slack (ns)"

   "ss", "+0.115 / +0.304", "+0.023 / +0.285"
   "tt", "+2.518 / +0.239", "+2.263 / +0.219"
   "ff", "+3.213 / +0.144", "+3.175 / +0.124"

The slacks are those that each view's session reported on the stepping's SPEF of that corner
before writing the view. B's abstract differs from A's in one pin, ``scan_in[11]``, whose
antenna figures changed where the ECO resized the cell behind it. Pins, layers, outline and
obstructions are equal, and ``make handoff-b`` printed that the abstracts differ, which
informs and does not fail the target.

Not run
-------

The layouts were built once, on one placer seed. The SRAMs have typical views only, so every
slack through a macro is an estimate. Scan capture is not a timed mode.
