Release 1.2
===========

Release 1.2 was built from commit 0ff45c1 (the release candidate) in a fresh clone beside the
specification's locked files, with an empty build folder, on 4 threads for the flow and 8
sign-off jobs. ``make signoff`` rebuilt stepping A from synthesis to GDS with its hand-off
views (run 24), ran the project's own checks and the sign-off of A, then stepping B's ECO with
its views (run 25), B's checks, its equivalence with A and the sign-off of B, and recorded
both. ``signoff run --release`` then ran on A beside B's ECO and sign-off, and on B after B's
record was written. ``make signoff`` took 76 minutes (4,584 s) and ended with
``failed: none``.

.. code-block:: text

   SIGNOFF OPEN atemoya_sfa (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN atemoya_sfa_b (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record
   failed: none
   SIGNOFF FAIL atemoya_sfa (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL atemoya_sfa_b (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults

Two items hold both steppings, and the release bars allow neither. The die area is 6,499,494
um² against at most 5,742,000 (``08_outline.rst``), and the mutant check catches 25 of 30
against 26 (``06_mutants.rst``). Both are listed in ``signoff/pending``, open in the ordinary
runs, and fail the release runs. Neither stepping is signed off. Every other check passed, the
project's clock report of both steppings and the record check of the release runs included.

Layouts
-------

The final DEF of run 24 has the global-route overflow, the clock figures and the slacks of the
clock-tree attempt r5 of ``09_clock_tree.rst``, which ran the same settings on release 1.1's
placement, so the flow repeats at 4 threads.

.. csv-table::
   :header: "figure", "stepping A (run 24)", "stepping B (run 25)"

   "die", "3211.72 x 2023.68 um, 6,499,494 um², 1.587:1", "same"
   "starting utilization", "40.8% at the first global placement", "same"
   "setup / hold slack, sign-off (ns)", "+0.643 / +0.151", "+0.094 / +0.131"
   "clk_sym from the pin at ss (ns), skew", "3.628 to 3.918 (mean 3.736), 0.290", "3.618 to 3.910 (mean 3.726), 0.291"
   "clk_sym from the pin at tt / ff (ns)", "2.005 to 2.153 / 1.317 to 1.458", "1.999 to 2.147 / 1.315 to 1.455"
   "worst clock-tree slew at ss (ns)", "0.663", "0.663"
   "worst transition on other nets", "no violation of 1.5 ns", "0.893 ns against 1.0 ns"
   "hold buffers of the cell area", "0.14% (362 cells)", "0.14% (362 cells)"
   "static drop", "0.62% (9.97 mV)", "0.62% (9.97 mV)"
   "power on the workload, ss", "244.9 mW", "245.0 mW"
   "global route over the reserve", "82 after the passes, 146 after repair", "not rerouted globally"
   "ECO share of A's cells", "", "0.73% by the sign-off and by the ECO's count (373 added, 273 resized, none moved)"
   "mutants all / control", "25 of 30 / 19 of 20", "25 of 30 / 19 of 20"
   "coverage lines / branches", "98.6% / 97.4%", "98.6% / 97.4%"

Power on the workload rose from 234.4 to 244.9 mW against release 1.1, for the trunk's
``clkinv_16`` stages and the group buffers. Hold buffers fell from 684 to 362 cells.

The project's own checks all passed: the clock report of each stepping, the hold-buffer
share of both, scan shift through all 16 chains with its damaged case, the four-state check,
the equivalence of run 24 with the RTL with the reference's X free, the floorplan check (41.2%
of the core less the macros at placement), B's flow checks, ECO share, frozen objects (none of
the 18,978 flops and 14 macros changed) with the damaged case caught, and the equivalence of B
with A.

Hand-off views
--------------

``make signoff`` built the views of both steppings, A's before A's sign-off and B's after the
ECO. Each Liberty view was written in a session of its own, and the scripted step after the
writer set ``max_transition`` to 1.0 ns on ``clk_sym`` and ``clk_fab`` in all six.

.. csv-table::
   :header: "view", "stepping A, setup / hold slack (ns)", "stepping B, setup / hold slack (ns)"

   "ss", "+0.665 / +0.286", "+0.280 / +0.269"
   "tt", "+2.648 / +0.250", "+2.663 / +0.232"
   "ff", "+3.246 / +0.147", "+3.256 / +0.128"

The slacks are those that each view's session reported on the stepping's SPEF of that corner
before writing the view. B's abstract differs from A's in one pin, ``scan_in[11]``, whose
antenna figures changed where the ECO resized the cell behind it, as in release 1.1, and
``make handoff-b`` printed that the abstracts differ, which informs and does not fail the target.

Not run
-------

The layouts were built once, on one placer seed, and other seeds of the release outline ended
global route at 488 tracks or did not route (``08_outline.rst``). The SRAMs have typical views
only, so every slack through a macro is an estimate. Scan capture is not a timed mode. One SRAM
clock pin (``u_queue_table.u_word0.u_macro/clk1``) sees 0.166 ns at tt, which no check holds
to the 0.15 ns of the register pins.
