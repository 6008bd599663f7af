# synthesis with gatesyn, layout with laypnr
SYNTH_RUN := gatesyn tools/synth.tcl
LAYOUT_RUN := laypnr -threads $(FLOW_THREADS) -exit
LOGS := $(FLOW)/logs

$(eval $(call inputs_hash,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl $(BLOCK_SETTINGS)))

define run_logged
	@mkdir -p $(LOGS)
	@echo "$(1) > $(LOGS)/$(2).log"
	@start=$$(date +%s); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }; \
	    echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

$(NETLIST): $(FLOW)/hash/synth.sha
	@mkdir -p $(@D)
	$(call run_logged,$(SYNTH_RUN) $(@D) $(FUNC_SDC) $(RTL),synth)

$(AREA): $(FLOW)/hash/area.sha
	$(call run_logged,$(LAYOUT_RUN) flow/area.tcl,area)

$(FLOORPLAN): $(FLOW)/hash/floorplan.sha
	$(call run_logged,$(LAYOUT_RUN) flow/floorplan.tcl,floorplan)

$(SCAN): $(FLOW)/hash/scan.sha
	$(call run_logged,$(LAYOUT_RUN) flow/scan_swap.tcl,scan)

$(PDN): $(FLOW)/hash/pdn.sha
	$(call run_logged,$(LAYOUT_RUN) flow/pdn.tcl,pdn)

$(PLACED) $(PLACED_DEF) &: $(FLOW)/hash/place.sha
	$(call run_logged,$(LAYOUT_RUN) flow/place.tcl,place)

$(PLACE_SUMMARY): $(FLOW)/hash/report.sha
	$(call run_logged,FLOW_MODE=func $(LAYOUT_RUN) flow/report.tcl,report)
	@cat $@

$(SHIFT_SUMMARY): $(FLOW)/hash/report_shift.sha
	$(call run_logged,FLOW_MODE=shift FLOW_SDC=$(SHIFT_SDC) $(LAYOUT_RUN) flow/report.tcl,report_shift)
	@cat $@

# options of laypnr that the stages behind placement use
export FLOW_TOOL_HOOKS := tools/hooks/layout.tcl

$(CLONED) $(CLONE_TABLE) &: $(FLOW)/hash/clone.sha
	$(call run_logged,$(LAYOUT_RUN) flow/clone.tcl,clone)

$(SPARES) $(SPARE_PLAN) &: $(FLOW)/hash/spares.sha
	$(call run_logged,$(LAYOUT_RUN) flow/spares.tcl,spares)

$(CTS): $(FLOW)/hash/cts.sha
	$(call run_logged,$(LAYOUT_RUN) flow/cts.tcl,cts)

# detailed routing always runs on 8 threads
$(ROUTED) $(ROUTE_ENDS) &: $(FLOW)/hash/route.sha
	$(call run_logged,laypnr -threads 8 -exit flow/route.tcl,route)

$(LEAKAGE) $(LEAKAGE_DEF) $(ECO_ENDS) &: $(FLOW)/hash/leakage.sha
	$(call run_logged,$(LAYOUT_RUN) flow/leakage.tcl,leakage)

$(FLOW)/route/reports/leakage.rpt $(FLOW)/leakage/reports/leakage.rpt $(FLOW)/finish/reports/leakage.rpt: \
    flow/report_leakage.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@echo "report_leakage.tcl on $(LEAKAGE_DB) > $(@D)/leakage.log"
	@FLOW_CHECK_DB=$(LEAKAGE_DB) FLOW_LEAKAGE_REPORT=$@.new $(LAYOUT_RUN) -no_splash flow/report_leakage.tcl \
	    > $(@D)/leakage.log 2>&1 || { tail -20 $(@D)/leakage.log; exit 1; }
	@mv $@.new $@
	@echo "$(notdir $(LEAKAGE_DB)): $$(tail -n 1 $@)"

$(ECO) $(ECO_DEF) &: $(ECO_LIST)
	$(call run_logged,$(LAYOUT_RUN) flow/eco.tcl,eco)

$(FINAL) $(FINAL_DEF) $(FINAL_NETLIST) &: $(FLOW)/hash/finish.sha
	$(call run_logged,$(LAYOUT_RUN) flow/finish.tcl,finish)

# a constraint that names nothing is only a warning in both tools, so the
# logs are searched for SDC-002 in synthesis and for STA-0351 to STA-0366 and
# STA-0471 in layout
.PHONY: check-logs
check-logs: $(PLACE_SUMMARY) $(SHIFT_SUMMARY)
	@! grep -H 'SDC-002' $(LOGS)/synth.log
	@! grep -H -E 'STA-03(5[0-9]|6[0-9])|STA-0471' $(LOGS)/floorplan.log $(LOGS)/place.log \
	    $(LOGS)/report.log $(LOGS)/report_shift.log

# hand-off views: a timing model per corner, each in a session of its own,
# and the abstract
HANDOFF := build/handoff$(SUFFIX)/models
$(HANDOFF)/$(BLOCK)_SS.lib $(HANDOFF)/$(BLOCK)_FF.lib $(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK)_model.sdc &: \
    $(FINAL) $(FINAL_NETLIST) flow/handoff.tcl $(FUNC_SDC)
	@mkdir -p $(HANDOFF)
	grep -v set_driving_cell $(FUNC_SDC) > $(HANDOFF)/$(BLOCK)_model.sdc
	@for corner in SS FF; do \
	  echo "handoff.tcl at $$corner > $(HANDOFF)/handoff_$$corner.log"; \
	  FLOW_CORNER=$$corner FLOW_HANDOFF_DIR=$(HANDOFF) FLOW_HANDOFF_SDC=$(HANDOFF)/$(BLOCK)_model.sdc \
	      $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF)/handoff_$$corner.log 2>&1 \
	      || { tail -30 $(HANDOFF)/handoff_$$corner.log; exit 1; }; \
	done
