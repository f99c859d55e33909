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

**Status: release 2.0 is signed off.** Release 2.0 gates the clocks of
the 30 SRAMs and of the register groups that load rarely, with the
function, outline, pins and reserved tracks of release 1.2. `make signoff`
from a clean checkout of commit `a3ac27b` rebuilt it, ran the project's
scripts and the whole sign-off with the release bars and `--seed 4`, and
gave `SIGNOFF PASS` with 30 checks (run r30). On the `workload` run's traffic window it
draws 108.5 mW against release 1.2's 172.2 mW, 63.0%, under the goal of
three quarters. The whole-run power was not measured on this layout.
Every reserved-track case is met (run r28). `make signoff-1.2` rebuilds
and signs release 1.2 off as run r21 did, and `make signoff-1.1` and
`make signoff-1.0` the earlier releases.

## Targets and results

Release 2.0 figures come from its layout (`make layout-2.0` and `make
reserved-coupling-2.0`, run r28) and from `make signoff` run on a clean
checkout, which rebuilt that layout (run r30). Release 1.2
figures come from its sign-off (run r21) and its window power (run r22).
"Flow" figures are the layout flow's own timing on extracted wires.

| Target | Limit | Release 2.0 | Release 1.2 | Runs (2.0; 1.2) |
| --- | --- | --- | --- | --- |
| Power at TT, traffic window of `workload` | at most 129.1 mW (three quarters of 1.2) | 108.5 mW: macros 57.2, clock 13.3, sequential 17.6, combinational 20.4 | 172.2 mW: macros 97.8, clock 19.1, sequential 33.8, combinational 21.5 | r30; r22 |
| Power at TT, whole `workload` run | reported | not measured on this layout; 48.9 mW on an earlier layout of release 2.0 | 152.9 mW | r25; r20, r22 |
| SRAM duty, window (whole run) | reported | 0.563 (0.131), 1.91 mW a macro in the window | the same duty, every macro clocked: 3.26 mW a macro | `make activity`, r30; r22 |
| Static IR drop, worst rail, window power | <= 3% | 0.53% (3.7 mV) | 1.08% (7.5 mV) | r30; r22 |
| Setup at SS, every mode | slack >= 0 | +44.6 ps (sign-off); +25.4 ps (flow) | +18.4 ps (sign-off) | r30, r28; r21 |
| Hold at FF, every mode | slack >= 0 | +12.8 ps (sign-off); +13.7 ps (flow) | +12.8 ps (sign-off) | r30, r28; r21 |
| Slew, capacitance, fanout | within limits | pass | pass | r30; r21 |
| Timing with the top's wires on every reserved M7 track | slews, setup and hold met in every case | met: setup +26.2 ps, hold +10.2 ps with the clock couplings twice, +23.8 ps and +10.7 ps with the crossings twice too, other cases setup +34.7 ps at worst; no pin over its limit | met: setup +2.1 ps, hold +5.8 ps | `make reserved-coupling-2.0` r28; r19 |
| Outline, ports, pins, pin order, supply pins | release 1.2's | equal: 411 signal pins and the supply pins compared with release 1.2's final DEF and abstract; `frozen` passes | | r28, r30 |
| Clock-trunk wire on M6 and M7 | >= 90% | 91.6% | 96.9% | `make layout-2.0` r28; r19 |
| Block shapes on reserved M7 tracks | 0 | 0 in the routed DEF and the abstract | 0 in the DEF and the abstract | r28; r19 |
| SLVT cells | <= 25% | 0% | 0% | r28; r19 |
| Port registers from the mean clock arrival | <= 30 ps | 21.4 ps | 8.4 ps | r28; r19 |
| Router violations | 0 | 0 | 0 | r28; r21 |
| Full-depth latency, sustained lookups | <= 25 cycles; >= 3200 | 22 cycles; 3400 | 22; 3393 | r30; r21 |
| Synthesized cells | about 80,000 | 84,425 (660 clock gates, 21,882 flops) | 93,897 | r30; r21 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass at `--seed 4`: 99.0% lines, 98.1% branches, 26 of 30 and 20 of 20 | pass at `--seed 3` | r30; r21 |
| DRC, LVS, whole sign-off | SIGNOFF PASS | DRC pass in the 456 windows of the fourth draw, LVS pass; SIGNOFF PASS, 30 checks, release bars, `make signoff` from a clean checkout | SIGNOFF PASS, 29 checks, release bars | r30; r21 |

## Closed and open

Closed for release 2.0: the measurement of release 1.2 on the traffic
window (run r22), the power plan and its review (the specification's
section Power, the design review's rows P1 to P5 and Q1 to Q5), the RTL
with the testbench passing on it, coverage and mutants at `--seed 4`, the
clock gating testbench, equivalence of release 2.0's netlists with its RTL,
the ready return with its test in the `mixed` run, a layout inside release
1.2's outline with its pins that meets every reserved-track case (run r28),
its views with their checks and the abstract's pins equal to release 1.2's,
the rebuild of releases 1.0 to 1.2 to their recorded DEF hashes, and
`make signoff` from a clean checkout, which gave `SIGNOFF PASS` with 30
checks, 108.5 mW on the window and a final DEF equal to run r28's (run r30).

Open: nothing stands in `signoff/pending`. The weaknesses below are known and not closed.

Release 1.2, signed off by run r21, closed this: no request port accepts
a transfer while its logic is in reset, whatever the width of the `rst_n`
pulse (see Release 1.2).

Weaknesses found and not closed:

- Releases 1.0 to 1.2 took their IR drop at the whole-run power, which is
  mostly idle. Release 1.2's drop on the traffic window is 1.08% (7.53 mV),
  no higher than on the whole run, since the macros set it (run r22).
- The fourth draw of mutants (`--seed 4`) on release 2.0 leaves four
  survivors of the testbench, none in the gating (run r30). The outcome
  testbench (`make outcome`, in CI) catches two of them: `parity_error`
  stuck at 1 in the flip logic of the ECC decoder of level 4 banks 3 and 5,
  which a table read of an entry with two data bits flipped shows as a
  changed word. `make outcome-bad` applies each to a copy of the RTL and
  sees the bench fail. The other two were not caught. `hit` stuck at 1 in
  the next hop mask of level 2 bank 5 passes the entry's next hop field on
  a walk that ends with status 1, 2 or 3, but the reorder buffer returns a
  next hop only with status 0, so the mask is redundant and the ports never
  show it; the outcome bench's walks at that bank with nonzero next hop
  fields saw 0 on the mutant. `exec_done` stuck at 1 as the load condition
  of the crossing's answer outcome loads it in every cycle, but the value
  loaded holds from the end of an operation until the APB side has taken
  it, except perhaps after a one-edge APB reset pulse, which the Interface
  excludes; the bench's sweeps of core and APB resets across
  table reads passed on it. Both rest on reasoning and simulation, not on
  a proof.
- With the SRAM clock gated, the macro is not clocked in idle cycles and
  its output keeps the last read's data, where the project's model drove X
  after any clocked edge without a read. A capture in the wrong cycle would
  now take old data rather than X, so simulation shows such a fault less
  readily.
- The SRAM gate drives its 25 fF macro pin at 43 to 45 ps against the
  45 ps limit, in the largest gate there is, so the margin on those 30
  pins is under 2 ps.
- The clock coupling repair moves the SRAM chains' upper risers and a few
  clock nets below M7. The trunk share is 91.6% (run r28), where release
  1.2 had 96.9%. Closure of the layout rests on where the SRAM chains
  start: with two chains a level higher than the rest, the layouts of this
  RTL missed setup by up to 64.7 ps and the trunk share by up to
  1.3 points (run r28).
- The ready check at the end of the `mixed` run covers one pattern: ports
  held by full reorder buffers that meet only in one level-4 bank, at
  `BANKS` = 6, with each port's results about four cycles apart. The
  level-0 queue side of the ready rule cannot be seen at the ports and is
  not checked, and the other runs check only that `req_ready` is 0 with 32
  lookups outstanding.
- The sign-off bench's `workload` run measures 3400 lookups per 1000
  cycles, and the project's own build of the same run (`tb/run_bench.sh`)
  3387, with the same window. The cause of the difference was not looked
  into.
- The equivalence tool cannot compare release 2.0 with release 1.2 at the
  ports, since it compares the SRAMs at their pins. The testbench and the
  clock gating testbench stand in.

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
  lost, so the count over all three is not known. On release 2.0's first
  layout, sign-off drew 456 windows at `--seed 4` (runs r25 and r26) and the
  drc check alone 456 more at each of `--seed 5` to `--seed 8` (run r27),
  1,008 windows in all. On the present layout only the 456 windows of
  `--seed 4` were drawn (run r30). The others were never checked. The SRAMs are black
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
`signoff/harare_lpm_2_0.toml` for release 2.0, `signoff/harare_lpm_1_2.toml`
for release 1.2, `signoff/harare_lpm_eco.toml` for release 1.1 and
`signoff/harare_lpm.toml` for release 1.0, all with the locked limits in
`signoff/harare_lpm.limits.toml`. The release 2.0 configuration reads the RTL
and the testbench in `rtl/` and `tb/`, takes power and IR drop on the
`workload` run's traffic window (15,444.5 to 18,922.5 ns), sets the goal of
129.1 mW, and freezes the ports, pins, pin order and outline of release 1.2's
final DEF. Release 1.2's configuration reads its restored copy in
`build/release_1_2`. Only `SIGNOFF PASS` signs the design off. What is not
met stands in `signoff/pending` with its figure and cause. The block is flat,
so there is no hierarchy for flat timing to join.

The project's own checks cover what sign-off does not measure: the floorplan
and scan targets (`make check-floorplan`, `make check-floorplan-2.0`), the
clock-trunk share, the reserved-track count, the SLVT share and the
port-register skew (the layout reports that `make layout-2.0` and the older
releases' targets run), the scan shift through every chain and the
four-state reset check (`make scan-shift-2.0` and the older releases'
forms, `make four-state`), the reset and crossing runs with every
synchroniser a cycle slow (`make sync-delay`), the clock gating testbench
(`make gating`), the walk and table read outcomes with errors injected in
every bank (`make outcome`), the activity count (`make activity`), the power window
against the run (`make power-window-2.0`), the abstract's pins against
release 1.2's (`make abstract-pins-2.0`), the released final DEFs against
their hashes (`make release-hashes`), the cells and nets that an ECO changed
(`make eco-1.2-changes`), the timing with the top's wires on the reserved
tracks (`make reserved-coupling-2.0` and the older releases' forms, which
judge the case with the clock couplings counted twice), and the hand-off
constraints and timing models (`make check-views-2.0` and the older forms).
Each is seen to fail on a bad input in `make test-checks`, `make
test-views-checks`, `make sync-delay-bad`, `make gating-bad`, `make outcome-bad`, `make
activity-bad`, `make power-window-bad` and the CI step that runs them.

## Release 2.0

Release 2.0 cuts power by clock gating, with the function, grade, clock,
outline, pins, pin order, supply pins and reserved tracks of release 1.2.
It is a new implementation of changed RTL, not an ECO.

- **SRAM clocks.** Each bank clocks its macro through its own gate
  (`u_sram_gate`), enabled by the bank queue's registered `head_valid`,
  the signal the macro samples as its enable, so the macro clock toggles
  only in cycles with a read or a write. In the layout the gate is the
  macro's leaf clock driver, an LVT `ICGx8DC` against the macro's halo
  beside its clock pin, fed by a channel chain of a mouth buffer and two
  `BUFx24` repeaters that starts a tree level higher than release 1.2's,
  at the depth that most chains reach, on the net there nearest the mouth.
- **Register groups.** 536 gates replace the hold multiplexers of the lane
  queue spare entries (two gates an entry above 40 bits), the reorder
  buffer's next hop and status by slot, the bypass stages and the level 0
  to 3 bank access contexts, which now load only with an access. Valid
  bits, pointers, counters, the lane queue heads, the level 4 context, the
  reorder buffer tags and the port registers stay on the free-running
  clock. Synthesis keeps the 660 instantiated gates and adds none.
- **Measured first.** Release 1.2 draws 172.2 mW on the workload run's
  traffic window (cycles 17762 to 21762, 15,444.5 to 18,922.5 ns) and
  152.9 mW on the whole run, with an SRAM duty of 0.560 in the window and
  0.130 over the run (run r22). The specification's section Power derives
  the expected cut by group, and the design review's rows P1 to P5 and Q1
  to Q5 give its faults and their tests.
- **Layout.** `make layout-2.0` runs the flow's scripts on release 2.0's
  netlist in `build/flow_2_0`, with release 1.2's floorplan and with its pins
  copied from `flow/release_1_2_pins.txt` (listed from release 1.2's final
  DEF by `flow/pins_from_def.py`), then release 1.1's clock coupling repair
  and the flow's reserved-track repair once more, with the clock couplings
  counted twice, in `build/release_2_0` (runs r23 and r28).
- **Ready return.** Each port counts a freed reorder buffer slot from the
  result valid register, so `req{p}_ready` is 1 again at the edge after a
  result leaves a full reorder buffer, as the Interface's Requests rule
  asks. The level-0 and inter-level credits return two cycles after use,
  as the specification states. The `mixed` run ends with all four ports
  held by full reorder buffers and checks `req_ready` at the edge after
  every result that frees a slot (491 slots a port). The sign-off bench
  measures 3400 lookups per 1000 cycles.
- **Tests.** The testbench of release 1.2, with the ready check added,
  passes with coverage and mutants at `--seed 4`. `make gating` runs the
  clock gating testbench, which checks every gated clock in every cycle
  against release 1.2's load condition and the value loaded, in five runs
  of the testbench, and `make gating-bad` shows it failing on a free-running SRAM
  clock. `make activity` counts the SRAM duty and every group's enable duty.
  `make power-window-2.0` holds the configuration's power window to the
  run's printed cycles. `make abstract-pins-2.0` compares the abstract's
  pins and supply pins with release 1.2's. `make outcome` runs walks that
  end with every status in every level and bank, and table reads with
  every single and double codeword flip, and `make outcome-bad` shows it
  failing on the two decoder survivors of the mutant draw.
- **Equivalence.** Each netlist of release 2.0 is proved equal to its RTL.
  The equivalence tool cannot compare release 2.0 with release 1.2 at the
  ports, since it compares the SRAMs at their pins, whose clock is gated by
  design ([tools/README.rst](tools/README.rst)). The testbench and the
  clock gating testbench stand in.

`make signoff` ran on a clean clone of commit `a3ac27b` with `build/`
empty and an empty `HOME` (run r30, 4 h 49 min, 2 h 4 min of it the sign-off). It rebuilt release 2.0's
layout, whose final DEF has the SHA-1 `b7733abe813186406e52335247ae4a2c609a7aca`, the same as
the layout of run r28, and
releases 1.0 to 1.2 to their recorded hashes, ran the project's scripts and
then `signoff run signoff/harare_lpm_2_0.toml -j 8 --release --seed 4`. It
compared with the figures in `runs/signoff.csv`, which a record run
with `make signoff-record`'s checks wrote on the same layout in the working
checkout (run r29). Its last lines:

```
PASS  frozen       4 of 4 items passed, 845 s
PASS  mutants      2 of 2 items passed, 994 s
PASS  lvs          7 of 7 items passed, 1512 s
PASS  slack        36 of 36 items passed, 2344 s
PASS  power        4 of 4 items passed, 3124 s
PASS  ir           2 of 2 items passed, 4668 s
PASS  routing      6 of 6 items passed, 6415 s
PASS  drc          3 of 3 items passed, 7452 s
PASS  goals        4 of 4 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS harare_lpm_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The lock check ran beside the locked copy of the limits and passed. The
project's scripts that it ran all passed: the floorplan, four-state,
synchroniser delay, clock gating, activity, power window, scan shift,
reserved-track, views and abstract pin checks, and the release hashes.

Releases 1.0 to 1.2 stay buildable: `eco/release_1_2` patches give release
1.2's RTL back in `build/release_1_2`, and `eco/release_1_0` takes that copy
on to release 1.0, whose layout `make layout` rebuilds. `make release-hashes`
holds their final DEFs to the recorded SHA-1s
(`eco/release_def_hashes.sha1`). `make signoff-1.2`, `make signoff-1.1` and
`make signoff-1.0` keep their recipes.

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
| `make ci` | the test command: release 2.0's function checks (lock, design, testbench, coverage, mutants at `--seed 4`) beside its synthesis and layout through GDS, the clock coupling and reserved-track repairs with their final reports, the early constraint check on the placed design, the floorplan and layout reports, the four-state, synchroniser delay, clock gating, outcome, activity and scan shift simulations, the power window check, each own check failing on its bad input, and the equivalence of the routed netlist with the RTL |
| `make grade` | derives the grade's Liberty set from the installed kit into `build/grade/lib` |
| `make synth-2.0`, `make synth-1.2`, `make synth` | synthesizes release 2.0's RTL into `build/synth_2_0`, and releases 1.2 and 1.0 from their restored copies into `build/synth_1_2` and `build/synth`, at BANKS = 6 |
| `make layout-2.0` | release 2.0's layout in `build/flow_2_0` with release 1.2's pins, then the clock coupling repair, the reserved-track repair with the clock couplings counted twice, the final stage, GDS, picture and layout reports in `build/release_2_0` |
| `make views-2.0`, `make check-views-2.0`, `make reserved-coupling-2.0`, `make scan-shift-2.0`, `make equiv-2.0`, `make abstract-pins-2.0` | release 2.0's views and their checks, its reserved-track timing, scan shift, equivalence and the abstract's pins against release 1.2's |
| `make gating`, `make outcome`, `make activity`, `make power-window-2.0` | the clock gating testbench, the outcome testbench (walk results and table reads with injected errors in every level and bank), the SRAM and group duty count, and the power window against the run |
| `make layout` | the flow on release 1.0's netlist through GDS: release 1.0 |
| `make eco`, `make eco-1.2` | the release 1.1 ECO on the release 1.0 layout in `build/eco`, and the release 1.2 ECO on that in `build/eco_1_2` |
| `make views`, `make eco-views`, `make eco-1.2-views` and their `check-views` forms | the older releases' hand-off views and their checks |
| `make release-hashes` | rebuilds releases 1.0 to 1.2 and holds their final DEFs to the recorded SHA-1s |
| `make signoff` | builds release 2.0, its views and release 1.2's, runs the project's scripts and the whole sign-off of release 2.0 with the release bars and `--seed 4` |
| `make signoff-record` | records release 2.0's main figures in `runs/signoff.csv`, in a sign-off run of its own on the same build, for `make signoff` to compare with |
| `make signoff-1.2`, `make signoff-record-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for release 1.2 (`--seed 3`), release 1.1 (`--seed 2`) and release 1.0 |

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
A CI rehearsal of commit `77edbec`, which builds release 2.0 alone, passed
all 16 steps in 1,751 s (29 minutes) in a clean clone with an empty `HOME`
while sharing the machine with a whole sign-off (run r25), and one of
commit `a5186e7`, which adds the outcome testbench, passed all 17 steps in
1,648 s (27 minutes) while sharing it with the record run of run r26.
From an empty `build/`, alone on the machine, `make signoff` took 4 h 49 min:
2 h 45 min to build releases 2.0 and 1.0 to 1.2 with their views and run the
project's scripts, and 2 h 4 min for the sign-off itself (run r30).
Run one whole sign-off at a time: two beside other work ran the machine's
47 GB out.

Only `make signoff` runs the whole sign-off, release 2.0's views and their
checks, the abstract's pin comparison, the reserved-track timing and the
rebuild of releases 1.0 to 1.2 with their hashes; CI runs the rest on release
2.0 alone.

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
