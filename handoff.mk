# HANDOFF
# The views that chip integration receives, from the routed databases of both levels.
# The bank's views are the top's own copies, the ones that its sign-off read.
.PHONY: handoff handoff-selftest
HANDOFF := build/handoff
HANDOFF_TOP := $(HANDOFF)/hsr_top
HANDOFF_BANK := $(HANDOFF)/hsr_bank
HANDOFF_WORK := $(HANDOFF)/work

# view, source, log of the run that wrote the source
handoff_field = $(word $(2),$(subst =, ,$(1)))
bank_view_log = $(dir $(firstword $(BANK_SOURCE_FILES)))views_$(1).log
# A level's final database, netlist and SPEF come from its ECO stage where that has
# run, else from its route stage. The manifest takes the first log that exists.
final_log = build/$(1)/eco.log,build/$(1)/route.log

HANDOFF_COPIES := \
    hsr_top/hsr_top.gds=$(TOP)/final.gds=$(TOP)/gds.log \
    hsr_top/hsr_top.v=$(TOP)/final.v=$(call final_log,hsr_top) \
    hsr_top/hsr_bank.v=$(BANK)/final.v=$(call final_log,hsr_bank) \
    hsr_top/hsr_top.spef=$(TOP)/final.spef=$(call final_log,hsr_top) \
    hsr_top/hsr_bank.spef=$(BANK)/final.spef=$(call final_log,hsr_bank) \
    hsr_bank/hsr_bank.lef=$(BANK_VIEWS)/hsr_bank.lef=$(call bank_view_log,SS) \
    $(foreach corner,$(VIEW_CORNERS),hsr_bank/hsr_bank_$(corner).lib=$(BANK_VIEWS)/hsr_bank_$(corner).lib=$(call bank_view_log,$(corner))) \
    hsr_bank/hsr_bank.gds=$(BANK)/final.gds=$(BANK)/gds.log \
    hsr_bank/hsr_bank.v=$(BANK)/final.v=$(call final_log,hsr_bank) \
    hsr_bank/hsr_bank.spef=$(BANK)/final.spef=$(call final_log,hsr_bank)

define handoff_copy
$(HANDOFF)/$(call handoff_field,$(1),1): $(call handoff_field,$(1),2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

# TOP ABSTRACT
$(HANDOFF_WORK)/abstract.stamp: $(TOP)/final.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/common/handoff_abstract.tcl,$(PNR_CMD) $(PNR_VERSION))

$(HANDOFF_TOP)/hsr_top.lef: $(HANDOFF_WORK)/abstract.stamp
	@mkdir -p $(@D)
	$(call run,env HANDOFF_LEVEL=hsr_top HANDOFF_LEF=$@ $(PNR_CMD) flow/common/handoff_abstract.tcl,$(HANDOFF_WORK)/hsr_top_abstract.log)
	@grep -h "^abstract:" $(HANDOFF_WORK)/hsr_top_abstract.log

# TOP TIMING MODELS
# The driving cell of the clock port would count into every arc, so the models are
# written from the functional constraints without it.
HANDOFF_SDC := $(HANDOFF_WORK)/hsr_top_model.sdc
HANDOFF_MODELS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP)/hsr_top_$(corner).lib)

$(HANDOFF_SDC): constraints/hsr_top_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF_WORK)/models.stamp: $(TOP)/final.odb $(HANDOFF_SDC) $(BANK_VIEW_FILES) FORCE
	@$(call stamp,$(TOP)/final.odb $(TOP)/final.spef $(HANDOFF_SDC) $(BANK_VIEW_FILES) $(TOP_SETUP) \
	    flow/hsr_top/handoff.tcl,$(PNR_CMD) $(PNR_VERSION) $(VIEW_CORNERS))

$(HANDOFF_MODELS) &: $(HANDOFF_WORK)/models.stamp
	@mkdir -p $(HANDOFF_TOP)
	@for corner in $(VIEW_CORNERS); do \
	    $(call run,env HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_TOP) \
	        $(PNR_CMD) flow/hsr_top/handoff.tcl,$(HANDOFF_WORK)/hsr_top_model_$$corner.log) || exit 1; \
	done

# CONSTRAINTS
# Each mode's SDC is written out again at SS and at FF on the routed design, as plain
# SDC, since the project's files take the port budgets from a procedure of the sign-off.
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_SDCS := $(foreach level,hsr_top hsr_bank,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
handoff_sdc_source = build/$(1)/final.odb+constraints/$(1)_$(2).sdc

$(HANDOFF)/%.sdc: flow/common/handoff_sdc.tcl $(TOP)/final.odb $(BANK)/final.odb $(BANK_VIEW_FILES)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(eval handoff_parts := $(subst _, ,$(notdir $*)))
	$(call run,env HANDOFF_LEVEL=$(word 1,$(handoff_parts))_$(word 2,$(handoff_parts)) HANDOFF_MODE=$(word 3,$(handoff_parts)) \
	    HANDOFF_CORNER=$(word 4,$(handoff_parts)) HANDOFF_OUT=$@ $(PNR_CMD) flow/common/handoff_sdc.tcl,$(HANDOFF_WORK)/$(notdir $*)_sdc.log)

HANDOFF_GENERATED := \
    $(foreach level,hsr_top hsr_bank,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level)/$(level)_$(mode)_$(corner).sdc=$(call handoff_sdc_source,$(level),$(mode))=$(HANDOFF_WORK)/$(level)_$(mode)_$(corner)_sdc.log))) \
    hsr_top/hsr_top.lef=$(TOP)/final.odb=$(HANDOFF_WORK)/hsr_top_abstract.log \
    $(foreach corner,$(VIEW_CORNERS),hsr_top/hsr_top_$(corner).lib=$(TOP)/final.odb+$(TOP)/final.spef+$(BANK_VIEWS)/hsr_bank_$(corner).lib+$(HANDOFF_SDC)=$(HANDOFF_WORK)/hsr_top_model_$(corner).log)
HANDOFF_VIEWS := $(foreach entry,$(HANDOFF_GENERATED) $(HANDOFF_COPIES),$(HANDOFF)/$(call handoff_field,$(entry),1))

# CHECKS
# Each level's abstract is read back against its routed database, and its models at
# the three corners are read back and timed through one arc from the clock.
handoff_check_lef = env HANDOFF_LEVEL=$(1) HANDOFF_LEF=$(2) $(PNR_CMD) flow/common/handoff_check_lef.tcl
handoff_check_lib = env HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(2) HANDOFF_WORK=$(3) HANDOFF_ARC_FROM=clk \
    HANDOFF_ARC_TO=$(4) $(PNR_CMD) flow/common/handoff_check_lib.tcl
HANDOFF_CHECKS := flow/common/handoff_check_lef.tcl flow/common/handoff_check_lib.tcl

$(HANDOFF_WORK)/hsr_top_check.txt: $(HANDOFF_TOP)/hsr_top.lef $(HANDOFF_MODELS) $(TOP)/final.odb $(HANDOFF_CHECKS)
	$(call run,$(call handoff_check_lef,hsr_top,$<),$(HANDOFF_WORK)/hsr_top_check_lef.log)
	$(call run,$(call handoff_check_lib,hsr_top,$(HANDOFF_TOP),$(HANDOFF_WORK),warp_valid),$(HANDOFF_WORK)/hsr_top_check_lib.log)
	@grep -h "^handoff-check:" $(HANDOFF_WORK)/hsr_top_check_lef.log $(HANDOFF_WORK)/hsr_top_check_lib.log | tee $@

HANDOFF_BANK_VIEWS := $(HANDOFF_BANK)/hsr_bank.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_BANK)/hsr_bank_$(corner).lib)

$(HANDOFF_WORK)/hsr_bank_check.txt: $(HANDOFF_BANK_VIEWS) $(BANK)/final.odb $(HANDOFF_CHECKS)
	@mkdir -p $(@D)
	$(call run,$(call handoff_check_lef,hsr_bank,$<),$(HANDOFF_WORK)/hsr_bank_check_lef.log)
	$(call run,$(call handoff_check_lib,hsr_bank,$(HANDOFF_BANK),$(HANDOFF_WORK),wrp_valid),$(HANDOFF_WORK)/hsr_bank_check_lib.log)
	@grep -h "^handoff-check:" $(HANDOFF_WORK)/hsr_bank_check_lef.log $(HANDOFF_WORK)/hsr_bank_check_lib.log | tee $@

# TABLES FOR THE INTEGRATION NOTES
# The top's pins by edge and layer, the bank's port budgets, and the scan chains of
# both routed netlists.
$(HANDOFF_WORK)/hsr_top_pins.rst: $(TOP)/final.odb scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(TOP)/final.def > $@

$(HANDOFF_WORK)/hsr_bank_budgets.rst: $(BANK)/final.odb $(BANK_SDC) signoff/hsr_bank.toml scripts/port_groups.py \
        scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/port_groups.py --sdc constraints/hsr_bank_func.sdc --shift-sdc constraints/hsr_bank_shift.sdc \
	    --signoff signoff/hsr_bank.toml --def $(BANK)/final.def > $@

$(HANDOFF_WORK)/scan_chains.txt: $(TOP)/final.odb $(BANK)/final.odb tests/scan_chains.py
	@mkdir -p $(@D)
	{ $(call scan_trace,$(BANK)/final.v,$(HANDOFF_WORK)/scan_bank,--no-copy) && \
	  $(call scan_trace,$(TOP)/final.v,$(HANDOFF_WORK)/scan_top,--block $(BANK)/final.v --no-copy); } > $@

HANDOFF_TABLES := $(HANDOFF_WORK)/hsr_top_pins.rst $(HANDOFF_WORK)/hsr_bank_budgets.rst $(HANDOFF_WORK)/scan_chains.txt

# MANIFEST
# The manifest is written again on every call, since the commit and the state of the
# tree count too, but its file changes only with its content.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/hsr_top_check.txt $(HANDOFF_WORK)/hsr_bank_check.txt \
        scripts/handoff_manifest.py FORCE
	@test "$(BANK_VIEW_SOURCE)" = routed || { echo "handoff: the top reads the $(BANK_VIEW_SOURCE) bank's views"; false; }
	@python3 scripts/handoff_manifest.py --out $@ --root $(HANDOFF) --signoff signoff/hsr_top.toml --macro hsr_bank \
	    $(foreach entry,$(HANDOFF_GENERATED) $(HANDOFF_COPIES),--view $(entry))

handoff: $(HANDOFF)/MANIFEST.txt $(HANDOFF_TABLES)

# SELF-TEST
# A copy of the top's abstract with an obstruction on M8 and without the warp_valid
# pin, and a set of models whose FF file is the SS model renamed, must each fail.
HANDOFF_TEST := $(HANDOFF_WORK)/selftest

handoff-selftest: $(HANDOFF_TOP)/hsr_top.lef $(HANDOFF_MODELS) $(TOP)/final.odb $(HANDOFF_CHECKS)
	rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	sed -e '/^  PIN warp_valid$$/,/^  END warp_valid$$/d' \
	    -e '/^  OBS$$/a\    LAYER M8 ;\n     RECT  0 0 10 10 ;' $(HANDOFF_TOP)/hsr_top.lef > $(HANDOFF_TEST)/bad.lef
	! $(call handoff_check_lef,hsr_top,$(HANDOFF_TEST)/bad.lef) > $(HANDOFF_TEST)/lef.log 2>&1
	grep "^handoff-check: FAIL 1 ports without a pin, first warp_valid$$" $(HANDOFF_TEST)/lef.log
	grep "^handoff-check: FAIL obstructions on M1 M2 M3 M4 M5 M6 M7 M8, " $(HANDOFF_TEST)/lef.log
	cp $(HANDOFF_TOP)/hsr_top.lef $(HANDOFF_TOP)/hsr_top_SS.lib $(HANDOFF_TOP)/hsr_top_TT.lib $(HANDOFF_TEST)/
	sed 's/^library (hsr_top_SS)/library (hsr_top_FF)/' $(HANDOFF_TOP)/hsr_top_SS.lib > $(HANDOFF_TEST)/hsr_top_FF.lib
	! $(call handoff_check_lib,hsr_top,$(HANDOFF_TEST),$(HANDOFF_TEST),warp_valid) > $(HANDOFF_TEST)/lib.log 2>&1
	grep "^handoff-check: FAIL arc clk -> warp_valid .* out of order$$" $(HANDOFF_TEST)/lib.log
	@echo "handoff-selftest: the damaged abstract and the mixed models were refused"
