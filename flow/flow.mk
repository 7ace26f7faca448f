# ============================================================================
# flow.mk : synthesis, floorplan and placement of both levels
# ============================================================================

# Threads of one openroad run (yosys and abc run on one). At most two
# openroad stages can run side by side under make -j, one of each level,
# so the flow never takes more than twice this, six threads.
FLOW_THREADS ?= 3

FLOW_RTL    := $(wildcard rtl/*.v)
FLOW_COMMON := flow/lib/platform.tcl flow/lib/common.tcl

# $(call flow_step,LEVEL,STEP,COMMAND) runs a tool for one level, keeps its
# console output and its run time in seconds, and prints the end of the
# output when the tool fails
flow_step     = start=$$(date +%s); LEVEL=$(1) OUT=build/$(1) $(3) > build/$(1)/logs/$(2).console 2>&1 \
                  || { tail -20 build/$(1)/logs/$(2).console; exit 1; }; \
                echo $$(( $$(date +%s) - start )) > build/$(1)/reports/$(2).seconds
flow_yosys    = $(call flow_step,$(1),$(2),env TMPDIR=/tmp yosys -q -l build/$(1)/logs/$(2).log -c $(3))
flow_openroad = $(call flow_step,$(1),$(2),openroad -no_init -threads $(FLOW_THREADS) \
                  -log build/$(1)/logs/$(2).log -exit $(3))

# A stage reruns when the content of its inputs changes, never for a date.
# Each stamp holds the hashes of the stage's inputs, and any setting given
# as $(1), and is rewritten only when they differ.
define flow_stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@sha256sum $(filter-out flow-force,$^) > $@.new
	$(if $(1),@echo "$(1)" >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Timing-driven global placement took 26 of the first slice's 37 minutes
# to global placement. CI's checks do not depend on it, so CI places the
# slice without it; the stamp then sends the next place-slice back to a
# timing-driven global placement.
FLOW_TIMING_DRIVEN ?= 1

.PHONY: synth-slice floorplan-slice global-place-slice place-slice \
        synth-top floorplan-top place-top \
        floorplan-check floorplan-check-slice floorplan-check-top ci-flow flow-clean images floorplan-check-fails
flow-force:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth-slice:        build/dfu_slice/1_synth.v
floorplan-slice:    build/dfu_slice/2_floorplan.odb build/dfu_slice/dfu_slice.lef
global-place-slice: build/dfu_slice/3_1_global_place.odb
place-slice:        build/dfu_slice/3_place.odb build/dfu_slice/dfu_slice.lib
synth-top:          build/dfu_top/1_synth.v
floorplan-top:      build/dfu_top/2_floorplan.odb
place-top:          build/dfu_top/3_place.odb

floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice: build/dfu_slice/3_place.odb
	LEVEL=dfu_slice OUT=build/dfu_slice PLACED=$< STAGE=place openroad -no_init -exit flow/check_floorplan.tcl

floorplan-check-top: build/dfu_top/3_place.odb
	LEVEL=dfu_top OUT=build/dfu_top PLACED=$< STAGE=place openroad -no_init -exit flow/check_floorplan.tcl

# What CI runs: the slice through global placement, then its constraints,
# floorplan, scan flops and supplies checked on that database. Its stages
# run one after another, so each may take all six threads.
ci-flow: FLOW_THREADS = 6
ci-flow: FLOW_TIMING_DRIVEN = 0
ci-flow: build/dfu_slice/3_1_global_place.odb
	LEVEL=dfu_slice OUT=build/dfu_slice PLACED=$< MODE=func openroad -no_init -exit flow/check_constraints.tcl
	LEVEL=dfu_slice OUT=build/dfu_slice PLACED=$< MODE=shift openroad -no_init -exit flow/check_constraints.tcl
	LEVEL=dfu_slice OUT=build/dfu_slice PLACED=$< STAGE=global_place openroad -no_init -exit flow/check_floorplan.tcl

flow-clean:
	rm -rf build/dfu_slice build/dfu_top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

build/%/1_synth.stamp: $(FLOW_RTL) flow/synth.tcl flow/lib/platform.tcl flow/%/setup.tcl flow-force
	$(flow_stamp)

build/%/1_synth.v: build/%/1_synth.stamp
	$(call flow_yosys,$*,1_synth,flow/synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan, and the slice's abstract for the top
# ----------------------------------------------------------------------------

build/%/2_floorplan.stamp: build/%/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) \
    flow/lib/scan.tcl flow/lib/pins.tcl flow/%/setup.tcl flow/%/floorplan.tcl \
    constraints/%_func.sdc flow-force
	$(flow_stamp)

build/dfu_top/2_floorplan.stamp: build/dfu_slice/dfu_slice.lef

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	$(call flow_openroad,$*,2_floorplan,flow/floorplan.tcl)

build/dfu_slice/abstract.stamp: build/dfu_slice/2_floorplan.odb flow/abstract.tcl flow-force
	$(flow_stamp)

build/dfu_slice/dfu_slice.lef: build/dfu_slice/abstract.stamp
	$(call flow_openroad,dfu_slice,abstract,flow/abstract.tcl)

# ----------------------------------------------------------------------------
# Placement, and the slice's timing view for the top
# ----------------------------------------------------------------------------

build/%/3_1_global_place.stamp: build/%/2_floorplan.odb flow/global_place.tcl $(FLOW_COMMON) \
    flow/%/setup.tcl constraints/%_func.sdc flow-force
	$(call flow_stamp,timing_driven $(FLOW_TIMING_DRIVEN))

build/dfu_top/3_1_global_place.stamp: build/dfu_slice/dfu_slice.lib

build/%/3_1_global_place.odb: build/%/3_1_global_place.stamp
	export TIMING_DRIVEN=$(FLOW_TIMING_DRIVEN); $(call flow_openroad,$*,3_1_global_place,flow/global_place.tcl)

build/%/3_place.stamp: build/%/3_1_global_place.odb flow/place.tcl $(FLOW_COMMON) \
    flow/%/setup.tcl constraints/%_func.sdc flow-force
	$(flow_stamp)

build/%/3_place.odb: build/%/3_place.stamp
	$(call flow_openroad,$*,3_place,flow/place.tcl)

build/dfu_slice/view.stamp: build/dfu_slice/3_place.odb flow/timing_view.tcl \
    constraints/dfu_slice_func.sdc flow-force
	$(flow_stamp)

build/dfu_slice/dfu_slice.lib: build/dfu_slice/view.stamp
	$(call flow_openroad,dfu_slice,timing_view,flow/timing_view.tcl)

# Stage outputs are kept when a later stage fails
.PRECIOUS: build/%/1_synth.v build/%/2_floorplan.odb build/%/3_1_global_place.odb \
           build/%/3_place.odb build/%/1_synth.stamp build/%/2_floorplan.stamp \
           build/%/3_1_global_place.stamp build/%/3_place.stamp

# Pictures of the placed levels (offscreen, no display needed)
images: build/dfu_slice/place.png build/dfu_top/place.png

build/%/place.png: build/%/3_place.odb flow/image.tcl
	LEVEL=$* OUT=build/$* QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl >/dev/null

# The floorplan check must reject a placed slice with a turned SRAM and a
# clock pin on the lane edge, and say so on those lines
floorplan-check-fails: build/dfu_slice/3_1_global_place.odb
	LEVEL=dfu_slice OUT=build/dfu_slice openroad -no_init -exit tests/cases/floorplan_bad.tcl >/dev/null
	LEVEL=dfu_slice OUT=build/dfu_slice PLACED=build/dfu_slice/placed_bad.odb STAGE=global_place \
	  openroad -no_init -exit flow/check_floorplan.tcl > build/dfu_slice/reports/placed_bad.txt || true
	grep -E '^(pass|FAIL|note)' build/dfu_slice/reports/placed_bad.txt
	grep -q '^FAIL  macro/.*R90' build/dfu_slice/reports/placed_bad.txt
	grep -q '^FAIL  pins/clock' build/dfu_slice/reports/placed_bad.txt
	grep -q '^floorplan check: .* [1-9][0-9]* failed' build/dfu_slice/reports/placed_bad.txt
