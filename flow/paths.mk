# worst setup paths at the slow corner and hold paths at the fast corner of each mode, on the sign-off's parasitics of
# each revision, one session a mode and corner (make paths, after make signoff)
PATH_MODES := func capture shift
PATH_SPEF_slow := slow_1p08V_125C
PATH_SPEF_fast := fast_1p32V_m40C
PATH_SDC_bte = constraints/bte_$(1).sdc
PATH_SDC_bte_eco = constraints/revision/bte_eco_$(1).sdc

path_files = $(foreach mode,$(PATH_MODES),$(foreach corner,slow fast,$(BUILD)/paths/$(1)/$(mode)_$(corner).txt))

.PHONY: paths paths-bte paths-bte_eco
paths: paths-bte paths-bte_eco
paths-bte: $(call path_files,bte)
paths-bte_eco: $(call path_files,bte_eco)

define path_rule
$(BUILD)/paths/$(1)/$(2)_$(3).txt: $(BUILD)/$(1)/6_final.odb $(BUILD)/signoff/$(1)/parasitics/$(PATH_SPEF_$(3)).spef \
  $(call PATH_SDC_$(1),$(2)) scripts/path_report.tcl
	@mkdir -p $$(@D)
	PATH_ODB=$(BUILD)/$(1)/6_final.odb PATH_SPEF=$(BUILD)/signoff/$(1)/parasitics/$(PATH_SPEF_$(3)).spef \
	  PATH_SDC=$(call PATH_SDC_$(1),$(2)) PATH_CORNER=$(3) PATH_OUT=$$@ \
	  openroad -no_init -threads 1 -exit -log $$(@D)/$(2)_$(3).log scripts/path_report.tcl
endef
$(foreach rev,bte bte_eco,$(foreach mode,$(PATH_MODES),$(foreach corner,slow fast,\
  $(eval $(call path_rule,$(rev),$(mode),$(corner))))))
