include tools/tools.mk

# DESIGN
RTL_FILES ?= $(wildcard rtl/*.sv)
DIR_WAYS ?= 4

BANK := build/hsr_bank
BANK_SETUP := flow/hsr_bank/setup.tcl flow/common/kit.tcl flow/common/stage.tcl flow/common/pins.tcl
BANK_SDC := constraints/hsr_bank_func.sdc constraints/hsr_bank_shift.sdc

TOP := build/hsr_top
TOP_SETUP := flow/hsr_top/setup.tcl flow/common/kit.tcl flow/common/stage.tcl
TOP_SDC := constraints/hsr_top_func.sdc constraints/hsr_top_shift.sdc

.PHONY: all bank synth-bank floorplan-bank pdn-bank place-bank sdc-bank check-floorplan-bank \
        check-floorplan-selftest picture-bank eqcheck-bank eqcheck-bank-selftest clean-bank \
        top bank-views synth-top floorplan-top pdn-top place-top sdc-top check-floorplan-top \
        picture-top clean-top FORCE
.DELETE_ON_ERROR:

all: bank top

bank: place-bank sdc-bank check-floorplan-bank picture-bank

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on
# a change of content and never on a change of date alone.
stamp = mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run a stage and keep its log; on failure show the end of the log
run = $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# BANK SYNTHESIS
$(BANK)/synth.stamp: FORCE
	@$(call stamp,$(RTL_FILES) tools/synth.tcl flow/common/kit.tcl constraints/hsr_bank_func.sdc,$(SYNTH_CMD) DIR_WAYS=$(DIR_WAYS) $(SYNTH_VERSION))

$(BANK)/synth.v: $(BANK)/synth.stamp
	$(call run,env SYNTH_TOP=hsr_bank SYNTH_OUT=$(BANK) SYNTH_PARAMETERS="DIR_WAYS=$(DIR_WAYS)" \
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
	@$(call stamp,$< $(BANK_SETUP) $(BANK_SDC) flow/hsr_bank/place.tcl flow/common/scan.tcl flow/common/report.tcl,$(PNR_CMD) $(PNR_VERSION))

$(BANK)/place.odb: $(BANK)/place.stamp
	$(call run,$(PNR_CMD) flow/hsr_bank/place.tcl,$(BANK)/place.log)
	@cat $(BANK)/place.timing.txt $(BANK)/place.cells.txt

floorplan-bank: $(BANK)/floorplan.odb
pdn-bank: $(BANK)/pdn.odb
place-bank: $(BANK)/place.odb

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

check-floorplan-bank: $(BANK)/place.odb
	env CHECK_LEVEL=hsr_bank CHECK_DEF=$(BANK)/place.def $(VIEW_CMD) scripts/check_floorplan.tcl

# The check must fail on a layout with a flipped macro and a pin on the wrong edge, at
# each level, and at the top also on a signal pin above the signal layers.
check-floorplan-selftest: $(BANK)/place.odb $(TOP)/place.odb
	$(VIEW_CMD) tests/cases/hsr_bank_bad_floorplan.tcl
	! env CHECK_LEVEL=hsr_bank CHECK_DEF=$(BANK)/tests/bad_floorplan.def $(VIEW_CMD) scripts/check_floorplan.tcl \
	    > $(BANK)/tests/bad_floorplan.log 2>&1
	grep -q "FAIL macro orientation" $(BANK)/tests/bad_floorplan.log
	grep -q "FAIL pin side" $(BANK)/tests/bad_floorplan.log
	$(VIEW_CMD) tests/cases/hsr_top_bad_floorplan.tcl
	! env CHECK_LEVEL=hsr_top CHECK_DEF=$(TOP)/tests/bad_floorplan.def $(VIEW_CMD) scripts/check_floorplan.tcl \
	    > $(TOP)/tests/bad_floorplan.log 2>&1
	grep -q "FAIL macro orientation" $(TOP)/tests/bad_floorplan.log
	grep -q "FAIL pin side" $(TOP)/tests/bad_floorplan.log
	grep -q "FAIL layers used" $(TOP)/tests/bad_floorplan.log
	@echo "check-floorplan-selftest: the bad layouts were refused"

picture-bank: $(BANK)/place.odb
	env PICTURE_LEVEL=hsr_bank PICTURE_DEF=$(BANK)/place.def PICTURE_PNG=$(BANK)/place.png $(VIEW_CMD) scripts/picture.tcl

# BANK EQUIVALENCE
# The placed netlist is proved against the RTL with scan_en held low and the scan
# outputs left out, because the chains are stitched after synthesis. The self-test
# turns one inverter of a copy into a buffer and passes only if the proof fails.
BANK_EQUIV = EQUIV_DESIGN=designs/hsr_bank.json EQUIV_PARAMETERS="DIR_WAYS=$(DIR_WAYS)" \
    EQUIV_NETLIST=$(BANK)/place.v EQUIV_STAGES=$(BANK)/stages EQUIV_HOLD="scan_en=0" EQUIV_DROP=scan_out

eqcheck-bank: $(BANK)/place.odb
	$(call run,env $(BANK_EQUIV) EQUIV_DIR=$(BANK)/equiv $(EQUIV_CMD),$(BANK)/equiv.log)
	@$(EQUIV_SUMMARY) $(BANK)/equiv.log

eqcheck-bank-selftest: $(BANK)/place.odb
	$(call run,env $(BANK_EQUIV) EQUIV_DIR=$(BANK)/equiv_fault EQUIV_FAULT=1 $(EQUIV_CMD),$(BANK)/equiv_fault.log)
	@$(EQUIV_SUMMARY) $(BANK)/equiv_fault.log

clean-bank:
	rm -rf $(BANK)

# BANK VIEWS
# The top reads the placed bank as an abstract and a timing view for each corner. The
# views are written one corner per session.
BANK_VIEWS := $(TOP)/bank
VIEW_CORNERS := SS TT FF
BANK_VIEW_FILES := $(BANK_VIEWS)/hsr_bank.lef $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/hsr_bank_$(corner).lib)

$(BANK_VIEWS)/views.stamp: $(BANK)/place.odb FORCE
	@$(call stamp,$< $(BANK_SETUP) constraints/hsr_bank_func.sdc flow/hsr_bank/views.tcl,$(PNR_CMD) $(PNR_VERSION) $(VIEW_CORNERS))

$(BANK_VIEW_FILES) &: $(BANK_VIEWS)/views.stamp
	@for corner in $(VIEW_CORNERS); do \
	    $(call run,env VIEW_CORNER=$$corner VIEW_DIR=$(BANK_VIEWS) $(PNR_CMD) flow/hsr_bank/views.tcl,$(BANK_VIEWS)/views_$$corner.log) \
	        || exit 1; \
	done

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
	@$(call stamp,$< $(TOP_SETUP) $(TOP_SDC) $(BANK_VIEW_FILES) flow/hsr_top/place.tcl flow/common/scan.tcl flow/common/report.tcl,$(PNR_CMD) $(PNR_VERSION))

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run,$(PNR_CMD) flow/hsr_top/place.tcl,$(TOP)/place.log)
	@cat $(TOP)/place.timing.txt $(TOP)/place.paths.txt $(TOP)/place.cells.txt

floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb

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
SIM_DIR := build/checks
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := rtl/macros/fakeregfile_64x64.sv
CLOCK_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: reset-xcheck reset-xcheck-selftest scan-shift-bank scan-shift-top scan-shift-selftest

# RESET X CHECK
# The RTL starts from X, and both resets are held low for exactly their minimum
# lengths. No control output may be unknown from the first reset edge on, nor in the
# idle cycles after the reset.
XCHECK := $(SIM_DIR)/reset_xcheck
xcheck_run = $(call SIM_RTL,reset_xcheck_tb,$(1) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/reset_xcheck_tb.sv)

reset-xcheck:
	@mkdir -p $(XCHECK)
	$(call run,$(call xcheck_run,$(RTL_FILES)),$(XCHECK)/run.log)
	@grep "^reset-xcheck: PASS" $(XCHECK)/run.log

# A copy of the RTL in which warp_valid has lost its reset must fail the check.
reset-xcheck-selftest:
	rm -rf $(XCHECK)/selftest && mkdir -p $(XCHECK)/selftest
	cp -r rtl $(XCHECK)/selftest/
	patch -s -p1 -d $(XCHECK)/selftest < tests/cases/warp_valid_lost_reset.patch
	! $(call xcheck_run,$(addprefix $(XCHECK)/selftest/,$(RTL_FILES))) > $(XCHECK)/selftest/run.log 2>&1
	grep "^reset-xcheck: FAIL warp_valid" $(XCHECK)/selftest/run.log
	@echo "reset-xcheck-selftest: the lost reset was caught"

# SCAN SHIFT
# Each chain of a placed netlist is traced from its scan_out bit back to its scan_in
# bit, and every scan flop must lie on exactly one chain. The netlist is then shifted
# from X with scan_en high. Each output must stay unknown for exactly the chain's
# length and then follow the chain's own input, or its complement where the chain
# inverts. At the top the banks are stubs, because their chains are shifted in the
# bank netlist.
SCAN_MODELS = $(CELL_MODELS) $(MACRO_MODELS)
scan_trace = python3 tests/scan_chains.py --models $(SCAN_MODELS) --netlist $(1) --out $(2) $(3)
scan_shift = $(call SIM_GATES,scan_shift_tb,$(SCAN_MODELS) $(1)/netlist.v $(1)/scan_shift_dut.sv \
    tests/scan_shift_tb.sv +chains=$(2))

scan-shift-bank: $(BANK)/place.odb
	$(call scan_trace,$(BANK)/place.v,$(SIM_DIR)/scan_bank)
	$(call run,$(call scan_shift,$(SIM_DIR)/scan_bank,$(SIM_DIR)/scan_bank/chains.txt),$(SIM_DIR)/scan_bank/shift.log)
	@sed -n '/^chain/,$$p' $(SIM_DIR)/scan_bank/shift.log
	@grep -q "^scan-shift: PASS" $(SIM_DIR)/scan_bank/shift.log

scan-shift-top: $(TOP)/place.odb
	$(call scan_trace,$(TOP)/place.v,$(SIM_DIR)/scan_top,--block $(BANK)/place.v)
	$(call run,$(call scan_shift,$(SIM_DIR)/scan_top,$(SIM_DIR)/scan_top/chains.txt),$(SIM_DIR)/scan_top/shift.log)
	@sed -n '/^chain/,$$p' $(SIM_DIR)/scan_top/shift.log
	@grep -q "^scan-shift: PASS" $(SIM_DIR)/scan_top/shift.log

# A copy of the bank netlist has one SI of chain 3 moved onto its flop's D net. The
# trace must refuse the copy, and the shift of the copy against the good netlist's
# chains must fail on chain 3 alone.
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
	@echo "scan-shift-selftest: the broken chain was refused by the trace and by the shift"

FORCE:
