# ============================================================================
# checks.mk : project checks of targets outside signoff
# ============================================================================

CHECKS_PYTHON ?= python3
CHECKS_OUT    := build/checks

# No target here depends on a flow output, so none can start synthesis or
# layout. Each reads what the flow and signoff left under build/ and fails
# when it is missing.

CHECKS       := four-state scan-flush-slice scan-flush-top targets-slice targets-top clock-levels \
                ir-levels slice-index flat-timing
CHECKS_FAILS := four-state-fails scan-flush-fails targets-fails clock-levels-fails ir-levels-fails \
                slice-index-fails flat-timing-fails

.PHONY: checks checks-fails $(CHECKS) $(CHECKS_FAILS) scan-flush scan-flush-small targets \
        flat-timing-join

# ----------------------------------------------------------------------------
# Every check, then every bad input
# ----------------------------------------------------------------------------

# Each check runs even when an earlier one fails, and the target fails at
# the end if any did.
checks:
	@failed=""; for check in $(CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

checks-fails:
	@failed=""; for check in $(CHECKS_FAILS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs not rejected:$$failed"; exit 1; fi; \
	echo "checks-fails: every bad input rejected"

# ----------------------------------------------------------------------------
# Control outputs after reset, four-state RTL
# ----------------------------------------------------------------------------

four-state:
	$(CHECKS_PYTHON) checks/four_state.py --out $(CHECKS_OUT)/four_state

# The check must reject the RTL with the AXI write response valid left out
# of the configuration reset
four-state-fails:
	rm -rf $(CHECKS_OUT)/four_state_bad
	mkdir -p $(CHECKS_OUT)/four_state_bad/rtl
	cp -r rtl/. $(CHECKS_OUT)/four_state_bad/rtl/
	patch -s -p1 -d $(CHECKS_OUT)/four_state_bad/rtl < tests/cases/four_state_bad.patch
	$(CHECKS_PYTHON) checks/four_state.py --rtl $(CHECKS_OUT)/four_state_bad/rtl \
	  --out $(CHECKS_OUT)/four_state_bad > $(CHECKS_OUT)/four_state_bad/report.txt || true
	grep -E '^(pass|FAIL|note)' $(CHECKS_OUT)/four_state_bad/report.txt
	grep -q '^FAIL  axi_bvalid' $(CHECKS_OUT)/four_state_bad/report.txt
	grep -q '^four-state check: [0-9]* passed, [1-9][0-9]* failed' $(CHECKS_OUT)/four_state_bad/report.txt

# ----------------------------------------------------------------------------
# Scan chains traced and flushed
# ----------------------------------------------------------------------------

# SCAN_STAGE picks an earlier netlist (4_cts, say). A stage kept only as
# a database is written out as Verilog first.
SCAN_STAGE ?= 6_final
SCAN_NETLIST = checks/stage_netlist.sh $(1) $(SCAN_STAGE) $(CHECKS_OUT)/scan_flush

scan-flush: scan-flush-slice scan-flush-top

scan-flush-slice:
	netlist=$$($(call SCAN_NETLIST,dfu_slice)) && \
	$(CHECKS_PYTHON) checks/scan_flush.py --top dfu_slice --netlist $$netlist \
	  --report build/dfu_slice/reports/scan_chains.txt --out $(CHECKS_OUT)/scan_flush/dfu_slice

# The slices enter the top as shift registers of their own traced chains
scan-flush-top:
	slice=$$($(call SCAN_NETLIST,dfu_slice)) && top=$$($(call SCAN_NETLIST,dfu_top)) && \
	$(CHECKS_PYTHON) checks/scan_flush.py --top dfu_top --netlist $$top --block dfu_slice=$$slice \
	  --report build/dfu_top/reports/scan_chains.txt --out $(CHECKS_OUT)/scan_flush/dfu_top

# The script on two hand-stitched chains, which must pass
scan-flush-small:
	$(CHECKS_PYTHON) checks/scan_flush.py --top scan_small --netlist tests/cases/scan_flush_small.v \
	  --report tests/cases/scan_flush_small_chains.txt --out $(CHECKS_OUT)/scan_flush/small

# The check must reject the same chains with the clock gate's test enable
# tied low and a report that swaps two flops
scan-flush-fails:
	mkdir -p $(CHECKS_OUT)/scan_flush
	$(CHECKS_PYTHON) checks/scan_flush.py --top scan_bad --netlist tests/cases/scan_flush_bad.v \
	  --report tests/cases/scan_flush_bad_chains.txt --out $(CHECKS_OUT)/scan_flush/bad \
	  > $(CHECKS_OUT)/scan_flush/bad.txt || true
	grep -E '^(pass|FAIL|note)' $(CHECKS_OUT)/scan_flush/bad.txt
	grep -q '^FAIL  report/scan_in\[0\] .*first difference at position 1' $(CHECKS_OUT)/scan_flush/bad.txt
	grep -q '^FAIL  flush/scan_in\[1\] ' $(CHECKS_OUT)/scan_flush/bad.txt
	grep -q '^scan flush: [0-9]* passed, [1-9][0-9]* failed' $(CHECKS_OUT)/scan_flush/bad.txt

# ----------------------------------------------------------------------------
# Outline, utilization, channels, SLVT share, clock and IR drop by level
# ----------------------------------------------------------------------------

# TARGETS_STAGE picks an earlier database for the channels and SLVT share
TARGETS_STAGE ?= 6_final

targets:
	@failed=""; for check in targets-slice targets-top clock-levels ir-levels; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets failed:$$failed"; exit 1; fi

targets-slice:
	LEVEL=dfu_slice FINAL=build/dfu_slice/$(TARGETS_STAGE).odb \
	  openroad -no_init -threads 1 -exit checks/targets.tcl 2>&1 | grep -E '^(pass|FAIL|note|targets|Error)'; \
	  exit $${PIPESTATUS[0]}

targets-top:
	LEVEL=dfu_top FINAL=build/dfu_top/$(TARGETS_STAGE).odb \
	  openroad -no_init -threads 1 -exit checks/targets.tcl 2>&1 | grep -E '^(pass|FAIL|note|targets|Error)'; \
	  exit $${PIPESTATUS[0]}

# One sta session a level and corner on the final databases, then the
# slices' flops are set against the top's registers
clock-levels:
	rm -rf $(CHECKS_OUT)/clock
	mkdir -p $(CHECKS_OUT)/clock
	@for level in dfu_slice dfu_top; do for corner in slow fast; do \
	  LEVEL=$$level CORNER=$$corner RESULT=$(CHECKS_OUT)/clock/$${level}_$$corner.txt \
	    openroad -no_init -threads 3 -exit checks/clock_arrivals.tcl > $(CHECKS_OUT)/clock/$${level}_$$corner.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(CHECKS_OUT)/clock/$${level}_$$corner.log || tail -3 $(CHECKS_OUT)/clock/$${level}_$$corner.log; \
	         rm -f $(CHECKS_OUT)/clock/$${level}_$$corner.txt; }; \
	done; done
	$(CHECKS_PYTHON) checks/clock_levels.py --folder $(CHECKS_OUT)/clock

ir-levels:
	$(CHECKS_PYTHON) checks/ir_levels.py --slice build/signoff/dfu_slice/report.json \
	  --top build/signoff/dfu_top/report.json

# The targets check must reject the slice floorplan cut square with half
# its cells on SLVT
targets-fails:
	rm -rf $(CHECKS_OUT)/targets_bad
	OUT=$(CHECKS_OUT)/targets_bad openroad -no_init -threads 1 -exit tests/cases/targets_bad.tcl \
	  > $(CHECKS_OUT)/targets_bad.log 2>&1 || { tail -3 $(CHECKS_OUT)/targets_bad.log; exit 1; }
	LEVEL=dfu_slice FLOORPLAN=$(CHECKS_OUT)/targets_bad/2_floorplan.odb FINAL=$(CHECKS_OUT)/targets_bad/2_floorplan.odb \
	  openroad -no_init -threads 1 -exit checks/targets.tcl > $(CHECKS_OUT)/targets_bad/report.txt 2>&1 || true
	grep -E '^(pass|FAIL)' $(CHECKS_OUT)/targets_bad/report.txt
	grep -q '^FAIL  outline/aspect ' $(CHECKS_OUT)/targets_bad/report.txt
	grep -q '^FAIL  cells/slvt_share ' $(CHECKS_OUT)/targets_bad/report.txt
	grep -q '^targets dfu_slice: [0-9]* passed, [1-9][0-9]* failed' $(CHECKS_OUT)/targets_bad/report.txt

# The clock check must reject slices whose flops sit 80 ps after the top's
# registers at the slow corner
clock-levels-fails:
	mkdir -p $(CHECKS_OUT)
	$(CHECKS_PYTHON) checks/clock_levels.py --folder tests/cases/clock_levels_bad > $(CHECKS_OUT)/clock_levels_bad.txt || true
	grep -E '^(pass|FAIL|note)' $(CHECKS_OUT)/clock_levels_bad.txt
	grep -q '^FAIL  slow/u_slice_nw ' $(CHECKS_OUT)/clock_levels_bad.txt
	grep -q '^clock levels: [0-9]* passed, [1-9][0-9]* failed' $(CHECKS_OUT)/clock_levels_bad.txt

# The IR check must reject a VDD drop of 0.95% in the slice and 2.3% at
# the top
ir-levels-fails:
	mkdir -p $(CHECKS_OUT)
	$(CHECKS_PYTHON) checks/ir_levels.py --slice tests/cases/ir_levels_bad_slice.json \
	  --top tests/cases/ir_levels_bad_top.json > $(CHECKS_OUT)/ir_levels_bad.txt || true
	grep -E '^(pass|FAIL)' $(CHECKS_OUT)/ir_levels_bad.txt
	grep -q '^FAIL  drop/VDD ' $(CHECKS_OUT)/ir_levels_bad.txt
	grep -q '^IR drop across levels: [0-9]* passed, [1-9][0-9]* failed' $(CHECKS_OUT)/ir_levels_bad.txt

# ----------------------------------------------------------------------------
# slice_index ties in the top netlist
# ----------------------------------------------------------------------------

slice-index:
	$(CHECKS_PYTHON) checks/slice_index.py --netlist build/dfu_top/1_synth.v

# The check must reject a top whose south-east slice is tied as north-east
slice-index-fails:
	mkdir -p $(CHECKS_OUT)
	$(CHECKS_PYTHON) checks/slice_index.py --netlist tests/cases/slice_index_bad.v \
	  > $(CHECKS_OUT)/slice_index_bad.txt || true
	grep -E '^(pass|FAIL)' $(CHECKS_OUT)/slice_index_bad.txt
	grep -q '^FAIL  u_slice_se .*wanted 3' $(CHECKS_OUT)/slice_index_bad.txt
	grep -q '^slice-index check: [0-9]* passed, [1-9][0-9]* failed' $(CHECKS_OUT)/slice_index_bad.txt

# ----------------------------------------------------------------------------
# Flat timing across the levels
# ----------------------------------------------------------------------------

# Each level's sign-off netlist and parasitics, the slices' joined to the
# top's at their pins into one SPEF, one corner a session
flat-timing:
	$(CHECKS_PYTHON) checks/flat_timing.py --out $(CHECKS_OUT)/flat_timing

# The check must reject a block whose input path passes alone and misses
# setup by 557 ps once its top drives it, and the two-slice case below with
# the top's piece of west_to_east left out, which leaves its driver in
# u_west with two loads and no parasitics
FLAT_CASE := tests/cases/flat_timing_bad
FLAT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{signoff_corner}_nldm_220122.lib.gz \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_{signoff_corner}_nldm_220123.lib

JOIN_CASE := tests/cases/flat_timing_join
JOIN_ARGS := --top join_top --block join_block \
             --top-netlist $(JOIN_CASE)/top.v --block-netlist $(JOIN_CASE)/block.v \
             --block-spef $(JOIN_CASE)/block.spef --sdc $(JOIN_CASE)/flat.sdc \
             --top-report $(JOIN_CASE)/top_report.json --block-report $(JOIN_CASE)/block_report.json \
             --libs "$(FLAT_LIBS)"

flat-timing-fails:
	mkdir -p $(CHECKS_OUT)
	$(CHECKS_PYTHON) checks/flat_timing.py --top flat_top --block flat_block \
	  --top-netlist $(FLAT_CASE)/top.v --block-netlist $(FLAT_CASE)/block.v \
	  --top-spef $(FLAT_CASE)/top.spef --block-spef $(FLAT_CASE)/block.spef \
	  --top-report $(FLAT_CASE)/top_report.json --block-report $(FLAT_CASE)/block_report.json \
	  --sdc $(FLAT_CASE)/flat.sdc --libs "$(FLAT_LIBS)" --out $(CHECKS_OUT)/flat_timing_bad \
	  > $(CHECKS_OUT)/flat_timing_bad.txt || true
	grep -E '^(pass|FAIL)' $(CHECKS_OUT)/flat_timing_bad.txt
	grep -q '^FAIL  slow/setup .*u_block/capture_q/D' $(CHECKS_OUT)/flat_timing_bad.txt
	grep -q '^flat timing: [0-9]* passed, [1-9][0-9]* failed' $(CHECKS_OUT)/flat_timing_bad.txt
	rm -rf $(CHECKS_OUT)/flat_timing_unjoined
	mkdir -p $(CHECKS_OUT)/flat_timing_unjoined
	sed '/^\*D_NET \*5 /,/^\*END/d' $(JOIN_CASE)/top.spef > $(CHECKS_OUT)/flat_timing_unjoined/top.spef
	$(CHECKS_PYTHON) checks/flat_timing.py $(JOIN_ARGS) --top-spef $(CHECKS_OUT)/flat_timing_unjoined/top.spef \
	  --out $(CHECKS_OUT)/flat_timing_unjoined > $(CHECKS_OUT)/flat_timing_unjoined.txt || true
	grep -E '^(pass|FAIL)' $(CHECKS_OUT)/flat_timing_unjoined.txt
	grep -q '^FAIL  slow/parasitics    1 loaded drivers without parasitics' $(CHECKS_OUT)/flat_timing_unjoined.txt
	grep -qF 'loaded driver without parasitics: u_west/stage_q\[0\]_reg/QN' $(CHECKS_OUT)/flat_timing_unjoined/slow.log
	grep -q '^flat timing: [0-9]* passed, [1-9][0-9]* failed' $(CHECKS_OUT)/flat_timing_unjoined.txt

# Two slices whose SPEF has other units than the top's, nets across one and
# two slice boundaries, and five drivers with no load and no parasitics. The
# check must pass, and every joined net must carry all its pieces' capacitance.
flat-timing-join:
	mkdir -p $(CHECKS_OUT)
	$(CHECKS_PYTHON) checks/flat_timing.py $(JOIN_ARGS) --top-spef $(JOIN_CASE)/top.spef \
	  --out $(CHECKS_OUT)/flat_timing_join > $(CHECKS_OUT)/flat_timing_join.txt || true
	grep -E '^(pass|FAIL|note)' $(CHECKS_OUT)/flat_timing_join.txt
	grep -q '^pass  slow/parasitics    0 loaded .*, 0 partly .*; 5 drivers without loads' $(CHECKS_OUT)/flat_timing_join.txt
	grep -q '^pass  fast/parasitics    0 loaded .*, 0 partly .*; 5 drivers without loads' $(CHECKS_OUT)/flat_timing_join.txt
	grep -q '^flat timing: 6 passed, 0 failed' $(CHECKS_OUT)/flat_timing_join.txt
	LIBS="$(subst {signoff_corner},SS,$(FLAT_LIBS))" SPEF=$(CHECKS_OUT)/flat_timing_join/slow.spef.gz \
	  sta -no_init -no_splash -threads 1 -exit $(JOIN_CASE)/probe.tcl
