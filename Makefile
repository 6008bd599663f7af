# the block to build: dsce, the base, or a derivative such as dsce_1k, each
# with a settings file of its own. A derivative builds into folders named
# after it, such as build/flow_1k
BLOCK ?= dsce
BLOCK_SETTINGS := flow/blocks/$(BLOCK).tcl
ifeq ($(wildcard $(BLOCK_SETTINGS)),)
$(error block $(BLOCK) has no settings file $(BLOCK_SETTINGS))
endif
block_setting = $(shell sed -n 's/^set $(1) \([^{}[:space:]]*\)$$/\1/p' $(BLOCK_SETTINGS))
SUFFIX := $(BLOCK:dsce%=%)
SRAM_MASTER := $(call block_setting,sram_master)
RTL_DEFINES := $(call block_setting,rtl_defines)
export CORE_PERIOD := $(call block_setting,core_period)
export FLOW_BLOCK_SETTINGS := $(BLOCK_SETTINGS)

FLOW := build/flow$(SUFFIX)
RTL := rtl/dsce_pkg.sv $(filter-out rtl/dsce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/dsce_func.sdc
SHIFT_SDC := constraints/dsce_shift.sdc
THREADS := 4
# the layout depends on the thread count, so a block may pin its own
FLOW_THREADS := $(or $(call block_setting,flow_threads),$(THREADS))
PYTHON_EXE ?= python3

NETLIST := $(FLOW)/synth/$(BLOCK).v
AREA := $(FLOW)/synth/area.json
OUTLINE := $(call block_setting,outline_file)
PLACEMENT := $(FLOW)/floorplan/placement.tcl
FLOORPLAN := $(FLOW)/floorplan/$(BLOCK)_floorplan.odb
SCAN := $(FLOW)/scan/$(BLOCK)_scan.odb
PDN := $(FLOW)/pdn/$(BLOCK)_pdn.odb
PLACED := $(FLOW)/place/$(BLOCK)_placed.odb
PLACED_DEF := $(FLOW)/place/$(BLOCK)_placed.def
PLACE_SUMMARY := $(FLOW)/place/reports/func/summary.rpt
SHIFT_SUMMARY := $(FLOW)/place/reports/shift/summary.rpt
PICTURE := runs/placed$(SUFFIX).png
CLONED := $(FLOW)/clone/$(BLOCK)_clone.odb
CLONE_TABLE := $(FLOW)/clone/clones.rst
SPARES := $(FLOW)/spares/$(BLOCK)_spares.odb
SPARE_PLAN := $(FLOW)/spares/plan.json
CTS := $(FLOW)/cts/$(BLOCK)_cts.odb
ROUTED := $(FLOW)/route/$(BLOCK)_routed.odb
ROUTE_ENDS := $(FLOW)/route/reports/eco_ends.csv
LEAKAGE := $(FLOW)/leakage/$(BLOCK)_leakage.odb
LEAKAGE_DEF := $(FLOW)/leakage/$(BLOCK)_leakage.def
ECO_ENDS := $(FLOW)/leakage/reports/eco_ends.csv
LEAKAGE_REPORTS := $(FLOW)/route/reports/leakage.rpt $(FLOW)/leakage/reports/leakage.rpt
ECO_LIST := $(FLOW)/eco/eco_list.tsv
ECO := $(FLOW)/eco/$(BLOCK)_eco.odb
ECO_DEF := $(FLOW)/eco/$(BLOCK)_eco.def
FINAL := $(FLOW)/finish/$(BLOCK)_final.odb
FINAL_DEF := $(FLOW)/finish/$(BLOCK)_final.def
FINAL_NETLIST := $(FLOW)/finish/$(BLOCK)_final.v
GDS := $(FLOW)/gds/$(BLOCK).gds
ROUTED_PICTURE := runs/routed$(SUFFIX).png

# own checks take the final layout once the back end writes it
OWN_DIR := build/own$(SUFFIX)
CHECK_DB ?= $(firstword $(wildcard $(FLOW)/finish/*.odb) $(PLACED))
CHECK_DEF ?= $(CHECK_DB:.odb=.def)
CHECK_SPEF ?= $(wildcard $(CHECK_DB:.odb=.spef))
CHECK_CLOCKS ?= $(if $(filter $(PLACED),$(CHECK_DB)),ideal,propagated)
CHECK_NETLIST ?= $(OWN_DIR)/netlist/$(BLOCK).v
CHECK_STAGES ?= $(OWN_DIR)/stages/stages.rpt
CHECK_STAGES_941 ?= $(OWN_DIR)/stages/stages_941.rpt
SCAN_DIR := $(OWN_DIR)/scan_shift
XCHECK_DIR := $(OWN_DIR)/reset_xcheck
XCHECK_RTL ?= $(RTL)
XCHECK_CASE := tests/cases/small_a.mem
XCHECK_MODELS := $(sort $(wildcard tb/models/*.v) $(wildcard verif/models/$(SRAM_MASTER).sv))

# sign-off runs and own checks of each block. The base is signed off in both
# grades on one layout, the 1.2 GHz grade first, and its pins are held to
# those of release 1.2. A derivative is signed off at its own period, at
# which its target check also times the loop stages, and keeps the base's
# pins in edge, layer and order on its own outline. Its rows in the pending
# list carry its name, as in dsce_1k/check-pins
ifeq ($(BLOCK),dsce)
SIGNOFF_CONFIGS := signoff/dsce_1200.toml signoff/dsce.toml
BENCH_LOG := build/tb/verilator-runs/workload.log
OWN_CHECKS := scan-shift reset-xcheck check-targets check-targets-941 check-hold-buffers equivalence-final \
    check-spares check-pins
PIN_CHECK := --reference views/1.2/dsce.lef
PENDING_KEY :=
else
SIGNOFF_CONFIGS := signoff/$(BLOCK).toml
BENCH_LOG :=
OWN_CHECKS := scan-shift reset-xcheck check-targets check-hold-buffers equivalence-final check-spares check-pins
PIN_CHECK := --reference views/dsce.lef --order --macro $(BLOCK)
PENDING_KEY := $(BLOCK)/
endif
SIGNOFF_REPORT := build/signoff/$(basename $(notdir $(firstword $(SIGNOFF_CONFIGS))))/report.json

export FLOW_DIR := $(FLOW)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_SHIFT_SDC := $(SHIFT_SDC)
export FLOW_NETLIST := $(NETLIST)
export FLOW_AREA := $(AREA)
export FLOW_OUTLINE := $(OUTLINE)
export FLOW_PLACEMENT := $(PLACEMENT)

.PHONY: all synth floorplan place report picture ci-flow early outline FORCE
.PHONY: clone spares cts route leakage eco finish gds picture-routed clones handoff
all: place

# a stage reruns only when the content of its inputs changes, because it
# depends on a file of their hashes that is rewritten only when they differ
define inputs_hash
$(FLOW)/hash/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs_hash,area,$(NETLIST) flow/area.tcl flow/settings.tcl $(BLOCK_SETTINGS)))
$(eval $(call inputs_hash,placement,$(NETLIST) $(OUTLINE) flow/floorplan.py flow/settings.tcl $(BLOCK_SETTINGS)))
$(eval $(call inputs_hash,floorplan,$(NETLIST) $(OUTLINE) $(PLACEMENT) flow/floorplan.py flow/floorplan.tcl flow/settings.tcl $(BLOCK_SETTINGS)))
$(eval $(call inputs_hash,scan,$(FLOORPLAN) flow/scan_swap.tcl flow/settings.tcl $(BLOCK_SETTINGS)))
$(eval $(call inputs_hash,pdn,$(SCAN) flow/pdn.tcl flow/settings.tcl $(BLOCK_SETTINGS)))
$(eval $(call inputs_hash,place,$(PDN) flow/place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/settings.tcl $(BLOCK_SETTINGS) tools/hooks/layout.tcl $(FUNC_SDC)))
$(eval $(call inputs_hash,report,$(PLACED) flow/report.tcl flow/settings.tcl $(BLOCK_SETTINGS) $(FUNC_SDC)))
$(eval $(call inputs_hash,report_shift,$(PLACED) flow/report.tcl flow/settings.tcl $(BLOCK_SETTINGS) $(SHIFT_SDC)))
$(eval $(call inputs_hash,picture,$(PLACED_DEF) flow/picture.tcl))
$(eval $(call inputs_hash,clone,$(PLACED) flow/clone.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/settings.tcl $(BLOCK_SETTINGS) tools/hooks/layout.tcl $(FUNC_SDC)))
$(eval $(call inputs_hash,spares,$(CLONED) flow/spares.tcl flow/spares.py flow/settings.tcl $(BLOCK_SETTINGS) $(FUNC_SDC)))
$(eval $(call inputs_hash,cts,$(SPARES) flow/cts.tcl flow/sram_clocks.tcl flow/scan_reorder.tcl flow/scan_procs.tcl flow/corners.tcl flow/settings.tcl $(BLOCK_SETTINGS) tools/hooks/layout.tcl $(FUNC_SDC)))
$(eval $(call inputs_hash,route,$(CTS) flow/route.tcl flow/sram_clocks.tcl flow/corners.tcl flow/settings.tcl $(BLOCK_SETTINGS) tools/hooks/layout.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call inputs_hash,leakage,$(ROUTED) flow/leakage.tcl flow/corners.tcl flow/settings.tcl $(BLOCK_SETTINGS) tools/hooks/layout.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call inputs_hash,eco,$(LEAKAGE) $(ECO_ENDS) flow/eco.py flow/eco.tcl flow/corners.tcl flow/settings.tcl $(BLOCK_SETTINGS) tools/hooks/layout.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call inputs_hash,finish,$(ECO) flow/finish.tcl flow/corners.tcl flow/settings.tcl $(BLOCK_SETTINGS) tools/hooks/layout.tcl $(FUNC_SDC) $(SHIFT_SDC)))
$(eval $(call inputs_hash,gds,$(FINAL_DEF) flow/gds.py $(BLOCK_SETTINGS)))
$(eval $(call inputs_hash,picture_routed,$(FINAL_DEF) flow/picture_routed.tcl))

include tools/flow.mk
-include $(filter-out tools/flow.mk,$(wildcard tools/*.mk))

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
report: $(PLACE_SUMMARY) $(SHIFT_SUMMARY)
picture: $(PICTURE)
clone: $(CLONED)
spares: $(SPARES)
cts: $(CTS)
route: $(ROUTED)
leakage: $(LEAKAGE) $(LEAKAGE_REPORTS)
eco: $(ECO)
finish: $(FINAL) $(LEAKAGE_REPORTS)
gds: $(GDS)
picture-routed: $(ROUTED_PICTURE)
clones: runs/clones_table$(SUFFIX).rst

# the outline is made only where it is missing or by make outline, so that
# later netlists do not move the floorplan
$(OUTLINE): | $(AREA)
	python3 flow/floorplan.py outline $(AREA) $@

outline: $(AREA)
	python3 flow/floorplan.py outline $(AREA) $(OUTLINE)

# SRAM and pin positions for the floorplan stage
$(PLACEMENT): $(FLOW)/hash/placement.sha
	@mkdir -p $(@D)
	python3 flow/floorplan.py placement --outline $(OUTLINE) --settings flow/settings.tcl \
	    --settings $(BLOCK_SETTINGS) --netlist $(NETLIST) --top $(BLOCK) $@

ci-flow: $(PLACE_SUMMARY) $(SHIFT_SUMMARY) check-logs
	@echo "endpoints that no mode constrains:"
	@! LC_ALL=C comm -12 $(dir $(PLACE_SUMMARY))unconstrained.txt $(dir $(SHIFT_SUMMARY))unconstrained.txt | grep .
	python3 scripts/check_floorplan.py --block $(BLOCK_SETTINGS) $(PLACED_DEF)
	python3 scripts/check_floorplan.py --block $(BLOCK_SETTINGS) --self-test $(PLACED_DEF)

early: $(PLACED_DEF)
	signoff run -j $(THREADS) $(firstword $(SIGNOFF_CONFIGS)) --early $(PLACED_DEF)

# the viewer stays open after a script error, hence the time limit, and the
# picture is cut to 16 colours to keep it small
$(PICTURE): $(FLOW)/hash/picture.sha
	@mkdir -p $(FLOW)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(FLOW)/place/placed.png \
	    timeout 300 openroad -no_splash -threads $(THREADS) -gui flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1
	convert $(FLOW)/place/placed.png -colors 16 $@

# the ECO list is worked out from the ends that the route stage reports
# under its margin, and an empty list is still written
$(ECO_LIST): $(FLOW)/hash/eco.sha
	@mkdir -p $(@D)
	python3 flow/eco.py $(ECO_ENDS) $@

# leakage at TT of the routed cells and of the same cells after the swap;
# make leakage-final adds the final layout
$(FLOW)/route/reports/leakage.rpt: LEAKAGE_DB = $(ROUTED)
$(FLOW)/route/reports/leakage.rpt: $(ROUTED)
$(FLOW)/leakage/reports/leakage.rpt: LEAKAGE_DB = $(LEAKAGE)
$(FLOW)/leakage/reports/leakage.rpt: $(LEAKAGE)
$(FLOW)/finish/reports/leakage.rpt: LEAKAGE_DB = $(FINAL)
$(FLOW)/finish/reports/leakage.rpt: $(FINAL)

.PHONY: leakage-final
leakage-final: $(LEAKAGE_REPORTS) $(FLOW)/finish/reports/leakage.rpt
	@tail -n 1 $^

# the GDS is streamed from the folder of the DEF, with the kit's cell
# layouts merged in
$(GDS): $(FLOW)/hash/gds.sha
	@mkdir -p $(@D) $(FLOW)/logs
	cd $(dir $(FINAL_DEF)) && $(PYTHON_EXE) $(CURDIR)/flow/gds.py --top $(BLOCK) --macro $(SRAM_MASTER) \
	    $(notdir $(FINAL_DEF)) $(CURDIR)/$@ \
	    > $(CURDIR)/$(FLOW)/logs/gds.log 2>&1 || { tail -20 $(CURDIR)/$(FLOW)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW)/logs/gds.log

# gcells over 80% of their capacity on a global route of the placed design
CONGESTION_PICTURE := runs/congestion$(SUFFIX).png
.PHONY: picture-congestion
picture-congestion: $(CONGESTION_PICTURE)

$(CONGESTION_PICTURE): $(PLACED_DEF) flow/picture_congestion.tcl
	@mkdir -p $(FLOW)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(PLACED_DEF) FLOW_PICTURE=$(FLOW)/place/congestion.png \
	    timeout 600 openroad -no_splash -threads $(THREADS) -gui flow/picture_congestion.tcl \
	    > $(FLOW)/logs/picture_congestion.log 2>&1
	convert $(FLOW)/place/congestion.png -resize 60% -colors 32 -set comment "generated by make picture-congestion" $@

$(ROUTED_PICTURE): $(FLOW)/hash/picture_routed.sha
	@mkdir -p $(FLOW)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(FLOW)/finish/routed.png \
	    timeout 300 openroad -no_splash -threads $(THREADS) -gui flow/picture_routed.tcl > $(FLOW)/logs/picture_routed.log 2>&1
	convert $(FLOW)/finish/routed.png -colors 16 $@

# function checks of the sign-off, with the model's own tests first, for the
# block and for its derivative dsce_1k
.PHONY: model-tests function ci
model-tests:
	python3 -m pytest -q tests

# The derivative's run takes 4 jobs: at 8 one clean-clone run stopped when
# a bench script of the mutation check could not start ("Text file busy"),
# which a script still held open by another job's process gives
function: model-tests
	signoff run -j 8 signoff/dsce_1200.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	signoff run -j 4 signoff/dsce_1k.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_1k

ci: function ci-flow equivalence-placed early

# proofs that the retimed units keep the ports of release 1.2, outside CI;
# UNITS picks the units and UNIT_REV takes them from a revision instead of
# the work tree (verif/units/README.rst)
UNITS ?= pattern midpoint color_convert mode_select rate_control bp transform
UNIT_REV ?=
.PHONY: unit-proofs unit-proofs-planted
unit-proofs:
	@mkdir -p build/units
	@failed=""; \
	for unit in $(UNITS); do \
	  verif/units/prove.sh $$unit $(UNIT_REV) || failed="$$failed $$unit"; \
	done; \
	if [ -z "$$failed" ]; then echo "unit proofs: passed"; else echo "unit proofs: failed:$$failed"; exit 1; fi

# the proofs must fail on a colour conversion whose blue input lost its
# lowest bit, in a copy under build/
unit-proofs-planted:
	@mkdir -p build/units
	@UNIT_PLANT='s/pix_data_s00\[9:0\]/{pix_data_s00[9:1], 1'"'"'b0}/' \
	    verif/units/prove.sh color_convert $(UNIT_REV) > build/units/planted.log; \
	status=$$?; cat build/units/planted.log; \
	test $$status != 0 && grep -q 'color_convert bmc: FAIL' build/units/planted.log
	@echo "unit proofs: the planted change was found"

# proofs of the gated units of release 2.1 against release 2.0, outside CI,
# up to UNIT_JOBS units side by side with one solver each
UNITS_21 ?= packer_r20 regs_r20 input_r20 block_former_r20 recon_r20 bp_r20 transform_r20
UNIT_JOBS ?= 4
.PHONY: unit-proofs-2.1 unit-proofs-planted-2.1
unit-proofs-2.1:
	@mkdir -p build/units
	@for unit in $(UNITS_21); do rm -f build/units/$$unit.log build/units/$$unit.status; done
	@printf '%s\n' $(UNITS_21) | xargs -P $(UNIT_JOBS) -I UNIT sh -c \
	    'verif/units/prove.sh UNIT $(UNIT_REV) > build/units/UNIT.log 2>&1; echo $$? > build/units/UNIT.status'
	@failed=""; \
	for unit in $(UNITS_21); do \
	  cat build/units/$$unit.log; \
	  [ "$$(cat build/units/$$unit.status 2>/dev/null)" = 0 ] || failed="$$failed $$unit"; \
	done; \
	if [ -z "$$failed" ]; then echo "unit proofs 2.1: passed"; else echo "unit proofs 2.1: failed:$$failed"; exit 1; fi

# the proofs must fail on a status register whose gate misses the cycles of
# a skipped slice, and on a raw line buffer whose macro clock misses the
# cycles of a write, each in a copy under build/
unit-proofs-planted-2.1:
	@mkdir -p build/units
	@UNIT_PLANT='s/block_coded | status_write | slice_skipped/block_coded | status_write/' \
	    verif/units/prove.sh regs_r20 $(UNIT_REV) > build/units/planted_regs.log; \
	status=$$?; cat build/units/planted_regs.log; \
	test $$status != 0 && grep -q 'regs_r20 bmc: FAIL' build/units/planted_regs.log
	@UNIT_PLANT='s/\.enable      (chip_enable)/.enable      (chip_enable \& ~we)/' UNIT_PLANT_FILE=dsce_sram_256x64.sv \
	    verif/units/prove.sh block_former_r20 $(UNIT_REV) > build/units/planted_block_former.log; \
	status=$$?; cat build/units/planted_block_former.log; \
	test $$status != 0 && grep -q 'block_former_r20 bmc: FAIL' build/units/planted_block_former.log
	@echo "unit proofs 2.1: both planted changes were found"

# proofs of the units that the derivative dsce_1k changes, built with
# DSCE_1K, against release 2.1, outside CI, up to UNIT_JOBS units side by side
UNITS_30 ?= input_r21 regs_r21 block_former_r21 recon_r21
.PHONY: unit-proofs-3.0 unit-proofs-planted-3.0
unit-proofs-3.0:
	@mkdir -p build/units
	@for unit in $(UNITS_30); do rm -f build/units/$$unit.log build/units/$$unit.status; done
	@printf '%s\n' $(UNITS_30) | xargs -P $(UNIT_JOBS) -I UNIT sh -c \
	    'verif/units/prove.sh UNIT $(UNIT_REV) > build/units/UNIT.log 2>&1; echo $$? > build/units/UNIT.status'
	@failed=""; \
	for unit in $(UNITS_30); do \
	  cat build/units/$$unit.log; \
	  [ "$$(cat build/units/$$unit.status 2>/dev/null)" = 0 ] || failed="$$failed $$unit"; \
	done; \
	if [ -z "$$failed" ]; then echo "unit proofs 3.0: passed"; else echo "unit proofs 3.0: failed:$$failed"; exit 1; fi

# the proofs must fail on a width check that lets a slice of 129 blocks
# (1,032 pixels) through, and on a line buffer whose macro address drops
# bit 6, each in a copy under build/
unit-proofs-planted-3.0:
	@mkdir -p build/units
	@UNIT_PLANT='s/>= 9'"'"'(dsce_pkg::LINE_WORDS)/>= 9'"'"'(dsce_pkg::LINE_WORDS + 1)/' \
	    verif/units/prove.sh input_r21 $(UNIT_REV) > build/units/planted_input.log; \
	status=$$?; cat build/units/planted_input.log; \
	test $$status != 0 && grep -q 'input_r21 wide_bmc: FAIL' build/units/planted_input.log
	@UNIT_PLANT='s/\.addr_in (addr\[[^]]*\])/.addr_in ({1'"'"'b0, addr[5:0]})/' UNIT_PLANT_FILE=dsce_sram_256x64.sv \
	    verif/units/prove.sh block_former_r21 $(UNIT_REV) > build/units/planted_block_former_r21.log; \
	status=$$?; cat build/units/planted_block_former_r21.log; \
	test $$status != 0 && grep -q 'block_former_r21 bmc: FAIL' build/units/planted_block_former_r21.log
	@echo "unit proofs 3.0: both planted changes were found"

# targets that the sign-off run does not measure; every check runs even
# after another has failed. A check that fails while signoff/pending lists
# it under its own name stays open, and a listed check that passes fails,
# so that its row is removed
PENDING := signoff/pending
.PHONY: own-checks check-targets check-targets-941 check-hold-buffers signoff
own-checks:
	@failed=""; open=""; \
	for check in $(OWN_CHECKS); do \
	  listed=$$(test -f $(PENDING) && awk -v key=$(PENDING_KEY)$$check '$$1 == key' $(PENDING)); \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ -n "$$listed" ]; then echo "$$check passed but stands in $(PENDING)"; failed="$$failed $$check"; fi; \
	  elif [ -n "$$listed" ]; then open="$$open $$check"; \
	  else failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "own checks: open in $(PENDING):$$open"; fi; \
	if [ -z "$$failed" ]; then echo "own checks: passed"; else echo "own checks: failed:$$failed"; exit 1; fi

check-targets: $(CHECK_STAGES)
	python3 scripts/check_targets.py --def $(CHECK_DEF) --stages $(CHECK_STAGES) --outline $(OUTLINE) \
	    --area $(AREA) --latency $(SIGNOFF_REPORT) $(BENCH_LOG) \
	    --clones runs/clones.rst $(if $(findstring /finish/,$(CHECK_DB)),--require-clones)

# the same targets with the loop stages judged at the period of the
# 1.0625 GHz grade, which is sold from the same layout
check-targets-941: $(CHECK_STAGES_941)
	python3 scripts/check_targets.py --def $(CHECK_DEF) --stages $(CHECK_STAGES_941) --outline $(OUTLINE) \
	    --area $(AREA) --latency $(SIGNOFF_REPORT) $(BENCH_LOG) \
	    --clones runs/clones.rst $(if $(findstring /finish/,$(CHECK_DB)),--require-clones)

# hold buffers of the final layout against the targets of release 2.1, the
# counts of release 1.2. No other limit is set for a derivative, which holds
# the same logic and as many SRAM inputs, so it is held to the same counts
HOLD_LIMITS := all=877 sram=84
check-hold-buffers: $(CHECK_DB) $(CHECK_SPEF) flow/report_hold.tcl scripts/hold_buffers.py
	@mkdir -p $(OWN_DIR)/hold
	@echo "report_hold.tcl > $(OWN_DIR)/hold/hold.log"
	@FLOW_CHECK_DB=$(CHECK_DB) FLOW_SPEF=$(CHECK_SPEF) FLOW_HOLD_TABLE=$(OWN_DIR)/hold/hold.tsv \
	    $(LAYOUT_RUN) flow/report_hold.tcl > $(OWN_DIR)/hold/hold.log 2>&1 || { tail -20 $(OWN_DIR)/hold/hold.log; exit 1; }
	python3 scripts/hold_buffers.py $(OWN_DIR)/hold/hold.tsv --label "the layout under check" \
	    $(addprefix --limit ,$(HOLD_LIMITS))

# the pins of the abstract: the base's are those that the chip floorplan of
# release 1.2 placed, and a derivative's follow the base's in order
.PHONY: check-pins check-pins-selftest
check-pins: $(HANDOFF)/$(BLOCK).lef $(if $(filter --order,$(PIN_CHECK)),check-pins-selftest)
	python3 scripts/check_pins.py $(PIN_CHECK) $<

# the order check passes pins in the base's order on another outline and
# fails two pins swapped on the west edge
check-pins-selftest:
	@mkdir -p $(REPORTS)
	python3 scripts/check_pins.py --order --macro dsce_1k --reference tests/cases/pins/reference.lef \
	    tests/cases/pins/good.lef
	@! python3 scripts/check_pins.py --order --macro dsce_1k --reference tests/cases/pins/reference.lef \
	    tests/cases/pins/swapped.lef > $(REPORTS)/pins_swapped.log
	@grep -H 'west edge, place 0: pix_data\[1\], reference pix_data\[0\]' $(REPORTS)/pins_swapped.log

# the timing models and the abstract are committed in views/ without the
# writer's own header line, and the sign-off holds them to a fresh build
VIEWS := build/views$(SUFFIX)
VIEW_FILES := $(BLOCK).lef $(BLOCK)_SS.lib $(BLOCK)_FF.lib
VIEW_NOTE := generated by make views from the final layout; do not edit
COMMITTED_VIEWS := views$(if $(SUFFIX),/$(BLOCK))

.PHONY: views
$(VIEWS)/$(BLOCK).lef: $(HANDOFF)/$(BLOCK).lef
	@mkdir -p $(@D)
	{ echo "# $(VIEW_NOTE)"; grep -v '^# generated-by' $<; } > $@

$(VIEWS)/%.lib: $(HANDOFF)/%.lib
	@mkdir -p $(@D)
	{ echo "/* $(VIEW_NOTE) */"; grep -v '^/\* generated-by' $<; } > $@

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# the 1.0625 GHz grade reads design.json with the core clock at 941 ps
GRADE_941_DESIGN := build/grade_941/design.json
$(GRADE_941_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json --clock clk --period-ns 0.941 $@

# the layouts are built and signed off one block at a time, the base first.
# Each block's own checks follow its first sign-off run, whose latency figure
# they read, and a failure does not stop the runs behind it.
# SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_BLOCKS := dsce dsce_1k
SIGNOFF_INPUTS := $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(if $(filter dsce,$(BLOCK)),$(GRADE_941_DESIGN))
.PHONY: signoff-block
signoff:
	@status=0; \
	for block in $(SIGNOFF_BLOCKS); do \
	  $(MAKE) --no-print-directory BLOCK=$$block signoff-block || status=1; \
	done; \
	exit $$status

signoff-block: finish gds picture-routed $(SIGNOFF_INPUTS)
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(firstword $(SIGNOFF_CONFIGS)) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for config in $(wordlist 2,$(words $(SIGNOFF_CONFIGS)),$(SIGNOFF_CONFIGS)); do \
	  signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $$config || status=1; \
	done; \
	exit $$status

# reports of the final layout: stage timing, each corner in a session of its
# own, and the register copies at SS beside the clone stage's placed figures.
# Both tables are committed, so they are copied out of the build folder
REPORTS := build/reports$(SUFFIX)
REPORT_DB ?= $(FINAL)
REPORT_SPEF ?= $(REPORT_DB:.odb=.spef)
REPORT_ENV = FLOW_CHECK_DB=$(REPORT_DB) FLOW_SPEF=$(REPORT_SPEF) FLOW_CLOCKS=propagated
BENCH_SOURCES ?= $(SIGNOFF_REPORT) build/tb/verilator-runs/workload.log

.PHONY: stage-timing
$(REPORTS)/stages_SS.rpt $(REPORTS)/stages_FF.rpt: $(REPORTS)/stages_%.rpt: $(REPORT_DB) FORCE
	@mkdir -p $(@D)
	@echo "report_stages.tcl at $* > $(@D)/stages_$*.log"
	@$(REPORT_ENV) FLOW_CORNER=$* FLOW_STAGE_TABLE=$@.new $(LAYOUT_RUN) -no_splash flow/report_stages.tcl \
	    > $(@D)/stages_$*.log 2>&1 || { tail -20 $(@D)/stages_$*.log; exit 1; }
	@mv $@.new $@

$(REPORTS)/stage_timing.rst: $(REPORTS)/stages_SS.rpt $(REPORTS)/stages_FF.rpt
	python3 scripts/stage_timing.py --setup $(REPORTS)/stages_SS.rpt --hold $(REPORTS)/stages_FF.rpt \
	    --bench $(BENCH_SOURCES) --output $@

stage-timing: $(REPORTS)/stage_timing.rst
	cp $< runs/stage_timing$(SUFFIX).rst

# worst setup of each class of path at SS, on the final layout unless
# REPORT_DB names another database
.PHONY: path-classes
path-classes: $(REPORT_DB) FORCE
	@mkdir -p $(REPORTS)
	@echo "report_classes.tcl > $(REPORTS)/classes.log"
	@$(REPORT_ENV) FLOW_CORNER=SS FLOW_CLASS_TABLE=$(REPORTS)/classes_SS.rpt $(LAYOUT_RUN) -no_splash \
	    flow/report_classes.tcl > $(REPORTS)/classes.log 2>&1 || { tail -20 $(REPORTS)/classes.log; exit 1; }
	@cat $(REPORTS)/classes_SS.rpt

$(REPORTS)/clones_final.tsv: $(REPORT_DB) FORCE
	@mkdir -p $(@D)
	@echo "report_clones.tcl > $(@D)/clones_final.log"
	@$(REPORT_ENV) FLOW_CORNER=SS FLOW_CLONE_REPORT=$@.new $(LAYOUT_RUN) -no_splash flow/report_clones.tcl \
	    > $(@D)/clones_final.log 2>&1 || { tail -20 $(@D)/clones_final.log; exit 1; }
	@mv $@.new $@

$(REPORTS)/clones_table.rst: $(CLONE_TABLE) $(REPORTS)/clones_final.tsv
	python3 scripts/clones_table.py --placed $(CLONE_TABLE) --final $(REPORTS)/clones_final.tsv --output $@

runs/clones_table$(SUFFIX).rst: $(REPORTS)/clones_table.rst
	cp $< $@

# hand-off package: views, constraints, parasitics, reports and notes in one
# folder with a manifest of their hashes. The model timing table compares
# each timing model with the flat layout at its corner, one session each
PACKAGE := build/handoff/$(BLOCK)
MODEL_COMPARE := build/handoff$(SUFFIX)/compare
FINAL_SPEF := $(FINAL_DEF:.def=.spef)
PACKAGE_NOTES := runs/stage_timing$(SUFFIX).rst runs/clones_table$(SUFFIX).rst runs/spare_groups$(SUFFIX).rst \
    doc/integration.rst
MODEL_SESSION := MODEL_TOP=$(BLOCK) MODEL_SRAM=$(SRAM_MASTER) timeout 900 openroad -no_splash -threads $(THREADS) \
    -exit scripts/model_timing.tcl

$(MODEL_COMPARE)/wrapper.v: $(FINAL_NETLIST) scripts/model_timing.py
	@mkdir -p $(@D)
	python3 scripts/model_timing.py wrapper $< $@ --top $(BLOCK)

$(MODEL_COMPARE)/layout_%.txt: $(FINAL) $(FINAL_NETLIST) $(HANDOFF)/$(BLOCK)_model.sdc scripts/model_timing.tcl
	@mkdir -p $(@D)
	@echo "model_timing.tcl, layout at $* > $(@D)/layout_$*.log"
	@MODEL_CORNER=$* MODEL_VIEW=layout MODEL_NETLIST=$(FINAL_NETLIST) MODEL_SPEF=$(FINAL_SPEF) \
	    MODEL_SDC=$(HANDOFF)/$(BLOCK)_model.sdc MODEL_OUT=$@.new $(MODEL_SESSION) > $(@D)/layout_$*.log 2>&1 \
	    || { tail -20 $(@D)/layout_$*.log; exit 1; }
	@mv $@.new $@

$(MODEL_COMPARE)/model_%.txt: $(HANDOFF)/$(BLOCK)_%.lib $(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK)_model.sdc \
    $(MODEL_COMPARE)/wrapper.v scripts/model_timing.tcl
	@mkdir -p $(@D)
	@echo "model_timing.tcl, model at $* > $(@D)/model_$*.log"
	@MODEL_CORNER=$* MODEL_VIEW=model MODEL_LIBERTY=$< MODEL_LEF=$(HANDOFF)/$(BLOCK).lef \
	    MODEL_WRAPPER=$(MODEL_COMPARE)/wrapper.v MODEL_SDC=$(HANDOFF)/$(BLOCK)_model.sdc MODEL_OUT=$@.new \
	    $(MODEL_SESSION) > $(@D)/model_$*.log 2>&1 || { tail -20 $(@D)/model_$*.log; exit 1; }
	@mv $@.new $@

$(MODEL_COMPARE)/model_timing.rst: $(foreach corner,SS FF,$(MODEL_COMPARE)/layout_$(corner).txt \
    $(MODEL_COMPARE)/model_$(corner).txt) scripts/model_timing.py scripts/handoff_manifest.py
	python3 scripts/model_timing.py table $(MODEL_COMPARE) --layout $(FINAL_DEF) --output $@ \
	    --doc doc/integration.rst $(if $(SUFFIX),--doc-block $(BLOCK))

# the packages of both blocks, each in a folder made afresh, so that a file
# left from an earlier package never reaches the manifest
.PHONY: handoff-block
handoff:
	@for block in $(SIGNOFF_BLOCKS); do \
	  $(MAKE) --no-print-directory BLOCK=$$block handoff-block || exit 1; \
	done

handoff-block: $(HANDOFF)/$(BLOCK)_SS.lib $(HANDOFF)/$(BLOCK)_FF.lib $(HANDOFF)/$(BLOCK).lef $(MODEL_COMPARE)/model_timing.rst \
    $(FINAL_NETLIST) $(GDS) stage-timing clones check-spares
	rm -rf $(PACKAGE)
	mkdir -p $(PACKAGE)
	cp $(HANDOFF)/$(BLOCK)_SS.lib $(HANDOFF)/$(BLOCK)_FF.lib $(HANDOFF)/$(BLOCK).lef $(GDS) $(PACKAGE)/
	cp $(FINAL_NETLIST) $(PACKAGE)/$(BLOCK).v
	cp $(FINAL_SPEF) $(PACKAGE)/$(BLOCK).spef
	cp $(FUNC_SDC) $(SHIFT_SDC) $(PACKAGE)/
	cp $(PACKAGE_NOTES) $(MODEL_COMPARE)/model_timing.rst $(PACKAGE)/
	python3 scripts/handoff_manifest.py $(PACKAGE)

# placement coloured by unit, with a table of each unit's centroid and extent
UNIT_PICTURE := build/pictures
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
.PHONY: picture-units
picture-units: runs/units.png

runs/units.png: $(FINAL_DEF) flow/picture_units.py
	@mkdir -p $(UNIT_PICTURE)
	python3 flow/picture_units.py $(FINAL_DEF) --picture $(UNIT_PICTURE)/units.mvg --table $(UNIT_PICTURE)/units.rst \
	    $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
	    fakeram_256x64,--lef $(PLATFORM_LEF)/$(lef).lef)
	convert mvg:$(UNIT_PICTURE)/units.mvg -colors 16 -set comment "generated by make picture-units" $@

# hold buffers by what they delay, timed on the final wires in both modes,
# with their power from the last whole sign-off run
HOLD_DIR := build/reports/hold
HOLD_POWER ?= build/signoff/dsce_1200/power/instances.tsv
.PHONY: hold-buffers
hold-buffers: runs/hold_buffers.rst

runs/hold_buffers.rst: $(FINAL) $(FINAL_SPEF) $(HOLD_POWER) flow/report_hold.tcl scripts/hold_buffers.py
	@mkdir -p $(HOLD_DIR)
	@echo "report_hold.tcl > $(HOLD_DIR)/hold.log"
	@FLOW_CHECK_DB=$(FINAL) FLOW_SPEF=$(FINAL_SPEF) FLOW_HOLD_TABLE=$(HOLD_DIR)/hold.tsv \
	    $(LAYOUT_RUN) flow/report_hold.tcl > $(HOLD_DIR)/hold.log 2>&1 || { tail -20 $(HOLD_DIR)/hold.log; exit 1; }
	python3 scripts/hold_buffers.py $(HOLD_DIR)/hold.tsv --power $(HOLD_POWER) \
	    --label "the final layout" --generator "make hold-buffers" > $@.new
	mv $@.new $@

# scan_en as a data input of shift mode, one corner a session
.PHONY: scan-enable
scan-enable: $(foreach corner,SS FF,$(REPORTS)/scan_enable_$(corner).txt)

$(REPORTS)/scan_enable_%.txt: $(FINAL) $(FINAL_SPEF) flow/report_scan_enable.tcl flow/report_corner.tcl $(SHIFT_SDC)
	@mkdir -p $(@D)
	@echo "report_scan_enable.tcl at $* > $(@D)/scan_enable_$*.log"
	@FLOW_CORNER=$* FLOW_CHECK_DB=$(FINAL) FLOW_SPEF=$(FINAL_SPEF) FLOW_SDC=$(SHIFT_SDC) FLOW_CLOCKS=propagated \
	    FLOW_SCAN_ENABLE_TABLE=$@ $(LAYOUT_RUN) flow/report_scan_enable.tcl > $(@D)/scan_enable_$*.log 2>&1 \
	    || { tail -20 $(@D)/scan_enable_$*.log; exit 1; }
	@cat $@

# cells of the final layout by origin, against the synthesized netlist. An
# instance name that no class takes stops the table, as the small case shows
CELLS_DIR := build/cells
CELL_LEFS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
CELL_GROWTH := python3 scripts/cell_growth.py $(addprefix --lef ,$(CELL_LEFS))
.PHONY: cell-growth cell-growth-selftest
cell-growth: cell-growth-selftest runs/cell_growth.rst

runs/cell_growth.rst: $(FINAL_DEF) $(NETLIST) scripts/cell_growth.py
	$(CELL_GROWTH) --def $(FINAL_DEF) --netlist $(NETLIST) --output $@

cell-growth-selftest:
	@mkdir -p $(CELLS_DIR)
	@! $(CELL_GROWTH) --def tests/cases/cell_growth/unknown.def --netlist tests/cases/cell_growth/small.v \
	    > $(CELLS_DIR)/unknown.log 2>&1
	@grep -H 'unclassified instances: 1, such as opt_buffer_3' $(CELLS_DIR)/unknown.log

# congestion of the placed design before and after the spare cells, from a
# global route of the clone and spares stages' databases, beside the route
# stage's own first global route
CONGESTION_LOGS ?= placed=$(REPORTS)/congestion_clone.log placed+spares=$(REPORTS)/congestion_spares.log \
    route=$(LOGS)/route.log
.PHONY: congestion
$(REPORTS)/congestion_clone.log: $(CLONED)
$(REPORTS)/congestion_spares.log: $(SPARES)
$(REPORTS)/congestion_%.log: flow/report_congestion.tcl
	@mkdir -p $(@D)
	FLOW_STAGE=$* FLOW_STAGE_BASE=$(BLOCK)_$* FLOW_CONGESTION_REPORT=$(REPORTS)/congestion_$*.rpt \
	    $(LAYOUT_RUN) flow/report_congestion.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

congestion: $(REPORTS)/congestion_clone.log $(REPORTS)/congestion_spares.log $(ROUTED)
	python3 scripts/congestion_table.py $(addprefix --log ,$(CONGESTION_LOGS)) --output $(REPORTS)/congestion.rst
	@cat $(REPORTS)/congestion.rst

# spare groups of the final layout: contents, ties, open outputs, reach and
# the leaf behind each spare flop's clock buffer, with the table of groups
# that the hand-off carries
SPARE_SUMMARY ?= runs/spare_groups$(SUFFIX).rst
.PHONY: check-spares
check-spares: $(FINAL_DEF) scripts/check_spares.py scripts/spare_plan.toml
	@mkdir -p $(REPORTS)
	python3 scripts/check_spares.py --def $(CHECK_DEF) --summary $(REPORTS)/spare_groups.rst.new
	@mv $(REPORTS)/spare_groups.rst.new $(SPARE_SUMMARY)

# power of the spare cells, from the last whole sign-off run
.PHONY: spare-power
spare-power:
	python3 scripts/spare_leakage.py build/signoff/dsce_1200/power/instances.tsv --output runs/spare_power.rst

# spare groups over the rows, each with its 20 um reach
.PHONY: picture-spares
picture-spares: runs/spares.png

runs/spares.png: $(FINAL_DEF) flow/picture_spares.py
	@mkdir -p $(UNIT_PICTURE)
	python3 flow/picture_spares.py $(FINAL_DEF) --picture $(UNIT_PICTURE)/spares.mvg
	convert mvg:$(UNIT_PICTURE)/spares.mvg -colors 16 -set comment "generated by make picture-spares" $@

# workload power of whole sign-off runs by class, with the registers on the
# free-running clock and the SRAM accesses per block. The registers' clock-pin
# part comes from an OpenROAD session of each run's own, kept in POWER_WORK.
# power-record rewrites the tables of POWER_RECORD below its marker line and
# keeps the text above it. A bad input stops the table, as the small cases of
# tests/test_power_report.py show
POWER_RUNS ?= build/signoff/dsce_1200 build/signoff/dsce
POWER_WORK := $(REPORTS)/power
POWER_RECORD ?= runs/power_baseline.rst
POWER_THREADS := $(shell t=$(THREADS); [ $$t -gt 2 ] && t=2; echo $$t)
POWER_REPORT = python3 scripts/power_report.py $(POWER_RUNS) --work $(POWER_WORK) --threads $(POWER_THREADS)
.PHONY: power-report power-record
power-report:
	@mkdir -p $(POWER_WORK)
	$(POWER_REPORT) --generator "make power-report" --output $(REPORTS)/power.rst
	@echo "wrote $(REPORTS)/power.rst"

power-record:
	@mkdir -p $(POWER_WORK)
	$(POWER_REPORT) --generator "make power-record" --output $(REPORTS)/power.rst --record $(POWER_RECORD)
	@echo "wrote $(REPORTS)/power.rst and the tables of $(POWER_RECORD)"
