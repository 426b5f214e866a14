# Germander-WOU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
BUILD := build
LIB_DIR := $(BUILD)/asap7/lib
SCAN_SWAP_TCL ?= flow/scan/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan/scan_stitch.tcl
DESIGNS := wou_slice wou_top

export FLOW_HOME LIB_DIR NUM_THREADS SCAN_SWAP_TCL SCAN_STITCH_TCL PYTHON_EXE

# create the build folder, which is a link that a fresh clone may lack or leave dangling
$(shell if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; elif [ ! -e $(BUILD) ]; then mkdir -p $(BUILD); fi)

RTL := $(shell find rtl -type f 2>/dev/null | sort)
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
CLOCK_LIB_wou_slice := flow/clock/tree.tcl
CLOCK_LIB_wou_top := flow/clock/tree.tcl flow/clock/spine.tcl
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
YOSYS_VERSION := $(shell $(YOSYS) -V 2>/dev/null)

# unzipped Liberty files, SS, FF and TT, three threshold flavours
LIB_NAMES := $(foreach corner,SS FF TT,$(foreach vt,RVT LVT SLVT,\
  AO_$(vt)_$(corner)_nldm_211120 INVBUF_$(vt)_$(corner)_nldm_220122 \
  OA_$(vt)_$(corner)_nldm_211120 SIMPLE_$(vt)_$(corner)_nldm_211120))
LIBS := $(patsubst %,$(LIB_DIR)/asap7sc7p5t_%.lib,$(LIB_NAMES))

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# $(call checksum,files,settings): write checksums and settings to $@, touching it only when they change
define checksum
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(strip $(2))'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call openroad,design,script,log[,settings]): run one stage in OpenROAD, showing the log tail on failure
# A stage's own settings go in the fourth argument, since a target-specific
# variable would also reach every stage that make builds on the way to it.
define openroad
@echo "$(1): $(notdir $(basename $(3))) started"
@env DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC_FUNC=$(SDC_FUNC_$(1)) VIEW_STAGE=$(VIEW_STAGE) $(4) \
  $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) $(2) > $(3) 2>&1 \
  || { tail -40 $(3); echo "$(1): $(notdir $(basename $(3))) failed, log $(3)"; exit 1; }
@echo "$(1): $(notdir $(basename $(3))) done"
endef

.PHONY: FORCE
FORCE:

# $(call design_rules,design)
define design_rules
NETLIST_$(1) ?= $(BUILD)/$(1)/synth/synth.v
SDC_FUNC_$(1) ?= constraints/$(1).func.sdc

$(BUILD)/$(1)/synth/synth.sum: FORCE | $(LIBS)
	$$(call checksum,$(RTL) $$(wildcard flow/synth/*),$(YOSYS_VERSION))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/synth.sum
	@echo "$(1): synthesis started"
	@env DESIGN=$(1) OUT_DIR=$(BUILD)/$(1)/synth $(YOSYS) -c flow/synth/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/synth/synth.log; echo "$(1): synthesis failed"; exit 1; }
	@test -s $$@ || { echo "$(1): synthesis wrote no $$@"; exit 1; }
	@echo "$(1): synthesis done"

$(BUILD)/$(1)/floorplan.sum: $$(NETLIST_$(1)) $$(FLOORPLAN_INPUTS_$(1)) FORCE | $(LIBS)
	$$(call checksum,$$(NETLIST_$(1)) $$(SDC_FUNC_$(1)) $$(SCAN_SWAP_TCL) $(FLOW_LIB) \
	  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(FLOORPLAN_INPUTS_$(1)),$(OPENROAD_VERSION))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$$(call openroad,$(1),flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call checksum,$$< $$(SDC_FUNC_$(1)) $$(SCAN_STITCH_TCL) $(FLOW_LIB) flow/$(1)/setup.tcl \
	  flow/$(1)/place.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $$(wildcard flow/$(1)/lanes.tcl) $$(FLOORPLAN_INPUTS_$(1)),$(OPENROAD_VERSION))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sum
	$$(call openroad,$(1),flow/$(1)/place.tcl,$(BUILD)/$(1)/place.log)

$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place.odb FORCE
	$$(call checksum,$$< $$(SDC_FUNC_$(1)) $(FLOW_LIB) $$(CLOCK_LIB_$(1)) flow/finish/report.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/cts.tcl $$(FLOORPLAN_INPUTS_$(1)),$(OPENROAD_VERSION))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sum
	$$(call openroad,$(1),flow/$(1)/cts.tcl,$(BUILD)/$(1)/cts.log)

$(BUILD)/$(1)/global_route.sum: $(BUILD)/$(1)/cts.odb FORCE
	$$(call checksum,$$< $$(SDC_FUNC_$(1)) $(FLOW_LIB) flow/finish/report.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/global_route.tcl $$(FLOORPLAN_INPUTS_$(1)),$(OPENROAD_VERSION))

$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.sum
	$$(call openroad,$(1),flow/$(1)/global_route.tcl,$(BUILD)/$(1)/global_route.log)

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/global_route.odb FORCE
	$$(call checksum,$$< $$(SDC_FUNC_$(1)) $(FLOW_LIB) flow/finish/report.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/route.tcl $$(FLOORPLAN_INPUTS_$(1)),$(OPENROAD_VERSION))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sum
	$$(call openroad,$(1),flow/$(1)/route.tcl,$(BUILD)/$(1)/route.log)

$(BUILD)/$(1)/route_eco.sum: $(BUILD)/$(1)/route.odb FORCE
	$$(call checksum,$$< $$(SDC_FUNC_$(1)) $(FLOW_LIB) $$(CLOCK_LIB_$(1)) flow/finish/report.tcl flow/finish/route_spef.tcl \
	  flow/finish/eco.tcl flow/finish/route_eco.tcl flow/$(1)/setup.tcl $$(FLOORPLAN_INPUTS_$(1)),$(OPENROAD_VERSION))

$(BUILD)/$(1)/route_eco.odb: $(BUILD)/$(1)/route_eco.sum
	$$(call openroad,$(1),flow/finish/route_spef.tcl,$(BUILD)/$(1)/route_spef.log,SPEF_STAGE=route)
	$$(call openroad,$(1),flow/finish/route_eco.tcl,$(BUILD)/$(1)/route_eco.log)

# flavour swaps on the extracted repair stage, for a level that routes its repairs again
$(BUILD)/$(1)/route_swap.sum: $(BUILD)/$(1)/route_eco.odb FORCE
	$$(call checksum,$$< $$(SDC_FUNC_$(1)) $(FLOW_LIB) $$(CLOCK_LIB_$(1)) flow/finish/report.tcl flow/finish/route_spef.tcl flow/finish/eco.tcl \
	  flow/finish/route_swap.tcl flow/$(1)/setup.tcl $$(FLOORPLAN_INPUTS_$(1)),$(OPENROAD_VERSION))

$(BUILD)/$(1)/route_swap.odb: $(BUILD)/$(1)/route_swap.sum
	$$(call openroad,$(1),flow/finish/route_spef.tcl,$(BUILD)/$(1)/route_eco_spef.log,SPEF_STAGE=route_eco)
	$$(call openroad,$(1),flow/finish/route_swap.tcl,$(BUILD)/$(1)/route_swap.log)

# surplus hold pads out of the extracted swap stage, for a level with a utilization band
$(BUILD)/$(1)/route_area.sum: $(BUILD)/$(1)/route_swap.odb FORCE
	$$(call checksum,$$< $$(SDC_FUNC_$(1)) $(FLOW_LIB) flow/finish/report.tcl flow/finish/route_spef.tcl flow/finish/eco.tcl \
	  flow/finish/route_area.tcl flow/$(1)/setup.tcl $$(FLOORPLAN_INPUTS_$(1)),$(OPENROAD_VERSION))

$(BUILD)/$(1)/route_area.odb: $(BUILD)/$(1)/route_area.sum
	$$(call openroad,$(1),flow/finish/route_spef.tcl,$(BUILD)/$(1)/route_swap_spef.log,SPEF_STAGE=route_swap)
	$$(call openroad,$(1),flow/finish/route_area.tcl,$(BUILD)/$(1)/route_area.log)

$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/$(REPAIRED_$(1)).odb $$(GDS_INPUTS_$(1)) FORCE
	$$(call checksum,$$< $$(SDC_FUNC_$(1)) $(FLOW_LIB) flow/finish/report.tcl flow/finish/stream_gds.py \
	  flow/$(1)/setup.tcl flow/$(1)/final.tcl $$(FLOORPLAN_INPUTS_$(1)) $$(GDS_INPUTS_$(1)),$(OPENROAD_VERSION))

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v &: $(BUILD)/$(1)/final.sum
	$$(call openroad,$(1),flow/$(1)/final.tcl,$(BUILD)/$(1)/final.log)

$(BUILD)/$(1)/image.sum: $(BUILD)/$(1)/place.odb FORCE
	$$(call checksum,$$< flow/lib/image.tcl flow/lib/layout_image.py)

$(BUILD)/$(1)/reports/place.png: $(BUILD)/$(1)/image.sum
	$$(call openroad,$(1),flow/lib/image.tcl,$(BUILD)/$(1)/image.log)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) route-eco-$(1) final-$(1) clean-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
	@cat $(BUILD)/$(1)/reports/cts.timing.rpt $(BUILD)/$(1)/reports/cts.cells.rpt
global-route-$(1): $(BUILD)/$(1)/global_route.odb
	@cat $(BUILD)/$(1)/reports/global_route.timing.rpt $(BUILD)/$(1)/reports/global_route.cells.rpt
route-$(1): $(BUILD)/$(1)/route.odb
route-eco-$(1): $(BUILD)/$(1)/route_eco.odb
	@cat $(BUILD)/$(1)/reports/route_eco_before.timing.rpt $(BUILD)/$(1)/reports/route_eco.violations.rpt
final-$(1): $(BUILD)/$(1)/final.gds
	@cat $(BUILD)/$(1)/reports/final.timing.rpt $(BUILD)/$(1)/reports/final.cells.rpt
synth-$(1): $(BUILD)/$(1)/synth/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/reports/place.png
	@cat $(BUILD)/$(1)/reports/place.timing.rpt $(BUILD)/$(1)/reports/place.cells.rpt

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

# the stage that each level's final stage starts from
REPAIRED_wou_slice := route_area
REPAIRED_wou_top := route_eco

# the top places the slices by their abstract and timing views
SLICE_VIEWS := $(BUILD)/wou_slice/wou_slice.lef $(foreach corner,ss ff tt,$(BUILD)/wou_slice/wou_slice_$(corner).lib)
FLOORPLAN_INPUTS_wou_top := $(SLICE_VIEWS)
GDS_INPUTS_wou_top := $(BUILD)/wou_slice/final.gds $(BUILD)/wou_top/clock_trim.masters

$(foreach design,$(DESIGNS),$(eval $(call design_rules,$(design))))

# the top's clock trim on the repaired database, ahead of its final stage
$(BUILD)/wou_top/clock_trim.sum: $(BUILD)/wou_top/route_eco.odb FORCE
	$(call checksum,$< $(SDC_FUNC_wou_top) $(FLOW_LIB) $(CLOCK_LIB_wou_top) flow/wou_top/setup.tcl \
	  flow/wou_top/clock_trim.tcl $(SLICE_VIEWS),$(OPENROAD_VERSION))

$(BUILD)/wou_top/clock_trim.masters: $(BUILD)/wou_top/clock_trim.sum
	$(call openroad,wou_top,flow/wou_top/clock_trim.tcl,$(BUILD)/wou_top/clock_trim.log)

# slice abstract and timing views, one corner a session
# The views come from the routed and extracted slice, so that the top is
# balanced to the slice's final clock latency. VIEW_STAGE=cts gives early
# views from the clock tree stage, for trials of the top only.
VIEW_STAGE ?= final
$(BUILD)/wou_slice/views_%.sum: $(BUILD)/wou_slice/$(VIEW_STAGE).odb FORCE
	$(call checksum,$< $(wildcard $(BUILD)/wou_slice/$(VIEW_STAGE).spef) $(SDC_FUNC_wou_slice) $(FLOW_LIB) \
	  flow/wou_slice/setup.tcl flow/wou_slice/views.tcl flow/wou_slice/slew_tables.py,$(OPENROAD_VERSION) $(VIEW_STAGE))

$(BUILD)/wou_slice/wou_slice_%.lib: $(BUILD)/wou_slice/views_%.sum
	$(call openroad,wou_slice,flow/wou_slice/views.tcl,$(BUILD)/wou_slice/views_$*.log,VIEW_CORNER=$*)

$(BUILD)/wou_slice/wou_slice.lef: $(BUILD)/wou_slice/wou_slice_ss.lib

.SECONDARY: $(foreach corner,ss ff tt,$(BUILD)/wou_slice/views_$(corner).sum)

.PHONY: views-wou_slice check-wou_slice test-checks model bench
views-wou_slice: $(SLICE_VIEWS)

# floorplan and scan check on the placed slice
check-wou_slice: $(BUILD)/wou_slice/place.odb
	@env BUILD_DIR=$(BUILD)/wou_slice CHECK_DB=$< SDC_FUNC=$(SDC_FUNC_wou_slice) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) scripts/check_floorplan.tcl

# the check must fail on the placed slice made bad in each of these ways
BAD_INPUTS := macro_moved:'pin edges .* apart|in the halo of' \
  pin_side:'pin req_valid\[0\] on the west side' \
  pin_column:'reaches into a top supply column' \
  macro_overlap:'overlaps' \
  supply_open:'supply pins unconnected' \
  sdc_unmatched:'match nothing' \
  unconstrained:'check_setup is not clean'

test-checks: $(BUILD)/wou_slice/place.odb
	@for case in $(BAD_INPUTS); do \
	  bad=$${case%%:*}; expected=$${case#*:}; \
	  log=$(BUILD)/wou_slice/check_$$bad.log; \
	  if env BUILD_DIR=$(BUILD)/wou_slice CHECK_DB=$< CHECK_BREAK=$$bad SDC_FUNC=$(SDC_FUNC_wou_slice) \
	    $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "test-checks: $$bad passed the floorplan check"; exit 1; \
	  fi; \
	  if ! grep -Eq "^FAIL .*($$expected)" $$log; then \
	    tail -20 $$log; echo "test-checks: $$bad failed without the expected finding"; exit 1; \
	  fi; \
	  echo "test-checks: $$bad rejected: $$(grep -Em1 "^FAIL .*($$expected)" $$log)"; \
	done


model:
	$(MAKE) -C model

# equivalence proofs of the surviving mutants at the slice's ports (outside CI, about 100 minutes)
.PHONY: formal
formal:
	tests/formal/run_equiv.sh ready_gate
	tests/formal/run_equiv.sh header_turn
	tests/formal/run_equiv.sh tail_link
	tests/formal/run_equiv.sh link_reset
	tests/formal/run_equiv.sh last_write

bench:
	scripts/run_bench.sh

# continuous integration: function checks at both levels, the reset check,
# the placed slice with its floorplan check, and early sign-off at both levels
SIGNOFF ?= signoff

# sign-off: every level rebuilt to GDS, the sign-off command on each, then
# the project's own checks. The slice's run comes first, because the top's
# check 'levels' needs the slice's passing report: in the make signoff of
# 6b05cf7 both runs started together, the slice's run emptied its folder
# first, and the top failed 'levels' alone (run again after the slice's
# run, it passed). The top's run then takes 8 cores, and the project's
# checks share the rest beside it.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: $(BUILD)/wou_slice/final.gds $(BUILD)/wou_top/final.gds $(SLICE_VIEWS)
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF) run signoff/wou_slice.toml -j 12 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/wou_slice \
	  | tee $(BUILD)/signoff/wou_slice.log; \
	$(SIGNOFF) run signoff/wou_top.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/wou_top \
	  > $(BUILD)/signoff/wou_top.log 2>&1 & top_job=$$!; \
	failed=0; \
	scripts/run_scan_flush.sh wou_slice $(BUILD)/wou_slice/final.v || failed=1; \
	scripts/run_scan_flush.sh wou_top $(BUILD)/wou_top/final.v $(BUILD)/wou_slice/final.v || failed=1; \
	scripts/run_flat_timing.sh --self-test || failed=1; \
	scripts/run_check_cells.sh --self-test || failed=1; \
	scripts/run_scan_enable.sh --self-test || failed=1; \
	wait $$top_job; \
	cat $(BUILD)/signoff/wou_top.log; \
	for level in wou_slice wou_top; do \
	  grep -q 'SIGNOFF PASS' $(BUILD)/signoff/$$level.log || failed=1; \
	  echo "$$level: $$(tail -1 $(BUILD)/signoff/$$level.log)"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: not signed off, see the lines above"; exit 1; fi

# scan shift flush of every chain, with its bad-input test
.PHONY: check-scan-wou_slice check-scan-wou_top
check-scan-wou_slice: $(BUILD)/wou_slice/place.odb
	scripts/run_scan_flush.sh --self-test wou_slice

check-scan-wou_top: $(BUILD)/wou_top/place.odb $(BUILD)/wou_slice/place.odb
	scripts/run_scan_flush.sh wou_top

# flat timing of the assembled unit, its clock tree, the cell checks and the
# scan enable timing, each with its bad-input test (--stage cts for the clock
# tree databases)
.PHONY: flat-timing flat-timing-cts check-cells check-scan-enable test-flat-checks
flat-timing: $(BUILD)/wou_slice/final.v $(BUILD)/wou_top/final.v
	scripts/run_flat_timing.sh

flat-timing-cts: $(BUILD)/wou_slice/cts.odb $(BUILD)/wou_top/cts.odb
	FLAT_JOBS=2 scripts/run_flat_timing.sh --stage cts

check-cells: $(BUILD)/wou_slice/final.odb $(BUILD)/wou_top/final.odb
	scripts/run_check_cells.sh

check-scan-enable: $(BUILD)/wou_slice/final.odb $(BUILD)/wou_top/final.odb $(SLICE_VIEWS)
	scripts/run_scan_enable.sh --self-test

test-flat-checks: $(BUILD)/wou_slice/final.v $(BUILD)/wou_top/final.v
	scripts/run_flat_timing.sh --self-test
	scripts/run_check_cells.sh --stage cts --self-test

.PHONY: check check-function check-xcheck check-early
check: check-function check-xcheck test-slew-tables test-model check-wou_slice test-checks check-scan-wou_slice check-early
	@echo "check: done"

# the slice views' merge of check tables over input slew, on small models
.PHONY: test-slew-tables
test-slew-tables:
	$(PYTHON_EXE) flow/wou_slice/slew_tables.py --self-test

# the unit model's flow and read-back comparison on a small stand-in unit, with its bad inputs
.PHONY: test-model
test-model: | $(LIBS)
	tests/handoff/run_model_test.sh

check-function:
	$(SIGNOFF) run signoff/wou_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/check_wou_slice
	$(SIGNOFF) run signoff/wou_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/check_wou_top

check-xcheck:
	scripts/run_xcheck.sh --self-test

check-early: $(BUILD)/wou_slice/place.odb $(BUILD)/wou_top/synth/synth.v
	$(SIGNOFF) run signoff/wou_slice.toml --early $(BUILD)/wou_slice/place.odb
	$(SIGNOFF) run signoff/wou_top.toml --early $(BUILD)/wou_top/synth/synth.v

# hand-off views and their read-back test
include flow/handoff/handoff.mk
