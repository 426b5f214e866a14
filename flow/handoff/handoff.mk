# Hand-off views for the integration team

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_MANIFEST ?= runs/handoff_manifest.txt
HANDOFF_TOP_DIR ?= $(BUILD)/wou_top
HANDOFF_STA ?= sta
HANDOFF_SLICE_DIR ?= $(BUILD)/wou_slice
HANDOFF_CORNERS := ss ff tt
HANDOFF_MODES := func shift
HANDOFF_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
HANDOFF_SLICE_LIB_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_DIR)/wou_slice_$(corner).lib)

HANDOFF_VIEWS_wou_top := $(addprefix $(HANDOFF_DIR)/wou_top/,wou_top.gds wou_top.lef wou_top.v wou_top.spef wou_top.scan \
  $(foreach corner,$(HANDOFF_CORNERS),wou_top_$(corner).lib wou_top_$(corner)_min.lib) \
  $(foreach mode,$(HANDOFF_MODES),wou_top.$(mode).sdc))
HANDOFF_VIEWS_wou_slice := $(addprefix $(HANDOFF_DIR)/wou_slice/,wou_slice.gds wou_slice.lef wou_slice.v wou_slice.spef \
  wou_slice.scan wou_slice.budgets $(foreach corner,$(HANDOFF_CORNERS),wou_slice_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),wou_slice.$(mode).sdc))
HANDOFF_VIEWS := $(HANDOFF_VIEWS_wou_top) $(HANDOFF_VIEWS_wou_slice) $(HANDOFF_DIR)/README.rst

# $(call handoff_openroad,script,log,settings): run one hand-off session, showing the log tail on failure
define handoff_openroad
@mkdir -p $(HANDOFF_WORK) $(@D)
@echo "handoff: $(basename $(2)) started"
@env $(3) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) $(1) > $(HANDOFF_WORK)/$(2) 2>&1 \
  || { tail -40 $(HANDOFF_WORK)/$(2); echo "handoff: $(basename $(2)) failed, log $(HANDOFF_WORK)/$(2)"; exit 1; }
@echo "handoff: $(basename $(2)) done"
endef

# $(call handoff_sta,script,log,settings): the same for an OpenSTA session
define handoff_sta
@mkdir -p $(HANDOFF_WORK) $(@D)
@echo "handoff: $(basename $(2)) started"
@env $(3) $(HANDOFF_STA) -no_splash -threads $(NUM_THREADS) -exit $(1) > $(HANDOFF_WORK)/$(2) 2>&1 \
  || { tail -40 $(HANDOFF_WORK)/$(2); echo "handoff: $(basename $(2)) failed, log $(HANDOFF_WORK)/$(2)"; exit 1; }
@echo "handoff: $(basename $(2)) done"
endef

# copies of the final views
# The final stage writes the SPEF beside its database, so the database stands for it.
$(HANDOFF_DIR)/README.rst: flow/handoff/README.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wou_top/wou_top.gds: $(HANDOFF_TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wou_top/wou_top.v: $(HANDOFF_TOP_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wou_top/wou_top.spef: $(HANDOFF_TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/final.spef $@

$(HANDOFF_DIR)/wou_slice/wou_slice.gds: $(HANDOFF_SLICE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wou_slice/wou_slice.v: $(HANDOFF_SLICE_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wou_slice/wou_slice.spef: $(HANDOFF_SLICE_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE_DIR)/final.spef $@

$(HANDOFF_DIR)/wou_slice/wou_slice.lef: $(HANDOFF_SLICE_DIR)/wou_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wou_slice/wou_slice_%.lib: $(HANDOFF_SLICE_DIR)/wou_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

# unit timing model from the flat unit, latest and earliest paths, one corner a session
# A session took about 7 minutes and 4.4 GB with one thread before the
# derate passes, which time every input ten more times, were added.
$(HANDOFF_DIR)/wou_top/wou_top_%.lib $(HANDOFF_DIR)/wou_top/wou_top_%_min.lib: $(HANDOFF_TOP_DIR)/final.odb \
    $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_SLICE_DIR)/final.odb $(HANDOFF_SLICE_DIR)/final.v constraints/wou_top.func.sdc \
    flow/handoff/flat_model.tcl flow/wou_slice/slew_tables.py flow/handoff/min_arcs.py $(FLOW_LIB) | $(LIBS)
	$(call handoff_sta,flow/handoff/flat_model.tcl,flat_model_$*.log,VIEW_CORNER=$* \
	  HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_DIR)/final.v HANDOFF_SLICE_NETLIST=$(HANDOFF_SLICE_DIR)/final.v \
	  HANDOFF_TOP_SPEF=$(HANDOFF_TOP_DIR)/final.spef HANDOFF_SLICE_SPEF=$(HANDOFF_SLICE_DIR)/final.spef \
	  SDC_FUNC=constraints/wou_top.func.sdc HANDOFF_OUT=$(@D) HANDOFF_WORK=$(HANDOFF_WORK))

# unit abstract
$(HANDOFF_DIR)/wou_top/wou_top.lef: $(HANDOFF_TOP_DIR)/final.odb flow/handoff/top_views.tcl flow/handoff/abstract.py
	$(call handoff_openroad,flow/handoff/top_views.tcl,top_views.log,HANDOFF_DB=$(HANDOFF_TOP_DIR)/final.odb \
	  HANDOFF_OUT=$(@D) HANDOFF_WORK=$(HANDOFF_WORK))

# resolved constraints of each level and mode
$(HANDOFF_DIR)/wou_top/wou_top.%.sdc: constraints/wou_top.%.sdc $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_SLICE_LIB_FILES) \
    flow/handoff/write_sdc.tcl $(FLOW_LIB) | $(LIBS)
	$(call handoff_openroad,flow/handoff/write_sdc.tcl,write_sdc_wou_top_$*.log,HANDOFF_DESIGN=wou_top \
	  HANDOFF_DB=$(HANDOFF_TOP_DIR)/final.odb HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/final.spef HANDOFF_SDC=$< \
	  HANDOFF_SLICE_LIB_DICT="ss $(HANDOFF_SLICE_DIR)/wou_slice_ss.lib ff $(HANDOFF_SLICE_DIR)/wou_slice_ff.lib" \
	  HANDOFF_OUT=$@ HANDOFF_FIGURES=$(HANDOFF_WORK)/wou_top.$*.slack)

$(HANDOFF_DIR)/wou_slice/wou_slice.%.sdc: constraints/wou_slice.%.sdc $(HANDOFF_SLICE_DIR)/final.odb \
    flow/handoff/write_sdc.tcl $(FLOW_LIB) | $(LIBS)
	$(call handoff_openroad,flow/handoff/write_sdc.tcl,write_sdc_wou_slice_$*.log,HANDOFF_DESIGN=wou_slice \
	  HANDOFF_DB=$(HANDOFF_SLICE_DIR)/final.odb HANDOFF_SPEF=$(HANDOFF_SLICE_DIR)/final.spef HANDOFF_SDC=$< \
	  HANDOFF_OUT=$@ HANDOFF_FIGURES=$(HANDOFF_WORK)/wou_slice.$*.slack)

# slice port budgets
$(HANDOFF_DIR)/wou_slice/wou_slice.budgets: $(HANDOFF_DIR)/wou_slice/wou_slice.func.sdc \
    $(HANDOFF_DIR)/wou_slice/wou_slice.shift.sdc flow/handoff/budgets.py
	$(PYTHON_EXE) flow/handoff/budgets.py --design wou_slice --func $< \
	  --shift $(HANDOFF_DIR)/wou_slice/wou_slice.shift.sdc --out $@

# scan chain definitions
$(HANDOFF_DIR)/wou_slice/wou_slice.scan: $(HANDOFF_SLICE_DIR)/final.v flow/handoff/scan_chains.py tests/scan/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/scan_chains.py --level wou_slice --out $@ --lefs $(HANDOFF_KIT_LEFS) --netlists $<

$(HANDOFF_DIR)/wou_top/wou_top.scan: $(HANDOFF_TOP_DIR)/final.v $(HANDOFF_SLICE_DIR)/final.v \
    flow/handoff/scan_chains.py tests/scan/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/scan_chains.py --level wou_top --out $@ --lefs $(HANDOFF_KIT_LEFS) \
	  --netlists $< $(HANDOFF_SLICE_DIR)/final.v

# manifest of every view, with its copy in the runs
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	$(PYTHON_EXE) flow/handoff/manifest.py $(HANDOFF_DIR) --out $@ \
	  --source wou_top_database=$(HANDOFF_TOP_DIR)/final.odb --source wou_slice_database=$(HANDOFF_SLICE_DIR)/final.odb

$(HANDOFF_MANIFEST): $(HANDOFF_DIR)/manifest.txt
	cp $< $@

.PHONY: handoff handoff-test
handoff: $(HANDOFF_MANIFEST)

# read-back of the views as an integrator would use them, with its bad-input tests
# The flat figures take about 6 minutes a corner. Set READBACK_FLAT to a
# folder that already holds them to skip that step.
handoff-test: $(HANDOFF_VIEWS)
	env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) HANDOFF_SLICE_DIR=$(HANDOFF_SLICE_DIR) \
	  HANDOFF_WORK=$(HANDOFF_WORK) READBACK_THREADS=$(NUM_THREADS) tests/handoff/run_readback.sh
