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

**Status: not signed off.** The whole sign-off run r08 on the routed layout
passed 26 checks and failed DRC on one rule (13 markers of `V7.M7.EN.1` at the
ends of the power grid's M7 straps) and the record check, which had no
recorded figures yet. The lookup-rate goal is open as listed.

## Targets and results

Layout figures come from the layout of commit `5a8bd80` (RTL frozen at
`51b1467`), which `make layout` rebuilds. "Flow" figures are the layout
flow's own timing on extracted wires. Sign-off figures are from the whole
run r08 on the same layout.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 869.5 ps, every mode | slack >= 0 | +8.5 ps (sign-off, functional); +2.5 ps (flow) | r08, r07 |
| Hold at FF, every mode | slack >= 0 | +13.2 ps (sign-off); +13.5 ps (flow) | r08, r07 |
| Slew, capacitance, fanout | within limits | pass | r08 `electrical` |
| Full-depth latency without conflicts | <= 25 cycles | 22 cycles | testbench run `latency` |
| Sustained lookups, even placement | 3500 per 1000 cycles (locked, written for BANKS = 8); 3.2 a cycle at BANKS = 6 | 3393 at BANKS = 6 | testbench run `workload` (open) |
| Static IR drop per rail | <= 3% | 0.90% VDD, 1.10% VSS | r08 `ir` |
| Block power at TT, workload activity | none | 153.6 mW, of which 96.9 mW in the 30 SRAMs | r08 `power` |
| Clock-trunk wire on M6 and M7 | >= 90% | 98.1% (clk), 98.8% (pclk) | `make check-layout` |
| Block shapes on reserved M7 tracks | 0 | 0 | `make check-layout` |
| SLVT cells | <= 25% | 0% | `make check-layout` |
| Port registers from the mean clock arrival | <= 30 ps | 13.7 ps at SS, 9.3 ps at FF | `make check-layout` |
| Utilization at RTL freeze, shape | 56%, about 5:4 | 56.2%, 527.04 x 423.36 um (1.245) | `make check-floorplan` |
| Pin sides and layers, macro orientation, routing layers | as planned | pass | `make check-floorplan` |
| Router violations | 0 | 0 | final stage |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | DRC: 13 markers of `V7.M7.EN.1` (open); LVS: pass | r08 `drc`, `lvs` |
| Timing with the top's wires on the reserved M7 tracks | met | setup +0.7 ps, hold +8.5 ps; 30 pins over the slew limit (open) | `make reserved-coupling`, r07 |
| Synthesized cells | about 80,000 | 93,734 at BANKS = 6 (92,410 at trial) | `make synth`, `runs/r01_trial_synthesis.rst` |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.0% of lines, 98.1% of branches; 30 of 30 and 19 of 20, one survivor | r08 `coverage`, `mutants` |

## Closed and open

Closed: the function (testbench, coverage, mutants, gate-level runs of every
testbench run on the synthesized and routed netlists, equivalence, the rtl
check), the structure and crossings, placement, the power grid and IR drop,
LVS, setup and hold in both modes at SS, TT and FF with the aging derates,
slews, and constraints and clocks, all in the sign-off run r08; scan shift
through all 16 chains; the floorplan, clock-trunk, reserved-track, SLVT and
port-skew targets; and the hand-off views.

Open (the first three stand in `signoff/pending` with their figures):

- The sustained lookup rate: 3393 per 1000 cycles at BANKS = 6 against the
  locked goal of 3500, which was written for BANKS = 8. The requirement's
  figure at BANKS = 6 is 3.2 a cycle, which is met.
- Timing with the top's wires on the reserved M7 tracks: setup and hold are
  met with the coupling counted once and twice, but 3 pins exceed the 70 ps
  slew limit with it counted once and 30 with it counted twice (runs r05 and
  r07). Sign-off itself extracts with the tracks empty.
- DRC: 13 markers of `V7.M7.EN.1` on the power grid's V7 cuts at the top
  end of the M7 straps, which stop 4 nm past the last cut where the rule
  asks for 11 nm. The fix (carry the straps past the last M8 strap, or stop
  the via array one cut short) and a new DRC run are still to be made. The
  deck ran on 456 of the die's 2,279 windows, so others may hold more.
- The record check of run r08 found no recorded figures. A `--record` run on
  the same layout has since written `runs/signoff.csv`, which the next whole
  run compares with.

Weaknesses found and not closed:

- A mutant that keeps a bank queue's head valid during a core reset
  survives. It only reads the SRAM during the reset, with no lane and no
  walk behind the read, and the testbench may not look inside the design to
  see such an access.
- A one-edge `rst_n` pulse could let a request transfer while the port logic
  is in reset. The specification excludes it with a minimum reset width of
  three `clk` cycles, and the RTL, frozen before it was found, is unchanged.
- The testbench accepts one late APB response cycle after `presetn` falls,
  where the specification allows up to two. Its master never causes the
  second.
- The quiet wait after an APB reset is exercised only with the core clock
  slowed by a quarter, standing in for a synchroniser's metastable extra
  cycle.
- Sign-off's rtl check rests 1,053 of its 67,386 compare points on random
  cycles rather than a proof, and the equivalence holds `scan_en` at 0.
- The flow's own routed setup margin is +2.5 ps (sign-off reads +8.5 ps).

## Sign-off

Sign-off is the installed `signoff` command, configured in
`signoff/harare_lpm.toml` with the locked limits in
`signoff/harare_lpm.limits.toml`. Only `SIGNOFF PASS` signs the design off.
What is not met yet stands in `signoff/pending` with its figure and cause.
The block is flat, so there is no hierarchy for flat timing to join.

The project's own checks cover what sign-off does not measure: the floorplan
and scan targets (`make check-floorplan`), the clock-trunk share, the
reserved-track count, the SLVT share and the port-register skew
(`make check-layout`), the scan shift through every chain and the four-state
reset check (`make scan-shift`, `make four-state`), and the timing with the
top's wires on the reserved tracks (`make reserved-coupling`). Each is seen
to fail on a bad input in `make test-checks` and the CI step that runs it.

## Building and testing

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, the ASAP7 platform
in `$FLOW_HOME`, and Verilator, which sign-off uses for the testbench.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks (lock, design, testbench, coverage, mutants) beside the layout through GDS, the early constraint check on the placed design, the floorplan and layout reports, the four-state and scan shift simulations, each own check failing on its bad input, and the equivalence of the routed netlist with the RTL |
| `make grade` | derives the grade's Liberty set from the installed kit into `build/grade/lib` |
| `make synth` | synthesizes at BANKS = 6 into `build/synth/harare_lpm.v` |
| `make flow` | floorplan, power grid, taps, scan swap, placement, scan stitching, repair |
| `make layout` | the flow, then clock trees, routing, final reports, GDS and picture |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, timing models at SS and FF, routed netlist, parasitics, constraints, and the reserved tracks that the top keeps quiet |
| `make reserved-coupling` | times the final layout with a wire on every reserved M7 track |
| `make signoff` | rebuilds every stage and the views, and runs the whole sign-off and the project's scripts |

Make `build/` a link to a folder with room (about 10 GB) before you start.
A stage reruns only when the content of its inputs changes. A layout takes
about 15 minutes on four threads, and a whole sign-off several hours, most of
it in DRC.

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
