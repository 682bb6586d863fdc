# corners
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# revisions
VIEW_SDCS_bte := $(wildcard constraints/bte_*.sdc)
VIEW_SDCS_bte_eco := $(wildcard constraints/revision/*.sdc)
VIEW_SIGNOFF_bte := signoff/bte.toml
VIEW_SIGNOFF_bte_eco := signoff/bte_eco.toml -D build=$(BUILD)
VIEW_PARASITICS_bte ?= $(BUILD)/bte/views_extract/parasitics
VIEW_PARASITICS_bte_eco ?= $(BUILD)/bte_eco/views_extract/parasitics

view_files = $(addprefix $(BUILD)/$(1)/views/,bte.gds bte.lef bte.v bte.pg.v \
  $(foreach corner,$(VIEW_CORNERS),bte_$(corner).spef bte_$(corner).lib)) \
  $(BUILD)/$(1)/views_check/modes.txt $(BUILD)/$(1)/views_check/views.txt

.PHONY: views views-bte views-bte_eco
views: views-bte views-bte_eco
views-bte: $(call view_files,bte)
views-bte_eco: $(call view_files,bte_eco)

# A tool run can end without an error and still warn, for instance of a SPEF net that the database lacks or of a name
# in the constraints that matches nothing.
view_log = if grep -E '^\[(ERROR|WARNING)' $(1); then echo "views: $(1) has the errors or warnings above"; exit 1; fi

# gds, abstract and netlists
$(BUILD)/%/views/bte.gds: $(BUILD)/%/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/%/views/bte.lef: $(BUILD)/%/6_final.odb flow/views/abstract.tcl
	@mkdir -p $(@D) $(BUILD)/$*/logs
	VIEW_DB=$< VIEW_OUT=$@ $(OPENROAD) -log $(BUILD)/$*/logs/views_abstract.log flow/views/abstract.tcl
	@$(call view_log,$(BUILD)/$*/logs/views_abstract.log)

$(BUILD)/%/views/bte.v $(BUILD)/%/views/bte.pg.v: $(BUILD)/%/6_final.odb flow/views/netlist.tcl
	@mkdir -p $(@D) $(BUILD)/$*/logs
	VIEW_DB=$< VIEW_OUT=$(@D) $(OPENROAD) -log $(BUILD)/$*/logs/views_netlist.log flow/views/netlist.tcl
	@$(call view_log,$(BUILD)/$*/logs/views_netlist.log)

# parasitics
# The base's sign-off configuration always reads build/bte, so for another build folder VIEW_PARASITICS_bte must name
# the parasitics of a sign-off run of that folder's database. The revision's configuration follows BUILD.
$(BUILD)/%/views_extract/parasitics/slow_1p08V_125C.spef $(BUILD)/%/views_extract/parasitics/typ_1p20V_25C.spef \
  $(BUILD)/%/views_extract/parasitics/fast_1p32V_m40C.spef: $(BUILD)/%/6_final.odb
	rm -rf $(BUILD)/$*/views_extract
	signoff run $(VIEW_SIGNOFF_$*) --only parasitics -j $(THREADS) --out $(BUILD)/$*/views_extract

# A SPEF is taken from a sign-off run whose report names the database's hash. The report lists only files inside the
# project, so when it names no database at all, the SPEF must at least be newer than the database.
define view_spef
$(BUILD)/$(1)/views/bte_$(2).spef: $(VIEW_PARASITICS_$(1))/$(2).spef $(BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	@hash=$$$$(sha256sum < $(BUILD)/$(1)/6_final.odb | cut -c1-64); report=$(VIEW_PARASITICS_$(1))/../report.json; \
	  if grep -qs $$$$hash $$$$report; then \
	    echo "views: the sign-off report names the hash of $(BUILD)/$(1)/6_final.odb"; \
	  elif grep -qs '\.odb"' $$$$report; then \
	    echo "views: $$< is extracted from another database than $(BUILD)/$(1)/6_final.odb"; exit 1; \
	  elif test $$< -nt $(BUILD)/$(1)/6_final.odb; then \
	    echo "views: the sign-off report names no database, and $$< is newer than $(BUILD)/$(1)/6_final.odb"; \
	  else \
	    echo "views: $$< is older than $(BUILD)/$(1)/6_final.odb"; exit 1; \
	  fi
	cp $$< $$@
endef
$(foreach revision,bte bte_eco,$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_spef,$(revision),$(corner)))))

# constraints of each mode
$(BUILD)/%/views_check/modes.txt: $(BUILD)/%/6_final.odb $(BUILD)/%/views/bte_slow_1p08V_125C.spef flow/views/sdc.tcl \
  $(VIEW_SDCS_bte) $(VIEW_SDCS_bte_eco)
	@test -n "$(VIEW_SDCS_$*)" || { echo "views: no mode constraints for $*"; exit 1; }
	@test "$(words $(filter %func.sdc,$(VIEW_SDCS_$*)))" = 1 || { echo "views: $* needs one constraints file of mode func"; exit 1; }
	@mkdir -p $(@D) $(BUILD)/$*/logs
	rm -f $@.new $(BUILD)/$*/views/bte_*.sdc
	for sdc in $(VIEW_SDCS_$*); do \
	  name=$$(basename $$sdc .sdc); mode=$${name##*_}; log=$(BUILD)/$*/logs/views_sdc_$$mode.log; \
	  VIEW_DB=$< VIEW_LIBS='$(SLOW_LIBS)' VIEW_SPEF=$(BUILD)/$*/views/bte_slow_1p08V_125C.spef VIEW_SDC=$$sdc \
	    VIEW_OUT=$(BUILD)/$*/views/bte_$$mode.sdc $(OPENROAD) -log $$log flow/views/sdc.tcl && \
	  ! grep -E '^\[(ERROR|WARNING)' $$log || \
	    { echo "views: $$log has errors or warnings"; rm -f $(BUILD)/$*/views/bte_*.sdc; exit 1; }; \
	  echo "$$mode $$sdc" >> $@.new; \
	done
	mv $@.new $@

# timing models
# With several corners loaded, the fast model would get the slow corner's clock-to-output and hide hold misses.
define view_model
VIEW_CORNER=$(1) VIEW_LIBS='$(2)' VIEW_DB=$(BUILD)/$*/6_final.odb VIEW_SPEF=$(BUILD)/$*/views/bte_$(1).spef \
  VIEW_SDC=$(BUILD)/$*/views/bte_func.sdc VIEW_OUT=$(BUILD)/$*/views/bte_$(1).lib \
  VIEW_FIGURES=$(BUILD)/$*/views_check/flat_$(1).txt $(OPENROAD) -log $(BUILD)/$*/logs/views_model_$(1).log flow/views/model.tcl
@$(call view_log,$(BUILD)/$*/logs/views_model_$(1).log)
endef

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/%/views/bte_$(corner).spef)
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/%/views/bte_$(corner).lib)

$(VIEW_MODELS): $(BUILD)/%/6_final.odb $(BUILD)/%/views_check/modes.txt $(VIEW_SPEFS) flow/views/model.tcl \
  flow/views/procs.tcl
	$(call view_model,slow_1p08V_125C,$(SLOW_LIBS))
	$(call view_model,typ_1p20V_25C,$(TYP_LIBS))
	$(call view_model,fast_1p32V_m40C,$(FAST_LIBS))

# checks
define view_check
VIEW_CORNER=$(1) VIEW_LIB=$(BUILD)/$*/views/bte_$(1).lib VIEW_NETLIST=$(BUILD)/$*/views/bte.v VIEW_CHECK=$(BUILD)/$*/views_check \
  sta -no_init -no_splash -exit flow/views/check_model.tcl > $(BUILD)/$*/logs/views_check_$(1).log 2>&1; \
  status=$$?; cat $(BUILD)/$*/logs/views_check_$(1).log; test $$status -eq 0
@$(call view_log,$(BUILD)/$*/logs/views_check_$(1).log)
endef

$(BUILD)/%/views_check/views.txt: $(BUILD)/%/views/bte.gds $(BUILD)/%/views/bte.lef $(BUILD)/%/views/bte.v \
  $(BUILD)/%/views/bte.pg.v $(VIEW_MODELS) flow/views/check_model.tcl flow/views/check_views.tcl flow/views/procs.tcl
	$(call view_check,slow_1p08V_125C)
	$(call view_check,typ_1p20V_25C)
	$(call view_check,fast_1p32V_m40C)
	VIEW_DIR=$(BUILD)/$*/views VIEW_CHECK=$(BUILD)/$*/views_check VIEW_CORNERS='$(VIEW_CORNERS)' VIEW_OUT=$@ \
	  tclsh flow/views/check_views.tcl
	cat $@
