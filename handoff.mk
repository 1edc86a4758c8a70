# HANDOFF
# The views that chip integration receives, from the routed databases of both levels.
# The bank's views are the top's own copies, the ones that its sign-off read.
.PHONY: handoff handoff-selftest
HANDOFF := build/handoff$(SUFFIX)
HANDOFF_TOP := $(HANDOFF)/hsr_top
HANDOFF_BANK := $(HANDOFF)/hsr_bank
HANDOFF_WORK := $(HANDOFF)/work

# SOURCES
# The top's views come from HANDOFF_TOP_BUILD, which an ECO release points at its own
# folder, and the delivered parasitics from the sign-off runs of HANDOFF_SIGNOFF_TOP and
# of the bank. The ECO's folder holds a copy of the bank's views, which its flow read.
HANDOFF_TOP_BUILD ?= $(TOP)
HANDOFF_SIGNOFF_TOP ?= hsr_top
HANDOFF_SIGNOFF_BANK ?= hsr_bank
HANDOFF_FLAT ?= $(FLAT)
HANDOFF_FLAT_SIGNOFF ?= $(FLAT_SIGNOFF)
HANDOFF_TOP_BANK := $(HANDOFF_TOP_BUILD)/bank
HANDOFF_TOP_BANK_VIEWS := $(HANDOFF_TOP_BANK)/hsr_bank.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP_BANK)/hsr_bank_$(corner).lib)
handoff_build = $(if $(filter hsr_top,$(1)),$(HANDOFF_TOP_BUILD),$(BANK))

# view, source, log of the run that wrote the source
handoff_field = $(word $(2),$(subst =, ,$(1)))
bank_view_log = $(dir $(firstword $(BANK_SOURCE_FILES)))views_$(1).log
# A level's final database and netlist come from its ECO stage where that has run,
# else from its route stage. The manifest takes the first log that exists.
final_log = $(1)/eco.log,$(1)/route.log

# SIGN-OFF PARASITICS
# The sign-off's whole run of a level extracts it and writes a SPEF for each corner.
# These files are not made here, so a missing one stops the handoff.
signoff_parasitics = build/signoff/$(1)/parasitics
signoff_spef = $(call signoff_parasitics,$(1))/$(2).spef
signoff_spef_log = $(call signoff_parasitics,$(1))/$(2).log,$(call signoff_parasitics,$(1))/SS.log
HANDOFF_TOP_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(call signoff_spef,$(HANDOFF_SIGNOFF_TOP),$(corner)))
HANDOFF_BANK_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(call signoff_spef,$(HANDOFF_SIGNOFF_BANK),$(corner)))

$(sort $(HANDOFF_TOP_SPEFS) $(HANDOFF_BANK_SPEFS)):
	@echo "handoff: no $@; the sign-off's whole run of signoff/$(word 3,$(subst /, ,$@)).toml writes its parasitics there"
	@false

HANDOFF_COPIES := \
    hsr_top/hsr_top.gds=$(HANDOFF_TOP_BUILD)/final.gds=$(HANDOFF_TOP_BUILD)/gds.log \
    hsr_top/hsr_top.v=$(HANDOFF_TOP_BUILD)/final.v=$(call final_log,$(HANDOFF_TOP_BUILD)) \
    hsr_top/hsr_bank.v=$(BANK)/final.v=$(call final_log,$(BANK)) \
    $(foreach corner,$(VIEW_CORNERS),hsr_top/hsr_top_$(corner).spef=$(call signoff_spef,$(HANDOFF_SIGNOFF_TOP),$(corner))=$(call signoff_spef_log,$(HANDOFF_SIGNOFF_TOP),$(corner))) \
    $(foreach corner,$(VIEW_CORNERS),hsr_top/hsr_bank_$(corner).spef=$(call signoff_spef,$(HANDOFF_SIGNOFF_BANK),$(corner))=$(call signoff_spef_log,$(HANDOFF_SIGNOFF_BANK),$(corner))) \
    hsr_bank/hsr_bank.lef=$(BANK_VIEWS)/hsr_bank.lef=$(call bank_view_log,SS) \
    $(foreach corner,$(VIEW_CORNERS),hsr_bank/hsr_bank_$(corner).lib=$(BANK_VIEWS)/hsr_bank_$(corner).lib=$(call bank_view_log,$(corner))) \
    hsr_bank/hsr_bank.gds=$(BANK)/final.gds=$(BANK)/gds.log \
    hsr_bank/hsr_bank.v=$(BANK)/final.v=$(call final_log,$(BANK)) \
    $(foreach corner,$(VIEW_CORNERS),hsr_bank/hsr_bank_$(corner).spef=$(call signoff_spef,$(HANDOFF_SIGNOFF_BANK),$(corner))=$(call signoff_spef_log,$(HANDOFF_SIGNOFF_BANK),$(corner)))

define handoff_copy
$(HANDOFF)/$(call handoff_field,$(1),1): $(call handoff_field,$(1),2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

# TOP ABSTRACT
$(HANDOFF_WORK)/abstract.stamp: $(HANDOFF_TOP_BUILD)/final.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/common/handoff_abstract.tcl,$(PNR_CMD) $(PNR_VERSION))

$(HANDOFF_TOP)/hsr_top.lef: $(HANDOFF_WORK)/abstract.stamp
	@mkdir -p $(@D)
	$(call run,env BUILD_DIR=$(HANDOFF_TOP_BUILD) HANDOFF_LEVEL=hsr_top HANDOFF_LEF=$@ $(PNR_CMD) \
	    flow/common/handoff_abstract.tcl,$(HANDOFF_WORK)/hsr_top_abstract.log)
	@grep -h "^abstract:" $(HANDOFF_WORK)/hsr_top_abstract.log

# TOP TIMING MODELS
# The driving cell of the clock port would count into every arc, so the models are
# written from the functional constraints without it. Each corner is timed on the
# sign-off's extraction of that corner, the wires on which the top was signed off.
HANDOFF_SDC := $(HANDOFF_WORK)/hsr_top_model.sdc
HANDOFF_MODELS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP)/hsr_top_$(corner).lib)

$(HANDOFF_SDC): constraints/hsr_top_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF_WORK)/models.stamp: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_SPEFS) $(HANDOFF_SDC) $(HANDOFF_TOP_BANK_VIEWS) FORCE
	@$(call stamp,$(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_SPEFS) $(HANDOFF_SDC) $(HANDOFF_TOP_BANK_VIEWS) \
	    $(TOP_SETUP) flow/hsr_top/handoff.tcl,$(PNR_CMD) $(PNR_VERSION) $(VIEW_CORNERS))

$(HANDOFF_MODELS) &: $(HANDOFF_WORK)/models.stamp
	@mkdir -p $(HANDOFF_TOP)
	@for corner in $(VIEW_CORNERS); do \
	    $(call run,env BUILD_DIR=$(HANDOFF_TOP_BUILD) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_SDC) \
	        HANDOFF_SPEF=$(call signoff_parasitics,$(HANDOFF_SIGNOFF_TOP))/$$corner.spef HANDOFF_DIR=$(HANDOFF_TOP) \
	        $(PNR_CMD) flow/hsr_top/handoff.tcl,$(HANDOFF_WORK)/hsr_top_model_$$corner.log) || exit 1; \
	done

# SHIFT-MODE TIMING MODELS
# Each level's shift constraints without the driving cell, one corner per session. The
# bank is timed on the flow's extraction, as its functional views are, and the top on
# the sign-off's. The top's models take the bank's shift models of their corner.
HANDOFF_SHIFT_SDCS := $(HANDOFF_WORK)/hsr_top_shift_model.sdc $(HANDOFF_WORK)/hsr_bank_shift_model.sdc
HANDOFF_BANK_SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_BANK)/hsr_bank_shift_$(corner).lib)
HANDOFF_TOP_SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP)/hsr_top_shift_$(corner).lib)
handoff_shift_model = env BUILD_DIR=$(call handoff_build,$(1)) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$corner \
    HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_shift_model.sdc HANDOFF_SPEF=$(2) HANDOFF_OUT=$(3)/$(1)_shift_$$corner.lib $(4) \
    $(PNR_CMD) flow/common/handoff_shift_model.tcl

$(HANDOFF_SHIFT_SDCS): $(HANDOFF_WORK)/%_shift_model.sdc: constraints/%_shift.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF_WORK)/hsr_bank_shift.stamp: $(BANK)/final.odb $(HANDOFF_WORK)/hsr_bank_shift_model.sdc FORCE
	@$(call stamp,$(BANK)/final.odb $(BANK)/final.spef $(HANDOFF_WORK)/hsr_bank_shift_model.sdc $(BANK_SETUP) \
	    flow/common/handoff_shift_model.tcl,$(PNR_CMD) $(PNR_VERSION) $(VIEW_CORNERS))

$(HANDOFF_BANK_SHIFT_MODELS) &: $(HANDOFF_WORK)/hsr_bank_shift.stamp
	@mkdir -p $(HANDOFF_BANK)
	@for corner in $(VIEW_CORNERS); do \
	    log=$(HANDOFF_WORK)/hsr_bank_shift_model_$$corner.log; \
	    $(call run,$(call handoff_shift_model,hsr_bank,$(BANK)/final.spef,$(HANDOFF_BANK)),$$log) || exit 1; \
	done

$(HANDOFF_WORK)/hsr_top_shift.stamp: $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_SPEFS) \
        $(HANDOFF_WORK)/hsr_top_shift_model.sdc $(HANDOFF_BANK_SHIFT_MODELS) FORCE
	@$(call stamp,$(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_SPEFS) $(HANDOFF_WORK)/hsr_top_shift_model.sdc \
	    $(HANDOFF_BANK_SHIFT_MODELS) $(TOP_SETUP) flow/common/handoff_shift_model.tcl,$(PNR_CMD) $(PNR_VERSION) $(VIEW_CORNERS))

$(HANDOFF_TOP_SHIFT_MODELS) &: $(HANDOFF_WORK)/hsr_top_shift.stamp
	@mkdir -p $(HANDOFF_TOP)
	@for corner in $(VIEW_CORNERS); do \
	    log=$(HANDOFF_WORK)/hsr_top_shift_model_$$corner.log; \
	    spef=$(call signoff_parasitics,$(HANDOFF_SIGNOFF_TOP))/$$corner.spef; \
	    bank=$(HANDOFF_BANK)/hsr_bank_shift_$$corner.lib; \
	    $(call run,$(call handoff_shift_model,hsr_top,$$spef,$(HANDOFF_TOP),HANDOFF_BLOCK_LIB=$$bank),$$log) || exit 1; \
	done

# CONSTRAINTS
# Each mode's SDC is written out again at SS and at FF on the routed design, as plain
# SDC, since the project's files take the port budgets from a procedure of the sign-off.
# The functional SDC is written for each of the product's grades, in a folder named by
# its frequency in MHz, with that grade's period; the shift SDC is the same at every
# grade.
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_GRADES := $(GRADES)
HANDOFF_SDC_NAMES := $(foreach level,hsr_top hsr_bank,$(foreach corner,$(HANDOFF_SDC_CORNERS), \
    $(foreach grade,$(HANDOFF_GRADES),$(level)/$(grade)/$(level)_func_$(corner)) $(level)/$(level)_shift_$(corner)))
HANDOFF_SDCS := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF)/$(name).sdc)
handoff_sdc_source = $(call handoff_build,$(1))/final.odb+constraints/$(1)_$(2).sdc

$(HANDOFF_SDCS): $(HANDOFF)/%.sdc: flow/common/handoff_sdc.tcl $(HANDOFF_TOP_BUILD)/final.odb $(BANK)/final.odb $(HANDOFF_TOP_BANK_VIEWS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(eval handoff_parts := $(subst _, ,$(notdir $*)))
	$(eval handoff_level := $(word 1,$(handoff_parts))_$(word 2,$(handoff_parts)))
	$(eval handoff_grade := $(filter $(HANDOFF_GRADES),$(subst /, ,$*)))
	$(eval handoff_log := $(HANDOFF_WORK)/$(notdir $*)$(if $(handoff_grade),_$(handoff_grade))_sdc.log)
	$(call run,env BUILD_DIR=$(call handoff_build,$(handoff_level)) HANDOFF_LEVEL=$(handoff_level) \
	    HANDOFF_MODE=$(word 3,$(handoff_parts)) HANDOFF_CORNER=$(word 4,$(handoff_parts)) HANDOFF_OUT=$@ \
	    CLK_PERIOD_PS=$(call grade_period,$(or $(handoff_grade),$(firstword $(GRADES)))) \
	    HANDOFF_SPEF=$(call signoff_parasitics,$(if $(filter hsr_top,$(handoff_level)),$(HANDOFF_SIGNOFF_TOP),$(HANDOFF_SIGNOFF_BANK)))/$(word 4,$(handoff_parts)).spef \
	    $(PNR_CMD) flow/common/handoff_sdc.tcl,$(handoff_log))

# SPARE LISTS
# Each level's spare cells with their places, groups and state, free or used, from the
# routed DEF, for a later metal fix.
HANDOFF_SPARE_LISTS := $(HANDOFF_TOP)/hsr_top_spares.csv $(HANDOFF_BANK)/hsr_bank_spares.csv

$(HANDOFF_SPARE_LISTS): $(HANDOFF)/%_spares.csv: $(HANDOFF_TOP_BUILD)/final.odb $(BANK)/final.odb scripts/spare_list.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(eval spare_level := $(notdir $*))
	$(call run,env BUILD_DIR=$(call handoff_build,$(spare_level)) SPARE_LEVEL=$(spare_level) \
	    SPARE_DEF=$(call handoff_build,$(spare_level))/final.def SPARE_OUT=$@ $(VIEW_CMD) scripts/spare_list.tcl,$(HANDOFF_WORK)/$(spare_level)_spares.log)
	@grep -h "^spares:" $(HANDOFF_WORK)/$(spare_level)_spares.log

HANDOFF_GENERATED := \
    $(foreach level,hsr_top hsr_bank,$(level)/$(level)_spares.csv=$(call handoff_build,$(level))/final.def=$(HANDOFF_WORK)/$(level)_spares.log) \
    $(foreach level,hsr_top hsr_bank,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(foreach grade,$(HANDOFF_GRADES),$(level)/$(grade)/$(level)_func_$(corner).sdc=$(call handoff_sdc_source,$(level),func)=$(HANDOFF_WORK)/$(level)_func_$(corner)_$(grade)_sdc.log) $(level)/$(level)_shift_$(corner).sdc=$(call handoff_sdc_source,$(level),shift)=$(HANDOFF_WORK)/$(level)_shift_$(corner)_sdc.log)) \
    hsr_top/hsr_top.lef=$(HANDOFF_TOP_BUILD)/final.odb=$(HANDOFF_WORK)/hsr_top_abstract.log \
    $(foreach corner,$(VIEW_CORNERS),hsr_top/hsr_top_$(corner).lib=$(HANDOFF_TOP_BUILD)/final.odb+$(call signoff_spef,$(HANDOFF_SIGNOFF_TOP),$(corner))+$(HANDOFF_TOP_BANK)/hsr_bank_$(corner).lib+$(HANDOFF_SDC)=$(HANDOFF_WORK)/hsr_top_model_$(corner).log) \
    $(foreach corner,$(VIEW_CORNERS),hsr_top/hsr_top_shift_$(corner).lib=$(HANDOFF_TOP_BUILD)/final.odb+$(call signoff_spef,$(HANDOFF_SIGNOFF_TOP),$(corner))+$(HANDOFF_BANK)/hsr_bank_shift_$(corner).lib+$(HANDOFF_WORK)/hsr_top_shift_model.sdc=$(HANDOFF_WORK)/hsr_top_shift_model_$(corner).log) \
    $(foreach corner,$(VIEW_CORNERS),hsr_bank/hsr_bank_shift_$(corner).lib=$(BANK)/final.odb+$(BANK)/final.spef+$(HANDOFF_WORK)/hsr_bank_shift_model.sdc=$(HANDOFF_WORK)/hsr_bank_shift_model_$(corner).log)
HANDOFF_VIEWS := $(foreach entry,$(HANDOFF_GENERATED) $(HANDOFF_COPIES),$(HANDOFF)/$(call handoff_field,$(entry),1))

# CHECKS
# Each level's abstract is read back against its routed database, and its models of
# each mode at the three corners are read back and timed through one arc from the
# clock. The shift models must also hold a setup check on scan_en.
handoff_check_lef = env BUILD_DIR=$(call handoff_build,$(1)) HANDOFF_LEVEL=$(1) HANDOFF_LEF=$(2) \
    $(PNR_CMD) flow/common/handoff_check_lef.tcl
handoff_check_lib = env HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(2) HANDOFF_WORK=$(3) HANDOFF_ARC_FROM=clk \
    HANDOFF_ARC_TO=$(4) $(5) $(PNR_CMD) flow/common/handoff_check_lib.tcl
handoff_check_shift = $(call handoff_check_lib,$(1),$(2),$(3),'scan_out[0]',HANDOFF_MODEL=$(1)_shift HANDOFF_CHECKED_INPUT=scan_en)
HANDOFF_CHECKS := flow/common/handoff_check_lef.tcl flow/common/handoff_check_lib.tcl

$(HANDOFF_WORK)/hsr_top_check.txt: $(HANDOFF_TOP)/hsr_top.lef $(HANDOFF_MODELS) $(HANDOFF_TOP_SHIFT_MODELS) \
        $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_CHECKS)
	$(call run,$(call handoff_check_lef,hsr_top,$<),$(HANDOFF_WORK)/hsr_top_check_lef.log)
	$(call run,$(call handoff_check_lib,hsr_top,$(HANDOFF_TOP),$(HANDOFF_WORK),warp_valid),$(HANDOFF_WORK)/hsr_top_check_lib.log)
	$(call run,$(call handoff_check_shift,hsr_top,$(HANDOFF_TOP),$(HANDOFF_WORK)),$(HANDOFF_WORK)/hsr_top_check_shift.log)
	@grep -h "^handoff-check:" $(foreach check,lef lib shift,$(HANDOFF_WORK)/hsr_top_check_$(check).log) | tee $@

HANDOFF_BANK_VIEWS := $(HANDOFF_BANK)/hsr_bank.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_BANK)/hsr_bank_$(corner).lib)

$(HANDOFF_WORK)/hsr_bank_check.txt: $(HANDOFF_BANK_VIEWS) $(HANDOFF_BANK_SHIFT_MODELS) $(BANK)/final.odb $(HANDOFF_CHECKS)
	@mkdir -p $(@D)
	$(call run,$(call handoff_check_lef,hsr_bank,$<),$(HANDOFF_WORK)/hsr_bank_check_lef.log)
	$(call run,$(call handoff_check_lib,hsr_bank,$(HANDOFF_BANK),$(HANDOFF_WORK),wrp_valid),$(HANDOFF_WORK)/hsr_bank_check_lib.log)
	$(call run,$(call handoff_check_shift,hsr_bank,$(HANDOFF_BANK),$(HANDOFF_WORK)),$(HANDOFF_WORK)/hsr_bank_check_shift.log)
	@grep -h "^handoff-check:" $(foreach check,lef lib shift,$(HANDOFF_WORK)/hsr_bank_check_$(check).log) | tee $@

# The top's models were written with the bank's views of the top's own folder, which
# must be the very files delivered as the bank's views.
handoff_same_bank = for view in $(notdir $(BANK_VIEW_FILES)); do \
    cmp -s $(1)/$$view $(2)/$$view || { echo "handoff: $(1)/$$view differs from $(2)/$$view"; exit 1; }; done

# GRADES
# A product of two grades has its timing views written at the fast grade's period, to
# serve both. The
# bank's SS view and the top's SS functional model are written again at the slow grade's
# period, each in a session of its own, and must be the same text, with each number
# within 0.001 ps of its counterpart: the top's axi_clk minimum period, from the
# falling-edge ready flops' half-cycle paths, passes through the period and comes out
# 1092.22803 ps at one grade and 1092.22852 ps at the other.
HANDOFF_GRADE_CHECK := $(HANDOFF_WORK)/grade_check
handoff_same_grades = set -o pipefail; for view in hsr_bank/hsr_bank_SS.lib hsr_top/hsr_top_SS.lib; do \
    python3 scripts/same_view.py $(1)/$$view $(2)/$$(basename $$view) 0.001 \
        || { echo "handoff: $$view written at $(SLOW_PERIOD_PS) ps differs from the one written at $(FAST_PERIOD_PS) ps"; exit 1; }; \
    echo "handoff-check: PASS $$view is the same view at $(FAST_PERIOD_PS) and $(SLOW_PERIOD_PS) ps, its numbers within 0.001 ps"; \
done

$(HANDOFF_WORK)/grades_check.txt: $(HANDOFF_BANK)/hsr_bank_SS.lib $(HANDOFF_TOP)/hsr_top_SS.lib $(BANK)/final.odb \
        $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_SDC) $(HANDOFF_TOP_SPEFS)
	@rm -rf $(HANDOFF_GRADE_CHECK) && mkdir -p $(HANDOFF_GRADE_CHECK)
	$(call run,env CLK_PERIOD_PS=$(SLOW_PERIOD_PS) VIEW_CORNER=SS VIEW_STAGE=final VIEW_DIR=$(HANDOFF_GRADE_CHECK) \
	    $(PNR_CMD) flow/hsr_bank/views.tcl,$(HANDOFF_GRADE_CHECK)/bank_SS.log)
	$(call run,env CLK_PERIOD_PS=$(SLOW_PERIOD_PS) BUILD_DIR=$(HANDOFF_TOP_BUILD) HANDOFF_CORNER=SS HANDOFF_SDC=$(HANDOFF_SDC) \
	    HANDOFF_SPEF=$(call signoff_parasitics,$(HANDOFF_SIGNOFF_TOP))/SS.spef HANDOFF_DIR=$(HANDOFF_GRADE_CHECK) \
	    $(PNR_CMD) flow/hsr_top/handoff.tcl,$(HANDOFF_GRADE_CHECK)/top_SS.log)
	@$(call handoff_same_grades,$(HANDOFF),$(HANDOFF_GRADE_CHECK)) | tee $@.new && mv $@.new $@

# TABLES FOR THE INTEGRATION NOTES
# The top's pins by edge and layer, the bank's port budgets, and the scan chains of
# both routed netlists.
$(HANDOFF_WORK)/hsr_top_pins.rst: $(HANDOFF_TOP_BUILD)/final.odb scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(HANDOFF_TOP_BUILD)/final.def > $@

$(HANDOFF_WORK)/hsr_bank_budgets_%.rst: $(BANK)/final.odb $(BANK_SDC) signoff/hsr_bank$(SUFFIX).toml signoff/levels/hsr_bank.toml \
        scripts/port_groups.py scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/port_groups.py --sdc constraints/hsr_bank_func.sdc --shift-sdc constraints/hsr_bank_shift.sdc \
	    --signoff signoff/hsr_bank$(SUFFIX).toml --def $(BANK)/final.def --period $(call grade_period,$*) > $@

$(HANDOFF_WORK)/scan_chains.txt: $(HANDOFF_TOP_BUILD)/final.odb $(BANK)/final.odb tests/scan_chains.py
	@mkdir -p $(@D)
	{ $(call scan_trace,$(BANK)/final.v,$(HANDOFF_WORK)/scan_bank,--no-copy) && \
	  $(call scan_trace,$(HANDOFF_TOP_BUILD)/final.v,$(HANDOFF_WORK)/scan_top,--block $(BANK)/final.v --no-copy); } > $@

HANDOFF_TABLES := $(HANDOFF_WORK)/hsr_top_pins.rst $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_WORK)/hsr_bank_budgets_$(grade).rst) \
    $(HANDOFF_WORK)/scan_chains.txt

# MANIFEST
# The manifest is written again on every call, since the commit and the state of the
# tree count too, but its file changes only with its content. It gives the sign-off
# runs whose parasitics are delivered, each of which must have read the layout as it
# is now, and the flat timing on both extractions. A file of an earlier handoff that
# is no view now is removed, so that the folders hold the views alone.
handoff_manifest = python3 scripts/handoff_manifest.py --root $(HANDOFF) --signoff signoff/$(HANDOFF_SIGNOFF_TOP).toml \
    --macro hsr_bank --flat $(HANDOFF_FLAT) --flat-signoff $(HANDOFF_FLAT_SIGNOFF) --extraction $(1)=$(HANDOFF_TOP_BUILD)/final.def \
    --extraction build/signoff/$(HANDOFF_SIGNOFF_BANK)=$(BANK)/final.def $(foreach entry,$(HANDOFF_GENERATED) $(HANDOFF_COPIES),--view $(entry))

HANDOFF_GRADES_CHECK := $(if $(word 2,$(GRADES)),$(HANDOFF_WORK)/grades_check.txt)

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/hsr_top_check.txt $(HANDOFF_WORK)/hsr_bank_check.txt \
        $(HANDOFF_GRADES_CHECK) \
        scripts/handoff_manifest.py FORCE
	@test "$(BANK_VIEW_SOURCE)" = routed || { echo "handoff: the top reads the $(BANK_VIEW_SOURCE) bank's views"; false; }
	@$(call handoff_same_bank,$(HANDOFF_TOP_BANK),$(BANK_VIEWS))
	@for file in $(filter-out $(HANDOFF_VIEWS) $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_TOP)/$(grade) $(HANDOFF_BANK)/$(grade)),\
	        $(wildcard $(HANDOFF_TOP)/* $(HANDOFF_BANK)/* $(HANDOFF_TOP)/*/* $(HANDOFF_BANK)/*/*)); do \
	    echo "handoff: $$file is no view of this handoff, removed"; rm -f $$file; \
	done
	@$(call handoff_manifest,build/signoff/$(HANDOFF_SIGNOFF_TOP)) --out $@

handoff: $(HANDOFF)/MANIFEST.txt $(HANDOFF_TABLES)

# SELF-TEST
# A copy of the top's abstract with an obstruction on M8 and without the warp_valid
# pin, a set of models whose FF file is the SS model renamed, and a set of bank shift
# models that are the functional ones renamed must each fail. So must a bank view of
# the top's folder that differs from the delivered one, and a sign-off report whose
# hash of the top's DEF is not that of the DEF.
HANDOFF_TEST := $(HANDOFF_WORK)/selftest

handoff-selftest: $(HANDOFF_TOP)/hsr_top.lef $(HANDOFF_MODELS) $(HANDOFF_BANK_VIEWS) $(BANK_VIEW_FILES) $(HANDOFF_WORK)/grades_check.txt \
        $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_CHECKS)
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
	cp $(HANDOFF_BANK)/hsr_bank.lef $(HANDOFF_TEST)/
	for corner in $(VIEW_CORNERS); do \
	    sed "s/^library (hsr_bank_$$corner)/library (hsr_bank_shift_$$corner)/" $(HANDOFF_BANK)/hsr_bank_$$corner.lib \
	        > $(HANDOFF_TEST)/hsr_bank_shift_$$corner.lib; \
	done
	! $(call handoff_check_shift,hsr_bank,$(HANDOFF_TEST),$(HANDOFF_TEST)) > $(HANDOFF_TEST)/shift.log 2>&1
	grep "^handoff-check: FAIL no setup check on scan_en from clk$$" $(HANDOFF_TEST)/shift.log
	mkdir -p $(HANDOFF_TEST)/bank && cp $(BANK_VIEW_FILES) $(HANDOFF_TEST)/bank/
	cp $(BANK_VIEWS)/hsr_bank_TT.lib $(HANDOFF_TEST)/bank/hsr_bank_SS.lib
	! ( $(call handoff_same_bank,$(HANDOFF_TEST)/bank,$(BANK_VIEWS)) ) > $(HANDOFF_TEST)/bank.log 2>&1
	grep "^handoff: $(HANDOFF_TEST)/bank/hsr_bank_SS.lib differs from $(BANK_VIEWS)/hsr_bank_SS.lib$$" $(HANDOFF_TEST)/bank.log
	mkdir -p $(HANDOFF_TEST)/signoff
	sed 's|"$(HANDOFF_TOP_BUILD)/final.def": "[0-9a-f]*"|"$(HANDOFF_TOP_BUILD)/final.def": "0"|' \
	    build/signoff/$(HANDOFF_SIGNOFF_TOP)/report.json > $(HANDOFF_TEST)/signoff/report.json
	! $(call handoff_manifest,$(HANDOFF_TEST)/signoff) --out $(HANDOFF_TEST)/MANIFEST.txt > $(HANDOFF_TEST)/manifest.log 2>&1
	grep "^error: $(HANDOFF_TOP_BUILD)/final.def changed since the sign-off run in $(HANDOFF_TEST)/signoff, " \
	    $(HANDOFF_TEST)/manifest.log
	mkdir -p $(HANDOFF_TEST)/grades/hsr_bank $(HANDOFF_TEST)/grades/hsr_top
	sed 's/^library (hsr_bank_SS)/library (hsr_bank_SS) \/\* changed \*\//' $(HANDOFF_BANK)/hsr_bank_SS.lib \
	    > $(HANDOFF_TEST)/grades/hsr_bank/hsr_bank_SS.lib
	cp $(HANDOFF_TOP)/hsr_top_SS.lib $(HANDOFF_TEST)/grades/hsr_top/
	! ( $(call handoff_same_grades,$(HANDOFF_TEST)/grades,$(HANDOFF_GRADE_CHECK)) ) > $(HANDOFF_TEST)/grades.log 2>&1
	grep "^handoff: hsr_bank/hsr_bank_SS.lib written at $(SLOW_PERIOD_PS) ps differs" $(HANDOFF_TEST)/grades.log
	cp $(HANDOFF_BANK)/hsr_bank_SS.lib $(HANDOFF_TEST)/grades/hsr_bank/
	awk '!done && /values\("[0-9.]*"\)/ { sub(/values\("/, "values(\"1"); done = 1 } { print }' $(HANDOFF_TOP)/hsr_top_SS.lib \
	    > $(HANDOFF_TEST)/grades/hsr_top/hsr_top_SS.lib
	! ( $(call handoff_same_grades,$(HANDOFF_TEST)/grades,$(HANDOFF_GRADE_CHECK)) ) > $(HANDOFF_TEST)/grades_number.log 2>&1
	grep "^handoff: hsr_top/hsr_top_SS.lib written at $(SLOW_PERIOD_PS) ps differs" $(HANDOFF_TEST)/grades_number.log
	@echo "handoff-selftest: the damaged abstract, the mixed models, the functional shift models, the other bank view," \
	    "the stale sign-off report and a view that differs between the grades were refused"
