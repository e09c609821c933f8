# Cheget-L1D

Cheget-L1D is the L1 data cache of our automotive application core: 32 KB in
four ways of 128 sets with 64-byte lines, physically indexed and tagged with a
40-bit address. Every 64-bit word carries a (72,64) SECDED code and every tag
carries parity. Loads return speculatively four cycles after the request, a
single-bit error replays the load from a corrected copy, and double-bit errors
raise a fault. A checker copy of the whole cache logic runs two cycles behind
the main copy and is compared with it. The block is built in ASAP7 with 22
SRAM macros in two speed grades from one RTL, in the same outline and with the
same pins: `cheget_l1d` at 850 MHz and `cheget_l1d_1000` at 1000 MHz. Both
grades of release 1.3.2 (commit eccd718) are signed off. Both layouts carry
spare cells for metal-only fixes and have hold repaired a last time on the
extracted routes.

![Routed Cheget-L1D: macros in the east, main region north, checker region south](doc/images/routed.png)

The picture is the routed layout of the 850 MHz grade of release 1.3.2 (sign-off
run signoff15, built at commit 48da229, `make picture`); the 1000 MHz grade's is
`doc/images/routed_1000.png`. The data macros stand in four columns by way,
with the check column and the two tag macros nearest the logic. The main copy
is placed in the north region and the checker copy, with the lag and the
compare, in the south region.

## Targets and results

Figures are those of release 1.3.2 (commit eccd718): the whole sign-off run
signoff15 of a `make signoff` from a clean checkout at commit 48da229, whose
stage inputs eccd718 leaves unchanged, which ended SIGNOFF PASS for both
grades with an empty pending list, and the project's own checks that the
same make ran, which all passed for both (`runs/release132.rst`). Each grade
is timed at its own clock, with the port budgets of its own limits.

| Target | Limit | 850 MHz (`cheget_l1d`) | 1000 MHz (`cheget_l1d_1000`) | Source |
|---|---|---|---|---|
| Setup at SS, func | slack >= 0 at the grade's period | +62.1 ps (TT +213.1, FF +282.2) | +38.9 ps (TT +179.5, FF +231.2) | sign-off `slack` |
| Hold at FF (and SS, TT) | slack >= 0 | +6.6 ps (+27.7, +16.2) | +9.8 ps (+18.7, +15.4) | sign-off `slack` |
| Shift mode at 100 MHz | slack >= 0 | setup +5.42 ns, hold +6.5 ps | setup +5.53 ns, hold +9.8 ps | sign-off `slack` |
| Clock skew, flops and the 22 macro clock pins | <= 80 ps | 63.1 ps at SS, 51.1 ps at FF | 58.0 ps at SS, 49.6 ps at FF | `make clock-report` |
| Clock insertion delay | <= 350 ps | 287.0 ps at SS, 193.9 ps at FF | 295.3 ps at SS, 203.5 ps at FF | `make clock-report` |
| Hold buffers | < 10% of cell area | 2.74% (2,973 cells) | 2.84% (3,166 cells) | `make cell-mix` |
| SLVT cells | <= 25% of cells | 4.71% of 55,144 | 8.44% of 56,162 | `make cell-mix` |
| Standard-cell power, workload | <= 18.0 mW / <= 21.2 mW | 16.76 mW (of 71.54 mW with the macros) | 19.73 mW (of 83.89 mW) | sign-off `goals` |
| Standard-cell area | <= 9,300 um2 / <= 9,800 um2 | 9,050.6 um2 | 9,087.1 um2 | sign-off `goals` |
| Static IR drop | <= 3% per rail | VDD 1.58%, VSS 2.01% | VDD 1.75%, VSS 2.04% | sign-off `ir`, at the assumed bumps |
| Outline | frozen at RTL freeze | die 224.856 x 181.17 um, 40,737 um2 (at most 40,740) | the same | sign-off `goals` |
| Starting utilization | 56% | 55.4%, core 220.536 x 176.85 um | 55.5% | floorplan check |
| Aspect ratio | <= 1.5 | 1.25 | 1.25 | floorplan check |
| Region spacing | >= 10 um | 10.8 um | 10.8 um | floorplan check |
| Pins | those of release 1.2 | the hand-off pin file equals 1.2's | the same | `runs/release132.rst` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply mesh on M8 and M9 | the same | sign-off `routing`, floorplan check |
| Cells, estimate | about 48,000 | 46,028 synthesized, 55,144 placed | 46,610 synthesized, 56,162 placed | sign-off `size`, `placement` |
| Lookups per 1,000 cycles | >= 1,000 | 1,000 | 1,000 | sign-off `goals` |
| Hit, replay flag, corrected word latency | <= 5, 6, 10 cycles | 4, 5, 9 | 4, 5, 9 | sign-off `goals` |
| DRC, LVS, routing | clean | 0 violations | 0 violations | sign-off `drc`, `lvs`, `routing` |
| Coverage | 90% | lines 99.2%, branches 98.3% | the same | sign-off `coverage` |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| Scan shift, 17 chains | no mismatch | passes | passes | `make scan-shift` |
| Reset, four states | no control output unknown | passes | passes | `make reset-check` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and at `--release` | SIGNOFF PASS, and at `--release` | signoff15, release132, release132_1000 |

The cell count is an estimate, not a sign-off target. Each layout holds 781
spare cells (53.1 um2), counted in the cell area and power above. Power, the
drop and every path through a macro rest on the macros' typical-only views
and are estimates.

## Speed grades

| Grade | Level and configuration | Build | Clock | Core-clock budgets (request in, outputs, L2) | Runs of release 1.3.2 |
|---|---|---|---|---|---|
| 850 MHz | `cheget_l1d`, `signoff/cheget_l1d.toml` | `make final`, `build/layout` | 1.176 ns | 470, 530, 640 ps | signoff15, release132 |
| 1000 MHz | `cheget_l1d_1000`, `signoff/cheget_l1d_1000.toml` | `make GRADE=1000 final`, `build/layout_1000` | 1.0 ns | 400, 451, 544 ps | signoff15, release132_1000 |

The 1000 MHz grade keeps each budget's share of the period, on the
assumption that the SoC's side of each interface runs on the same faster
clock (`doc/integration.rst`, Port budgets). Both grades use the same RTL, flow
scripts and layout settings; only the SDC, the limits and the drop check's
macro figures differ. The released 850 MHz layout of 1.2 missed 1.0 ns by
119.5 ps (`runs/speed01.rst`), and synthesis and repair against the grade's
own clock closed it with no RTL change.

## What is closed and what is open

RTL freeze: the RTL was frozen at commit ef0ce72 with `SB_DEPTH` = 4, and
its area fixed the outline. An RTL change needs a reason from a report, a
review or a failing test. Release 1.2 made three, release 1.3 none,
release 1.3.1 one, which mends three defects against the interface
specification (`runs/release131.rst`), and release 1.3.2 one, which mends a
fault that the review of 1.3.1 found in that change (design review DR-17,
`runs/release132.rst`). The core width and the channel between the regions
stay as frozen.

Closed: the specification (`doc/`), the two protocol models (`make model`),
the RTL at full size, the testbench (in Verilator for sign-off and in the
four-state simulator), the layouts and the whole sign-off of both grades of
release 1.3.2 (signoff15), with all four goals met. Hold is repaired on the
extracted routes of both grades, and both carry spare cells. `make lag-proof`
proves the gated lag equal to a plain delay line wherever that line holds
valid read data, and sees a broken variant fail. `make reset-proof` proves
that a reset asserting inside a clock edge's window tears no APB transfer or
register answer, with each reset applied while the other domain runs, and
sees the bridge of release 1.3 fail. `make reset-together-proof` proves the
same with both resets spaced as the interface specification asks while an
APB transfer is open, and with the least edge counts that hold, and sees one
edge fewer on any count, and resets at any time, fail. Every finding of the
design review is closed, those of the reviews of 1.2 and of the 1000 MHz plan
too (`doc/design_review.rst`).

Open:

* Release 1.3.1 (a7cebc8), which was handed off, ignores a way that fails
  tag parity for the first time on the reissue after a parity cancel,
  without an event, and can return a stale copy of a dirty line (design
  review DR-17). Release 1.3.2 mends it; a chip that took the hand-off sets
  of 1.3.1 should take those of 1.3.2.
* Both resets close together: the bridge needs the two resets spaced while
  an APB transfer is open, as the interface specification gives in section
  Resets and the integration notes repeat. `presetn` may fall only 3 rising
  edges of `clk` and then 3 of `pclk` after `rst_n` rises, `rst_n` only 3
  rising edges of `pclk` after `presetn` rises, and once both are low
  neither may rise before 4 rising edges of `pclk` and then 8 of `clk`. With
  the resets closer and a `clk` period longer than about a quarter of
  `pclk`'s, the bridge can withdraw a request that the `clk` side still
  answers, and the next transfer then ends on that answer (design review
  DR-21). Every release from 1.3 on clears the handshake this way. A mend
  that made the APB side wait for the `clk` side after each withdrawal
  broke the interface's APB cycle counts and was dropped (DR-22,
  `runs/reset_spacing.rst`). The proof of the rule has no model of a
  synchronizer that resolves late; each count keeps at least one edge over
  the least that the proof needs. The bench places both resets within the
  rule only around a cut write, not in the idle cycles after a transfer
  that ended normally, where the rule lets them change at any time.
* The power-up rule of the interface specification (both resets low across 3
  rising edges of `pclk`) does not say that `clk` must toggle meanwhile, and
  the reset proof needed edges of both clocks, in turn, before the first
  transfer was well defined.
* The drop figures hold only for the assumed bump array (50 um per rail,
  16 um pads, `doc/integration.rst`), which chip integration has yet to
  confirm.
* Hold at FF closes with 6.5 and 9.8 ps. The hold stage aims at 10 ps with
  its own extraction, which reads within 3.7 ps of sign-off's per endpoint;
  in the 850 MHz grade it reached 9.9 ps by its own reading and sign-off read
  3.4 ps less.
* The 1000 MHz grade's worst setup path, checker data into the compare, has
  38.9 ps; the layouts from 11b581f on read 15.7 to 40.4 ps on that group
  with small changes of the clock trim, from repairs coming out differently
  (`runs/release132.rst`). Against the 850 MHz budgets held as absolute
  times, the case of a chip whose side of each interface keeps its 850 MHz
  figures, the 1000 MHz layout misses the L2 outputs by 7.4 ps at 3
  endpoints (`doc/integration.rst`, Port budgets).
* DRC: sign-off's deck judges 88 of the die's 437 windows a draw, and on the
  layouts of releases 1.3.1 and 1.3.2 only the default draw of each run was
  judged. The
  seeded draws on the layouts of release 1.3 (41 and 23 draws, every one
  PASS) judged 241 of 243 and 237 of 242 logic windows (`runs/release13.rst`),
  but the layouts have changed since.
* Mutants: the default draw of each grade catches 30 of 30 and 20 of 20,
  after a new case for the survivor of a whole run in each of releases 1.3.1
  and 1.3.2 (`runs/release131.rst`). No seeded draw was run on release 1.3,
  1.3.1 or 1.3.2. The
  ten survivors of the seeded draws on 1.2 (seeds 41 and 42) were not
  analyzed, the survivors of the seeded draws on 1.1.1 and 1.0.1 rest on
  argument without a formal proof, and the pseudo-LRU case covers six of the
  128 sets (`runs/release12.rst`, `runs/release111.rst`,
  `runs/release101.rst`).
* The spare cells were placed and signed off, but no metal-only fix has been
  made with them yet. A spare flop's clock must be taken to a tree leaf by
  hand, which adds a sink that the tree did not balance.
* Six scan outputs were unknown in functional mode in the gate-level run of
  release 1.0.1, because their chains end on data flops without reset
  (`runs/gate01.rst`). `make gate-sim` was not run on 1.2, 1.3, 1.3.1 or
  1.3.2 (sign-off's gatesim ran, 24 of 24 in each grade); nor were `make
  model` and `make lag-proof` on 1.3.1 or 1.3.2, whose lag and protocol
  models are unchanged.
* The starting utilization is 55.4% and 55.5%, within a point of the
  floorplan check's 56%, and the frozen outline leaves it there whatever the
  RTL.
* OpenSTA with the kit's sequential Liberty as shipped leaves every register
  behind a clock gate untimed in the shift mode. A chip that times shift in
  OpenSTA must open the gate's condition, as `make handoff-timing` does on
  its own copies (`doc/integration.rst`, Views).

## Releases

Each release is a commit, built from a clean checkout by the make target that
the table names, then `make handoff` and `signoff run --release` on the same
build. Release 1.1 and 1.1.1 were signed off with the ECO's configuration
(`signoff/cheget_l1d_eco.toml`), which exists in their commits and left the
tree in release 1.2. The hand-off set's Liberty models and macro clock
figures rest on the SRAMs' typical-only views and are estimates.

| Release | Commit | Build | Sign-off run | Verdict, whole run and `--release` | Record |
|---|---|---|---|---|---|
| 1.0 | 9f3a3f3 | `make signoff` | signoff04 | SIGNOFF PASS, SIGNOFF PASS | `runs/release10.rst` |
| 1.0.1 | c6d0659 | `make signoff`, `make handoff` | signoff05 | SIGNOFF PASS, SIGNOFF PASS | `runs/release101.rst` |
| 1.1 | 36f6fc0 | `make signoff` (both configurations), `make handoff` | signoff06 (`cheget_l1d` and `cheget_l1d_eco`) | SIGNOFF PASS for both, SIGNOFF PASS for the ECO | `runs/eco01.rst` |
| 1.1.1 | 5229a46 | `make signoff` (both configurations), `make handoff` | signoff07 (`cheget_l1d` and `cheget_l1d_eco`) | SIGNOFF PASS for both, SIGNOFF PASS for the ECO | `runs/release111.rst` |
| 1.2 | eea2034 | `make signoff`, `make handoff` | signoff08, and release12 for `--release` | SIGNOFF PASS, SIGNOFF PASS | `runs/release12.rst` |
| 1.3 | 8e84998 (hand-off and `--release` at 7a795a7) | `make signoff` (both grades), `make handoff` and `make handoff GRADE=1000` | signoff10 (`cheget_l1d` and `cheget_l1d_1000`), release13 and release13_1000 for `--release` | SIGNOFF PASS for both grades, SIGNOFF PASS for both | `runs/release13.rst` |
| 1.3.1 | 6927d71 (hand-off and `--release` at a7cebc8) | `make signoff` (both grades), `make handoff` and `make handoff GRADE=1000` | signoff12 (`cheget_l1d` and `cheget_l1d_1000`), release131 and release131_1000 for `--release` | SIGNOFF PASS for both grades, SIGNOFF PASS for both | `runs/release131.rst` |
| 1.3.2 | 48da229 (hand-off and `--release` at eccd718) | `make signoff` (both grades), `make handoff` and `make handoff GRADE=1000` | signoff15 (`cheget_l1d` and `cheget_l1d_1000`), release132 and release132_1000 for `--release` | SIGNOFF PASS for both grades, SIGNOFF PASS for both | `runs/release132.rst` |

After release 1.3.2 the interface specification gained a rule for both
resets close together (section Resets, design review DR-21), which the
integration notes repeat and which every release from 1.3 on needs. The
RTL, the layouts and the hand-off sets are those of 1.3.2: the bridge is
kept, the reset proof proves it under the rule, and the testbench adds
`test=reset_together` at six clock ratios (`runs/reset_spacing.rst`). From a
clean checkout of 92b085c, which has the new runs in each grade's extra
bench, `make signoff` rebuilt both grades to the routed DEF of 1.3.2 (equal
hashes) and signed both off (run signoff17, 33 minutes), with every figure
that signoff15 recorded and the project's own checks 5 of 5 in each grade.
CI from a fresh clone of 3a43006 with an empty HOME passed 14 of 14 steps in
10 minutes.

Release 1.3.2 completes the mends of 1.3.1: the reissue after a tag parity
cancel ignores only the ways that fail again, and a first failure on the
reissue is reported (design review DR-17), with two testbench cases. One
flow script changed: the routing stage's clock trim slows a clock gate's
leaf by slower masters of the gate in place, within a slew bound, instead of
a delay buffer ahead of the gate, which legalization had moved up to 49 um
away and which set the 1000 MHz skew at 84.3 ps. Both grades are laid out
anew in the same outline and pins; no ECO or metal-only change was made. From
a clean checkout of 48da229, `make signoff` built and signed off both grades
in 37 minutes. Commit eccd718 adds only the figures that this run recorded in
`runs/signoff.csv`; the hand-off sets of both grades and both `--release`
runs were made at that commit on the same build, which its stamps leave
unchanged. Each hand-off set, timed alone, gives every slack of sign-off (0
of 88 figures differ in each grade), and both pin files equal 1.2's. CI
from a fresh clone of eccd718 with an empty HOME passed 14 of 14 steps in 12
minutes. Later commits add the records, documents and an analysis script.

Release 1.3.1 mends three defects of the RTL of 1.3 against the interface
specification, with a testbench case for each of the first two and a formal
proof for the third, and lays out both grades anew in the same outline and
pins; no ECO or metal-only change was made. From a clean checkout of
6927d71, `make signoff` built and signed off both grades in 40 minutes.
Commit a7cebc8 adds only the figures that this run recorded in
`runs/signoff.csv`; the hand-off sets of both grades and both `--release`
runs were made at that commit on the same build, which its stamps leave
unchanged. Each hand-off set, timed alone, gives every slack of sign-off (0
of 88 figures differ in each grade). CI from a fresh clone of 6927d71 with an
empty HOME passed 14 of 14 steps in 10 minutes. Later commits add the
records and documents.

Release 1.3 adds the 1000 MHz grade from the same RTL and outline, spare
cells and a hold repair on the extracted routes in both grades. From a clean
checkout of 8e84998, `make signoff` built and signed off both grades in 46
minutes. Commit 7a795a7 changes only the hand-off script, which refused the
1000 MHz SDC's title line; the hand-off sets of both grades and both
`--release` runs were made at that commit on the same build, which its
stamps leave unchanged. Each hand-off set, timed alone, gives every slack of
sign-off (0 of 88 figures differ in each grade). CI from a fresh clone of 8e84998 with an empty HOME passed 14 of 14 steps in 11 minutes. Later commits
add the records and documents.

Release 1.2 folds release 1.1 into the RTL and rebuilds the block for
standard-cell power and area, with the testbench and model of 1.1 locked.
From a clean checkout of eea2034, `make signoff` took 20 minutes, and
`signoff run --release` on the same build 18 minutes. The hand-off set was
built after the release run, from its folder, and timed alone it gives every
slack of sign-off (0 of 88 figures differ). CI from a fresh clone with an empty HOME passed 8 of 8 steps in 7 minutes at eea2034 and in 6 minutes at 58aa8a5. Later commits add the
records and documents.

Release 1.1.1 keeps the layouts of 1.1 (hashes f55d1163 and 6a9b9e08) and
changes only the testbench: the twelve runs take in the extra bench, and
directed cases answer the survivors of seeded mutant draws.

Release 1.1 is the ECO of `runs/eco01.rst` on the routed database of
1.0.1, signed off with its own configuration. Release 1.0.1 has the same
routed design as 1.0 (routed netlist hash f55d1163) and adds hand-off views
that a timer reads alone.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI checks (run by `.ci/run`): sign-off's function checks, the flow through global placement with its gates, equivalence of the placed netlist, the early sign-off, the reset check and the scan shift, then the 1000 MHz grade's bench at its clock and its flow steps through the early sign-off |
| `make bench` | the 12 testbench runs and the 16 extra runs (other clock ratios, directed cases) in the four-state simulator |
| `make bench-verilator`, `make bench-one TEST=ecc` | the same runs in Verilator, as sign-off runs them, or one of them |
| `make gate-sim` | the workload from reset on the routed netlist, in four states, with a watch on every control output |
| `make model` | the protocol models (outside CI, about 5 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make hold`, `make final`, `make picture` | synthesis and the layout stages, each redone only when its inputs' content changes; `GRADE=1000` on any target builds or checks the 1000 MHz grade in its own folders |
| `make views` | LEF, Liberty and SPEF at SS and FF, netlist, SDC and pin list of the routed layout |
| `make signoff` | the whole sign-off of both grades, each followed by its own checks (`make check-targets`) |
| `make lag-proof` | the proof that the gated lag holds what a plain delay line holds, and the broken variant that must fail |
| `make reset-proof`, `make reset-together-proof` | the proof that a reset asserting inside a clock edge's window tears no APB transfer or register answer, with release 1.3's bridge as the variant that must fail; the second proves it with both resets spaced as the interface specification asks, and sees one edge fewer and resets at any time fail |
| `make check-targets` | the project's own checks of the targets that sign-off does not measure: scan shift, clock arrivals, skew and insertion at SS and FF, hold-buffer area and SLVT share, the floorplan check and the four-state reset check |
| `make handoff HANDOFF_RUN=signoff15` | the hand-off set in `build/handoff/` (`build/handoff_1000/` with `GRADE=1000`), after a whole sign-off run on the same build: GDS, LEF, Liberty and SPEF at SS and FF, the logical and the physical netlist, an SDC for each mode at SS and FF, pin order, clock arrivals, scan chains, the spare cell list and a manifest |
| `make handoff-timing` | times the hand-off set alone in OpenSTA and compares every mode, corner and port group with the sign-off run |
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
| `tb/`, `tests/cases/` | the testbench, its directed cases, and the proofs of the lag and of the bridge under a tearing reset |
| `constraints/` | SDC by mode, the functional one for each grade |
| `flow/` | layout stages |
| `checks/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration of each grade, locked limits, the pending list, and the 1000 MHz grade's design description |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | plan, interface, integration notes, design review, protocol models |
