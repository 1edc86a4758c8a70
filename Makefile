include tools/tools.mk

# DESIGN
RTL_FILES ?= $(wildcard rtl/*.sv)

# GRADES
# The released layout is built and closed at the fast grade's period (950 MHz); the
# slow grade (850 MHz) is a second timing of the same databases. The functional SDCs
# read the period from CLK_PERIOD_PS and derive every budget from it.
FAST_PERIOD_PS := 1052
SLOW_PERIOD_PS := 1176

# PRODUCTS
# PRODUCT=w4 is the released unit, four directory ways a bank at both grades, and
# PRODUCT=w8 the eight-way derivative at 850 MHz alone, built in folders of its own
# from the same scripts with its own settings (flow/products). The released bank is
# synthesized with its way count as a parameter, as release 3.0 was, and the
# derivative's with the define that its design descriptions set.
PRODUCT ?= w4
export HSR_PRODUCT := $(PRODUCT)
ifeq ($(PRODUCT),w8)
SUFFIX := -w8
DIR_WAYS := 8
BANK_SYNTH_OPTIONS := SYNTH_PARAMETERS= SYNTH_DEFINES="HSR_DIR_WAYS=8"
SIM_DEFINES := +define+HSR_DIR_WAYS=8
SEEDS_DEFINES := -DHSR_DIR_WAYS=8
GRADES := 850
export CLK_PERIOD_PS := $(SLOW_PERIOD_PS)
else ifeq ($(PRODUCT),w4)
SUFFIX :=
DIR_WAYS := 4
BANK_SYNTH_OPTIONS := SYNTH_PARAMETERS="DIR_WAYS=4"
SIM_DEFINES :=
SEEDS_DEFINES :=
GRADES := 950 850
export CLK_PERIOD_PS := $(FAST_PERIOD_PS)
else
$(error PRODUCT is w4 or w8, not $(PRODUCT))
endif
grade_period = $(if $(filter 950,$(1)),$(FAST_PERIOD_PS),$(SLOW_PERIOD_PS))

# WAY COUNT
# Each own check shows the way count of what it ran on and fails on another than the
# product's: a netlist by its directory macros, a bench run by its FIGURE line, the
# RTL by the define that it was read with.
netlist_ways = n=$$(grep -c -E '^\s*fakeregfile_64x64 .*u_dir/' $(1)); \
    echo "$@: product $(PRODUCT), $$n directory ways in $(1)"; test "$$n" -eq $(DIR_WAYS)
bench_ways = n=$$(grep -h "^FIGURE directory_ways" $(1) | sort -u | awk '{ print $$3 }'); \
    echo "$@: product $(PRODUCT), bench runs at $$n directory ways"; test "$$n" = $(DIR_WAYS)
rtl_ways = echo "$@: product $(PRODUCT), RTL read with $(or $(SIM_DEFINES),no define), $(DIR_WAYS) directory ways"
PRODUCT_SETUP := flow/common/product.tcl flow/products/$(PRODUCT).tcl

BANK := build/hsr_bank$(SUFFIX)
BANK_SETUP := flow/hsr_bank/setup.tcl flow/hsr_bank/bands.tcl flow/hsr_bank/timing.tcl flow/common/kit.tcl \
    flow/common/stage.tcl flow/common/pins.tcl flow/common/supply.tcl $(PRODUCT_SETUP)
BANK_SDC := constraints/hsr_bank_func.sdc constraints/hsr_bank_shift.sdc

# The routed stages' extraction (see tools/tools.mk).
EXTRACTION := flow/common/extraction.tcl flow/common/extract.tcl

TOP := build/hsr_top$(SUFFIX)
TOP_SETUP := flow/hsr_top/setup.tcl flow/common/kit.tcl flow/common/stage.tcl flow/common/supply.tcl $(PRODUCT_SETUP)
TOP_SDC := constraints/hsr_top_func.sdc constraints/hsr_top_shift.sdc

.PHONY: all bank synth-bank floorplan-bank pdn-bank place-bank sdc-bank check-floorplan-bank \
        check-floorplan-selftest picture-bank equivalence-bank equivalence-bank-selftest clean-bank \
        top bank-views synth-top floorplan-top pdn-top place-top sdc-top check-floorplan-top \
        picture-top clean-top FORCE
.DELETE_ON_ERROR:

all: bank top

bank: place-bank sdc-bank check-floorplan-bank picture-bank

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on
# a change of content and never on a change of date alone.
stamp = mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; echo 'period $(CLK_PERIOD_PS)'; } | sha256sum > $@.new; \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run a stage and keep its log; on failure show the end of the log
run = $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# BANK SYNTHESIS
$(BANK)/synth.stamp: FORCE
	@$(call stamp,$(RTL_FILES) tools/synth.tcl flow/common/kit.tcl constraints/hsr_bank_func.sdc,$(SYNTH_CMD) DIR_WAYS=$(DIR_WAYS) $(SYNTH_VERSION))

$(BANK)/synth.v: $(BANK)/synth.stamp
	$(call run,env SYNTH_TOP=hsr_bank SYNTH_OUT=$(BANK) $(BANK_SYNTH_OPTIONS) \
	    SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=constraints/hsr_bank_func.sdc $(SYNTH_CMD),$(BANK)/synth.log)
	@$(SYNTH_SUMMARY) $(BANK)/synth.log

synth-bank: $(BANK)/synth.v

# BANK LAYOUT
# Each stage reads the database of the one before and writes its own, with a DEF
# beside it for the open tools.
$(BANK)/floorplan.stamp: $(BANK)/synth.v FORCE
	@$(call stamp,$< $(BANK_SETUP) $(BANK_SDC) flow/hsr_bank/floorplan.tcl flow/common/scan.tcl flow/common/taps.tcl,$(PNR_CMD) $(PNR_VERSION))

$(BANK)/floorplan.odb: $(BANK)/floorplan.stamp
	$(call run,$(PNR_CMD) flow/hsr_bank/floorplan.tcl,$(BANK)/floorplan.log)

$(BANK)/pdn.stamp: $(BANK)/floorplan.odb FORCE
	@$(call stamp,$< $(BANK_SETUP) flow/hsr_bank/pdn.tcl,$(PNR_CMD) $(PNR_VERSION))

$(BANK)/pdn.odb: $(BANK)/pdn.stamp
	$(call run,$(PNR_CMD) flow/hsr_bank/pdn.tcl,$(BANK)/pdn.log)

$(BANK)/place.stamp: $(BANK)/pdn.odb FORCE
	@$(call stamp,$< $(BANK_SETUP) $(BANK_SDC) flow/hsr_bank/place.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/report.tcl,$(PNR_CMD) $(PNR_VERSION))

$(BANK)/place.odb: $(BANK)/place.stamp
	$(call run,$(PNR_CMD) flow/hsr_bank/place.tcl,$(BANK)/place.log)
	@cat $(BANK)/place.timing.txt $(BANK)/place.cells.txt

floorplan-bank: $(BANK)/floorplan.odb
pdn-bank: $(BANK)/pdn.odb
place-bank: $(BANK)/place.odb

# BANK CLOCK TREE AND ROUTING
.PHONY: cts-bank route-bank gds-bank congestion-bank bank-views-routed

$(BANK)/cts.stamp: $(BANK)/place.odb FORCE
	@$(call stamp,$< $(BANK_SETUP) $(BANK_SDC) flow/hsr_bank/cts.tcl flow/common/report.tcl,$(PNR_CMD) $(PNR_VERSION))

$(BANK)/cts.odb: $(BANK)/cts.stamp
	$(call run,$(PNR_CMD) flow/hsr_bank/cts.tcl,$(BANK)/cts.log)
	@cat $(BANK)/cts.clock.txt $(BANK)/cts.hold.txt $(BANK)/cts.corners.txt $(BANK)/cts.cells.txt

$(BANK)/route.stamp: $(BANK)/cts.odb FORCE
	@$(call stamp,$< $(BANK_SETUP) $(BANK_SDC) flow/hsr_bank/route.tcl flow/common/report.tcl,$(PNR_CMD) $(PNR_VERSION))

$(BANK)/route.odb: $(BANK)/route.stamp
	$(call run,$(PNR_CMD) flow/hsr_bank/route.tcl,$(BANK)/route.log)
	@cat $(BANK)/route.summary.txt

# The ECO stage times the routed bank in both modes at both corners and repairs what
# falls under its margins. Its database is the final one.
$(BANK)/eco.stamp: $(BANK)/route.odb FORCE
	@$(call stamp,$< $(BANK_SETUP) $(BANK_SDC) flow/hsr_bank/eco.tcl flow/common/report.tcl $(EXTRACTION),$(PNR_CMD) $(PNR_VERSION) $(EXTRACT_VERSION))

$(BANK)/final.odb: $(BANK)/eco.stamp
	$(call run,$(PNR_CMD) flow/hsr_bank/eco.tcl,$(BANK)/eco.log)
	@cat $(BANK)/eco.summary.txt $(BANK)/final.corners.txt $(BANK)/final.cells.txt

# A copy of the routed bank with setup 40 ps short at SS and 20 hold buffers taken out
# must be repaired, and a copy whose five latest paths are also set dont_touch must
# fail the stage.
.PHONY: eco-selftest
ECO_TEST ?= $(BANK)/tests/eco
eco_case = env CASE_ODB=$(BANK)/route.odb CASE_OUT=$(ECO_TEST)/$(1)/route.odb CASE_SETUP_WNS=-40 \
    CASE_HOLD_BUFFERS=20 CASE_FROZEN_PATHS=$(2) $(PNR_CMD) tests/cases/hsr_bank_lost_slack.tcl

eco-selftest: $(BANK)/route.odb
	@mkdir -p $(ECO_TEST)
	$(call run,$(call eco_case,repairable,0),$(ECO_TEST)/repairable_case.log)
	$(call run,env BUILD_DIR=$(ECO_TEST)/repairable $(PNR_CMD) flow/hsr_bank/eco.tcl,$(ECO_TEST)/repairable_eco.log)
	grep "^eco before: .* under the margins: " $(ECO_TEST)/repairable/eco.summary.txt
	grep "^eco after: .* nothing under the margins$$" $(ECO_TEST)/repairable/eco.summary.txt
	$(call run,$(call eco_case,frozen,5),$(ECO_TEST)/frozen_case.log)
	! env BUILD_DIR=$(ECO_TEST)/frozen $(PNR_CMD) flow/hsr_bank/eco.tcl > $(ECO_TEST)/frozen_eco.log 2>&1
	grep "timing is still broken after the repair" $(ECO_TEST)/frozen_eco.log
	@echo "eco-selftest: the repairable copy was repaired and the frozen one failed"

# The kit's cells are streamed from the flow's GDS. The register file has no layout
# and stays an empty cell, which sign-off takes as a black box by its LEF.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_VTS := R L SL
BANK_STREAM = STREAM_DESIGN=hsr_bank STREAM_DEF=$(BANK)/final.def STREAM_OUT=$(BANK)/final.gds \
    STREAM_TECHNOLOGY=$(KIT_DIR)/KLayout/asap7.lyt STREAM_ALLOW_EMPTY=fakeregfile_ \
    STREAM_LEFS="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeregfile_64x64.lef" \
    STREAM_CELLS="$(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"

$(BANK)/gds.stamp: $(BANK)/final.odb FORCE
	@$(call stamp,$(BANK)/final.def scripts/merge_gds.py,$(BANK_STREAM) $(KLAYOUT_VERSION))

$(BANK)/final.gds: $(BANK)/gds.stamp
	$(call run,env $(BANK_STREAM) $(KLAYOUT_CMD) scripts/merge_gds.py,$(BANK)/gds.log)
	@grep -h "^pins:\|^labels:\|^note:" $(BANK)/gds.log

# The picture is drawn from the global router's report, which a route that stops on
# overflow also leaves.
congestion-bank:
	env CONGESTION_DESIGN=hsr_bank CONGESTION_DEF=$(BANK)/cts.def CONGESTION_REPORT=$(BANK)/route.congestion.rpt \
	    CONGESTION_LEFS=$(KIT_DIR)/lef/fakeregfile_64x64.lef CONGESTION_PNG=$(BANK)/route.congestion.png \
	    $(KLAYOUT_CMD) scripts/congestion.py

cts-bank: $(BANK)/cts.odb
route-bank: $(BANK)/final.odb
gds-bank: $(BANK)/final.gds

# BANK CHECKS
# The constraints of both modes are read on the synthesized and on the stitched netlist.
# A name that matches nothing, an unconstrained endpoint or a port without a delay fails.
sdc-bank: $(BANK)/synth.v $(BANK)/place.odb
	@for netlist in synth place; do for mode in func shift; do \
	    log=$(BANK)/sdc_$${netlist}_$$mode.log; \
	    env SDC_LEVEL=hsr_bank SDC_MODE=$$mode SDC_NETLIST=$(BANK)/$$netlist.v $(PNR_CMD) scripts/check_sdc.tcl > $$log 2>&1 \
	        || { grep -A40 "^sdc" $$log; exit 1; }; \
	    echo "$$netlist: `grep '^sdc' $$log`"; \
	done; done

# A copy of the placed bank whose flush register takes its clock from a tie, beside
# the spare flops, must fail the constraint check.
.PHONY: sdc-selftest
sdc-selftest: $(BANK)/place.odb
	@mkdir -p $(BANK)/tests
	awk '/\\flush_q\$$_SDFF_PP0_ / { cut = 1 } cut && /\.CLK\(clk\)/ { sub(/\.CLK\(clk\)/, ".CLK(1'"'"'b0)"); cut = 0; hits++ } \
	    { print } END { exit hits != 1 }' $(BANK)/place.v > $(BANK)/tests/unclocked.v
	! env SDC_LEVEL=hsr_bank SDC_MODE=func SDC_NETLIST=$(BANK)/tests/unclocked.v $(PNR_CMD) scripts/check_sdc.tcl \
	    > $(BANK)/tests/unclocked.log 2>&1
	grep -A3 "^sdc func: FAIL" $(BANK)/tests/unclocked.log
	grep -q "unclocked register/latch pins.* flush_q" $(BANK)/tests/unclocked.log
	@echo "sdc-selftest: the unclocked register was refused"

check-floorplan-bank: $(BANK)/place.odb
	env CHECK_LEVEL=hsr_bank CHECK_DEF=$(BANK)/place.def $(VIEW_CMD) scripts/check_floorplan.tcl

# The check must fail on a layout with a flipped macro and a pin on the wrong edge, at
# each level, on a bank rail without its cuts, and at the top also on a signal pin
# above the signal layers. Its spare items must refuse a spare cell moved by a site and
# a spare input on a signal net in the bank, and a spare flop put on a chain at the top.
check-floorplan-selftest: $(BANK)/place.odb $(TOP)/place.odb
	$(VIEW_CMD) tests/cases/hsr_bank_bad_floorplan.tcl
	! env CHECK_LEVEL=hsr_bank CHECK_DEF=$(BANK)/tests/bad_floorplan.def $(VIEW_CMD) scripts/check_floorplan.tcl \
	    > $(BANK)/tests/bad_floorplan.log 2>&1
	grep -q "FAIL macro orientation" $(BANK)/tests/bad_floorplan.log
	grep -q "FAIL pin side" $(BANK)/tests/bad_floorplan.log
	grep -q "FAIL rail vias" $(BANK)/tests/bad_floorplan.log
	grep -q "FAIL spare placement: .* 1 otherwise (r2 c1)" $(BANK)/tests/bad_floorplan.log
	grep -q "FAIL spare ties: .* (spare_r3_c0_nor2_0 has inputs on signal nets and drives nothing)" $(BANK)/tests/bad_floorplan.log
	$(VIEW_CMD) tests/cases/hsr_top_bad_floorplan.tcl
	! env CHECK_LEVEL=hsr_top CHECK_DEF=$(TOP)/tests/bad_floorplan.def $(VIEW_CMD) scripts/check_floorplan.tcl \
	    > $(TOP)/tests/bad_floorplan.log 2>&1
	grep -q "FAIL macro orientation" $(TOP)/tests/bad_floorplan.log
	grep -q "FAIL pin side" $(TOP)/tests/bad_floorplan.log
	grep -q "FAIL layers used" $(TOP)/tests/bad_floorplan.log
	grep -q "FAIL spare scan: .*spare_r4_c1_flop_0/SI from flop " $(TOP)/tests/bad_floorplan.log
	grep -q "FAIL scan chains: .* ends at the spare spare_r4_c1_flop_0$$" $(TOP)/tests/bad_floorplan.log
	@echo "check-floorplan-selftest: the bad layouts were refused"

# A copy of the placed derivative bank with one spare group moved 20 um east must fail
# the floorplan check's spare grid, which the derivative measures box by box.
.PHONY: check-floorplan-grid-selftest
check-floorplan-grid-selftest: $(BANK)/place.odb
	@mkdir -p $(BANK)/tests
	python3 tests/cases/spare_group_moved.py $(BANK)/place.def $(BANK)/tests/moved_spare.def
	! env CHECK_LEVEL=hsr_bank CHECK_DEF=$(BANK)/tests/moved_spare.def $(VIEW_CMD) scripts/check_floorplan.tcl \
	    > $(BANK)/tests/moved_spare.log 2>&1
	grep -q "FAIL spare grid: .* covers no point" $(BANK)/tests/moved_spare.log
	@echo "check-floorplan-grid-selftest: the moved spare group was refused"

picture-bank: $(BANK)/place.odb
	env PICTURE_LEVEL=hsr_bank PICTURE_DEF=$(BANK)/place.def PICTURE_PNG=$(BANK)/place.png $(VIEW_CMD) scripts/picture.tcl

# BANK EQUIVALENCE
# The placed netlist is proved against the RTL with scan_en held low and the scan
# outputs left out, because the chains are stitched after synthesis. The self-test
# turns one inverter of a copy into a buffer and passes only if the proof fails.
BANK_EQUIV = EQUIV_DESIGN=designs/hsr_bank$(SUFFIX).json EQUIV_PARAMETERS="DIR_WAYS=$(DIR_WAYS)" \
    EQUIV_NETLIST=$(BANK)/place.v EQUIV_STAGES=$(BANK)/stages EQUIV_HOLD="scan_en=0" EQUIV_DROP=scan_out

equivalence-bank: $(BANK)/place.odb
	$(call run,env $(BANK_EQUIV) EQUIV_DIR=$(BANK)/equiv $(EQUIV_CMD),$(BANK)/equiv.log)
	@$(call netlist_ways,$(BANK)/place.v)
	@$(EQUIV_SUMMARY) $(BANK)/equiv.log

equivalence-bank-selftest: $(BANK)/place.odb
	$(call run,env $(BANK_EQUIV) EQUIV_DIR=$(BANK)/equiv_fault EQUIV_FAULT=1 $(EQUIV_CMD),$(BANK)/equiv_fault.log)
	@$(EQUIV_SUMMARY) $(BANK)/equiv_fault.log

# The same proof on the routed netlists of both levels, the banks as boxes at the top
# compared at their pins, from both resets at the top. With scan_en held low, no
# register's next state may depend on a scan input, which the functional SDCs' setup
# exception on the scan inputs rests on (design review, "Scan inputs in the functional
# mode").
.PHONY: equivalence-routed
TOP_EQUIV = EQUIV_DESIGN=designs/hsr_top$(SUFFIX).json EQUIV_PARAMETERS= EQUIV_NETLIST=$(TOP)/final.v EQUIV_STAGES=$(TOP)/stages \
    EQUIV_HOLD="scan_en=0" EQUIV_DROP=scan_out EQUIV_BLOCK_LIBS=$(BANK_VIEWS)/hsr_bank_SS.lib EQUIV_RESET="rst_n=0 axi_rst_n=0"

equivalence-routed: $(BANK)/final.odb $(TOP)/final.odb
	$(call run,env $(subst $(BANK)/place.v,$(BANK)/final.v,$(BANK_EQUIV)) EQUIV_DIR=$(BANK)/equiv_routed $(EQUIV_CMD),$(BANK)/equiv_routed.log)
	@$(EQUIV_SUMMARY) $(BANK)/equiv_routed.log
	$(call run,env $(TOP_EQUIV) EQUIV_DIR=$(TOP)/equiv_routed $(EQUIV_CMD),$(TOP)/equiv_routed.log)
	@$(EQUIV_SUMMARY) $(TOP)/equiv_routed.log
	@$(call netlist_ways,$(BANK)/final.v)

# The top's proof with one inverter of a copy of its routed netlist turned into a buffer
# must fail.
.PHONY: equivalence-routed-selftest
equivalence-routed-selftest: $(BANK)/final.odb $(TOP)/final.odb
	$(call run,env $(TOP_EQUIV) EQUIV_DIR=$(TOP)/equiv_routed_fault EQUIV_FAULT=1 $(EQUIV_CMD),$(TOP)/equiv_routed_fault.log)
	@$(EQUIV_SUMMARY) $(TOP)/equiv_routed_fault.log

clean-bank:
	rm -rf $(BANK)

# BANK VIEWS
# The bank is read as an abstract and a timing view for each corner. The views are
# written one corner per session, from the placed bank here and from the routed bank
# below.
BANK_VIEWS := $(TOP)/bank
VIEW_CORNERS := SS TT FF
BANK_VIEW_FILES := $(BANK_VIEWS)/hsr_bank.lef $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/hsr_bank_$(corner).lib)
BANK_PLACED_VIEWS := $(BANK_VIEWS)/placed
BANK_PLACED_VIEW_FILES := $(BANK_PLACED_VIEWS)/hsr_bank.lef \
    $(foreach corner,$(VIEW_CORNERS),$(BANK_PLACED_VIEWS)/hsr_bank_$(corner).lib)

$(BANK_PLACED_VIEWS)/views.stamp: $(BANK)/place.odb FORCE
	@$(call stamp,$< $(BANK_SETUP) constraints/hsr_bank_func.sdc flow/hsr_bank/views.tcl,$(PNR_CMD) $(PNR_VERSION) $(VIEW_CORNERS))

$(BANK_PLACED_VIEW_FILES) &: $(BANK_PLACED_VIEWS)/views.stamp
	@for corner in $(VIEW_CORNERS); do \
	    $(call run,env VIEW_CORNER=$$corner VIEW_DIR=$(BANK_PLACED_VIEWS) $(PNR_CMD) flow/hsr_bank/views.tcl,$(BANK_PLACED_VIEWS)/views_$$corner.log) \
	        || exit 1; \
	done

# The same views from the routed bank, with the built tree and extracted wires, for
# the top to take over once the bank is routed.
BANK_ROUTED_VIEWS := $(BANK)/views
BANK_ROUTED_VIEW_FILES := $(BANK_ROUTED_VIEWS)/hsr_bank.lef \
    $(foreach corner,$(VIEW_CORNERS),$(BANK_ROUTED_VIEWS)/hsr_bank_$(corner).lib)

$(BANK_ROUTED_VIEWS)/views.stamp: $(BANK)/final.odb FORCE
	@$(call stamp,$< $(BANK)/final.spef $(BANK_SETUP) constraints/hsr_bank_func.sdc flow/hsr_bank/views.tcl,$(PNR_CMD) $(PNR_VERSION) $(VIEW_CORNERS))

$(BANK_ROUTED_VIEW_FILES) &: $(BANK_ROUTED_VIEWS)/views.stamp
	@for corner in $(VIEW_CORNERS); do \
	    $(call run,env VIEW_CORNER=$$corner VIEW_STAGE=final VIEW_DIR=$(BANK_ROUTED_VIEWS) $(PNR_CMD) flow/hsr_bank/views.tcl,$(BANK_ROUTED_VIEWS)/views_$$corner.log) \
	        || exit 1; \
	done

bank-views-routed: $(BANK_ROUTED_VIEW_FILES)

# Views of the bank with its clock tree built, for the top's clock tree ahead of the
# bank's routing. The placed bank's view gives no latency and a clock pin of 870 fF,
# which no H-tree tap can drive.
BANK_CTS_VIEWS := $(BANK_VIEWS)/cts
BANK_CTS_VIEW_FILES := $(BANK_CTS_VIEWS)/hsr_bank.lef \
    $(foreach corner,$(VIEW_CORNERS),$(BANK_CTS_VIEWS)/hsr_bank_$(corner).lib)

$(BANK_CTS_VIEWS)/views.stamp: $(BANK)/cts.odb FORCE
	@$(call stamp,$< $(BANK_SETUP) constraints/hsr_bank_func.sdc flow/hsr_bank/views.tcl,$(PNR_CMD) $(PNR_VERSION) $(VIEW_CORNERS))

$(BANK_CTS_VIEW_FILES) &: $(BANK_CTS_VIEWS)/views.stamp
	@for corner in $(VIEW_CORNERS); do \
	    $(call run,env VIEW_CORNER=$$corner VIEW_STAGE=cts VIEW_DIR=$(BANK_CTS_VIEWS) $(PNR_CMD) flow/hsr_bank/views.tcl,$(BANK_CTS_VIEWS)/views_$$corner.log) \
	        || exit 1; \
	done

# The top takes the routed bank's views once they exist, and the placed bank's until
# then; BANK_VIEW_SOURCE = placed, cts or routed chooses. Its copy of the abstract
# opens a window in the obstruction around each pin inside the outline, the clock
# pin, which the top's router can't reach otherwise.
BANK_VIEW_SOURCE ?= $(if $(wildcard $(BANK_ROUTED_VIEWS)/views.stamp),routed,placed)
BANK_SOURCE_FILES = $(or $(if $(filter routed,$(BANK_VIEW_SOURCE)),$(BANK_ROUTED_VIEW_FILES)), \
    $(if $(filter cts,$(BANK_VIEW_SOURCE)),$(BANK_CTS_VIEW_FILES)),$(BANK_PLACED_VIEW_FILES))

$(BANK_VIEWS)/views.stamp: $(BANK_SOURCE_FILES) FORCE
	@$(call stamp,$(BANK_SOURCE_FILES) scripts/pin_windows.py,$(BANK_VIEW_SOURCE))

$(BANK_VIEW_FILES) &: $(BANK_VIEWS)/views.stamp
	python3 scripts/pin_windows.py $(filter %.lef,$(BANK_SOURCE_FILES)) $(BANK_VIEWS)/hsr_bank.lef
	cp $(filter %.lib,$(BANK_SOURCE_FILES)) $(BANK_VIEWS)/

bank-views: $(BANK_VIEW_FILES)

# TOP SYNTHESIS
# The banks stay black boxes, timed by their SS view.
$(TOP)/synth.stamp: $(BANK_VIEW_FILES) FORCE
	@$(call stamp,$(RTL_FILES) tools/synth.tcl flow/common/kit.tcl constraints/hsr_top_func.sdc $(BANK_VIEW_FILES),$(SYNTH_CMD) $(SYNTH_VERSION))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run,env SYNTH_TOP=hsr_top SYNTH_OUT=$(TOP) SYNTH_PARAMETERS= SYNTH_RTL="$(RTL_FILES)" \
	    SYNTH_SDC=constraints/hsr_top_func.sdc SYNTH_BLOCKS=hsr_bank SYNTH_BLOCK_LIBS=$(BANK_VIEWS)/hsr_bank_SS.lib \
	    SYNTH_BLOCK_LEFS=$(BANK_VIEWS)/hsr_bank.lef $(SYNTH_CMD),$(TOP)/synth.log)
	@$(SYNTH_SUMMARY) $(TOP)/synth.log

synth-top: $(TOP)/synth.v

# TOP LAYOUT
$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	@$(call stamp,$< $(TOP_SETUP) $(TOP_SDC) $(BANK_VIEW_FILES) flow/hsr_top/floorplan.tcl flow/common/scan.tcl flow/common/taps.tcl,$(PNR_CMD) $(PNR_VERSION))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run,$(PNR_CMD) flow/hsr_top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/hsr_top/pdn.tcl,$(PNR_CMD) $(PNR_VERSION))

$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call run,$(PNR_CMD) flow/hsr_top/pdn.tcl,$(TOP)/pdn.log)

$(TOP)/place.stamp: $(TOP)/pdn.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) $(TOP_SDC) $(BANK_VIEW_FILES) flow/hsr_top/place.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/report.tcl,$(PNR_CMD) $(PNR_VERSION))

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run,$(PNR_CMD) flow/hsr_top/place.tcl,$(TOP)/place.log)
	@cat $(TOP)/place.timing.txt $(TOP)/place.paths.txt $(TOP)/place.cells.txt

floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb

# TOP CLOCK TREE AND ROUTING
# The clock stage builds the H-tree and the spine's trees, balances them to the banks'
# views and repairs timing; the route stage stops at global routing unless that is
# clean and nearly meets setup. The ECO stage then judges the routed top as the
# bank's does.
.PHONY: cts-top route-top gds-top congestion-top
TOP_BACK_END := $(TOP_SETUP) $(TOP_SDC) $(BANK_VIEW_FILES) flow/hsr_top/clocks.tcl flow/common/pins.tcl \
    flow/common/report.tcl tools/layout_hooks.tcl

$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	@$(call stamp,$< $(TOP_BACK_END) flow/hsr_top/cts.tcl,$(PNR_CMD) $(PNR_VERSION))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run,$(PNR_CMD) flow/hsr_top/cts.tcl,$(TOP)/cts.log)
	@cat $(TOP)/cts.clock.txt $(TOP)/cts.hold.txt $(TOP)/cts.corners.txt $(TOP)/cts.cells.txt

$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@$(call stamp,$< $(TOP_BACK_END) flow/hsr_top/route.tcl,$(PNR_CMD) $(PNR_VERSION))

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run,$(PNR_CMD) flow/hsr_top/route.tcl,$(TOP)/route.log)
	@cat $(TOP)/route.cut.txt $(TOP)/route.summary.txt

$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	@$(call stamp,$< $(TOP_BACK_END) flow/hsr_top/eco.tcl $(EXTRACTION),$(PNR_CMD) $(PNR_VERSION) $(EXTRACT_VERSION))

$(TOP)/final.odb: $(TOP)/eco.stamp
	$(call run,$(PNR_CMD) flow/hsr_top/eco.tcl,$(TOP)/eco.log)
	@cat $(TOP)/eco.summary.txt $(TOP)/final.clock.txt $(TOP)/final.corners.txt $(TOP)/final.hold.txt \
	    $(TOP)/final.cells.txt

# The picture is drawn from the global router's report, which a route that stops on
# overflow also leaves, over the frames of the banks.
congestion-top:
	env CONGESTION_DESIGN=hsr_top CONGESTION_DEF=$(TOP)/cts.def CONGESTION_REPORT=$(TOP)/route.congestion.rpt \
	    CONGESTION_LEFS=$(BANK_VIEWS)/hsr_bank.lef CONGESTION_PNG=$(TOP)/route.congestion.png \
	    $(KLAYOUT_CMD) scripts/congestion.py

# The four banks are streamed from the bank's own GDS, which holds their cells; the
# kit's cells and the vias that both levels use are drawn once.
TOP_STREAM = STREAM_DESIGN=hsr_top STREAM_DEF=$(TOP)/final.def STREAM_OUT=$(TOP)/final.gds \
    STREAM_TECHNOLOGY=$(KIT_DIR)/KLayout/asap7.lyt STREAM_ALLOW_EMPTY=fakeregfile_ \
    STREAM_LEFS="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BANK_VIEWS)/hsr_bank.lef" \
    STREAM_BLOCKS=$(BANK)/final.gds STREAM_CELLS="$(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"

$(TOP)/gds.stamp: $(TOP)/final.odb $(BANK)/final.gds FORCE
	@$(call stamp,$(TOP)/final.def $(BANK)/final.gds $(BANK_VIEWS)/hsr_bank.lef scripts/merge_top_gds.py,$(TOP_STREAM) $(KLAYOUT_VERSION))

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(call run,env $(TOP_STREAM) $(KLAYOUT_CMD) scripts/merge_top_gds.py,$(TOP)/gds.log)
	@grep -h "^cells:\|^pins:\|^labels:\|^note:" $(TOP)/gds.log

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# TOP CHECKS
top: place-top sdc-top check-floorplan-top picture-top

sdc-top: $(TOP)/synth.v $(TOP)/place.odb
	@for netlist in synth place; do for mode in func shift; do \
	    log=$(TOP)/sdc_$${netlist}_$$mode.log; \
	    env SDC_LEVEL=hsr_top SDC_MODE=$$mode SDC_NETLIST=$(TOP)/$$netlist.v $(PNR_CMD) scripts/check_sdc.tcl > $$log 2>&1 \
	        || { grep -A40 "^sdc" $$log; exit 1; }; \
	    echo "$$netlist: `grep '^sdc' $$log`"; \
	done; done

check-floorplan-top: $(TOP)/place.odb
	env CHECK_LEVEL=hsr_top CHECK_DEF=$(TOP)/place.def $(VIEW_CMD) scripts/check_floorplan.tcl

picture-top: $(TOP)/place.odb
	env PICTURE_LEVEL=hsr_top PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$(TOP)/place.png $(VIEW_CMD) scripts/picture.tcl

clean-top:
	rm -rf $(TOP)

# SIMULATION CHECKS
# The kit's cell models are read where they lie.
SIM_DIR := build/checks$(SUFFIX)
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := rtl/macros/fakeregfile_64x64.sv
CLOCK_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICGx8DC_ASAP7_75t_R.sv

# The clock gates' latches are watched through binds, into the gate models in the RTL
# and into every gate cell of the kit in a netlist.
GATE_WATCH := tests/gate_latch_watch.sv
RTL_GATE_BINDS := tests/gate_latch_rtl.sv
KIT_GATE_BINDS := tests/gate_latch_kit.sv

.PHONY: reset-xcheck reset-xcheck-selftest scan-shift-bank scan-shift-top scan-shift-selftest \
    scan-shift-bank-routed scan-shift-top-routed

# RESET X CHECK
# The RTL starts from X, and both resets are held low for exactly their minimum
# lengths. No control output may be unknown from the first reset edge on, nor in the
# idle cycles after the reset; the AXI readies, which take the falling edge of axi_clk,
# from the next clk edge, before the first axi_clk edge that could take a transfer. Every clock gate's latch must be known in each high
# phase of clk from the end of the reset on, and a run that watches no latch fails.
XCHECK := $(SIM_DIR)/reset_xcheck
xcheck_run = $(call SIM_RTL,reset_xcheck_tb,$(SIM_DEFINES) $(1) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(GATE_WATCH) $(RTL_GATE_BINDS) \
    tests/reset_xcheck_tb.sv)

reset-xcheck:
	@mkdir -p $(XCHECK)
	$(call run,$(call xcheck_run,$(RTL_FILES)),$(XCHECK)/run.log)
	@$(rtl_ways)
	@grep "^reset-xcheck: PASS" $(XCHECK)/run.log

# A copy of the RTL in which warp_valid has lost its reset must fail the check, and
# so must a copy whose register files' write clock gates take an unknown enable, and a
# run without the binds, which watches no latch.
reset-xcheck-selftest:
	rm -rf $(XCHECK)/selftest && mkdir -p $(XCHECK)/selftest/gate
	cp -r rtl $(XCHECK)/selftest/
	patch -s -p1 -d $(XCHECK)/selftest < tests/cases/warp_valid_lost_reset.patch
	! $(call xcheck_run,$(addprefix $(XCHECK)/selftest/,$(RTL_FILES))) > $(XCHECK)/selftest/run.log 2>&1
	grep "^reset-xcheck: FAIL warp_valid" $(XCHECK)/selftest/run.log
	cp -r rtl $(XCHECK)/selftest/gate/
	patch -s -p1 -d $(XCHECK)/selftest/gate < tests/cases/macro_gate_enable_x.patch
	! $(call xcheck_run,$(addprefix $(XCHECK)/selftest/gate/,$(RTL_FILES))) \
	    > $(XCHECK)/selftest/gate.log 2>&1
	grep "^reset-xcheck: FAIL clock gate latch u_bank_[a-z]*\.u_[a-z]*\.g_[a-z]*\[[0-9]*\]\.u_sram\.u_wgate\.u_cell is x" \
	    $(XCHECK)/selftest/gate.log
	! $(call SIM_RTL,reset_xcheck_tb,$(RTL_FILES) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(GATE_WATCH) tests/reset_xcheck_tb.sv) \
	    > $(XCHECK)/selftest/no_gates.log 2>&1
	grep "^reset-xcheck: FAIL no clock gate latch is watched" $(XCHECK)/selftest/no_gates.log
	@echo "reset-xcheck-selftest: the lost reset, the unknown gate enables and the run without gates were caught"

# SCAN SHIFT
# Each chain of a placed netlist is traced from its scan_out bit back to its scan_in
# bit, and every scan flop must lie on exactly one chain. The netlist is then shifted
# from X with scan_en high. Each output must stay unknown for exactly the chain's
# length and then follow the chain's own input, or its complement where the chain
# inverts. The latch of every clock gate that the trace lists must be known in the
# high phase of each shift, since scan_en opens every gate. At the top the banks are
# stubs, because their chains and gates are shifted in the bank netlist.
SCAN_MODELS = $(CELL_MODELS) $(MACRO_MODELS)
scan_trace = python3 tests/scan_chains.py --models $(SCAN_MODELS) --netlist $(1) --out $(2) $(3)
scan_shift = $(call SIM_GATES,scan_shift_tb,$(SCAN_MODELS) $(1)/netlist.v $(1)/scan_shift_dut.sv \
    $(GATE_WATCH) $(KIT_GATE_BINDS) tests/scan_shift_tb.sv +chains=$(2) +gates=$(1)/gates.txt)

scan-shift-bank: $(BANK)/place.odb
	$(call scan_trace,$(BANK)/place.v,$(SIM_DIR)/scan_bank)
	$(call run,$(call scan_shift,$(SIM_DIR)/scan_bank,$(SIM_DIR)/scan_bank/chains.txt),$(SIM_DIR)/scan_bank/shift.log)
	@sed -n '/^chain/,$$p' $(SIM_DIR)/scan_bank/shift.log
	@$(call netlist_ways,$(BANK)/place.v)
	@grep -q "^scan-shift: PASS" $(SIM_DIR)/scan_bank/shift.log

scan-shift-top: $(TOP)/place.odb
	$(call scan_trace,$(TOP)/place.v,$(SIM_DIR)/scan_top,--block $(BANK)/place.v)
	$(call run,$(call scan_shift,$(SIM_DIR)/scan_top,$(SIM_DIR)/scan_top/chains.txt),$(SIM_DIR)/scan_top/shift.log)
	@sed -n '/^chain/,$$p' $(SIM_DIR)/scan_top/shift.log
	@$(call netlist_ways,$(BANK)/place.v)
	@grep -q "^scan-shift: PASS" $(SIM_DIR)/scan_top/shift.log

# The same shift on the routed netlists of both levels, with the clock tree, the hold
# buffers and the ECO stage's cells in the chains' paths.
scan-shift-bank-routed: $(BANK)/final.odb
	$(call scan_trace,$(BANK)/final.v,$(SIM_DIR)/scan_bank_routed)
	$(call run,$(call scan_shift,$(SIM_DIR)/scan_bank_routed,$(SIM_DIR)/scan_bank_routed/chains.txt),$(SIM_DIR)/scan_bank_routed/shift.log)
	@sed -n '/^chain/,$$p' $(SIM_DIR)/scan_bank_routed/shift.log
	@$(call netlist_ways,$(BANK)/final.v)
	@grep -q "^scan-shift: PASS" $(SIM_DIR)/scan_bank_routed/shift.log

scan-shift-top-routed: $(TOP)/final.odb
	$(call scan_trace,$(TOP)/final.v,$(SIM_DIR)/scan_top_routed,--block $(BANK)/final.v)
	$(call run,$(call scan_shift,$(SIM_DIR)/scan_top_routed,$(SIM_DIR)/scan_top_routed/chains.txt),$(SIM_DIR)/scan_top_routed/shift.log)
	@sed -n '/^chain/,$$p' $(SIM_DIR)/scan_top_routed/shift.log
	@$(call netlist_ways,$(BANK)/final.v)
	@grep -q "^scan-shift: PASS" $(SIM_DIR)/scan_top_routed/shift.log

# A copy of the bank netlist has one SI of chain 3 moved onto its flop's D net. The
# trace must refuse the copy, and the shift of the copy against the good netlist's
# chains must fail on chain 3 alone. Another copy has one register file gate's ENA and
# SE tied to X, whose shift must fail on that gate alone, and a shift without the
# binds watches no latch and must fail. A copy with a spare flop put on chain 5 must
# be refused by the trace.
SCAN_TEST := $(SIM_DIR)/scan_selftest

scan-shift-selftest: $(BANK)/place.odb
	rm -rf $(SCAN_TEST) && mkdir -p $(SCAN_TEST)
	python3 tests/cases/scan_break_si.py $(BANK)/place.v $(SCAN_TEST)/broken.v --chain 3 --models $(SCAN_MODELS)
	$(call scan_trace,$(BANK)/place.v,$(SCAN_TEST)/good,--no-copy) > $(SCAN_TEST)/good.log
	! $(call scan_trace,$(SCAN_TEST)/broken.v,$(SCAN_TEST)/broken) > $(SCAN_TEST)/trace.log 2>&1
	grep "^scan-chains: FAIL chain 3:" $(SCAN_TEST)/trace.log
	! $(call scan_shift,$(SCAN_TEST)/broken,$(SCAN_TEST)/good/chains.txt) > $(SCAN_TEST)/shift.log 2>&1
	grep "^scan-shift: FAIL chain 3 " $(SCAN_TEST)/shift.log
	test `grep -c "^scan-shift: FAIL chain" $(SCAN_TEST)/shift.log` -eq 1
	python3 tests/cases/clock_gate_enable_x.py $(BANK)/place.v $(SCAN_TEST)/gate_x.v
	$(call scan_trace,$(SCAN_TEST)/gate_x.v,$(SCAN_TEST)/gate_x) > $(SCAN_TEST)/gate_x_trace.log
	! $(call scan_shift,$(SCAN_TEST)/gate_x,$(SCAN_TEST)/gate_x/chains.txt) > $(SCAN_TEST)/gate_x.log 2>&1
	grep "^scan-shift: FAIL clock gate latch u_dir/g_way\[0\]\.u_sram/u_rgate/u_cell is x at shift 0$$" $(SCAN_TEST)/gate_x.log
	test `grep -c "^scan-shift: FAIL chain\|^scan-shift: FAIL clock gate latch " $(SCAN_TEST)/gate_x.log` -eq 1
	! $(call SIM_GATES,scan_shift_tb,$(SCAN_MODELS) $(SCAN_TEST)/gate_x/netlist.v $(SCAN_TEST)/gate_x/scan_shift_dut.sv \
	    $(GATE_WATCH) tests/scan_shift_tb.sv +chains=$(SCAN_TEST)/gate_x/chains.txt +gates=$(SCAN_TEST)/gate_x/gates.txt) \
	    > $(SCAN_TEST)/no_gates.log 2>&1
	grep "^scan-shift: FAIL no clock gate latch is watched" $(SCAN_TEST)/no_gates.log
	python3 tests/cases/spare_on_chain.py $(BANK)/place.v $(SCAN_TEST)/spare.v --chain 5 --models $(SCAN_MODELS)
	! $(call scan_trace,$(SCAN_TEST)/spare.v,$(SCAN_TEST)/spare,--no-copy) > $(SCAN_TEST)/spare.log 2>&1
	grep "^scan-chains: FAIL spare flop spare_r[0-9]*_c[0-9]*_flop_0 is on chains \[5\]$$" $(SCAN_TEST)/spare.log
	@echo "scan-shift-selftest: the broken chain was refused by the trace and by the shift, the unknown gate and the shift without gates by the shift," \
	    "the spare on a chain by the trace"

# LAYOUT MEASUREMENTS
# The hold buffers, thresholds and utilization of a level's own cells, and its clock at
# SS and FF, with parasitics from the placement unless a SPEF is named. Each level is
# measured on its routed layout once that exists and on its MEASURE_STAGE until then.
# The top's clock is measured flat, each bank instance replaced by the bank's own
# layout, with the H-tree taps at the banks' clock pins.
.PHONY: measure-bank measure-top measure-selftest
MEASURE := build/meas$(SUFFIX)
MEASURE_CORNERS := SS FF
BANK_MEASURE_STAGE ?= cts
BANK_MEASURE_DEF ?= $(if $(wildcard $(BANK)/final.def),$(BANK)/final.def,$(BANK)/$(BANK_MEASURE_STAGE).def)
BANK_MEASURE_SPEF ?=
TOP_MEASURE_STAGE ?= cts
TOP_MEASURE_DEF ?= $(if $(wildcard $(TOP)/final.def),$(TOP)/final.def,$(TOP)/$(TOP_MEASURE_STAGE).def)
TOP_MEASURE_BLOCKS ?= $(foreach bank,nw ne sw se,u_bank_$(bank)=$(BANK_MEASURE_DEF))
TOP_TAPS ?= u_bank_nw/clk u_bank_ne/clk u_bank_sw/clk u_bank_se/clk

# Each run keeps its log and shows its figures. A run that prints none fails.
measure_run = { $(1) > $(2) 2>&1 && grep -h "^measure" $(2); } || { grep -h "^measure" $(2) || tail -30 $(2); false; }

# level, DEF, settings of the clock runs; every run goes ahead after a failure. Each
# grade has a folder of its own, and its clock runs read the functional SDC at its
# period; the cells are the same at both grades and are counted once.
measure_level = status=0; \
	$(call measure_run,env MEASURE_LEVEL=$(1) MEASURE_DEF=$(2) $(VIEW_CMD) scripts/measure_cells.tcl,$(MEASURE)/$(1)_cells.log) \
	    || status=1; \
	for grade in $(GRADES); do \
	    period=$$(test $$grade = 950 && echo $(FAST_PERIOD_PS) || echo $(SLOW_PERIOD_PS)); \
	    mkdir -p $(MEASURE)/$$grade; echo "measure: grade $$grade MHz, clk period $$period ps"; \
	    for corner in $(MEASURE_CORNERS); do \
	        $(call measure_run,env CLK_PERIOD_PS=$$period MEASURE_LEVEL=$(1) MEASURE_CORNER=$$corner MEASURE_DEF=$(2) $(3) \
	            $(VIEW_CMD) scripts/measure_clock.tcl,$(MEASURE)/$$grade/$(1)_clock_$$corner.log) || status=1; \
	    done; \
	done; \
	exit $$status

measure-bank:
	@mkdir -p $(MEASURE)
	@$(call measure_level,hsr_bank,$(BANK_MEASURE_DEF),MEASURE_SPEF="$(BANK_MEASURE_SPEF)")

measure-top:
	@mkdir -p $(MEASURE)
	@$(call measure_level,hsr_top,$(TOP_MEASURE_DEF),MEASURE_BLOCKS="$(TOP_MEASURE_BLOCKS)" MEASURE_TAPS="$(TOP_TAPS)")

# A copy of the bank with hold buffers in front of its flops, 15% of its cell area,
# must fail the cell measurement, and a copy with 40 buffers ahead of one flop's clock
# pin must fail the skew at SS.
MEASURE_TEST := $(MEASURE)/tests

measure-selftest:
	@mkdir -p $(MEASURE_TEST)
	$(call run,env MEASURE_DEF=$(BANK_MEASURE_DEF) CASE_DEF=$(MEASURE_TEST)/extra_hold.def $(VIEW_CMD) \
	    tests/cases/hsr_bank_extra_hold.tcl,$(MEASURE_TEST)/extra_hold_case.log)
	! env MEASURE_LEVEL=hsr_bank MEASURE_DEF=$(MEASURE_TEST)/extra_hold.def $(VIEW_CMD) scripts/measure_cells.tcl \
	    > $(MEASURE_TEST)/extra_hold.log 2>&1
	grep "^measure: hold_area_pct .* FAIL$$" $(MEASURE_TEST)/extra_hold.log
	$(call run,env MEASURE_DEF=$(BANK_MEASURE_DEF) CASE_DEF=$(MEASURE_TEST)/late_clock.def $(VIEW_CMD) \
	    tests/cases/hsr_bank_late_clock.tcl,$(MEASURE_TEST)/late_clock_case.log)
	! env MEASURE_LEVEL=hsr_bank MEASURE_CORNER=SS MEASURE_DEF=$(MEASURE_TEST)/late_clock.def $(VIEW_CMD) \
	    scripts/measure_clock.tcl > $(MEASURE_TEST)/late_clock.log 2>&1
	grep "^measure: clk_skew_SS_ps .* FAIL$$" $(MEASURE_TEST)/late_clock.log
	@echo "measure-selftest: the extra hold buffers and the late clock pin were refused"

# FLAT TIMING
# Both levels' routed netlists, each bank instance with the bank's own extracted
# wires, at SS and FF in both modes. flat_run takes the output folder, the top's and
# the bank's SPEF, in which CORNER stands for the corner, and the top's netlist if it
# is not the release's.
.PHONY: flat-timing flat-timing-signoff
FLAT := build/flat$(SUFFIX)
FLAT_SIGNOFF := build/flat-signoff$(SUFFIX)
FLAT_CORNERS := SS FF
FLAT_MODES := func shift

define flat_run
@mkdir -p $(1)
@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
    env CLK_PERIOD_PS=$(5) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(or $(4),$(TOP)/final.v) FLAT_BANK_NETLIST=$(BANK)/final.v \
        FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(2)) FLAT_BANK_SPEF=$(subst CORNER,$$corner,$(3)) \
        FLAT_OUT=$(1)/$${mode}_$$corner \
        $(PNR_CMD) scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 || status=1; \
    grep -h "^flat:" $(1)/$${mode}_$$corner.log || { tail -20 $(1)/$${mode}_$$corner.log; status=1; }; \
done; done; $(call netlist_ways,$(BANK)/final.v) || status=1; exit $$status
endef

# Each grade in a folder of its own: 950 at the fast grade's period, 850 at the slow one's.
.PHONY: flat-timing-950 flat-timing-850 flat-timing-signoff-950 flat-timing-signoff-850

# On the flow's extraction, which the ECO stage writes with the sign-off's engine and rules.
flat-timing: $(addprefix flat-timing-,$(GRADES))
flat-timing-950: $(TOP)/final.odb $(BANK)/final.odb
	$(call flat_run,$(FLAT)/950,$(TOP)/final.spef,$(BANK)/final.spef,,$(FAST_PERIOD_PS))
flat-timing-850: $(TOP)/final.odb $(BANK)/final.odb
	$(call flat_run,$(FLAT)/850,$(TOP)/final.spef,$(BANK)/final.spef,,$(SLOW_PERIOD_PS))

# On the sign-off's own extraction of each level at each corner, as the whole runs of
# both levels at that grade wrote it; without those runs the SPEF files are missing and
# this fails.
flat-timing-signoff: $(addprefix flat-timing-signoff-,$(GRADES))
flat-timing-signoff-950: $(TOP)/final.odb $(BANK)/final.odb
	$(call flat_run,$(FLAT_SIGNOFF)/950,build/signoff/hsr_top-950/parasitics/CORNER.spef,build/signoff/hsr_bank-950/parasitics/CORNER.spef,,$(FAST_PERIOD_PS))
flat-timing-signoff-850: $(TOP)/final.odb $(BANK)/final.odb
	$(call flat_run,$(FLAT_SIGNOFF)/850,build/signoff/hsr_top$(SUFFIX)/parasitics/CORNER.spef,build/signoff/hsr_bank$(SUFFIX)/parasitics/CORNER.spef,,$(SLOW_PERIOD_PS))

# RESET X CHECK ON THE ROUTED NETLISTS
# The same reset on the routed netlists of both levels with the kit's cell models, the
# clock tree, the clock gates' latches and the repair cells in place. The kit's models
# cover its R cells, and the L and SL cells have the same functions, so the copies of
# the netlists name them as R cells. The watched latches must be exactly those of the
# gates that the netlists list, at the top and in each bank.
.PHONY: reset-xcheck-routed reset-xcheck-routed-selftest
XCHECK_ROUTED := $(XCHECK)/routed
xcheck_netlist = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)
xcheck_gate_list = python3 tests/clock_gates.py --netlist $(1) --out $(2)
xcheck_gates = $(call SIM_GATES,reset_xcheck_tb,$(SCAN_MODELS) $(1) $(GATE_WATCH) $(KIT_GATE_BINDS) \
    tests/reset_xcheck_tb.sv +gates=$(2))

reset-xcheck-routed: $(TOP)/final.odb $(BANK)/final.odb
	@mkdir -p $(XCHECK_ROUTED)
	$(call xcheck_netlist,$(TOP)/final.v,$(XCHECK_ROUTED)/hsr_top.v)
	$(call xcheck_netlist,$(BANK)/final.v,$(XCHECK_ROUTED)/hsr_bank.v)
	$(call xcheck_gate_list,$(XCHECK_ROUTED)/hsr_top.v $(XCHECK_ROUTED)/hsr_bank.v,$(XCHECK_ROUTED)/gates.txt)
	$(call run,$(call xcheck_gates,$(XCHECK_ROUTED)/hsr_top.v $(XCHECK_ROUTED)/hsr_bank.v,$(XCHECK_ROUTED)/gates.txt),$(XCHECK_ROUTED)/run.log)
	@$(call netlist_ways,$(BANK)/final.v)
	@grep "^reset-xcheck: PASS" $(XCHECK_ROUTED)/run.log

# A copy of the routed top whose core reset register takes X at its D pin must fail,
# and so must a copy of the routed bank with one register file gate's ENA and SE tied
# to X, on that gate in each of the four banks.
reset-xcheck-routed-selftest: $(TOP)/final.odb $(BANK)/final.odb
	@mkdir -p $(XCHECK_ROUTED)/selftest
	$(call xcheck_netlist,$(TOP)/final.v,$(XCHECK_ROUTED)/selftest/good.v)
	awk '/u_spine\/u_reset\/core_rst_n\$$/ { cut = 1 } cut && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)"); cut = 0; hits++ } \
	    { print } END { exit hits != 1 }' $(XCHECK_ROUTED)/selftest/good.v > $(XCHECK_ROUTED)/selftest/hsr_top.v
	$(call xcheck_netlist,$(BANK)/final.v,$(XCHECK_ROUTED)/selftest/hsr_bank.v)
	$(call xcheck_gate_list,$(XCHECK_ROUTED)/selftest/good.v $(XCHECK_ROUTED)/selftest/hsr_bank.v,$(XCHECK_ROUTED)/selftest/gates.txt)
	! $(call xcheck_gates,$(XCHECK_ROUTED)/selftest/hsr_top.v $(XCHECK_ROUTED)/selftest/hsr_bank.v,$(XCHECK_ROUTED)/selftest/gates.txt) \
	    > $(XCHECK_ROUTED)/selftest/run.log 2>&1
	grep "^reset-xcheck: FAIL" $(XCHECK_ROUTED)/selftest/run.log
	python3 tests/cases/clock_gate_enable_x.py $(XCHECK_ROUTED)/selftest/hsr_bank.v $(XCHECK_ROUTED)/selftest/gate_x.v
	! $(call xcheck_gates,$(XCHECK_ROUTED)/selftest/good.v $(XCHECK_ROUTED)/selftest/gate_x.v,$(XCHECK_ROUTED)/selftest/gates.txt) \
	    > $(XCHECK_ROUTED)/selftest/gate_x.log 2>&1
	test `grep -c "^reset-xcheck: FAIL clock gate latch u_bank_[a-z]*\.u_dir/g_way\[0\]\.u_sram/u_rgate/u_cell is x" \
	    $(XCHECK_ROUTED)/selftest/gate_x.log` -eq 4
	@echo "reset-xcheck-routed-selftest: the damaged netlist and the unknown gate enable were caught"

# MACRO CLOCK CHECK
# The bench's latency run with a checker bound to every register file, which fails on
# a clock edge in a cycle whose port enable is low. A copy of the RTL whose write gates
# are held open must fail it.
.PHONY: macro-clock-check macro-clock-check-selftest
MACRO_CLOCK := $(SIM_DIR)/macro_clock
macro_clock_run = $(call SIM_RTL,hsr_tb,$(SIM_DEFINES) $(addprefix $(1)/,$(shell cat tb/hsr_tb.f)) +test=latency +seed=2)

macro-clock-check:
	@mkdir -p $(MACRO_CLOCK)
	$(call run,$(call macro_clock_run,.),$(MACRO_CLOCK)/run.log)
	@$(call bench_ways,$(MACRO_CLOCK)/run.log)
	@grep "^BENCH PASS" $(MACRO_CLOCK)/run.log

macro-clock-check-selftest:
	rm -rf $(MACRO_CLOCK)/selftest && mkdir -p $(MACRO_CLOCK)/selftest
	cp -r rtl tb $(MACRO_CLOCK)/selftest/
	patch -s -p1 -d $(MACRO_CLOCK)/selftest < tests/cases/macro_gate_open.patch
	! $(call macro_clock_run,$(MACRO_CLOCK)/selftest) > $(MACRO_CLOCK)/selftest/run.log 2>&1
	grep "macro clock: .*: wclk rose with wen_in low" $(MACRO_CLOCK)/selftest/run.log
	@echo "macro-clock-check-selftest: the open write gate was caught"

# POOL CHECK
# Every run of the top's bench with a checker bound to each bank's free-page pool, which
# fails when a prefetch register is empty after the first cycle out of reset, when P1
# takes a page while the bank ranked second has fewer than three free pages, when a bank
# is drawn as the alternative with fewer than four, or when a bank other than 0 is drawn
# before the first append. Each of the four checkers must report the cycles it checked.
# A copy of the RTL whose P0 and low mark let the pool run down to eight free pages must
# fail the first three rules, and one that ranks the highest bank first among equal counts
# the last.
.PHONY: pool-check pool-check-selftest
POOL_CHECK := $(SIM_DIR)/pool_check
POOL_RUNS = $(shell python3 -c 'import json; print(" ".join(r.replace(" ", "@") for r in json.load(open("designs/hsr_top$(SUFFIX).json"))["bench"]["plusargs"]))')
pool_check_run = $(call SIM_RTL,hsr_tb,$(SIM_DEFINES) $(addprefix $(1)/,$(shell cat tb/hsr_tb.f) tb/hsr_pool_check.sv) $(2))

pool-check:
	@rm -rf $(POOL_CHECK) && mkdir -p $(POOL_CHECK)
	@test $(words $(POOL_RUNS)) -gt 0
	@for run in $(POOL_RUNS); do \
	    log=$(POOL_CHECK)/$$run.log; \
	    $(call pool_check_run,.,$$(echo $$run | tr @ ' ')) > $$log 2>&1 && grep -q "^BENCH PASS" $$log \
	        && test `grep -c "^pool check: .*: [1-9][0-9]* cycles checked" $$log` -eq 4 \
	        && test `grep -c "^FIGURE directory_ways $(DIR_WAYS)$$" $$log` -eq 1 \
	        || { tail -20 $$log; echo "pool-check: FAIL $$run"; exit 1; }; \
	    echo "pool-check: $$run passed at `sed -n 's/^FIGURE directory_ways //p' $$log` directory ways"; \
	done
	@$(call bench_ways,$(POOL_CHECK)/*.log)

POOL_SELFTEST := $(POOL_CHECK)/selftest
pool-check-selftest:
	rm -rf $(POOL_SELFTEST) && mkdir -p $(POOL_SELFTEST)/draws $(POOL_SELFTEST)/ties
	cp -r rtl tb $(POOL_SELFTEST)/draws/
	patch -s -p1 -d $(POOL_SELFTEST)/draws < tests/cases/pool_deep_draws.patch
	! $(call pool_check_run,$(POOL_SELFTEST)/draws,+test=pages +seed=5) > $(POOL_SELFTEST)/draws/run.log 2>&1
	grep "pool check: .*: prefetch registers .*, not all full" $(POOL_SELFTEST)/draws/run.log
	grep "pool check: .*: page bank . ranked second with . free pages at a take" $(POOL_SELFTEST)/draws/run.log
	grep "pool check: .*: page bank . drawn as the alternative with . free pages ranked" $(POOL_SELFTEST)/draws/run.log
	cp -r rtl tb $(POOL_SELFTEST)/ties/
	patch -s -p1 -d $(POOL_SELFTEST)/ties < tests/cases/pool_high_ties.patch
	! $(call pool_check_run,$(POOL_SELFTEST)/ties,+test=latency +seed=2) > $(POOL_SELFTEST)/ties/run.log 2>&1
	grep "pool check: .*: page banks .* drawn before the first append after reset" $(POOL_SELFTEST)/ties/run.log
	@echo "pool-check-selftest: the deep draws, the empty page bank and the first draw from bank 7 were caught"

# REGISTER FILE PORT DUTIES
# Each register file port's enable duty at the workload, from the activity that the
# bank's sign-off run annotated for its power, and the clock pin power that it predicts.
.PHONY: port-duties
port-duties:
	@mkdir -p $(SIM_DIR)
	python3 scripts/port_duties.py build/signoff/hsr_bank/activity/activity.tcl \
	    $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib 850 $(SIM_DIR)/port_duties.txt

# PORT REFERENCE PROBE
# Where the top's input budgets start, and the hold of the first L1 register of bit
# 54, with the constraints read before or after the routed top's wires and with one
# corner loaded or both (run record "Port budgets read before the wires").
.PHONY: port-reference
PROBE := build/checks/port_reference
port-reference: $(TOP)/final.odb
	@mkdir -p $(PROBE)
	@for order in sdc_first spef_first; do for corners in SS FF both; do \
	    env PROBE_ORDER=$$order PROBE_CORNERS=$$corners PROBE_ENDPOINT='u_spine/u_l1/stage1[54]$$_DFF_P_/D' \
	        $(PNR_CMD) scripts/port_reference.tcl > $(PROBE)/$${order}_$$corners.log 2>&1 \
	        || { tail -20 $(PROBE)/$${order}_$$corners.log; exit 1; }; \
	    grep "^port reference:" $(PROBE)/$${order}_$$corners.log || exit 1; \
	done; done

# The short excerpts of both flat runs that runs/ keeps.
.PHONY: flat-excerpts
flat-excerpts:
	@for grade in $(GRADES); do \
	    python3 scripts/flat_excerpt.py $(FLAT)/$$grade "make flat-timing-$$grade, the flow's extraction, $$grade MHz" \
	        $$(git rev-parse --short HEAD) $(FLAT)/$$grade/excerpt.txt || exit 1; \
	    python3 scripts/flat_excerpt.py $(FLAT_SIGNOFF)/$$grade \
	        "make flat-timing-signoff-$$grade, the sign-off's extraction at each corner, $$grade MHz" \
	        $$(git rev-parse --short HEAD) $(FLAT_SIGNOFF)/$$grade/excerpt.txt || exit 1; \
	done

# A bank SPEF cut after the first net that ends past its middle line must fail the
# check on the nets it leaves without parasitics. The cut ends on a net's *END, since
# a file cut inside a net is refused by the reader before any net is counted.
.PHONY: flat-timing-selftest
flat-timing-selftest: $(TOP)/final.odb $(BANK)/final.odb
	@mkdir -p $(FLAT)/selftest
	awk -v half=$$(( $$(wc -l < $(BANK)/final.spef) / 2 )) '{ print } NR > half && /^\*END/ { exit }' \
	    $(BANK)/final.spef > $(FLAT)/selftest/cut.spef
	! env FLAT_MODE=func FLAT_CORNER=FF FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_BANK_NETLIST=$(BANK)/final.v \
	    FLAT_TOP_SPEF=$(TOP)/final.spef FLAT_BANK_SPEF=$(FLAT)/selftest/cut.spef FLAT_OUT=$(FLAT)/selftest/cut \
	    $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT)/selftest/cut.log 2>&1
	grep -E "^flat: .* [1-9][0-9]* nets without parasitics FAIL$$" $(FLAT)/selftest/cut.log
	@echo "flat-timing-selftest: the cut parasitics were refused"

# SIGN-OFF
# Both levels from the committed files to GDS, built at the fast grade's period, the
# sign-off command at each level and grade, the banks first, and the project's own
# checks at both grades. The top is made in a second call, once the routed bank's views
# exist, since the choice of the bank's views is made when make reads this file. Each
# top names its own grade's bank report, so the 850 MHz top is run after the 950 MHz
# bank and must still read the 850 MHz bank's report.
# The derivative follows the released product, built and judged by the same targets
# with PRODUCT=w8; the self-tests run once, on the released product.
SIGNOFF_CONFIGS := hsr_bank hsr_bank-950 hsr_top hsr_top-950 hsr_bank-w8 hsr_top-w8
PRODUCT_CHECKS := flat-timing flat-timing-signoff measure-bank measure-top reset-xcheck reset-xcheck-routed \
    scan-shift-bank scan-shift-top scan-shift-bank-routed scan-shift-top-routed equivalence-bank equivalence-routed \
    macro-clock-check pool-check flat-excerpts handoff
SELF_TESTS := flat-timing-selftest measure-selftest reset-xcheck-selftest reset-xcheck-routed-selftest scan-shift-selftest \
    eco-selftest equivalence-bank-selftest equivalence-routed-selftest macro-clock-check-selftest pool-check-selftest \
    handoff-selftest
.PHONY: signoff
# The two products' layouts are built side by side, each at its own thread count, and
# the sign-off runs one configuration at a time. A product whose build fails still has
# its configurations run, which then fail on what is missing, and the other product is
# judged as usual.
signoff:
	mkdir -p build; { $(MAKE) PRODUCT=w4 gds-bank bank-views-routed && $(MAKE) PRODUCT=w4 gds-top; } > build/signoff-build-w4.log 2>&1 & w4=$$!; \
	{ $(MAKE) PRODUCT=w8 gds-bank bank-views-routed && $(MAKE) PRODUCT=w8 gds-top; } > build/signoff-build-w8.log 2>&1 & w8=$$!; \
	status=0; wait $$w4 || { status=1; echo "signoff: the released product's build failed"; }; \
	wait $$w8 || { status=1; echo "signoff: the derivative's build failed"; }; \
	tail -5 build/signoff-build-w4.log build/signoff-build-w8.log; \
	for config in $(SIGNOFF_CONFIGS); do signoff run signoff/$$config.toml || status=1; done; \
	$(MAKE) PRODUCT=w4 -k $(PRODUCT_CHECKS) $(SELF_TESTS) port-duties || status=1; \
	$(MAKE) PRODUCT=w8 -k $(PRODUCT_CHECKS) || status=1; \
	exit $$status

# SEED REGRESSION
# Every run of the top's bench over a range of seeds on the release's RTL, built once,
# with the pool checker bound to every bank, whose four reports each run must print.
# The self-test builds the bench with the reference model of release 2.1, whose merge
# window after both resets was too narrow, and expects reset_both to fail at seed 21.
.PHONY: bench-seeds bench-seeds-selftest
SEEDS := build/bench-seeds$(SUFFIX)
SEEDS_JOBS := 14
SEEDS_MODELS := $(CLOCK_GATE_MODEL) $(MACRO_MODELS) tb/hsr_pool_check.sv
SEEDS_EXPECT := --expect "^pool check: .*: [1-9][0-9]* cycles checked" 4
seeds_files = $(SEEDS_MODELS) $(shell python3 -c "import json; d = json.load(open('$(1)')); \
    print(' '.join(d['files'] + d['bench']['files']))")

$(SEEDS)/release/build.stamp: FORCE
	@$(call stamp,$(call seeds_files,designs/hsr_top$(SUFFIX).json),$(SEEDS_BUILD) $(SEEDS_DEFINES) $(SEEDS_VERSION))

$(SEEDS)/release/obj/bench: $(SEEDS)/release/build.stamp
	rm -rf $(SEEDS)/release/obj
	$(call SEEDS_BUILD,$(SEEDS)/release,$(SEEDS_DEFINES) $(call seeds_files,designs/hsr_top$(SUFFIX).json)) || { tail -30 $(SEEDS)/release/build.log; false; }

bench-seeds: $(SEEDS)/release/obj/bench
	python3 scripts/bench_seeds.py designs/hsr_top$(SUFFIX).json $(SEEDS)/release/obj/bench "release RTL, product $(PRODUCT)" $(SEEDS)/release/runs \
	    $(SEEDS_JOBS) $(SEEDS_EXPECT)

SEEDS_OLD := $(SEEDS)/old_model
$(SEEDS_OLD)/design.json: FORCE
	rm -rf $(SEEDS_OLD) && mkdir -p $(SEEDS_OLD)/src
	cp -r tb designs $(SEEDS_OLD)/src/
	patch -p1 --no-backup-if-mismatch -d $(SEEDS_OLD)/src < tests/cases/merge_window_narrow.patch
	python3 -c "import json; d = json.load(open('designs/hsr_top.json')); \
	    d['bench']['files'] = ['$(SEEDS_OLD)/src/' + f for f in d['bench']['files']]; \
	    d['bench']['plusargs'] = ['+test=reset_both +seed=21']; json.dump(d, open('$(SEEDS_OLD)/design.json', 'w'))"

bench-seeds-selftest: $(SEEDS_OLD)/design.json
	$(call SEEDS_BUILD,$(SEEDS_OLD),$(call seeds_files,$(SEEDS_OLD)/design.json)) || { tail -30 $(SEEDS_OLD)/build.log; false; }
	! python3 scripts/bench_seeds.py $(SEEDS_OLD)/design.json $(SEEDS_OLD)/obj/bench "release 2.1 model" $(SEEDS_OLD)/runs 1 \
	    --seeds 21 $(SEEDS_EXPECT)
	grep -q "reset_both,seed=N: seeds 21 to 21: 0 passed, 1 failed (21)" $(SEEDS_OLD)/runs/summary.txt

# RELEASE
# The sign-off's release bars at each level, the bank first, on the layouts that make
# signoff built; an open item fails them. Each run replaces that level's report of the
# plain run. Every configuration is run, so that each one's verdict is known, and any
# failure fails the target.
.PHONY: release
release:
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	    signoff run --release signoff/$$config.toml || { status=1; echo "release: $$config failed"; }; \
	done; exit $$status

# LANDING CHECK
# The checks that every landing must pass, from a clean checkout: the sign-off's lock,
# design, bench, coverage and mutation checks, both levels through placement with their
# constraint and floorplan checks, the bank's equivalence proof, the self-tests, and
# the sign-off's early run on each placed level.
.PHONY: ci
ci:
	bash scripts/ci.sh

FORCE:

# Each product's hand-off is built apart, in its own folder. The released product's
# parasitics come from the fast grade's sign-off runs, whose extraction is that of the
# slow grade's (one layout), and its manifest's flat timing is the fast grade's, on both
# extractions. The derivative's come from its one grade.
HANDOFF_TOP_BUILD := $(TOP)
HANDOFF_SIGNOFF_TOP := $(if $(SUFFIX),hsr_top$(SUFFIX),hsr_top-950)
HANDOFF_SIGNOFF_BANK := $(if $(SUFFIX),hsr_bank$(SUFFIX),hsr_bank-950)
HANDOFF_FLAT := $(FLAT)/$(firstword $(GRADES))
HANDOFF_FLAT_SIGNOFF := $(FLAT_SIGNOFF)/$(firstword $(GRADES))
include handoff.mk

# The document pictures show the released top.
PICTURE_TOP_BUILD := $(TOP)
include pictures.mk
