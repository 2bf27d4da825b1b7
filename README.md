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
(specification, section 19). Releases 1.7.1 and 1.8.1 keep a clear of
LAST_ERROR's VALID from hiding an error counted after software's last read
of LAST_ERROR, in metal alone on releases 1.7 and 1.8 with 16 and 27 of
their spares (specification, section 20), and from the same commit every
release's shift mode times `scan_en`.

The gcr_packer specification, interface, integration notes, design review
and release history in `doc/` give the design, its ports and registers, the
chip top's side, the review findings and every release with its runs.

![Routed layout of release 1.7.1](doc/images/gcr_packer_clear_guard_layout.png)

The routed layout of release 1.7.1 (run G5, `make LEVEL=clear_guard
picture`) is release 1.7's, with its cells coloured by unit, the free spare
cells in black and the spares that releases 1.7 and 1.7.1 took in cyan.
Data runs from the source pins on the west edge to the destination pins on
the east edge. Release 1.8.1's layout is
`doc/images/gcr_packer_wide_guard_layout.png`.

## Targets and results

The following table gives the figures of sign-off runs F24 (release 1.7,
layout E7), F32 (release 1.7.1, layout G5), F26 (release 1.8, layout W2)
and F31 (release 1.8.1, layout G6) and of the own checks on them, with each
limit that differs in brackets. F24 and F26 ran before `scan_en` was timed
in shift. The older columns stand in the release history.

| Target | Limit | Release 1.7 | Release 1.7.1 | Release 1.8 | Release 1.8.1 | Source |
|---|---|---|---|---|---|---|
| Core clock, register clock | per release | met at 0.937 ns, 1.874 ns | met at 0.937 ns, 1.874 ns | met at 0.937 ns, 1.874 ns | met at 0.937 ns, 1.874 ns | sign-off slack |
| Die area (goal) | per release | 41,435.2 um2 (at most 42,500) | 41,435.2 um2 (at most 42,500) | 49,674.6 um2 (at most 50,000) | 49,674.6 um2 (at most 50,000) | sign-off goals |
| Workload power | per release | 192.7 mW (at most 195) | 192.7 mW (at most 195) | 169.1 mW (at most 195), macros by typical views | 169.1 mW (at most 195), macros by typical views | sign-off power, goals |
| Cell area | per release | 7,882 um2, cells of release 1.6 | 7,882 um2, cells of release 1.6 | 7,883 um2 with spares (at most 8,150) | 7,883 um2, cells of release 1.8 | sign-off goals |
| Setup at SS | per release | +129.1 ps (slack >= 0) | +128.6 ps (slack >= 0) | +88.8 ps (at least +85) | +88.8 ps (at least +85) | sign-off slack |
| Hold at FF and SS | slack >= 0 | +9.0 ps at FF, +27.0 ps at SS | +9.0 ps at FF, +26.5 ps at SS | +9.0 ps at FF, +23.1 ps at SS | +9.0 ps at FF, +23.1 ps at SS | sign-off slack |
| `scan_en` in shift, setup at SS and hold at FF | 2.5 ns budget | +1,872.5 ps, +54.2 ps (run T12) | +1,872.0 ps, +54.2 ps | +1,850.7 ps, +96.3 ps (run T13) | +1,850.8 ps, +95.5 ps | own scan enable report |
| Port budgets | as limits | met | met | met | met | sign-off slack, sdc |
| Hold buffers | at most 2,000 | 886 and 584 | 886 and 584 | 1,339 and 587 | 1,339 and 587 | own hold buffer check |
| Clock skew over every sink | at most 80 ps | 69.5 ps at SS, 48.3 ps at FF | 69.5 ps at SS, 48.2 ps at FF | 63.8 ps at SS, 37.2 ps at FF | 63.8 ps at SS, 37.2 ps at FF | own skew check |
| Static IR drop per rail | at most 2.5% | 1.52% | 1.52% | 1.48% | 1.48% | sign-off ir |
| SLVT share | at most 32% | 2.83% | 2.83% | 4.26% | 4.26% | own SLVT check |
| Rules (clock layers, padding, free tracks) | zero violations | 0 | 0 | 0 | 0 | own rule check |
| Scan chains | 16 within 10% | 16 of 719 to 721 flops | 16 of 719 to 722 flops, 6 spare flops on the chains | 16 of 712 or 713 flops | 16 of 712 to 714 flops, 4 spare flops on the chains | own scan shift check |
| Control outputs after reset | known | 14 of 14 | 14 of 14 | 14 of 14 | 14 of 14 | own four-state check |
| Spare cells | each kind within about 25 um, about 1% | 18 in use, 472 free, free mux within 42.9 um | 34 in use, 456 free, free mux within 58.5 um | 23.9 um, 504 spares (1.0%) and 144 ties | 27 in use, 477 free, free nor within 50.0 um | own spare check |
| Ports, pin order, base layers | per release | release 1.6's, LEF too | release 1.7's, LEF too | release 1.4's, outline too | release 1.8's, LEF too | sign-off frozen |
| Liberty models against the block | within 2 ps | 2.7 ps on `scan_en` in shift, listed | 2.7 ps on `scan_en` in shift, listed | within 2 ps | within 2 ps | own timing-model check |
| DRC, LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations | sign-off drc, lvs, routing |
| Throughput | 64.0 bytes a cycle | 64.0 | 64.0 | 64.0 | 64.0 | bench workload |
| Drain wait with `dst_tready` high | at most 8 cycles | 8 | 8 | 8 | 8 | bench, sign-off goals |
| Coverage, lines and branches | as limits | 99.5%, 98.3% | 99.5%, 98.1% | 99.5%, 98.0% | 99.5%, 98.0% | sign-off coverage |
| Mutants (data, control) | as limits | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | sign-off mutants |

## Status

- Releases 1.7.1 and 1.8.1, the guarded LAST_ERROR clear in metal alone, are
  commit `cb783ad` and are **signed off** on their levels: sign-off runs
  F32 (release 1.7.1, `make LEVEL=clear_guard`) and F31 (release 1.8.1,
  `make LEVEL=wide_guard`) ended SIGNOFF PASS with 31 passed each, and every
  own check passed on both layouts but the timing-model check of release
  1.7.1, which `signoff/pending` lists (`runs/guarded_clear.rst`). No
  release run (`make signoff SIGNOFF_ARGS=--release`) has rebuilt them from
  a clean clone yet.
- From the same commit every shift SDC times `scan_en`. Runs T6 to T13
  (`--only timing,crossings,rebuilt --record`) passed on the layouts of
  releases 1.0 to 1.8, which rebuilt byte for byte, and whole sign-off runs
  on the files of `cb783ad` ended **SIGNOFF PASS** with 32 passed, each
  record within 2%, for releases 1.7 (F33), 1.8 (F34), 1.6 (F35), 1.4 (F36)
  and 1.5 (F37), and so did releases 1.2 (F39, 32 passed), 1.1 (F40, 31)
  and 1.0 (F41, 30), so every level has a whole SIGNOFF PASS on these files.
  Every own check passed on them but the timing-model check of releases 1.0
  to 1.2, 1.4, 1.6 and 1.7, which fails on the new `scan_en` arcs by up to
  2.7 ps against its 2 ps (`signoff/pending`).
- Release 1.8, the 256x128 macro derivative, is commit `f66d889` (layout W2,
  runs F26 and F27), and release 1.7, the metal-only change, is commit
  `4a1f264` (layout E7, runs F24 and F25). Both are signed off at those
  commits and are mended by releases 1.8.1 and 1.7.1, which the chip top
  takes in their places (integration notes, section 13).
- Releases 1.6 (`f70ddb3`), 1.5 (`21933b3`) and 1.4 (`18be31a`) are
  **signed off** at their commits. Releases 1.0 to 1.2 stay signed off on
  layouts that rebuild byte for byte, and release 1.3 missed its power and
  is kept as a record. `signoff/pending` holds release 1.6's starting
  utilization, release 1.8's memories and the timing-model miss.

Closed are the documents, the reference model, the RTL and its twelve-run
testbench (locked since release 1.3, with the registers run of releases 1.7.1 and 1.8.1 in their patch),
release 1.8's directed pairs testbench, the constraints, the flow, a level
and sign-off configuration for each release, the hand-off views of releases
1.4 to 1.8.1, the reports, the own checks, the view comparisons, the ECO's
cone proofs and the landing checks. The open items stand in the release
history.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing
Python 3, make, Verilator and GNU patch if they are missing. It runs the
testbench, coverage and mutants on releases 1.0 to 1.5, 1.7, 1.7.1, 1.8 and
1.8.1 in the background (release 1.6 has release 1.4's RTL and bench), and
synthesis, placement and stitching on releases 1.0, 1.4, 1.5, 1.6 and 1.8,
each with the equivalence of its stitched netlist with its RTL and the
floorplan check, the syntheses of releases 1.7, 1.7.1 and 1.8.1 with their
equivalence, and release 1.8's directed pairs testbench. Early sign-off
runs on those layouts and on the synthesized netlists of releases 1.1, 1.2,
1.7, 1.7.1 and 1.8.1 go to the background. In a clean clone of `a4e7375`
it passed 52 of 52 steps in 16 min 48 s with an empty HOME, with no other
run on the machine. Earlier clones passed 52 of 52 in 21 min 57 s
(`50730c8`, beside sign-off runs) and 51 in 20 min 23 s (`9b2987e`), where
a command meant for a sign-off run of release 1.1 also stopped that
level's function run, which then passed alone in 7 min 1 s.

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
| `clear_guard` | 1.7.1, metal-only ECO on release 1.7 | `build/clear_guard/layout/` | `signoff/gcr_packer_clear_guard.toml` |
| `wide_sram` | 1.8, 256x128 macros in release 1.4's slot | `build/wide_sram/layout/` | `signoff/gcr_packer_wide_sram.toml` |
| `wide_guard` | 1.8.1, metal-only ECO on release 1.8 | `build/wide_guard/layout/` | `signoff/gcr_packer_wide_guard.toml` |

The following table gives the main targets.

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make layout` | synthesis, the flow through global placement, and the rest to `final.def` and `final.gds` of release 1.0 |
| `make last-error`, `make drain`, `make recovery` | the layouts up to release 1.1's or 1.2's ECO or release 1.4's layout, each with the levels before it |
| `make LEVEL=... eco-source`, `eco-synth` | a level's patched copy of the sources and its synthesis |
| `make handoff`, `make views` | release 1.4's hand-off views into `build/handoff/`, and their copies into `views/` (with `LEVEL=1200mhz`, `compact`, `error_clear`, `clear_guard`, `wide_sram` or `wide_guard`, into the folder of that name under `views/`) |
| `make LEVEL=wide_sram pairs-bench`, `reach-probe` | release 1.8's directed pairs testbench, and the review cases that each run of both testbenches reaches |
| `make LEVEL=... timing-classes`, `hold-report`, `activity-report`, `spare-report`, `picture` | slacks by path class, hold buffers and macro leads, workload activity, spare cells, the layout pictures in `doc/images/` |
| `make checks`, `check-release-views`, `check-grade-views`, `check-eco-views`, `check-wide-views`, `check-guard-views` | the project's own sign-off scripts on a level's final layout and views, and release 1.4's views against release 1.0's, release 1.5's and 1.8's against release 1.4's, release 1.7's against release 1.6's, and releases 1.7.1's and 1.8.1's against releases 1.7's and 1.8's |
| `make test-checks` | each own check on bad inputs, where it must fail, and the ECO's cone proofs |
| `make signoff` | every level from a clean checkout, then the sign-off command and the own checks on each, releases 1.8.1 and 1.7.1 first (`SIGNOFF_ARGS=--release` for the release bars) |

## Tools

The project needs the sign-off command `signoff`, configured per level as
above, with shared settings in `signoff/gcr_packer.common.toml`, the modes
of each grade in `signoff/gcr_packer.grade_*.toml` and the locked limits in
`signoff/*.limits.toml`. Synthesis, place and route, simulation and
equivalence run on the team's tools, which only `tools/` names.
`tools/README.rst` gives their versions and the step each runs, and the
equivalence checker also proves the ECOs' cones. OpenROAD (hand-off
parasitics, the scan enable report), OpenSTA (timing-model check), Yosys (cell models of the scan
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
| `views/` | committed hand-off views of release 1.4 (LEF abstract, Liberty models, SDC, pin order), with those of releases 1.5 to 1.8.1 in `views/1200mhz/`, `views/compact/`, `views/error_clear/`, `views/clear_guard/`, `views/wide_sram/` and `views/wide_guard/` |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the patches of releases 1.1 (LAST_ERROR), 1.2 (drain priority), 1.4 (clock gating), 1.7 (clearable LAST_ERROR), 1.8 (256x128 macros) and 1.7.1 and 1.8.1 (guarded clear), the design files of the patched copies of each level, and the tables of spare gates of releases 1.7, 1.7.1 and 1.8.1 |
| `tests/` | inputs written by the project, the failure tests of the own checks, the bench patch of run B2, the planted faults of the later levels' sign-off, and release 1.8's pairs testbench and reach probe in `tests/wide_sram/` |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, integration notes and design review |
| `doc/release_history.rst` | every release with its commit, runs, pictures, targets and open items |
