# Germander-WOU

Germander-WOU is the peer write ordering unit of one quadrant (16 ports) of a
64-port GPU interconnect switch, built in ASAP7 for a 1.0 GHz core clock. Each
port's writes are tagged with the epoch of their ordering stream, and a flag
write leaves on its slice's release channel only after every earlier write of
its stream has been acknowledged. The unit (`wou_top`) is one hardened ordering
slice (`wou_slice`, two ports, five SRAM macros) placed eight times, with the
acknowledgment network, the configuration decoder and the port buffers in the
top level: 40 macros in all.

![Placed wou_slice](runs/img/wou_slice_place.png)

Both levels are synthesized at full size, placed, and have clock trees with
timing repair. The slice's global routing overflows in the channel between
its payload RAMs, so neither level has been routed in detail or streamed to
GDS yet, and nothing here is signed off. The RTL is not frozen.

## Targets and measured figures

Figures come from the runs in `runs/index.rst`. Slack is at SS with 5% OCV,
10% on the SRAMs and 30 ps uncertainty, with placement parasitics, so it is an
estimate until routing and extraction exist. Placement figures use ideal
clocks; clock tree figures use the built trees.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, slice | 1.0 GHz, slack >= 0 | -33.9 ps WNS after placement | wou_slice placement 6, `319c50d` |
| core clock, slice, after the clock tree | 1.0 GHz, slack >= 0 | -42.4 ps WNS; hold -3.9 ps at FF | wou_slice clock tree, `23a5402` |
| core clock, unit top | 1.0 GHz, slack >= 0 | -55.1 ps WNS after placement | wou_top placement 3, `bf57f75` (slice views of an earlier slice tree) |
| core clock, unit top, after the clock tree | 1.0 GHz, slack >= 0 | -148.9 ps WNS; hold -9.0 ps at FF | wou_top clock tree, `b77f141` (slice views of an earlier slice tree) |
| core clock, flat unit | 1.0 GHz, slack >= 0 | -182.0 ps at SS, -29.9 ps at FF; hold -1.9 ps; shift mode passes | flat timing on the clock tree databases of `23a5402` and `b77f141` |
| hold at FF, slice | >= 0 | -6.2 ps after placement | wou_slice placement 5, `d866377` |
| write rate per port | 1.0 beat per cycle | 1.0 | bench `test=workload`, `0303fc7` |
| acknowledgments | 16 per cycle | 16.0 (9.76 with uniform ports) | bench `test=workload`, `0303fc7` |
| release spacing | 3 cycles | 3.0 | bench `test=workload`, `0303fc7` |
| request to tag | at most 4 cycles | 2 | bench `dr12_latency`, `0303fc7` |
| acknowledgment to release | at most 12 cycles | 10 | bench `dr12_latency`, `0303fc7` |
| slice cells | about 23,000 | 26,333 synthesized at STREAMS 16; 27,280 placed | synthesis `f53c106`, wou_slice placement 5 `d866377` |
| top cells | about 14,000 | 27,953 synthesized (LVT and RVT only); 44,929 placed with port buffers and channel repeaters | synthesis `7618470`, wou_top placement 2 `d866377` |
| slice utilization | 54% | 54.1% | wou_slice placement 5, `d866377` |
| channels between slices | at most 12 um | 8.64 um (60.48 um pitch) | wou_top placement 1, `de7e4ed` |
| SLVT share | at most 28% | 12.1% slice, 0% top | wou_slice placement 5, wou_top placement 2, `d866377` |
| mutants caught | 85% all, 70% control | slice 29 of 30 and 19 of 20; top 28 of 30 and 18 of 20 | mutation runs on `319c50d` with the bench of `a46c352` |
| coverage, lines and branches | 90% each | 100% and 100% at both levels | coverage runs on `319c50d` with the bench of `a46c352` |
| insertion delay | at most 595 ps | 708.7 ps at SS, flat, placement estimates | flat check on the clock tree databases of `23a5402` and `b77f141` |
| skew, flat domain | at most 100 ps | 278 ps at SS, flat | same flat check |
| clock-pin slew at TT | at most 60 ps | 150.6 ps, flat, 13,248 pins over | same flat check |
| hold buffers | under 10% of cell area | 5.24% slice, 1.53% top | cell check on the clock tree databases of `23a5402` and `b77f141` |
| static IR drop | 3% per rail | not measured: no power analysis yet | |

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
| `make cts-<level>`, `make route-<level>`, `make final-<level>` | clock tree with timing repair, global and detailed routing, extraction with the final database, netlist and GDS |
| `make views-wou_slice` | the slice's LEF abstract and its timing view at SS, FF and TT, one corner a session, from the slice's clock tree stage (`VIEW_STAGE=final` for the routed slice's) |
| `make check-wou_slice`, `make test-checks` | the floorplan and scan check, and its bad-input test |
| `make check-scan-wou_slice`, `make check-scan-wou_top` | the scan shift flush of every chain on the placed netlists (with its bad-input test at the slice) |
| `make flat-timing`, `make flat-timing-cts` | flat timing of the unit and its flat clock tree check, on the final views or on the clock tree databases |
| `make check-cells`, `make test-flat-checks` | hold-buffer share, SLVT share, slice utilization and channel widths, and the bad-input tests of the flat checks |
| `make signoff` | every level to GDS, the sign-off command on each, then the project's own checks (no level reaches GDS yet) |

`build/` holds every result. It may be a link to a cache folder, and `make`
rebuilds everything in it from the committed files.
