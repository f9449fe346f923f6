# Fieldfare hand-off views

VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_TCL := flow/views.tcl flow/extract_procs.tcl $(BACKEND_TCL)
VIEW_NETLISTS := $(VIEW_DIR)/$(DESIGN_TOP).v $(VIEW_DIR)/$(DESIGN_TOP).pg.v
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib)
VIEW_FILES := $(VIEW_DIR)/$(DESIGN_TOP).gds $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS) \
  $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_MODELS)
VIEW_MANIFEST := $(VIEW_DIR)/MANIFEST.txt

# Extraction of each corner, as finish.tcl names it
view_spef = $(BUILD)/6_final$(if $(filter slow,$(1)),,_$(1)).spef

.PHONY: views check-views check-views-selftest

views: $(VIEW_MANIFEST)

# scripts/signoff.sh builds the views beside the sign-off command, whose
# files they are copies of, and checks them once both have finished

# Copy the GDS with seal ring and fill, and the SPEF of each corner. Copies,
# not links, so that a later stream-out or extraction in place cannot change
# a view behind its manifest.
$(VIEW_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_SPEFS): $(VIEW_DIR)/$(DESIGN_TOP)_%.spef: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(call view_spef,$*) $@

# Netlists with and without supply pins
$(BUILD)/views_netlist.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(VIEW_TCL))

$(VIEW_NETLISTS) &: $(BUILD)/views_netlist.sha
	$(call run_stage,6_views_netlist,VIEW=netlist $(OPENROAD) flow/views.tcl)

# Abstract
$(BUILD)/views_abstract.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(VIEW_TCL))

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(BUILD)/views_abstract.sha
	$(call run_stage,6_views_abstract,VIEW=abstract $(OPENROAD) flow/views.tcl)

# Each mode's constraints, a session each
$(BUILD)/views_sdc_%.sha: $(FINAL_DB) $(SRAM_LIB) FORCE
	$(call stamp,$(FINAL_DB) $(SRAM_LIB) $(VIEW_TCL) $(SDC))

$(VIEW_SDCS): $(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(BUILD)/views_sdc_%.sha
	$(call run_stage,6_views_$*,VIEW=sdc VIEW_MODE=$* $(OPENROAD) flow/views.tcl)

# A timing model for each corner, a session each
$(BUILD)/views_model_%.sha: $(FINAL_DB) $(SRAM_LIB) $(SRAM_FAST_LIB) $(SRAM_TYP_LIB) FORCE
	$(call stamp,$(FINAL_DB) $(call view_spef,$*) $(SRAM_LIB) $(SRAM_FAST_LIB) $(SRAM_TYP_LIB) $(VIEW_TCL) $(SDC))

$(VIEW_MODELS): $(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(BUILD)/views_model_%.sha
	$(call run_stage,6_views_$*,VIEW=model VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

# Record each view's size and checksum, the commit with any uncommitted
# change to tracked files, and the database the views came from. The status
# takes no lock, so that it leaves the index alone.
$(VIEW_MANIFEST): $(VIEW_FILES) $(FINAL_DB)
	@echo "Writing $@"
	@commit=$$(git rev-parse HEAD) && changes=$$(git --no-optional-locks status --porcelain --untracked-files=no) || exit 1; \
	{ echo "# Fieldfare hand-off views"; \
	  echo "commit $$commit"; \
	  if [ -z "$$changes" ]; then echo "tree clean"; else echo "tree dirty"; fi; \
	  [ -z "$$changes" ] || echo "$$changes" | sed 's/^ *\([^ ]*\)  *\(.*\)$$/changed \1 \2/'; \
	  echo "database $(abspath $(FINAL_DB)) $$(sha256sum < $(FINAL_DB) | cut -c1-64)"; \
	  for file in $(VIEW_FILES); do \
	    echo "view $$(stat -c %s $$file) $$(sha256sum < $$file | cut -c1-64) $$(basename $$file)"; \
	  done; } > $@.new
	@mv $@.new $@
	@cat $@

# The views against the sign-off's files, and the check's run on a broken copy
check-views:
	python3 scripts/check_views.py --build $(BUILD)

check-views-selftest:
	python3 scripts/check_views.py --build $(BUILD) --selftest
