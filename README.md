# gcr_packer

`gcr_packer` is the garbage-collection relocation packer of a PCIe Gen5 SSD
controller. It reads the 4,096 unit lengths of a victim zone segment, plans
where every live compressed unit lands, checks each unit's CRC-32, rotates
and merges the 512-bit source beats into 16 KiB flash pages with a 16-byte
header, and sends one mapping update per unit. It runs at 1.067 GHz in
ASAP7, with 22 SRAM macros and 61,490 placed instances (53,095 standard
cells besides taps and end caps), at 64 bytes a cycle. The design is described in `doc/specification.rst`, what
is seen at its ports and registers in `doc/interface.rst`, what the chip
top provides and may assume in `doc/integration.rst`, and the review
findings and their tests in `doc/design_review.rst`.

![Routed layout](doc/images/gcr_packer_layout.png)

The routed layout of run R4, drawn by `flow/picture_units.py` (`make
picture`) without wiring or filler: standard cells coloured by unit, macros
by group, the fuse keep-out hatched at the north-east corner, and the pins
of each interface in the colour of the unit they feed. Data runs from the
source pins on the west edge to the destination pins on the east edge. A
larger copy is `doc/images/gcr_packer_layout_large.png`.

## Release 1.0

Release 1.0 is commit `fd9d546`. Run F7, `make signoff
SIGNOFF_ARGS=--release` in a clean clone of that commit (21 minutes), ended
**SIGNOFF PASS** under the release bars with 30 checks passed and nothing
open, and the eight own checks passed. `runs/release_1.0.rst` records the
run and the views with their sizes. Its figures equal those of run F6.
Two own checks were made stricter after the release (pin clearance and lane
heights, and the timing models port by port) and pass on the release
layout, as the record says.

### Targets and results

Figures come from sign-off runs F6 and F7 (release 1.0, equal figures) and
the own checks on their layout, unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.937 ns and 1.874 ns | slack >= 0 | +94.7 ps | sign-off slack |
| Hold at SS and FF | slack >= 0 | +5.8 ps at FF, +19.1 ps at SS | sign-off slack |
| Uncertainty, derates | 28 / 8 ps, 5% OCV, macros +40% / -25% | as required | sign-off sdc |
| Clock skew | at most 80 ps | 47.1 ps over every sink with the macros' clock pins (SS), 20.3 ps over the registers | own skew check, sign-off clocks |
| Port registers near the mean arrival | 5% of the period | 8.8 ps | sign-off clocks |
| Port budgets (src, dst, len, map, axil) | 470, 420, 330, 375, 940 ps | met | sign-off sdc, slack |
| Throughput at one live 64-byte unit per window | 64.0 bytes a cycle | 64.0 | bench workload, sign-off goals |
| Static IR drop per rail | at most 2.5% | 1.66% (11.6 mV) on the worse rail | sign-off ir |
| SLVT share | at most 32% | 2.04% | own SLVT check |
| Starting utilization | 46% | 45.96% | floorplan stage |
| Die area (goal) | at most 50,000 um2 | 49,674.6 um2 | sign-off goals |
| Signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | sign-off routing |
| Manufacturability rules | 0 violations | (a) 0, (b) 0, (c) 0 | own rule report |
| Scan | 16 chains within 10% | 717 to 718 flops, all shift | own scan check |
| DRC, LVS | clean | 0 violations, LVS passes | sign-off drc, lvs |
| Size | about 50,000 placed instances (estimate) | 61,490 placed: 53,095 standard cells, 8,373 taps and end caps, 22 macros | `scripts/count_instances.py`, run R4 |
| Power (workload, typical corner) | none | 208.1 mW | sign-off power |
| Coverage | 90% of lines and branches | 99.5% and 97.7% | sign-off coverage |
| Mutants | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | sign-off mutants |
| Hand-off views | equal to a fresh build | 8 of 8 | sign-off rebuilt |

The size by kind is given in `doc/specification.rst`, section 10. These
excerpts of the sign-off report of run F7 show the verdict.

```text
PASS  lock         2 of 2 items passed
PASS  rebuilt      8 of 8 items passed
PASS  slack        36 of 36 items passed
PASS  clocks       16 of 16 items passed
PASS  ir           2 of 2 items passed
PASS  drc          3 of 3 items passed
PASS  goals        2 of 2 items passed
PASS  record       16 of 16 items passed
SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
```

### Open items

These stay open, each with its reason, and none of them is a sign-off item.

* One control mutant survives. It changes `dst_tdata` only while
  `dst_tvalid` is low, which the interface leaves undefined.
* In the sign-off rtl check, 266 of 36,780 compare points (the
  CRC state) rest on 20,000 random cycles, not on proof. The final netlist
  is proved against synthesis.
* 6,140 hold buffers remain (10% of the instances). The macro clock lead
  reaches about half of its 40 ps target, and the input ports and scan paths
  keep theirs (`runs/macro_clock_lead.rst`).
* The kit's extraction rules hold one model, so the SS and FF parasitics
  are the same, and every figure on a macro path rests on a typical-only
  view and is an estimate.
* The router's timer both writes the timing models and times the block for
  their check, so an error of that timer that both share goes unseen. The
  check's case of a fast model with the slow clock-to-output is built by
  splicing tables, because the router wrote the same fast model with both
  corners loaded.

## Status

The block is **signed off** on the layout of run R4 (flow of commit
`2bff39c`, RTL of commit `4542717`, frozen). Sign-off run F5 on that layout
passed every check but the record, because setup slack had moved by
19.9 ps with the new clock schedule of the macros. Run F6 was `make signoff`
as one command in a clean clone of commit `d92c210`, with `--record`. It
rebuilt the same layout byte for byte and the hand-off views equal to the
committed ones, ended **SIGNOFF PASS** (28 passed), and all eight own checks
passed on its layout. Its figures are in `runs/signoff.csv`, and the runs
are recorded in `runs/macro_clock_lead.rst`.

Closed: the specification, interface and integration notes, the reference
model, the RTL and its twelve-run testbench, the constraints by mode, the
flow from synthesis to GDS with a scripted ECO stage, the hand-off views
(`make handoff`) and their committed copies in `views/`, the sign-off
configuration, the eight own checks with their failure tests, and the
landing checks (`make ci`).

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
| `make handoff` | the hand-off views of the final layout into `build/handoff/` |
| `make views` | copies the committed views from `build/handoff/` to `views/` |
| `make picture` | the layout pictures in `doc/images/` |
| `make checks` | the project's own sign-off scripts on the final layout and its views |
| `make test-checks` | each own check on bad inputs, where it must fail |
| `make signoff` | everything from a clean checkout to the views, then the sign-off command and the own checks (`SIGNOFF_ARGS=--release` for the release bars) |
| `make ci` | the landing checks |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.

## Tools

The project needs the sign-off command `signoff` (configured in
`signoff/gcr_packer.toml`, with the locked limits in
`signoff/gcr_packer.limits.toml`), the team's synthesis, place-and-route,
simulation and equivalence tools (versions and the step each runs are in
`tools/README.rst`), OpenROAD for the hand-off parasitics and OpenSTA for
the timing-model check, KLayout for pictures and the GDS merge, Verilator,
and Python 3 with tkinter. The ASAP7 platform is read in place from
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
| `signoff/` | sign-off configuration and locked limits |
| `views/` | committed hand-off views: LEF abstract, Liberty models, SDC, pin order |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs written by the project and the failure tests of the own checks |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, integration notes and design review |
