# Monazite-GSE

Monazite-GSE is the remote atomic gather-scatter engine of a supercomputer
NIC, one per network port. It takes descriptors on a 128-bit command stream
and expands strided (up to three dimensions) or indexed descriptors into four
element addresses a core cycle. It reads the elements on four
credit-controlled host lanes with up to 512 reads in flight and packs them
into 256-bit packets for the fabric. For scatter it splits 256-bit ingress
payload into four 64-bit element writes a cycle, with byte masks and an
atomic opcode. The block `gse` is closed flat on ASAP7 at a long-life grade,
with core_clk at 1.1 GHz, port_clk at 1.2 GHz and 11 SRAM macros. The RTL
has four descriptor contexts.

![Routed block of run 30 (RTL 91bac64, flow 5835340), drawn by flow/image.tcl](runs/routed.png)

## Status

The RTL of this commit is the one frozen at 1e6d1bc with the repairs of
seven faults found at the ports (completion counts, early and short ingress
packets, the write fence, egress after a core reset, short gather packets
and offset arrays that start inside a line), at commit 91bac64. The eighth
fault, the cycles lost at each change of context, is repaired on a branch
that has not yet been laid out (see *Open items*). The testbench holds a
test of each fault.

Run 30 lays this RTL out with the flow of commit 5835340. It routes without
violations, and its routed ECO met setup and hold at SS and FF on the
extraction. The whole sign-off command on run 30 gave `SIGNOFF PASS` with
28 checks passing (`runs/signoff_run30.txt`, figures in
`runs/signoff.csv`). `make check-final`, `scan-sim` and `reset-sim` pass,
`make check-views` reads every view back, and `make check-clocks` passes
all but the trunk share, 92.7% of the clock trunk wire on M6 and M7 against
at least 95%. The block therefore still misses two of the specification's
targets, the trunk share and the rates of several contexts in turn, and is
**not signed off** as a whole.

The sign-off run judged the testbench of commit e0d67fd. Two tests have
since been made robust to a shift of a few cycles in the RTL's timing, and
the context-change tests widened. On that testbench `make bench-16` and
`bench-wrong` pass, and the sign-off command's lock, design, bench,
coverage and mutant checks pass again with the same four surviving mutants
(`runs/signoff_function_4b14dc8.txt`).

## Targets and measured results

Each figure below is from run 30 (RTL 91bac64, flow 5835340). Paths
through the SRAM macros, power and IR drop rest on the fakeram views,
which are a single typical abstract, so those figures are estimates.

| Target | Specification's limit | Measured | From |
|---|---|---|---|
| Clocks | core_clk 1.1 GHz, port_clk 1.2 GHz asynchronous to it, scan shift 200 MHz | 909 ps, 833 ps and 5 ns in every mode's SDC, sdc check passes | signoff |
| Uncertainty | 30 ps setup, 10 ps hold | 30 ps and 10 ps on both clocks in every mode | signoff |
| Clock skew | 80 ps in each domain | 53.0 ps core_clk, 18.3 ps port_clk (SS) | check-clocks |
| Clock slew | 60 ps | 53.1 ps core_clk, 43.5 ps port_clk (SS), no pin over in any mode or corner | check-clocks |
| Data slew | 100 ps | no pin over (electrical check) | signoff |
| Setup, every mode at SS, TT and FF | not negative | worst +2.4 ps (SS func), +40.1 ps (SS func_bol) | report-timing |
| Hold, every mode at SS, TT and FF | not negative | worst +5.1 ps (FF func), +10.5 ps (FF func_bol), +5.6 ps (FF shift) | report-timing |
| Host lanes, south edge | 360 ps | on the south edge, port slack +15.9 ps setup, +8.4 ps hold | report-timing, check-final |
| Command and ingress, west edge | 450 ps | on the west edge, port slack +10.8 ps setup, +10.3 ps hold | report-timing, check-final |
| Egress, east edge | 400 ps of port_clk | on the east edge, port slack +6.0 ps setup, +17.4 ps hold | report-timing, check-final |
| Modes and scan | functional and scan shift, full scan, clock gating | four modes timed, 16 chains with 21,617 flops | report-timing, scan-sim |
| Scan shift simulation | every chain shifts | pass, 2,431 bits checked at scan_out | scan-sim |
| Four-state reset simulation | no control output unknown after reset | pass, control outputs known from edge 5 | reset-sim |
| Outline | 2:1 at 52% starting utilization, die at most 44,748 um2 | die 298.08 x 150.12 um (44,748 um2) | signoff |
| Keep-out | 20 x 20 um, north-east corner | in place | check-final |
| Routing layers | signals on M1 to M7, power on M8 and M9 | no signal wire above M7 | check-final |
| Static IR drop | 2% a rail (2 mW a 64x256 macro, 1.5 mW another) | 1.06% VDD, 1.25% VSS at 79.4 mW (estimate); `make report-ir` reads 1.02% and 1.10% at 78.7 mW | signoff, report-ir |
| SLVT share | at most 35% of cells | 3.5% of 168,925 cells | check-final |
| Clock trunk wire on M6 and M7 | at least 95% | **92.7%** of 10,137.2 um, missed | check-clocks |
| Gather (`bench_gather_elements_per_kcycle`) | at least 3,960 | 4,000 | signoff |
| Scatter (`bench_scatter_elements_per_kcycle`) | at least 3,960 | 4,000 | signoff |
| Indexed gather (`bench_indexed_gather_elements_per_kcycle`) | at least 3,960 | 4,000 | signoff |
| Indexed gather beside an open, idle indexed scatter (`bench_indexed_gather_open_scatter_elements_per_kcycle`) | at least 3,960 | 4,000 | signoff |
| Several contexts in turn | 3,960, and the header-beat limits for short gather packets | **missed**: gather 3,820 with 64-beat packets, scatter 1,000 with 1-beat packets (see *Open items*) | bench-misses |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.4% of branches | signoff |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30, 19 of 20 | signoff |
| Cells | about 50,000 placed, corrected in the plan to about 127,000 synthesized and 155,000 placed | 126,630 synthesized, 157,176 placed, 174,037 routed | signoff, runs.csv |
| Sign-off command | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks | signoff |

Throughput is in elements per kcycle. In the last column, signoff means the
sign-off run of run 30 (`runs/signoff_run30.txt`), and the other names are
make targets on the routed block, with excerpts in `runs/`
(`routed_timing.txt`, `routed_clocks.txt`, `routed_ir.txt`). The history
of the runs is kept in `runs/runs.csv` and the records in `runs/`, chiefly
`runs/routing.rst`. Release 1.0 (run 23, RTL 1e6d1bc) predates the port
fault repairs; its figures are in `runs/signoff_run23.txt`.

## Open items

**Rates of several contexts in turn.** In the RTL of this commit each
direction has one walker, and a change of context leaves it idle for three
core cycles. Four gather contexts in turn keep 3,820, 3,202, 2,284 and 800
elements per kcycle with 64-, 12-, 4- and 1-beat packets, and four scatter
contexts in turn 3,826, 2,286 and 1,000 with 64-, 4- and 1-beat packets,
against 3,960 and the header-beat limits (3,456 and 1,980 for 4- and 1-beat
gather packets). Two and three contexts in turn give about the same figures.
`make bench-misses` runs these cases and fails on them. They are kept out
of the sign-off bench, which therefore does not judge them, and they stand
in `signoff/pending`.

The repair is on branch `fix-ctx-both` (commit ef62e6a), which has not
been laid out and is not in this commit:

- Gather: a standby register set is fetched from the context table while
  the current packet runs and copied into the walker at the change, in two
  steps, so that the address stages still read plain registers.
- Scatter: a port stage ahead of the ingress buffer settles each packet's
  count, the walker switches context on the edge after the last grant and
  reads the new context's state from the table, where the step sums are
  now formed once for each descriptor.

On that branch `make bench-16` passes all 12 runs and `make bench-misses`
passes with the tests of run 30's bench (gather 4,002, 4,000, 3,492 and
2,000, scatter 4,000 at every packet length). With the widened tests of
this commit one case still fails: two gather contexts in turn with 1-beat
packets give 1,334 against 1,980, because a context that comes back after
one packet is fetched again only once its save and its last cursor have
been written. Synthesis gives 133,893 cells (+6,930), and placement
(run 34) read -1.6 ps of setup, against -52.2 ps for run 27 at the same
stage (`runs/routing.rst`, *Run 34*).

**Clock trunk share.** Run 23's layout showed three causes of trunk wire
below M6: one register (`u_iter.g_walker[1].sign`) on a trunk net, which
made the global router take the whole net for a leaf net, ten more trunk
nets that the global router left on M4 and M5, and the climbs from about
1,500 tree buffer pins up to the trunk. The flow now answers the first two
ahead of the detailed route:

- The tree stage (`flow/cts.tcl`) moves every register on a trunk net to a
  leaf net, and keeps the trunk rule's double spacing on M6 and M7 only.
- At the end of the global-route stage, `flow/trunk_guides.tcl` (sourced by
  `flow/grt.tcl`) raises every trunk net's remaining guides to M6 and M7.

Run 25, built with these changes from an empty build folder (flow
d57590b), has all of its trunk guides on M6 and M7 at global route and
92.7% of its routed trunk wire, and run 30 has 92.7% of 10,137.2 um. That
is still under 95%. What is left is the climb at each of about 1,400
buffer pins, 0.46 um of M2 to M5 wire a pin, where the router makes the
step to the trunk's track on M3 to M5 (`runs/routing.rst`, *Run 25*). A
trial with larger leaf clusters and tree buffers kept clear of the power
straps (run 26) reached 93.2% and was left out, since its clock slew came
within 1 ps of the limit on the estimate and its setup within 0.1 ps.

**Hold margin for flat timing at the top level.** Run 30 holds +5.1 ps
at FF in func and +5.6 ps in shift, and +10.5 ps in func_bol and shift_bol,
on its extraction (`runs/routed_timing.txt`). A top level that times the
block flat can see up to about 5 ps less hold at its registers
(integration notes), so the margin in func is about used up. The flow pads
hold to 15 ps on the global-route estimate in two rounds, and the routed
ECO swaps a register's leaf buffer where no pad fits.

## Machine and run time

The detailed route runs alone on the machine at 14 threads. It peaked at
49.0 GB in 2 h 49 min in run 23 (about 7 GB of it in swap), and at 47.8 GB
in a clean build of e53f606. Run 25's route, with the trunk changes above
and about 8,800 more hold cells, peaked at 26.3 GB and converged in 35
minutes after seven iterations, and run 30's peaked at 26.4 GB in 55
minutes after six. The routed ECO of run 30 routed two nets again and
peaked at 33.0 GB. Which change made the difference to run 23 was not
isolated, so the earlier peak is still possible. On a 48 GB machine you
need a swap file of about 32 GB. The route and ECO stages stop before
routing when the free memory is below their estimate (about 45 GB),
unless `GSE_ROUTE_SWAP=1` is set. For example:

    sudo fallocate -l 32G /swapfile
    sudo chmod 600 /swapfile
    sudo mkswap /swapfile
    sudo swapon /swapfile
    GSE_ROUTE_SWAP=1 make signoff

The stages of run 25 took about 1 h 45 min from an empty build folder to the
routed block with its ECO. The sign-off run of run 23 took 2 h 53 min, and
that of run 30 4 h 15 min at `-j 12` on a machine shared with other runs,
most of it in four timing audits of about 35 minutes each, one at a time.

## Repeatability

Thread counts are fixed in the Makefile and cannot be given on the command
line. Every stage runs at 8 threads, and pin access, the detailed route and
the ECO's route run at 14. Synthesis through global route gave the same
figures at 6, 8 and 10 threads in runs 20 to 23 and in a clean build of
e53f606, and run 25's tree stage, run twice at 8 threads, wrote the same
database byte for byte. The detailed route did not repeat:

| Detailed route | Run 23 | Clean build of e53f606 |
|---|---|---|
| Pin access threads | 6 | 8 |
| Violations after the first iteration | 41,512 | 41,546 |
| Iterations to no violation | 10 | 8 |
| Setup at SS after the ECO | +4.9 ps | +0.7 ps |
| Hold at FF after the ECO | +0.5 ps | +1.4 ps |

Whether the route repeats exactly at a fixed thread count has not been shown
yet. Release figures therefore come from a `make signoff` that starts from
an empty build folder. Release 1.0's ran on run 23's build folder, whose
stages had been built in separate steps.

## Using the repository

You need the tools below on the path. `signoff` is the project's sign-off
command (version 1.6d in runs 23 and 30), and only its `SIGNOFF PASS` counts.

| Tool | Used for |
|---|---|
| signoff | sign-off checks (`signoff/gse.toml`) |
| Yosys, OpenROAD, OpenSTA | synthesis, layout and timing |
| Verilator, Icarus Verilog | testbench, scan shift and four-state reset simulation |
| KLayout | GDS and layout pictures |
| rumur (Debian package) | Murphi protocol models (`make model`) |
| Python 3 | reference model and checks |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the testbench at 16 contexts and its wrong-expectation runs, the
flow through global placement with its constraint, floorplan and IR source
checks, and `signoff run --early` on the placed database. It aims at 20
minutes.

The stages are `make synth`, `floorplan`, `place`, `ir`, `cts`, `grt`,
`congestion`, `route` (detailed route and routed ECO) and `gds`. The ECO
swaps threshold voltages first, and where a miss is left it changes cells
and routes their nets again. `ECO_SWAPS_ONLY=1` stops it after the swaps,
which is not the default. `GSE_ROUTE_ITERATIONS=N` in the environment stops
the router after iteration N, and `make route` run again starts from the
last saved iteration. The project's own checks are `make check-clocks`,
`check-final`, `scan-sim` and `reset-sim`. `make signoff` rebuilds the block
to GDS, runs the sign-off command with `--record` and then those checks, and
fails if any part fails.

Build results go to `build/`, which can be a link to a cache folder. A stage
runs again when the content of its inputs changes, not their dates. Each
stage's side products (the scan chain record, the IR source files, and the
ECO's netlist, DEF and SDC) are targets of the stage, so a missing one makes
its stage run again. Without these rules a `make signoff` from an empty
build folder of commit e53f606 stopped at the views.

The fakeram Liberty files charge about 3 mW of clock power to each macro
pin. The flow reads copies without their power groups, so that each macro
counts the specification's 2 mW (64x256) or 1.5 mW (others).

The views and reports are built from `build/flow/route/final.odb` and its
extraction:

| Target | Writes |
|---|---|
| `make views` | `build/flow/views/` with GDS, LEF, Liberty (func and func_bol at SS, TT and FF), netlist and scan chain record, SPEF and SDC |
| `make check-views` | each view read back in a fresh session |
| `make reports` | `build/flow/reports/` with timing, IR drop and clock reports (`report-timing`, `report-ir`, `report-clocks`) |

With `RUN=N RUN_COMMIT=SHA`, each report target also writes a short excerpt
into `runs/`.

## Release

Release 1.0 is commit aae3b59, with the figures of run 23. It passes the
sign-off command and misses the trunk target, so it is not signed off as a
whole. Its `make signoff` ran with `ECO_SWAPS_ONLY=1`, which changed
nothing because the swaps closed every miss.

No release has been made since. Run 30's sign-off run above is the present
state of the block (RTL 91bac64, flow 5835340). It ran on a build folder
whose stages were built in separate steps, with the placement and tree
stages of run 27, which had the same inputs, and not from an empty folder.
`signoff run --release` has not been run on it, since the trunk target and
the rates of several contexts are open. The routed ECO is a stage of the
flow, so no separate ECO script or metal-change patch is kept.
