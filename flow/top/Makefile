# smm_top: ORFS synthesis with the slice as a hardened block, then the
# project's own stages to placement. A stage runs again only when the content
# of its inputs changes.

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top
FLOW := $(ROOT)/flow
# The thread count is part of the result (the routers and the resizer
# repeat exactly only at a fixed count), so a THREADS given to make for the
# checks does not reach the flow.
override THREADS := 10
STAGE := python3 $(FLOW)/common/stage.py --build $(BUILD) --setting "threads $(THREADS)"
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# The slice's abstract and timing views are the slice flow's own once it has
# written them. Until then this flow writes them from the slice's clock tree
# database, or from the placed slice before that.
SLICE_PLACED := $(firstword $(wildcard $(ROOT)/build/slice/cts.odb) $(ROOT)/build/slice/place.odb)
ifneq ($(wildcard $(ROOT)/build/slice/views/smm_slice.lef),)
SLICE_VIEWS ?= $(ROOT)/build/slice/views
else
SLICE_VIEWS ?= $(BUILD)/slice_views
endif
SLICE_VIEW_NAMES := smm_slice.lef $(foreach corner,slow typical fast,smm_slice_$(corner).lib smm_slice_$(corner)_early.lib)
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,$(SLICE_VIEW_NAMES))
# the slice registers' clock latency, which the clock tree stage balances to
SLICE_LATENCY_NAMES := $(foreach corner,slow typical fast,smm_slice_$(corner)_latency.tsv)
SLICE_LATENCY_FILES := $(addprefix $(SLICE_VIEWS)/,$(SLICE_LATENCY_NAMES))
SLICE_CONSTRAINTS := $(addprefix $(ROOT)/constraints/,smm_slice_func.sdc smm_slice_common.tcl)

SDC := $(ROOT)/constraints/smm_top_func.sdc
CONSTRAINTS := $(addprefix $(ROOT)/constraints/,smm_top_func.sdc smm_top_shift.sdc smm_top_common.tcl)

export FLOW_HOME
export SLICE_VIEWS
export TOP_BUILD := $(BUILD)
export TOP_SDC := $(SDC)
export FLOW_THREADS := $(THREADS)
export QT_QPA_PLATFORM := offscreen
# nothing in the flow may hang on the locale or on Python's string hashing
export LC_ALL := C
export PYTHONHASHSEED := 0

# the platform's list with DFFHQx4 added, which has no scan twin; the
# platform sets the list with '=', so only the command line can change it
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS := $(DONT_USE)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD)/orfs \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/smm_top/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/smm_top/base

RTL := $(addprefix $(ROOT)/rtl/,smm_clock_gate.sv smm_reset_sync.sv smm_reset_delay.sv smm_raster_port.sv \
	smm_distributor.sv smm_spine_station.sv smm_regs.sv smm_counters.sv smm_wb_top_station.sv smm_top.sv)
TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
COMMON := $(FLOW)/common/open.tcl

.PHONY: views synth floorplan grid global place clean

# platform.mk and corners.mk are remade after make has read and exported
# the old ones (corners.mk when config.mk or this file is newer, as in a fresh
# checkout beside a kept build). The platform adds to the library lists that
# it inherits, so the ORFS calls that write them run without every value
# that the two files export, or each list holds its libraries twice.
ORFS_PRINT = env $(addprefix -u ,$(shell sed -n 's/^export \([A-Z_0-9]*\) :=.*/\1/p' \
	$(wildcard $(BUILD)/platform.mk $(BUILD)/corners.mk))) $(ORFS)

# library and cell lists as the platform resolves them for this configuration
$(shell mkdir -p $(BUILD) && $(ORFS_PRINT) print-PLATFORM_DIR print-PLATFORM_TCL print-TECH_LEF print-SC_LEF \
	print-ADDITIONAL_LEFS print-LIB_FILES print-TAP_CELL_NAME print-MAKE_TRACKS print-SET_RC_TCL 2>/dev/null \
	| sed -n 's/^\([A-Z_]*\): \(.*\)/export \1 := \2/p' > $(BUILD)/platform.mk)
include $(BUILD)/platform.mk

views:
ifeq ($(SLICE_VIEWS),$(BUILD)/slice_views)
	mkdir -p $(BUILD)/slice_views/constraints
	cp $(ROOT)/constraints/smm_slice_func.sdc $(BUILD)/slice_views/constraints/
	sed '/set_driving_cell/d' $(ROOT)/constraints/smm_slice_common.tcl > $(BUILD)/slice_views/constraints/smm_slice_common.tcl
	$(STAGE) 0_slice_views --outputs $(addprefix slice_views/,$(SLICE_VIEW_NAMES) $(SLICE_LATENCY_NAMES)) \
		--inputs slice_views.tcl $(FLOW)/common/views.tcl $(SLICE_PLACED) $(SLICE_CONSTRAINTS) --setting "$(TOOLS)" -- \
		sh -c "for corner in slow typical fast; do \
		env SLICE_PLACED=$(SLICE_PLACED) VIEW_DIR=$(BUILD)/slice_views VIEW_CORNER=\$$corner $(OPENROAD) slice_views.tcl || exit 1; \
		done"
endif
	@for view in $(SLICE_VIEW_FILES) $(SLICE_LATENCY_FILES); do \
		test -f $$view || { echo "missing slice view $$view"; exit 1; }; \
	done

synth: views
	$(STAGE) 1_synth --outputs 1_synth.v 1_synth.odb \
		--inputs config.mk read_constraints.sdc $(RTL) $(CONSTRAINTS) $(SLICE_VIEW_FILES) \
		--setting "$(DONT_USE)" --setting "$(TOOLS)" -- \
		sh -c "$(ORFS) clean_synth && $(ORFS) synth && \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
		cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb && \
		cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/1_synth_stat.txt"

floorplan: synth
	$(STAGE) 2_floorplan --after 1_synth --outputs 2_floorplan.odb \
		--inputs floorplan.tcl $(COMMON) -- \
		$(OPENROAD) floorplan.tcl

grid: floorplan
	$(STAGE) 3_grid --after 2_floorplan --outputs 3_grid.odb power_sources.toml \
		--inputs power_grid.tcl supplies.tcl $(COMMON) -- \
		$(OPENROAD) power_grid.tcl

global: grid
	$(STAGE) 4_1_global --after 3_grid --outputs 4_1_global.odb \
		--inputs global.tcl $(COMMON) $(CONSTRAINTS) -- \
		$(OPENROAD) global.tcl

place: global
	$(STAGE) 4_place --after 4_1_global --outputs 4_place.odb 4_place.v scan_chains.txt smm_top.png \
		--inputs place.tcl supplies.tcl $(FLOW)/common/scan.tcl $(FLOW)/common/mirror.tcl $(COMMON) $(CONSTRAINTS) -- \
		$(OPENROAD) place.tcl

clean:
	rm -rf $(BUILD)

.PHONY: cts route eco final gds abstract picture

# corner libraries, extraction rules and stream settings for the stages after placement
$(BUILD)/corners.mk: config.mk Makefile
	mkdir -p $(BUILD)
	$(ORFS_PRINT) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-RCX_RULES \
		print-GDS_FILES print-KLAYOUT_TECH_FILE print-GDS_ALLOW_EMPTY print-UTILS_DIR print-FILL_CELLS \
		| sed -n 's/^\([A-Z_]*\): \(.*\)/export \1 := \2/p' > $@.tmp
	mv $@.tmp $@

include $(BUILD)/corners.mk

CORNERS := corners.tcl $(FLOW)/common/corners.tcl $(FLOW)/common/hold.tcl

cts: place
	$(STAGE) 5_cts --after 4_place --outputs 5_cts.odb \
		--inputs cts.tcl supplies.tcl $(FLOW)/common/mirror.tcl $(CORNERS) $(COMMON) $(CONSTRAINTS) $(SLICE_LATENCY_FILES) -- \
		$(OPENROAD) cts.tcl

route: cts
	$(STAGE) 6_route --after 5_cts --outputs 6_route.odb \
		--inputs route.tcl supplies.tcl $(CORNERS) $(COMMON) $(FLOW)/common/eco.tcl $(CONSTRAINTS) -- \
		$(OPENROAD) route.tcl

# repairs on the routed top's own extraction, rerouting only the nets touched
# The stage ends with the closure margins on its own extraction, in each
# mode, one corner a session as sign-off times it, and fails when one is
# missed.
MARGINS = MARGIN_CORNERS=$(CURDIR)/corners.tcl MARGIN_DB=$(BUILD)/6_eco.odb MARGIN_SPEF=$(BUILD)/eco_after.spef \
	MARGIN_REPORT=$(BUILD)/reports/eco_margins.txt
eco: route
	$(STAGE) 6_eco --after 6_route --outputs 6_eco.odb reports/eco_margins.txt \
		--inputs eco.tcl supplies.tcl $(CORNERS) $(COMMON) $(FLOW)/common/eco.tcl $(FLOW)/common/hold_vt.tcl $(FLOW)/common/margins.tcl $(CONSTRAINTS) -- \
		sh -c "rm -f $(BUILD)/reports/eco_margins.txt && $(OPENROAD) eco.tcl && \
		$(MARGINS) MARGIN_MODE=func MARGIN_CORNER=slow MARGIN_SDC=$(ROOT)/constraints/smm_top_func.sdc $(OPENROAD) ../common/margins.tcl && \
		$(MARGINS) MARGIN_MODE=func MARGIN_CORNER=fast MARGIN_SDC=$(ROOT)/constraints/smm_top_func.sdc $(OPENROAD) ../common/margins.tcl && \
		$(MARGINS) MARGIN_MODE=shift MARGIN_CORNER=slow MARGIN_SDC=$(ROOT)/constraints/smm_top_shift.sdc $(OPENROAD) ../common/margins.tcl && \
		$(MARGINS) MARGIN_MODE=shift MARGIN_CORNER=fast MARGIN_SDC=$(ROOT)/constraints/smm_top_shift.sdc $(OPENROAD) ../common/margins.tcl && \
		$(MARGINS) MARGIN_MODE=func MARGIN_CORNER=typical MARGIN_SDC=$(ROOT)/constraints/smm_top_func.sdc $(OPENROAD) ../common/margins.tcl"

final: eco
	$(STAGE) 7_final --after 6_eco --outputs final.odb final.def final.v final.spef \
		--inputs final.tcl supplies.tcl $(CORNERS) $(COMMON) $(FLOW)/common/eco.tcl $(CONSTRAINTS) -- \
		$(OPENROAD) final.tcl

# The slices come from the slice's own GDS. Its SRAMs have no layout in the
# kit, so their cells stay empty.
SLICE_GDS := $(ROOT)/build/slice/final.gds

gds: final
	$(STAGE) 8_gds --after 7_final --outputs final.gds \
		--inputs $(SLICE_GDS) $(GDS_FILES) $(KLAYOUT_TECH_FILE) --setting "$(TOOLS)" -- \
		sh -c "python3 $(UTILS_DIR)/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
		--output $(BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(BUILD) && \
		env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=smm_top \
		-rd in_def=$(BUILD)/final.def -rd in_files='$(GDS_FILES) $(SLICE_GDS)' -rd seal_file= \
		-rd out_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
		-r $(UTILS_DIR)/def2stream.py"

# abstract and timing views of the top for chip integration, one corner a
# session, from the final stage's extraction
ABSTRACT_CORNERS := slow typical fast
ABSTRACT := smm_top.lef $(foreach corner,$(ABSTRACT_CORNERS),smm_top_$(corner).lib)

abstract: final
	mkdir -p $(BUILD)/abstract/constraints
	cp $(SDC) $(BUILD)/abstract/constraints/
	sed '/set_driving_cell/d' $(ROOT)/constraints/smm_top_common.tcl > $(BUILD)/abstract/constraints/smm_top_common.tcl
	$(STAGE) 9_abstract --after 7_final --outputs $(addprefix abstract/,$(ABSTRACT)) \
		--inputs abstract.tcl $(CORNERS) $(COMMON) $(CONSTRAINTS) -- \
		sh -c "for corner in $(ABSTRACT_CORNERS); do \
			VIEW_CORNER=\$$corner $(OPENROAD) abstract.tcl > $(BUILD)/logs/9_abstract_\$$corner.log 2>&1 || exit 1; \
			grep -A3 '^== ' $(BUILD)/logs/9_abstract_\$$corner.log; \
		done"

# picture of the routed top for runs/
picture: final
	$(OPENROAD) picture.tcl
