# Fieldfare back end, from the placed design to the GDS

BACKEND_TCL := $(FLOW_TCL) flow/backend_settings.tcl flow/backend_procs.tcl
DESIGN_TOP := fieldfare_chip
SRAM_FAST_LIB_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
SRAM_FAST_LIB := $(BUILD)/kit/$(SRAM_FAST_LIB_NAME)
SRAM_TYP_LIB_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_TYP_LIB := $(BUILD)/kit/$(SRAM_TYP_LIB_NAME)

# Checkpoints, in flow order
STITCH_DB := $(BUILD)/4_1_scan.odb
CTS_DB := $(BUILD)/4_2_cts.odb
HOLD_DB := $(BUILD)/4_3_hold.odb
SPARES_DB := $(BUILD)/4_4_spares.odb
GRT_DB := $(BUILD)/5_1_grt.odb
REPAIR_DB := $(BUILD)/5_1_repair.odb
ROUTE_DB := $(BUILD)/5_2_route.odb
ROUTE_SPEF := $(BUILD)/5_2_route.spef
CLOCK_DB := $(BUILD)/5_3_clock.odb
LAST_ECO := 5_6_sram
ECO_DB := $(BUILD)/$(LAST_ECO).odb
TRIM_DB := $(BUILD)/5_3_trim.odb
FINAL_DB := $(BUILD)/6_final.odb
FINAL_GDS := $(BUILD)/6_final.gds

.PHONY: scan-stitch cts global-route route clock-eco eco trim final gds views routed-image floorplan-image check-backend check-backend-selftest signoff

scan-stitch: $(STITCH_DB)
cts: $(HOLD_DB)
global-route: $(GRT_DB)
route: $(ROUTE_DB)
clock-eco: $(CLOCK_DB)
eco: $(ECO_DB)
trim: $(TRIM_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

# Run-time copy of the SRAM's fast Liberty, with the same A_DOUT limit fixed
# as in the slow copy
$(BUILD)/kit_fast.sha: FORCE
	$(call stamp,$(PLATFORM_DIR)/lib/$(SRAM_FAST_LIB_NAME))

$(SRAM_FAST_LIB): $(BUILD)/kit_fast.sha
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $(PLATFORM_DIR)/lib/$(SRAM_FAST_LIB_NAME) > $@
	@grep -q 'max_capacitance  : "0.064"' $@ || { echo "SRAM Liberty changed, A_DOUT max_capacitance not found"; rm $@; exit 1; }

# Run-time copy of the SRAM's typical Liberty, for the ECO and the final
# report, with the same A_DOUT limit fixed
$(BUILD)/kit_typ.sha: FORCE
	$(call stamp,$(PLATFORM_DIR)/lib/$(SRAM_TYP_LIB_NAME))

$(SRAM_TYP_LIB): $(BUILD)/kit_typ.sha
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $(PLATFORM_DIR)/lib/$(SRAM_TYP_LIB_NAME) > $@
	@grep -q 'max_capacitance  : "0.064"' $@ || { echo "SRAM Liberty changed, A_DOUT max_capacitance not found"; rm $@; exit 1; }

$(BUILD)/4_1_scan.sha: $(DPLACE_DB) FORCE
	$(call stamp,$(DPLACE_DB) flow/scan_stitch.tcl $(BACKEND_TCL))

$(STITCH_DB): $(BUILD)/4_1_scan.sha
	$(call run_stage,4_1_scan,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/4_2_cts.sha: $(STITCH_DB) FORCE
	$(call stamp,$(STITCH_DB) flow/cts.tcl flow/clock_balance.tcl flow/clock_procs.tcl $(BACKEND_TCL) $(SDC))

$(CTS_DB): $(BUILD)/4_2_cts.sha
	$(call run_stage,4_2_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/4_3_hold.sha: $(CTS_DB) $(SRAM_FAST_LIB) FORCE
	$(call stamp,$(CTS_DB) $(SRAM_FAST_LIB) flow/hold.tcl $(BACKEND_TCL) $(SDC))

$(HOLD_DB): $(BUILD)/4_3_hold.sha
	$(call run_stage,4_3_hold,$(OPENROAD) flow/hold.tcl)

$(BUILD)/4_4_spares.sha: $(HOLD_DB) FORCE
	$(call stamp,$(HOLD_DB) flow/spares.tcl $(BACKEND_TCL))

$(SPARES_DB): $(BUILD)/4_4_spares.sha
	$(call run_stage,4_4_spares,$(OPENROAD) flow/spares.tcl)

$(BUILD)/5_1_grt.sha: $(SPARES_DB) $(SRAM_FAST_LIB) FORCE
	$(call stamp,$(SPARES_DB) $(SRAM_FAST_LIB) flow/global_route.tcl $(BACKEND_TCL) $(SDC))

$(GRT_DB): $(BUILD)/5_1_grt.sha
	$(call run_stage,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/5_1_repair.sha: $(GRT_DB) $(SRAM_FAST_LIB) FORCE
	$(call stamp,$(GRT_DB) $(SRAM_FAST_LIB) flow/route_repair.tcl flow/route_procs.tcl $(BACKEND_TCL) $(SDC))

$(REPAIR_DB): $(BUILD)/5_1_repair.sha
	$(call run_stage,5_1_repair,$(OPENROAD) flow/route_repair.tcl)

$(BUILD)/5_2_route.sha: $(REPAIR_DB) FORCE
	$(call stamp,$(REPAIR_DB) flow/route.tcl flow/route_procs.tcl $(BACKEND_TCL))

$(ROUTE_DB): $(BUILD)/5_2_route.sha
	$(call run_stage,5_2_route,$(OPENROAD) flow/route.tcl)

# Extract a checkpoint's wires, one SPEF a corner
define extract_stage
$$(BUILD)/$(1)_spef.sha: $$(BUILD)/$(1).odb FORCE
	$$(call stamp,$$(BUILD)/$(1).odb flow/extract.tcl flow/extract_procs.tcl $$(BACKEND_TCL))

$$(BUILD)/$(1).spef: $$(BUILD)/$(1)_spef.sha
	$$(call run_stage,$(2)_extract,EXTRACT_DB=$(1).odb $$(OPENROAD) flow/extract.tcl)
endef

$(eval $(call extract_stage,5_2_route,5_2))

# Trial of the clock balancing ECO, left out of the flow since it spread the
# clock further in run b07
$(BUILD)/5_3_clock.sha: $(ROUTE_DB) $(ROUTE_SPEF) FORCE
	$(call stamp,$(ROUTE_DB) $(ROUTE_SPEF) flow/clock_eco.tcl $(BACKEND_TCL) $(SDC))

$(CLOCK_DB): $(BUILD)/5_3_clock.sha
	$(call run_stage,5_3_clock,$(OPENROAD) flow/clock_eco.tcl)

# Trim clk to the range of its arrivals on the routed design's extracted
# wires: the plan in a session that times the functional mode alone at the
# slow corner, as the project's clock check does, then the edits with setup
# and hold repair in a session of every mode and corner. The ECO rounds
# after it see the trim's new nets with their wires, which its own session
# cannot (EST-0027).
TRIM_TCL := flow/clock_trim_plan.tcl flow/clock_trim.tcl flow/clock_trim_settings.tcl
$(BUILD)/5_3_trim.sha: $(ROUTE_DB) $(ROUTE_SPEF) $(SRAM_FAST_LIB) $(SRAM_TYP_LIB) FORCE
	$(call stamp,$(ROUTE_DB) $(ROUTE_SPEF) $(SRAM_FAST_LIB) $(SRAM_TYP_LIB) $(TRIM_TCL) flow/route_procs.tcl flow/extract_procs.tcl $(BACKEND_TCL) $(SDC))

$(TRIM_DB): $(BUILD)/5_3_trim.sha
	$(call run_stage,5_3_trim_plan,TRIM_IN=5_2_route $(OPENROAD) flow/clock_trim_plan.tcl)
	$(call run_stage,5_3_trim,TRIM_IN=5_2_route TRIM_OUT=5_3_trim $(OPENROAD) flow/clock_trim.tcl)

$(eval $(call extract_stage,5_3_trim,5_3))

# Repair slew, capacitance, setup and hold on a checkpoint's extracted
# wires; the third argument is 1 in the round that repairs antennas
define eco_round
$$(BUILD)/$(2).sha: $$(BUILD)/$(1).odb $$(BUILD)/$(1).spef $$(SRAM_FAST_LIB) $$(SRAM_TYP_LIB) FORCE
	$$(call stamp,$$(BUILD)/$(1).odb $$(BUILD)/$(1).spef $$(SRAM_FAST_LIB) $$(SRAM_TYP_LIB) flow/eco.tcl flow/clock_procs.tcl flow/route_procs.tcl flow/extract_procs.tcl $$(BACKEND_TCL) $$(SDC),ANTENNA_REPAIR=$(3))

$$(BUILD)/$(2).odb: $$(BUILD)/$(2).sha
	$$(call run_stage,$(2),ECO_IN=$(1) ECO_OUT=$(2) ANTENNA_REPAIR=$(3) $$(OPENROAD) flow/eco.tcl)
endef

# The ECO runs in two rounds after the trim, each on the last one's
# extracted wires. The resizer gives a net that it creates no wire in its
# session (EST-0027), so only the next round sees the load of a round's own
# buffers: in run b12 the second round left two sg13g2_buf_1 over the load
# limit (416 fF). Runs b19 and b20 took four rounds (204 minutes) from a
# routed design 3.26 ns short of setup, before the wire estimates took the
# extraction's scale and the repairs before routing a data slew target,
# then the trim and a drive repair of the trim's own buffers.
# Only the last round repairs antennas, for those of every routing stage:
# each antenna round reruns the router (8 to 9 minutes in run b21), and run
# b21 spent about 42 minutes in five rounds over four stages.
$(eval $(call eco_round,5_3_trim,5_4_eco,0))
$(eval $(call extract_stage,5_4_eco,5_4))
$(eval $(call eco_round,5_4_eco,5_5_eco,1))
$(eval $(call extract_stage,5_5_eco,5_5))

# Buffer the SRAM outputs over their capacitance limit on the second round's
# extracted wires, which repair_design leaves alone
$(BUILD)/5_6_sram.sha: $(BUILD)/5_5_eco.odb $(BUILD)/5_5_eco.spef FORCE
	$(call stamp,$(BUILD)/5_5_eco.odb $(BUILD)/5_5_eco.spef flow/sram_outputs.tcl flow/clock_procs.tcl flow/route_procs.tcl $(BACKEND_TCL) $(SDC))

$(BUILD)/5_6_sram.odb: $(BUILD)/5_6_sram.sha
	$(call run_stage,5_6_sram,SRAM_IN=5_5_eco SRAM_OUT=5_6_sram $(OPENROAD) flow/sram_outputs.tcl)

$(eval $(call extract_stage,$(LAST_ECO),5_6))

$(BUILD)/6_final.sha: $(ECO_DB) $(SRAM_FAST_LIB) $(SRAM_TYP_LIB) FORCE
	$(call stamp,$(ECO_DB) $(SRAM_FAST_LIB) $(SRAM_TYP_LIB) flow/finish.tcl flow/final_report.tcl flow/extract_procs.tcl $(BACKEND_TCL) $(SDC))

$(FINAL_DB): $(BUILD)/6_final.sha
	$(call run_stage,6_final,FINISH_IN=$(LAST_ECO) $(OPENROAD) flow/finish.tcl)
	$(call run_stage,6_report,$(OPENROAD) flow/final_report.tcl)

# Stream out with the seal ring and metal fill
$(BUILD)/gds.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/gds.py)

$(FINAL_GDS): $(BUILD)/gds.sha
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/gds.py --build $(BUILD) --top $(DESIGN_TOP))

-include flow/views.mk

# Picture of the routed design
routed-image: $(FINAL_DB)
	$(OPENROAD) flow/routed_image.tcl > $(LOGS)/routed_image.log 2>&1
	@ls -l $(REPORTS)/routed.png

# Picture of the floorplan, from the final database
floorplan-image: $(FINAL_DB)
	$(OPENROAD) flow/floorplan_image.tcl > $(LOGS)/floorplan_image.log 2>&1
	@ls -l $(REPORTS)/floorplan.png

# The project's own checks of the chains, the clock tree and the hold cells
# on the final database, and each one's run on a broken copy
check-backend: $(FINAL_DB)
	python3 scripts/check_chains.py --db $(FINAL_DB)
	python3 scripts/check_clock.py --db $(FINAL_DB)
	python3 scripts/check_hold_cells.py --db $(FINAL_DB)

check-backend-selftest: $(FINAL_DB)
	python3 scripts/check_chains.py --db $(FINAL_DB) --selftest
	python3 scripts/check_clock.py --db $(FINAL_DB) --selftest
	python3 scripts/check_hold_cells.py --db $(FINAL_DB) --selftest

# The whole chip to GDS, then the sign-off command and the project's checks
signoff: $(FINAL_GDS)
	bash scripts/signoff.sh
