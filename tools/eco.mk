# release 1.2: synthesis of the patched sources, for the equivalence checks of
# the metal-only change
$(eval $(call inputs_hash,eco_synth,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl))

$(ECO_NETLIST): $(FLOW)/hash/eco_synth.sha
	@mkdir -p $(@D)
	$(call run_logged,gatesyn tools/synth.tcl $(@D) $(FUNC_SDC) $(ECO_RTL),eco_synth)

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# the metal-only change on the 1.1 final database, a probe pass and the final
# one; detailed routing of the touched nets runs on 8 threads, as the route
# stage's
$(eval $(call inputs_hash,metal_eco,$(FINAL) $(FLOW)/finish/dsce_final.spef $(METAL_ECO)/plan.tcl flow/metal_eco.tcl flow/corners.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)))

$(METAL_ECO_DB) $(METAL_ECO_DEF) $(METAL_ECO_NETLIST) &: $(FLOW)/hash/metal_eco.sha
	$(call run_logged,env FLOW_ECO_PASS=probe laypnr -threads 8 -exit flow/metal_eco.tcl,metal_eco_probe)
	$(call run_logged,env FLOW_ECO_PASS=final laypnr -threads 8 -exit flow/metal_eco.tcl,metal_eco)

# eqcheck on the 1.2 layout against the patched RTL, in the two jobs of
# equivalence-final. The spare flop that holds STATUS bit 2 takes the
# register's name in the checker's copy of the netlist, since pairs are made
# by name
ECO_EQCHECK_DIR := build/eqcheck-eco

.PHONY: equivalence-eco
equivalence-eco: EQCHECK_REF_RTL = $(ECO_RTL)
equivalence-eco: EQCHECK_STAGES = build/eco/synth/stages
equivalence-eco: $(ECO_STAMP) $(ECO_NETLIST)
	@test -s $(METAL_ECO_NETLIST) || { echo "no netlist of the metal-only change $(METAL_ECO_NETLIST)"; exit 1; }
	@rm -rf $(ECO_EQCHECK_DIR)
	@mkdir -p $(ECO_EQCHECK_DIR)/rtl/in $(ECO_EQCHECK_DIR)/copies/in
	python3 tools/eqcheck/strip_cells.py --drop '$(EQCHECK_NO_LOGIC)' $(METAL_ECO_NETLIST) $(ECO_EQCHECK_DIR)/copies/in/net.v
	python3 tools/eqcheck/rename.py $(ECO_EQCHECK_DIR)/copies/in/net.v --plan $(METAL_ECO_PLAN) --register 'u_regs.status_q[2]$$_DFF_P_'
	python3 tools/eqcheck/copies.py $(ECO_EQCHECK_DIR)/copies/in/net.v --single $(ECO_EQCHECK_DIR)/rtl/in/net.v \
	    --hints $(ECO_EQCHECK_DIR)/copies/in/copies
	cp $(ECO_EQCHECK_DIR)/rtl/in/net.v $(ECO_EQCHECK_DIR)/copies/in/single.v
	$(call eqcheck_reference,$(ECO_EQCHECK_DIR)/rtl)
	$(call eqcheck_job,$(ECO_EQCHECK_DIR)/rtl,--reference in/ref.v --netlist in/net.v --hints in/stages)
	$(call eqcheck_job,$(ECO_EQCHECK_DIR)/copies,--golden-netlist --reference in/net.v --netlist in/single.v --hints in/copies)
	$(call eqcheck_passed,$(ECO_EQCHECK_DIR)/rtl)
	$(call eqcheck_passed,$(ECO_EQCHECK_DIR)/copies)

# 1.2 hand-off views, one corner a session as for 1.1, from the view folder
# that holds the 1.2 layout as its final stage
$(ECO_HANDOFF)/dsce_SS.lib $(ECO_HANDOFF)/dsce_FF.lib $(ECO_HANDOFF)/dsce.lef $(ECO_HANDOFF)/dsce_model.sdc &: \
    $(ECO_VIEW_DIR)/finish/dsce_final.odb flow/handoff.tcl $(FUNC_SDC)
	@mkdir -p $(ECO_HANDOFF)
	grep -v set_driving_cell $(FUNC_SDC) > $(ECO_HANDOFF)/dsce_model.sdc
	@for corner in SS FF; do \
	  echo "handoff.tcl at $$corner, 1.2 > $(ECO_HANDOFF)/handoff_$$corner.log"; \
	  FLOW_DIR=$(ECO_VIEW_DIR) FLOW_CORNER=$$corner FLOW_HANDOFF_DIR=$(ECO_HANDOFF) \
	      FLOW_HANDOFF_SDC=$(ECO_HANDOFF)/dsce_model.sdc \
	      $(LAYOUT_RUN) flow/handoff.tcl > $(ECO_HANDOFF)/handoff_$$corner.log 2>&1 \
	      || { tail -30 $(ECO_HANDOFF)/handoff_$$corner.log; exit 1; }; \
	done
