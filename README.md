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

The picture is run 24 of [runs/README.rst](runs/README.rst), stepping A of release 1.2:
3.21 x 2.02 mm, the bank field of 3 x 4 SRAMs in the middle, the two queue-table SRAMs in the
west corners with ingress, registers and scheduler between them, crossbar and eight lanes east.

## Release 1.2

Release 1.2 builds the top of the `clk_sym` tree by script: an H-tree of inverters from the pin
to taps in the west and east regions, with matched stages and wires, each clock gate moved to the
middle of its registers, the bank field's groups hung on a buffer at the centre, and delay cells
that bring each group's mean arrival to the latest ([doc/plan.rst](doc/plan.rst), Clock tree;
[runs/09_clock_tree.rst](runs/09_clock_tree.rst)). Every sink now lies inside the 3.5 to 4.0 ns
window from the pin, and setup slack rose from +0.044 to +0.643 ns. The RTL, the ports, the
registers, the port budgets and the outline are those of release 1.1, and the locked top-level
bench passes unchanged. The plan now itemizes the east-west control and the cell area and
compares two arrangements of the bank field at the specification's outline, neither of which
passes ([doc/plan.rst](doc/plan.rst), Arrangements at the specification's outline).

Release 1.2 is stepping A and stepping B as built from commit 0ff45c1 (the release candidate)
by the release run, runs 24 (A) and 25 (B) of [runs/README.rst](runs/README.rst): one
`make signoff` in a fresh clone of that commit beside the specification's locked files, with an
empty build folder, followed by `signoff run --release` on both configurations on the same
build. Record: [runs/13_release.rst](runs/13_release.rst); excerpts with every check's line and
the verdict: [runs/excerpts/release12_signoff_a.txt](runs/excerpts/release12_signoff_a.txt),
[runs/excerpts/release12_signoff_b.txt](runs/excerpts/release12_signoff_b.txt),
[runs/excerpts/release12_release_a.txt](runs/excerpts/release12_release_a.txt),
[runs/excerpts/release12_release_b.txt](runs/excerpts/release12_release_b.txt).

| run on commit 0ff45c1 | stepping A (run 24) | stepping B (run 25) |
| --- | --- | --- |
| `make signoff`, sign-off | SIGNOFF OPEN: 27 passed, open: mutants, goals | SIGNOFF OPEN: 28 passed, open: mutants, goals |
| `make signoff`, the project's own checks | all passed: clock report, hold-buffer share, scan shift, four-state check, equivalence with the RTL, floorplan check | all passed: clock report, B's flow checks, hold-buffer share, ECO share, frozen objects, equivalence with A |
| `signoff run --release` | SIGNOFF FAIL: 28 passed, failed: mutants, goals (die area) | SIGNOFF FAIL: 29 passed, failed: mutants, goals (die area) |

**Neither stepping is signed off.** The release bars allow nothing open. The die-area goal of
both configurations (6,499,494 um² against at most 5,742,000) and the mutant score (25 of 30
against 26) fail both release runs. Every other check passed, the project's clock report
included.

The specification's outline has now been attempted three times, and the die area stays a listed
miss:

| attempt | best figure | what limits it |
| --- | --- | --- |
| release 1.0: three floorplans in the limit die | 73,606 tracks of global-route overflow (attempt 3) | 384 read bits and 12 address buses crossed the field with the east-west control |
| release 1.1: four read groups, floorplans in the limit die | 41,000 tracks of overflow and more; the channels need 232 um against 213 | the write buses and east-west control in the channels, and the logic beside the field at 80 to 85% |
| release 1.2: two arrangements compared on paper | four columns over a logic band fit the channels but start the band at 106%; the three-by-four field needs 243.6 um of channels against 213.4 (202.8 with chained read buses) and starts its east region at 78% with the lanes and page state alone | the bank traffic needs more channel area than the logic can give up at 70% of its rows |

The third attempt rests on the plan's figures, which a review recomputed (design review PR-4 to
PR-7), and was not placed, since a band at 106% of its rows cannot be legalized. The release
ships release 1.1's outline, 6.50 mm² at 40.8% starting utilization, the smallest outline that has
routed clean and met timing.

To rebuild release 1.2, with `signoff` and the tools of [tools/README.rst](tools/README.rst)
installed, in a clone beside the specification's locked files (the sign-off's lock check
looks for them beside the checkout and reports itself not applicable without them):

    git clone <repository> atemoya && cd atemoya && git checkout 0ff45c1
    mkdir -p /var/cache/atemoya-release && ln -s /var/cache/atemoya-release build
    make signoff
    signoff run signoff/atemoya_sfa.toml --release -j 8 --out build/signoff/release_atemoya_sfa
    signoff run signoff/atemoya_sfa_b.toml --release -D stepping_a=build/flow \
        -D stepping_b=build/stepping_b -j 8 --out build/signoff/release_atemoya_sfa_b

`make signoff` took 76 minutes on 4 threads for the flow and 8 sign-off jobs. The views
for the chip are then under `build/flow/handoff` (A) and `build/stepping_b/handoff` (B), as
listed in [doc/integration.rst](doc/integration.rst). `bash .ci/run` runs the test command,
`make check`, in a fresh build folder. On the release commit (f0e116b, "Release 1.2") it passed in
a fresh clone with an empty HOME: 10 passed, 0 failed, in 868 s.

Release 1.1 is commit f784a0b ("Release 1.1"), built from its candidate 5788188 (runs 22 and
23, [runs/12_release.rst](runs/12_release.rst)), and release 1.0 is commit 2296bea
("Release 1.0"), built from its candidate cbd7ce7 (runs 20 and 21,
[runs/11_release.rst](runs/11_release.rst)). Each is rebuilt the same way with
`git checkout 5788188` or `git checkout cbd7ce7`. Release 1.0's flow ran on 8 threads.

## Targets and results

Figures are those of the release run of commit 0ff45c1 (runs 24 and 25), from its sign-off
reports and the project's own checks. The insertion delay is measured from the `clk_sym` pin.

| target | limit | stepping A (run 24) | stepping B (run 25) | status |
| --- | --- | --- | --- | --- |
| setup, func and shift, every corner | 10 ns (shift 40 ns), 0.3 ns uncertainty, 5% OCV | +0.643 ns at ss | +0.094 ns at ss | met (sign-off slack) |
| hold, func and shift, every corner | 0.04 ns uncertainty (B 0.06 ns) | +0.151 ns at ff | +0.131 ns | met (sign-off slack) |
| clk_sym insertion from the pin at ss, every sink, both modes | 3.5 to 4.0 ns | 3.628 to 3.918 ns (mean 3.736) | 3.618 to 3.910 ns (mean 3.726) | met (project clock report) |
| clk_sym skew, every corner | at most 0.6 ns | 0.290 ns at ss, 0.148 at tt, 0.141 at ff | 0.291 ns at ss, 0.147 at tt, 0.140 at ff | met (project clock report) |
| clock-pin slew at tt (sign-off rule) | at most 150 ps | met (sign-off clocks, 92.9 ps) | met (sign-off clocks) | met |
| clock-path slew, every corner and mode | at most 1.0 ns | 0.663 ns (project clock report) | 0.663 ns (project clock report) | met |
| transition on other nets | A 1.5 ns, B 1.0 ns | no violation (sign-off electrical) | no pin over 1.0 ns (worst 0.893 ns) | met |
| hold buffers | under 2% of cell area | 0.14% (362 cells) | 0.14% (362 cells) | met (project script) |
| static IR drop at ss, each SRAM at 3 mW | 3% a rail | 0.62% (9.97 mV) | 0.62% (9.97 mV) | met (sign-off ir) |
| routing, antennas, DRC, LVS | clean | clean (sign-off routing, antenna, drc, lvs) | clean | met |
| global route before detailed routing | no overflow | 146 tracks over the router's reserve | not rerouted globally | open |
| ECO share of stepping A's cells | at most 4% | | 0.73% (373 added, 273 resized, none moved) | met (sign-off goal) |
| B equal to A | proved | | sign-off equiv and `make equiv-b` | met |
| equivalence of the routed netlist with the RTL | proved, X not don't-care | sign-off equiv and rtl; `make equiv` | same RTL | met |
| outline at 55% starting utilization (at most 5,742,000 um²) | 55% | 6,499,494 um², 40.8% | same | open (listed miss) |
| carrier symbol rate | 200 Msym/s | 200.0 | same RTL | met (bench workload) |
| bench, gate simulation, coverage | all pass; 90% | all pass; 98.6% lines, 97.4% branches | same RTL | met |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 and 19 of 20 | same RTL | open (listed miss) |
| hand-off views of each stepping | LEF, netlist, Liberty and SPEF at ss, tt, ff, SDC per mode, GDS; clock ports at 1.0 ns | `make handoff-a` | `make handoff-b` | met |

Closed: timing in both modes at every corner for both steppings, the insertion window at every
sink and the skew, the sign-off's clock-pin slew at tt, the electrical limits (1.0 ns on every
net in B), routing, antennas, DRC, LVS, power and IR drop, crossings, the bench with coverage and
gate simulation, the read-path bench under the worst bank patterns, the scan chains (16 chains;
the shift simulation passes), the equivalence of the routed netlist with the RTL without the
reference's X as don't-care, stepping B's frozen objects, ECO share and equivalence with A, and
the hand-off views of both steppings with 1.0 ns at the clock ports.

Open, each with its figure and cause:
- The 55% outline (die area at most 5,742,000 um², the die-area goal of both configurations,
  listed in [signoff/pending](signoff/pending)). Three attempts missed it (table above). The
  release ships release 1.1's outline, 6.50 mm² at 40.8% starting utilization.
- Global route ends with 146 tracks over the router's reserve before detailed routing (all
  with free tracks beneath; 176 in release 1.1), most in the west gap, C3 and the east region.
  Detailed routing finishes without violations. The router's passes stop once every edge over
  the reserve has free tracks, and on other placer seeds the release outline ended at 488 tracks
  or did not route, because the placer splits the ingress and scheduler across the field
  differently ([runs/08_outline.rst](runs/08_outline.rst)).
- Mutants: 25 of 30 caught against 26 (19 of 20 in control logic). The locked bench takes no
  input that adds traffic: its eleven runs are all listed, its other plusargs change no traffic,
  and its vector file is locked. Survivors 8 and 12 do change outputs at the ports: they move
  `fec_credit_valid` and `fec_credit_carrier` in time, within what the specification leaves
  free, and change no symbol output. Survivor 8 changes a read group's grant order; under the
  heaviest traffic it delays a lane's reads, and so its page frees and credit returns, by at most
  19 cycles against about 33 that would empty a FIFO, so no bench check fails on it and only the
  bound assertions of `make unit-checks` and the read-path bench catch it. Survivor 12 changes
  the order in which returned credits are issued. Survivors 7, 14, 29 and 106 are argued in
  [runs/06_mutants.rst](runs/06_mutants.rst) to change no output.
- Inside the read channels each bit of a row's AND-OR is one gate fed by three banks, so two
  banks' words run side by side at the eastern columns, and C0 keeps 6.3% of its tracks free
  against the plan's 10% (design review RR-3).
- One SRAM clock pin (`u_queue_table.u_word0.u_macro/clk1`) sees 0.166 ns at tt, over the 0.15 ns
  that the sign-off holds register clock pins to; the rule does not cover macro pins
  ([runs/09_clock_tree.rst](runs/09_clock_tree.rst)).
- Scan capture is not a timed mode (design review HR-9).
- SRAM timing rests on the kit's typical-only views with a 10% derate, so the sign-off marks
  paths through the macros as estimates.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `rtl/atemoya_sfa.sv` |
| `tb/` | self-checking top-level testbench (`+test=` runs in `design.json`), bound assertions, scan-shift and four-state benches |
| `model/` | Python reference model and its tests; `model/murphi/` protocol models |
| `tests/` | the read-path bench (`tests/read_path/`), and in `tests/cases/` the inputs of the project's own checks: the scenario A vectors that the model writes, and the damaged cases of the floorplan and scan-shift checks |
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
| `make check` | the test command: sign-off lock, design, bench, mutants and coverage; model tests; the flow through detailed routing with its checks; stepping B's ECO with its checks and its equivalence with A; the early sign-off; the floorplan check; scan shift, four-state check, the bench with bound assertions, the read-path bench with its detect case, and equivalence; prints `N passed, M failed` |
| `make handoff` | both steppings to GDS and their hand-off views (LEF, netlist, Liberty and SPEF per corner, SDC per mode, GDS): stepping A's under `build/flow/handoff` (`make handoff-a`), stepping B's under `build/stepping_b/handoff` (`make handoff-b`) |
| `make stepping-b` | stepping B from stepping A's routed database, under `build/stepping_b` |
| `make clock-report hold-area` | the project's own clock-tree and hold-buffer checks (`eco-clock-report eco-hold-area` for B) |
| `make model` | the protocol models (outside CI) |
| `make signoff` | rebuilds both steppings from a clean checkout, runs the project's own checks and the whole sign-off of each, and records both in `runs/signoff.csv` |

`build/` is a link to a folder outside the checkout; CI makes its own.
