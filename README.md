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

**Status: not signed off.** The design is routed at full size with a GDS.
The open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the layout of commit `28600ef` (RTL frozen at `51b1467`)
unless the run named says otherwise. "Flow" figures are the layout flow's own
timing on extracted wires; sign-off's figures are in the last column.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 869.5 ps | slack >= 0 | +26.1 ps (flow) | final stage, `build/flow/reports/final.rpt` |
| Hold at FF | slack >= 0 | +12.7 ps (flow) | final stage |
| Full-depth latency without conflicts | <= 25 cycles | 22 cycles | testbench run `latency` |
| Sustained lookups, even placement | 3500 per 1000 cycles (locked, written for BANKS = 8); 3.2 a cycle at BANKS = 6 | 3393 at BANKS = 6 | testbench run `workload` (open) |
| Clock-trunk wire on M6 and M7 | >= 90% | 98.1% (clk), 99.0% (pclk) | `make check-layout` |
| Block shapes on reserved M7 tracks | 0 | 0 | `make check-layout` |
| SLVT cells | <= 25% | 0% | `make check-layout` |
| Port registers from the mean clock arrival | <= 30 ps | 16.5 ps at SS, 12.9 ps at FF | `make check-layout` |
| Utilization at RTL freeze, shape | 56%, about 5:4 | 56.2%, 527.04 x 423.36 um (1.245) | `make check-floorplan` |
| Pin sides and layers, macro orientation, routing layers | as planned | pass | `make check-floorplan` |
| Router violations | 0 | 0 | final stage |
| Static IR drop per rail | <= 3% | see sign-off | sign-off `ir` |
| Synthesized cells | about 80,000 | 93,734 at BANKS = 6 (92,410 at trial) | `make synth`, `runs/r01_trial_synthesis.rst` |

## Sign-off

Sign-off is the installed `signoff` command, configured in
`signoff/harare_lpm.toml` with the locked limits in
`signoff/harare_lpm.limits.toml`. Only `SIGNOFF PASS` signs the design off.
What is not met yet stands in `signoff/pending` with its figure and cause.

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
| `make signoff` | rebuilds every stage and runs the whole sign-off and the project's scripts |

Make `build/` a link to a folder with room (about 10 GB) before you start.
A stage reruns only when the content of its inputs changes.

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
