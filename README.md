# Germander-WOU

Germander-WOU is the peer write ordering unit of one quadrant (16 ports) of a
64-port GPU interconnect switch, built in ASAP7 for a 1.0 GHz core clock. Each
port's writes are tagged with the epoch of their ordering stream, and a flag
write leaves on its slice's release channel only after every earlier write of
its stream has been acknowledged. The unit (`wou_top`) is one hardened ordering
slice (`wou_slice`, two ports, five SRAM macros) placed eight times, with the
acknowledgment network, the configuration decoder and the port buffers in the
top level: 40 macros in all.

![Routed wou_top, top route 17 of clean rebuild 4: M7 bus lanes (blue) over the eight slices, the notch (white) at the northeast](runs/img/wou_top_route.png)

The unit is signed off. The make signoff of `e906f21` gives SIGNOFF PASS
at both levels, and the scan flush, flat timing, flat clock, cell and
`scan_en` checks pass. Its build folder is that of clean rebuild 4
(`runs/clean_rebuild.rst`): the slice was built there from an empty folder
at `ab81140`, and its inputs have not changed since, so make kept it, while
the top was built again from placement (top route 17,
`runs/wou_top_route.rst`). The slice meets setup by +3.6 ps at SS and hold
by +4.6 ps at FF at 54.90% utilization. The top meets setup by +5.7 ps at
SS and hold by +5.1 ps at FF, and routed with no violation. The flat unit
meets +5.7 ps at SS and +5.1 ps of hold at FF in both modes, with 591.1 ps
of insertion and 97.3 ps of skew at SS, within 3.9 ps and 2.7 ps of their
limits (`runs/flat_final.rst`). The unit's timing model was read back on
the same build (`make handoff-test`, 16 passed; `runs/handoff.rst`).

After the first full pass the floorplan was reworked:
each slice's request and tag field spans its whole south edge, every bus
wire turns from port order to its own M7 lane in a 51.84 um south strip
and runs straight north on it, and M7 supply pairs feed every slice pin
midpoint (`runs/wou_top_strip.rst`, `runs/wou_top_ir.rst`). The slice has
a hand-built balanced clock tree and the top a branch of few strong stages
with a scripted trim after routing. Both levels end with a scripted
repair on the routed database (`runs/route_eco.rst`).

A rebuild of the slice gives the same databases through its clock tree
stage and differs after it, so a rebuild on another machine can move the
slack and the hold pads by a few ps and a few hundred cells. The slice's
timing views hold each setup and hold check as a table over the input
pin's transition, with the share that the 5% derates take on the slice's
own input paths (`runs/slice_views.rst`). The top's global route moves
the lanes' hold buffers to their receivers, so that the lane repeaters
drive the long segments, and its trim stage balances the slice clock
pins, then delays the branch of `u_slice_6` and `u_slice_7`, whose request
lanes are the longest, and slows a register that launches a hold miss
(`runs/wou_top_route.rst`).

The figures below come from the builds that the table names. Open items
stand in `signoff/pending`. `make handoff` writes the hand-off views and
`make handoff-test` reads them back (`runs/handoff.rst`).

The RTL was frozen at commit `319c50d`. Two changes came after it, each
with a timing report as its reason and a sequential equivalence proof
against the frozen module: the release registers and the input buffer's
control registers now take `rel_ready`, `req_valid` and the flag bit only
at their final select (`runs/release_ready.rst`). The slice outline is
fixed at 311.472 x 51.84 um (16,146.7 um2 of die).

## Targets and measured figures

Figures come from the runs in `runs/index.rst`. Slack is at SS with 5% OCV,
10% on the SRAMs and 30 ps uncertainty. Sign-off figures use extracted
parasitics; clock tree and flat figures use placement estimates, so they are
estimates. Every figure that involves a RAM rests on the kit's typical-only
views and is an estimate too.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, slice, signed off | 1.0 GHz, slack >= 0 | SIGNOFF PASS: setup +3.6 ps at SS, hold +4.6 ps at FF (shift; +5.1 ps func), `scan_en` timed in shift mode | slice sign-off in the make signoff of `e906f21` (the slice of clean rebuild 4, built at `ab81140`, recorded) |
| core clock, slice, after the clock tree | 1.0 GHz, slack >= 0 | -27.6 ps WNS; hold -40.1 ps at FF (repaired at global route) | clock tree stage, unchanged since `c799672` (clean rebuilds 1 to 4) |
| core clock, unit top, signed off | 1.0 GHz, slack >= 0 | SIGNOFF PASS: setup +5.7 ps at SS, hold +5.1 ps at FF in both modes, no slew miss, no routing violation | top sign-off in the make signoff of `e906f21` (top route 17, recorded) |
| core clock, unit top, routed | 1.0 GHz, slack >= 0 | +5.7 ps at SS after the repair stage and trim; hold +5.3 ps at FF; no pin over a slew, capacitance or fanout limit; timed with the slice views over the input slew with the derates' share | wou_top route 17 of clean rebuild 4, final stage, `e906f21` |
| core clock, unit top, after the clock tree | 1.0 GHz, slack >= 0 | +11.0 ps WNS; hold +8.0 ps at FF (placement estimates) | wou_top route 17, clock tree stage, `e906f21` |
| core clock, flat unit | 1.0 GHz, slack >= 0 | func: +5.7 ps at SS, +146.5 ps at FF; hold +24.9 ps at SS, +5.1 ps at FF. shift: setup passes, hold +24.9 ps at SS, +5.1 ps at FF | flat timing in the make signoff of `e906f21` (clean rebuild 4, top route 17) |
| write rate per port | 1.0 beat per cycle | 1.0 | slice sign-off run 11, `5d5839b` (bench) |
| acknowledgments | 16 per cycle | 16.0 (9.76 with uniform ports) | slice sign-off run 11, `5d5839b` (bench) |
| release spacing | 3 cycles | 3.0 | slice sign-off run 11, `5d5839b` (bench) |
| request to tag | at most 4 cycles | 2 | bench `dr12_latency`, `0303fc7` |
| acknowledgment to release | at most 12 cycles | 10 | bench `dr12_latency`, `0303fc7` |
| slice cells | about 23,000 | 27,366 synthesized at STREAMS 16; 33,581 routed | synthesis, and clean rebuild 4, `ab81140` |
| top cells | about 28,000 synthesized | 27,953 synthesized (LVT and RVT only); 42,414 routed with port buffers, 8,617 bus repeaters and 3,454 hold buffers | synthesis `7618470`, wou_top route 17 `e906f21` |
| slice utilization | 54% | 54.90% routed (311.472 x 51.84 um), within the project's band of 53% to 55%, after the `route_area` stage took out 97 hold pads | cell check in the make signoff of `e906f21` (clean rebuild 4) |
| channels between slices | at most 12 um | 8.64 um (60.48 um pitch) | same cell check |
| SLVT share | at most 28% | 14.2% slice (clock tree cells are SLVT), 2.0% top | cell check in the make signoff of `e906f21` |
| mutants caught | 85% all, 70% control | slice 29 of 30 and 19 of 20; top 29 of 30 and 18 of 20; every survivor proved equivalent at the slice's ports (`make formal`) | both sign-offs in the make signoff of `e906f21`; proofs `df63b5e` |
| coverage, lines and branches | 90% each | 100% and 100% at both levels | slice sign-off run 11, `5d5839b`; top sign-off run 6, `5d5839b`; CI |
| slice clock tree | about 270 ps, 40 ps of spread | 268.1 ps latency at SS; skew 71.5 ps, over the plan's 40 ps because the repair stage delays single registers; clock-pin slew 36.1 ps and port skew 46.7 ps (limit 50) pass | slice sign-off in the make signoff of `e906f21` |
| top clock branch | about 270 ps to each slice clk pin | 268.2 to 271.2 ps at SS for slices 0 to 5 after the trim, 281.6 and 288.6 ps for slices 6 and 7, whose branch the trim delays for their request lanes | wou_top route 17, clock trim stage, `e906f21` |
| insertion delay | at most 595 ps | 591.1 ps at SS, flat, extracted | flat clock check in the make signoff of `e906f21` |
| skew, flat domain | at most 100 ps | 97.3 ps at SS, 66.3 ps at FF, 74.4 ps at TT | same flat check |
| clock-pin slew at TT | at most 60 ps | 36.1 ps flat, none over; the slice passes in sign-off | same flat check; slice sign-off in the make signoff of `e906f21` |
| hold buffers | under 10% of cell area | slice 6.50% (4,165: 2,057 from `repair_timing`, 2,086 from the repair stage, 22 from the swap stage, after `route_area` took out 97); top 3.99% (3,454, all from `repair_timing`) | cell check in the make signoff of `e906f21` (clean rebuild 4, top route 17) |
| static IR drop | 1.0% slice, 2.0% top (3% per rail) | slice 0.62% (4.37 mV, worst rail); top 0.84% (5.91 mV); estimates on the specification's RAM power | both sign-offs in the make signoff of `e906f21` |
| DRC and LVS | clean | slice clean (DRC on the command's 39 of 192 windows); top clean (DRC on the command's 486 of 2,430 windows), LVS and routing pass | both sign-offs in the make signoff of `e906f21` |
| `scan_en` in shift mode | every port budgeted in both modes | slice: 5,409 SE pins, setup +4537.4 ps at SS, hold +4.6 ps at FF; top: 2,110 SE pins, +6538.0 ps, hold +39.1 ps at FF; flat: 45,382 SE pins, +4185.7 ps at SS, hold +43.3 ps at FF | `scripts/run_scan_enable.sh` and the flat timing in the make signoff of `e906f21` |
| four-state reset check | no unknown control output after reset | none, through flags, payload beats, acknowledgments, configuration and stalled releases (176 tags, 48 releases) | `runs/xcheck.rst`, `9d76aa0` |
| unit timing model | hand-off model with its clock latency, 5% OCV | read-back passes at SS, FF and TT with and without derates (16 passed): inputs within 0.05 ps of the flat unit, outputs 0.3 to 1.7 ps more setup slack and 0.3 to 1.6 ps less hold slack than flat | `make handoff-test` on clean rebuild 4 (top route 17) in the checkout of `e906f21` |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, fields, registers, stalls, reset, and every place where requests meet |
| `doc/plan.rst` | architecture, pipeline and latency, memories, clocks, floorplan and derived sizes |
| `doc/budgets.rst` | the slice's port budgets, derived from its worst placement |
| `doc/integration.rst` | outline, pin map, supplies, clock, budgets, reset, configuration and scan for the team that places the unit |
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
the four-state reset check in Icarus with its self-test, the unit model's
flow and read-back comparison on a small stand-in unit with its bad inputs,
the flow through
global and detailed placement of `wou_slice` with the floorplan and scan check
(and its bad-input test), the scan shift flush of the placed slice (and its
bad-input test), the self-test of the slice views' merge of check tables
over input slew, and `signoff run --early` on the placed slice and
on the synthesized top. CI runs it through `.ci/run`.

## Make targets

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its ten runs |
| `make model` | runs the Murphi models and the reference model's self-test (outside CI) |
| `make formal` | proves five surviving mutants (the input buffer's head gate, the release unit's header turn, two staging link enables and the counter bank's last-write key) equivalent at the slice's ports in SymbiYosys with z3 (outside CI, about 100 minutes) |
| `make synth-wou_slice`, `make synth-wou_top` | synthesis |
| `make place-wou_slice`, `make place-wou_top` | floorplan, scan swap, power grid, placement, scan stitch and the placed timing report |
| `make cts-<level>`, `make global-route-<level>`, `make route-<level>`, `make final-<level>` | clock tree with timing repair, global routing with repair, fill and detailed routing (the top routes globally again with CUGR first), extraction with the final database, netlist and GDS |
| `make route-eco-<level>` | the scripted repair on the routed database ahead of the final stage: extraction in a session of its own, then clock skew toward slack, slew, setup and hold repair with incremental routing in the slice, and flavour swaps only in the top; the slice's repaired database is then extracted again and its paths under 5 ps get faster flavours (`route_swap`); last, the slice's hold pads whose paths keep 25 ps of hold at SS and FF without them come out, the roomiest first, until the slice is under 54.9% utilization (`route_area`) |
| `make views-wou_slice` | the slice's LEF abstract and its timing view at SS, FF and TT, one corner a session, from the routed slice (`VIEW_STAGE=cts` for early views from its clock tree stage); each setup and hold check is a table over the input pin's transition, merged from models written at ten input slews, with the slack that the derates take on each input's paths added (`write_timing_model` leaves derates out) |
| `make test-slew-tables` | the self-test of that merge (two small models with and without derates; a pair that differs outside a check value and a check without a derate line must fail) |
| `make check-wou_slice`, `make test-checks` | the floorplan and scan check, and its bad-input test |
| `make check-scan-wou_slice`, `make check-scan-wou_top` | the scan shift flush of every chain on the placed netlists (with its bad-input test at the slice) |
| `make flat-timing`, `make flat-timing-cts` | flat timing of the unit and its flat clock tree check, on the final views or on the clock tree databases |
| `make check-cells`, `make test-flat-checks` | hold-buffer share (every buffer that the flow inserts for hold), SLVT share, slice utilization and channel widths, and the bad-input tests of the flat checks |
| `make check-scan-enable` | `scan_en` timed in shift mode to every SE pin of both routed levels at SS and FF, with its bad-input test (the flat timing does the same for the unit) |
| `make test-model` | the unit model's flow and read-back comparison on a small stand-in unit, with a model without the derate correction and a latest-path model as bad inputs |
| `make handoff`, `make handoff-test` | the hand-off views of both levels in `build/handoff` with their manifest, and their read-back test (abstract against the DEF, resolved constraints, a wrapper that places and times the unit, the timing model, a pair of files a corner for max and min analysis, against the flat unit with and without derates) |
| `make signoff` | every level to GDS, the sign-off command on each, then the scan flush of both final netlists, the flat checks, the cell check and the scan enable check; fails unless every level gives SIGNOFF PASS and every check passes |

`build/` holds every result. It may be a link to a cache folder, and `make`
rebuilds everything in it from the committed files.
