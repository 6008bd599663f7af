# own checks: netlist and stage table from laypnr, simulations in poppy
OWN_SEED ?= 1
OWN_TIMEOUT := 900
OWN_SIM := timeout $(OWN_TIMEOUT) poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed $(OWN_SEED)
SIM_DEFINES := $(addprefix -D ,$(RTL_DEFINES))

# The netlist and the stage table are written again on every run and do not
# depend on the database, so these checks never start a flow stage.
$(OWN_DIR)/netlist/$(BLOCK).v: FORCE
	@mkdir -p $(@D)
	@echo "write_verilog > $(@D)/netlist.log"
	@echo 'write_verilog $@' | $(LAYOUT_RUN) -no_splash -db $(CHECK_DB) /dev/stdin > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; exit 1; }
	@test -s $@

$(OWN_DIR)/stages/stages.rpt: FORCE
	@mkdir -p $(@D)
	@echo "report_stages.tcl > $(@D)/stages.log"
	@FLOW_CHECK_DB=$(CHECK_DB) FLOW_SPEF=$(CHECK_SPEF) FLOW_CLOCKS=$(CHECK_CLOCKS) FLOW_STAGE_TABLE=$@.new \
	    $(LAYOUT_RUN) -no_splash flow/report_stages.tcl > $(@D)/stages.log 2>&1 || { tail -20 $(@D)/stages.log; exit 1; }
	@mv $@.new $@

$(OWN_DIR)/stages/stages_941.rpt: FORCE
	@mkdir -p $(@D)
	@echo "report_stages.tcl at 941 ps > $(@D)/stages_941.log"
	@CORE_PERIOD=941 FLOW_CHECK_DB=$(CHECK_DB) FLOW_SPEF=$(CHECK_SPEF) FLOW_CLOCKS=$(CHECK_CLOCKS) \
	    FLOW_STAGE_TABLE=$@.new $(LAYOUT_RUN) -no_splash flow/report_stages.tcl > $(@D)/stages_941.log 2>&1 \
	    || { tail -20 $(@D)/stages_941.log; exit 1; }
	@mv $@.new $@

# a run passes with exit status 0, $(3) PASS as its last verdict and no error
# message; $(1) is the run folder with its files.f, $(2) the bench
define own_sim
	@echo "poppy sim $(2) > $(1)/sim.log"
	@$(OWN_SIM) -f $(1)/files.f $(4) --top $(2) > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.rc
	@grep -E '^$(3) ' $(1)/sim.log | grep -v FAIL || true
	@if [ "$$(cat $(1)/sim.rc)" = 0 ] && [ "$$(grep -E '^$(3) (PASS|FAIL)' $(1)/sim.log | tail -n 1)" = "$(3) PASS" ] \
	    && ! grep -qE 'FAIL|^ERROR|^FATAL' $(1)/sim.log; then \
	  echo "$(2): pass"; \
	else \
	  grep -m 5 -E 'FAIL|^ERROR|^FATAL|[Ee]rror' $(1)/sim.log; \
	  echo "$(2): FAIL (exit $$(cat $(1)/sim.rc))"; exit 1; \
	fi
endef

.PHONY: scan-shift reset-xcheck reset-xcheck-rtl reset-xcheck-netlist

scan-shift: $(CHECK_NETLIST)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift/chains.py $(CHECK_NETLIST) --json $(SCAN_DIR)/chains.json \
	    --plusargs $(SCAN_DIR)/chains.f
	python3 scripts/scan_shift/cell_models.py $(CHECK_NETLIST) $(SCAN_DIR)/cells.v
	@printf '%s\n' scripts/scan_shift/scan_shift_tb.sv $(SCAN_DIR)/cells.v $(CHECK_NETLIST) > $(SCAN_DIR)/files.f
	$(call own_sim,$(SCAN_DIR),scan_shift_tb,SCAN,-f $(SCAN_DIR)/chains.f $(SIM_DEFINES))

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	@rm -rf $(XCHECK_DIR)/rtl
	@mkdir -p $(XCHECK_DIR)/rtl
	@printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) scripts/reset_xcheck/reset_xcheck_tb.sv \
	    > $(XCHECK_DIR)/rtl/files.f
	$(call own_sim,$(XCHECK_DIR)/rtl,reset_xcheck_tb,XCHECK,-Irtl +case=$(XCHECK_CASE) $(SIM_DEFINES))

reset-xcheck-netlist: $(CHECK_NETLIST)
	@rm -rf $(XCHECK_DIR)/netlist
	@mkdir -p $(XCHECK_DIR)/netlist
	python3 scripts/scan_shift/cell_models.py $(CHECK_NETLIST) $(XCHECK_DIR)/netlist/cells.v
	@printf '%s\n' $(XCHECK_DIR)/netlist/cells.v $(CHECK_NETLIST) scripts/reset_xcheck/reset_xcheck_tb.sv \
	    > $(XCHECK_DIR)/netlist/files.f
	$(call own_sim,$(XCHECK_DIR)/netlist,reset_xcheck_tb,XCHECK,+case=$(XCHECK_CASE) $(SIM_DEFINES))
