ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/slice
FLOW := $(ROOT)/flow
# The thread count is part of the result (the routers and the resizer
# repeat exactly only at a fixed count), so a THREADS given to make for the
# checks does not reach the flow.
override THREADS := 8
SDC ?= $(ROOT)/constraints/smm_slice_func.sdc
SDC_INPUTS := $(SDC) $(wildcard $(dir $(SDC))smm_slice*.tcl)
OPENROAD := openroad -no_init -threads $(THREADS) -exit

export FLOW_HOME
export SLICE_BUILD := $(BUILD)
export SLICE_SDC := $(SDC)
export FLOW_THREADS := $(THREADS)
export QT_QPA_PLATFORM := offscreen
# nothing in the flow may hang on the locale or on Python's string hashing
export LC_ALL := C
export PYTHONHASHSEED := 0

# the platform's list with DFFHQx4 added, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS copies the SDC away from the file that it sources, so it gets a
# one-line SDC in the build folder that sources the real one in place
PERIOD := $(shell sed -nE 's/.*create_clock.*-period +([0-9.]+).*/\1/p' $(SDC) | head -1)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD)/orfs \
	NUM_CORES=$(THREADS) SDC_FILE=$(BUILD)/synth.sdc ABC_CLOCK_PERIOD_IN_PS=$(PERIOD) \
	DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/smm_slice/base

RTL := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/smm_slice.json'))['files']))"))
TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
STAGE := python3 $(FLOW)/common/stage.py --build $(BUILD) --setting "$(TOOLS)" --setting "threads $(THREADS)"

.PHONY: synth floorplan macros pdn global scan place check clean

# platform.mk and corners.mk are remade when config.mk is newer, as in a fresh
# checkout beside a kept build, after make has read and exported the old
# ones. The platform adds to the library lists that it inherits, so the ORFS
# calls that write them run without every value that the two files export,
# or each list holds its libraries two or three times.
ORFS_PRINT = env $(addprefix -u ,$(shell sed -n 's/^export \([A-Z_0-9]*\) :=.*/\1/p' \
	$(wildcard $(BUILD)/platform.mk $(BUILD)/corners.mk))) $(ORFS)

# library and cell lists as the platform resolves them for this configuration
$(BUILD)/platform.mk: config.mk
	mkdir -p $(BUILD)
	$(ORFS_PRINT) print-PLATFORM_DIR print-PLATFORM_TCL print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
		print-LIB_FILES print-TAP_CELL_NAME print-MAKE_TRACKS print-SET_RC_TCL \
		| sed -n 's/^\([A-Z_]*\): \(.*\)/export \1 := \2/p' > $@.tmp
	mv $@.tmp $@

include $(BUILD)/platform.mk
export DONT_USE_CELLS := $(DONT_USE)

synth: $(BUILD)/platform.mk
	echo "source $(SDC)" > $(BUILD)/synth.sdc
	$(STAGE) synth --outputs synth.v synth.odb \
		--inputs config.mk $(RTL) --setting "$(DONT_USE)" --setting "period $(PERIOD)" -- \
		sh -c "$(ORFS) clean_synth && $(ORFS) synth && \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v && \
		cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/synth.odb"

floorplan: synth
	$(STAGE) floorplan --after synth --outputs floorplan.odb \
		--inputs floorplan.tcl grid.tcl $(FLOW)/common/open.tcl -- \
		$(OPENROAD) floorplan.tcl

macros: floorplan
	$(STAGE) macros --after floorplan --outputs macros.odb macro_placement.tcl \
		--inputs macro_context.tcl macros.tcl grid.tcl $(FLOW)/macro_place.py $(FLOW)/common/open.tcl -- \
		sh -c "$(OPENROAD) macro_context.tcl && \
		python3 $(FLOW)/macro_place.py $(BUILD)/macro_context.json $(BUILD)/macro_placement.tcl && \
		$(OPENROAD) macros.tcl"

pdn: macros
	$(STAGE) pdn --after macros --outputs pdn.odb \
		--inputs pdn.tcl grid.tcl $(FLOW)/common/open.tcl -- \
		$(OPENROAD) pdn.tcl

global: pdn
	$(STAGE) global --after pdn --outputs global.odb \
		--inputs global.tcl $(SDC_INPUTS) $(FLOW)/common/open.tcl -- \
		$(OPENROAD) global.tcl

scan: global
	$(STAGE) scan --after global --outputs scan.odb scan_chains.txt \
		--inputs scan.tcl $(FLOW)/common/scan.tcl $(FLOW)/common/open.tcl -- \
		$(OPENROAD) scan.tcl

place: scan
	$(STAGE) place --after scan --outputs place.odb place.def smm_slice.png \
		--inputs place.tcl $(SDC_INPUTS) $(FLOW)/common/open.tcl $(FLOW)/common/mirror.tcl -- \
		$(OPENROAD) place.tcl

check: place
	python3 $(FLOW)/check_floorplan.py $(BUILD)

clean:
	rm -rf $(BUILD)

.PHONY: cts route eco final gds views

# corner libraries, extraction rules and stream settings for the stages after placement
$(BUILD)/corners.mk: config.mk
	mkdir -p $(BUILD)
	$(ORFS_PRINT) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
		print-RCX_RULES print-FILL_CELLS print-GDS_FILES print-KLAYOUT_TECH_FILE print-GDS_ALLOW_EMPTY \
		| sed -n 's/^\([A-Z_]*\): \(.*\)/export \1 := \2/p' > $@.tmp
	mv $@.tmp $@

include $(BUILD)/corners.mk

cts: place $(BUILD)/corners.mk
	$(STAGE) cts --after place --outputs cts.odb cts_timing.txt \
		--inputs cts.tcl $(SDC_INPUTS) $(FLOW)/common/open.tcl $(FLOW)/common/mirror.tcl $(FLOW)/common/corners.tcl -- \
		$(OPENROAD) cts.tcl

route: cts
	$(STAGE) route --after cts --outputs route.odb \
		--inputs route.tcl $(SDC_INPUTS) $(FLOW)/common/open.tcl $(FLOW)/common/corners.tcl $(FLOW)/common/eco.tcl -- \
		$(OPENROAD) route.tcl

# The ECO takes one round, or two in sessions of their own when the first
# leaves less than the closure margins (eco.tcl). The stage ends with the
# closure margins on its own extraction, in each mode, one corner a session
# as sign-off times it, and fails when one is missed. The first round judges
# its result in its own session, which read hold up to 1.6 ps better than
# these sessions on closure-15 (export_data[18] at FF: +6.5 ps worst in the
# round, +4.9 ps here), so a first round that the margins fail gets the
# second round too, and the margins are judged again after it.
MARGINS = MARGIN_CORNERS=$(FLOW)/common/corners.tcl MARGIN_DB=$(BUILD)/eco.odb MARGIN_SPEF=$(BUILD)/eco_after.spef \
	MARGIN_REPORT=$(BUILD)/eco_margins.txt
ECO_MARGINS = $(MARGINS) MARGIN_MODE=func MARGIN_CORNER=slow MARGIN_SDC=$(SDC) $(OPENROAD) ../common/margins.tcl && \
	$(MARGINS) MARGIN_MODE=func MARGIN_CORNER=fast MARGIN_SDC=$(SDC) $(OPENROAD) ../common/margins.tcl && \
	$(MARGINS) MARGIN_MODE=shift MARGIN_CORNER=slow MARGIN_SDC=$(dir $(SDC))smm_slice_shift.sdc $(OPENROAD) ../common/margins.tcl && \
	$(MARGINS) MARGIN_MODE=shift MARGIN_CORNER=fast MARGIN_SDC=$(dir $(SDC))smm_slice_shift.sdc $(OPENROAD) ../common/margins.tcl && \
	$(MARGINS) MARGIN_MODE=func MARGIN_CORNER=typical MARGIN_SDC=$(SDC) $(OPENROAD) ../common/margins.tcl
eco: route
	$(STAGE) eco --after route --outputs eco.odb eco_timing.txt eco_margins.txt \
		--inputs eco.tcl hold_check.tcl $(SDC_INPUTS) $(dir $(SDC))smm_slice_shift.sdc $(FLOW)/common/open.tcl \
		$(FLOW)/common/corners.tcl $(FLOW)/common/eco.tcl $(FLOW)/common/hold.tcl $(FLOW)/common/margins.tcl -- \
		sh -c "rm -f $(BUILD)/eco_margins.txt $(BUILD)/eco_margins_round1.txt $(BUILD)/eco_next.txt && \
		$(OPENROAD) eco.tcl && \
		if grep -qx 'round 2' $(BUILD)/eco_next.txt; then \
			ECO_ROUND=2 $(OPENROAD) eco.tcl && grep -qx done $(BUILD)/eco_next.txt && $(ECO_MARGINS); \
		else \
			grep -qx done $(BUILD)/eco_next.txt && { $(ECO_MARGINS) || { \
			echo 'round 1 missed a closure margin as these sessions read it: a second round follows' && \
			mv $(BUILD)/eco_margins.txt $(BUILD)/eco_margins_round1.txt && \
			ECO_ROUND=2 $(OPENROAD) eco.tcl && grep -qx done $(BUILD)/eco_next.txt && $(ECO_MARGINS); }; }; \
		fi"

final: eco
	$(STAGE) final --after eco --outputs final.odb final.def final.v \
		--inputs final.tcl $(FLOW)/common/open.tcl $(FLOW)/common/eco.tcl -- \
		$(OPENROAD) final.tcl

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with no more than a warning.
gds: final
	$(STAGE) gds --after final --outputs final.gds --inputs $(KLAYOUT_TECH_FILE) --setting "$(GDS_FILES)" -- \
		sh -c "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
			--output $(BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
			--reference-dir $(BUILD) && \
		klayout -zz -rd design_name=smm_slice -rd in_def=$(BUILD)/final.def -rd in_files='$(GDS_FILES)' \
			-rd seal_file= -rd out_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py"

# Timing views, late and early, one corner a session, from a copy of the
# constraints without set_driving_cell, and the registers' clock latency;
# the abstract comes with the slow one.
VIEW_CORNERS := slow typical fast
VIEWS := smm_slice.lef smm_slice.v \
	$(foreach corner,$(VIEW_CORNERS),smm_slice_$(corner).lib smm_slice_$(corner)_early.lib smm_slice_$(corner).spef \
	smm_slice_$(corner)_latency.tsv)

views: final
	mkdir -p $(BUILD)/views/constraints
	cp $(SDC) $(BUILD)/views/constraints/
	sed '/set_driving_cell/d' $(dir $(SDC))smm_slice_common.tcl > $(BUILD)/views/constraints/smm_slice_common.tcl
	$(STAGE) views --after final --outputs $(addprefix views/,$(VIEWS)) \
		--inputs views.tcl $(SDC_INPUTS) $(FLOW)/common/open.tcl $(FLOW)/common/corners.tcl $(FLOW)/common/views.tcl -- \
		sh -c "cp $(BUILD)/final.v $(BUILD)/views/smm_slice.v && \
		for corner in $(VIEW_CORNERS); do \
			VIEW_CORNER=\$$corner $(OPENROAD) views.tcl > $(BUILD)/logs/views_\$$corner.log 2>&1 || exit 1; \
			grep -A3 '^== ' $(BUILD)/logs/views_\$$corner.log; \
		done"
