# Germander-WOU

Germander-WOU is the peer write ordering unit of one quadrant (16 ports) of a
64-port GPU interconnect switch, built in ASAP7 for a 1.0 GHz core clock. Each
port's writes are tagged with the epoch of their ordering stream, and a flag
write leaves on its slice's release channel only after every earlier write of
its stream has been acknowledged. The unit (`wou_top`) is one hardened ordering
slice (`wou_slice`, two ports, five SRAM macros) placed eight times, with the
acknowledgment network, the configuration decoder and the port buffers in the
top level: 40 macros in all.

![Routed wou_slice](runs/img/wou_slice_route.png)

The slice is routed and streamed to GDS, and has had one full run of the
sign-off command: it fails on setup and hold slack, on the slew of its scan
enable nets and on the clock-pin slew of 22 registers, and passes the other
24 checks, DRC and LVS among them. The top has its clock tree, but its
global routing overflows over the slice column, so it has no GDS yet and
its sign-off run fails on every layout check. The stock global router
keeps the wires that cross a slice on its blocked layers instead of M7;
the CUGR router lifts them, and the remaining overflow lies where each bus
turns to its slice's pins (see `runs/wou_top_route.rst`). Nothing here is
signed off.

The RTL is frozen at commit `319c50d`. Later RTL changes need a reason from
a report, a review or a failing test. The slice outline is fixed at
311.472 x 51.84 um (16,146.7 um2 of die), at 53.9% utilization after
routing.

## Targets and measured figures

Figures come from the runs in `runs/index.rst`. Slack is at SS with 5% OCV,
10% on the SRAMs and 30 ps uncertainty. Sign-off figures use extracted
parasitics; clock tree and flat figures use placement estimates, so they are
estimates. Every figure that involves a RAM rests on the kit's typical-only
views and is an estimate too.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, slice, signed off | 1.0 GHz, slack >= 0 | setup -129.2 ps at SS; hold -29.7 ps at FF | slice sign-off run, `bfedfe7` |
| core clock, slice, after the clock tree | 1.0 GHz, slack >= 0 | -75.7 ps WNS; hold 2.3 ps at FF | wou_slice clock tree 2, `bfedfe7` |
| core clock, unit top, after the clock tree | 1.0 GHz, slack >= 0 | -73.8 ps WNS; hold 6.8 ps at FF | wou_top clock tree 2, `bfedfe7` (slice views of its clock tree stage) |
| core clock, flat unit | 1.0 GHz, slack >= 0 | -165.8 ps at SS, -1.0 ps at FF; hold -3.4 ps at FF; shift mode passes | flat timing on the clock tree databases of `bfedfe7` |
| write rate per port | 1.0 beat per cycle | 1.0 | slice sign-off run (bench), `bfedfe7` |
| acknowledgments | 16 per cycle | 16.0 (9.76 with uniform ports) | slice sign-off run (bench), `bfedfe7` |
| release spacing | 3 cycles | 3.0 | slice sign-off run (bench), `bfedfe7` |
| request to tag | at most 4 cycles | 2 | bench `dr12_latency`, `0303fc7` |
| acknowledgment to release | at most 12 cycles | 10 | bench `dr12_latency`, `0303fc7` |
| slice cells | about 23,000 | 26,475 synthesized at STREAMS 16; 31,277 routed | synthesis `319c50d`, wou_slice route 2 `bfedfe7` |
| top cells | about 14,000 | 27,953 synthesized (LVT and RVT only); 44,353 after the clock tree with port buffers and channel repeaters | synthesis `7618470`, wou_top clock tree 2 `bfedfe7` |
| slice utilization | 54% | 53.9% routed (311.472 x 51.84 um) | cell check on the routed slice, `bfedfe7` |
| channels between slices | at most 12 um | 8.64 um (60.48 um pitch) | cell check on the top's clock tree database, `bfedfe7` |
| SLVT share | at most 28% | 13.6% slice (routed), 0% top | cell check, `bfedfe7` |
| mutants caught | 85% all, 70% control | slice 29 of 30 and 19 of 20; top 28 of 30 and 18 of 20 | mutation runs on `319c50d` with the bench of `a46c352` |
| coverage, lines and branches | 90% each | 100% and 100% at both levels | coverage runs on `319c50d` with the bench of `a46c352`, in CI |
| insertion delay | at most 595 ps | 634.6 ps at SS, flat, placement estimates | flat clock check on the clock tree databases of `bfedfe7` |
| skew, flat domain | at most 100 ps | 107.3 ps at SS, 99.0 ps at FF, 101.8 ps at TT | same flat check |
| clock-pin slew at TT | at most 60 ps | 66.9 ps flat (136 pins over); 69.8 ps on the routed slice (22 pins) | same flat check; slice sign-off run |
| hold buffers | under 10% of cell area | 5.99% slice (routed), 2.33% top | cell check, `bfedfe7` |
| static IR drop | 1.0% slice, 2.0% top (3% per rail) | slice 0.50% (3.5 mV), an estimate on the specification's RAM power; top not run | slice sign-off run, `bfedfe7` |
| DRC and LVS | clean | slice clean; top not routed | slice sign-off run, `bfedfe7` |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, fields, registers, stalls, reset, and every place where requests meet |
| `doc/plan.rst` | architecture, pipeline and latency, memories, clocks, floorplan and derived sizes |
| `doc/budgets.rst` | the slice's port budgets, derived from its worst placement |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of an ASAP7 open flow: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog and the OpenROAD flow
scripts' ASAP7 platform (`$FLOW_HOME/platforms/asap7`), plus Rumur for the
protocol models. Sign-off is the machine's `signoff` command: only its verdict
SIGNOFF PASS counts as signed off, and what it has not passed yet is listed in
`signoff/pending`.

## Test command

    make check

This runs, for both levels, `signoff run --only lock,design,bench,coverage,mutants`,
the four-state reset check in Icarus with its self-test, the flow through
global and detailed placement of `wou_slice` with the floorplan and scan check
(and its bad-input test), the scan shift flush of the placed slice (and its
bad-input test), and `signoff run --early` on the placed slice and
on the synthesized top. CI runs it through `.ci/run`.

## Make targets

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its ten runs |
| `make model` | runs the Murphi models and the reference model's self-test (outside CI) |
| `make synth-wou_slice`, `make synth-wou_top` | synthesis |
| `make place-wou_slice`, `make place-wou_top` | floorplan, scan swap, power grid, placement, scan stitch and the placed timing report |
| `make cts-<level>`, `make global-route-<level>`, `make route-<level>`, `make final-<level>` | clock tree with timing repair, global routing with repair, fill and detailed routing, extraction with the final database, netlist and GDS |
| `make views-wou_slice` | the slice's LEF abstract and its timing view at SS, FF and TT, one corner a session, from the routed slice (`VIEW_STAGE=cts` for early views from its clock tree stage) |
| `make check-wou_slice`, `make test-checks` | the floorplan and scan check, and its bad-input test |
| `make check-scan-wou_slice`, `make check-scan-wou_top` | the scan shift flush of every chain on the placed netlists (with its bad-input test at the slice) |
| `make flat-timing`, `make flat-timing-cts` | flat timing of the unit and its flat clock tree check, on the final views or on the clock tree databases |
| `make check-cells`, `make test-flat-checks` | hold-buffer share, SLVT share, slice utilization and channel widths, and the bad-input tests of the flat checks |
| `make signoff` | every level to GDS, the sign-off command on each, then the scan flush of both final netlists and the flat checks; fails unless every level gives SIGNOFF PASS and every check passes (the top does not reach GDS yet) |

`build/` holds every result. It may be a link to a cache folder, and `make`
rebuilds everything in it from the committed files.
