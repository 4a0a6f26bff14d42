# Jejunum-SMM build targets; every result lands under build/

PYTHON ?= python3
THREADS ?= 8

# signoff rebuilds every level to GDS, runs the sign-off command at both
# levels and every own check, a few side by side, and writes the run's
# summary and stage records to build/closure (flow/closure.py)
.PHONY: signoff signoff-slice signoff-top design-figures
.PHONY: check vectors model synth-slice place-slice synth-top place-top floorplan-check scan-shift-slice scan-shift-top scan-inputs flat-timing four-state lanes clean

# the landing checks, as CI runs them
check:
	tests/check.sh

# test vectors from the reference model
vectors:
	$(PYTHON) model/gen_vectors.py

# Murphi models of the messages and the slice pipeline, outside CI
model:
	$(MAKE) -C murphi

synth-slice:
	$(MAKE) -C flow/slice synth

place-slice:
	$(MAKE) -C flow/slice place

synth-top:
	$(MAKE) -C flow/top synth

place-top:
	$(MAKE) -C flow/top place

floorplan-check: place-slice
	$(PYTHON) flow/check_floorplan.py build/slice

# scan shift through every chain of the routed slice
scan-shift-slice:
	$(MAKE) -C flow/slice final
	$(PYTHON) tests/scan_shift.py build/slice --database build/slice/final.odb --out build/checks/scan_shift_slice

# the top's chains, through each slice's four chains
scan-shift-top:
	$(MAKE) -C flow/slice final
	$(MAKE) -C flow/top final
	$(PYTHON) tests/scan_shift.py build/top --database build/top/final.odb --slice-database build/slice/final.odb \
		--out build/checks/scan_shift_top

# no control output unknown after reset, Icarus on the RTL
four-state:
	$(PYTHON) tests/four_state/run.py

# head-of-order export to retire latency at 2 and 4 quad lanes
lanes:
	$(PYTHON) tests/lanes/run.py

signoff:
	$(PYTHON) flow/closure.py

# SLVT shares, slice utilization and channel widths
design-figures:
	$(MAKE) -C flow/slice final
	$(MAKE) -C flow/top final
	$(PYTHON) tests/design_figures.py

# both levels flat in OpenSTA, each slice instance with its own parasitics
flat-timing:
	$(MAKE) -C flow/slice final
	$(MAKE) -C flow/top final
	$(PYTHON) tests/flat_timing.py

# the slice boundaries as the top's flow and sign-off read them through the
# slice's Liberty views, against flat timing of the same netlists: fails on a
# pin more than 5 ps better, or on hold more than the top flow's allowance
# better (the closure run judges the allowance alone)
.PHONY: boundary-views
boundary-views:
	$(PYTHON) tests/boundary_views.py --jobs 2

# proof of the functional-mode false path from the top's scan inputs
scan-inputs:
	$(MAKE) -C flow/slice final
	$(MAKE) -C flow/top final
	$(PYTHON) tests/scan_inputs.py

signoff-slice:
	$(MAKE) -C flow/slice views gds
	signoff run signoff/smm_slice.toml -j $(THREADS) --out build/signoff/smm_slice

signoff-top: signoff-slice
	$(MAKE) -C flow/top gds
	signoff run signoff/smm_top.toml -j $(THREADS) --out build/signoff/smm_top

clean:
	rm -rf build/check build/signoff

# Hand-off views of both levels and the flat timing report, with a manifest,
# in build/handoff. Each flow and the flat timing run only when not current.
.PHONY: handoff handoff-views
HANDOFF := build/handoff
FLAT_REPORT ?= build/flat/flat_timing.txt

handoff:
	$(MAKE) -C flow/slice views gds
	$(PYTHON) tests/slice_views.py --jobs 2
	$(MAKE) -C flow/top gds
	$(MAKE) handoff-views

FLAT_INPUTS := build/slice/final.odb build/top/final.odb \
	$(addprefix tests/,flat_timing.py flat_timing.tcl clock_skew.tcl flat_extract.tcl) \
	$(addprefix constraints/,smm_top_func.sdc smm_top_shift.sdc smm_top_common.tcl smm_slice_common.tcl)

# The flat run is a stage keyed on its inputs' content; one that fails
# writes no key, so the next hand-off runs it again.
.PHONY: flat-report
flat-report:
	$(PYTHON) flow/common/stage.py flat --build build/flat --setting "jobs 3" --inputs $(FLAT_INPUTS) \
		--outputs flat_timing.txt -- $(PYTHON) tests/flat_timing.py --jobs 3

# The top flow's platform settings exist once that flow has run. They are
# read for this step alone, so that they reach no other target.
ifeq ($(MAKECMDGOALS),handoff-views)
include build/top/platform.mk build/top/corners.mk
endif

# The views keep the setup arcs of scan_in[7:0], which the func SDC drops
# (the shift mode times them), so the model is written without that
# false path and the chip's func constraints set it again.
# The top's timing models, one corner a session, and its abstract are
# written here, each corner as a late view (read_liberty -max) and an early
# one (_early, read_liberty -min). collect.py then gathers and checks the
# views of both levels and writes the manifest only when every one is in
# place.
TOP_VIEW_CORNERS := slow typical fast
handoff-views: export FLOW_THREADS := 4
handoff-views: export LC_ALL := C
handoff-views: export TOP_BUILD := $(abspath build/top)
handoff-views: export SLICE_VIEWS := $(abspath build/slice/views)
handoff-views: export HANDOFF_TOP := $(abspath $(HANDOFF)/smm_top)
handoff-views: export MODEL_SDC := $(abspath $(HANDOFF)/work/constraints/smm_top_func.sdc)
handoff-views: flat-report
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/smm_top $(HANDOFF)/work/constraints
	sed '/^set_false_path -setup -from \[get_ports {scan_in/d' constraints/smm_top_func.sdc \
		> $(HANDOFF)/work/constraints/smm_top_func.sdc
	test $$(grep -c '^set_false_path' constraints/smm_top_func.sdc) -eq \
		$$(( $$(grep -c '^set_false_path' $(HANDOFF)/work/constraints/smm_top_func.sdc) + 1 ))
	sed '/set_driving_cell/d' constraints/smm_top_common.tcl > $(HANDOFF)/work/constraints/smm_top_common.tcl
	for corner in $(TOP_VIEW_CORNERS); do \
		log=$(abspath $(HANDOFF))/work/smm_top_$$corner.log; \
		(cd flow/handoff && VIEW_CORNER=$$corner openroad -no_init -no_splash -threads $$FLOW_THREADS -exit top_views.tcl) \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep -A3 '^== ' $$log; \
	done
	$(PYTHON) flow/handoff/collect.py --flat-report $(FLAT_REPORT)

# The top's Liberty views from the hand-off against flat timing, port by
# port, in both modes at SS, TT and FF
.PHONY: top-views
top-views:
	$(PYTHON) tests/top_views.py --jobs 2

# the slice's Liberty views against the slice's own timing, likewise
.PHONY: slice-views
slice-views:
	$(MAKE) -C flow/slice views
	$(PYTHON) tests/slice_views.py --jobs 2
