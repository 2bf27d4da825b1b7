# gcr_packer

`gcr_packer` is the garbage-collection relocation packer of a PCIe Gen5 SSD
controller. It reads the 4,096 unit lengths of a victim zone segment, plans
where every live compressed unit lands, checks each unit's CRC-32, rotates
and merges the 512-bit source beats into 16 KiB flash pages with a 16-byte
header, and sends one mapping update per unit. It runs at 1.067 GHz in
ASAP7, with 22 SRAM macros and about 44,000 placed standard cells, at
64 bytes a cycle. The design is described in `doc/specification.rst`, what
is seen at its ports and registers in `doc/interface.rst`, and the review
findings and their tests in `doc/design_review.rst`.

![Routed layout](doc/images/gcr_packer_layout.png)

The routed layout of run R4, drawn by `flow/picture_units.py` (`make
picture`) without wiring or filler: standard cells coloured by unit, macros
by group, the fuse keep-out hatched at the north-east corner, and the pins
of each interface in the colour of the unit they feed. Data runs from the
source pins on the west edge to the destination pins on the east edge. A
larger copy is `doc/images/gcr_packer_layout_large.png`.

## Status

The block is **signed off**: the whole sign-off run F3 on the routed
layout ended **SIGNOFF PASS** (29 checks passed, 5 not applicable), and the
project's own checks passed on the same layout. Run F3 is recorded in
`runs/grid_and_trunks.rst` (RTL of commit `4542717`, flow of commit
`343333e`).

The run before it, F2 on the same layout with `--record` (figures in
`runs/signoff.csv`), failed only on a pending row for the drop under which
nothing failed any more. The row was removed, and no open item is left, so
`signoff/pending` is gone. The sign-off command and the own checks were
run on the layout that `make layout` built in the work tree. Run F4 then
repeated everything as one command, `make signoff` in a clean clone of
commit `326510c` (17 minutes): it rebuilt the layout from the RTL, the
sign-off command ended SIGNOFF PASS with its record check matching
`runs/signoff.csv`, and all five own checks passed.

Closed: the specification and interface, the reference model, the full
RTL and the self-checking testbench (twelve runs, all passing), the
constraints by mode, the whole flow from synthesis to GDS with an ECO
stage, the sign-off configuration, the project's own checks with their
failure tests, and the landing checks (`make ci`, five steps, all passing
in a clean clone of commit `343333e`).

Open: the hand-off views (LEF abstract, Liberty timing model, SPEF and
SDC copies, pin order file) are not built yet, and the mutation check
keeps one control survivor, which changes `dst_tdata` only while
`dst_tvalid` is low (the interface leaves that undefined).

RTL freeze is declared at commit `4542717`. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

Figures come from sign-off run F3 and the own checks on its layout, unless
a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.937 ns and 1.874 ns | slack >= 0 | +74.8 ps | F3 slack |
| Hold at SS and FF | slack >= 0 | +7.4 ps | F3 slack |
| Uncertainty, derates | 28 / 8 ps, 5% OCV, macros +40% / -25% | as required | F3 sdc |
| Clock skew | at most 80 ps | 25.9 ps over every sink with the macros' clock pins (SS, extracted) | own skew check |
| Port registers near the mean arrival | 5% of the period | 8.5 ps | F3 clocks |
| Port budgets (src, dst, len, map, axil) | 470, 420, 330, 375, 940 ps | met | F3 sdc, slack |
| Throughput at one live 64-byte unit per window | 64.0 bytes a cycle | 64.0 | bench workload, F3 goals |
| Static IR drop per rail | at most 2.5% | 1.66% (11.6 mV) on the worse rail | F3 ir |
| SLVT share | at most 32% | 1.56% | own SLVT check |
| Starting utilization | 46% | 45.96% | floorplan stage |
| Signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | F3 routing |
| Manufacturability rules | 0 violations | (a) 0, (b) 0, (c) 0 | own rule report |
| Scan | 16 chains within 10% | 717 to 718 flops, all shift | own scan check |
| DRC, LVS | clean | 0 violations, LVS passes | F3 drc, lvs |
| Size | about 50,000 instances (estimate) | 41,013 synthesized cells, 54,864 placed | F3 size, placement |
| Power (workload, typical corner) | none | 208.4 mW | F3 power |
| Coverage | 90% of lines and branches | 99.5% and 97.7% | F3 coverage |
| Mutants | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | F3 mutants |

## Building and testing

The landing test is `make ci` (run by `.ci/run`). It runs the testbench
and the mutation check, synthesis and the layout through global placement
with the flow's own checks, the equivalence of the placed netlist with the
RTL, the early sign-off run on the placed layout and the floorplan check.

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, macros, pins, power grid, reserved tracks, padding and global placement |
| `make layout` | the rest of the flow to `build/layout/final.def` and `final.gds` |
| `make checks` | the project's own sign-off scripts on the final layout |
| `make test-checks` | each own check on bad inputs, where it must fail |
| `make signoff` | everything from a clean checkout, then the sign-off command and the own checks |
| `make ci` | the landing checks |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.

## Tools

The project needs the sign-off command `signoff` (configured in
`signoff/gcr_packer.toml`, with the locked limits in
`signoff/gcr_packer.limits.toml`), the team's synthesis, place-and-route,
simulation and equivalence tools (versions and the step each runs are in
`tools/README.rst`), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, and Python 3. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two macros and the clock gate |
| `model/` | the reference model |
| `tb/` | the top-level testbench and the reset X-state bench |
| `constraints/` | SDC files by mode |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs written by the project and the failure tests of the own checks |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface and design review |
