# gcr_packer

`gcr_packer` is the garbage-collection relocation packer of a PCIe Gen5 SSD
controller. It reads the 4,096 unit lengths of a victim zone segment, plans
where every live compressed unit lands, checks each unit's CRC-32, rotates
and merges the 512-bit source beats into 16 KiB flash pages with a 16-byte
header, and sends one mapping update per unit. It comes in two speed
grades in ASAP7, each with 22 SRAM macros, at 64 bytes a cycle: release
1.4 runs at 1.067 GHz with 56,611 placed instances (48,216 standard cells
besides taps and end caps), and release 1.5, the same function, pins and
outline, runs at 1.2 GHz with 57,060 (48,665). Release 1.6 is the compact
derivative: release 1.4's function at 1.067 GHz laid out anew in a die of
41,435 um2 in place of 49,675 um2, with 56,188 placed instances (48,552)
of which 630 are spare cells for metal-only changes. The design is
described in `doc/specification.rst`, what is seen at its ports and
registers in `doc/interface.rst`, what the chip top provides and may assume
in `doc/integration.rst`, and the review findings and their tests in
`doc/design_review.rst`.

![Routed layout](doc/images/gcr_packer_layout.png)

The routed layout of release 1.4 (run R11), drawn by `flow/picture_units.py`
(`make LEVEL=recovery picture`) without wiring or filler: standard cells
coloured by unit, macros by group, the fuse keep-out hatched at the
north-east corner, and the pins of each interface in the colour of the unit
they feed. Data runs from the source pins on the west edge to the
destination pins on the east edge. A larger copy is
`doc/images/gcr_packer_layout_large.png`.

## Release 1.6, compact outline

Release 1.6 is release 1.4's function, clocks, ports and pin order in the
chip top's next slot of at most 42,500 um2, about 1.3 to 1 with the fuse
bank's keep-out at the north-east corner, on a level of its own
(`make LEVEL=compact`, `signoff/gcr_packer_compact.toml`). As a new base
layout it carries spare cells, so that a later functional change can be
made in metal alone (`runs/release_1.6_layout.rst`, specification section
17, integration notes section 10).

![Routed layout of the compact outline](doc/images/gcr_packer_compact_layout.png)

The routed layout of release 1.6 (run C6), drawn as release 1.4's with the
spare cells as dark squares (`make LEVEL=compact picture`; larger copy
`doc/images/gcr_packer_compact_layout_large.png`).

- The buffer array's four rows (171.6 um) set the height. The smallest
  outline that closed is a core of 226.80 x 174.96 um and a die of
  231.12 x 179.28 um (41,435 um2, 16.6% under release 1.4's, 55.5%
  starting utilization), with release 1.4's macro arrangement. One step
  wider (run C1) left five grid spacing violations at the keep-out's edge;
  one step shorter (runs C3, C7) left seven and twice the congested area.
- Global routing ends with no overflow, and 3.5% of the die asks more than
  detailed routing can fill (release 1.4: 2.3%). The densest region is a
  pair channel of the array at 36.9% of its tracks (31.7%).
- 70 clusters of one inverter, buffer, NAND2, NOR2, AO21, AO22 (the mux),
  flop with reset and two tie cells are placed on a 10 x 7 lattice before
  global placement and fixed, so that every point of the core lies within
  25 um of each kind (24.7 um at worst). `make LEVEL=compact spare-report`
  lists them.
- The first sign-off (F20) read setup +13.7 ps on a scan input crossing
  the die, which the flow had never timed against its functional bound;
  repair now times `scan_in` as it did `scan_out`, and the path has
  +223.9 ps. The ports' hold aim is 16 ps, for flat timing in the chip top.
- A reviewer with only the requirements, the specification and the planned
  change worked 15 cases (design review, section 6). The one rated high
  was shown to be no fault, one medium was mended in the spare stage, two
  were answered in the specification and one by measurement.

Release 1.6 is commit `f70ddb3`, and is **signed off**. Run F21,
`signoff run signoff/gcr_packer_compact.toml --record` on layout C6, ended
SIGNOFF PASS with 31 checks passed, and the eleven own checks passed on it.
Run F22 on the same layout with `--release` and the pending row below
ended SIGNOFF PASS with 32 checks passed. Run F23,
`make signoff SIGNOFF_ARGS=--release` in a clean clone of `f70ddb3`
(171 minutes), rebuilt all six layouts, with the DEFs of releases 1.0 to
1.5 unchanged byte for byte and the compact level's equal to C6, and ended
SIGNOFF PASS for all six levels under the release bars. All 58 own checks
and both view comparisons passed (`runs/release_1.6.rst`).

### Targets and results

Figures come from sign-off run F21 of layout C6 and the own checks on it,
with release 1.4's (runs F15, F16) beside them.

| Target | Limit | Release 1.6 (compact) | Release 1.4 | Source |
|---|---|---|---|---|
| Die area (goal) | at most 42,500 um2 | 41,435.2 um2 | 49,674.6 um2 (goal 50,000) | sign-off goals |
| Core clock, register clock | 0.937 ns, 1.874 ns | met | met | sign-off slack |
| Workload power | at most 195 mW | 192.7 mW | 192.5 mW (goal 203) | sign-off power, goals |
| Cell area, spares included | at most 8,150 um2 | 7,882 um2 | 7,821 um2 | sign-off goals |
| Setup at SS | slack >= 0 | +128.9 ps | +100.8 ps | sign-off slack |
| Hold at FF and SS | slack >= 0 | +9.0 ps at FF, +26.8 ps at SS | +5.4, +18.7 ps | sign-off slack |
| Port budgets | as limits | met | met | sign-off slack, sdc |
| Hold buffers | at most 2,000 | 886, and 584 port buffers sized as delay cells | 1,156 and 496 | own hold buffer check |
| Clock skew over every sink | at most 80 ps | 69.5 ps at SS, 48.3 ps at FF | 66.4, 50.1 ps | own skew check |
| Macro lead over launching flops | 45 ps at SS by design | 36.9 to 55.5 ps at SS, 20.0 to 40.1 ps at FF | 38.0 to 53.6, 19.4 to 39.6 ps | hold report |
| Port registers near the mean arrival | 5% of the period | 14.5 ps (limit 46.9) | 12.8 ps | sign-off clocks |
| Static IR drop per rail | at most 2.5% | 1.52% | 1.48% | sign-off ir |
| SLVT share | at most 32% | 2.83% | 4.14% | own SLVT check |
| Rules (clock layers, padding, free tracks) | zero violations | 0 | 0 | own rule check |
| Scan chains | 16 within 10% | 16 of 719 or 720 flops, 2 lockup latches, 70 spare flops off the chains | 16, no spares | own scan shift check |
| Control outputs after reset | known | 14 of 14 | same | own four-state check |
| Floorplan (aspect, keep-out, pin sides, macros, layers, utilization) | as the outline | 1.296, 55.5% starting | 1.292, 46.1% | own floorplan check |
| Spare cells | each kind within about 25 um, about 1% | 24.7 um, 490 spares (1.0%) and 140 ties | none | own spare check |
| Ports and pin order | release 1.4's | same | release 1.2's | sign-off frozen |
| DRC, LVS, routing | clean | clean, 0 router violations | clean | sign-off drc, lvs, routing |
| Throughput | 64.0 bytes a cycle | 64.0 | 64.0 | bench workload |
| Drain wait with `dst_tready` high | at most 8 cycles | 8 | 8 | bench, sign-off goals |
| Coverage, lines and branches | as limits | 99.5%, 99.0% | same | sign-off coverage |
| Mutants (data, control) | as limits | 100%, 95% | same | sign-off mutants |

### Open in release 1.6

- The starting utilization is 55.5% where item 9 of the requirements asks
  for 46%, which the locked slot of 42,500 um2 cannot hold (47,867 um2 of
  core). It stands in `signoff/pending` as a departure of the locked limits
  from the requirements.
- The clock, reset and scan pins stand under lane 0's macros, where the
  tightest gcell lies (design review, J2). Routing and timing there pass,
  and moving them was not tried.
- The next outline step down (run C7) was not closed.
- Flat timing inside a chip top was not run. The ports keep +10.1 ps of
  hold at FF in the block alone.
- A spare flop taken into use is not on a scan chain, and the spares' use
  rests on the rules of integration notes section 10.1, which no change has
  exercised yet.
- The macro figures rest on typical-only views, and the one surviving
  control mutant is release 1.4's.

## Release 1.5, 1.2 GHz grade

Release 1.5 is release 1.4 at the chip's faster grade, whose LPDDR5X-9600
controller gives a 1.2 GHz core clock (`clk` at 0.833 ns, `reg_clk` at
1.666 ns). It keeps release 1.4's function, tests, ports, pins, pin order,
outline and port budgets, and is closed on a level of its own
(`make LEVEL=1200mhz`, `signoff/gcr_packer_1200mhz.toml`). Release 1.4 stays
the 1.067 GHz grade (`runs/release_1.5_layout.rst`, specification section
16).

![Routed layout of the 1.2 GHz grade](doc/images/gcr_packer_1200mhz_layout.png)

The routed layout of release 1.5 (run R13), drawn as release 1.4's
(`make LEVEL=1200mhz picture`; larger copy
`doc/images/gcr_packer_1200mhz_layout_large.png`).

- Release 1.4's layout timed by sign-off at the grade's clocks missed
  setup at SS by 3.2 ps at 2 endpoints, on the planner's issue counter to
  the queue's write buffer, a ripple of nine full adders (run T1). Every
  other class met, the planner's own paths by +2.9 ps.
- Synthesized from its own copy of release 1.4's patched RTL at 0.833 ns,
  that path maps to 16 cells in place of 25, and the grade's first layout
  met setup with +50.2 ps (runs R12, F17). No RTL change was needed.
- The floorplan, macro places, pins, grid, reserved tracks, chain order,
  clock trees and hold plan are release 1.4's, with release 1.4's core.
  Setup repair aims 20 ps above zero, and the routing and ECO stages pad
  hold to 10 ps, which raised sign-off's hold at FF from +3.6 ps on R12 to
  +6.5 ps on R13 (run F18).
- A reviewer with only the requirements, the specification and the
  planned change worked 13 cases (design review, section 5). Of the four
  medium ones, two were answered by measurement on R13, one mended a stale
  core size in the specification, and one rested on a file that the
  reviewer was not given.

Release 1.5 is commit `21933b3`, and is **signed off**. Run F18,
`signoff run signoff/gcr_packer_1200mhz.toml --record` on layout R13 in
the work tree, ended SIGNOFF PASS with 31 checks passed and nothing
pending, and the ten own checks and the comparison of its views with
release 1.4's passed. Run F19, `make signoff SIGNOFF_ARGS=--release` in a
clean clone of `21933b3` (130 minutes), rebuilt all five layouts, with the
DEFs of releases 1.0 to 1.4 unchanged byte for byte and the grade's equal
to R13, and ended SIGNOFF PASS for all five levels under the release bars.
All 47 own checks passed, and both view comparisons passed
(`runs/release_1.5.rst`).

### Targets and results

Figures come from sign-off run F18 of layout R13 and the own checks on it,
with release 1.4's (runs F15, F16) beside them.

| Target | Limit | Release 1.5 (1.2 GHz) | Release 1.4 (1.067 GHz) | Source |
|---|---|---|---|---|
| Core clock, register clock | 0.833 ns, 1.666 ns | met | 0.937 ns, 1.874 ns | sign-off slack |
| Workload power | at most 222 mW | 216.4 mW | 192.5 mW (goal 203) | sign-off power, goals |
| Cell area | at most 8,200 um2 | 7,861 um2 | 7,821 um2 | sign-off goals |
| Setup at SS | slack >= 0 | +43.2 ps | +100.8 ps | sign-off slack |
| Hold at FF and SS | slack >= 0 | +6.5 ps at FF, +23.1 ps at SS | +5.4, +18.7 ps | sign-off slack |
| Port budgets | as limits | met | met | sign-off slack, sdc |
| Hold buffers | at most 2,000 | 1,342, and 570 port buffers sized as delay cells | 1,156 and 496 | own hold buffer check |
| Clock skew over every sink | at most 80 ps | 70.3 ps at SS, 43.8 ps at FF | 66.4, 50.1 ps | own skew check |
| Macro lead over launching flops | 45 ps at SS by design | 38.5 to 55.2 ps at SS, 25.3 to 35.9 ps at FF | 38.0 to 53.6, 19.4 to 39.6 ps | hold report |
| Port registers near the mean arrival | 5% of the period | 16.9 ps (limit 41.7) | 12.8 ps (limit 46.9) | sign-off clocks |
| Static IR drop per rail | at most 2.5% | 1.67% | 1.48% | sign-off ir |
| SLVT share | at most 32% | 3.53% | 4.14% | own SLVT check |
| Rules (clock layers, padding, free tracks) | zero violations | 0 | 0 | own rule check |
| Scan chains | 16 within 10% | 16 of 719 or 720 flops, 2 lockup latches | same | own scan shift check |
| Control outputs after reset | known | 14 of 14 | same | own four-state check |
| Ports, pins, pin order, outline | release 1.4's | same | release 1.2's | sign-off frozen, view comparison |
| DRC, LVS, routing | clean | clean, 0 router violations | clean | sign-off drc, lvs, routing |
| Die area (goal) | at most 50,000 um2 | 49,674.6 um2 | same | sign-off goals |
| Throughput | 64.0 bytes a cycle | 64.0 | 64.0 | bench workload |
| Drain wait with `dst_tready` high | at most 8 cycles | 8 | 8 | bench, sign-off goals |
| Coverage, lines and branches | as limits | 99.5%, 99.0% | same | sign-off coverage |
| Mutants (data, control) | as limits | 100%, 95% | same | sign-off mutants |

### Open in release 1.5

- Setup at SS has 43.2 ps where release 1.4 had 100.8 ps. The worst class
  is the `src_` inputs, whose delay cells hold +7.2 ps of hold at FF.
- Hold at FF is +6.5 ps in the block alone. Flat timing inside a chip top
  was not run; it has read 4 to 6 ps worse than the block alone.
- The macro figures rest on typical-only views, as in release 1.4, and the
  one surviving control mutant is release 1.4's.
- Everything listed open under release 1.4 stays open here.

## Release 1.4

Release 1.4 gates the clocks of the 22 SRAM macros and of the pending
segment copy in the RTL, and lays the result out as release 1.3 was laid
out: the same function, tests, pins, pin order, outline, supply pins and
LEF pins as release 1.2, which the chip top takes in its place. It closes
the workload power that release 1.3 missed (`runs/release_1.4_layout.rst`).

- On the workload, the macros' chip enables are high in 77.6% to 85.4% of
  the edges, and each macro's view charges 2.87 mW of clock-pin power
  whether it is enabled or not (run A1, `runs/activity_release_1.3.rst`).
- `eco/clock_gating.patch`, after the drain priority patch, puts a clock
  gate in each SRAM wrapper, opened by the macro's registered chip enable,
  with `scan_en` as test enable, and a gate on the 53 flops of the pending
  segment copy, opened by `start_event`. No other register bank pays for a
  gate with the enables that the RTL has (specification, section 15).
- The recovery level patches and synthesizes its own copy, and its macro
  clock branch drives the gates beside the macro pins in place of release
  1.3's pin buffers, sized from ICGx3 to ICGx5 to keep the 45 ps lead at
  SS.
- A reviewer with only the requirements, the specification and the planned
  change worked 15 cases (design review, section 4). The two medium ones
  were answered by measurement and by sign-off's equivalence, and one low
  one was fixed in the tree script.

The gates saved 12.4 mW at the macros and 0.06 mW at the pending copy,
within 1% of the estimate from the activity, and take 0.28 mW themselves
in place of the 0.38 mW of the pin buffers. The macro figures rest on the
typical-only views and are estimates.

Release 1.4 is commit `18be31a`, and is **signed off**. Run F15,
`signoff run signoff/gcr_packer_recovery.toml --record` on layout R11 in
the work tree, ended SIGNOFF PASS with 31 checks passed and nothing
pending, and the ten own checks and the release-view comparison passed on
R11. Run F16, `make signoff SIGNOFF_ARGS=--release` in a clean clone of
`18be31a` (94 minutes), rebuilt all four layouts byte for byte, with the
DEFs of releases 1.0 to 1.2 unchanged, and ended SIGNOFF PASS for all four
levels under the release bars. All 37 own checks passed, and release 1.4's
views passed the comparison with release 1.0's (`runs/release_1.4.rst`).

### Targets and results

Figures come from sign-off run F15 of layout R11 and the own checks on it,
with release 1.3's (runs F12, F13) beside them.

| Target | Limit | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Workload power | at most 203 mW | 192.5 mW | 205.0 mW | sign-off power, goals |
| Cell area | at most 8,150 um2 | 7,821 um2 | 7,813 um2 | sign-off goals |
| Setup at SS | at least +85 ps | +100.8 ps | +118.0 ps | sign-off slack, goals |
| Hold at FF and SS | slack >= 0 | +5.4 ps at FF, +18.7 ps at SS | +7.4, +26.2 ps | sign-off slack |
| Hold buffers | at most 2,000 | 1,156, and 496 port buffers sized as delay cells | 958 and 523 | own hold buffer check |
| Clock skew over every sink | at most 80 ps | 66.4 ps at SS, 50.1 ps at FF | 66.8, 47.3 ps | own skew check |
| Macro lead over launching flops | 45 ps at SS by design | 38.0 to 53.6 ps at SS, 19.4 to 39.6 ps at FF | 38.4 to 52.4, 17.1 to 33.0 ps | hold report |
| Port registers near the mean arrival | 5% of the period | 12.8 ps | 11.3 ps | sign-off clocks |
| Static IR drop per rail | at most 2.5% | 1.48% | 1.66% | sign-off ir |
| SLVT share | at most 32% | 4.14% | 3.53% | own SLVT check |
| Rules (clock layers, padding, free tracks) | zero violations | 0 | 0 | own rule check |
| Scan chains | 16 within 10% | 16 of 719 or 720 flops, 2 lockup latches | same | own scan shift check |
| Control outputs after reset | known | 14 of 14 | same | own four-state check |
| DRC, LVS, routing | clean | clean, 0 router violations | clean | sign-off drc, lvs, routing |
| Die area (goal) | at most 50,000 um2 | 49,674.6 um2 | same | sign-off goals |
| Throughput | 64.0 bytes a cycle | 64.0 | 64.0 | bench workload |
| Drain wait with `dst_tready` high | at most 8 cycles | 8 | 8 | bench, sign-off goals |
| Coverage, lines and branches | as limits | 99.5%, 99.0% | same | sign-off coverage |
| Mutants (data, control) | as limits | 100%, 95% | same | sign-off mutants |

### Open in release 1.4

- The saving at the macros and every macro timing figure rest on
  typical-only views, whose clock-pin energy does not depend on the chip
  enable. The margin of 5 ps more at the macro inputs covers sign-off's
  10% derate of such views, not a real FF view.
- Register groups behind no gate could save at most 2.25 mW more with an
  ideal gate each (`runs/activity_release_1.4.rst`), but almost all of
  them load at every edge with no enable of their own.
- Hold cells rose by 198 over release 1.3, mostly at the length table and
  queue macros, whose SLVT gates give the lowest leads at FF.
- Still open from release 1.3: the two lockup latches' long leaf nets, the
  hold need taken with the port delay cells in place, and from earlier
  releases 266 CRC compare points on random cycles, one RC model for SS and
  FF, and one timer that both writes and checks the timing models.

## Release 1.3

Release 1.4 replaces release 1.3, which was never signed off. The section
below is kept as its record.

Release 1.3 is a new layout of release 1.2's function, which the chip top
takes in release 1.2's place: the same RTL, patches and tests, and the same
pins, pin order, outline, supply pins and LEF pins. It recovers the hold
buffers and some of the power that release 1.2 carried, at their causes
(`runs/release_1.3_layout.rst`).

- The macro clock pins hang on a branch of their own from the `clk` pin,
  with RVT stages, built to lead the registers by 45 ps at SS (38 to 52 ps
  at SS and 17 to 33 ps at FF against their launching flops, where release
  1.2 reached 21 to 30 and 11 to 20).
- The register tree has BUFx4f leaves of up to 40 registers.
- The scan chains are ordered by clock leaf after the tree, so 10,967 of
  11,499 shift neighbours share a leaf buffer.
- The input ports keep their hold budget of 0 at the mean arrival, and the
  repair stays at the ports: a port buffer with one load becomes one of the
  kit's delay cells, and another port that needs delay gets one delay cell
  behind its buffer.
- The kit's delay cells are released to hold repair alone, which pads only
  the endpoints under its margin, and the margins are derived from the gaps
  between the flow and sign-off (specification, section 7.4).

The new level is `make LEVEL=recovery layout` (`scripts/recovery.mk`,
`flow/recovery_*.tcl`), from the drain level's netlist and release 1.0's
floorplan, macro places, power grid and reserved tracks. It is signed off
with `signoff/gcr_packer_recovery.toml`, whose `[frozen]` table keeps
release 1.2's ports, pins, pin order and outline, and `views/` holds its
views. `doc/design_review.rst` (section 3) gives the review of the plan.

Release 1.3 is commit `ca68a1f`, and is **not signed off**: the workload
power of 205.0 mW missed its target of 203 mW and stood in
`signoff/pending`. Everything else passed. Run F12,
`signoff run signoff/gcr_packer_recovery.toml --record` on layout R9 of
that commit's flow, ended SIGNOFF OPEN with 30 checks passed and only the
power goal open, and the ten own checks passed on R9.
Run F13, `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit
`ca68a1f` (85 minutes), rebuilt all four layouts byte for byte, with the
DEFs of releases 1.0 to 1.2 unchanged from release 1.2's run F11. It ended
SIGNOFF PASS for releases 1.0, 1.1 and 1.2, and SIGNOFF FAIL for release
1.3 with 31 checks passed and only the power goal failed, as the release
bars count an open item. All 37 own checks passed on the four layouts, and
release 1.3's views passed the comparison with release 1.0's
(`runs/release_1.3.rst`).

### Targets and results

Figures come from sign-off run F12 of layout R9 and the own checks on it,
with release 1.2's (runs F10, F11) beside them.

| Target | Limit | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Hold buffers | at most 2,000 | 958, and 523 port buffers sized as delay cells | 6,176 | own hold buffer check |
| Workload power | at most 203 mW | **205.0 mW, missed** | 208.1 mW | sign-off power, goals |
| Cell area | at most 8,150 um2 | 7,813 um2 | 8,365 um2 | sign-off goals |
| Setup at SS | at least +85 ps | +118.0 ps | +90.5 ps | sign-off slack, goals |
| Hold at FF and SS | slack >= 0 | +7.4 ps at FF, +26.2 ps at SS | +5.4, +19.3 ps | sign-off slack |
| Clock skew over every sink | at most 80 ps | 66.8 ps at SS, 47.3 ps at FF | 47.2, 29.9 ps | own skew check |
| Port registers near the mean arrival | 5% of the period | 11.3 ps | 9.7 ps | sign-off clocks |
| Static IR drop per rail | at most 2.5% | 1.66% | 1.66% | sign-off ir |
| SLVT share | at most 32% | 3.53% | 2.03% | own SLVT check |
| Rules (clock layers, padding, free tracks) | zero violations | 0 | 0 | own rule check |
| Scan chains | 16 within 10% | 16 of 719 or 720 flops, 2 lockup latches | 717 to 733 | own scan shift check |
| DRC, LVS, routing | clean | clean, 0 router violations | clean | sign-off drc, lvs, routing |
| Die area (goal) | at most 50,000 um2 | 49,674.6 um2 | same | sign-off goals |
| Throughput | 64.0 bytes a cycle | 64.0 | 64.0 | bench workload |
| Drain wait with `dst_tready` high | at most 8 cycles | 8 | 8 | bench, sign-off goals |
| Coverage, lines and branches | as limits | 99.5%, 99.0% | same | sign-off coverage |
| Mutants (data, control) | as limits | 100%, 95% | same | sign-off mutants |

The power is 3.1 mW below release 1.2's, from the clock network (1.39 mW),
the hold cells (1.11 mW), the registers' outputs (0.26 mW) and the other
logic (0.34 mW). Of the cells' 102 mW, the macros' clock pins take 63.2 mW
by their views and the registers' clock pins most of 14.7 mW. Release 1.3's
RTL gates no macro clock, and its 25 clock gates hold 3,392 of the 11,513
flops, so 8,121 flops and all 22 macros take every edge (run A1,
`runs/activity_release_1.3.rst`). Power-driven placement on random
inputs, power recovery after setup repair and denser placements each
gained nothing.

### Open in release 1.3

- The workload power of 205.0 mW missed 203 mW. Release 1.4 closes it by
  gating the macros' clocks.
- The macros' views are typical only, so the macro hold figures are
  estimates. The margin of 5 ps more at their inputs covers sign-off's 10%
  derate of such views, not a real FF view.
- The macro branch shares only the `clk` pin's net with the register tree,
  so the derates take about 14 ps of the lead at FF at the macro inputs.
- The hold need after the change was taken with the port buffers that are
  delay cells left in place.
- The two lockup latches keep leaf buffers 55 and 67 um away, which the
  checks pass but which lengthens those leaf nets.
- Still open from earlier releases: 266 CRC compare points on random
  cycles, one RC model for SS and FF, and one timer that both writes and
  checks the timing models.

## Release 1.2

Release 1.2 bounds the destination's wait after back-pressure. In release
1.1, when `dst_tready` fell while the drain read the last six rows of a
page, the fill could write the next page into the same buffer in every
cycle, and the drain then waited up to 255 cycles with `dst_tready` high.
The page assembler now closes those rows again as soon as a fill write
blocks a drain read that has room in the output queue, until the drain's
last read. With `dst_tready` high a page under way now waits at most 8
cycles for its next beat (specification, section 13), and the source waits
instead. The destination carried 63.05 to 63.85 bytes a cycle over its
ready cycles in the runs with back-pressure, against 50.55 to 61.80 in
release 1.1 (run B3), and the workload keeps 64.0.

The change was made as a second functional ECO, on the routed database of
release 1.1, which keeps release 1.0's pins, pin order, outline, placement,
clock tree, macros, power grid and reserved tracks. The patch
`eco/drain_priority.patch` goes onto a copy under `build/drain/src` after
`eco/last_error.patch`. The ECO is stages 9_0 to 9_2 on
`build/last_error/layout/final.odb` (`make LEVEL=drain layout`), the same
scripts that now also build release 1.1, and it is signed off with
`signoff/gcr_packer_drain.toml`, whose `[frozen]` table starts from release
1.1's DEF. `runs/drain_eco.rst` records the cause, the fix, the drain wait
of every run before and after, the cells and nets changed and the layout
figures, and `doc/design_review.rst` (section 2) the review of the change.

Release 1.2 is commit `3e74908`. Run F11, `make signoff
SIGNOFF_ARGS=--release` in a clean clone of that commit (80 minutes),
rebuilt the layouts of releases 1.0, 1.1 and 1.2 byte for byte and ended
**SIGNOFF PASS** at all three levels under the release bars with nothing
open: 32 checks passed for release 1.2, among them the planted fault of
release 1.1's row limit, which the testbench's bound catches, 31 for
release 1.1 and 30 for release 1.0. The nine own checks passed on all
three layouts, and release 1.2's views passed the comparison with release
1.0's. Its figures equal those of run F10, the sign-off command with
`--record` in the work tree. `runs/release_1.2.rst` records the run and
the views with their sizes.

### Targets and results

Figures come from sign-off run F11 of the ECO layout (E2, equal to F10)
and the own checks on it, unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.937 ns and 1.874 ns | slack >= 0 | +90.5 ps (release 1.1: +55.6) | sign-off slack |
| Hold at SS and FF | slack >= 0 | +5.4 ps at FF, +19.3 ps at SS | sign-off slack |
| Uncertainty, derates | 28 / 8 ps, 5% OCV, macros +40% / -25% | as required | sign-off sdc |
| Clock skew | at most 80 ps | 47.2 ps over every sink with the macros' clock pins (SS) | own skew check |
| Port registers near the mean arrival | 5% of the period | 9.7 ps | sign-off clocks |
| Port budgets (src, dst, len, map, axil) | 470, 420, 330, 375, 940 ps | met | sign-off sdc, slack |
| Throughput at one live 64-byte unit per window | 64.0 bytes a cycle | 64.0 | bench workload, sign-off goals |
| Drain wait with `dst_tready` high (goal of the ECO) | at most 8 cycles | 8 (release 1.1: 255) | bench, sign-off goals |
| Static IR drop per rail | at most 2.5% | 1.66% (11.6 mV) on the worse rail | sign-off ir |
| SLVT share | at most 32% | 2.03% | own SLVT check |
| Die area (goal) | at most 50,000 um2 | 49,674.6 um2 | sign-off goals |
| Signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | sign-off routing |
| Manufacturability rules | 0 violations | (a) 0, (b) 0, (c) 0 | own rule report |
| Scan | 16 chains within 10% | 717 to 733 flops, all shift | own scan check |
| DRC, LVS | clean | 0 violations, LVS passes | sign-off drc, lvs |
| Frozen release 1.1 layout | placement, pins, pin order, outline, clock tree | unchanged but the new clock sink and 11 removed cells | sign-off frozen |
| ECO goals | cells added 23, removed 11, resized 0, moved 0, nets rerouted 65 | 23, 11, 0, 0, 65 | sign-off goals |
| Equivalence | ECO netlist = patched synthesis | proved | sign-off equiv |
| Size | about 50,000 placed instances (estimate) | 61,620 placed: 53,225 standard cells, 8,373 taps and end caps, 22 macros | `scripts/count_instances.py`, run E2 |
| Power (workload, typical corner) | none | 208.1 mW | sign-off power |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | sign-off coverage |
| Mutants | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | sign-off mutants |
| Hand-off views | equal to a fresh build | 8 of 8; LEF pins and pin order equal release 1.0's, SDCs differ in the insertion delays only | sign-off rebuilt, own release-view check |

These excerpts of the sign-off report of run F11 show the verdict.

```text
PASS  lock         1 of 1 items passed
PASS  rebuilt      8 of 8 items passed
PASS  bench        16 of 16 items passed
PASS  slack        36 of 36 items passed
PASS  frozen       6 of 6 items passed
PASS  equiv        6 of 6 items passed
PASS  goals        8 of 8 items passed
PASS  faults       1 of 1 items passed
PASS  record       17 of 17 items passed
SIGNOFF PASS gcr_packer_drain: 32 passed; not applicable: antenna, levels
SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
```

### Open items

These stay open, each with its reason, and none of them is a sign-off item.

* After back-pressure in a page's last six drain reads, the source now
  waits until the drain's last read, a few cycles for each read left plus
  any further time with `dst_tready` low. The drain hold case measures it
  over the whole case (5,152 cycles of source wait in 24,399, against
  7,528 in 26,775 on release 1.1), not for each hold.
* The drain hold case aims no FLUSH and no core reset at the cycles in which
  the rows are closed (design review rows D6 and D8). Those rest on the
  random timing of the flush and resets runs.
* Mutant 108 (`gcr_page_assembler.sv:175`, open_row byte 47) survives on
  every release. It changes `dst_tdata` only while `dst_tvalid` is low,
  which the interface leaves undefined: run B2 in `runs/control_mutant.rst`
  shows this and explains why no valid beat can carry the stale byte.
* Each ECO's incremental routing rewires a few nets that kept their pins
  (2 in release 1.2, 436 in release 1.1), and the router offers no way to
  hold them.
* The timing round of each ECO lifts the filler near its cells and puts it
  back under the same names, so the database deletes and recreates those
  cells.
* In the sign-off rtl check, 266 of the compare points (the CRC state) rest
  on 20,000 random cycles, not on proof. The final netlist is proved against
  synthesis.
* 6,176 hold buffers remain (10% of the instances). The macro clock lead
  reaches about half of its 40 ps target, and the input ports and scan
  paths keep theirs (`runs/macro_clock_lead.rst`). Closed in release 1.3,
  which has 958 hold cells (run R9).
* The kit's extraction rules hold one model, so the SS and FF parasitics
  are the same, and every figure on a macro path rests on a typical-only
  view and is an estimate.
* The router's timer both writes the timing models and times the block for
  their check, so an error of that timer that both share goes unseen.
* CI runs the early sign-off check on release 1.0's placed layout only.
  Closed with release 1.3: CI runs it on every level. The
  ECO levels start from routed databases and are judged by their whole
  sign-off runs.

## Release 1.1

Release 1.1 adds the read-only register LAST_ERROR (0x038), which holds the
slot and the error bits of the latest mapping update sent with a CRC or
length error. It was made as a functional ECO on the routed database of
release 1.0, which the chip top already has: pins, pin order, outline,
placement, clock tree, macros, power grid and reserved tracks are
unchanged. The frozen RTL, model and testbench stay as release 1.0 left
them, and the change is the patch `eco/last_error.patch`, which make
applies to a copy under `build/last_error/src`. The ECO is the scripted
stages 9_0 to 9_2 on `build/layout/final.odb` (`make LEVEL=last_error
layout`), signed off with `signoff/gcr_packer_last_error.toml`, whose
`[frozen]` table starts from release 1.0's DEF. `runs/last_error_eco.rst`
records the patch, the cells and nets it changed and the figures before
and after.

Release 1.1 is commit `a99d54b`. Run F9, `make signoff
SIGNOFF_ARGS=--release` in a clean clone of that commit (40 minutes),
rebuilt release 1.0's layout byte for byte and the ECO on it, and ended
**SIGNOFF PASS** at both levels under the release bars with nothing open:
31 checks passed for the ECO and 30 for release 1.0's layout. The nine own
checks passed on both layouts, and release 1.1's views passed the
comparison with release 1.0's. `runs/release_1.1.rst` records the run and
the views with their sizes.

### Targets and results of release 1.1

Figures come from sign-off run F9 of the ECO layout (E1, equal to F8) and the own
checks on it, unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.937 ns and 1.874 ns | slack >= 0 | +55.6 ps (release 1.0: +94.7) | sign-off slack |
| Hold at SS and FF | slack >= 0 | +5.4 ps at FF, +19.3 ps at SS | sign-off slack |
| Uncertainty, derates | 28 / 8 ps, 5% OCV, macros +40% / -25% | as required | sign-off sdc |
| Clock skew | at most 80 ps | 47.1 ps over every sink with the macros' clock pins (SS) | own skew check |
| Port registers near the mean arrival | 5% of the period | 8.0 ps | sign-off clocks |
| Port budgets (src, dst, len, map, axil) | 470, 420, 330, 375, 940 ps | met | sign-off sdc, slack |
| Throughput at one live 64-byte unit per window | 64.0 bytes a cycle | 64.0 | bench workload, sign-off goals |
| Static IR drop per rail | at most 2.5% | 1.66% (11.6 mV) on the worse rail | sign-off ir |
| SLVT share | at most 32% | 2.03% | own SLVT check |
| Die area (goal) | at most 50,000 um2 | 49,674.6 um2 | sign-off goals |
| Signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | sign-off routing |
| Manufacturability rules | 0 violations | (a) 0, (b) 0, (c) 0 | own rule report |
| Scan | 16 chains within 10% | 717 to 733 flops (734 with the lockup latch of chain 9), all shift | own scan check |
| DRC, LVS | clean | 0 violations, LVS passes | sign-off drc, lvs |
| Frozen release 1.0 layout | placement, pins, pin order, outline, clock tree | unchanged but the 29 new clock sinks and 108 removed cells | sign-off frozen |
| ECO goals | cells added 226, removed 108, resized 0, moved 0, nets rerouted 1,003 | 226, 108, 0, 0, 1,003 | sign-off goals |
| Equivalence | ECO netlist = patched synthesis | proved | sign-off equiv |
| Size | about 50,000 placed instances (estimate) | 61,608 placed: 53,213 standard cells, 8,373 taps and end caps, 22 macros | `scripts/count_instances.py`, run E1 |
| Power (workload, typical corner) | none | 208.1 mW | sign-off power |
| Coverage | 90% of lines and branches | 99.5% and 98.0% | sign-off coverage |
| Mutants | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | sign-off mutants |
| Hand-off views | equal to a fresh build | 8 of 8; LEF pins and pin order equal release 1.0's, SDCs differ in the insertion delays only | sign-off rebuilt, own release-view check |

These excerpts of the sign-off report of run F9 show the verdict.

```text
PASS  lock         1 of 1 items passed
PASS  rebuilt      8 of 8 items passed
PASS  slack        36 of 36 items passed
PASS  frozen       6 of 6 items passed
PASS  equiv        6 of 6 items passed
PASS  drc          3 of 3 items passed
PASS  goals        7 of 7 items passed
PASS  record       16 of 16 items passed
SIGNOFF PASS gcr_packer_last_error: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS gcr_packer: 30 passed; not applicable: frozen, antenna, levels, faults
```

### Open items of release 1.1

These stay open, each with its reason, and none of them is a sign-off item.

* Setup slack at SS fell from +94.7 to +55.6 ps on the new read-mux cone,
  which reuses the inverter that drives `control_reset` to the old mux
  (`runs/last_error_eco.rst`, section 5). It meets the limit and the flow's
  margin, so the ECO's timing round left it.
* 436 of the 1,003 rerouted nets kept their pins and were rewired by the
  router around the new wires. The router offers no way to hold them.
* The ECO took about two minutes, against two and a half for the whole
  layout, so it saves little time on this flow.
* Mutant 108 (`gcr_page_assembler.sv:175`, open_row byte 47) survives on
  both releases. It changes `dst_tdata` only while `dst_tvalid` is low,
  which the interface leaves undefined: run B2 in
  `runs/control_mutant.rst` shows this over 328,641 compared cycles and
  explains why no valid beat can carry the stale byte.
* A probe of run B2 found that a fill writing a page buffer in every cycle
  keeps that buffer's drain from reading, for up to 275 cycles in a row
  after back-pressure. The data stay correct, but the drain of one row a
  cycle that the specification assumes does not hold then. Release 1.2
  closes it: the wait with `dst_tready` high was 255 cycles on release 1.1
  and is at most 8 (run B3).
* In the sign-off rtl check, 266 of the compare points (the CRC state) rest
  on 20,000 random cycles, not on proof. The final netlist is proved against
  synthesis.
* 6,176 hold buffers remain (10% of the instances). The macro clock lead
  reaches about half of its 40 ps target, and the input ports and scan
  paths keep theirs (`runs/macro_clock_lead.rst`).
* The kit's extraction rules hold one model, so the SS and FF parasitics
  are the same, and every figure on a macro path rests on a typical-only
  view and is an estimate.
* The router's timer both writes the timing models and times the block for
  their check, so an error of that timer that both share goes unseen. The
  check's case of a fast model with the slow clock-to-output is built by
  splicing tables.

## Release 1.0

Release 1.0 is commit `fd9d546`. Run F7, `make signoff
SIGNOFF_ARGS=--release` in a clean clone of that commit (21 minutes), ended
**SIGNOFF PASS** under the release bars with 30 checks passed and nothing
open, and the eight own checks passed. `runs/release_1.0.rst` records the
run and the views with their sizes. Its figures equal those of run F6.
Two own checks were made stricter after the release (pin clearance and lane
heights, and the timing models port by port) and pass on the release
layout, as the record says.

### Targets and results of release 1.0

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

### Open items of release 1.0

These stay open, each with its reason, and none of them is a sign-off item.

* One control mutant survives (`gcr_page_assembler.sv:175`, open_row byte
  47). It changes `dst_tdata` only while `dst_tvalid` is low, which the
  interface leaves undefined, as run B2 in `runs/control_mutant.rst` shows
  and explains.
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

Release 1.6, the compact outline, is **signed off**: its
layout C6 passed every check of the sign-off command (run F21, SIGNOFF
PASS, and run F22 under the release bars) and the eleven own checks, with
a die of 41,435 um2 against the slot's 42,500 um2, setup at +128.9 ps and
the workload power at 192.7 mW against 195 mW. Release 1.6 is commit
`f70ddb3`, which run F23 signed off with all six levels in a clean clone.
It is recorded in `runs/release_1.6_layout.rst` and `runs/release_1.6.rst`,
and the figures of its section come from runs F21 and F22 on layout C6,
which run F23 rebuilt byte for byte from `f70ddb3`. The commits after it change only the records, this README and the
specification's section 17.4, which adds the measured figures. One item
stands in `signoff/pending`: the compact level's starting utilization
against item 9 of the requirements.

Release 1.5, the 1.2 GHz grade (commit `21933b3`), is **signed off**, and
was signed off again with the other levels in run F23: its
layout R13 passed every check of the sign-off command under the release
bars (runs F18 and F19, SIGNOFF PASS) and the ten own checks, with setup at
+43.2 ps at 0.833 ns and the workload power at 216.4 mW against 222 mW.
The grade is recorded in `runs/release_1.5_layout.rst` and
`runs/release_1.5.rst`. The figures of its section come from runs F18 and
F19 on commit `21933b3`. The commits after it change only records, the
specification's class table (cell and wire delay added) and the first
line of the class report, which now names its generator.

Release 1.4 (commit `18be31a`) is **signed off**: its layout R11 passed
every check of the sign-off command under the release bars (runs F15 and
F16, SIGNOFF PASS) and the ten own checks, with the workload power at
192.5 mW against 203 mW, and it stays the 1.067 GHz grade, rebuilt byte
for byte and signed off again in run F19. Releases 1.0,
1.1 and 1.2 stay **signed off** on layouts that rebuild byte for byte, and
release 1.3, which missed its power, is replaced by release 1.4 and kept
as a record. The release 1.4 layout is recorded in
`runs/release_1.4_layout.rst`.

Closed: the specification, interface and integration notes, the reference
model, the RTL and its twelve-run testbench (locked since release 1.3), the
constraints by mode, the flow from synthesis to GDS with a scripted ECO
stage, the functional ECOs of releases 1.1 and 1.2 with one set of ECO
stages, the clock gating of release 1.4 with its own synthesis, clock tree,
chain order and hold repair, the 1.2 GHz grade of release 1.5 on a level
of its own, the compact outline of release 1.6 with its spare cells on
another, a sign-off configuration for each level, the hand-off views of
release 1.4 (`make handoff`), of release 1.5
(`make LEVEL=1200mhz handoff`) and of release 1.6
(`make LEVEL=compact handoff`) and their committed copies in `views/`,
`views/1200mhz/` and `views/compact/`, the workload activity report, the
timing report by path class, the routing and density reports by region,
the ten own checks and the spare check, the release-view and grade-view
comparisons and
the ECO's cone proofs with their failure tests, and the landing checks
(`make ci`). Open: the items listed under each release.

## Building and testing

The landing test is `make ci` (run by `.ci/run`). It runs the testbench,
coverage and the mutation check on the five configurations of releases 1.0
to 1.5 in the background (release 1.6 has release 1.4's RTL and bench),
while synthesis and the layout through global placement and stitching run
with the flow's own checks on releases 1.0, 1.4, 1.5 and 1.6, each with the
equivalence of its stitched netlist with its RTL and the floorplan check.
The early sign-off runs on those four layouts and on the synthesized
netlists of releases 1.1 and 1.2 go to the background as their inputs are
built. In a clean clone of commit `f70ddb3` it passed 30 of 30 steps in
12 min 48 s with an empty HOME, while release run F23 ran beside it.

The Makefile has six levels. `LEVEL=base` (the default) is release 1.0's
layout in `build/layout/`, `LEVEL=last_error` is the ECO of release 1.1 on
it in `build/last_error/layout/`, `LEVEL=drain` is the ECO of release 1.2
on release 1.1's layout in `build/drain/layout/`, and `LEVEL=recovery` is
release 1.4's layout of its own clock-gated copy and netlist in
`build/recovery/layout/`, and `LEVEL=1200mhz` is release 1.5, the same
function synthesized and laid out at the 1.2 GHz grade in
`build/1200mhz/layout/`, and `LEVEL=compact` is release 1.6, the same
function laid out in the compact outline with spare cells in
`build/compact/layout/`. Both ECO levels run the same stages
(`scripts/eco.mk`), and the recovery, 1200mhz and compact levels share the
stages up to the scan stitching with release 1.0 and have their own after
them (`scripts/recovery.mk`), the 1200mhz level with its own SDCs, core and
settings (`flow/grade_1200mhz_*.tcl`) and the compact level with its own
core, spare stage and settings (`flow/compact_*.tcl`, `flow/spares.tcl`).

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, macros, pins, power grid, reserved tracks, padding and global placement |
| `make layout` | the rest of the flow to `build/layout/final.def` and `final.gds` (release 1.0) |
| `make LEVEL=... eco-source`, `make LEVEL=... eco-synth` | the patched copy of a level's sources under `build/last_error/src/`, `build/drain/src/` or `build/recovery/src/`, and its synthesis |
| `make last-error`, `make drain`, `make recovery` | the layouts up to release 1.1's or 1.2's ECO or release 1.4's layout, each with the levels before it |
| `make handoff` | the hand-off views of release 1.4 into `build/handoff/` |
| `make LEVEL=1200mhz handoff`, `make LEVEL=1200mhz views` | release 1.5's views into `build/handoff_1200mhz/`, and their copies into `views/1200mhz/` |
| `make LEVEL=compact handoff`, `make LEVEL=compact views` | release 1.6's views into `build/handoff_compact/`, and their copies into `views/compact/` |
| `make LEVEL=compact spare-report`, `check-spares` | the spare cells of release 1.6's layout by kind and cluster, and their check |
| `make LEVEL=... timing-classes` | a sign-off run's endpoint slacks by path class, with each class's worst path (`CLASS_RUN`, `CLASS_DB`) |
| `make views` | copies the committed views from `build/handoff/` to `views/` |
| `make LEVEL=... handoff-level` | release 1.0's, 1.1's or 1.2's views into `build/handoff_1.0/`, `build/handoff_1.1/` or `build/handoff_1.2/` |
| `make LEVEL=recovery hold-report` | the hold buffers of release 1.4's layout by endpoint class, and the macro clock leads |
| `make LEVEL=... activity-report` | the workload's macro, clock-gate and register activity of a level's RTL (`ACTIVITY_POWER` names a sign-off power table for the savings) |
| `make picture` | the layout pictures in `doc/images/` (`LEVEL=recovery` for release 1.4, `LEVEL=1200mhz` for release 1.5, `LEVEL=compact` for release 1.6) |
| `make checks` | the project's own sign-off scripts on a level's final layout and views |
| `make check-release-views` | release 1.4's views against release 1.0's |
| `make check-grade-views` | release 1.5's views against release 1.4's |
| `make test-checks` | each own check on bad inputs, where it must fail, and the ECO's cone proofs on small netlists |
| `make signoff` | every level from a clean checkout to the views, then the sign-off command and the own checks on each (`SIGNOFF_ARGS=--release` for the release bars) |
| `make ci` | the landing checks |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.

## Tools

The project needs the sign-off command `signoff` (configured in
`signoff/gcr_packer.toml` for release 1.0's layout,
`signoff/gcr_packer_last_error.toml` for the ECO of release 1.1 and
`signoff/gcr_packer_drain.toml` for the ECO of release 1.2 and
`signoff/gcr_packer_recovery.toml` for release 1.4's layout and
`signoff/gcr_packer_1200mhz.toml` for release 1.5's and
`signoff/gcr_packer_compact.toml` for release 1.6's, with the shared
settings in `signoff/gcr_packer.common.toml`, the modes of each grade in
`signoff/gcr_packer.grade_1067.toml` and `signoff/gcr_packer.grade_1200mhz.toml`,
and the locked limits in `signoff/gcr_packer.limits.toml`,
`signoff/gcr_packer_1200mhz.limits.toml` and
`signoff/gcr_packer_compact.limits.toml`), the team's synthesis, place-and-route,
simulation and equivalence tools (versions and the step each runs are in
`tools/README.rst`; the equivalence tool also proves the ECOs' cones),
OpenROAD for the hand-off parasitics and OpenSTA for the timing-model
check, Yosys for the cell models of the scan check, KLayout for pictures
and the GDS merge, Verilator, GNU patch, and Python 3 with tkinter. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two macros and the clock gates |
| `model/` | the reference model |
| `tb/` | the top-level testbench and the reset X-state bench |
| `constraints/` | SDC files by mode |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration and locked limits |
| `views/` | committed hand-off views of release 1.4 (LEF abstract, Liberty models, SDC, pin order), with those of releases 1.5 and 1.6 in `views/1200mhz/` and `views/compact/` |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the patches of releases 1.1 (LAST_ERROR), 1.2 (drain priority) and 1.4 (clock gating) and the design files of the patched copies of each level |
| `tests/` | inputs written by the project, the failure tests of the own checks, the bench patch of run B2 and the planted faults of the later levels' sign-off |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, integration notes and design review |
