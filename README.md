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

The picture is run 18 of [runs/README.rst](runs/README.rst), which the release run rebuilt
byte for byte as run 20: 3.32 x 2.07 mm, the bank field of 3 x 4 SRAMs in the middle, ingress,
registers and scheduler west, crossbar and eight lanes east.

## Release 1.0

Release 1.0 is stepping A and stepping B as built from commit cbd7ce7 by the release run,
runs 20 (A) and 21 (B) of [runs/README.rst](runs/README.rst). The release run was one
`make signoff` in a fresh clone of that commit with an empty build folder, which rebuilt both
steppings from the RTL to GDS with their hand-off views and ran the project's own checks and
both sign-off runs, followed by `signoff run --release` on both configurations on the same
build. Record: [runs/11_release.rst](runs/11_release.rst); excerpts with every check's line and
the verdict: [runs/excerpts/release_signoff_a.txt](runs/excerpts/release_signoff_a.txt),
[runs/excerpts/release_signoff_b.txt](runs/excerpts/release_signoff_b.txt),
[runs/excerpts/release_release_a.txt](runs/excerpts/release_release_a.txt),
[runs/excerpts/release_release_b.txt](runs/excerpts/release_release_b.txt).

| run on commit cbd7ce7 | stepping A (run 20) | stepping B (run 21) |
| --- | --- | --- |
| `make signoff`, sign-off | SIGNOFF OPEN: 28 passed, open: goals | SIGNOFF OPEN: 29 passed, open: goals |
| `make signoff`, the project's own checks | all passed: clock report, hold-buffer share, scan shift, four-state check, equivalence with the RTL, floorplan check | all passed: B's flow checks, clock report, hold-buffer share, ECO share, frozen objects, equivalence with A |
| `signoff run --release` | SIGNOFF FAIL: 29 passed, failed: goals (die area) | SIGNOFF FAIL: 30 passed, failed: goals (die area) |

**Neither stepping is signed off.** The release bars allow nothing open, so the die-area goal
of both configurations (6,881,745 um² against 5,742,000, the 55% outline), which the ordinary
runs take from [signoff/pending](signoff/pending) as open, fails them. Every other check passed
in every run, and the final DEFs equal those of runs 18 and 19 byte for byte.

To rebuild the release, with `signoff` and the tools of [tools/README.rst](tools/README.rst)
installed:

    git clone <repository> atemoya && cd atemoya && git checkout cbd7ce7
    mkdir -p /var/cache/atemoya-release && ln -s /var/cache/atemoya-release build
    make signoff
    signoff run signoff/atemoya_sfa.toml --release --out build/signoff/release_atemoya_sfa
    signoff run signoff/atemoya_sfa_b.toml --release -D stepping_a=build/flow \
        -D stepping_b=build/stepping_b --out build/signoff/release_atemoya_sfa_b

The sign-off's lock check compares the project with the specification's locked files, which
it looks for beside the checkout, and reports itself not applicable without them, so the
release run was made in a clone beside them. `make signoff` took 70 minutes on 8 threads. The views for the chip are then under
`build/flow/handoff` (A) and `build/stepping_b/handoff` (B), as listed in
[doc/integration.rst](doc/integration.rst). `bash .ci/run` runs the test command, `make check`, in a fresh build folder. On the release
commit (2296bea, "Release 1.0") it passed in a fresh clone with an empty HOME: 10 passed, 0
failed, in 619 s.

## Targets and results

Figures are those of the release run (runs 20 and 21), from its sign-off reports and the
project's own checks.

| target | limit | stepping A (release run, run 20) | stepping B (release run, run 21) | status |
| --- | --- | --- | --- | --- |
| setup, func and shift, every corner | 10 ns (shift 40 ns), 0.3 ns uncertainty, 5% OCV | +0.544 ns at ss | +0.497 ns at ss | met (sign-off slack) |
| hold, func and shift, every corner | 0.04 ns uncertainty (B 0.06 ns) | +0.148 ns | +0.128 ns | met (sign-off slack) |
| clk_sym insertion at ss, every sink, both modes, with the modelled driver | 3.5 to 4.0 ns | 3.573 to 3.910 ns | 3.574 to 3.912 ns | met (project script) |
| clk_sym skew, every corner | at most 0.6 ns | 0.337 ns at ss | 0.338 ns at ss | met (project script) |
| clock-pin slew at tt (sign-off rule) | at most 150 ps | met (sign-off clocks) | met (sign-off clocks) | met |
| clock-path slew, every corner and mode | at most 1.0 ns | 0.377 ns (project script) | 0.380 ns (project script) | met |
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
| hand-off views of each stepping | LEF, netlist, Liberty and SPEF at ss, tt, ff, SDC per mode, GDS | `make handoff-a` | `make handoff-b`, abstract equal to A's | met |

Closed: timing in both modes at every corner for both steppings, the clock window at every
sink and the skew, the sign-off's clock-pin slew at tt, the electrical limits (1.0 ns on every
net in B), routing, antennas, DRC, LVS, power and IR drop, crossings, the bench with its
mutants, coverage and gate simulation, the scan chains (16 chains; the shift simulation
passes), stepping B's frozen objects, ECO share and equivalence with A, and the hand-off views
of both steppings.

Open, each with its figure and cause:
- The 55% outline (die area at most 5,742,000 um², the die-area goal of both configurations,
  listed in [signoff/pending](signoff/pending)): three floorplans at that size overflowed
  global route, the best (attempt 3, channels without rows) by 73,606 tracks, because the bank
  buses need about 280 um of channel height against 213 um and the logic beside the field then
  runs at 80 to 85% ([runs/08_outline.rst](runs/08_outline.rst)). The working outline is 6.88
  mm² at 36.5% starting utilization.
- Global route ends with 2,959 tracks above the router's reserve before detailed routing
  (all with free tracks beneath), at the gap beside the queue table and the middle channel's
  east mouth, where the stacked queue-table macros leave two narrow corridors.
  Detailed routing finishes without violations. Wider gaps, channel changes and unit fences did
  worse ([runs/09_clock_tree.rst](runs/09_clock_tree.rst)).
- The lane and register-group clock gates take their enable through the symbol reset, and
  the equivalence proof of the routed netlist with the RTL treats the reference's X as
  don't-care, because the RTL reads past the ends of two tables. The bound bench assertions of
  `make unit-checks` (in CI) stand in: they show those reads are never reached. The rewritten
  RTL that fixed both passed its bench and proofs but did not place and route on the working
  outline (6,600 to 37,000 tracks of overflow, [runs/09_clock_tree.rst](runs/09_clock_tree.rst)),
  so the release keeps the RTL of commit 3e32c39.
- Mutant survivors 7, 8, 19 and 106 (27 of 30 and 19 of 20 caught), in
  [runs/06_mutants.rst](runs/06_mutants.rst): 7 and 106 are shown equivalent at the ports
  (a value kept through the reset is never read). 8 delays lane 7's grants at one bank, which
  the record argues cannot make the lane underrun, and no stimulus was built that crowds that
  bank enough to show it. 19 keeps lane 2's clock gate closed during a symbol reset, and no
  run shows a difference; whether a lane register without reset could then carry a value to
  the ports was not examined.
- From the hand-off review ([doc/design_review.rst](doc/design_review.rst), HR rows): stepping
  A's Liberty views give the clock ports 1.5 ns where the clock paths allow 1.0 ns (HR-7), the
  insertion window is met with the modelled `buf_4` at `clk_sym` and the earliest sink is at
  3.34 ns from the pin itself (HR-8), and scan capture is not a timed mode (HR-9).
- SRAM timing rests on the kit's typical-only views with a 10% derate, so the sign-off marks
  paths through the macros as estimates.

The RTL of commit 3e32c39 is frozen; later work changes the bench, the layout, the ECO and the
hand-off.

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
