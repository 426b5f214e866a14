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

The design is at its trial netlist: both levels are synthesized at full size
and placed. Clock trees, routing, GDS and sign-off runs come next, so nothing
here is signed off yet.

## Targets and measured figures

LAYOUT_TABLE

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

This runs, for both levels, `signoff run --only lock,design,bench,mutants`,
the four-state reset check in Icarus with its self-test, the flow through
global and detailed placement of `wou_slice` with the floorplan and scan check
(and its bad-input test), and `signoff run --early` on the placed slice and
on the synthesized top. CI runs it through `.ci/run`.

## Make targets

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its ten runs |
| `make model` | runs the Murphi models and the reference model's self-test (outside CI) |
| `make synth-wou_slice`, `make synth-wou_top` | synthesis |
| `make place-wou_slice`, `make place-wou_top` | floorplan, scan swap, power grid, placement, scan stitch and the placed timing report |
| `make abstract-wou_slice` | the placed slice's LEF abstract and slow-corner timing model, for the top |
| `make check-wou_slice`, `make test-checks` | the floorplan and scan check, and its bad-input test |

`build/` holds every result. It may be a link to a cache folder, and `make`
rebuilds everything in it from the committed files.
