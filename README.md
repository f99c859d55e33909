# Harare-LPM

Harare-LPM is the IPv4 route lookup slice of a carrier edge router's packet
processor. Four lookup ports each take one request a cycle (VRF, destination,
tag), walk a five-level multibit trie with strides 8, 8, 8, 4 and 4 held in
5 x BANKS SEC-DED SRAM banks, and return the next-hop index in request order.
An APB register file on its own clock writes the table and reads the error
counters. The block is closed flat on ASAP7 at end-of-life grade: 1.15 GHz
at SS, 0.63 V, 100 C, with a 7% aging derate on top of 5% OCV, 70 ps / 45 ps
maximum transition, and clock trunks on M6 and M7. BANKS is 6, set by trial
synthesis.

![Routed layout, 527.04 x 423.36 um](doc/layout.png)

**Status: release 1.2 signed off.** Release 1.2 is a functional ECO on the
signed-off release 1.1 layout: `req{p}_ready` is now 0 in every cycle in
which the port logic behind it is in reset, for an `rst_n` pulse of any
width, where releases 1.0 and 1.1 asked the top for pulses of three `clk`
cycles or more. `make signoff` rebuilds release 1.0 from a clean checkout,
applies the release 1.1 and 1.2 ECOs and signs release 1.2 off (run r21).
`make signoff-1.1` and `make signoff-1.0` sign the earlier releases off
(last by runs r18 and r15).

## Targets and results

Release 1.2 figures come from its ECO (`make eco-1.2`, run r19), the
recorded figures of a clean build (run r20) and its sign-off (run r21,
`make signoff` from a clean checkout of commit `cb6235d`). Release 1.1 figures are from runs r16 and r18, and release
1.0's are in run r15. "Flow" figures are the layout flow's own timing on
extracted wires.

| Target | Limit | Release 1.2 | Release 1.1 | Runs (1.2; 1.1) |
| --- | --- | --- | --- | --- |
| Setup at SS, 869.5 ps, every mode | slack >= 0 | +18.4 ps (sign-off); +12.0 ps (flow) | +19.5 ps (sign-off); +13.0 ps (flow) | r21, r19; r18 |
| Hold at FF, every mode | slack >= 0 | +12.8 ps (sign-off); +13.0 ps (flow) | +12.8 ps (sign-off); +13.0 ps (flow) | r21, r19; r18 |
| Slew, capacitance, fanout | within limits | pass | pass | r21; r18 `electrical` |
| No request transfers into a port in reset, any `rst_n` width | required | met: 45 pulses of 0 to 5 sampled edges, and every synchroniser a cycle slow | only for pulses of three `clk` cycles or more (fails the same runs) | `core_reset`, `make sync-delay` r19, r21 |
| Timing with the top's wires on every reserved M7 track, couplings twice on every net | slews, setup and hold met | met: setup +2.1 ps, hold +5.8 ps, no pin over its limit | met: +2.1 ps, +5.8 ps, none over | `make eco-1.2-reserved-coupling` r19, r21; r18 |
| The same with M6 crossings of the top's wires twice too (bound) | reported | met: setup +1.8 ps, hold +6.3 ps, no pin over | met: +1.8 ps, +6.3 ps | r19, r21; r18 |
| Other reserved-track cases (empty, once, twice on signals, not counted) | slews, setup and hold met | met, setup +9.6 ps at worst, hold +10.5 ps | met, +10.6 ps, +10.5 ps | r19, r21; r18 |
| Cells of the earlier release moved or removed by the ECO | 0 | 0 moved, 0 removed (4 added, 0 resized, 8 nets rerouted) | 0 moved, 0 removed (35 resized, 1,285 added) | r19, r21 `frozen`, `goals`; r18 |
| Full-depth latency without conflicts | <= 25 cycles | 22 cycles | 22 cycles | r21; r18 `goals` |
| Sustained lookups, even placement | >= 3200 per 1000 cycles at BANKS = 6 | 3393 | 3393 | r21; r18 `goals` |
| Die area on the frozen outline | <= 223,128 um2 | 223,128 um2 (527.04 x 423.36 um) | the same | r21; r18 `goals` |
| Static IR drop per rail | <= 3% | 1.04% VDD, 1.08% VSS | 1.04% VDD, 1.08% VSS | r21; r18 `ir` |
| Block power at TT, workload activity | none | 152.9 mW | 152.9 mW | r20, r21; r18 `power` |
| Clock-trunk wire on M6 and M7 | >= 90% | 96.9% | 96.9% | `make eco-1.2-check-layout` r19, r21; r18 |
| Block shapes on reserved M7 tracks | 0 | 0 in the routed DEF and in the LEF abstract | 0 and 0 | `make eco-1.2-check-layout`, `make eco-1.2-views` r19, r21; r18 |
| SLVT cells | <= 25% | 0% | 0% | `make eco-1.2-check-layout` r19, r21; r18 |
| Port registers from the mean clock arrival | <= 30 ps | 8.4 ps | 8.4 ps | `make eco-1.2-check-layout` r19, r21; r18 |
| Utilization at RTL freeze, shape | 56%, about 5:4 | unchanged (placement frozen) | unchanged | r21; r18 |
| Router violations | 0 | 0 | 0 | final stage r19; r18 |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | DRC: pass in the 456 windows of a third draw (184,467 markers in 12 stock rules, not judged); LVS: pass | DRC: pass in 456 windows (`--seed 2`); LVS: pass | r21; r18 `drc`, `lvs` |
| Hand-off constraints against the block's own | port slacks within a few ps | pass in both modes at SS and FF | within 0.6 ps | `make eco-1.2-check-views` r19, r21; r16 |
| Synthesized cells | about 80,000 | 93,897 at BANKS = 6 (the 1.2 RTL, for the equivalence check; the layout keeps release 1.0's netlist plus the ECO) | 93,704 | r21; r18 `size` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.0% of lines, 98.1% of branches; 30 of 30 and 18 of 20 (a third draw, `--seed 3`) | 99.0%, 98.1%; 30 of 30 and 19 of 20 (`--seed 2`) | r19, r21; r18 |

## Closed and open

Closed in release 1.2: no request port accepts a transfer while its logic is
in reset, whatever the width of the `rst_n` pulse. After a pulse that the
synchroniser samples at one edge only, release 1.1 let a request transfer
into a port in its one cycle of reset, and lost it. The RTL gates
`req{p}_ready` with the port reset too, and the ECO of run r19 adds one
AND2 a port to the release 1.1 layout, moves nothing and keeps every
reserved-track case. The testbench's `core_reset` run and the synchroniser
delay bench (`make sync-delay`) fail on release 1.1's port. The Interface and
the integration notes drop the `rst_n` minimum width, and the Interface now
gives three cycles, not two, for a late APB answer after `presetn` falls,
with the `prdata` it shows.

The other ports give this answer to the same question. The APB side is reset
by its synchroniser's output itself, which also holds `pready` at 0, so no
APB access completes while the APB logic is in reset, for any `presetn`
pulse. `presetn` keeps its two-cycle minimum for another reason: after a
one-edge pulse whose synchroniser resolves a cycle late, a read in the first
cycle after the pulse can complete with the data of the abandoned read. A
core access during a core reset of any length is answered as aborted, and a
core reset shorter than a `pclk` cycle can pass without the APB side seeing
it, with later accesses completing normally.

Open: nothing in `signoff/pending`, which is empty.

Weaknesses found and not closed:

- The third draw of mutants (`--seed 3`) leaves two survivors in control
  logic: `u_apb.start` inverted as the load condition of `u_cdc.held_op` and
  of `u_cdc.held_data`. The held registers then load in every cycle but the
  start, and hold the same value when the core captures them as long as the
  master keeps the bus stable from the setup phase on, as APB requires. No
  test was found that shows them without breaking the protocol (run r19).
- A mutant that keeps a bank queue's head valid during a core reset
  survived the second draw (run r18). The head's valid bit drives only the
  bank's SRAM enable and the registers that mark what a read returns, which
  are held in reset at the same edges, so it adds SRAM reads that no lane,
  answer or error count follows. Release 1.2 allows one-cycle logic resets,
  which release 1.1 excluded, and the release 1.2 testbench with its pulse
  runs still does not catch it (a mutants run of the second draw, run r21).
- A first synchroniser stage that resolves so late that it loses a
  one-edge pulse is not modelled. The first request after a reset always
  meets invalid root pointers, so its walk ends at level 0. A mutant that
  drops the early reset from the ready term only lets a request transfer at
  the fourth edge after `rst_n` falls, which the Interface allows, so no
  test can see it.
- The synchroniser delay bench holds each first stage for exactly one more
  edge at every change. The quiet wait after an APB reset is also exercised
  with the core clock slowed by a quarter.
- Sign-off's rtl check rests 1,053 of its 67,386 compare points on random
  cycles rather than a proof (run r21), and the equivalence holds `scan_en`
  at 0.
- DRC runs on a sample of the die's 2,279 windows: 456 in run r15, 456 of
  another draw (`--seed 2`) in runs r17 and r18, 660 windows between those
  two, and 456 of a third draw (`--seed 3`) in run r21, 264 of them among
  run r18's, so the last two draws cover 648. The first draw's list was
  lost, so the count over all three is not known. The others were never
  checked. The SRAMs are black
  boxes in DRC and LVS, the kit has no LVS deck (metal and vias are traced
  to the cells' pins), the SRAMs' timing views are typical only, and one set
  of RC rules serves SS and FF (notes of runs r15 and r17).
- The timing models' clock-to-output arcs and clock insertion carry no
  derates; the hand-off constraints apply them, and the top must time the
  resets on the netlist (run r12).
- Releases 1.1 and 1.2 keep 2.1 ps of setup with the couplings to the top's
  wires counted twice on every net, and 1.8 ps with the M6 crossings counted
  twice too. The SRAM read paths of level 4, bank 0 and the output path to
  `scan_out[10]` set both (run r16).
- Setup with the tracks empty fell from +34.8 ps in release 1.0 to +19.5 ps
  in release 1.1, since that ECO added two buffers to each root chain and
  hold buffers to port paths (run r16), and to +18.4 ps in release 1.2,
  whose gate lies on the ports' credit paths (run r19).
- Release 1.0's and 1.1's testbenches come back in patched copies and still
  sign those releases off. Release 1.0's lacks what the second draw of
  mutants showed (run r17).

## Sign-off

Sign-off is the installed `signoff` command, configured in
`signoff/harare_lpm_1_2.toml` for release 1.2, `signoff/harare_lpm_eco.toml`
for release 1.1 and `signoff/harare_lpm.toml` for release 1.0, all with the
locked limits in `signoff/harare_lpm.limits.toml`. The release 1.2
configuration adds a `[frozen]` table whose start is the release 1.1 final
layout (ports, pins, pin order, outline and placement kept; the logic
changes) and goals of no cell moved or removed. It reads the RTL and
testbench in `rtl/` and `tb/`, and compares the routed netlist with the
synthesis of that RTL (`build/synth_1_2`). Only `SIGNOFF PASS` signs the
design off. What is not met stands in `signoff/pending` with its figure and
cause. The block is flat, so there is no hierarchy for flat timing to join.

The project's own checks cover what sign-off does not measure: the floorplan
and scan targets (`make check-floorplan`), the clock-trunk share, the
reserved-track count, the SLVT share and the port-register skew
(`make check-layout`, `make eco-check-layout`, `make eco-1.2-check-layout`),
the scan shift through every chain and the four-state reset check
(`make scan-shift`, `make eco-scan-shift`, `make eco-1.2-scan-shift`,
`make four-state`), the reset and crossing runs with every synchroniser a
cycle slow (`make sync-delay`), the cells and nets that an ECO changed
(`make eco-1.2-changes`), the timing with the top's wires on the reserved
tracks (`make reserved-coupling` for release 1.0,
`make eco-reserved-coupling` for 1.1 and `make eco-1.2-reserved-coupling`
for 1.2, the last two judging the case with the clock couplings counted
twice), and the hand-off constraints and timing models (`make check-views`
and its `eco-` and `eco-1.2-` forms). Each is seen to fail on a bad input in
`make test-checks`, `make test-views-checks`, `make sync-delay-bad` and the
CI step that runs them; `make eco-reserved-coupling
ECO_COUPLING_LAYOUT=build/flow` fails on the release 1.0 layout (run r16).

## Release 1.2

Release 1.2 is the port ready reset ECO, `eco/reset_ready.tcl`, run by
`make eco-1.2` on the final database of release 1.1, which `make eco` still
rebuilds unchanged. It follows each `req{p}_ready` port back to the gate
that forms the ready term and adds an AND2 of that term and the port reset
register's inverted output beside it, then places and routes the changes
with every cell of release 1.1 held, and repairs only if a limit or margin
broke (none did). The flow's final stage fills the result in
`build/eco_1_2`, and `make eco-1.2-changes` lists every cell and net that
differs from release 1.1 (run r19: 4 cells added, 8 nets rerouted).

`rtl/` and `tb/` hold release 1.2. Release 1.0's RTL, testbench and
`design.json` come back in `build/release_1_0` from the patches in
`eco/release_1_0`, which `eco/release_patches.sh` writes from the last
commit before release 1.2. Release 1.0's layout is synthesized from that
copy, and release 1.1's patched copies (`eco/release_1_1`,
`make eco-source`) start from it. Release 1.2's RTL is synthesized into
`build/synth_1_2` for the equivalence check (`make synth-1.2`,
`make eco-1.2-equiv`).

`make signoff` from a clean checkout of commit `cb6235d` rebuilt releases
1.0 and 1.1 to their final DEFs (SHA-1 `714eb58431d784c7f60c3216b23c8e7d10a59e25`
and `4227af241a35a588236c170b606caec91ba76f89`), applied the release 1.2
ECO, ran the project's scripts and the whole sign-off of release 1.2 with
the release bars and `--seed 3` (run r21, 1 h 33 min). Every reserved-track
case came out as in run r19. The figures it compared with were recorded by
`make signoff-record` on a clean build (run r20), since a release run does
not record. The clone had no locked copy of the limits beside it, so the
lock check stood not applicable there; run alone in the working checkout
(`--only lock`), it passed. Its last lines:

```
PASS  frozen       5 of 5 items passed, 481 s
PASS  slack        36 of 36 items passed, 841 s
PASS  mutants      2 of 2 items passed, 1703 s
PASS  ir           2 of 2 items passed, 2142 s
PASS  drc          3 of 3 items passed, 3486 s
PASS  goals        5 of 5 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS harare_lpm_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
```

`make signoff-1.1` and `make signoff-1.0` were not run whole again in this
release. Their configurations' design and bench checks pass on the restored
copies, and the clean builds of runs r20 and r21 rebuilt both releases'
final DEFs byte for byte.

`make eco-1.2-views` builds the hand-off views of release 1.2 into
`build/eco_1_2/views`, and `make eco-1.2-check-views` times them against
the netlist. The integration notes (`doc/integration.rst`) describe
release 1.2.

## Release 1.1

Release 1.1 is the clock coupling ECO, `eco/clock_coupling.tcl`, run by
`make eco` on the final database of release 1.0, which `make layout` still
rebuilds unchanged. It writes its own database in `build/eco`, where the
flow's final stage fills it and writes the netlist, parasitics and reports.
The ECO resizes clock drivers where they fit, adds buffers and reroutes nets,
and moves no cell of release 1.0 (run r16). Release 1.0 scripts and tests
that release 1.1 changes are patched in a copy from `eco/release_1_1/*.patch`
(`make eco-source`): the reserved-track check, which judges the clock case
and reports the crossing bound, the views script, which writes no quiet-span
list, the testbench, widened with a bank sweep run and three wider runs, and
`design.json`, which points the testbench at the copies.

`make signoff` from a clean checkout of commit `90bc1b7` (now
`make signoff-1.1`) rebuilt release 1.0, applied the ECO, built the release
1.1 views, ran the project's scripts
and the whole sign-off of release 1.1 with the release bars and
`--seed 2` (run r18, 2 h 48 min). The release 1.0 final DEF it rebuilt
was byte for byte the one of run r15, and every reserved-track case came out
as in run r16. The clone had no locked copy of the limits beside it, so the
lock check stood not applicable there; run alone in the working checkout
(`--only lock`), it passed. Its last lines:

```
PASS  frozen       6 of 6 items passed, 1066 s
PASS  slack        36 of 36 items passed, 1556 s
PASS  ir           2 of 2 items passed, 3556 s
PASS  mutants      2 of 2 items passed, 3686 s
PASS  drc          3 of 3 items passed, 6521 s
PASS  goals        5 of 5 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS harare_lpm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
```

The hand-off views of release 1.1 are built by `make eco-views` into
`build/eco/views` (GDS, LEF abstract, timing models at SS and FF, routed
netlist, both extractions, constraints for each mode and corner, reserved
tracks, scan chains), and `make eco-check-views` times them against the
netlist. Its final DEF has the SHA-1
`4227af241a35a588236c170b606caec91ba76f89` (run r19, built before the
change, and runs r20 and r21).

## Release 1.0

Release 1.0 is the layout and flow of commit `9523414` (the layout of commit
`8ad0059`, rebuilt unchanged). `make signoff-1.0` rebuilds it and runs its
whole sign-off alone; from a clean checkout it gave `SIGNOFF PASS` with 29
checks (run r15, 62 min), and a CI rehearsal built a final DEF byte for byte
equal to the one signed off. `make views` builds its views in `build/views`,
with the list of quiet spans that it asked of the top.

## Building and testing

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA and KLayout, the
ASAP7 platform in `$FLOW_HOME`, Verilator, which sign-off uses for the
testbench, and `patch`, with which the build restores the earlier releases'
sources in copies.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: release 1.2's function checks (lock, design, testbench, coverage, mutants) beside the layout of release 1.0 through GDS, the release 1.1 and 1.2 ECOs with their final reports, the early constraint check on the placed design, the floorplan and layout reports, the four-state, synchroniser delay and scan shift simulations (the last on release 1.2's netlist), each own check failing on its bad input, and the equivalence of release 1.2's routed netlist with its RTL |
| `make grade` | derives the grade's Liberty set from the installed kit into `build/grade/lib` |
| `make synth`, `make synth-1.2` | synthesizes release 1.0's RTL (from its restored copy) into `build/synth`, and release 1.2's into `build/synth_1_2`, at BANKS = 6 |
| `make flow` | floorplan, power grid, taps, scan swap, placement, scan stitching, repair |
| `make layout` | the flow, then clock trees, routing, the repair with the top's wires on the reserved tracks, final reports, GDS and picture: release 1.0 |
| `make views`, `make check-views` | release 1.0's hand-off views in `build/views`, and the check that times their constraints and models against the netlist |
| `make reserved-coupling` | times the release 1.0 layout with a wire on every reserved M7 track |
| `make eco` | the release 1.1 ECO on the release 1.0 layout, then the final stage, GDS, picture and layout reports in `build/eco` |
| `make eco-views`, `make eco-check-views`, `make eco-reserved-coupling` | release 1.1's views, their checks, and its timing with a wire on every reserved track |
| `make eco-1.2` | the release 1.2 ECO on the release 1.1 layout, then the final stage, GDS, picture, layout reports and the list of changes in `build/eco_1_2` |
| `make eco-1.2-views`, `make eco-1.2-check-views`, `make eco-1.2-reserved-coupling`, `make eco-1.2-scan-shift`, `make eco-1.2-equiv` | release 1.2's views and their checks, its reserved-track timing, scan shift and equivalence |
| `make sync-delay`, `make sync-delay-bad` | the reset and crossing runs with every synchroniser a cycle slow, on release 1.2 and (failing) on release 1.1's port |
| `make signoff` | rebuilds release 1.0, applies the release 1.1 and 1.2 ECOs, builds the 1.2 views, runs the project's scripts and the whole sign-off of release 1.2 with the release bars and `--seed 3`, recording its figures |
| `make signoff-record` | records release 1.2's main figures in `runs/signoff.csv`, in a sign-off run of its own on the same build, for `make signoff` to compare with |
| `make signoff-1.1`, `make signoff-1.0` | the same for release 1.1 (`--seed 2`) and for release 1.0 alone |

Make `build/` a link to a folder with room (about 12 GB) before you start.
A stage reruns only when the content of its inputs changes. On the 15-core
machine of runs r20 and r21, release 1.0 took about 8 minutes from an empty
`build/` to its final layout, the release 1.1 ECO 6 more and the release 1.2
ECO under a minute, and `make signoff` 1 h 33 min in all, 58 minutes of it
the sign-off itself (run r21, whose build shared the machine with a CI run).
A CI rehearsal of commit `63831de`, which runs the early check in the
background, passed all 16 steps in 1,233 s (21 minutes) alone in a clean
clone with an empty `HOME`; one of commit `cb6235d` took 25 minutes while
sharing the machine with run r21.
Run one whole sign-off at a time: two beside other work ran the machine's
47 GB out.

Only `make signoff` runs the whole sign-off, the views and their checks, and
the reserved-track timing; CI runs the rest.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, formats and ordering rules, for verification and software.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review table and how each case is covered.
- `runs/index.rst`: the runs that decided something, with their records.

## RTL freeze

The RTL is frozen at commit `51b1467`: BANKS = 6, 93,734 synthesized cells
(21,886 flops, 30 SRAM macros), and 56.2% utilization of the
527.04 x 423.36 um outline as measured by `make check-floorplan` on its
placement.
