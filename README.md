# Urbino-FPU

Urbino-FPU is the binary floating-point unit of one core of an eight-core
processor: binary64 and binary32 add, subtract, multiply, fused multiply-add,
compare, convert, divide and square root in five rounding modes, with every
arithmetic result checked by modulo-15 residues. It keeps the two threads'
floating-point registers in six 64x64 two-port register-file macros, holds each
result until the core completes or flushes it, and forwards results to dependent
operations with no added cycle. It is hardened flat on ASAP7 at 900 MHz at the
slow corner (SS, 0.63 V, 100 C), and the chip places eight copies.

![Placed layout](runs/layout.png)

**Status: not signed off.** The design is placed, clock-tree synthesized and
globally routed at full size (83,273 cells after the tree, well above the planned
50,000 with `HOLD_ENTRIES` at its smallest accepted value of 8). Routing, GDS
and the full sign-off run are the next work. The RTL is not frozen yet. Layout figures come
from run `place-1` (RTL and flow of commit b0588a3), bench figures from the
sign-off bench check on commit b154513.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 900 MHz, setup WNS >= 0 at SS | -11.8 ps at repaired placement (SS, 5% OCV, 35 ps uncertainty, placement parasitics, ideal clock) | `runs/place-1.rst` |
| FMA latency, issue to east port | <= 8 cycles | 8 | bench `workload` |
| Forwarding from the final stage and the hold queue | no added cycle | dependents at distance 7 and 8 pass | bench `forward` |
| Residue error after its result | <= 3 cycles | 2 | bench `config`, `workload` |
| Binary64 divide and square root | <= 36 cycles | 34 | bench `divsqrt` |
| Sustained throughput with `HOLD_ENTRIES` results waiting | 1 op/cycle | 1.000 | bench `workload` |
| SLVT share | <= 25% of cells | 2.0% | `runs/place-1.rst` |
| Starting utilization | 46% | 46.0% (46.3% with taps) | `runs/place-1.rst` |
| Outline | 1.5 : 1 | 183.49 x 122.31 um core | `runs/place-1.rst` |
| Setup and hold after the clock tree (placement parasitics) | met | setup -27.2 ps at SS; hold +23.3 ps at SS, +4.5 ps at FF | `runs/cts-1.rst` |
| Port registers against the mean clock arrival | plan 30 ps; sign-off 5% (55.6 ps) | 41.8 ps at SS, 27.2 ps at FF: within sign-off, over the plan at SS | `runs/cts-1.rst` |
| Setup and hold after global route (global-route parasitics) | met | setup -64.3 ps at SS (53 endpoints, FMA cycle 2); hold +23.9 ps at SS, +8.0 ps at FF | `runs/grt-1.rst` |
| Routing overflow, signals on M1 to M7 | 0 | 0 (M7 4.1%, M6 21.9% used) | `runs/grt-1.rst` |
| Setup and hold at SS and FF, extracted | met | not run yet | |
| IR drop per rail | <= 3% | not run yet | |
| DRC and LVS | clean | not run yet | |

## Contents

| Folder | What |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `urbino_fpu` |
| `tb/`, `tests/cases/` | top-level testbench and its generated vector files |
| `model/` | bit-exact arithmetic, cycle-accurate port model, case generator |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, clock tree and later stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, design review, verification |
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog, KLayout's Python module and
Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test

```sh
.ci/run
```

This is `make ci`: the sign-off checks `lock`, `design`, `bench`, `coverage`
and `mutants`; the host check of the arithmetic model; the four-state reset run
in Icarus; the flow through placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply; `signoff run --early` on the placed database; and the floorplan and scan
check. It takes about 24 minutes. `make dpl` alone runs the flow from a clean
checkout to the repaired placement.

## Open items

- Global routing has run. Detailed routing stopped with DRT-0255 on nine nets
  at the bank-1 macro pins, likely because the core grid's M5 straps sit in that
  macro's halo 1 um from its pins (`runs/route-1.rst`). Fill, final, GDS, views
  and the full sign-off run (`make fill final gds views signoff`) are written but
  have not run, so setup and hold with extracted parasitics, power, IR
  drop, DRC and LVS are unmeasured.
- With global-route parasitics setup misses by 64.3 ps at SS, all on the FMA's
  multiplicand select of cycle 2 (55 logic levels from the opcode register plus
  65 ps of clock skew). Sizing cannot close it: the opcode decode must move a
  cycle earlier in the RTL, or the tree must stop delaying the free-running
  registers. The RTL is therefore not frozen yet.
- The design is about 80,000 placed cells against the planned 50,000, with
  `HOLD_ENTRIES` already at its smallest accepted value; the FMA datapath alone
  is 54,000 cells after synthesis.
- Three surviving mutants are argued equivalent in `doc/verification.rst`; one
  of those arguments rests on reading the RTL, since its proof did not finish.
