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
fault, the cycles lost at each change of context, is not repaired (see
*Open items*). The testbench holds a test of each fault, and the sign-off
command's lock, design, bench, coverage and mutant checks pass on this RTL
and bench.

Run 30 lays this RTL out with the flow of commit 5835340. It routes without
violations, and its routed ECO met setup (+2.6 ps on core_clk, +10.9 ps on
port_clk) and hold (+5.1 ps) at SS and FF on the extraction. On run 30,
`make check-final`, `scan-sim` (16 chains, 21,617 flops) and `reset-sim`
pass, and `make check-clocks` passes all but the trunk share: clock slew
53.1 ps on core_clk and 43.5 ps on port_clk at SS (limit 60), skew 53.0 and
18.3 ps (limit 80), and 92.7% of 10,137.2 um of trunk wire on M6 and M7
(limit 95%). Of the sign-off command, the size, structure, equiv, rtl, lvs,
gatesim and drc checks had passed on run 30 when its run was stopped with
the session (`runs/signoff_run30_partial.txt`); the others, IR among them,
were not judged, and `make report-timing` and the views were not run. The
table below therefore still gives release 1.0 (run 23, RTL 1e6d1bc), which
predates the repairs. The whole sign-off command has not been run on run
30, so it is **not signed off**.

Release 1.0 (commit aae3b59) is built from run 23 (RTL 1e6d1bc, synthesis
964d7c4, flow eaaad4a). Its `make signoff` gave `SIGNOFF PASS` with all 28
checks passing (`runs/signoff_run23.txt`), and `signoff run --release` on
the same layout gave `SIGNOFF PASS` with 29 (`runs/signoff_release_run23.txt`).
The block still misses the specification's clock trunk target. Only 86.8% of
the clock trunk wire lies on M6 and M7 against at least 95%, as measured by
`make check-clocks`. The specification accepts the block only when it signs
off and meets that target, so the block is **not signed off** as a whole.

## Targets and measured results

Each figure below is from the release run, run 23, unless its row names
another run. Paths through the SRAM macros, power and IR drop rest on the
fakeram views, which are a single typical abstract, so those figures are
estimates.

| Target | Specification's limit | Measured | Run, commit, from |
|---|---|---|---|
| Clocks | core_clk 1.1 GHz, port_clk 1.2 GHz asynchronous to it, scan shift 200 MHz | 909 ps, 833 ps and 5 ns in every mode's SDC, sdc check passes | 23, eaaad4a, signoff |
| Uncertainty | 30 ps setup, 10 ps hold | 30 ps and 10 ps on both clocks in every mode | 23, eaaad4a, signoff |
| Clock skew | 80 ps in each domain | 55.0 ps core_clk, 15.1 ps port_clk | 23, eaaad4a, check-clocks |
| Clock slew | 60 ps | 47.5 ps core_clk, 43.0 ps port_clk, no pin over in any mode or corner | 23, eaaad4a, check-clocks |
| Data slew | 100 ps | no pin over (electrical check) | 23, eaaad4a, signoff |
| Setup, every mode at SS, TT and FF | not negative | worst +4.9 ps (SS func), +47.1 ps (SS func_bol) | 23, eaaad4a, report-timing |
| Hold, every mode at SS, TT and FF, at FF with and without the aging derate | not negative | worst +0.5 ps (FF func), +7.3 ps (FF func_bol), +3.1 ps (FF shift) | 23, eaaad4a, report-timing |
| Host lanes, south edge | 360 ps | on the south edge, port slack +10.3 ps setup, +7.3 ps hold | 23, eaaad4a, report-timing, check-final |
| Command and ingress, west edge | 450 ps | on the west edge, port slack +9.9 ps setup, +7.2 ps hold | 23, eaaad4a, report-timing, check-final |
| Egress, east edge | 400 ps of port_clk | on the east edge, port slack +26.6 ps setup, +14.0 ps hold | 23, eaaad4a, report-timing, check-final |
| Modes and scan | functional and scan shift, full scan, clock gating | four modes timed, 16 chains with 21,260 flops | 23, eaaad4a, report-timing, scan-sim |
| Scan shift simulation | every chain shifts | pass, 2,404 bits checked at scan_out | 23, eaaad4a, scan-sim |
| Four-state reset simulation | no control output unknown after reset | pass, control outputs known from edge 5 | 23, eaaad4a, reset-sim |
| Outline | 2:1 at 52% starting utilization, die at most 44,748 um2 | die 298.08 x 150.12 um (44,748 um2) | 23, RTL 1e6d1bc, signoff |
| Keep-out | 20 x 20 um, north-east corner | in place | 23, eaaad4a, check-final |
| Routing layers | signals on M1 to M7, power on M8 and M9 | no signal wire above M7 | 23, eaaad4a, check-final |
| Static IR drop | 2% a rail (2 mW a 64x256 macro, 1.5 mW another) | pass on VDD and VSS, no figure kept. Run 21 read 1.06% and 1.24% (estimate) | 23, eaaad4a, signoff. 21, b652add |
| SLVT share | at most 35% of cells | 4.0% of 158,872 cells | 23, eaaad4a, check-final |
| Clock trunk wire on M6 and M7 | at least 95% | **86.8%** of 9,823.7 um, missed. 92.7% in run 25 (d57590b), the present flow, on a route without violations and not yet through the sign-off command. 93.2% in run 26, a trial of larger leaf clusters that was left out. 92.9% in run 24 (721f164), a trial trunk stage that left 151 router violations and is no longer in the flow | 23, eaaad4a, check-clocks |
| Gather (`bench_gather_elements_per_kcycle`) | at least 3,960 | 4,000 | 23, RTL 1e6d1bc, signoff |
| Scatter (`bench_scatter_elements_per_kcycle`) | at least 3,960 | 4,000 | 23, RTL 1e6d1bc, signoff |
| Indexed gather (`bench_indexed_gather_elements_per_kcycle`) | at least 3,960 | 4,000 | 23, RTL 1e6d1bc, signoff |
| Indexed gather beside an open, idle indexed scatter (`bench_indexed_gather_open_scatter_elements_per_kcycle`) | at least 3,960 | 4,000 | 23, RTL 1e6d1bc, signoff |
| Coverage | 90% of lines and branches | pass | 23, RTL 1e6d1bc, signoff |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30, 19 of 20 | 23, RTL 1e6d1bc, signoff |
| Cells | about 50,000 placed, corrected in the plan to about 127,000 synthesized and 155,000 placed | 126,073 synthesized, 156,302 placed, 163,984 routed | 23, synthesis 964d7c4, eaaad4a |
| Sign-off command | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks, 29 with `--release` | 23, eaaad4a, signoff |

Throughput is in elements per kcycle. In the last column, signoff means the
sign-off run of `make signoff` (`runs/signoff_run23.txt`), and the other
names are make targets on the routed block.

Run 23's sign-off judged the limits of the release, with a die of at most
47,370 um2 and the gather and scatter goals alone. Its recorded figures
(`runs/signoff.csv`) also meet the present limits. The history of the runs
is kept in `runs/runs.csv` and the records in `runs/`, chiefly
`runs/routing.rst`.

## Open items

**Rates of several contexts in turn.** Each direction has one walker, and a
change of context leaves it idle for three core cycles. Four gather
contexts in turn keep 3,820, 3,202, 2,284 and 800 elements per kcycle with
64-, 12-, 4- and 1-beat packets, and four scatter contexts in turn 3,826,
2,286 and 1,000 with 64-, 4- and 1-beat packets, against 3,960 and the
header-beat limits. `make bench-misses` runs these cases and fails on them.
They are kept out of the sign-off bench, which therefore does not judge
them, and they stand in `signoff/pending`. A standby gather walker, loaded
while the current packet runs, reached every gather rate on RTL but added
8,569 cells and left -138.1 ps at placement (run 28), and was left out.
Taking a scatter group in the cycle after its walker fetch leaves two idle
cycles (3,880, 2,666 and 1,334) and was not laid out. A scatter with no idle
cycle at 1-beat packets needs the next context's walker state a cycle ahead
of the ingress buffer's head, which the two-beat buffer cannot give.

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
92.7% of its routed trunk wire, on a route without violations. That is
still under 95%. What is left is the climb at each of 1,426 buffer pins,
0.46 um of M2 to M5 wire a pin, where the router makes the step to the
trunk's track on M3 to M5 (`runs/routing.rst`, *Run 25*). Run 25 has not
been through the whole sign-off command; its slack, electrical and corner
checks pass (`signoff run --only slack,electrical,corners`). A trial with
larger leaf clusters and tree buffers kept clear of the power straps (run
26) reached 93.2% and was left out, since its clock slew came within 1 ps of
the limit on the estimate and its setup within 0.1 ps.

**Hold margin for flat timing at the top level.** Release 1.0 holds
+0.5 ps at FF func, but a top level that times the block flat can see up
to about 5 ps less hold at its registers (integration notes). The flow now
pads hold to 15 ps on the global-route estimate in two rounds, and the
routed ECO swaps a register's leaf buffer where no pad fits. Run 25 holds
+6.0 ps at FF in func and shift and +10.2 ps in func_bol and shift_bol, on
its extraction (`runs/routed_timing.txt`).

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
routed block with its ECO, and the sign-off run of run 23 took 2 h 53 min.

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
command (version 1.6d in run 23), and only its `SIGNOFF PASS` counts.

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

Release 1.0 is commit aae3b59, with the figures of run 23 above. It passes
the sign-off command and misses the trunk target, so it is not signed off as
a whole. Its `make signoff` ran with `ECO_SWAPS_ONLY=1`, which changed
nothing because the swaps closed every miss. Later commits change the tree
and global-route stages, so they build a different layout. Release 1.1 has
not been made yet.
