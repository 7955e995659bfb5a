# Atemoya-SFA

Atemoya-SFA assembles DVB-S2X superframes and VL-SNR frames for every carrier of a mobility
gateway modulator. Coded frames from the FEC encoder arrive on a 64-bit AXI4-Stream and are
paged into twelve 512x32 SRAM banks, a fill scheduler picks each carrier's next frame at every
capacity unit, and one lane per carrier maps, spreads, frames and scrambles it into two 12-bit
I/Q symbols per cycle at 100 MHz. It is one flat level, `atemoya_sfa`, in sky130hd with 14 of
the kit's SRAM macros, configured over AHB-Lite on a 50 MHz fabric clock. Stepping A is the
routed design. Stepping B is a hold and transition ECO on stepping A's routed database, for a
second operator (0.06 ns hold uncertainty, 1.0 ns transition limit on every net).

![Routed layout, stepping A](runs/layout_stepping_a.png)

The picture is run 18 of [runs/README.rst](runs/README.rst): 3.32 x 2.07 mm, the bank field of
3 x 4 SRAMs in the middle, ingress, registers and scheduler west, crossbar and eight lanes east.

## Targets and results

Figures come from one `make signoff` in a fresh clone of commit 2b3ee21 with an empty build
folder, which rebuilt both steppings and ran the project's own checks (all passed) and both
sign-off runs: **SIGNOFF OPEN** for stepping A (28 checks passed) and for stepping B (29
passed), each with only the die-area goal open, which stands in [signoff/pending](signoff/pending)
with its figure. Neither stepping is therefore signed off. Later commits change the bench's
extra assertions, CI and documents only. `bash .ci/run` (`make check`) passed on commit
6532a86 in a fresh clone with an empty HOME: 10 passed, 0 failed, in 634 s. Excerpts: [runs/excerpts/signoff_a_run18.txt](runs/excerpts/signoff_a_run18.txt),
[runs/excerpts/signoff_b_run19.txt](runs/excerpts/signoff_b_run19.txt); record:
[runs/10_signoff.rst](runs/10_signoff.rst).

| target | limit | stepping A (run 18) | stepping B (run 19) | status |
| --- | --- | --- | --- | --- |
| setup, func and shift, every corner | 10 ns (shift 40 ns), 0.3 ns uncertainty, 5% OCV | +0.544 ns at ss | +0.497 ns at ss | met (sign-off slack) |
| hold, func and shift, every corner | 0.04 ns uncertainty (B 0.06 ns) | +0.148 ns | +0.128 ns | met (sign-off slack) |
| clk_sym insertion at ss, every sink, both modes | 3.5 to 4.0 ns | 3.573 to 3.910 ns | 3.574 to 3.912 ns | met (project script) |
| clk_sym skew, every corner | at most 0.6 ns | 0.337 ns at ss | 0.338 ns at ss | met (project script) |
| clock-pin slew at tt (sign-off rule) | at most 150 ps | met (sign-off clocks) | met (sign-off clocks) | met |
| clock-path slew, every corner and mode | at most 1.0 ns | under 1.0 ns (project script) | same tree | met |
| transition on other nets | A 1.5 ns, B 1.0 ns | no violation (sign-off electrical) | no pin over 1.0 ns (worst 0.889 ns) | met |
| hold buffers | under 2% of cell area | 0.27% (558 cells) | 0.26% | met (project script) |
| static IR drop at ss, each SRAM at 3 mW | 3% a rail | 0.60% VDD, 0.59% VSS | 0.60%, 0.59% | met (sign-off ir) |
| routing, antennas, DRC, LVS | clean | clean (sign-off routing, antenna, drc, lvs) | clean | met |
| ECO share of stepping A's cells | at most 4% | | 0.82% (413 added, 319 resized) | met (sign-off goal) |
| B equal to A | proved | | sign-off equiv and `make equiv-b` | met |
| die | at most 7 mm², 1.6:1 | 6.88 mm², 1.60:1 | same | met |
| outline at 55% starting utilization (at most 5,742,000 um²) | 55% | 6,881,745 um², 36.5% | same | open (listed miss) |
| global route before detailed routing | no overflow | 2,959 tracks over the router's reserve | | open |
| carrier symbol rate | 200 Msym/s | 200.0 | same RTL | met (bench workload) |
| bench, gate simulation, mutants, coverage | all pass; 85% and 70%; 90% | all pass; 27/30 and 19/20; 98.6% lines, 97.4% branches | same RTL | met |
| equivalence of the routed netlist with the RTL | proved | sign-off equiv and rtl; the proof in CI | | met, with the reference's X as don't-care |

Closed: timing in both modes at every corner for both steppings, the clock window at every
sink and the skew, the sign-off's clock-pin slew at tt, the electrical limits (1.0 ns on every
net in B), routing, antennas, DRC, LVS, power and IR drop, crossings, the bench with its
mutants, coverage and gate simulation, the scan chains (16 chains; the shift simulation
passes), stepping B's frozen objects, ECO share and equivalence with A.

Open:
- The 55% outline (die area at most 5,742,000 um²): three floorplans at that size overflowed
  global route, the best by 73,606 tracks ([runs/08_outline.rst](runs/08_outline.rst)).
- Global route ends with 2,959 tracks above the router's reserve before detailed routing
  (all with free tracks beneath), at the gap beside the queue table and the middle channel's
  east mouth. Detailed routing finishes without violations.
- The lane and register-group gates still take their enable through the symbol reset, and
  the equivalence proof still treats the reference's X as don't-care, because the RTL reads
  past the ends of two tables (bench assertions show those reads are never reached). The
  rewritten RTL that fixed both did not place and route on the working outline
  ([runs/09_clock_tree.rst](runs/09_clock_tree.rst)).
- Mutant survivors 7, 8, 19 and 106 are explained in [runs/06_mutants.rst](runs/06_mutants.rst).

The RTL of commit 3e32c39 is frozen; later work changes the bench, the layout and the ECO.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `rtl/atemoya_sfa.sv` |
| `tb/` | self-checking top-level testbench (`+test=` runs in `design.json`), bound assertions, scan-shift and four-state benches |
| `model/` | Python reference model and its tests; `model/murphi/` protocol models |
| `tests/cases/` | inputs of the project's own checks: the scenario A vectors that the model writes, and the damaged cases of the floorplan and scan-shift checks |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`) |
| `flow/` | constraints by mode, flow settings (`config.mk`) and stage scripts |
| `eco/` | the stepping B ECO: its constraints, script, make rules and frozen-object check |
| `signoff/` | sign-off configurations of both steppings, locked limits and open items |
| `runs/` | run table, run records, sign-off excerpts, layout picture, `signoff.csv` |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |

## Tools

The project needs the installed sign-off command `signoff`, which is the sign-off of record,
plus the synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), OpenROAD and KLayout (pictures, extraction
between ECO rounds and the GDS merge), Verilator, Python 3 with pytest, and Rumur for the
protocol models.

## Use

| command | what it does |
| --- | --- |
| `make check` | the test command: sign-off lock, design, bench, mutants and coverage; model tests; the flow through detailed routing with its checks; stepping B's ECO with its checks and its equivalence with A; the early sign-off; the floorplan check; scan shift, four-state check, the bench with bound assertions and equivalence; prints `N passed, M failed` |
| `make handoff` | both steppings to GDS and their hand-off views (LEF, netlist, Liberty and SPEF per corner, SDC per mode, GDS): stepping A's under `build/flow/handoff` (`make handoff-a`), stepping B's under `build/stepping_b/handoff` (`make handoff-b`) |
| `make stepping-b` | stepping B from stepping A's routed database, under `build/stepping_b` |
| `make clock-report hold-area` | the project's own clock-tree and hold-buffer checks (`eco-clock-report eco-hold-area` for B) |
| `make model` | the protocol models (outside CI) |
| `make signoff` | rebuilds both steppings from a clean checkout, runs the project's own checks and the whole sign-off of each, and records both in `runs/signoff.csv` |

`build/` is a link to a folder outside the checkout; CI makes its own.
