<!-- ----------------------------------------------------------------------------
  README.md : Bijapur-GFP block repository
----------------------------------------------------------------------------- -->

# Bijapur-GFP

Bijapur-GFP is an ODUflex GFP-F packet mapper for one ODU4. It takes packets from the packet
switch on a 128-bit AXI4-Stream, holds them per client in a 16 KB packet buffer, encapsulates them
as GFP-F frames (core and type headers with their HECs, optional pFCS, x^43+1 payload scrambling),
packs frames and idle frames into 128-bit words at one word per core cycle, and hands each client's
stream to the ODUflex framer from a 64-word staging memory, four `odu_clk` cycles after each
request. It is built in ASAP7 at 1.0 GHz as one flat block, `bijapur_gfp`, with eight clients
(`NUM_CLIENTS` accepts 8 to 16), four single-port 256x128 buffer banks and four two-clock register
files.

![Routed layout, run route-10](runs/route-10.png)

The picture is the routed layout of run route-10 without its wiring and fill, drawn by
`flow/picture.tcl`. The buffer banks stand along the south edge, the ingress FIFO on the west, the
staging memories on the east above the keep-out (dark red) that holds the line-timing PLL.

**Status: not signed off.** The block has been routed once (route-9) and has passed some of the
sign-off groups. The full sign-off run, the release views and the RTL freeze are still to come.
Open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the latest measured figure, the run that
made it and the commit it ran on. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Egress throughput, sustained workload | at least 103.7 Gb/s | 104.67 Gb/s | bench `workload`, 8b44082 |
| Short packets against the ingress formula | formula, within tolerance | 100.73 against 100.52 Gb/s | bench `short`, 8b44082 |
| Placed setup at SS, core_clk / pkt_clk / odu_clk | -50 / -56 / -61 ps | -16.2 / +231.9 / +268.1 ps | trial-8, 344347e |
| Routed setup at SS, core_clk / pkt_clk / odu_clk | met | +25.9 / +313.8 / +306.4 ps | route-9, 04a3279 |
| Functional hold at FF | met | +6.1 ps | route-9, 04a3279 |
| Shift hold at SS / FF | met | +20.4 / +6.1 ps on scan_clk; reset removal -43.7 ps, since removed by case analysis | route-9, 04a3279 |
| Hold-repair cells | at most 8% of cell area | 3.62% | route-9, 04a3279 |
| Clock skew per domain, every corner | 80 ps | 79.6 ps (core_clk at SS) | route-9, 04a3279 |
| Insertion delay per functional clock at SS | 350 ps | 275.9 ps | route-9, 04a3279 |
| Insertion spread of the four trees at SS / FF | 20 ps | 11.1 / 8.8 ps | route-9, 04a3279 |
| SLVT share of cells | at most 25% | 3.63% | route-9, 04a3279 |
| Utilization, specification's measure (sign-off's) | 54% | 54.15% (51.50%) | route-9, 04a3279 |
| Static IR drop per rail | 3% | not measured yet | |
| Cells as placed | about 50,000 | 70,029 with taps and macros | route-9, 04a3279 |

The planned 50,000 cells cannot be reached within the accepted client counts: eight clients, the
nearest, place at about 64,000 cells before the clock trees and repair. `runs/sizing.rst` gives the
counts at 8, 12 and 16 clients. The die of route-9 is 195.4 x 162.8 um (1.20:1).

The 16 KB buffer bounds the largest packet per client. With eight equal regions of 128 words a
client carries packets up to 1,312 bytes at the full ingress rate, and up to 2,032 bytes into an
empty region. The specification, section 6.3, gives the rule for other region sizes.

## Documents

- `doc/specification.rst`: the design, floorplan and clocking, with the derived sizes and margins
- `doc/interface.rst`: ports, registers and stream formats, enough to verify the block from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS
signs the block off. Synthesis, layout, simulation and equivalence run on the tools listed, with
their versions and the step each runs, in `tools/README.rst`; only `tools/` names them. The layout
follows OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform. Verilator, Python 3 and
OpenROAD's own binary (pictures) are used as installed.

## Tests

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench and mutants checks, the flow through global placement with
its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies),
the equivalence check of the placed netlist against the RTL, sign-off's early run on the placed
DEF, and the floorplan and scan check with its bad-input test.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, global placement, stitching |
| `make route`, `make final` | clock trees, repair, routing, fill and the GDS |
| `make scan-shift`, `make four-state`, `make targets`, `make triage` | the project's own sign-off scripts |
| `python3 -m unittest discover -s model` | the reference model's tests |
| `python3 model/make_cases.py` | regenerates the testbench cases in `tests/cases/` |
