# Germander-WOU

Germander-WOU is the peer write ordering unit of one quadrant (16 ports) of a
64-port GPU interconnect switch, built in ASAP7 for a 1.0 GHz core clock. Each
port's writes are tagged with the epoch of their ordering stream, and a flag
write leaves on its slice's release channel only after every earlier write of
its stream has been acknowledged. The unit (`wou_top`) is one hardened ordering
slice (`wou_slice`, two ports, five SRAM macros) placed eight times, with the
acknowledgment network, the configuration decoder and the port buffers in the
top level: 40 macros in all.

![Routed wou_top: M7 lanes (blue) over the eight slices, M4 turns (red) in the channels](runs/img/wou_top_route.png)

Nothing here is signed off. The floorplan was reworked after the first full
pass. Each slice's request and tag field now spans its whole south edge,
every bus wire turns from port order to its own M7 lane in a 51.84 um south
strip and runs straight north on it, and M7 supply pairs feed every slice
pin midpoint (`runs/wou_top_strip.rst`, `runs/wou_top_ir.rst`). The slice
has a hand-built balanced clock tree and the top a branch of few strong
stages with a scripted trim after routing. Global routing of the top fell
from 13,125 units of overflow to about 10.

The slice's third sign-off run passes 25 checks, its clock checks, IR drop,
DRC and LVS among them. It is open on setup (-41.9 ps at SS on the request
data bits), hold (-18.1 ps at FF on the same registers; a shift-mode miss
came from a hold margin since removed) and the slew of 41 pins
(`runs/signoff_wou_slice.rst`). The reworked top, built on the slice's
early views, routed with 0 violations; flat timing of the two final
netlists misses setup by 152.3 ps at SS and hold by 4.5 ps at FF, and every
flat clock figure meets its limit (`runs/wou_top_route.rst`,
`runs/flat_final.rst`). The top has not had a full sign-off run since the
rework. Open items stand in `signoff/pending`.

The RTL was frozen at commit `319c50d`. Two changes came after it, each
with a timing report as its reason and a sequential equivalence proof
against the frozen module: the release registers and the input buffer's
control registers now take `rel_ready`, `req_valid` and the flag bit only
at their final select (`runs/release_ready.rst`). The slice outline is
fixed at 311.472 x 51.84 um (16,146.7 um2 of die), at 53.75% utilization
after routing.

## Targets and measured figures

Figures come from the runs in `runs/index.rst`. Slack is at SS with 5% OCV,
10% on the SRAMs and 30 ps uncertainty. Sign-off figures use extracted
parasitics; clock tree and flat figures use placement estimates, so they are
estimates. Every figure that involves a RAM rests on the kit's typical-only
views and is an estimate too.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, slice, signed off | 1.0 GHz, slack >= 0 | setup -41.9 ps at SS; hold -18.1 ps at FF (func), -43.1 ps at FF (shift, margin since removed) | slice sign-off run 3, `6c017cf` |
| core clock, slice, after the clock tree | 1.0 GHz, slack >= 0 | -30.8 ps WNS; hold -40.4 ps at FF (repaired at global route to -17.8 ps) | wou_slice route 4, clock tree stage, `6c017cf` |
| core clock, unit top, routed and extracted | 1.0 GHz, slack >= 0 | setup -101.4 ps at SS (a turn segment to `u_slice_7`, hub registers); hold -3.8 ps at FF; 0 router violations | wou_top route 3 (slice views from the clock tree stage), `9fb702b` |
| core clock, unit top, after the clock tree | 1.0 GHz, slack >= 0 | +10.3 ps WNS; hold +8.8 ps at FF (placement estimates, slice views from the slice's clock tree stage) | wou_top route 3, clock tree stage, `9fb702b` |
| core clock, flat unit | 1.0 GHz, slack >= 0 | func: -152.3 ps at SS (TNS -12,671 ps), +14.0 ps at FF; hold -4.5 ps at FF. shift: setup passes, hold -4.5 ps at FF | flat timing on the final views (slice `6c017cf`, top `9fb702b`) |
| write rate per port | 1.0 beat per cycle | 1.0 | slice sign-off run 3 (bench), `6c017cf` |
| acknowledgments | 16 per cycle | 16.0 (9.76 with uniform ports) | slice sign-off run 3 (bench), `6c017cf` |
| release spacing | 3 cycles | 3.0 | slice sign-off run 3 (bench), `6c017cf` |
| request to tag | at most 4 cycles | 2 | bench `dr12_latency`, `0303fc7` |
| acknowledgment to release | at most 12 cycles | 10 | bench `dr12_latency`, `0303fc7` |
| slice cells | about 23,000 | 27,366 synthesized at STREAMS 16; 31,232 routed | synthesis and wou_slice route 4, `6c017cf` |
| top cells | about 28,000 synthesized | 27,953 synthesized (LVT and RVT only); 39,548 after global route with port buffers and bus repeaters | synthesis `7618470`, wou_top route 3 `9fb702b` |
| slice utilization | 54% | 53.75% routed (311.472 x 51.84 um) | wou_slice route 4, `6c017cf` |
| channels between slices | at most 12 um | 8.64 um (60.48 um pitch) | same cell check |
| SLVT share | at most 28% | 15.1% slice (clock tree cells are SLVT), 0.0% top (5 of 39,548 cells) | same cell check |
| mutants caught | 85% all, 70% control | slice 29 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | slice sign-off run 3, `6c017cf`; top mutation run on `fdaebe2` (mutants record) |
| coverage, lines and branches | 90% each | 100% and 100% at both levels | slice sign-off run 3, `6c017cf`; CI |
| slice clock tree | about 270 ps, 40 ps of spread | 258.5 ps latency, 26.8 ps skew at SS; clock-pin slew and port skew pass | slice sign-off run 3, `6c017cf` |
| top clock branch | about 270 ps to each slice clk pin | 310 to 314 ps at SS after the trim (spread 3.4 ps; 16.3 ps before it), with 25 ps of the port driver | wou_top route 3, clock trim stage, `9fb702b` |
| insertion delay | at most 595 ps | 567.7 ps at SS, flat, extracted | flat clock check on the final views (slice `6c017cf`, top `9fb702b`) |
| skew, flat domain | at most 100 ps | 36.2 ps at SS, 42.6 ps at FF, 35.8 ps at TT | same flat check |
| clock-pin slew at TT | at most 60 ps | 34.2 ps flat, none over; the slice passes in sign-off | same flat check; slice sign-off run 3 |
| hold buffers | under 10% of cell area | 3.24% slice, 2.15% top (both routed) | cell check on the final views (slice `6c017cf`, top `9fb702b`) |
| static IR drop | 1.0% slice, 2.0% top (3% per rail) | slice 0.62% (4.37 mV); top 0.73% VDD (5.11 mV) and 0.83% VSS (5.83 mV), was 7.63%; both estimates on the specification's RAM power | slice sign-off run 3, `6c017cf`; top partial sign-off run (routing, lvs, ir), `9fb702b` |
| DRC and LVS | clean | slice clean (sign-off run 3); top LVS and routing checks pass on route 3 (after a fix to the clock trim stage); top DRC not run on it | slice sign-off run 3, `6c017cf`; top partial sign-off run, `9fb702b` |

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
protocol models and SymbiYosys with Z3 for `make formal`. Sign-off is the machine's `signoff` command: only its verdict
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
| `make formal` | proves a surviving mutant of the input buffer equivalent at the slice's ports in SymbiYosys (outside CI, about 20 minutes) |
| `make synth-wou_slice`, `make synth-wou_top` | synthesis |
| `make place-wou_slice`, `make place-wou_top` | floorplan, scan swap, power grid, placement, scan stitch and the placed timing report |
| `make cts-<level>`, `make global-route-<level>`, `make route-<level>`, `make final-<level>` | clock tree with timing repair, global routing with repair, fill and detailed routing (the top routes globally again with CUGR first), extraction with the final database, netlist and GDS |
| `make route-eco-<level>` | the scripted repair on the routed database ahead of the final stage: extraction in a session of its own, then slew, setup and hold repair with incremental routing in the slice, and flavour swaps only in the top |
| `make views-wou_slice` | the slice's LEF abstract and its timing view at SS, FF and TT, one corner a session, from the routed slice (`VIEW_STAGE=cts` for early views from its clock tree stage) |
| `make check-wou_slice`, `make test-checks` | the floorplan and scan check, and its bad-input test |
| `make check-scan-wou_slice`, `make check-scan-wou_top` | the scan shift flush of every chain on the placed netlists (with its bad-input test at the slice) |
| `make flat-timing`, `make flat-timing-cts` | flat timing of the unit and its flat clock tree check, on the final views or on the clock tree databases |
| `make check-cells`, `make test-flat-checks` | hold-buffer share, SLVT share, slice utilization and channel widths, and the bad-input tests of the flat checks |
| `make signoff` | every level to GDS, the sign-off command on each, then the scan flush of both final netlists and the flat checks; fails unless every level gives SIGNOFF PASS and every check passes |

`build/` holds every result. It may be a link to a cache folder, and `make`
rebuilds everything in it from the committed files.
