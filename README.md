# Cheget-L1D

Cheget-L1D is the L1 data cache of our automotive application core: 32 KB in
four ways of 128 sets with 64-byte lines, physically indexed and tagged with a
40-bit address. Every 64-bit word carries a (72,64) SECDED code and every tag
carries parity. Loads return speculatively four cycles after the request, a
single-bit error replays the load from a corrected copy, and double-bit errors
raise a fault. A checker copy of the whole cache logic runs two cycles behind
the main copy and is compared with it. The block is built in ASAP7 at 850 MHz
with 22 SRAM macros, and is signed off. Release 1.1 keeps an uncorrected
event in the error registers until software clears them; it was made as an
ECO on the routed database of release 1.0.1. Release 1.1.1 keeps that
layout and adds tests, and both layouts ended SIGNOFF PASS in its whole
sign-off run signoff07.

![Routed Cheget-L1D: macros in the east, main region north, checker region south](doc/images/routed.png)

The picture is the routed layout of signoff03 (flow of commit 7898a1d, RTL
of commit ef0ce72), which every later run rebuilt with the same routed
netlist (hash f55d1163). The ECO of release 1.1 adds 30 cells to it and
moves none, so the picture holds for 1.1 too (`runs/eco01.rst`). The data
macros stand in four columns by way, with the check column and the two tag
macros nearest the logic. The main copy is
placed in the north region and the checker copy, with the lag and the
compare, in the south region.

## Targets and results

Figures are those of the block as handed off at release 1.1.1: the ECO's
configuration (`signoff/cheget_l1d_eco.toml`) in the whole sign-off run
signoff07 (`runs/release111.rst`), a `make signoff` from a clean checkout at
commit 5229a46, and the project's own checks that the same make ran on the
ECO's layout. Both configurations ended SIGNOFF PASS with an empty pending
list, and all five own checks passed on both layouts. The layouts are those
of release 1.1 (signoff06, `runs/eco01.rst`) and gave the same layout
figures. The released layout of 1.0.1 gave the same figures as in
signoff05, and where the ECO's differ from them the table gives the 1.0.1
figure in brackets.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func | slack >= 0 at 1.176 ns | +86.4 ps (TNS 0) | sign-off `slack` |
| Hold at FF (and SS, TT) | slack >= 0 | +9.8 ps (+28.0, +18.5; 1.0.1 +28.8 at SS) | sign-off `slack` |
| Shift mode at 100 MHz | slack >= 0 | setup +5.40 ns, hold +9.8 ps | sign-off `slack` |
| Clock skew, flops and the 22 macro clock pins | <= 80 ps | 68.4 ps at SS, 46.7 ps at FF | `make clock-report` |
| Clock insertion delay | <= 350 ps | 253.9 ps at SS, 172.3 ps at FF (172.2) | `make clock-report` |
| Hold buffers | < 10% of cell area | 5.23% (6,269 cells; 5.24%) | `make cell-mix` |
| SLVT cells | <= 25% of cells | 7.07% of 64,519 | `make cell-mix` |
| Static IR drop | <= 3% per rail | VDD 1.65%, VSS 2.10% at the assumed bumps | sign-off `ir` |
| Outline | frozen at RTL freeze | die 224.856 x 181.17 um, 40,737 um2 (at most 40,740) | sign-off `goals` |
| Starting utilization | 56% | 56.2%, core 220.536 x 176.85 um | floorplan check |
| Aspect ratio | <= 1.5 | 1.25 | floorplan check |
| Region spacing | >= 10 um | 10.8 um | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply mesh on M8 and M9 | sign-off `routing`, floorplan check |
| Cells, estimate | about 48,000 | 47,523 synthesized (47,441 without buffers and ties), 64,519 placed (47,519, 47,405 and 64,489) | sign-off `size`, `placement`, `make cell-budget` |
| Lookups per 1,000 cycles | >= 1,000 | 1,000 | sign-off `goals` |
| Hit latency | <= 5 cycles | 4 | sign-off `goals` |
| Replay flag latency | <= 6 cycles | 5 | sign-off `goals` |
| Corrected word latency | <= 10 cycles | 9 | sign-off `goals` |
| DRC, LVS, routing | clean | 0 violations | sign-off `drc`, `lvs`, `routing` |
| Coverage | 90% | lines 98.67%, branches 97.59% | sign-off `coverage` |
| Mutants | 85% and 70% | 30 of 30, 20 of 20, by the design's own twelve runs alone too | sign-off `mutants` |
| ECO: start cells moved, removed, resized | 0 | 0, 0, 0 | sign-off `frozen`, `goals` |
| ECO: cells added, nets rerouted | at most 42 and 338 | 30 and 89 | sign-off `goals` |
| Scan shift, 17 chains | no mismatch | passes | `make scan-shift` |
| Reset, four states | no control output unknown | passes | `make reset-check` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, both configurations | signoff07 |

The cell count is an estimate, not a sign-off target. The synthesized count
meets it, and layout adds 6,269 hold buffers, 9,502 repair buffers, 769 clock
buffers and 629 port buffers (the plan's size section); the ECO adds 26
gates and 4 buffers. Power (75.9 mW), the drop and every path through a
macro rest on the macros' typical-only views and are estimates.

## What is closed and what is open

RTL freeze: the RTL is frozen at commit ef0ce72 with `SB_DEPTH` = 4. Its
47,405 logic cells take 8,477.1 um2 with scan flops, beside 13,362.6 um2 of
macros, which at 56% utilization gives the core of 220.536 x 176.85 um. An
RTL change needs a reason from a report, a review or a failing test.

Release 1.1 changes the RTL as patches in `eco/`, which make applies to a
copy; the RTL of `rtl/` stays that of release 1.0.1.

Closed: the specification (`doc/`), the two protocol models (`make model`),
the RTL at full size, the testbench (in Verilator for sign-off and in the
four-state simulator), the layout, the ECO of release 1.1 (`flow/eco.tcl`)
and the whole sign-off of both layouts (signoff07). The directed cases of
1.1 fail on the 1.0.1 RTL and pass on the patched one, and the equivalence
check proves the ECO's netlist equal to the patched RTL. Since release
1.1.1 the twelve runs of the design file run every case of the extra bench
as phases (`runs/mutants04.rst`), so a release counts the same mutant
catches as the whole run, and every survivor of seven mutant draws on the
ECO's configuration (the default draw and seeds 31 to 36) is caught by a
directed case or argued (`runs/release111.rst`). Every finding of the
design review is closed (`doc/design_review.rst`).

Open:

* The drop of 1.65% and 2.10% holds only for the assumed bump array (50 um
  per rail, 16 um pads, `doc/integration.rst`), which chip integration has
  yet to confirm. The worst points are clusters of clock leaf buffers.
* Mutant survivors that rest on an argument and not on a test: in the
  seeded draws on release 1.1.1, seed 31 #92, #93, #98, #104; seed 32 #18,
  #31, #103; seed 33 #101, #111; seed 34 #11, #13; seed 36 #10, #23, #96,
  #108 (`runs/release111.rst`), and the six of release 1.0.1's seeded draws
  (`runs/release101.rst`). No formal proof of these arguments was run. The
  pseudo-LRU case covers six of the 128 sets, so a draw that loses the reset
  of another set's bits leaves a survivor that a longer case would catch.
  The pseudo-LRU reset mutant was called equivalent up to release 1.1; that
  argument was wrong, and the case `victim_after_reset` now catches it.
* Sign-off's DRC deck judges 88 of the die's 437 windows a draw, and favours
  windows with many signal wires. 21 draws on the layout of 1.1 judged 294
  windows, 239 of the 242 that hold logic cells, with no marker outside the
  stock rules. 143 windows have not been judged: 140 over the macros, which
  most draws pass over, and three in the logic (`runs/release111.rst`),
  among them the one window of the ECO's changes that no draw judged.
* Six scan outputs are unknown in functional mode in the gate-level run,
  because their chains end on data flops without reset (`runs/gate01.rst`).
* OpenSTA with the kit's sequential Liberty as shipped leaves every register
  behind a clock gate untimed in the shift mode. A chip that times shift in
  OpenSTA must open the gate's condition, as `make handoff-timing` does on
  its own copies (`doc/integration.rst`, Views).

## Releases

Each release is a commit, built from a clean checkout by `make signoff`, then
`make handoff` and `signoff run --release` on the same build, with the
configuration of that release (`signoff/cheget_l1d_eco.toml` from 1.1 on).
The hand-off set's Liberty models and macro clock figures rest on the SRAMs'
typical-only views and are estimates.

| Release | Commit | Sign-off run | Verdict, whole run and `--release` | Record |
|---|---|---|---|---|
| 1.0 | 9f3a3f3 | signoff04 | SIGNOFF PASS, SIGNOFF PASS | `runs/release10.rst` |
| 1.0.1 | c6d0659 | signoff05 | SIGNOFF PASS, SIGNOFF PASS | `runs/release101.rst` |
| 1.1 | 36f6fc0 | signoff06 (`cheget_l1d` and `cheget_l1d_eco`) | SIGNOFF PASS for both, SIGNOFF PASS for the ECO | `runs/eco01.rst` |
| 1.1.1 | 5229a46 | signoff07 (`cheget_l1d` and `cheget_l1d_eco`) | SIGNOFF PASS for both, SIGNOFF PASS for the ECO | `runs/release111.rst` |

Release 1.1.1 keeps the layouts of 1.1 (hashes f55d1163 and 6a9b9e08) and
changes only the testbench: the twelve runs take in the extra bench, and
directed cases answer the survivors of seeded mutant draws. `make signoff`
took 54 minutes. Its hand-off set is that of 1.1, built from the same
layout, netlists and constraints. CI from a fresh clone of 5229a46 with an empty HOME passed 9 of 9
steps in 6 minutes, beside one DRC draw. Later commits add the records and
documents.

Release 1.1 is the ECO of `runs/eco01.rst` on the routed database of
1.0.1, signed off with its own configuration. `make signoff` rebuilds both
layouts and took 92 minutes, and the 1.0.1 layout still gives its own
figures. The hand-off set of 1.1, timed alone in OpenSTA, gives every slack
of the ECO's sign-off run to 0.1 ps. Commits after 36f6fc0 add the tools
page, the records and the documents, and one change of the testbench patch
(4bc8870), a stronger directed case that a seeded mutant draw called for;
with it the function checks of the ECO's configuration passed again. CI
now also runs lock, design and bench on the ECO's configuration: from a
fresh clone of 1a73d15 with an empty HOME that step took 101 s and the whole
CI 12 minutes (9 of 9 steps).

Release 1.0.1 has the same routed design as 1.0 (routed netlist hash
f55d1163). It adds SDC files that a timer reads alone, one for each mode at
SS and FF, a physical netlist for LVS, clock pins in the LEF, a SPEF equal
to sign-off's extraction, and the bench runs at other clock ratios. Its
hand-off set, timed alone in OpenSTA, gives every slack of sign-off to
0.1 ps. Later commits add the directed runs for the seeded mutant draws,
records and documents.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI checks (run by `.ci/run`): sign-off's function checks, and lock, design and bench on the ECO's configuration, the flow through global placement with its gates, equivalence of the placed netlist, the early sign-off, the reset check and the scan shift |
| `make bench` | the 12 testbench runs and the 9 extra runs (other clock ratios, directed cases) in the four-state simulator |
| `make bench-verilator`, `make bench-one TEST=ecc` | the same runs in Verilator, as sign-off runs them, or one of them |
| `make gate-sim` | the workload from reset on the routed netlist, in four states, with a watch on every control output |
| `make model` | the protocol models (outside CI, about 5 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make picture` | synthesis and the layout stages, each redone only when its inputs' content changes |
| `make views` | LEF, Liberty and SPEF at SS and FF, netlist, SDC and pin list of the routed layout |
| `make signoff` | the whole sign-off of the released layout and of its ECO, each followed by the own checks (`make check-targets`, `make eco-check-targets`) |
| `make eco-src`, `make eco-synth`, `make eco-bench`, `make eco-layout`, `make eco-equivalence` | release 1.1: the patched copy of the sources, its synthesis and testbench, the ECO on the routed database, and the equivalence of the ECO's netlist with the patched RTL |
| `make check-targets` | the project's own checks of the targets that sign-off does not measure: scan shift, clock arrivals, skew and insertion at SS and FF, hold-buffer area and SLVT share, the floorplan check and the four-state reset check |
| `make handoff HANDOFF_RUN=signoff06` | the hand-off set of release 1.1 in `build/eco/handoff/`, after `make signoff`: GDS, LEF, Liberty and SPEF at SS and FF, the logical and the physical netlist, an SDC for each mode at SS and FF, pin order, clock arrivals, scan chains and a manifest; `make handoff-1.0.1` gives that of release 1.0.1 in `build/handoff/` |
| `make handoff-timing` | times the hand-off set alone in OpenSTA and compares every mode, corner and port group with the sign-off run (`handoff-timing-1.0.1` for 1.0.1) |
| `make cell-budget` | where the cells go, at synthesis and in the routed design |

Every make call needs `FLOW_HOME`, the OpenROAD flow scripts folder that holds
`platforms/asap7`, and stops with a plain message without it.

The project needs the `signoff` command, which is the sign-off of record: only
SIGNOFF PASS counts. Synthesis, layout, simulation and equivalence tools, with
their versions and the step each runs, are described in `tools/README.rst`.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and every tool
runs at the thread count that `tools/tools.mk` pins.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `sim/macros/` | our models of the three SRAM macros |
| `model/` | the reference model and the protocol models |
| `eco/` | release 1.1: the patches of the RTL, reference model and testbench, and the rules that apply them |
| `tb/`, `tests/cases/` | the testbench and its directed cases |
| `constraints/` | SDC by mode |
| `flow/` | layout stages |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | plan, interface, integration notes, design review, protocol models |
