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

![Routed layout of the record run route-26, eight clients](runs/route-26.png)

The picture is the routed eight-client layout of the record run route-26, without its wiring and
fill, drawn by `flow/picture.tcl`. The buffer banks stand along the south edge, the ingress FIFO on the west,
the staging memories on the east above the keep-out (dark red) that holds the line-timing PLL.
The green bars are the M9 supply straps.

**Record runs route-26 and c12-route-12: signed off, both configurations, every own check
passing.** The packet buffer was mended for two faults, each with runs of `make bench-directed`
that fail on the RTL of 157b0a8 and pass now (`runs/fixed-lengths-1.rst`,
`runs/faults-1.7.rst`). A lone client's frames of short packets now leave at the lesser of the
ingress formula and the egress rate for every length (at 64 bytes 104.79 Gb/s against 96.74 before,
bound 103.75; at 16 bytes 93.60 against 34.68, bound 92.70; at 1 byte 39.50 against 14.64, bound
39.12), because the reader moves to the next descriptor as soon as its length is known and keeps
three prefetch entries and first-word stores per client. Packets of one and two beats are no longer
dropped within the buffer sizing (`fill_16`, `fill_1` and `burst_16` drop none, against 12, 12 and
199 before), because the parser waits only once four of five descriptor rewrites are queued or on
their way and a completion whose descriptor the reader holds is not written again. These figures
were measured on the RTL of 010643f. The encapsulator's read of the first-word stores was then
defined at the store index that never occurs (24d17e2), because the equivalence check could not
decide the placed netlists while that read gave x (`runs/route-26.rst`). The outlines were sized
again by the floorplan rule for 54% from that RTL: 215.136 x 179.280 um at eight clients and
236.196 x 196.830 um at twelve (specification, section 9.1). Both configurations were laid out
anew at 1a23c80 and signed off with `make signoff SIGNOFF_ARGS=--record`: the sign-off command
gave SIGNOFF PASS at both levels in both modes at SS, TT and FF, and the hand-off views were built
and read back with the SPEF view equal to sign-off's extraction. At eight clients setup is
+20.7 ps and hold +7.1 ps, with 1,527 hold cells (122.6 um2, 0.90%), 84,605 standard cells,
101.85 mW and mutants 26 of 30 and 15 of 20. At twelve clients setup is +26.0 ps and hold +7.3 ps,
with 1,769 hold cells (142.5 um2, 0.79%), the latest `core_clk` sink at 345.7 ps against 350 and
its skew at 68.2 ps against 80, and mutants 26 of 30 and 14 of 20. Every own script passed at both
levels and the targets gave 60 of 60 at each. The remaining mutant survivors and their reasons are
in `runs/mutants-1.7.rst`.

**Release 1.6: signed off, both configurations, one target listed.** Release 1.6 is commit
dbc83ed, for the eight-client block `bijapur_gfp` and the twelve-client block `bijapur_gfp_c12`. It
mends three faults of the RTL, each with a run of `make bench-directed` that fails on release
1.5's RTL and passes on release 1.6's (`runs/faults-1.6.rst`): one or two live clients now keep
the short-packet rate (104.76 and 104.74 Gb/s against 78.03 and 103.30, bound 103.75), because
the packet buffer keeps a second prefetch entry and first-word store per client, forms the next
descriptor's position on its return and starts a frame on a first word still in flight; a client
that becomes live or steps its `RATE` up no longer starves a running client, because the refill
pick fills a rise of a target only in picks that no refill wants; and the first packet after a
reset that cut no packet is framed, because the ingress port drops beats after a reset only where
the reset cut a packet at its pins. Both configurations were laid out again. On a clean
checkout of dbc83ed, with an empty build folder and home folder, `make signoff SIGNOFF_ARGS=--release`
built each configuration to the GDS, the sign-off command gave SIGNOFF PASS under the release
bars in both modes at SS, TT and FF, every own script passed, the targets gave 59 of 60 met with
the starting utilization open, and the hand-off views were built and read back with the SPEF view
equal to sign-off's extraction. The final DEFs are those of the record runs route-22 and
c12-route-8 byte for byte (`runs/release-1.6.rst`).
At eight clients sign-off's worst setup is +34.0 ps and hold +8.3 ps, at twelve +27.7 and
+7.0 ps. The mended RTL needs about 12% more cell area, so the frozen outlines start at 58.23% and
59.25% utilization against the floorplan rule's 54%, a miss that release listed in
`signoff/pending`, because a larger die would pass the specification's die limits. CI on f8d88fd,
after the release commit, passed its 31 steps in 13 minutes; on the release commit itself its floorplan check still failed
on that listed utilization, which f8d88fd reports as open. Tests were added for sign-off's new mutant
survivors (`runs/mutants-1.6.rst`). The documents also state the bounds of the reset windows, the
XOFF reaction's edge count and other points found in verification. The open items are in
`runs/release-1.6.rst`, section 7.

**Release 1.5: signed off, both configurations.** Release 1.5 is commit 4c5ff02, for the
eight-client block `bijapur_gfp` and the twelve-client block `bijapur_gfp_c12`. On a clean
checkout of it, with an empty build folder and home folder, `make signoff SIGNOFF_ARGS=--release`
built each configuration to the GDS, the sign-off command gave SIGNOFF PASS under the release
bars in both modes at SS, TT and FF, every own script passed, the 60 targets of each
configuration were met, and the hand-off views were built and read back with the SPEF view equal
to sign-off's extraction (`runs/release-1.5.rst`). Both final DEFs are release 1.4's byte for
byte, so every layout figure is release 1.4's. The hand-off constraints now come per mode and
corner and count the port budgets from the registers that sign-off's timer picks, and the view
correlation times the delivered views: the scan inputs that read 4 ps above sign-off in `shift`
at SS read 0.9 ps above it (`runs/view-budgets-1.rst`). The functional power is split by domain,
unit and class (`runs/power-1.5.rst`); its script and that of the mutants' proofs below ran by
hand on the release's layouts and RTL and landed after the release commit. The two surviving control mutants, `packet_buffer.sv` line 1169 and
`egress_staging.sv` line 112, are proved equivalent at eight and twelve clients by a relation
between the original and the mutant, with port-visible controls refused
(`runs/mutant-proofs-3.rst`); the buffer's harness has yet to refuse a false relation within its
budget. Sixteen clients are not shown: the
`backlog` run fails there on its window, and the phased figure of the `backlog_phases` run, the
third method, fails the faultless design at every count and cannot see the planted stall
(`runs/backlog-phases-1.rst`). The held-cut probe finds the cut packet in its slot when the reset
reaches the buffer, but not yet as `pkt_rst_n` falls (`runs/held-cut-probe-1.rst`). CI passed its
31 steps in 22 minutes. The open items are in `runs/release-1.5.rst`, section 10.

**Release 1.4: signed off, both configurations.** Release 1.4 is commit 4d24655, for the
eight-client block `bijapur_gfp` and the twelve-client block `bijapur_gfp_c12`. On a clean
checkout of it, with an empty build folder and home folder, `make signoff SIGNOFF_ARGS=--release`
built each configuration to the GDS, the sign-off command gave SIGNOFF PASS under the release
bars in both modes at SS, TT and FF, every own script passed, the 60 targets of each
configuration were met, and the hand-off views were built and read back with the SPEF view equal
to sign-off's extraction (`runs/release-1.4.rst`). The late hold stage now counts the port
budgets from the registers that sign-off's timer picks, which takes its view's largest loss to
sign-off from +3.8 to +0.9 ps (`runs/late-view-1.rst`), and the eight-client crossing margin
rose from 11 to 18 ps, its rule, so every hold class of both layouts meets its rule. At eight
clients sign-off's worst hold slack is +9.0 ps, setup +34.0 ps and the hold-repair cells 0.69% of
cell area; the twelve-client layout is release 1.3's. The testbench gives the backlogged rate
apart from the start-up loss at 8, 12 and 16 clients (`runs/bench-16.rst`), `stage_odd` passes at
sixteen clients, and `reset_pkt` now kills the twelve-client mutant at `packet_buffer.sv` line
1311 (`runs/mutant-1311.rst`). CI runs the two configurations side by side in about 22 minutes.
Open are the sixteen-client `backlog` run, too short to judge, two unproved control mutants after
a second attempt (`runs/mutant-proofs-2.rst`), the views' own reference registers, and the items
of `runs/release-1.4.rst`, section 10.

**Release 1.3: signed off, both configurations.** Release 1.3 is commit c03c15c, for the
eight-client block `bijapur_gfp` and the twelve-client block `bijapur_gfp_c12`. On a clean checkout of it, with an empty build folder and home folder,
`make signoff SIGNOFF_ARGS=--release` built each configuration to the GDS, the sign-off command
gave SIGNOFF PASS under the release bars in both modes at SS, TT and FF with nothing open, every
own script passed, the 60 targets of each configuration were met, and the hand-off views were
built and read back with the SPEF view equal to sign-off's extraction. It
adds a late hold repair on the routed layout, after the clock trim, timed on sign-off's own
extraction in both modes at SS, TT and FF, and sets the earlier repairs' register, crossing and
macro margins from the loss that each class showed on release 1.2's layouts, so that they no
longer pad the endpoints that sign-off does not need (specification, section 10.2). Hold-repair
cells fell from 142.2 to 50.4 um2 (0.49% of cell area) at eight clients and from 394.9 to
109.4 um2 (0.84%) at twelve, with sign-off's worst hold slack at +7.2 and +7.5 ps and setup at
+26.9 and +41.3 ps. The late stage placed five cells at eight clients and none at twelve. The
project's targets, triage and correlation now time the SPEF view, sign-off's extraction. The run
and its open items are in `runs/release-1.3.rst`: at eight clients the crossing and late margins
fall short of the rule measured on the release layout itself, and the items that release 1.2
left open, but for the hold-repair share and the thin setup slack, remain.

**Release 1.2: signed off, both configurations.** Release 1.2 is commit 45fe4da, for the
eight-client block `bijapur_gfp` and the twelve-client block `bijapur_gfp_c12`. On a clean
checkout of it, with an empty build folder and home folder, `make signoff` built each
configuration to the GDS, the sign-off command gave SIGNOFF PASS in both modes at SS, TT and FF,
every own script passed, the 60 targets of each configuration were met, and the hand-off views
were built and read back with the SPEF view equal to sign-off's extraction. `signoff run
signoff/NAME.toml --release` then passed for each. The runs are recorded in
`runs/release-1.2.rst`. The eight-client layout is that of route-19 (setup +11.5 ps, hold +9.8 ps,
hold-repair cells 1.38% of cell area) and the twelve-client one that of c12-route-6 (setup
+24.9 ps, hold +6.9 ps, 2.97%). Against release 1.1 the RTL's reset bypass is one kept cell, the
testbench's backlogged window leaves out the work done before requests began, the hold repair
times each sign-off mode on its own and takes back port cells that sign-off's view puts above the
margin, each configuration's margins come from its own correlation, and the SPEF view is
sign-off's extraction. Open are the items of `runs/release-1.2.rst`, section 6: the thin
eight-client setup slack, the twelve-client hold-repair share, which meets the project's target
with 0.03 points to spare, three surviving mutants, the sixteen-client runs in `signoff/pending`, and the macro
paths' estimates.

**Release 1.1** is commit aa92351, the eight-client block alone. On a clean checkout of it,
`make signoff` built the layout to the GDS, the sign-off command gave SIGNOFF PASS in both modes at
SS, TT and FF, every own script passed and the hand-off views were built and read back.
`signoff run signoff/bijapur_gfp.toml --release` then passed with nothing open, and
`signoff/pending` is empty. The run is recorded in `runs/release-1.1.rst`. The RTL and the
floorplan are release 1.0's. The release takes back the hold-repair area that the 1.0 flow spent
where sign-off did not need it: the flow's constraints no longer keep the scan ports' delays from
before the clock trees, the chains are restitched along the trees before hold repair, and each hold
class is repaired to a margin derived from its measured loss to sign-off (specification, section
10.2). Hold-repair cells fell from 4.27% to 1.24% of cell area, and the worst hold slack rose from
+4.2 to +7.0 ps. Open are two control-logic mutants that survive unproved, figures on macro
paths, which rest on typical-only views and are estimates, a within-a-domain hold margin 0.8 ps
under what the release's own measured loss gives, and a gap between the layout tool's extraction,
which the project's figures and the SPEF view use, and sign-off's (`runs/release-1.1.rst`,
section 5).

**Release 1.0** is commit e711dc3, recorded in `runs/release-1.0.rst`; no tag marks it. A checkout
of it rebuilds release 1.0: `make final THREADS=4` on an archive of e711dc3 gave a final DEF,
netlist and routed database byte for byte those of the release run.

**Twelve-client configuration.** The planned twelve clients are built as the level
`bijapur_gfp_c12` from the same RTL, flow and floorplan generator, chosen by
`LEVEL=bijapur_gfp_c12` on any make target (`flow/levels.mk`), into `build/c12/flow`. Only its
design description, `designs/bijapur_gfp_c12.json`, sets the project define
`BIJAPUR_GFP_CLIENTS`, so the top cell stays `bijapur_gfp` and the testbench runs unchanged on
the cases in `tests/cases_c12`. Its outline, 212.868 by 177.390 um, was frozen with the RTL at
79179cb and served up to release 1.6. It is now 236.196 by 196.830 um, sized by the floorplan rule
for the RTL of 24d17e2. Its first passes (`runs/c12-route-1.rst`, `runs/c12-route-2.rst`) missed
the reset arc to `egr_data_valid`, a crossing that synthesis made out of the reset bypass, and the `backlog`
run, whose window counted the idle frames that staging held before requests began; each was
mended at its cause (`runs/c12-bench-1.rst`, `runs/route-17.rst`). The hold triage then flagged
egress data ports that the hold repair padded above the margin, which the flow now takes back
(`runs/c12-route-6.rst`). It was signed off in releases 1.2 to 1.6, and its present layout, that
of c12-route-12, is signed off by its record run (`runs/route-26.rst`). The integration notes
(section 13) say how the two configurations' views are told apart.

**Eight-client configuration.** The pin plan of the twelve-client passes applies to the
eight-client configuration too. Its layout in release 1.2 is that of route-19
(`runs/route-19-triage.rst`), in release 1.3 that of route-20 and in release 1.4 that of
route-21, each of which its release run reproduced. Release 1.6's layouts are those of the
record run at f041907, which its release run reproduced. Its present layout is that of the record
run route-26.

**RTL freeze.** The RTL was frozen at commit 41d25bd. Three later changes each name their reason in
the commit: the reset groups' power-up state (a508ed5, the four-state check of the placed
netlist), the staging target held to the staging region (ee377fd, the directed run
`rate_region`) and the staging target from the measured refill loop (24b77a8, the directed run
`refill_loop`). Release 1.1 changes no RTL. The twelve-client configuration added only the define
that sets the top's default client count (45108d8), which leaves the eight-client netlist byte for
byte as it was, and the RTL was frozen again with the twelve-client outline at 79179cb. Release
1.2 changes the RTL once: the reset synchronizer's test bypass is one kept cell (7ea5bb2, with
c12-route-2's crossings report as its reason), which changes both configurations' netlists.
Releases 1.3 to 1.5 change no RTL. Release 1.6 changes the ingress port (d3832d5), the refill pick
(1d154cf) and the packet buffer and encapsulator (7f0fce8, 6058b6e), each for a fault that a run of
`make bench-directed` shows (`runs/faults-1.6.rst`). The present RTL, that of route-26 and
c12-route-12, mends the packet buffer again (6cae028, 010643f) for the faults of
`runs/faults-1.7.rst`, and defines the encapsulator's first-word read at the store index that never
occurs (24d17e2, the equivalence check of `runs/route-26.rst`). A further RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and results

The table gives each target of the specification, and the project's own targets, with the figures
of the layouts that the tree builds, one column for each configuration: the record runs route-26
and c12-route-12 (`make final` at 1a23c80, `make signoff SIGNOFF_ARGS=--record`;
`runs/route-26.rst`, `runs/signoff.csv`). A row that these runs did not measure says so. The
figures of releases 1.0 to 1.6 are in `runs/release-1.0.rst` to `runs/release-1.6.rst`.

| Target | Limit | route-26, 8 clients | c12-route-12, 12 clients |
|---|---|---|---|
| Egress throughput, sustained workload | at least 103.7 Gb/s | 104.74 Gb/s | 104.76 Gb/s |
| Short packets against the ingress formula | formula, within tolerance | 101.14 against 100.52 Gb/s | 100.92 against 100.65 Gb/s |
| Backlogged 65-byte packets, frame share | read port's limit less 1% | 94.45% against 93.74%, corrected window; rate over the later part 94.69% against 93.74%; phased figure not run again, sixteen clients not shown | 94.18% against 93.47%, corrected window; rate over the later part 94.68% against 93.60%; phased figure not run again |
| Egress latency, request to data | 4 odu_clk cycles in every run, RTL and final netlist | 12 of 12 runs, RTL and final netlist | 12 of 12 runs, RTL and final netlist |
| Placed setup at SS, core_clk / pkt_clk / odu_clk | -50 / -56 / -61 ps | not measured | not measured |
| Setup, both modes, SS, TT and FF | met | worst +20.7 ps (func) | worst +26.0 ps (func) |
| Hold, both modes, SS, TT and FF | met; project's floor: worst at least +4.2 ps | worst +7.1 ps (FF); +26.1 / +14.6 / +7.1 ps in func, +13.3 / +14.6 / +7.1 ps in shift | worst +7.3 ps (FF); +20.8 / +14.2 / +7.3 ps in func, +16.8 / +14.2 / +7.3 ps in shift |
| Hold-repair cells | at most 8% of cell area; project's target 3.0% | 0.90% (1,527 cells, 122.6 um2, none late) | 0.79% (1,769 cells, 142.5 um2, 1 late) |
| Hold triage of the final layout by class | passes | passed | passed |
| Port-class hold cells on endpoints above their margin before repair | none (release 1.1) | 0 | 0 |
| Clock skew per domain, every corner | 80 ps | 63.7 ps (core_clk at SS) | 68.2 ps (core_clk at SS) |
| Insertion delay per functional clock at SS | 350 ps | 304.0 ps (core_clk) | 345.7 ps (core_clk) |
| Insertion spread of the four trees in shift at SS / FF | 20 ps | 6.4 / 8.1 ps | 8.2 / 5.8 ps |
| SLVT share of cells | at most 25% | 6.96% | 8.93% |
| Utilization, specification's measure (sign-off's) | 54% | 54.12% (54.26%) | 54.17% (54.77%) |
| Die, outline and aspect | the configuration's outline, 1.2:1 | 215.136 x 179.280 um, 1.20:1 | 236.196 x 196.830 um, 1.20:1 |
| Keep-out, 40 x 40 um at the southeast corner, inside the core | 40 um less the core margin, squared | 1,514.8 um2 | 1,514.8 um2 |
| Static IR drop per rail, macros at 6, 4 and 3 mW | 3% | 0.93% VDD, 0.87% VSS | 0.94% VDD, 0.84% VSS |
| Port budgets: constraints, output slack, port-register skew | specification, section 5.4; slack met; skew within sign-off's limit | 4 of 4 checks; worst output slack +37.4 ps; skew 7.5% of its limit | 4 of 4 checks; worst output slack +37.7 ps; skew 20.7% of its limit |
| Port delays of the flow after the trees, from reference pins | pass | pass, 4 files | pass, 4 files |
| Power, func at TT (sign-off, sustained workload) | reported | 101.85 mW | 109.46 mW |
| Power, shift at TT (scan shift run's activity) | reported | 9.88 mW | 11.65 mW |
| Line and branch coverage | 90% | 99.00% lines, 98.45% branches | 99.32% lines, 98.58% branches |
| Mutants caught, all / control logic | 85% / 70% | 87% / 75% | 87% / 70% |
| Scan shift through every chain | pass | 16 chains of 1,175 to 1,176 flops | 16 chains of 1,556 to 1,557 flops |
| Chains rule on the final layout | pass | 4 lockup latches; 18,060 of 18,788 hops on one last clock buffer | 4 lockup latches; 23,573 of 24,888 hops on one last clock buffer |
| Four-state reset, no unknown control output | pass | RTL, 8 random starts, placed and final netlists | RTL, 8 random starts, placed and final netlists |
| Refill loop at the worst phase, no underrun | 17 ns, or the target derived from the measurement | 14 odu_clk cycles (17.10 ns) | 14 odu_clk cycles (17.10 ns) |
| Cells of the final layout, taps and macros, without fill | about 50,000 | 89,859 | 118,857 |

Both layouts meet every target that they measure; the targets gave 60 of 60 at each. The placed
setup was not measured, and the phased backlog figure of the `backlog_phases` run was not run
on the present RTL (specification, section 7.4). The figures that later runs are held to are in
`runs/signoff.csv`. The utilization row gives the floorplan's figure in the specification's
measure and the layout's in sign-off's.

`make signoff LEVEL=...` runs the targets last, after sign-off and the project's own scripts, and
writes the configuration's table to `checks/targets.txt` in its build folder (`build/flow` or
`build/c12/flow`). A missed target whose key stands in `signoff/pending` is printed OPEN and the
verdict is then OPEN, which exits 0; only the starting utilization can be listed so, and any
other miss listed in `signoff/pending` still prints FAIL here. The script reads sign-off's `report.json` of the configuration, the timer's
figures of the final layout and floorplan, and the log that `make own-scripts` keeps of each own
script, and a figure or log that is missing fails its target.

The planned 50,000 cells cannot be reached within the accepted client counts: eight clients, the
nearest, synthesize to 75,164 cells and end at 84,605 standard cells in route-26
(`runs/route-26.rst`). `runs/sizing.rst` gives the
counts at 8, 12 and 16 clients. The outlines are sized by the floorplan rule for the RTL of
24d17e2: 215.136 x 179.280 um at eight clients and 236.196 x 196.830 um at twelve, starting at
54.09% and 54.14% (specification, section 9.1).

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
OpenROAD's own binary (pictures and the extraction of the SPEF view) are used as installed.

## Tests

The test command, which continuous integration runs through `.ci/run`, is

    make ci

CI runs the two configurations side by side as two streams, each on a fixed number of threads
and on cores of its own. The streams and their defaults are given in the table below.

| Stream | Level | Threads | Steps |
|---|---|---|---|
| eight-client | `bijapur_gfp` | 7 (`CI_THREADS`) | `CI_STEPS` |
| twelve-client | `bijapur_gfp_c12` | 7 (`CI_LEVEL_THREADS`) | `CI_LEVEL_STEPS` |

The eight-client stream runs sign-off's lock, design, bench, coverage and mutants checks, the
directed testbench runs and the client-range runs with their bad-input tests, the held
descriptor cut's test on a planted fault in the slot's drop term (`packet_buffer.sv` line 1356), the backlog
diagnostic's, the held-cut probe's and the backlog rate's bad-input tests, the flow through global placement with its checks (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies), the equivalence check of
the placed netlist against the RTL, sign-off's early run on the placed DEF, the floorplan and scan
check with its bad-input test, and the bad-input tests of the port delay check, of the chains rule
on a final layout, of the flow's layer file, of the port budgets' reference sessions, of the
targets, of the hold triage, of the hold correlation and of the late stage's router check. The twelve-client stream runs sign-off's bench, coverage and mutants checks,
placement, the flow check, equivalence, sign-off's early run and the floorplan check for its own
configuration. Each configuration builds in its own folder (`build/flow`, `build/c12/flow`) and
sign-off writes each run to a folder of its own, so the streams share no output.

Every step of a stream gets the stream's thread count as `THREADS` (sign-off's `-j`, synthesis,
the layout and equivalence) and as `CHECK_THREADS` (the simulator's builds and the timer
sessions). Each stream is pinned with `taskset` to its own cores, because sign-off starts a compile
of up to four threads whenever one of its cores is free and can then run past its `-j`. The two
thread counts together must fit the cores that CI is given; with fewer cores each stream takes
half of them.

A stream runs its steps in turn and stops at its first failure, while the other stream runs to its
end. CI fails when either stream fails. Each stream keeps its log in `build/ci/LEVEL.log` and
prints `ci: STEP passed in N s` for each step and its own total time. At the end CI prints both
logs whole, the step lines of both streams, the overall time and the count of steps passed,
failed and skipped. On the 15-core machine, with nothing else running, `.ci/run` on a clean
clone of 7eeee33 with an empty home folder passed its 31 steps in 1,047 s, both streams included
(the eight-client stream 952 s, with the equivalence of the placed netlist in 24 s, and the
twelve-client one 1,047 s, its equivalence in 32 s). The floorplan check, like the targets, prints a starting
utilization that `signoff/pending` lists as open, and none is listed now. The phased
backlog figure, the held-cut probe itself, the relational proofs, the power breakdown and the view
correlation run by hand outside CI; the first two fail and are listed. The relational and invariant
proofs relate registers of release 1.6's packet buffer (`desc_pair_q`), which the mended buffer no
longer has; they were not run on the present RTL.

`make test-ci` checks CI itself on two short streams of cheap steps at three threads each. They
must pass, and with a failing twelve-client step planted in the second stream (the floorplan check
on the bad floorplan at the twelve-client outline) CI must fail while the eight-client stream
passes, and the twelve-client stream must stop at that step. It runs by hand, outside CI.

Sign-off's bench holds at most twelve runs. `make bench-directed` adds fifteen on the same
testbench with a staging monitor bound in: a `RATE` above what a 4-word staging region serves,
raised in mid-traffic, the refill loop of one client at full rate, measured leg by leg, the
short-packet rate of one and of two live clients with no idle frame while a packet waits
(`solo_rate`, `pair_rate`), a running client that must not underrun while another is enabled and
disabled or steps its `RATE` (`newcomer`), and two packets framed after power-up and after each
reset that cut no packet (`first_packet`) (`runs/faults-1.6.rst`). Nine runs of fixed packet
lengths follow (`runs/fixed-lengths-1.rst`). `solo_64`, `solo_48`, `solo_32`, `solo_16` and
`solo_1` feed one client packets of that many bytes back to back, and `pair_16` feeds two clients
16-byte packets, each requested in every slot and judged as `solo_rate` is. `fill_16` and `fill_1`
fill one client's 1,024-word region with 16 or 1-byte packets before requests start, and
`burst_16` feeds every client in equal regions 16-byte packets client by client. Each of the nine
fails on any drop or missing frame. They fail on the RTL of 157b0a8, and no row of
`signoff/pending` leaves them open, so `make bench-directed`, and the CI step that runs it, fail
until the packet buffer is mended. The target follows `LEVEL`, with that level's defines and
cases. `make bench-clients` builds the testbench through the project define
`BIJAPUR_GFP_CLIENTS`, at 12 clients for the workload, the `pkt_clk` and `odu_clk` resets and the
resize, and at 16 for all twelve of sign-off's runs and `burst_16`, on cases written for each
count. A failed run whose key stands in `signoff/pending` is reported open, and a run that cannot
start fails. With `CHECK_THREADS=4` at 0beef76, `make bench-directed` took 34 s at eight clients and
46 s at twelve, of which the nine runs took about 19 and 28 s. The `pkt_clk` reset run cuts
packets of 20 beats or more, which the generated resets case holds at every client count from 8
to 16.

`make bench-counts` runs all twelve of sign-off's runs at 8 clients (`tests/cases`), 12
(`tests/cases_c12`) and 16, and fails on any run that fails, whatever `signoff/pending` lists. It
runs outside CI, after each RTL change. On commit dbc83ed with `CHECK_THREADS=2`, `make
bench-counts` took 126 s. It failed on `backlog` at 16 clients, the miss listed in
`signoff/pending`, and passed the other 35 runs (`runs/release-1.6.rst`).

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, global placement, stitching |
| `make route`, `make trim`, `make late`, `make final` | clock trees, repair, routing, the clock trim, the late hold repair on the routed layout, fill and the GDS |
| `make signoff` | the layout to the GDS, the full sign-off run, the project's own scripts and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views`, `make test-views` | the hand-off views of the final layout, each read back once, and the read-back's failure on views cut short, on a slow model in place of the fast one, on a changed SPEF and on constraints whose port budgets count from another register than sign-off's |
| `make check-spef-view`, `make view-correlation` | after a sign-off run, the SPEF view against sign-off's parasitics net by net, and every endpoint's slack on the delivered netlist, SPEF and per-corner SDCs against sign-off's (`runs/view-budgets-1.rst`) |
| `make scan-shift`, `make four-state`, `make triage`, `make bench-directed`, `make check-chains-final` | the project's own sign-off scripts |
| `make own-scripts` | those scripts with the port delays and the shift power in turn, each logged in `checks/steps/`, and then the targets |
| `make targets`, `make test-targets` | every target of the configuration from sign-off's report, the timer's figures and the own scripts' logs, and its failure on bad figures, logs and reports |
| `make port-delays`, `make test-port-delays` | the port delays of the flow's constraints after the trees, and the check's failure on stale delays |
| `make test-layer-rc` | the flow's layer file stopping a session that has read no Liberty, whose via resistances would come out 1,000 times low |
| `make test-check-chains-final` | the chains check's failure on a bad final layout |
| `make bench-clients` | the workload, the `pkt_clk` and `odu_clk` resets and the resize at 12 clients, and all twelve of sign-off's runs and `burst_16` at 16 |
| `make bench-backlog-probe`, `make test-bench-backlog-probe` | the `backlog` run at 8, 12 and 16 clients with a probe of the staging fill and the buffer's read-ahead as requests begin, the share with and without the words held then, the word by which every client's read-ahead ran out, which the later part must not precede, the rate over the window's later part fitted again and its spread over repeats of the packet lengths, and the probe's failure on a missing case, a garbled figure, a raised rate and a later part that starts too early |
| `make test-bench-backlog-rate` | the `backlog` run's rate falling below its bound on a stalled prefetch read at 8, 12 and 16 clients, and its upper check firing without its margin |
| `make bench-backlog-phases-calibration`, `make bench-backlog-phases`, `make test-bench-backlog-phases` | the phased backlog figure's resolution from the `backlog` run's long windows at 8 and 12 clients, the `backlog_phases` run at 8, 12 and 16 clients on the faultless RTL and the stalled prefetch with its verdict per count, and its failure on the stall and on bad logs and dumps |
| `make bench-counts`, `make test-bench-counts` | all twelve of sign-off's runs at 8, 12 and 16 clients, run by hand after an RTL change, and its failure on a planted fault and a missing case |
| `make power-shift`, `make test-power-shift` | the shift mode's power at TT on the final layout from the scan shift run's activity, and its failure on bad activity and session files |
| `make power-breakdown`, `make test-power-breakdown` | after a sign-off run, the functional power at TT on the final layout with sign-off's extraction and the workload's activity, split by clock domain, unit and class, with the clock gates' coverage and the largest cells (`runs/power-1.5.rst`), and its failure on bad sessions and a missing activity file |
| `make correlation`, `make test-correlation` | the hold slack lost from the flow's two early repair views to sign-off's own slack by every endpoint that either view leaves within 20 ps of its class's margin, and from the late stage's final view by every pin within 20 ps of the late margin, at SS, TT and FF in both modes, with the margin that each loss asks for (specification, section 10.2), after a sign-off run of the layout, and its failure on bad figures |
| `make hold-area` | after a sign-off run and the triage, the hold cells of the final layout by class, stage and sign-off slack, with the cells that a repair on the routed layout at the late margin could take back (`runs/hold-area-1.2.rst`) |
| `make relational-proofs`, `make test-relational-proofs` | the third proof attempt for the two control mutants, the original and the mutant related register by register and proved by unbounded induction with each reset free, with false relations and port-visible controls that must be refused (`runs/mutant-proofs-3.rst`), and its failure on a proof cut short |
| `make test-late-router` | the late stage's count of router violations on the planted short's check report, and its stop on a report line that it cannot read |
| `make mutant-proofs` | the proofs of surviving mutants held to be equivalent, with their controls, at the level's client count (`PROOFS` names entries), which take about an hour and run by hand outside CI |
| `make test-bench-directed`, `make test-bench-clients` | the bad-input tests of those runs, on a planted RTL fault in a copy |
| `make test-bench-held-cut` | the `reset_pkt` run at 12 clients on a copy of the RTL whose client 10 never drops a cut descriptor held in its prefetch slot, which must fail and name the stalled client |
| `make bench-held-cut-probe`, `make test-bench-held-cut-probe` | the `reset_pkt` run at 8, 12 and 16 clients with a probe that reads the held cut's prefetch slot as `pkt_rst_n` falls and when the abort reaches the buffer, and the probe's failure on a cut on client 9, a cut in the third beat, a missing case and a missing report. The first fails at every count, because the slot is still `PENDING` as `pkt_rst_n` falls (`runs/held-cut-probe-1.rst`) |
| `python3 -m unittest discover -s model` | the reference model's tests |
| `python3 model/make_cases.py` | regenerates the testbench cases in `tests/cases/` (with `--clients 12 --out tests/cases_c12`, those of the twelve-client configuration) |
