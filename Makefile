# Fieldfare build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

DESIGN := fieldfare
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

RTL_LISTED := $(shell jq -r '.files[]' design.json)
# The part of design.json that synthesis reads, so that a new bench run does
# not start the flow again
SYNTH_DESIGN := $(shell jq -c '{top, files, inc}' design.json | sha256sum | cut -c1-64)
RTL := $(wildcard $(RTL_LISTED))
SDC := $(wildcard constraints/*.sdc constraints/*.tcl)
MODES := func shift capture bist
TIMED_MODES := func capture bist
SYNTH_DEFINES ?=

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LIB := $(BUILD)/kit/$(SRAM_LIB_NAME)
FLOW_TCL := flow/settings.tcl flow/common.tcl

OPENROAD := openroad -exit -no_init
export OUT_DIR := $(BUILD)
export REPORT_DIR := $(REPORTS)
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# Checkpoints, in flow order
SYNTH_NETLIST := $(BUILD)/1_synth.v
SCAN_DB := $(BUILD)/2_1_scan.odb
FLOORPLAN_DB := $(BUILD)/2_2_floorplan.odb
PDN_DB := $(BUILD)/2_3_pdn.odb
GPLACE_DB := $(BUILD)/3_1_gplace.odb
RESIZE_DB := $(BUILD)/3_1_resize.odb
SCAN_TREE_DB := $(BUILD)/3_1_scan_tree.odb
DPLACE_DB := $(BUILD)/3_2_dplace.odb

.PHONY: synth floorplan dplace place timing ci-flow ci-checks check-floorplan check-floorplan-selftest image clean-flow FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(PDN_DB)
dplace: $(DPLACE_DB)
place: $(DPLACE_DB) timing

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone. Each
# stamp names the checkpoint before it, so that one is brought up to date first.
define stamp
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@sha256sum $(1) > $@.new
@echo "$(2)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage with its log, and show the log's end when it fails
define run_stage
@echo "Running $(1)"
@start=$$(date +%s); \
$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "Stage $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
echo "Finished $(1) in $$(( $$(date +%s) - start )) s"
endef

# Run-time copy of the SRAM's slow Liberty with the unit of its A_DOUT
# max_capacitance corrected (see flow/settings.tcl)
$(BUILD)/kit.sha: FORCE
	$(call stamp,$(PLATFORM_DIR)/lib/$(SRAM_LIB_NAME))

$(SRAM_LIB): $(BUILD)/kit.sha
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $(PLATFORM_DIR)/lib/$(SRAM_LIB_NAME) > $@
	@grep -q 'max_capacitance  : "0.064"' $@ || { echo "SRAM Liberty changed, A_DOUT max_capacitance not found"; rm $@; exit 1; }

$(BUILD)/1_synth.sha: $(SRAM_LIB) FORCE
	@test -n "$(RTL_LISTED)" || { echo "design.json lists no RTL"; exit 1; }
	@for file in $(RTL_LISTED); do ls $$file > /dev/null || exit 1; done
	$(call stamp,$(RTL) flow/synth.tcl $(FLOW_TCL) $(SRAM_LIB),defines $(SYNTH_DEFINES) design $(SYNTH_DESIGN))

$(SYNTH_NETLIST): $(BUILD)/1_synth.sha
	$(call run_stage,1_synth,SYNTH_FILES="$(RTL)" SYNTH_DEFINES="$(SYNTH_DEFINES)" yosys -c flow/synth.tcl)
	@grep -A3 "Chip area for module" $(REPORTS)/synth_stat.txt | head -2

$(BUILD)/2_1_scan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/scan.tcl $(FLOW_TCL) $(SRAM_LIB))

$(SCAN_DB): $(BUILD)/2_1_scan.sha
	$(call run_stage,2_1_scan,$(OPENROAD) flow/scan.tcl)
	@cat $(REPORTS)/scan.txt

$(BUILD)/2_2_floorplan.sha: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) flow/floorplan.tcl $(FLOW_TCL))

$(FLOORPLAN_DB): $(BUILD)/2_2_floorplan.sha
	$(call run_stage,2_2_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(REPORTS)/floorplan.txt

$(BUILD)/2_3_pdn.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_TCL))

$(PDN_DB): $(BUILD)/2_3_pdn.sha
	$(call run_stage,2_3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/3_1_gplace.sha: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) flow/gplace.tcl $(FLOW_TCL) $(SDC))

$(GPLACE_DB): $(BUILD)/3_1_gplace.sha
	$(call run_stage,3_1_gplace,$(OPENROAD) flow/gplace.tcl)

$(BUILD)/3_1_resize.sha: $(GPLACE_DB) FORCE
	$(call stamp,$(GPLACE_DB) flow/resize.tcl $(FLOW_TCL) $(SDC))

$(RESIZE_DB): $(BUILD)/3_1_resize.sha
	$(call run_stage,3_1_resize,$(OPENROAD) flow/resize.tcl)

$(BUILD)/3_1_scan_tree.sha: $(RESIZE_DB) FORCE
	$(call stamp,$(RESIZE_DB) flow/scan_tree.tcl $(FLOW_TCL) $(SDC))

$(SCAN_TREE_DB): $(BUILD)/3_1_scan_tree.sha
	$(call run_stage,3_1_scan_tree,$(OPENROAD) flow/scan_tree.tcl)

$(BUILD)/3_2_dplace.sha: $(SCAN_TREE_DB) FORCE
	$(call stamp,$(SCAN_TREE_DB) flow/dplace.tcl $(FLOW_TCL) $(SDC))

$(DPLACE_DB): $(BUILD)/3_2_dplace.sha
	$(call run_stage,3_2_dplace,$(OPENROAD) flow/dplace.tcl)
	@cat $(REPORTS)/placement.txt

# Setup after placement in each mode at the slow corner
$(BUILD)/timing_%.sha: $(DPLACE_DB) FORCE
	$(call stamp,$(DPLACE_DB) flow/timing.tcl $(FLOW_TCL) $(SDC))

$(REPORTS)/timing_%.sum: $(BUILD)/timing_%.sha
	$(call run_stage,timing_$*,MODE=$* $(OPENROAD) flow/timing.tcl)

timing: $(foreach mode,$(TIMED_MODES),$(REPORTS)/timing_$(mode).sum)
	@cat $^

# Landing checks on the placed design: constraints in every mode, then the
# SRAMs' placement and the supplies
$(BUILD)/check_%.sha: $(DPLACE_DB) FORCE
	$(call stamp,$(DPLACE_DB) flow/check_constraints.tcl flow/check_layout.tcl $(FLOW_TCL) $(SDC))

$(REPORTS)/check_%.pass: $(BUILD)/check_%.sha
	@rm -f $@
	$(call run_stage,check_$*,MODE=$* $(OPENROAD) $(if $(filter layout,$*),flow/check_layout.tcl,flow/check_constraints.tcl))
	@grep "^FAIL\|failures\|open scan" $(LOGS)/check_$*.log
	@touch $@

ci-checks: $(foreach check,$(MODES) layout,$(REPORTS)/check_$(check).pass)

check-floorplan: $(DPLACE_DB)
	python3 scripts/check_floorplan.py --db $(DPLACE_DB) --settings flow/settings.tcl

check-floorplan-selftest: $(DPLACE_DB)
	python3 scripts/check_floorplan.py --db $(DPLACE_DB) --settings flow/settings.tcl --selftest

ci-flow: place ci-checks check-floorplan check-floorplan-selftest

# Instances, flops and cell area of each unit of the plan, each unit mapped
# alone, for every mapping named (specification, Area account)
ACCOUNT_MAPPINGS ?= release10 area area_bk area_bk_sized area_ks_sized
.PHONY: account
account: $(SRAM_LIB)
	python3 scripts/unit_account.py $(foreach mapping,$(ACCOUNT_MAPPINGS),--mapping $(mapping)) \
	  --sram-lib $(SRAM_LIB) --out build/account

# Picture of the placed design
image: $(DPLACE_DB)
	$(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1
	@ls -l $(REPORTS)/placed.png

clean-flow:
	rm -rf $(BUILD)

# Clock tree, routing and the GDS
-include flow/backend.mk

# Reference model and bench cases
.PHONY: cases cases-check model-test bench ci

cases:
	python3 model/gen_cases.py

# Regenerate the committed cases and fail if any differs
cases-check: cases
	git diff --exit-code --stat -- tests/cases

model-test:
	python3 model/test_ncc_model.py

# Top-level bench through the sign-off command
bench:
	signoff run signoff/fieldfare.toml --only lock,design,bench -j 4 --out build/signoff-bench

# Everything that continuous integration runs
ci:
	bash scripts/ci.sh
