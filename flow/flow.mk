# ============================================================================
# flow.mk : both levels from RTL to GDS and hand-off views
# ============================================================================

# Threads of one openroad run (yosys and abc run on one). At most two
# openroad stages can run side by side under make -j, one of each level,
# so the flow never takes more than twice this, six threads.
FLOW_THREADS ?= 3

# Views of the slice that the top is built on: the routed slice's, or
# with SLICE_VIEWS=build/dfu_slice/cts_views those of its clock tree, so
# that the top's back end can run while the slice is being routed
SLICE_VIEWS ?= build/dfu_slice
export BLOCK_VIEWS := $(SLICE_VIEWS)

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

# Hand-off views of a level: LEF, Liberty at each corner, netlist,
# parasitics and layout
flow_views = build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib \
             build/$(1)/6_final.v build/$(1)/6_final.spef build/$(1)/6_final.gds

.PHONY: synth-slice floorplan-slice global-place-slice place-slice \
        cts-slice route-slice eco-slice final-slice views-slice \
        synth-top floorplan-top place-top cts-top route-top eco-top final-top views-top layout \
        floorplan-check floorplan-check-slice floorplan-check-top ci-flow flow-clean images route-images floorplan-check-fails floorplan-check-fails-top
flow-force:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth-slice:        build/dfu_slice/1_synth.v
floorplan-slice:    build/dfu_slice/2_floorplan.odb
global-place-slice: build/dfu_slice/3_1_global_place.odb
place-slice:        build/dfu_slice/3_place.odb
cts-slice:          build/dfu_slice/4_cts.odb
route-slice:        build/dfu_slice/5_route.odb
eco-slice:          build/dfu_slice/5_5_eco.odb
final-slice:        build/dfu_slice/6_final.gds
views-slice:        $(call flow_views,dfu_slice)
synth-top:          build/dfu_top/1_synth.v
floorplan-top:      build/dfu_top/2_floorplan.odb
place-top:          build/dfu_top/3_place.odb
cts-top:            build/dfu_top/4_cts.odb
route-top:          build/dfu_top/5_route.odb
eco-top:            build/dfu_top/5_3_eco.odb
final-top:          build/dfu_top/6_final.gds
views-top:          $(call flow_views,dfu_top)

# Both levels to GDS, the slice first because the top holds its views
layout: build/dfu_slice/6_final.gds build/dfu_top/6_final.gds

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
# Floorplan
# ----------------------------------------------------------------------------

build/%/2_floorplan.stamp: build/%/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) \
    flow/lib/scan.tcl flow/lib/pins.tcl flow/%/setup.tcl flow/%/floorplan.tcl \
    constraints/%_func.sdc flow-force
	$(flow_stamp)

build/dfu_top/2_floorplan.stamp: $(SLICE_VIEWS)/dfu_slice.lef

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	$(call flow_openroad,$*,2_floorplan,flow/floorplan.tcl)


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

build/%/3_1_global_place.stamp: build/%/2_floorplan.odb flow/global_place.tcl $(FLOW_COMMON) \
    flow/%/setup.tcl constraints/%_func.sdc flow-force
	$(call flow_stamp,timing_driven $(FLOW_TIMING_DRIVEN))

build/dfu_top/3_1_global_place.stamp: $(SLICE_VIEWS)/dfu_slice.lib

build/%/3_1_global_place.odb: build/%/3_1_global_place.stamp
	export TIMING_DRIVEN=$(FLOW_TIMING_DRIVEN); $(call flow_openroad,$*,3_1_global_place,flow/global_place.tcl)

build/%/3_place.stamp: build/%/3_1_global_place.odb flow/place.tcl $(FLOW_COMMON) \
    flow/%/setup.tcl constraints/%_func.sdc flow-force
	$(flow_stamp)

build/%/3_place.odb: build/%/3_place.stamp
	$(call flow_openroad,$*,3_place,flow/place.tcl)

# ----------------------------------------------------------------------------
# Clock tree, routing and the final layout
# ----------------------------------------------------------------------------

FLOW_BACK_END := $(FLOW_COMMON) flow/lib/corners.tcl flow/%/setup.tcl flow/%/back_end.tcl \
                 constraints/%_func.sdc

# Scan chains are stitched in the clock tree stage, on the placed cells
build/%/4_cts.stamp: build/%/3_place.odb flow/clock.tcl flow/lib/pins.tcl flow/lib/scan_chains.tcl \
    flow/lib/clock_tree.tcl $(FLOW_BACK_END) flow-force
	$(flow_stamp)

build/%/4_cts.odb: build/%/4_cts.stamp
	$(call flow_openroad,$*,4_cts,flow/clock.tcl)

build/%/5_1_grt.stamp: build/%/4_cts.odb flow/route.tcl $(FLOW_BACK_END) flow-force
	$(flow_stamp)

build/%/5_1_grt.odb: build/%/5_1_grt.stamp
	$(call flow_openroad,$*,5_1_grt,flow/route.tcl)

build/%/5_route.stamp: build/%/5_1_grt.odb flow/detail_route.tcl $(FLOW_BACK_END) flow-force
	$(flow_stamp)

build/%/5_route.odb: build/%/5_route.stamp
	$(call flow_openroad,$*,5_route,flow/detail_route.tcl)

# ECO on the routed database: the routed level's timing, one corner a
# session, slew, setup and hold repair with global route, detailed route,
# and the timing again. The final stage reads its result (see
# FINAL_INPUT below). A detailed route stopped by DRT-1231
# leaves a database with the named nets' wires taken out, which a fresh
# session routes once more, and a second stop one with no signal wires.
# cfg_clk at the top is clk behind a gate, and with both corners in one
# session it takes the slow corner's latency up to the gate at the fast
# corner too, so the top repairs hold at the fast corner alone.
ECO_CORNERS = slow fast
build/dfu_top/5_3_eco.stamp build/dfu_top/5_3_eco.odb: ECO_CORNERS = fast

build/%/5_3_eco.stamp: build/%/5_route.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl \
    flow/%/eco_settings.tcl $(FLOW_BACK_END) flow-force
	$(call flow_stamp,corners $(ECO_CORNERS))

build/%/5_3_eco.odb: build/%/5_3_eco.stamp
	for corner in slow fast; do export STAGE=5_route REPORT=5_3_eco_before CORNER=$$corner; \
	  $(call flow_openroad,$*,5_3_eco_before_$$corner,flow/extract.tcl); done
	export ECO_CORNERS="$(ECO_CORNERS)"; $(call flow_openroad,$*,5_3_1_eco_grt,flow/eco.tcl)
	rm -f build/$*/5_3_2_eco_retry.odb build/$*/5_3_3_eco_reroute.odb
	$(call flow_openroad,$*,5_3_eco,flow/eco_route.tcl)
	if [ -f build/$*/5_3_2_eco_retry.odb ]; then export ROUTE_INPUT=5_3_2_eco_retry; \
	  $(call flow_openroad,$*,5_3_eco_retry,flow/eco_route.tcl); fi
	if [ -f build/$*/5_3_3_eco_reroute.odb ]; then export ROUTE_INPUT=5_3_3_eco_reroute; \
	  $(call flow_openroad,$*,5_3_eco_reroute,flow/eco_route.tcl); fi
	for corner in slow fast; do export STAGE=5_3_eco REPORT=5_3_eco_after CORNER=$$corner; \
	  $(call flow_openroad,$*,5_3_eco_after_$$corner,flow/extract.tcl); done

# A second round of the ECO stage on the first round's route, with its
# extraction: the same repairs on the routed wires of the nets that the
# first round changed, delay cells at the endpoints that hold repair
# leaves, strong drivers on nets over the slew limit and buffers at
# failing clock gate enables on the routed wires (flow/eco_routed.tcl), and
# the wires of the nets that the first route left on a supply taken out
# (flow/eco_supply.tcl) before its detailed route
build/%/5_4_eco.stamp: build/%/5_3_eco.odb flow/eco.tcl flow/eco_routed.tcl flow/eco_supply.tcl flow/eco_route.tcl \
    flow/extract.tcl flow/%/eco_settings.tcl $(FLOW_BACK_END) flow-force
	$(call flow_stamp,corners $(ECO_CORNERS))

build/%/5_4_eco.odb: build/%/5_4_eco.stamp
	export ECO_CORNERS="$(ECO_CORNERS)" ECO_INPUT=5_3_eco ECO_STAGE=5_4; \
	  $(call flow_openroad,$*,5_4_1_eco_grt,flow/eco.tcl)
	export ECO_STAGE=5_4 ECO_INPUT=5_3_eco; $(call flow_openroad,$*,5_4_1_eco_routed,flow/eco_routed.tcl)
	export ECO_STAGE=5_4 ECO_SHORTS=build/$*/reports/5_3_eco_drc.rpt; \
	  $(call flow_openroad,$*,5_4_1_eco_supply,flow/eco_supply.tcl)
	rm -f build/$*/5_4_2_eco_retry.odb build/$*/5_4_3_eco_reroute.odb
	export ECO_STAGE=5_4; $(call flow_openroad,$*,5_4_eco,flow/eco_route.tcl)
	if [ -f build/$*/5_4_2_eco_retry.odb ]; then export ECO_STAGE=5_4 ROUTE_INPUT=5_4_2_eco_retry; \
	  $(call flow_openroad,$*,5_4_eco_retry,flow/eco_route.tcl); fi
	if [ -f build/$*/5_4_3_eco_reroute.odb ]; then export ECO_STAGE=5_4 ROUTE_INPUT=5_4_3_eco_reroute; \
	  $(call flow_openroad,$*,5_4_eco_reroute,flow/eco_route.tcl); fi
	for corner in slow fast; do export STAGE=5_4_eco REPORT=5_4_eco_after CORNER=$$corner; \
	  $(call flow_openroad,$*,5_4_eco_after_$$corner,flow/extract.tcl); done

# A third round on the second round's route and its extraction: setup
# repairs judged on the routed wires (flow/eco_paths.tcl), and guides round
# the SRAM cluster for the nets whose global route crosses an SRAM
# (flow/eco_guides.tcl), before its detailed route
build/%/5_5_eco.stamp: build/%/5_4_eco.odb flow/eco_paths.tcl flow/eco_guides.tcl flow/eco_route.tcl \
    flow/extract.tcl flow/%/eco_settings.tcl $(FLOW_BACK_END) flow-force
	$(call flow_stamp,corners $(ECO_CORNERS))

build/%/5_5_eco.odb: build/%/5_5_eco.stamp
	export ECO_STAGE=5_5 ECO_INPUT=5_4_eco; $(call flow_openroad,$*,5_5_1_eco_paths,flow/eco_paths.tcl)
	export ECO_STAGE=5_5; $(call flow_openroad,$*,5_5_1_eco_guides,flow/eco_guides.tcl)
	rm -f build/$*/5_5_2_eco_retry.odb build/$*/5_5_3_eco_reroute.odb
	export ECO_STAGE=5_5; $(call flow_openroad,$*,5_5_eco,flow/eco_route.tcl)
	if [ -f build/$*/5_5_2_eco_retry.odb ]; then export ECO_STAGE=5_5 ROUTE_INPUT=5_5_2_eco_retry; \
	  $(call flow_openroad,$*,5_5_eco_retry,flow/eco_route.tcl); fi
	if [ -f build/$*/5_5_3_eco_reroute.odb ]; then export ECO_STAGE=5_5 ROUTE_INPUT=5_5_3_eco_reroute; \
	  $(call flow_openroad,$*,5_5_eco_reroute,flow/eco_route.tcl); fi
	for corner in slow fast; do export STAGE=5_5_eco REPORT=5_5_eco_after CORNER=$$corner; \
	  $(call flow_openroad,$*,5_5_eco_after_$$corner,flow/extract.tcl); done

# The final stage fills and streams the ECO stage's database. In the
# slice it took setup at SS from -206.9 to -120.2 ps and hold at FF from
# -18.6 to -5.8 ps on the flow's extraction, with 57 router violations
# left against 65 (K38 against E38)
FINAL_INPUT_dfu_slice = 5_5_eco
FINAL_INPUT_dfu_top   = 5_3_eco

build/%/6_final.stamp: build/%/5_route.odb flow/final.tcl flow/stream.py flow/lib/clock_tree.tcl \
    $(FLOW_BACK_END) flow-force
	$(call flow_stamp,input $(FINAL_INPUT_$*))

build/dfu_slice/6_final.stamp: build/dfu_slice/$(FINAL_INPUT_dfu_slice).odb
build/dfu_top/6_final.stamp: build/dfu_top/$(FINAL_INPUT_dfu_top).odb

build/%/6_final.odb build/%/6_final.gds build/%/6_final.v build/%/6_final.spef: build/%/6_final.stamp
	export FINAL_INPUT=$(FINAL_INPUT_$*); $(call flow_openroad,$*,6_final,flow/final.tcl)

# The top is timed, repaired and streamed with the routed slice
build/dfu_top/4_cts.stamp: $(SLICE_VIEWS)/dfu_slice_slow.lib $(SLICE_VIEWS)/dfu_slice_fast.lib \
    $(SLICE_VIEWS)/dfu_slice_typical.lib $(SLICE_VIEWS)/dfu_slice_slow_flops.txt

# The slow view's session also writes the mean clock arrival at the flops
$(SLICE_VIEWS)/dfu_slice_slow_flops.txt: $(SLICE_VIEWS)/dfu_slice_slow.lib ;
build/dfu_top/6_final.stamp: build/dfu_slice/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's Liberty is written in an openroad session of its own
define flow_view_rules
build/$(1)/views.stamp: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/views.tcl flow/abstract.tcl \
    $(FLOW_COMMON) flow/lib/corners.tcl flow/$(1)/setup.tcl constraints/$(1)_func.sdc flow-force
	$$(flow_stamp)

build/$(1)/$(1)_slow.lib: build/$(1)/views.stamp
	export CORNER=slow; $$(call flow_openroad,$(1),views_slow,flow/views.tcl)

build/$(1)/$(1)_typical.lib: build/$(1)/views.stamp
	export CORNER=typical; $$(call flow_openroad,$(1),views_typical,flow/views.tcl)

build/$(1)/$(1)_fast.lib: build/$(1)/views.stamp
	export CORNER=fast; $$(call flow_openroad,$(1),views_fast,flow/views.tcl)

build/$(1)/$(1).lef: build/$(1)/views.stamp
	$$(call flow_openroad,$(1),abstract,flow/abstract.tcl)
endef
$(foreach level,dfu_slice dfu_top,$(eval $(call flow_view_rules,$(level))))

# The slice's abstract from its floorplan, for CI's early check of the top,
# which must not wait for the slice's routing
build/dfu_slice/dfu_slice_floorplan.lef: build/dfu_slice/2_floorplan.odb flow/abstract.tcl
	export ABSTRACT_STAGE=2_floorplan ABSTRACT_LEF=$@; $(call flow_openroad,dfu_slice,abstract_floorplan,flow/abstract.tcl)

# The top's floorplan and placement read the slice's slow view under its
# plain name
build/dfu_slice/dfu_slice.lib: build/dfu_slice/dfu_slice_slow.lib
	cp $< $@

# The slice's views from its clock tree, with wires estimated from the
# placement, and the floorplan's abstract, which has the routed one's
# outline, pins and blocked layers
build/dfu_slice/cts_views/dfu_slice_%.lib: build/dfu_slice/4_cts.odb flow/views.tcl $(FLOW_COMMON) \
    flow/lib/corners.tcl constraints/dfu_slice_func.sdc
	mkdir -p $(@D)
	export CORNER=$* VIEW_STAGE=4_cts VIEW_DIR=$(@D); $(call flow_openroad,dfu_slice,cts_views_$*,flow/views.tcl)

build/dfu_slice/cts_views/dfu_slice.lib: build/dfu_slice/cts_views/dfu_slice_slow.lib
	cp $< $@

build/dfu_slice/cts_views/dfu_slice.lef: build/dfu_slice/dfu_slice_floorplan.lef
	mkdir -p $(@D)
	cp $< $@

# Stage outputs are kept when a later stage fails
.PRECIOUS: build/%/1_synth.v build/%/2_floorplan.odb build/%/3_1_global_place.odb \
           build/%/3_place.odb build/%/4_cts.odb build/%/5_1_grt.odb build/%/5_route.odb build/%/5_3_eco.odb build/%/5_4_eco.odb build/%/5_5_eco.odb \
           build/%/6_final.odb build/%/6_final.gds build/%/6_final.v build/%/6_final.spef \
           build/%/1_synth.stamp build/%/2_floorplan.stamp build/%/3_1_global_place.stamp \
           build/%/3_place.stamp build/%/4_cts.stamp build/%/5_1_grt.stamp build/%/5_route.stamp \
           build/%/5_3_eco.stamp build/%/5_4_eco.stamp build/%/5_5_eco.stamp build/%/6_final.stamp

# Pictures of the placed and routed levels (offscreen, no display needed)
images: build/dfu_slice/place.png build/dfu_top/place.png
route-images: build/dfu_slice/route.png build/dfu_top/route.png

build/%/place.png: build/%/3_place.odb flow/image.tcl
	LEVEL=$* OUT=build/$* QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl >/dev/null

build/%/route.png: build/%/6_final.odb flow/image.tcl
	STAGE=route LEVEL=$* OUT=build/$* QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl >/dev/null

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

# The top's floorplan check must reject a texel pin beside the spine
floorplan-check-fails-top: build/dfu_top/2_floorplan.odb
	LEVEL=dfu_top OUT=build/dfu_top openroad -no_init -exit tests/cases/floorplan_bad_top.tcl >/dev/null
	LEVEL=dfu_top OUT=build/dfu_top PLACED=build/dfu_top/floorplan_bad.odb STAGE=floorplan \
	  openroad -no_init -exit flow/check_floorplan.tcl > build/dfu_top/reports/floorplan_bad.txt || true
	grep -E '^(pass|FAIL|note)' build/dfu_top/reports/floorplan_bad.txt
	grep -q '^FAIL  pins/texel_bands .* 1 within' build/dfu_top/reports/floorplan_bad.txt
	grep -q '^floorplan check: .* [1-9][0-9]* failed' build/dfu_top/reports/floorplan_bad.txt
