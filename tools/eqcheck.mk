EQCHECK_DIR := build/eqcheck$(SUFFIX)
EQCHECK_FINAL_DIR := build/eqcheck-final$(SUFFIX)
EQCHECK_BUDGET := 540
EQCHECK_TIMEOUT := 600
EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(EQCHECK_LIB_DIR)/$(SRAM_MASTER).lib
EQCHECK_TAP_CELL := TAPCELL_ASAP7_75t_R
EQCHECK_NO_LOGIC := ^(TAPCELL|FILLER|DECAP)
EQCHECK_JOB := python3 tools/eqcheck/job.py --top $(BLOCK) $(addprefix --lib ,$(EQCHECK_LIBS)) \
    --clock clk --clock cfg_clk --constant scan_en=0 --threads $(THREADS) --budget $(EQCHECK_BUDGET)

.PHONY: equivalence equivalence-synth equivalence-placed equivalence-final equivalence-final-planted
equivalence: equivalence-synth equivalence-placed

# The checker refuses inputs in its working folder and any path through a
# symbolic link, so each job runs in the real folder $(1) with its inputs in
# in/. The exit status of eqcheck is left in $(1)/exit.txt.
define eqcheck_reference
	@mkdir -p $(1)/in
	@echo "gatesyn ref > $(1)/ref.log"
	@gatesyn ref --top $(BLOCK) --threads $(THREADS) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) \
	    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL) \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(FLOW)/synth/stages $(1)/in/stages
endef

define eqcheck_job
	@$(EQCHECK_JOB) $(2) --output $(1)/job.yaml
	@echo "eqcheck --config job.yaml > $(1)/run.log"
	@status=1; start=$$(date +%s); work=$$(realpath $(1)) && cd "$$work" && \
	    { timeout $(EQCHECK_TIMEOUT) eqcheck --config job.yaml > run.log 2>&1; status=$$?; } ; \
	    grep -h 'Verdict' run.log || tail -20 run.log; \
	    echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	    echo $$status > exit.txt
endef

define eqcheck_passed
	@test "$$(cat $(1)/exit.txt)" = 0
endef

define eqcheck_run
	@rm -rf $(1)
	$(call eqcheck_reference,$(1))
	$(2)
	$(call eqcheck_job,$(1),--reference in/ref.v --netlist in/net.v --hints in/stages)
	$(call eqcheck_passed,$(1))
endef

equivalence-synth: $(NETLIST)
	$(call eqcheck_run,$(EQCHECK_DIR)/synth,cp $(NETLIST) $(EQCHECK_DIR)/synth/in/net.v)

# tap cells hold no logic and are left out of the netlist
equivalence-placed: $(PLACED)
	$(call eqcheck_run,$(EQCHECK_DIR)/placed,echo 'write_verilog -remove_cells $(EQCHECK_TAP_CELL) $(EQCHECK_DIR)/placed/in/net.v' \
	    | $(LAYOUT_RUN) -no_splash -db $(PLACED) /dev/stdin > $(EQCHECK_DIR)/placed/netlist.log 2>&1 \
	    && test -s $(EQCHECK_DIR)/placed/in/net.v)

# The final netlist is taken as the finish stage left it, and no layout stage
# is started from here. Decap cells are dropped with taps and fill, because
# the finish stage may keep them in the netlist.
#
# eqcheck cannot pair the register copies of the layout, so the proof takes
# two jobs. The first proves the RTL against single.v, the netlist with each
# copy joined to its register. The second proves that single.v acts as the
# netlist from every power-up in which the copies equal their registers.
FINAL_CHECK := $(EQCHECK_FINAL_DIR)/final
PLANTED_CHECK := $(EQCHECK_FINAL_DIR)/planted

define final_inputs
	@test -s $(FINAL_NETLIST) || { echo "no final netlist $(FINAL_NETLIST)"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)/rtl/in $(1)/copies/in
	python3 tools/eqcheck/strip_cells.py --drop '$(EQCHECK_NO_LOGIC)' $(FINAL_NETLIST) $(1)/copies/in/net.v
	$(2)
	python3 tools/eqcheck/copies.py $(1)/copies/in/net.v --single $(1)/rtl/in/net.v --hints $(1)/copies/in/copies
	cp $(1)/rtl/in/net.v $(1)/copies/in/single.v
	$(call eqcheck_reference,$(1)/rtl)
endef

equivalence-final:
	$(call final_inputs,$(FINAL_CHECK))
	$(call eqcheck_job,$(FINAL_CHECK)/rtl,--reference in/ref.v --netlist in/net.v --hints in/stages)
	$(call eqcheck_job,$(FINAL_CHECK)/copies,--golden-netlist --reference in/net.v --netlist in/single.v --hints in/copies)
	$(call eqcheck_passed,$(FINAL_CHECK)/rtl)
	$(call eqcheck_passed,$(FINAL_CHECK)/copies)

# One AND2 before an output register is made an OR2 in a copy of the final
# netlist. Only exit 1, a difference found, passes the target, since exit 2
# or a refused input says nothing about the change.
equivalence-final-planted:
	$(call final_inputs,$(PLANTED_CHECK),python3 tools/eqcheck/plant.py $(PLANTED_CHECK)/copies/in/net.v $(PLANTED_CHECK)/planted.v \
	    && mv $(PLANTED_CHECK)/planted.v $(PLANTED_CHECK)/copies/in/net.v)
	$(call eqcheck_job,$(PLANTED_CHECK)/rtl,--reference in/ref.v --netlist in/net.v --hints in/stages)
	@test "$$(cat $(PLANTED_CHECK)/rtl/exit.txt)" = 1 \
	    || { echo "planted change not found: eqcheck exit $$(cat $(PLANTED_CHECK)/rtl/exit.txt)"; exit 1; }
	@echo "planted change found"
