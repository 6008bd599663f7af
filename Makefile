FLOW := build/flow
RTL := rtl/dsce_pkg.sv $(filter-out rtl/dsce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/dsce_func.sdc
SHIFT_SDC := constraints/dsce_shift.sdc
THREADS := 4
PYTHON_EXE ?= python3

NETLIST := $(FLOW)/synth/dsce.v
AREA := $(FLOW)/synth/area.json
OUTLINE := flow/outline.tcl
FLOORPLAN := $(FLOW)/floorplan/dsce_floorplan.odb
SCAN := $(FLOW)/scan/dsce_scan.odb
PDN := $(FLOW)/pdn/dsce_pdn.odb
PLACED := $(FLOW)/place/dsce_placed.odb
PLACED_DEF := $(FLOW)/place/dsce_placed.def
PLACE_SUMMARY := $(FLOW)/place/reports/func/summary.rpt
SHIFT_SUMMARY := $(FLOW)/place/reports/shift/summary.rpt
PICTURE := runs/placed.png
CLONED := $(FLOW)/clone/dsce_clone.odb
CLONE_TABLE := $(FLOW)/clone/clones.rst
CTS := $(FLOW)/cts/dsce_cts.odb
ROUTED := $(FLOW)/route/dsce_routed.odb
FINAL := $(FLOW)/finish/dsce_final.odb
FINAL_DEF := $(FLOW)/finish/dsce_final.def
FINAL_NETLIST := $(FLOW)/finish/dsce_final.v
GDS := $(FLOW)/gds/dsce.gds
ROUTED_PICTURE := runs/routed.png

# own checks take the final layout once the back end writes it
OWN_DIR := build/own
CHECK_DB ?= $(firstword $(wildcard $(FLOW)/finish/*.odb) $(PLACED))
CHECK_DEF ?= $(CHECK_DB:.odb=.def)
CHECK_SPEF ?= $(wildcard $(CHECK_DB:.odb=.spef))
CHECK_CLOCKS ?= $(if $(filter $(PLACED),$(CHECK_DB)),ideal,propagated)
CHECK_NETLIST ?= $(OWN_DIR)/netlist/dsce.v
CHECK_STAGES ?= $(OWN_DIR)/stages/stages.rpt
SCAN_DIR := $(OWN_DIR)/scan_shift
XCHECK_DIR := $(OWN_DIR)/reset_xcheck
XCHECK_RTL ?= $(RTL)
XCHECK_CASE := tests/cases/small_a.mem
SIGNOFF_REPORT := build/signoff/dsce/report.json

export FLOW_DIR := $(FLOW)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_SHIFT_SDC := $(SHIFT_SDC)
export FLOW_NETLIST := $(NETLIST)
export FLOW_AREA := $(AREA)
export FLOW_OUTLINE := $(OUTLINE)

.PHONY: all synth floorplan place report picture ci-flow early outline FORCE
.PHONY: clone cts route finish gds picture-routed clones handoff
all: place

# a stage reruns only when the content of its inputs changes, because it
# depends on a file of their hashes that is rewritten only when they differ
define inputs_hash
$(FLOW)/hash/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs_hash,area,$(NETLIST) flow/area.tcl flow/settings.tcl))
$(eval $(call inputs_hash,floorplan,$(NETLIST) $(OUTLINE) flow/floorplan.tcl flow/settings.tcl))
$(eval $(call inputs_hash,scan,$(FLOORPLAN) flow/scan_swap.tcl flow/settings.tcl))
$(eval $(call inputs_hash,pdn,$(SCAN) flow/pdn.tcl flow/settings.tcl))
$(eval $(call inputs_hash,place,$(PDN) flow/place.tcl flow/scan_stitch.tcl flow/settings.tcl tools/hooks/layout.tcl $(FUNC_SDC)))
$(eval $(call inputs_hash,report,$(PLACED) flow/report.tcl flow/settings.tcl $(FUNC_SDC)))
$(eval $(call inputs_hash,report_shift,$(PLACED) flow/report.tcl flow/settings.tcl $(SHIFT_SDC)))
$(eval $(call inputs_hash,picture,$(PLACED_DEF) flow/picture.tcl))
$(eval $(call inputs_hash,clone,$(PLACED) flow/clone.tcl flow/scan_stitch.tcl flow/settings.tcl tools/hooks/layout.tcl $(FUNC_SDC)))
$(eval $(call inputs_hash,cts,$(CLONED) flow/cts.tcl flow/corners.tcl flow/settings.tcl tools/hooks/layout.tcl $(FUNC_SDC)))
$(eval $(call inputs_hash,route,$(CTS) flow/route.tcl flow/corners.tcl flow/settings.tcl tools/hooks/layout.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call inputs_hash,finish,$(ROUTED) flow/finish.tcl flow/corners.tcl flow/settings.tcl tools/hooks/layout.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call inputs_hash,gds,$(FINAL_DEF) flow/gds.py))
$(eval $(call inputs_hash,picture_routed,$(FINAL_DEF) flow/picture_routed.tcl))

include tools/flow.mk
-include $(filter-out tools/flow.mk,$(wildcard tools/*.mk))

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
report: $(PLACE_SUMMARY) $(SHIFT_SUMMARY)
picture: $(PICTURE)
clone: $(CLONED)
cts: $(CTS)
route: $(ROUTED)
finish: $(FINAL)
handoff: $(FLOW)/handoff/dsce_SS.lib $(FLOW)/handoff/dsce_FF.lib $(FLOW)/handoff/dsce.lef
gds: $(GDS)
picture-routed: $(ROUTED_PICTURE)
clones: runs/clones_table.rst

# the outline is made only where it is missing or by make outline, so that
# later netlists do not move the floorplan
$(OUTLINE): | $(AREA)
	python3 flow/floorplan.py $(AREA) $@

outline: $(AREA)
	python3 flow/floorplan.py $(AREA) $(OUTLINE)

ci-flow: $(PLACE_SUMMARY) $(SHIFT_SUMMARY) check-logs
	@echo "endpoints that no mode constrains:"
	@! LC_ALL=C comm -12 $(dir $(PLACE_SUMMARY))unconstrained.txt $(dir $(SHIFT_SUMMARY))unconstrained.txt | grep .
	python3 scripts/check_floorplan.py $(PLACED_DEF)
	python3 scripts/check_floorplan.py --self-test $(PLACED_DEF)

early: $(PLACED_DEF)
	signoff run -j $(THREADS) signoff/dsce.toml --early $(PLACED_DEF)

# the viewer stays open after a script error, hence the time limit, and the
# picture is cut to 16 colours to keep it small
$(PICTURE): $(FLOW)/hash/picture.sha
	@mkdir -p $(FLOW)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(FLOW)/place/placed.png \
	    timeout 300 openroad -no_splash -threads $(THREADS) -gui flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1
	convert $(FLOW)/place/placed.png -colors 16 $@

# the clone table is committed, so it is copied out of the build folder
runs/clones_table.rst: $(CLONE_TABLE)
	cp $< $@

# the GDS is streamed from the folder of the DEF, with the kit's cell
# layouts merged in
$(GDS): $(FLOW)/hash/gds.sha
	@mkdir -p $(@D) $(FLOW)/logs
	cd $(dir $(FINAL_DEF)) && $(PYTHON_EXE) $(CURDIR)/flow/gds.py $(notdir $(FINAL_DEF)) $(CURDIR)/$@ \
	    > $(CURDIR)/$(FLOW)/logs/gds.log 2>&1 || { tail -20 $(CURDIR)/$(FLOW)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW)/logs/gds.log

$(ROUTED_PICTURE): $(FLOW)/hash/picture_routed.sha
	@mkdir -p $(FLOW)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(FLOW)/finish/routed.png \
	    timeout 300 openroad -no_splash -threads $(THREADS) -gui flow/picture_routed.tcl > $(FLOW)/logs/picture_routed.log 2>&1
	convert $(FLOW)/finish/routed.png -colors 16 $@

# function checks of the sign-off, with the model's own tests first
.PHONY: model-tests function ci
model-tests:
	python3 -m pytest -q tests

function: model-tests
	signoff run -j 8 signoff/dsce.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: function ci-flow equivalence-placed early

# targets that the sign-off run does not measure; every check runs even
# after another has failed
.PHONY: own-checks check-targets signoff
own-checks:
	@failed=""; \
	for check in scan-shift reset-xcheck check-targets; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -z "$$failed" ]; then echo "own checks: passed"; else echo "own checks: failed:$$failed"; exit 1; fi

check-targets: $(CHECK_STAGES)
	python3 scripts/check_targets.py --def $(CHECK_DEF) --stages $(CHECK_STAGES) --outline $(OUTLINE) \
	    --area $(AREA) --latency $(SIGNOFF_REPORT) build/tb/verilator-runs/workload.log \
	    --clones runs/clones.rst $(if $(findstring /finish/,$(CHECK_DB)),--require-clones)

# the timing models and the abstract are committed in views/ without the
# writer's own header line, and the sign-off holds them to a fresh build
VIEWS := build/views
VIEW_FILES := dsce.lef dsce_SS.lib dsce_FF.lib
VIEW_NOTE := generated by make views from the final layout; do not edit

.PHONY: views
$(VIEWS)/dsce.lef: $(FLOW)/handoff/dsce.lef
	@mkdir -p $(@D)
	{ echo "# $(VIEW_NOTE)"; grep -v '^# generated-by' $<; } > $@

$(VIEWS)/%.lib: $(FLOW)/handoff/%.lib
	@mkdir -p $(@D)
	{ echo "/* $(VIEW_NOTE) */"; grep -v '^/\* generated-by' $<; } > $@

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	mkdir -p views
	cp $^ views/

signoff: finish gds picture-routed $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@status=0; \
	signoff run -j $(THREADS) signoff/dsce.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
