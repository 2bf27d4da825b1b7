# gcr_packer

`gcr_packer` is the garbage-collection relocation packer of a PCIe Gen5 SSD
controller. It reads the 4,096 unit lengths of a victim zone segment, plans
where every live compressed unit lands, checks each unit's CRC-32, rotates
and merges the 512-bit source beats into 16 KiB flash pages with a 16-byte
header, and sends one mapping update per unit. It is built in ASAP7 with 22
SRAM macros (12 in release 1.8) and moves 64 bytes a cycle.

Release 1.4 runs at 1.067 GHz with 56,611 placed instances (48,216 standard
cells besides taps and end caps). Release 1.5 is the same function, pins and
outline at 1.2 GHz with 57,060 (48,665). Release 1.6 is release 1.4's
function at 1.067 GHz laid out anew in a die of 41,435 um2 in place of
49,675 um2, with 56,188 placed instances (48,552), of which 630 are spare
cells for metal-only changes. Release 1.7 adds a clearable VALID to
LAST_ERROR and the revision 0x02 to ID in metal alone, with 18 of those
spares and new wiring on release 1.6's cells (specification, section 18).
Release 1.8 is release 1.7's function with the length table and the packing
buffer in 2 and 8 macros of 256x128, laid out anew in release 1.4's slot
with 57,547 placed instances (49,199), of which 648 are spare cells
(specification, section 19).

The gcr_packer specification, interface, integration notes, design review
and release history in `doc/` give the design, its ports and registers, the
chip top's side, the review findings and every release with its runs.

![Routed layout of release 1.8](doc/images/gcr_packer_wide_sram_layout.png)

The routed layout of release 1.8 (run W2, `make LEVEL=wide_sram picture`)
has its cells coloured by unit and the spare cells in black. The packing
buffer is two rows of four 84 um macros, each pair's page A facing its page
B across the channel of their write word. Data runs from the source pins on
the west edge to the destination pins on the east edge.

## Targets and results

The following table gives the figures of sign-off runs F18 (release 1.5,
layout R13), F21 (release 1.6, layout C6), F24 (release 1.7, layout E7) and
F26 (release 1.8, layout W2) and of the own checks on them, with each limit
that differs in brackets. Release 1.4's column and the older ones stand in
the release history.

| Target | Limit | Release 1.5 | Release 1.6 | Release 1.7 | Release 1.8 | Source |
|---|---|---|---|---|---|---|
| Core clock, register clock | per release | met at 0.833 ns, 1.666 ns | met at 0.937 ns, 1.874 ns | met at 0.937 ns, 1.874 ns | met at 0.937 ns, 1.874 ns | sign-off slack |
| Die area (goal) | per release | 49,674.6 um2 (at most 50,000) | 41,435.2 um2 (at most 42,500) | 41,435.2 um2 (at most 42,500) | 49,674.6 um2 (at most 50,000) | sign-off goals |
| Workload power | per release | 216.4 mW (at most 222) | 192.7 mW (at most 195) | 192.7 mW (at most 195) | 169.1 mW (at most 195), macros by typical views | sign-off power, goals |
| Cell area | per release | 7,861 um2 (at most 8,200) | 7,882 um2 with spares (at most 8,150) | 7,882 um2, cells of release 1.6 | 7,883 um2 with spares (at most 8,150) | sign-off goals |
| Setup at SS | per release | +43.2 ps (slack >= 0) | +128.9 ps (slack >= 0) | +129.1 ps (slack >= 0) | +88.8 ps (at least +85) | sign-off slack |
| Hold at FF and SS | slack >= 0 | +6.5 ps at FF, +23.1 ps at SS | +9.0 ps at FF, +26.8 ps at SS | +9.0 ps at FF, +27.0 ps at SS | +9.0 ps at FF, +23.1 ps at SS | sign-off slack |
| Port budgets | as limits | met | met | met | met | sign-off slack, sdc |
| Hold buffers | at most 2,000 | 1,342 and 570 | 886 and 584 | 886 and 584 | 1,339 and 587 | own hold buffer check |
| Clock skew over every sink | at most 80 ps | 70.3 ps at SS, 43.8 ps at FF | 69.5 ps at SS, 48.3 ps at FF | 69.5 ps at SS, 48.3 ps at FF | 63.8 ps at SS, 37.2 ps at FF | own skew check |
| Macro lead over launching flops | 45 ps at SS by design | 38.5 to 55.2 ps at SS, 25.3 to 35.9 ps at FF | 36.9 to 55.5 ps at SS, 20.0 to 40.1 ps at FF | 36.9 to 55.5 ps at SS, 20.0 to 40.1 ps at FF | 43.4 to 54.0 ps at SS, 21.6 to 31.6 ps at FF | hold report |
| Port registers near the mean arrival | 5% of the period | 16.9 ps (limit 41.7) | 14.5 ps (limit 46.9) | 14.5 ps (limit 46.9) | 13.0 ps (limit 46.9) | sign-off clocks |
| Static IR drop per rail | at most 2.5% | 1.67% | 1.52% | 1.52% | 1.48% | sign-off ir |
| SLVT share | at most 32% | 3.53% | 2.83% | 2.83% | 4.26% | own SLVT check |
| Rules (clock layers, padding, free tracks) | zero violations | 0 | 0 | 0 | 0 | own rule check |
| Scan chains | 16 within 10% | 16 of 719 or 720 flops, 2 lockup latches | same, 70 spare flops off the chains | 16 of 719 to 721 flops, 2 spare flops on chain 10 | 16 of 712 or 713 flops, 2 lockup latches, 72 spare flops off the chains | own scan shift check |
| Control outputs after reset | known | 14 of 14 | 14 of 14 | 14 of 14 | 14 of 14 | own four-state check |
| Floorplan aspect, starting utilization | as the outline | 1.292, 46.1% | 1.296, 55.5% | release 1.6's | 1.292, 46.0% | own floorplan check |
| Spare cells | each kind within about 25 um, about 1% | none | 24.7 um, 490 spares (1.0%) and 140 ties | 18 in use, 472 free, free mux within 42.9 um | 23.9 um, 504 spares (1.0%) and 144 ties | own spare check |
| Ports and pin order | per release | release 1.4's, outline too | release 1.4's | release 1.6's, LEF and base layers too | release 1.4's, outline too | sign-off frozen |
| DRC, LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations | sign-off drc, lvs, routing |
| Throughput | 64.0 bytes a cycle | 64.0 | 64.0 | 64.0 | 64.0 | bench workload |
| Drain wait with `dst_tready` high | at most 8 cycles | 8 | 8 | 8 | 8 | bench, sign-off goals |
| Coverage, lines and branches | as limits | 99.5%, 99.0% | 99.5%, 99.0% | 99.5%, 98.3% | 99.5%, 98.0% | sign-off coverage |
| Mutants (data, control) | as limits | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | sign-off mutants |

## Status

- Release 1.8, the 256x128 macro derivative, is commit `f66d889`, and its
  figures above come from that commit's layout W2 and sign-off run F26
  (SIGNOFF PASS, 31 passed), with every own check and `make
  check-wide-views` passing on W2 (`runs/release_1.8_layout.rst`). The
  expected gain in wire and congestion did not come. Release run F27, from
  a clean clone of `f66d889`, rebuilt releases 1.0 to 1.7 byte for byte
  and release 1.8 as layout W2, and release 1.8 ended **SIGNOFF PASS**
  under the release bars (32 passed) with all its own checks and its view
  comparison, so it is **signed off**; releases 1.0 to 1.6 passed after it
  with all their own checks, and release 1.7 passed its sign-off (32)
  while its own checks were still running at landing
  (`runs/release_1.8.rst`). `signoff/pending` lists
  its departure from the requirements' memories.
- Release 1.7, the metal-only change, is commit `4a1f264` and is **signed
  off** on its own level: layout E7 passed sign-off (run F24, 31 passed)
  and release 1.6's eleven own checks on the new layout, with the spare
  check taking the used spares. Release run F25, from a clean clone of
  `4a1f264`, rebuilt releases 1.0 to 1.6 byte for byte and release 1.7 as
  layout E7 and ended SIGNOFF PASS at all seven levels, with every own
  check of releases 1.0 to 1.6 passing. Release 1.7's own checks and the
  three view comparisons, cut off when F25's session ended, passed later to
  their end on F25's build (`runs/release_1.7.rst`).
- Release 1.6, the compact outline, is commit `f70ddb3` and is **signed
  off** (layout C6, runs F21 to F23). `signoff/pending` holds one item, its
  starting utilization against item 9 of the requirements.
- Releases 1.5 (`21933b3`, 1.2 GHz grade) and 1.4 (`18be31a`) are **signed
  off** (layouts R13 and R11, runs F15 to F19 and F23). Releases 1.0 to 1.2
  stay signed off on layouts that rebuild byte for byte, and release 1.3
  missed its power and is kept as a record.

Closed are the documents, the reference model, the RTL and its twelve-run
testbench (locked since release 1.3), release 1.8's directed pairs
testbench, the constraints, the flow, a level and sign-off configuration
for each release, the hand-off views of releases 1.4 to 1.8, the reports, the own checks, the view comparisons, the ECO's cone
proofs and the landing checks. The open items stand in the release history.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing
Python 3, make, Verilator and GNU patch if they are missing. It runs the
testbench, coverage and mutants on releases 1.0 to 1.5, 1.7 and 1.8 in the
background (release 1.6 has release 1.4's RTL and bench), and synthesis,
placement and stitching on releases 1.0, 1.4, 1.5, 1.6 and 1.8, each with
the equivalence of its stitched netlist with its RTL and the floorplan
check, release 1.7's synthesis with its equivalence, and release 1.8's
directed pairs testbench. Early sign-off runs on those layouts and on the
synthesized netlists of releases 1.1, 1.2 and 1.7 go to the background.
In a clean clone of `f66d889` it passed 42 of 42 steps in 18 min 54 s
with an empty HOME, beside release run F27's layouts.

Each release is built on a level of its own, chosen with `LEVEL=`, as the
following table gives. `build/` may be a link to a cache folder, and every
result rebuilds from the committed files.

| Level | Release | Layout | Sign-off configuration |
|---|---|---|---|
| `base` (default) | 1.0 | `build/layout/` | `signoff/gcr_packer.toml` |
| `last_error` | 1.1, ECO on release 1.0 | `build/last_error/layout/` | `signoff/gcr_packer_last_error.toml` |
| `drain` | 1.2, ECO on release 1.1 | `build/drain/layout/` | `signoff/gcr_packer_drain.toml` |
| `recovery` | 1.4, clock-gated copy and netlist | `build/recovery/layout/` | `signoff/gcr_packer_recovery.toml` |
| `1200mhz` | 1.5, synthesized and laid out at 1.2 GHz | `build/1200mhz/layout/` | `signoff/gcr_packer_1200mhz.toml` |
| `compact` | 1.6, compact outline with spare cells | `build/compact/layout/` | `signoff/gcr_packer_compact.toml` |
| `error_clear` | 1.7, metal-only ECO on release 1.6 | `build/error_clear/layout/` | `signoff/gcr_packer_error_clear.toml` |
| `wide_sram` | 1.8, 256x128 macros in release 1.4's slot | `build/wide_sram/layout/` | `signoff/gcr_packer_wide_sram.toml` |

The following table gives the main targets.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make layout` | synthesis, the flow through global placement, and the rest to `final.def` and `final.gds` of release 1.0 |
| `make last-error`, `make drain`, `make recovery` | the layouts up to release 1.1's or 1.2's ECO or release 1.4's layout, each with the levels before it |
| `make LEVEL=... eco-source`, `eco-synth` | a level's patched copy of the sources and its synthesis |
| `make handoff`, `make views` | release 1.4's hand-off views into `build/handoff/`, and their copies into `views/` (with `LEVEL=1200mhz`, `compact`, `error_clear` or `wide_sram`, into `views/1200mhz/`, `views/compact/`, `views/error_clear/` or `views/wide_sram/`) |
| `make LEVEL=wide_sram pairs-bench`, `reach-probe` | release 1.8's directed pairs testbench, and the review cases that each run of both testbenches reaches |
| `make LEVEL=... timing-classes`, `hold-report`, `activity-report`, `spare-report`, `picture` | slacks by path class, hold buffers and macro leads, workload activity, spare cells, the layout pictures in `doc/images/` |
| `make checks`, `check-release-views`, `check-grade-views`, `check-eco-views`, `check-wide-views` | the project's own sign-off scripts on a level's final layout and views, and release 1.4's views against release 1.0's, release 1.5's and 1.8's against release 1.4's and release 1.7's against release 1.6's |
| `make test-checks` | each own check on bad inputs, where it must fail, and the ECO's cone proofs |
| `make signoff` | every level from a clean checkout, then the sign-off command and the own checks on each, release 1.8 first (`SIGNOFF_ARGS=--release` for the release bars) |

## Tools

The project needs the sign-off command `signoff`, configured per level as
above, with shared settings in `signoff/gcr_packer.common.toml`, the modes
of each grade in `signoff/gcr_packer.grade_*.toml` and the locked limits in
`signoff/*.limits.toml`. Synthesis, place and route, simulation and
equivalence run on the team's tools, which only `tools/` names.
`tools/README.rst` gives their versions and the step each runs, and the
equivalence checker also proves the ECOs' cones. OpenROAD (hand-off
parasitics), OpenSTA (timing-model check), Yosys (cell models of the scan
check), KLayout (pictures, GDS merge), Verilator, GNU patch and Python 3
with tkinter do the rest. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two macros and the clock gates (release 1.8's macro model comes with its patch) |
| `model/` | the reference model |
| `tb/` | the top-level testbench and the reset X-state bench |
| `constraints/` | SDC files by mode |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration and locked limits |
| `views/` | committed hand-off views of release 1.4 (LEF abstract, Liberty models, SDC, pin order), with those of releases 1.5 to 1.8 in `views/1200mhz/`, `views/compact/`, `views/error_clear/` and `views/wide_sram/` |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the patches of releases 1.1 (LAST_ERROR), 1.2 (drain priority), 1.4 (clock gating), 1.7 (clearable LAST_ERROR) and 1.8 (256x128 macros), the design files of the patched copies of each level, and release 1.7's table of spare gates |
| `tests/` | inputs written by the project, the failure tests of the own checks, the bench patch of run B2, the planted faults of the later levels' sign-off, and release 1.8's pairs testbench and reach probe in `tests/wide_sram/` |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, integration notes and design review |
| `doc/release_history.rst` | every release with its commit, runs, pictures, targets and open items |
