# Urbino-FPU

Urbino-FPU is the binary floating-point unit of one core of an eight-core
processor: binary64 and binary32 add, subtract, multiply, fused multiply-add,
compare, convert, divide and square root in five rounding modes, with the finite
results of add, subtract, multiply, fused multiply-add, divide and square root
checked by modulo-15 residues. It keeps the two threads'
floating-point registers in six 64x64 two-port register-file macros, holds each
result until the core completes or flushes it, and forwards results to dependent
operations with no added cycle. It is hardened flat on ASAP7 at 900 MHz at the
slow corner (SS, 0.63 V, 100 C), and the chip places eight copies.

![Placed layout](runs/layout.png)

The picture shows the cells of the final database of the clean rebuild
signoff-7, after fill, with the six register-file macros on the west side.

**Status: signed off, release 1.0.** The clean rebuild signoff-7 at the
1.5 : 1 outline gave `SIGNOFF PASS` with every locked goal, the project's own
checks passed, and `signoff run --release` passed on the same database
(`runs/signoff-7.rst`). The release is commit 41358fb. The
design is 86,964 placed cells, well above the planned 50,000 with
`HOLD_ENTRIES` at its smallest accepted value of 8. Power, IR drop and the
timing of paths at the register files rest on the macros' typical-only model
and are estimates.

## RTL freeze

The RTL is frozen at commit 19d40bb and the outline at be2c652, inside the area
frozen at ad75b20:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 188.622 um | 125.748 um | 23,719 um2 |
| Core | 184.302 um | 122.850 um | 22,641 um2 |

The core was sized for the frozen RTL at 46% of cells and macros. The die is
1.5 times as wide as tall, with the core 2.16 um in from the west, south and
east edges and 0.738 um from the north edge, and `flow/floorplan.tcl` fixes
it. Any later RTL change needs a reason from a report, a review or a failing
test. The last changes before the freeze came
from timing reports: the FMA class is decoded a cycle early (`runs/place-2.rst`)
and the hold queue forms both threads' head data ahead of the completion inputs
(`runs/grt-3.rst`).

## Targets

Measured figures come from the sign-off run of the clean rebuild signoff-7
(`runs/signoff-7.rst`) unless the run column names another. Figures that rest on
the register-file macros' typical-only model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz, setup WNS >= 0 at SS | +5.2 ps (functional mode, SS, extracted, 5% OCV, 35 ps uncertainty); shift mode +5,621.9 ps, on the path of `scan_en`, whose hold slack is +38.3 ps at SS and +21.2 ps at FF | signoff-7 |
| Hold | met at SS and FF | +33.8 ps at SS, +7.5 ps at FF, in both modes | signoff-7 |
| FMA latency, issue to east port | <= 8 cycles | 8 | signoff-7, bench `workload` |
| Forwarding from the final stage and the hold queue | no added cycle | dependents at distance 7 and 8 pass | signoff-7, bench `forward` |
| Residue error after its result | <= 3 cycles | 2 | signoff-7, bench `config`, `workload` |
| Binary64 divide and square root | <= 36 cycles | 34 | signoff-7, bench `divsqrt` |
| Sustained throughput with `HOLD_ENTRIES` results waiting (FMA-class stream; each divide or square root costs one issue cycle, D - 8) | 1 op/cycle | 1.000 | signoff-7, bench `workload` |
| Error injection on the sustained workload | every injection reported with its tag within the bound; none without injection | 0 missed, all 9 correction points reported, 0 errors without injection (`injections_missed`, `injection_points_missed`, `uninjected_errors`) | signoff-7, bench `workload` |
| SLVT share | <= 25% of cells | 1.8% (1,557 of 86,964) | signoff-7, `flow/slvt_share.py` |
| Starting utilization | 46% | 46.4% with taps at the floorplan; 50% placed | signoff-7, `flow/check_floorplan.py` |
| Outline | 1.5 : 1 | die 188.622 x 125.748 um, 1.500 (`flow/check_floorplan.py` tests the die) | signoff-7 |
| Port registers against the mean clock arrival | 5% of the period (55.6 ps), derived in the plan from the port slacks in place of the first plan's 30 ps | 44.6 ps at SS, 23.0 ps at FF (extracted); the plan's derivation was chosen over reshaping the tree, because the load and issue registers need their late clocks | signoff-7, clock report of `make handoff` |
| Slew at every pin (sign-off `electrical`) | 0.32 ns | none over at SS, TT and FF, after the ECO buffered the one net of 16 pins at up to 0.327 ns | signoff-7 |
| Routing overflow, signals on M1 to M7 | 0 | 0; detailed route and the ECO's reroute with no marker | signoff-7 |
| IR drop per rail | <= 3% | estimates: 1.15% (8.0 mV) at TT with the workload's activity, fed from the M9 pins; 2.33% at SS and 1.58% at FF on VSS, 1.95% and 1.31% on VDD (`make ir`), with each macro at its model's power plus 1.5 mW | signoff-7 |
| DRC and LVS | clean | clean: DRC on the 50 windows that each run draws (seed 0) and LVS by tracing the GDS to the cells' pins; draws on the GDS of signoff-3 and signoff-4 reached 235 of the 247 windows | signoff-7, signoff-3, signoff-4 |

Power with the workload's activity is 63.6 mW at TT (sign-off), 50.9 mW at SS
and 62.4 mW at FF (`make ir`) in signoff-7, all estimates, of which about
30 mW is the register files' typical-only model. `make handoff` gathers the
hand-off views, and `doc/integration.rst` lists them with what the chip needs
to place, power, clock and time the block.

## Release 1.0

Release 1.0 is commit 41358fb, and the commits after it change only run
records and documents. From an empty build folder at commit
1f08e7c, whose RTL, constraints and flow are those of the release, `make -j3
handoff ir`, `make release_views` and `make -j5 signoff` gave `SIGNOFF PASS`
with every locked goal, the project's own checks passed, and `signoff run
--release` passed on the same database, its six planted faults included (run
signoff-7). The views under `views/` and the figures in `runs/signoff.csv` are
those of that database.

## Contents

| Folder | What |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `urbino_fpu` |
| `tb/`, `tests/cases/` | top-level testbench and its generated vector files |
| `model/` | bit-exact arithmetic, cycle-accurate port model, case generator |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, fill, final views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, integration notes, design review, verification |
| `runs/` | runs table, run records, layout and congestion pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog, KLayout's Python module and
Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test

```sh
.ci/run
```

This is `make -j3 ci`: the sign-off checks `lock`, `design`, `bench`, `coverage`
(90% of lines and branches, no exclusion) and `mutants`; the host check of the
arithmetic model; the four-state reset run in Icarus; and the flow through
placement, which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply, followed by
`signoff run --early` on the placed database, the floorplan check and the scan
shift simulation side by side, with the check that the shift constraints time
`scan_en`. Each part prints its start and end. The flow is the long pole. In a
clean clone of commit c89c531 with an empty HOME, on a 15-core machine with
nothing else running, the whole run took 9 minutes, and the last CI run on the
CI machine took 17 minutes (1,042 s).

## Build

`make -j5 signoff` rebuilds the block from a clean checkout to GDS, runs
`signoff run signoff/urbino_fpu.toml` in full and then the project's own checks
on the final layout: the SLVT share, the floorplan check (outline, utilization,
pin sides, keep-outs, chains), the four-state reset run and the scan shift
simulation, and the check that the shift constraints time `scan_en` on the
extracted layout. Beside the sign-off it builds the hand-off views and reports
(`make handoff`, listed in `doc/integration.rst`) and the power and drop reports
at SS and FF from the workload run on the final netlist (`make ir`).
`make release_views` renews the committed abstract and timing models under
`views/` from the final database, and the sign-off's `rebuilt` check holds them
to it. `make pictures` draws the congestion map of the global route, the final
layout and the placement by unit. Each stage saves its database under
`build/urbino_fpu`, and a stage runs again only when the content of its scripts
or inputs changes. Detailed routing runs alone on 12 threads (`ROUTE_THREADS`)
and stops after a fixed number of iterations (`ROUTE_ITERATIONS`). In the clean
rebuild of signoff-7 on a 15-core machine, `make -j3 handoff ir` took 3 hours
24 minutes: synthesis to the clock tree 26, global route 30 (most of it the hold
repair to 15 ps), detailed route 53 (31 GB at its peak), the ECO 83 (34 GB), and fill,
views, hand-off and drop analysis 12. The sign-off run and the project's own
checks then took 12 minutes. The ECO first repairs slew on the extracted routed
wires and routes again only the nets that it touches, which reruns the detailed
router over the whole die. When that router stops with DRT-1231 on an untouched
cell's pin, the ECO starts again with that cell's nets rerouted too, up to three
tries, and after a third stop `make` keeps the routed database without the
repair. It then swaps LVT cells for their SLVT twins on paths short of 5 ps of
setup, which moves no wire.

## Open items

- The sign-off DRC checks 50 of the die's 247 windows in each run, drawn with a
  weight towards signal wire. On the GDS of signoff-3 and signoff-4, at the
  earlier outline, 28 draws (`--seed` 0 to 27) reached 235 windows, all with no
  judged marker (`runs/signoff-3.rst`, `runs/signoff-4.rst`). The other 12
  windows all lay over the register-file macros (x 0 to 9.9 um and 29.8 to
  39.7 um) and have had no DRC. The draws stopped two draws after the last new
  window, short of the ten that would end them. The GDS of signoff-7 had only
  the draw of seed 0, in each of its two runs.
- The ECO's reroute after the slew repair routed clean in signoff-7 only on its
  third and last try, after two stops with DRT-1231 on other flops' SE pins. On a
  database that needs more tries, `make` keeps the routed database without the
  repair, and the sign-off then reports the slew.
- The committed timing models under `views/` hold only for the machine that
  built them. Global route's hold repair came out differently on a second
  machine (2,632 buffers against 2,697 from the same clock-tree database), and
  the models then differed by up to 32 ps on port arcs (`runs/signoff-6.rst`).
  After a rebuild on another machine, `make release_views` must renew them
  before the sign-off.
- The design is 84,211 cells after synthesis and 86,964 placed against the
  planned 50,000, with `HOLD_ENTRIES` already at its smallest accepted value.
  The FMA datapath alone is 54,000 cells.
- Three mutants survive. Two are argued equivalent in `doc/verification.rst`.
  The third, `has_product & ~a_exp_zero` stuck at 1 in the FMA's operand swap,
  is unproved: it changes the predicted residue under injection but not the
  outcome of the check in 4.5 million side-by-side cycles, and an ABC proof
  ran 25 minutes without an answer. The sign-off's RTL-to-netlist comparison
  rests 4 of 17,132 compare points (`divsqrt.wait_remainder`) on 20,000 random
  cycles rather than a proof.
