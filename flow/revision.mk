ECO := $(BUILD)/bte_eco
ECO_STAMP := $(ECO)/stamps
ECO_LOAD = flow/load.tcl flow/revision/procs.tcl $(wildcard constraints/revision/*.sdc)

.PHONY: revision revision_start revision_taps revision_route revision_eco revision_gds
revision: revision_gds
revision_start: $(ECO)/6_0_base.odb
revision_taps: $(ECO)/6_1_grt.odb
revision_route: $(ECO)/6_2_route.odb
revision_eco: $(ECO)/6_final.odb
revision_gds: $(ECO)/6_final.gds

# The stage scripts read the revision's folder and constraints from the environment. They are set in each recipe,
# because a target-specific export would reach the base's stages too when make rebuilds them as prerequisites.
ECO_OPENROAD = BTE_BUILD=$(ECO) FUNC_SDC=constraints/revision/bte_eco_func.sdc $(OPENROAD)

# The copies are the revision's frozen start and its reference netlist, so a later rebuild of the base cannot change
# what the revision is compared with.
$(ECO_STAMP)/start: $(BTE)/6_final.odb FORCE
	$(call stamp,$(BTE)/6_final.odb $(BTE)/6_final.v,)

$(ECO)/6_0_base.odb: $(ECO_STAMP)/start
	@mkdir -p $(ECO)/logs $(ECO)/reports
	cp $(BTE)/6_final.v $(ECO)/6_0_base.v
	cp $(BTE)/6_final.odb $@

$(ECO_STAMP)/taps: $(ECO)/6_0_base.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/revision/tap_bus.tcl scripts/check_pin_order.tcl doc/pins_eco.csv $(ECO_LOAD),threads=$(THREADS))

$(ECO)/6_1_grt.odb: $(ECO_STAMP)/taps
	$(ECO_OPENROAD) -log $(ECO)/logs/6_1_taps.log flow/revision/tap_bus.tcl

$(ECO_STAMP)/detail_route: $(ECO)/6_1_grt.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/detail_route.tcl $(ECO_LOAD),threads=$(THREADS))

$(ECO)/6_2_route.odb: $(ECO_STAMP)/detail_route
	$(ECO_OPENROAD) -log $(ECO)/logs/6_2_route.log flow/detail_route.tcl

$(ECO_STAMP)/eco: $(ECO)/6_2_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/revision/eco.tcl flow/finish.tcl scripts/eco_verdict.py $(ECO_LOAD),threads=$(THREADS))

# ECO rounds as in the base, on the revision's own sign-off configuration: each round repairs on the parasitics of the
# round before, until the electrical and slack checks pass or three rounds have run.
$(ECO)/6_final.odb: $(ECO_STAMP)/eco
	rm -rf $(ECO)/eco_round_* $(ECO)/6_3_eco_*.odb
	input=6_2_route; \
	for round in $(ECO_ROUNDS); do \
	  signoff run signoff/bte_eco.toml -D build=$(BUILD) -D layout=$$input --only parasitics,electrical,slack -j $(THREADS) \
	    --out $(ECO)/eco_round_$$round > $(ECO)/logs/6_3_eco_$$round.signoff.log 2>&1; \
	  test -s $(ECO)/eco_round_$$round/parasitics/slow_1p08V_125C.spef -a -s $(ECO)/eco_round_$$round/parasitics/fast_1p32V_m40C.spef || exit 1; \
	  if [ $$round -gt 1 ] && python3 scripts/eco_verdict.py $(ECO)/eco_round_$$round/report.json; then break; fi; \
	  ECO_INPUT=$$input ECO_OUTPUT=6_3_eco_$$round ECO_ROUND=$$round ECO_PARASITICS=$(ECO)/eco_round_$$round/parasitics \
	    $(ECO_OPENROAD) -log $(ECO)/logs/6_3_eco_$$round.log flow/revision/eco.tcl || exit 1; \
	  input=6_3_eco_$$round; \
	done; \
	echo "eco: final database from $$input"; \
	cp $(ECO)/$$input.odb $@
	$(ECO_OPENROAD) -log $(ECO)/logs/6_4_finish.log flow/finish.tcl

$(ECO)/6_final.gds: $(ECO)/6_final.odb
	@mkdir -p $(ECO)/objects
	cp $(TECH_LEF) $(ECO)/objects/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO)/objects/klayout.lyt --lef-files $(ECO)/objects/klayout_tech.lef $(CELL_LEF) $(MACRO_LEFS) \
	  --reference-dir $(ECO) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=bte -rd in_def=$(ECO)/6_final.def -rd in_files="$(GDS_INPUTS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO)/logs/6_3_gds.log
	@if grep -q "ERROR\|WARN.*[Vv]ia" $(ECO)/logs/6_3_gds.log; then rm -f $@; echo "gds: errors or via warnings in 6_3_gds.log"; exit 1; fi
