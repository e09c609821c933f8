# Cheget-L1D

Cheget-L1D is the L1 data cache of our automotive application core: 32 KB in
four ways of 128 sets with 64-byte lines, physically indexed and tagged with a
40-bit address. Every 64-bit word carries a (72,64) SECDED code and every tag
carries parity. Loads return speculatively four cycles after the request, a
single-bit error replays the load from a corrected copy, and double-bit errors
raise a fault. A checker copy of the whole cache logic runs two cycles behind
the main copy and is compared with it. The block is built in ASAP7 at 850 MHz
with 22 SRAM macros, and is signed off. Release 1.2 is a full rebuild in the
frozen outline that takes the error record of release 1.1 into the RTL and
recovers standard-cell power and area: 21.40 to 16.52 mW and 9,625.9 to
8,904.4 um2 against its first layout, with the ports, registers and pins of
release 1.1.

![Routed Cheget-L1D: macros in the east, main region north, checker region south](doc/images/routed.png)

The picture is the routed layout of release 1.2 (sign-off run signoff08,
commit eea2034, routed netlist hash 689e0f6e). The data macros stand in four
columns by way, with the check column and the two tag macros nearest the
logic. The main copy is placed in the north region and the checker copy,
with the lag and the compare, in the south region.

## Targets and results

Figures are those of release 1.2: the whole sign-off run signoff08 of a
`make signoff` from a clean checkout at commit eea2034, which ended SIGNOFF
PASS with an empty pending list, and the project's own checks that the same
make ran, which all passed (`runs/release12.rst`). Where a figure is not in
sign-off's summary it comes from power08, a run on the same layout (the same
DEF, hash 86b41133), as the source column says.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func | slack >= 0 at 1.176 ns | +56.5 ps (TNS 0; TT +192.9, FF +260.8) | sign-off `slack` |
| Hold at FF (and SS, TT) | slack >= 0 | +5.4 ps (+11.2, +8.7) | sign-off `slack` |
| Shift mode at 100 MHz | slack >= 0 | setup +5.47 ns, hold +5.4 ps | sign-off `slack` (power08) |
| Clock skew, flops and the 22 macro clock pins | <= 80 ps | 71.7 ps at SS, 53.8 ps at FF | `make clock-report` |
| Clock insertion delay | <= 350 ps | 290.9 ps at SS, 196.8 ps at FF | `make clock-report` |
| Hold buffers | < 10% of cell area | 2.44% (2,633 cells) | `make cell-mix` |
| SLVT cells | <= 25% of cells | 3.57% of 53,416 | `make cell-mix` |
| Standard-cell power, workload | <= 18.0 mW | 16.52 mW (of 71.27 mW with the macros) | sign-off `goals` |
| Standard-cell area | <= 9,300 um2 | 8,904.4 um2 | sign-off `goals` |
| Static IR drop | <= 3% per rail | VDD 1.65%, VSS 1.92% at the assumed bumps | sign-off `ir` (power08) |
| Outline | frozen at RTL freeze | die 224.856 x 181.17 um, 40,737 um2 (at most 40,740) | sign-off `goals` |
| Starting utilization | 56% | 55.3%, core 220.536 x 176.85 um | floorplan check |
| Aspect ratio | <= 1.5 | 1.25 | floorplan check |
| Region spacing | >= 10 um | 10.8 um | floorplan check |
| Pins | those of release 1.1 | the pin file equals 1.1's hand-off pin file | `runs/release12.rst` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply mesh on M8 and M9 | sign-off `routing`, floorplan check |
| Cells, estimate | about 48,000 | 45,731 synthesized, 53,416 placed | sign-off `size`, `placement`, `make cell-budget` |
| Lookups per 1,000 cycles | >= 1,000 | 1,000 | sign-off `goals` |
| Hit latency | <= 5 cycles | 4 | sign-off `goals` |
| Replay flag latency | <= 6 cycles | 5 | sign-off `goals` |
| Corrected word latency | <= 10 cycles | 9 | sign-off `goals` |
| DRC, LVS, routing | clean | 0 violations | sign-off `drc`, `lvs`, `routing` |
| Coverage | 90% | lines 98.7%, branches 97.6% | sign-off `coverage` |
| Mutants | 85% and 70% | 30 of 30, 20 of 20, by the design's own twelve runs alone too | sign-off `mutants` |
| Scan shift, 17 chains | no mismatch | passes | `make scan-shift` |
| Reset, four states | no control output unknown | passes | `make reset-check` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and at `--release` | signoff08, release12 |

The cell count is an estimate, not a sign-off target. The synthesized count
is below it since release 1.2 removed 971 compare flops, and layout adds
2,633 hold buffers, 3,604 repair buffers, 795 clock cells and 633 port
buffers. Power, the drop and every path through a macro rest on the macros'
typical-only views and are estimates.

## What is closed and what is open

RTL freeze: the RTL was frozen at commit ef0ce72 with `SB_DEPTH` = 4, and
its area fixed the outline. An RTL change needs a reason from a report, a
review or a failing test. Release 1.2 has three: release 1.1's error record,
folded in from the patch of the 1.1 ECO, the lag's read-data stages gated by
macro, and the compare's registered difference, each for a line of
`runs/power01.rst`. The core width and the channel between the regions stay
as frozen.

Closed: the specification (`doc/`), the two protocol models (`make model`),
the RTL at full size, the testbench (in Verilator for sign-off and in the
four-state simulator), the layout and the whole sign-off of release 1.2
(signoff08), with both new goals met. `make lag-proof` proves the gated lag
equal to a plain delay line wherever that line holds valid read data, and
sees a broken variant fail. Every finding of the design review is closed,
those of the review of the 1.2 changes too (`doc/design_review.rst`).

Open:

* The drop of 1.65% and 1.92% holds only for the assumed bump array (50 um
  per rail, 16 um pads, `doc/integration.rst`), which chip integration has
  yet to confirm.
* Hold at FF closes with 5.4 ps, less than the 9.8 ps of release 1.1.1. The
  flow repairs hold on the global routes with a 15 ps margin, and in the
  trial layouts of 1.2 sign-off then read between 1.5 and 11.1 ps at FF,
  and one trial with other settings (power04a) missed by 4.5 ps in the shift
  mode (`runs/release12.rst`). No repair of hold on the extracted layout was
  written.
* Mutants: the default draw of release 1.2 catches 30 of 30 and 20 of 20.
  Two seeded draws on 1.2 (seeds 41 and 42) met both bars (28 of 30 and
  18 of 20, 28 of 30 and 16 of 20), and their ten survivors lie in logic
  that release 1.2 does not change. They were not analyzed, and no test
  could be added for them, because the testbench is locked for release 1.2
  (`runs/release12.rst` lists them). The survivors of the seeded draws on release
  1.1.1 (`runs/release111.rst`) and 1.0.1 (`runs/release101.rst`) rest on
  argument, without a formal proof, and the pseudo-LRU case covers six of
  the 128 sets.
* DRC: sign-off's deck judges 88 of the die's 437 windows a draw. 28 draws
  on the layout of 1.2 (the release run's and 27 seeded ones) judged 340
  windows, 239 of the 241 that hold logic cells, and every draw passed with
  no marker outside the stock rules. Two windows with logic cells were not
  judged, both at the east edge of the logic beside the macro band (1 and 23
  cells), and 95 windows without logic cells, most of them over the macros.
  The draws were stopped for time while three of the last ten still added a
  logic window (`runs/release12.rst`).
* Six scan outputs were unknown in functional mode in the gate-level run of
  release 1.0.1, because their chains end on data flops without reset
  (`runs/gate01.rst`). The chain ends are unchanged, and `make gate-sim` was
  not run on 1.2 (sign-off's gatesim ran, 24 of 24).
* The starting utilization is 55.3%, within a point of the floorplan check's 56%,
  but the frozen outline leaves it there whatever the RTL: about 115 um2
  less of synthesized cells would fail that check.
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
| `make ci` | the CI checks (run by `.ci/run`): sign-off's function checks, the flow through global placement with its gates, equivalence of the placed netlist, the early sign-off, the reset check and the scan shift |
| `make bench` | the 12 testbench runs and the 9 extra runs (other clock ratios, directed cases) in the four-state simulator |
| `make bench-verilator`, `make bench-one TEST=ecc` | the same runs in Verilator, as sign-off runs them, or one of them |
| `make gate-sim` | the workload from reset on the routed netlist, in four states, with a watch on every control output |
| `make model` | the protocol models (outside CI, about 5 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make picture` | synthesis and the layout stages, each redone only when its inputs' content changes |
| `make views` | LEF, Liberty and SPEF at SS and FF, netlist, SDC and pin list of the routed layout |
| `make signoff` | the whole sign-off of the layout, followed by the own checks (`make check-targets`) |
| `make lag-proof` | the proof that the gated lag holds what a plain delay line holds, and the broken variant that must fail |
| `make check-targets` | the project's own checks of the targets that sign-off does not measure: scan shift, clock arrivals, skew and insertion at SS and FF, hold-buffer area and SLVT share, the floorplan check and the four-state reset check |
| `make handoff HANDOFF_RUN=release12` | the hand-off set in `build/handoff/`, after a whole sign-off run on the same build: GDS, LEF, Liberty and SPEF at SS and FF, the logical and the physical netlist, an SDC for each mode at SS and FF, pin order, clock arrivals, scan chains and a manifest |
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
| `tb/`, `tests/cases/` | the testbench, its directed cases and the lag's proof |
| `constraints/` | SDC by mode |
| `flow/` | layout stages |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | plan, interface, integration notes, design review, protocol models |
