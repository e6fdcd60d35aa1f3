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

![Routed block of run 38 (RTL 0769d0c, flow 546bda6), drawn by flow/image.tcl](runs/routed.png)

## Status

The RTL of this commit is the one frozen at 1e6d1bc with the repairs of
eight faults found at the ports (completion counts, early and short ingress
packets, the write fence, egress after a core reset, short gather packets,
offset arrays that start inside a line, and the cycles lost at each change
of context), of the index window for offset arrays that start on a line
(commit 0769d0c), of the index ring's write queue (commit 9aae381), and of
the indexed full rate of one direction alone (commit 2e61617). The joined
index window holds six lines, so that an indexed scatter with 64-bit
offsets that start inside a line takes a group in every cycle, and the
write queue holds six lines for each index buffer macro, so that one
indexed direction alone keeps full rate while the host returns up to twelve
of one macro's offset lines in a row. The testbench holds a test of each,
and the sign-off bench judges the rates of several contexts in turn.

On this RTL the cases `indexed_scatter_skewed_alone` and
`indexed_block_answers` of the `gather_indexed` run give 4,000 elements per
1,000 core cycles in every row (a scatter alone with a 64-bit array 8 bytes
into a line at L = 20, 60 and 120, and blocks of 16 index answers at L =
120 for either direction). The RTL of commit dca7777 gave 3,000 and 3,032
there. Longer runs of one macro's lines are listed misses (see *Open
items*). The results of `make bench-16`, `make bench-wrong`, `make
bench-misses` and the sign-off command's function groups on this commit
are in `runs/indexed_rates.rst`.
The gather context-turn cases across 4 GiB boundaries fail, with a wrong
read address, when any one of the three bypasses of the cursor's high half
is switched off in a copy of the RTL. The gather case `gather_large_counts`, in the
`gather_strided` run, reads three strided gathers whose counts set bit 15
of each operand of the loader's two multiplies (count0 - 1 and count1, then
count1 - 1 and count2). On a copy of the RTL whose loader starts the first
multiply one step late (`rtl/gse_cmd.v`, the step that a strided descriptor
takes on leaving the wait phase), that run fails in this case, with wrong
read addresses and a gather that completes with none of its 65,536 reads,
and the other eleven runs of `make bench-16` pass.

This RTL has no routed layout yet. Its floorplan passes the region check
with the regions drawn from where a global placement of this RTL puts each
unit (`runs/region_check.rst`, *Regions from a placement*): the fullest
region holds 58.2% of its free area, against the check's 60%. Run 42
builds it from an empty build folder. Its first global route stopped with
routing congestion after hold pads on 12,003 pins, 10,408 of them scan
inputs that the 15 ps margin of that stage padded although they held 10
to 15 ps. With a 12 ps margin (1,641 pads) the stage stopped again: its
clock repair (30 clock drivers made stronger, six clock nets split) leaves
the incremental global route congested on clock-tree nets, and a copy of
the stage without that repair routes with no congestion (`runs/routing.rst`,
*Run 42*). The block has no detailed route on this RTL.

Runs 39 to 41 laid out the RTL of commit 9aae381 (three-line queue, four
joined window lines) in the outline fixed at RTL freeze (298.08 x 150.12
um). The routed ECO converged on neither. Run 40's extraction reads setup
+0.8 ps (SS `func`) and hold -4.9 ps (FF `func`), 14 data pins over the
100 ps limit, up to 116.2 ps, two clock pins at up to 91.0 ps and a
core_clk skew of 80.8 ps (`runs/routing.rst`, *Run 40*). Run 41's ECO
closing report reads hold -17.3 ps and data slew up to 128.2 ps.

`make signoff` from a clean checkout stopped at the detailed route's
memory check (FLW-0007) on machines with 44.7 GB free, since the check
expected 45.3 GB where the router peaks at about 29 GB. The route and ECO
stages now expect 170 kB an instance (31.1 GB for that block), and `make
check-router-memory` in CI holds that estimate to the recorded peaks. Run
41 built RTL 9aae381 from an empty build folder without swap: both checks
passed (44.6 and 40.1 GB free), the route peaked at 29.3 GB and the ECO at
36.7 GB. `make signoff` on run 41's build folder (checkout of commit
dca7777) passed the stream-out, the extraction and the views; its sign-off
command was ended with its session after 21 of its groups, with electrical
(14 data pins over 100 ps, up to 116.2 ps) and slack (hold -4.9 ps at FF
in `func` and `shift`, 2 endpoints) failing and the rest of those groups
passing. Its exception audits and the project's own checks did not run
(`runs/routing.rst`, *Run 41*).

The whole sign-off command has not yet given a result on any layout since
run 38, so the block is **not signed off**. It also misses the clock trunk
share (see *Open items*). Run 38, the layout of RTL 0769d0c, gave `SIGNOFF
PASS` in the whole command (`runs/signoff_run38.txt`).

## Targets and measured results

The figures are those of run 38 (RTL 0769d0c, flow 546bda6). Signoff means
its sign-off run (`runs/signoff_run38.txt`), whose bench, coverage and
mutant checks ran on RTL 0769d0c. On this commit's RTL the same groups give
the same coverage and mutant figures and the same four throughput goals
(`runs/signoff_function_c7d91bf.txt`). The other names in the last column are make
targets on the routed block, with excerpts in `runs/`: `routed_timing.txt`,
`routed_clocks.txt` and `routed_ir.txt`. Paths through the SRAM macros,
power and IR drop rest on the fakeram views, which are a single typical
abstract, so those figures are estimates. Throughput is in elements per
kcycle.

| Target | Specification's limit | Run 38 | From |
|---|---|---|---|
| Clocks | core_clk 1.1 GHz, port_clk 1.2 GHz asynchronous to it, scan shift 200 MHz | 909 ps, 833 ps and 5 ns in every mode's SDC | signoff |
| Uncertainty | 30 ps setup, 10 ps hold | 30 ps and 10 ps on both clocks in every mode | signoff |
| Clock skew | 80 ps in each domain | 61.5 ps core_clk, 18.0 ps port_clk (SS) | check-clocks |
| Clock slew | 60 ps | 54.2 ps core_clk, 45.4 ps port_clk (SS), no pin over in any mode or corner | check-clocks |
| Data slew | 100 ps | no pin over | signoff |
| Setup, every mode at SS, TT and FF | not negative | worst +3.5 ps (SS func), +53.0 ps (SS func_bol) | report-timing |
| Hold, every mode at SS, TT and FF | not negative | worst +2.7 ps (FF func), +2.2 ps (FF shift), +7.6 ps (FF func_bol) | report-timing |
| Host lanes, south edge | 360 ps | on the south edge, port slack +9.7 ps setup, +2.7 ps hold | report-timing, check-final |
| Command and ingress, west edge | 450 ps | on the west edge, port slack +18.6 ps setup, +3.9 ps hold | report-timing, check-final |
| Egress, east edge | 400 ps of port_clk | on the east edge, port slack +19.8 ps setup, +16.3 ps hold | report-timing, check-final |
| Modes and scan | functional and scan shift, full scan, clock gating | four modes timed, 16 chains with 23,530 flops | report-timing, scan-sim |
| Scan shift simulation | every chain shifts | pass, 2,550 bits checked at scan_out | scan-sim |
| Four-state reset simulation | no control output unknown after reset | pass, control outputs known from edge 5 | reset-sim |
| Outline | 2:1 at 52% starting utilization, die at most 44,748 um2 | die 298.08 x 150.12 um (44,748 um2), 55.2% starting utilization | signoff, check-floorplan |
| Keep-out | 20 x 20 um, north-east corner | in place | check-final |
| Routing layers | signals on M1 to M7, power on M8 and M9 | no signal wire above M7 | check-final |
| Static IR drop | 2% a rail (2 mW a 64x256 macro, 1.5 mW another) | 1.07% VDD, 1.26% VSS at 81.7 mW in the sign-off run; `make report-ir` reads 1.03% and 1.11% at 81.4 mW (estimate) | signoff, report-ir |
| SLVT share | at most 35% of cells | 3.5% of 180,026 cells | check-final |
| Clock trunk wire on M6 and M7 | at least 95% | **91.8%** of 11,610.6 um, missed | check-clocks |
| Gather (`bench_gather_elements_per_kcycle`) | at least 3,960 | 4,000 | signoff |
| Scatter (`bench_scatter_elements_per_kcycle`) | at least 3,960 | 4,000 | signoff |
| Indexed gather (`bench_indexed_gather_elements_per_kcycle`) | at least 3,960 | 4,000 | signoff |
| Indexed gather beside an open, idle indexed scatter (`bench_indexed_gather_open_scatter_elements_per_kcycle`) | at least 3,960 | 4,000 | signoff |
| Several contexts in turn | 3,960, and the header-beat limits for short gather packets (3,456 and 1,980 for 4- and 1-beat packets) | four gather contexts 4,000, 3,998, 3,492 and 2,002 with 64-, 12-, 4- and 1-beat packets, two 4,000, 4,000, 3,490 and 2,000; scatter 4,000 for two, three and four contexts at every length | signoff |
| Indexed, both directions, offset arrays on a line at L = 120 | 1,980 each | 2,000 and 2,000, and 2,000 each with arrays that start 8, 16 or 24 bytes into a line | signoff |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.4% of branches | signoff |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30, 19 of 20 | signoff |
| Cells | about 50,000 placed, corrected in the plan to about 127,000 synthesized and 155,000 placed | 134,543 synthesized and 180,026 in the layout (sign-off's counts); 166,315 placed before the clock tree | signoff, runs.csv |
| Sign-off command | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks | signoff |

The history of the runs is kept in `runs/runs.csv` and the records in
`runs/`, chiefly `runs/routing.rst`. Release 1.0 (run 23, RTL 1e6d1bc)
predates the port fault repairs; its figures are in
`runs/signoff_run23.txt`.

## Open items

**Clock trunk share.** 91.8% of run 38's clock trunk wire is on M6 and M7
(92.6% in run 40), against at least 95%. The tree stage (`flow/cts.tcl`) moves every register
on a trunk net to a leaf net and keeps the trunk rule's double spacing on
M6 and M7 only, and at the end of the global-route stage
`flow/trunk_guides.tcl` raises every trunk net's remaining guides to M6 and
M7. What is left is the climb from each tree buffer's pin to the trunk,
about 0.5 um of M2 to M5 wire at each of about 1,400 pins, where the router
makes the step to the trunk's track on M3 to M5 (`runs/routing.rst`, *Run
25*). A trial with larger leaf clusters and tree buffers kept clear of the
power straps (run 26) reached 93.2% and was left out, since its clock slew
came within 1 ps of the limit on the estimate and its setup within 0.1 ps.

**Layout of this RTL.** This RTL has no routed layout, and the sign-off
command's layout, IR, macro and exception groups have not run on it. The
layouts of the previous RTL (runs 40 and 41) missed data slew, hold and
clock slew after the routed ECO (see *Status*), where the legalizer moved
resized cells by up to 16.7 um and their nets were routed again from the
new places. The ECO now sizes a driver or clock buffer only to a cell that
fits where it stands, buffers or splits the net otherwise, and repeats the
data sizing one stage back; this has run on run 41's database as a trial
without its route, and not yet on a routed layout.

**Indexed rate while the host returns long runs of one macro's lines.**
One indexed direction alone with 64-bit offsets keeps full rate only while
the host returns at most twelve of one index buffer macro's lines in a row
(plan, *Write queue*). With the index lane answered in blocks of 32, 64 and
56 requests, one macro's lines first, every answer within L, it keeps
3,096, 2,448 and 2,464 elements per 1,000 core cycles against the
specification's 3,960, in either direction. These rows are the case
`indexed_long_block_answers`, outside the sign-off runs, and `make
bench-misses` (part of `make ci`) holds them to failing on exactly these
checks. The host rules allow runs of up to about L/2 lines, and a queue
that covers them would take about 16,000 more flops.

**Restart in a joined ring whose host returns one macro's lines
together.** The plan (*Index ring*, *Write queue*) shows that such a
restart keeps to its bound, as in the split ring. `indexed_block_answers`
offers that response order for the rates, but no directed test measures a
restart's bound under it.

**Hold margin for flat timing at the top level.** Run 38 holds +2.7 ps at
FF in func and +2.2 ps in shift, and +7.6 ps in func_bol and shift_bol, on
its extraction (`runs/routed_timing.txt`). A top level that times the block
flat can see up to about 5 ps less hold at its registers (integration
notes), so the margin in func and shift is used up there. The worst paths
are input ports on the south edge (`host_rd_rsp_valid[3]` to
`u_tracker.rsp_valid[3]`). The flow pads hold to 15 ps on the global-route
estimate in two rounds, and the routed ECO's swaps left +5.4 ps on the
extraction before its reroute. The extraction after the reroute reads +2.7
ps in `make report-timing`, whose sessions load each corner's libraries
alone; the difference has not been traced, and no stage of the flow times
the final extraction (`make report-timing` does).

## Machine and run time

The detailed route runs alone on the machine at 14 threads. Since run 25,
which kept the clock trunks' double spacing to M6 and M7 and their guides
on those layers, its peaks were 26.3 to 29.3 GB (runs 25, 30, 36, 37 and
39), 155 to 159 kB an instance; runs 16 and 23 peaked at 47.8 and 49.0 GB.
Which of run 25's changes cut the memory was not isolated.
The routed ECO keeps its timing session while it routes its changed nets
again, and peaked 6.0 to 7.5 GB above the route of the same block (33.0 to
36.8 GB). The route and ECO stages estimate the router's peak at 170 kB an
instance (`flow/memory.tcl`; 31.1 GB for run 39's 191,797 instances) and
stop before routing where the estimate does not fit within 2 GB of the
memory free, unless `GSE_ROUTE_SWAP=1` is set. A 48 GB machine with about
45 GB free therefore routes without swap. `make check-router-memory`, part
of CI, compares the estimate with the recorded peaks
(`tests/cases/memory/router_peaks.csv`). A route whose router memory grew
as in run 23 would pass the check and could be ended by the kernel; `make
route` then starts again from the last iteration that the router saved.

The stages of run 37 took about 2 h 25 min from the floorplan to the routed
block with its ECO, and run 38's ECO 25 minutes. The sign-off run of run 38
took 4 h 15 min at `-j 12`. Its last two hours and a half were the macro
check (75 minutes) and the exception audits (79 minutes, one timing session
at a time), each on one core.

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

The routed ECO stage of run 38, run a second time at 14 threads on the same
detailed route, wrote the same database, DEF and netlist byte for byte.
Whether the detailed route itself repeats exactly at a fixed thread count
has not been shown yet. Release figures therefore come from a `make signoff` that starts from
an empty build folder. Release 1.0's ran on run 23's build folder, whose
stages had been built in separate steps.

## Using the repository

You need the tools below on the path. `signoff` is the project's sign-off
command (version 1.6d in runs 23, 30 and 38), and only its `SIGNOFF PASS` counts.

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

No release has been made since. Run 38's sign-off run gives `SIGNOFF
PASS` on RTL 0769d0c. It ran on a build folder whose stages were built
in separate steps (run 37 to the detailed route, then run 38's ECO), and
not from an empty folder. `signoff run --release` has not been run, since
the trunk target is open. The routed ECO is a stage of the flow, so no
separate ECO script or metal-change patch is kept.
