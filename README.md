# Cheget-L1D

Cheget-L1D is the L1 data cache of our automotive application core: 32 KB in
four ways of 128 sets with 64-byte lines, physically indexed and tagged with a
40-bit address. Every 64-bit word carries a (72,64) SECDED code and every tag
carries parity. Loads return speculatively four cycles after the request, a
single-bit error replays the load from a corrected copy, and double-bit errors
raise a fault. A checker copy of the whole cache logic runs two cycles behind
the main copy and is compared with it. The block is built in ASAP7 at 850 MHz
with 22 SRAM macros and is not signed off yet.

![Placed Cheget-L1D: macros in the east, main region north, checker region south](doc/images/placed.png)

The picture is the detailed placement of run place05 (flow of commit acad417,
RTL of commit a370c83). The data macros stand in four columns by way, the check
column and the two tag macros nearest the logic.

## Targets and results

Figures come from the runs named. "Open" means not measured yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, func | 1.176 ns, slack >= 0 | +59.2 ps (placed, ideal clocks) | place05 |
| Hold at FF | slack >= 0 | open: no clock tree yet | |
| Clock skew, flops and macro clock pins | <= 80 ps | open | |
| Clock insertion delay | <= 350 ps | open | |
| Hold buffers | < 10% of cell area | open | |
| SLVT cells | <= 25% of cells | 2.8% | place05 |
| Starting utilization | 56% | 56.0% (core 220.59 x 176.85 um) | place05 |
| Aspect ratio | <= 1.5 | 1.25 | place05 |
| Region spacing | >= 10 um | 10.8 um | place05 |
| Cells | about 48,000 | 47,651 synthesized, 53,797 placed (taps aside) | place05, a370c83 |
| Lookups per 1,000 cycles | >= 1,000 | 1,000 | bench, a370c83 |
| Hit latency | <= 5 cycles | 4 | bench, a370c83 |
| Replay flag latency | <= 6 cycles | 5 | bench, a370c83 |
| Corrected word latency | <= 10 cycles | 9 | bench, a370c83 |
| Static IR drop | <= 3% per rail | open | |
| Layers | signals M1 to M7, power M8 and M9 | open: the grid has thin M7 straps | grid01 |
| Sign-off | SIGNOFF PASS | open: no routed layout yet | |

## What is closed and what is open

Closed: the specification (`doc/`), the two protocol models (`make model`),
the RTL at full size with `SB_DEPTH` = 4, the testbench (11 runs pass, line
coverage 96.9% and branch coverage 95.5%), synthesis proved equal to the RTL,
and the flow through detailed placement with timing met at SS with ideal
clocks.

Open: the mutant check (its reference netlist does not yet pass the bench),
the clock tree, routing, GDS, hand-off views and a whole sign-off run. The
design is about 12% above the 48,000-cell estimate even at the smallest
store-buffer depth, because of the lockstep lag and compare. Every open item
is listed in `signoff/pending`, and `doc/design_review.rst` gives the state of
each review finding.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the CI checks (run by `.ci/run`): sign-off's function checks, the flow through global placement with its gates, equivalence of the placed netlist, the early sign-off and the reset check |
| `make bench`, `make bench-one TEST=ecc` | the testbench runs |
| `make model` | the protocol models (outside CI, about 5 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | synthesis and the layout stages, each redone only when its inputs' content changes |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off |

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
