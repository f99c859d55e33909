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

**Status: release 1.1 signed off.** Release 1.1 is an ECO on the signed-off
release 1.0 layout that lets the top switch its nets on every reserved M7
track, beside the block's clock wires too, where release 1.0 asked the top to
keep them quiet there. `make signoff` rebuilds release 1.0 from a clean
checkout, applies the ECO and signs release 1.1 off (run r18);
`make signoff-1.0` signs release 1.0 off alone (last signed off by run r15,
`SIGNOFF PASS`, under the same recipe's earlier name `make signoff`).

## Targets and results

Release 1.1 figures come from the ECO's layout (`make eco`, run r16) and its
sign-off (run r18, `make signoff` from a clean checkout of commit
`90bc1b7`). Release 1.0 figures are from run r15 (commit `9523414`, RTL
frozen at `51b1467`). "Flow" figures are the layout flow's own timing on
extracted wires.

| Target | Limit | Release 1.1 | Release 1.0 | Runs (1.1; 1.0) |
| --- | --- | --- | --- | --- |
| Setup at SS, 869.5 ps, every mode | slack >= 0 | +19.5 ps (sign-off); +11.9 ps (flow) | +34.8 ps (sign-off); +27.7 ps (flow) | r18; r15 |
| Hold at FF, every mode | slack >= 0 | +12.8 ps (sign-off); +13.0 ps (flow) | +11.7 ps (sign-off); +12.7 ps (flow) | r18; r15 |
| Slew, capacitance, fanout | within limits | pass | pass | r18; r15 `electrical` |
| Timing with the top's wires on every reserved M7 track, couplings twice on every net | slews, setup and hold met | met: setup +2.1 ps, hold +5.8 ps, no pin over its limit | missed: setup -2.5 ps, hold -1.7 ps, 43 pins over (the top kept 1,372 spans quiet) | `make eco-reserved-coupling` r16, r18 |
| The same with M6 crossings of the top's wires twice too (bound) | reported | met: setup +1.8 ps, hold +6.3 ps, no pin over | not met (as above) | r16 |
| Other reserved-track cases (empty, once, twice on signals, not counted) | slews, setup and hold met | met, setup +10.6 ps at worst, hold +10.5 ps | met, setup +6.2 ps, hold +8.3 ps | `make eco-reserved-coupling` r16; r15 |
| Cells of release 1.0 moved or removed by the ECO | 0 | 0 moved, 0 removed (35 resized, 1,285 added) | - | r18 `frozen`, `goals` |
| Full-depth latency without conflicts | <= 25 cycles | 22 cycles | 22 cycles | r18; r15 `goals` |
| Sustained lookups, even placement | >= 3200 per 1000 cycles at BANKS = 6 | 3393 | 3393 | r18; r15 `goals` |
| Die area on the frozen outline | <= 223,128 um2 | 223,128 um2 (527.04 x 423.36 um) | the same | r18; r15 `goals` |
| Static IR drop per rail | <= 3% | 1.04% VDD, 1.08% VSS | 1.04% VDD, 1.08% VSS | r18; r15 `ir` |
| Block power at TT, workload activity | none | 152.9 mW | 152.8 mW | r18; r15 `power` |
| Clock-trunk wire on M6 and M7 | >= 90% | 96.9% | 98.2% | `make eco-check-layout`, r18; r15 |
| Block shapes on reserved M7 tracks | 0 | 0 in the routed DEF and in the LEF abstract | 0 and 0 | `make eco-check-layout`, `make eco-views` r18; r15 |
| SLVT cells | <= 25% | 0% | 0% | `make eco-check-layout`; r15 |
| Port registers from the mean clock arrival | <= 30 ps | 8.4 ps | 10.5 ps | `make eco-check-layout`; r15 |
| Utilization at RTL freeze, shape | 56%, about 5:4 | unchanged (placement frozen) | 56.2%, 527.04 x 423.36 um (1.245) | `make check-floorplan` r18; r15 |
| Router violations | 0 | 0 | 0 | final stage |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | DRC: pass in the 456 windows of another draw (180,312 markers in 12 stock rules, not judged); LVS: pass | DRC: pass in 456 windows; LVS: pass | r18; r15 `drc`, `lvs` |
| Hand-off constraints against the block's own | port slacks within a few ps | within 0.6 ps in both modes at SS and FF | within 0.35 ps | `make eco-check-views` r16; r15 |
| Synthesized cells | about 80,000 | 93,704 at BANKS = 6 (synthesis unchanged) | 93,704 | r18; r15 `size` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.0% of lines, 98.1% of branches; 30 of 30 and 19 of 20 (another draw of mutants, `--seed 2`) | 99.0% of lines, 98.1% of branches; 30 of 30 and 19 of 20 | r18; r15 |

## Closed and open

Closed in release 1.1: the top may switch its nets on every reserved M7
track. Release 1.0 failed the case with the couplings counted twice on its
clock nets (setup -2.5 ps, hold -1.7 ps, 43 pins over their slew limits), so
the top had to keep 1,372 spans beside the block's M7 clock wires quiet. The
ECO of run r16 meets that case and every other one, and the check that judges
it (`make eco-reserved-coupling`) fails on the release 1.0 layout. The block
wires on M6 that cross the top's wires, which every case counts once as
ground, were counted twice in one more case, which is met too (+1.8 ps). The
integration notes no longer list quiet spans. The release 1.1 testbench,
widened against the second draw of mutants, catches 30 of 30 and 19 of 20 of
it.

Open: nothing in `signoff/pending`, which is empty.

Weaknesses found and not closed:

- A mutant that keeps a bank queue's head valid during a core reset
  survives, and nothing at the ports can show it. The head's valid bit
  drives only the bank's SRAM enable and the registers that mark what a read
  returns, and those are held in reset at the same edges. At the first reset
  edge the head takes the entry granted just before, and the SRAM carries it
  out while the marks are in reset, so no walk, answer or error count
  follows. A table write among them is written whole, and its access ends
  as aborted, which the specification lets be written or not. Later reset
  edges and the first cycle after the reset read index 0 with no lane and no
  operation behind the read, and every later use of the read register comes
  with a read of its own. Only a logic reset of one cycle, from an `rst_n`
  pulse below the three-cycle minimum, would let the granted walk leave the
  bank.
- A one-edge `rst_n` pulse could let a request transfer while the port logic
  is in reset. The specification excludes it with a minimum reset width of
  three `clk` cycles, which the integration notes pass on to the top's reset
  generator, and the RTL, frozen before it was found, is unchanged.
- A late APB response after `presetn` falls is checked for its length, its
  timing and its `pslverr`, but not for its `prdata`, which follows `pwrite`
  once the master has let go of the bus. If the APB reset synchroniser takes
  a metastable extra cycle, an answer from just before the fall shows for
  three cycles, one more than the specification states. The simulator never
  takes that cycle.
- The quiet wait after an APB reset is exercised only with the core clock
  slowed by a quarter, standing in for a synchroniser's metastable extra
  cycle.
- Sign-off's rtl check rests 1,054 of its 67,386 compare points on random
  cycles rather than a proof, and the equivalence holds `scan_en` at 0.
- DRC runs on a sample of the die's 2,279 windows: 456 in run r15 and
  456 of another draw (`--seed 2`, 252 of them the same) in runs r17 and
  r18, 660 windows between them;
  the others were never checked. The SRAMs are black boxes in DRC and LVS,
  the kit has no LVS deck (metal and vias are traced to the cells' pins), the
  SRAMs' timing views are typical only, and one set of RC rules serves SS and
  FF (notes of runs r15 and r17).
- The timing models' clock-to-output arcs and clock insertion carry no
  derates; the hand-off constraints apply them, and the top must time the
  resets on the netlist (run r12).
- Release 1.1 keeps 2.1 ps of setup with the couplings to the top's wires
  counted twice on every net, and 1.8 ps with the M6 crossings counted twice
  too. The SRAM read paths of level 4, bank 0 and the output path to
  `scan_out[10]` set both, and the output path's budget moves by several ps
  with the register that the constraints take as reference (run r16).
- Setup with the tracks empty fell from +34.8 ps in release 1.0 to
  +19.5 ps in sign-off, since the ECO added two buffers to each root chain
  and hold buffers to port paths (run r16).
- Release 1.1's sign-off drew other mutants (`--seed 2`) than release 1.0's.
  That draw left five survivors in the whole design and three in control
  logic on the release 1.0 testbench (run r17), so release 1.1 signs off with
  a widened testbench in a patched copy. One survivor is left, a bank queue's
  head held valid while the queue is empty, which only adds SRAM reads of
  index 0 that no lane or operation follows. The release 1.0 testbench, which
  still signs release 1.0 off, lacks what the draw showed: it never asks for
  `pslverr` on an access that a core reset cuts off, times no walk after a
  bank conflict, corrects one single-bit ECC position a bank, and sees high
  next-hop bits and no-route leaves in some banks only by chance.

## Sign-off

Sign-off is the installed `signoff` command, configured in
`signoff/harare_lpm_eco.toml` for release 1.1 and `signoff/harare_lpm.toml`
for release 1.0, both with the locked limits in
`signoff/harare_lpm.limits.toml`. The release 1.1 configuration adds a
`[frozen]` table whose start is the release 1.0 final layout (logic, ports,
pins, pin order, outline and placement kept) and goals of no cell moved or
removed. It reads the testbench and `design.json` from patched copies (see
Release 1.1). Only `SIGNOFF PASS` signs the design off. What is not met
stands in `signoff/pending` with its figure and cause. The block is flat, so
there is no hierarchy for flat timing to join.

The project's own checks cover what sign-off does not measure: the floorplan
and scan targets (`make check-floorplan`), the clock-trunk share, the
reserved-track count, the SLVT share and the port-register skew
(`make check-layout`, `make eco-check-layout`), the scan shift through every
chain and the four-state reset check (`make scan-shift`,
`make eco-scan-shift`, `make four-state`), the timing with the top's wires on
the reserved tracks (`make reserved-coupling` for release 1.0,
`make eco-reserved-coupling` for 1.1, which also judges the case with the
clock couplings counted twice), and the hand-off constraints and timing
models (`make check-views`, `make eco-check-views`). Each is seen to fail on
a bad input in `make test-checks`, `make test-views-checks` and the CI step
that runs them; `make eco-reserved-coupling ECO_COUPLING_LAYOUT=build/flow`
fails on the release 1.0 layout (run r16).

## Release 1.1

Release 1.1 is the clock coupling ECO, `eco/clock_coupling.tcl`, run by
`make eco` on the final database of release 1.0, which `make layout` still
rebuilds unchanged. It writes its own database in `build/eco`, where the
flow's final stage fills it and writes the netlist, parasitics and reports.
The ECO resizes clock drivers where they fit, adds buffers and reroutes nets,
and moves no cell of release 1.0 (run r16). Release 1.0 scripts and tests
that release 1.1 changes are patched in a copy from `eco/*.patch`
(`make eco-source`): the reserved-track check, which judges the clock case
and reports the crossing bound, the views script, which writes no quiet-span
list, the testbench, widened with a bank sweep run and three wider runs, and
`design.json`, which points the testbench at the copies.

`make signoff` from a clean checkout of commit `90bc1b7` rebuilt release
1.0, applied the ECO, built the release 1.1 views, ran the project's scripts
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
netlist. The integration notes (`doc/integration.rst`) describe release 1.1.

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
testbench, and `patch`, with which `make signoff` patches the release 1.1
copies.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks (lock, design, testbench, coverage, mutants) beside the layout through GDS, the release 1.1 ECO and its layout reports, the early constraint check on the placed design, the floorplan and layout reports, the four-state and scan shift simulations, each own check failing on its bad input, and the equivalence of the routed netlist with the RTL |
| `make grade` | derives the grade's Liberty set from the installed kit into `build/grade/lib` |
| `make synth` | synthesizes at BANKS = 6 into `build/synth/harare_lpm.v` |
| `make flow` | floorplan, power grid, taps, scan swap, placement, scan stitching, repair |
| `make layout` | the flow, then clock trees, routing, the repair with the top's wires on the reserved tracks, final reports, GDS and picture |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, timing models at SS and FF, routed netlist, parasitics, constraints for each mode and corner, reserved and quiet tracks, scan chains |
| `make check-views` | times the hand-off constraints against the block's own, and the timing models' arcs against the netlist (about 30 minutes) |
| `make reserved-coupling` | times the release 1.0 layout with a wire on every reserved M7 track |
| `make eco` | the release 1.1 ECO on the release 1.0 layout, then the final stage, GDS, picture and layout reports in `build/eco` |
| `make eco-views`, `make eco-check-views` | the release 1.1 views in `build/eco/views`, and their checks |
| `make eco-reserved-coupling` | times the release 1.1 layout with a wire on every reserved M7 track, the clock case judged and the crossing bound reported |
| `make signoff` | rebuilds release 1.0, applies the ECO, builds the 1.1 views, runs the project's scripts and the whole sign-off of release 1.1 with the release bars |
| `make signoff-1.0` | rebuilds release 1.0 and its views, runs its scripts and its whole sign-off alone |

Make `build/` a link to a folder with room (about 10 GB) before you start.
A stage reruns only when the content of its inputs changes. On 15-core
machines (runs r15 to r18), release 1.0 took about 20 minutes from an empty
`build/` to its final layout, the ECO about 10 more, and `make signoff`
2 h 48 min in all, 1 h 49 min of it the sign-off itself (run r18, whose
first 42 minutes shared the machine with a CI run); `make signoff-1.0` took
62 minutes in run r15. Run one whole sign-off at a time: two beside other
work ran the machine's 47 GB out.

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
