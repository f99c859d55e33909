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

**Status: signed off.** `make signoff`, run from a clean checkout of commit
`9523414` with `build/` empty, rebuilt every stage and gave `SIGNOFF PASS`
with the release bars: 29 checks passed, DRC and LVS among them, and nothing
stands open in the pending list (run r15). The project's own scripts passed
in the same run. The layout is the one of commit `8ad0059`, rebuilt with the
same figures.

## Targets and results

Layout figures come from the layout that `make layout` rebuilds at commit
`9523414` (RTL frozen at `51b1467`; the same layout as commit `8ad0059`).
"Flow" figures are the layout flow's own timing on extracted wires.
Sign-off figures are from run r15, `make signoff` from a clean checkout.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 869.5 ps, every mode | slack >= 0 | +34.8 ps (sign-off, functional); +27.7 ps (flow) | r15 |
| Hold at FF, every mode | slack >= 0 | +11.7 ps (sign-off); +12.7 ps (flow) | r15 |
| Slew, capacitance, fanout | within limits | pass (worst clock pin now buffered, r11) | r15 `electrical` |
| Full-depth latency without conflicts | <= 25 cycles | 22 cycles | r15 `goals` |
| Sustained lookups, even placement | >= 3200 per 1000 cycles at BANKS = 6 | 3393 | r15 `goals` |
| Die area on the frozen outline | <= 223,128 um2 | 223,128 um2 (527.04 x 423.36 um) | r15 `goals` |
| Static IR drop per rail | <= 3% | 1.04% VDD, 1.08% VSS | r15 `ir` |
| Block power at TT, workload activity | none | 152.8 mW | r15 `power` |
| Clock-trunk wire on M6 and M7 | >= 90% | 98.2% (clk), 99.2% (pclk) | `make check-layout`, r15 |
| Block shapes on reserved M7 tracks | 0 | 0 in the routed DEF, 0 in the LEF abstract | `make check-layout` r15, `make views` r12 |
| SLVT cells | <= 25% | 0% | `make check-layout`, r15 |
| Port registers from the mean clock arrival | <= 30 ps | 10.5 ps at SS, 7.5 ps at FF | `make check-layout`, r15 |
| Utilization at RTL freeze, shape | 56%, about 5:4 | 56.2%, 527.04 x 423.36 um (1.245) | `make check-floorplan`, r15 |
| Pin sides and layers, macro orientation, routing layers | as planned | pass | `make check-floorplan`, r15 |
| Router violations | 0 | 0 | final stage, r15 |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | DRC: pass, no class beyond the stock blocks' in the 456 windows sampled (185,319 markers in 12 stock rules, not judged); LVS: pass | r15 `drc`, `lvs` |
| Timing with the top's wires on the reserved M7 tracks | slews, setup and hold met | met: setup +30.2 ps (x1), +6.2 ps (x2 on signals); hold +8.3 ps; no pin over its limit | `make reserved-coupling`, r15 |
| Hand-off constraints against the block's own | port slacks within a few ps | within 0.35 ps in both modes at SS and FF | `make check-views`, r12, r15 |
| Synthesized cells | about 80,000 | 93,704 at BANKS = 6 (92,410 at trial) | r15 `size`, r01 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.0% of lines, 98.1% of branches; 30 of 30 and 19 of 20, one survivor | r15 `coverage`, `mutants` |

## Closed and open

Closed: every target in the table, in `make signoff` from a clean checkout
(run r15): the whole sign-off with the release bars and the project's own
scripts on the same rebuilt layout. The run passed 29 checks: function
(testbench, coverage, mutants, gate-level runs of every testbench run on the
synthesized and routed netlists, equivalence, the rtl check), structure and
crossings, placement, the power grid and IR drop, DRC and LVS, routing,
setup and hold in both modes at SS, TT and FF with the aging derates, slews,
clocks, constraints and exceptions, power, goals and the record. The
floorplan, clock-trunk, reserved-track, SLVT and port-skew targets, scan
shift through all 16 chains, the four-state reset check and the timing with
the top's wires on the reserved tracks pass in the project's own scripts in
the same run; the hand-off views and their checks passed on this layout in
run r12.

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
- The top must keep its nets quiet on the reserved M7 spans beside the
  block's clock wires (1,372 spans, 0.8% of the reserved track length). With
  the couplings on those clock wires counted twice, setup fails by 2.5 ps,
  hold by 1.7 ps, and 43 pins exceed their slew limit (run r10).
- DRC runs on a sample of 456 of the die's 2,279 windows; the others were
  not checked. The SRAMs are black boxes in DRC and LVS, the kit has no LVS
  deck (metal and vias are traced to the cells' pins), the SRAMs' timing
  views are typical only, and one set of RC rules serves SS and FF (notes of
  run r15).
- The timing models' clock-to-output arcs and clock insertion carry no
  derates; the hand-off constraints apply them, and the top must time the
  resets on the netlist (run r12).
- The repair stage folds only same-layer couplings to the top's wires. Where
  a block wire on M6 or M8 crosses one, the extraction counts the crossing
  once as ground in every case.

## Sign-off

Sign-off is the installed `signoff` command, configured in
`signoff/harare_lpm.toml` with the locked limits in
`signoff/harare_lpm.limits.toml`. Only `SIGNOFF PASS` signs the design off.
What is not met stands in `signoff/pending` with its figure and cause.
The block is flat, so there is no hierarchy for flat timing to join.

The project's own checks cover what sign-off does not measure: the floorplan
and scan targets (`make check-floorplan`), the clock-trunk share, the
reserved-track count, the SLVT share and the port-register skew
(`make check-layout`), the scan shift through every chain and the four-state
reset check (`make scan-shift`, `make four-state`), the timing with the
top's wires on the reserved tracks (`make reserved-coupling`), and the
hand-off constraints and timing models (`make check-views`). Each is seen to
fail on a bad input in `make test-checks`, `make test-views-checks` and the
CI step that runs them.

## Release 1.0

Release 1.0 is the layout and flow of commit `9523414` (the layout of commit
`8ad0059`, rebuilt unchanged), with the documents and run records that
follow it on `main`. `make signoff` from a clean checkout of that commit,
run r15, ended with:

```
PASS  drc          3 of 3 items passed, 2970 s
        note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
        note: the deck ran on 456 of the die's 2279 windows; --seed draws others
        note: 185319 markers lie in 12 rules that stock blocks break too, and are not judged
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        3 of 3 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS harare_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The hand-off views are built by `make views` into `build/views` (GDS, LEF
abstract, timing models at SS and FF, routed netlist, both extractions,
constraints for each mode and corner, reserved and quiet tracks, scan
chains), and `make check-views` times them against the netlist. From a clean
checkout, `make signoff` rebuilds every stage, the repair with the top's
wires included, then the views, the project's scripts and the whole
sign-off (run r15, 62 min on 15 cores); a CI rehearsal in a second clean
clone built a final DEF byte for byte equal to the one signed off. Rebuilt
GDS files differ only in their date records. Open items are listed under Closed and open,
and the integration notes (`doc/integration.rst`) say what the top must
keep: the track phase, the quiet spans beside the block's clock wires, the
reset widths, and the derates with the timing models.

## Building and testing

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA and KLayout, the
ASAP7 platform in `$FLOW_HOME`, and Verilator, which sign-off uses for the
testbench.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks (lock, design, testbench, coverage, mutants) beside the layout through GDS, the early constraint check on the placed design, the floorplan and layout reports, the four-state and scan shift simulations, each own check failing on its bad input, and the equivalence of the routed netlist with the RTL |
| `make grade` | derives the grade's Liberty set from the installed kit into `build/grade/lib` |
| `make synth` | synthesizes at BANKS = 6 into `build/synth/harare_lpm.v` |
| `make flow` | floorplan, power grid, taps, scan swap, placement, scan stitching, repair |
| `make layout` | the flow, then clock trees, routing, the repair with the top's wires on the reserved tracks, final reports, GDS and picture |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, timing models at SS and FF, routed netlist, parasitics, constraints for each mode and corner, reserved and quiet tracks, scan chains |
| `make check-views` | times the hand-off constraints against the block's own, and the timing models' arcs against the netlist (about 30 minutes) |
| `make reserved-coupling` | times the final layout with a wire on every reserved M7 track |
| `make signoff` | rebuilds every stage and the views, runs the project's scripts and the whole sign-off with the release bars (nothing may stand open) |

Make `build/` a link to a folder with room (about 10 GB) before you start.
A stage reruns only when the content of its inputs changes. On the 15-core
machine of run r15, a layout took about 8 minutes on four threads in a CI
rehearsal, and `make signoff` from an empty `build/` took 62 minutes, 50 of
them in the sign-off at eight parallel checks; an earlier machine took about
twice as long.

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
