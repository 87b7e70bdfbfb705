# Usedom-CDR

Usedom-CDR is the equalizing clock-recovery engine of one input channel of an
oscilloscope acquisition ASIC, hardened as one flat ASAP7 block, `usedom_cdr`,
at 1.0 GHz. It takes sixteen 8-bit ADC samples per cycle, places up to eight
unit intervals per cycle with a golden-PLL phase accumulator, interpolates and
equalizes each through its own coefficient table, resolves the decisions with
a two-tap speculative DFE and closes a type-II loop every cycle. Two capture
banks record phase and decisions around each trigger. It holds eight slots
(8 Gb/s NRZ at the top rate), about 26,000 placed cells and ten SRAM macros.

![Placed block](runs/placed.png)

**Status: not signed off.** The design is placed; routing, GDS and the
sign-off run are open (see below).

## Targets and results

Figures are from commit 0df25d5 unless stated; each names its run record in
`runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, placed, ideal clocks | slack >= -50 ps at placement | +94.5 ps | `runs/place.rst` |
| Sustained line rate (workload) | >= 8.0 Gb/s | open | bench `workload` |
| Phase loop latency | <= 20 cycles | 13 by design | bench `latency` |
| Utilization at the floorplan | 46% | 45.80% | `runs/place.rst` |
| Outline | 1.2:1, long side west to east | 147.74 x 123.12 um core | `runs/place.rst` |
| SLVT share | <= 28% of cells | 5.8% (placed) | `runs/place.rst` |
| Standard cells | about 50,000, ceiling 100,000 | 24,223 synthesized, 26,083 placed | `runs/synth.rst` |
| Setup and hold, SS and FF, both modes, routed | >= 0 | open | |
| Static IR drop | <= 2% per rail | open | |
| Idle power | <= 15% of full load | open | |
| Clock insertion, skew at SS | <= 300 ps, <= 30 ps | open | |

## Closed and open

Closed: the specification and interface, the reference model and the RTL of
every unit, the phase accumulator and equalizer loops timed alone at SS
(`runs/nco_alone.rst`, `runs/dfe_alone.rst`), the slot timed alone with the
SRAM view derated (`runs/slot_alone.rst`), full synthesis with the netlist
proved equal to the RTL, and the floorplan and placement with scan chains.

Open: the clock tree, routing and GDS; the sign-off run; the idle-power and
IR-drop figures; coverage and RTL freeze.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design and bench checks, the flow
through placement with the floorplan checks, the equivalence check of the
placed netlist against the RTL, and the early sign-off checks of the placed
design. `make` builds every result from the committed files, and
`make signoff` runs the whole sign-off.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator and KLayout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the testbench and the macro and cell models |
| `constraints/` | constraints by mode, and those of the unit checks |
| `flow/` | floorplan, pins, power grid, scan and clock scripts and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run records, pictures and report excerpts |
| `tools/` | everything that names the tools |
