# Cheget-L1D

Cheget-L1D is the L1 data cache of our automotive application core: 32 KB in
four ways of 128 sets with 64-byte lines, physically indexed and tagged with a
40-bit address. Every 64-bit word carries a (72,64) SECDED code and every tag
carries parity. Loads return speculatively four cycles after the request, a
single-bit error replays the load from a corrected copy, and double-bit errors
raise a fault. A checker copy of the whole cache logic runs two cycles behind
the main copy and is compared with it. The block is built in ASAP7 at 850 MHz
with 22 SRAM macros. It reaches GDS but is not signed off: the static IR drop
misses its limit.

![Routed Cheget-L1D: macros in the east, main region north, checker region south](doc/images/routed.png)

The picture is the routed layout of run route03 (flow of commit 2c8addd, RTL
of commit ef0ce72). The data macros stand in four columns by way, with the
check column and the two tag macros nearest the logic. The main copy is
placed in the north region and the checker copy, with the lag and the
compare, in the south region.

## Targets and results

Figures come from the whole sign-off runs signoff01 and signoff02 in
`runs/`, both on the layout of route03 (flow of commit 2c8addd), and from the
project's own checks on the same layout. signoff02 (configuration of commit
d48f937) ended SIGNOFF OPEN: every check passes but the static drop, which is
pending. The design is not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func | slack >= 0 at 1.176 ns | +56.3 ps | sign-off `slack` |
| Hold at FF (and SS, TT) | slack >= 0 | +6.6 ps (+14.9, +10.1) | sign-off `slack` |
| Shift mode at 100 MHz | slack >= 0 | setup +5.41 ns, hold +6.6 ps | sign-off `slack` |
| Clock skew, flops and the 22 macro clock pins | <= 80 ps | 77.0 ps at SS, 48.0 ps at FF | `make clock-report` |
| Clock insertion delay | <= 350 ps | 265.3 ps at SS, 175.4 ps at FF | `make clock-report` |
| Hold buffers | < 10% of cell area | 6.06% (7,119 cells) | `make cell-mix` |
| SLVT cells | <= 25% of cells | 5.61% | `make cell-mix` |
| Starting utilization | 56% | 56.0%, core 220.59 x 176.85 um | floorplan check |
| Aspect ratio | <= 1.5 | 1.25 | floorplan check |
| Region spacing | >= 10 um | 10.8 um | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, grid straps on M8 and M9 | sign-off `routing`, floorplan check |
| Static IR drop | <= 3% per rail | open: VDD 9.52%, VSS 3.85% at the assumed bumps | sign-off `ir` |
| Cells | about 48,000 | 47,405 synthesized, 64,053 placed | sign-off `size`, `placement` |
| Lookups per 1,000 cycles | >= 1,000 | 1,000 | sign-off `goals` |
| Hit latency | <= 5 cycles | 4 | sign-off `goals` |
| Replay flag latency | <= 6 cycles | 5 | sign-off `goals` |
| Corrected word latency | <= 10 cycles | 9 | sign-off `goals` |
| DRC, LVS, routing | clean | 0 violations | sign-off `drc`, `lvs`, `routing` |
| Coverage | 90% | lines 98.5%, branches 97.4% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Scan shift, 17 chains | no mismatch | passes | `make scan-shift` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: `ir` open, all else passes | signoff02 |

## What is closed and what is open

RTL freeze: the RTL is frozen at commit ef0ce72 with `SB_DEPTH` = 4. Its
47,405 logic cells take 8,482.5 um2 with scan flops, beside 13,362.6 um2 of
macros, which at 56% utilization gives the core of 220.59 x 176.85 um. From
now on an RTL change needs a reason from a report, a review or a failing
test.

Closed: the specification (`doc/`), the two protocol models (`make model`),
the RTL at full size, the testbench, and a layout that
reaches GDS and passes every sign-off check but the static drop, in both
modes and at every corner. The power and drop figures rest on the macros'
Liberty power and a top-up, so they are estimates.

Open:

* The static drop, 9.52% on VDD and 3.85% on VSS against 3%, fed at an
  assumed array of bumps 50 um apart on each rail. The M8 straps are 0.08 um
  wide, the most that fits between two rails' via stacks, and the far macro
  column is fed through its own M5 straps. The grid must be widened and the
  design routed again: grid03 in `runs/` estimates 1.96% and 2.17% with M8
  pairs every 1.08 um and 1.1 um M9 pairs every 5.4 um, not yet routed.
* The design is above the 48,000-cell estimate even at the smallest
  store-buffer depth, because the lockstep lag and compare hold 7,065 flops,
  and hold repair adds 7,119 buffers on the flop-to-flop paths into the lag.
* The locked limit `cells = 96000` is twice the requirements' estimate, so
  the size check would not notice growth to three times it.
* Skew (77.0 ps against 80) and hold at FF (+6.6 ps) have little margin.

Every open item is listed in `signoff/pending`, and `doc/design_review.rst`
gives the state of each review finding.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI checks (run by `.ci/run`): sign-off's function checks, the flow through global placement with its gates, equivalence of the placed netlist, the early sign-off, the reset check and the scan shift |
| `make bench`, `make bench-one TEST=ecc` | the testbench runs |
| `make model` | the protocol models (outside CI, about 5 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make picture` | synthesis and the layout stages, each redone only when its inputs' content changes |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off |
| `make check-targets` | the project's own checks of the targets that sign-off does not measure: scan shift, clock arrivals, skew and insertion at SS and FF (a hand-off view), hold-buffer area and SLVT share |

The project needs the `signoff` command, which is the sign-off of record: only
SIGNOFF PASS counts. Synthesis, layout, simulation and equivalence tools, with
their versions and the step each runs, are described in `tools/README.rst`.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `sim/macros/` | our models of the three SRAM macros |
| `model/` | the reference model and the protocol models |
| `tb/`, `tests/cases/` | the testbench and its directed cases |
| `constraints/` | SDC by mode |
| `flow/` | layout stages |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | plan, interface, integration notes, design review, protocol models |
