# ============================================================================
# Makefile: build, implementation and check targets for repeater_pcs
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 12

# Detailed routing peaked at 44.9 GB at 12 threads (run route-04) on a
# machine of 47 GB, so it runs at 10.
ROUTE_CORES   ?= 10

.PHONY: help
help:
	@echo "synth          synthesize rtl/ with Yosys (1_synth.odb)"
	@echo "floorplan      floorplan, scan swap, macros, pins and power grid"
	@echo "global-place   global placement and scan stitching"
	@echo "place          placement through detailed placement (3_place.odb)"
	@echo "quick-place    wirelength-only global placement for the CI checks (variant ci)"
	@echo "check-flow     constraints, floorplan and scan checks of a globally placed database"
	@echo "early          signoff --early on a globally placed database"
	@echo "place-report   slack by unit and a picture of the placed design"
	@echo "cts            clock trunk, regional trees and repair (4_cts.odb)"
	@echo "grt            global route (5_1_grt.odb)"
	@echo "route          detailed route and fill cells (5_route.odb)"
	@echo "final          metal fill, extraction and final report (6_final.odb)"
	@echo "gds            stream the final GDS"
	@echo "eco            VT swaps, slew and hold repair on the routed block (variant eco)"
	@echo "signoff        synthesis to GDS, the ECO stage, the sign-off run on its database, own checks and views"
	@echo "views          LEF, Liberty, netlist, SPEF, SDC and trunk report of the routed block"
	@echo "views-test     the view checks on faulty LEF, Liberty and activity files"
	@echo "model          reference model tests and the Murphi replay models"
	@echo "bench          signoff lock, design, bench and coverage checks"
	@echo "mutants        signoff mutant check of the bench"
	@echo "mutant-proofs  proofs that two surviving mutants change nothing"
	@echo "xcheck         four-state reset check in Icarus"
	@echo "gates          leaf clock gate benches: kit memory read behaviour, lockstep units, reset and access events"
	@echo "triage         failing and near-failing endpoints of the sign-off run, by class"
	@echo "rtl-lockstep   the final netlist and the RTL side by side under the top bench (-test: a mutated netlist must fail)"
	@echo "ci             everything that continuous integration runs"
	@echo "clean-flow     remove build/flow"

# ============================================================================
# Implementation flow
# ============================================================================

FLOW_WORK ?= $(CURDIR)/build/flow
RESULTS    = $(FLOW_WORK)/results/asap7/repeater_pcs/base
REPORTS    = $(FLOW_WORK)/reports/asap7/repeater_pcs/base
KEYS       = $(FLOW_WORK)/keys
CHECKS     = $(FLOW_WORK)/checks

# The platform assigns DONT_USE_CELLS after the design's settings are read, so
# the list is given on the command line. DFFHQx4 is barred because it has no
# scan twin. SLVT cells are kept for the clock network, which the clock tree
# stage moves to them by name.
DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

ORFS       = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
             NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A key holds the hash of a stage's inputs and of the key before it. It is
# rewritten only when the hash changes, so stages rerun on content, not dates.
SYNTH_INPUTS        = $(wildcard rtl/*.sv) flow/config.mk flow/constraints/func.sdc flow/synth/keep_names.tcl
FLOORPLAN_INPUTS    = $(KEYS)/synth flow/floorplan.py flow/pdn.tcl flow/scan/swap_flops.tcl \
                      flow/hooks/post_floorplan.tcl flow/hooks/pre_tapcell.tcl flow/hooks/post_pdn.tcl
GLOBAL_PLACE_INPUTS = $(KEYS)/floorplan flow/scan/stitch_chains.tcl flow/scan/port_buffers.tcl \
                      flow/hooks/post_global_place.tcl flow/hooks/spare_cells.tcl flow/hooks/spare_marks.tcl
PLACE_INPUTS        = $(KEYS)/global_place flow/stages.mk flow/hooks/pre_resize.tcl flow/hooks/post_detail_place.tcl
CTS_INPUTS          = $(KEYS)/place flow/stages.mk $(wildcard flow/cts/*.tcl)
GRT_INPUTS          = $(KEYS)/cts flow/route/pre_global_route.tcl flow/route/post_global_route.tcl \
                      flow/route/slack_table.tcl
ROUTE_INPUTS        = $(KEYS)/grt flow/route/pre_detail_route.tcl
FINAL_INPUTS        = $(KEYS)/route flow/route/pre_final_report.tcl flow/route/final_timing.tcl
ECO_INPUTS          = $(KEYS)/final $(wildcard flow/eco/*) flow/constraints/func.sdc flow/constraints/shift.sdc \
                      flow/cts/clock_edit.tcl flow/hooks/spare_marks.tcl

$(KEYS)/synth:        $(SYNTH_INPUTS)
$(KEYS)/floorplan:    $(FLOORPLAN_INPUTS)
$(KEYS)/global_place: $(GLOBAL_PLACE_INPUTS)
$(KEYS)/place:        $(PLACE_INPUTS)
$(KEYS)/cts:          $(CTS_INPUTS)
$(KEYS)/grt:          $(GRT_INPUTS)
$(KEYS)/route:        $(ROUTE_INPUTS)
$(KEYS)/final:        $(FINAL_INPUTS)
$(KEYS)/eco:          $(ECO_INPUTS)

# A stage whose settings live in this file lists them in KEY_VARS_stage
$(KEYS)/%: FORCE
	@mkdir -p $(KEYS)
	@{ echo '$(DONT_USE)'; $(if $(KEY_VARS_$*),echo '$(KEY_VARS_$*)';) cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan global-place place cts grt route final gds
synth:        $(RESULTS)/1_synth.odb
floorplan:    $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place:        $(RESULTS)/3_place.odb
cts:          $(RESULTS)/4_cts.odb
grt:          $(RESULTS)/5_1_grt.odb
route:        $(RESULTS)/5_route.odb
final:        $(RESULTS)/6_final.odb
gds:          $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(KEYS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -n 3

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan $(RESULTS)/1_synth.odb
	openroad -python -exit flow/floorplan.py $(RESULTS)/1_synth.odb $(FLOW_WORK)/floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/global_place $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(KEYS)/place $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(KEYS)/cts $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(KEYS)/route $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(KEYS)/final $(RESULTS)/5_route.odb
	$(ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/route/pre_final_report.tcl do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ----------------------------------------------------------------------------
# Quick placement for CI
# ----------------------------------------------------------------------------

# The CI checks read constraints, netlist, floorplan, scan chains and taps,
# and none of them needs a timing-driven placement, so CI places the flow's
# floorplan by wirelength alone. The database goes to the variant ci under
# its own name and key. No stage of the flow reads it, and make place still
# runs the flow's own global placement. The flow's two steps before global
# placement leave this floorplan unchanged, so the script starts from it.
CI_RESULTS         = $(FLOW_WORK)/results/asap7/repeater_pcs/ci
QUICK_PLACE_INPUTS = $(KEYS)/floorplan flow/quick_place.tcl flow/scan/stitch_chains.tcl \
                     flow/scan/port_buffers.tcl flow/hooks/post_global_place.tcl flow/hooks/spare_cells.tcl \
                     flow/hooks/spare_marks.tcl

$(KEYS)/quick_place: $(QUICK_PLACE_INPUTS)

.PHONY: quick-place
quick-place: $(CI_RESULTS)/quick_place.odb

$(CI_RESULTS)/quick_place.odb: $(KEYS)/quick_place $(RESULTS)/2_floorplan.odb
	rm -f $@
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FLOORPLAN_SDC=$(RESULTS)/2_floorplan.sdc PLACED_ODB=$@ \
	  $(ORFS) FLOW_VARIANT=ci run RUN_SCRIPT=$(CURDIR)/flow/quick_place.tcl RUN_LOG_NAME_STEM=quick_place

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Threshold voltage swaps for setup and slew are chosen at the slow corner
# and applied by odb in a session without timing or global router, which
# keeps every wire. New cells for the slew and hold misses that remain are
# legalized alone, and only their nets are routed again. Timing sessions
# load one corner each, on the base's extraction, which equals sign-off's
# (ASAP7 has one rule set) and whose wires the swaps keep. The views go to
# the variant eco, which make signoff judges. make eco also runs sign-off's
# drc, lvs, routing, slack and electrical groups on them, and fails unless drc and
# lvs pass.
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/repeater_pcs/eco
ECO_REPORTS   = $(FLOW_WORK)/reports/asap7/repeater_pcs/eco
ECO_CORES    ?= 4
ECO_SPEF_SLOW ?= $(RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(RESULTS)/6_final.spef
ECO_ORFS      = $(ORFS) FLOW_VARIANT=eco

# Margins in ps and percent. The hold floor is the flow's HOLD_SLACK_MARGIN:
# a swap may not bring hold at the fast corner below it, or below its value
# before the swaps where that was lower. The hold margin of 5 ps is kept for
# the chip's flat timing, where hold inside a block can read 4 to 6 ps worse
# than in the block alone.
ECO_SETUP_MARGIN ?= 5
ECO_SLEW_MARGIN  ?= 0
ECO_HOLD_MARGIN  ?= 5
ECO_HOLD_FLOOR   ?= 15
ECO_SLEW_CELL    ?= BUFx8_ASAP7_75t_L
KEY_VARS_eco      = $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_FLOOR) $(ECO_SLEW_CELL)

# The slew margin is zero, so only a pin over its Liberty limit gets a
# buffer. In eco-07 a buffer for a pin within 3% of its limit was routed
# against held wires that the router takes as special nets, and it broke
# corner spacing on M2 and M3 and end-of-line spacing on M4 with them,
# which the router's own pass did not report.

# The router needs most of the machine. It starts only with
# ECO_ROUTE_MEMORY_GB available, and the whole session is stopped if
# available memory falls under ECO_MEMORY_FLOOR_GB.
ECO_ROUTE_MEMORY_GB    ?= 22
ECO_ROUTE_WAIT_MINUTES ?= 150
ECO_MEMORY_FLOOR_GB    ?= 4

ECO_ENV = FUNC_SDC_FILE=$(CURDIR)/flow/constraints/func.sdc \
          SPEF_SLOW=$(ECO_SPEF_SLOW) SPEF_FAST=$(ECO_SPEF_FAST) \
          SWAP_FILE=$(ECO_RESULTS)/eco_swaps.tsv \
          ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
          ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_CELL=$(ECO_SLEW_CELL) ECO_CLEAR_X=5 ECO_CLEAR_Y=0.6 \
          ECO_ROUTE_MEMORY_GB=$(ECO_ROUTE_MEMORY_GB) \
          ECO_ROUTE_WAIT_MINUTES=$(ECO_ROUTE_WAIT_MINUTES) \
          ECO_ROUTE_ATTEMPTS=4

# $(call eco_timing,NAME,ODB,SLOW_SPEF,FAST_SPEF): setup at the slow corner
# in func, hold at the fast corner in func and shift, one session each
eco_timing = mkdir -p $(ECO_REPORTS); status=0; pids=; \
    for session in slow:func:$(3) fast:func:$(4) fast:shift:$(4); do \
      IFS=: read corner mode spef <<< "$$session"; \
      ODB_FILE=$(2) SPEF_FILE=$$spef MODE_SDC_FILE=$(CURDIR)/flow/constraints/$$mode.sdc \
      FIGURES_FILE=$(ECO_REPORTS)/$(1)_$${corner}_$$mode.txt \
        $(ECO_ORFS) NUM_CORES=1 CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/eco/eco_timing.tcl \
        RUN_LOG_NAME_STEM=eco_timing_$(1)_$${corner}_$$mode > /dev/null & \
      pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || status=1; done; \
    exit $$status

.PHONY: eco
eco: $(ECO_REPORTS)/eco_signoff.txt

$(ECO_REPORTS)/base_slow_func.txt: $(KEYS)/eco $(RESULTS)/6_final.gds
	$(call eco_timing,base,$(RESULTS)/6_final.odb,$(ECO_SPEF_SLOW),$(ECO_SPEF_FAST))

$(ECO_RESULTS)/eco_swaps.tsv: $(ECO_REPORTS)/base_slow_func.txt
	@mkdir -p $(ECO_RESULTS)
	ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(ECO_SPEF_SLOW) $(ECO_ENV) \
	  $(ECO_ORFS) NUM_CORES=$(ECO_CORES) CORNERS=slow run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco/eco_vt_pick.tcl RUN_LOG_NAME_STEM=eco_vt_pick

# The swapped block is extracted again and compared with the base net by net
$(ECO_RESULTS)/eco_vt.odb: $(ECO_RESULTS)/eco_swaps.tsv
	ODB_FILE=$(RESULTS)/6_final.odb $(ECO_ENV) \
	  $(ECO_ORFS) NUM_CORES=$(ECO_CORES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco/eco_vt_apply.tcl RUN_LOG_NAME_STEM=eco_vt_apply
	python3 flow/eco/spef_compare.py $(RESULTS)/6_final.spef $(ECO_RESULTS)/eco_vt.spef \
	  | tee $(ECO_REPORTS)/eco_vt_spef.txt
	$(call eco_timing,vt,$(ECO_RESULTS)/eco_vt.odb,$(ECO_SPEF_SLOW),$(ECO_SPEF_FAST))
	python3 flow/eco/eco_table.py $(ECO_REPORTS) --hold-margin $(ECO_HOLD_FLOOR)

# New cells are placed in one session and their nets routed in a second,
# which holds every other net as fixed metal. The routed nets come back
# through the DEF.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_vt.odb
	for name in 5_route 6_1_fill 6_final; do cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/$$name.sdc; done
	ODB_FILE=$(ECO_RESULTS)/eco_vt.odb $(ECO_ENV) \
	  flow/eco/run_guarded.sh $(ECO_MEMORY_FLOOR_GB) \
	  $(ECO_ORFS) NUM_CORES=$(ECO_CORES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair
	if [ -s $(ECO_RESULTS)/eco_nets.txt ]; then \
	  $(ECO_ENV) flow/eco/run_guarded.sh $(ECO_MEMORY_FLOOR_GB) \
	    $(ECO_ORFS) NUM_CORES=$(ECO_CORES) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco/eco_route.py RUN_LOG_NAME_STEM=eco_route && \
	  python3 flow/eco/eco_splice.py $(ECO_RESULTS)/eco_placed.def $(ECO_RESULTS)/eco_routed.def \
	    $(ECO_RESULTS)/eco_nets.txt $(ECO_RESULTS)/eco_spliced.def && \
	  $(ECO_ORFS) NUM_CORES=$(ECO_CORES) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco/eco_merge.tcl RUN_LOG_NAME_STEM=eco_merge; \
	else \
	  cp $(ECO_RESULTS)/eco_placed.odb $@; \
	fi

# Every net outside the routed list must keep the base's DEF text
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) NUM_CORES=$(ECO_CORES) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/route/pre_final_report.tcl do-6_report
	python3 flow/eco/def_compare.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  $(ECO_RESULTS)/eco_nets.txt | tee $(ECO_REPORTS)/eco_def_compare.txt
	$(ECO_ORFS) NUM_CORES=$(ECO_CORES) do-gds
	$(call eco_timing,final,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$(ECO_RESULTS)/6_final.spef)
	python3 flow/eco/eco_table.py $(ECO_REPORTS) | tee $(ECO_REPORTS)/eco_table.txt

$(ECO_REPORTS)/eco_signoff.txt: $(ECO_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D variant=eco --only drc,lvs,routing,slack,electrical -j $(ECO_CORES) \
	  --out $(SIGNOFF_OUT)/eco > $(ECO_REPORTS)/eco_signoff.log 2>&1; \
	python3 flow/eco/eco_table.py $(ECO_REPORTS) --signoff $(SIGNOFF_OUT)/eco/report.json | tee $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

.PHONY: check-flow early place-report clean-flow

# The flow's global placement by default. CI gives its quick placement.
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

check-flow: $(PLACED_ODB)
	@mkdir -p $(CHECKS)
	status=0; \
	for mode in func shift; do \
	  MODE=$$mode ODB_FILE=$< CHECK_DIR=$(CHECKS) $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_$$mode || status=1; \
	done; \
	openroad -python -exit scripts/check_floorplan.py $< $(RESULTS)/1_synth.odb \
	  flow/config.mk signoff/repeater_pcs.limits.toml || status=1; \
	exit $$status

early: $(PLACED_ODB)
	signoff run signoff/repeater_pcs.toml --early $< -j $(NUM_CORES)

place-report: $(RESULTS)/3_place.odb
	ODB_FILE=$< REPORT_DIR=$(REPORTS) $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

clean-flow:
	rm -rf $(FLOW_WORK)

# ----------------------------------------------------------------------------
# Sign-off of the routed block
# ----------------------------------------------------------------------------

# The command's own run on the ECO stage's database, then the figures that it
# does not measure. Every step runs; the target fails if any of them failed.
FINAL_ODB  = $(ECO_RESULTS)/6_final.odb
FINAL_SPEF = $(ECO_RESULTS)/6_final.spef
FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
OWN_CHECKS = $(CURDIR)/build/checks

.PHONY: signoff own-checks
signoff: $(ECO_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory view-files || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

own-checks:
	@mkdir -p $(OWN_CHECKS)
	@test -s $(FINAL_ODB) || { echo "own-checks: no $(FINAL_ODB)"; exit 1; }
	status=0; \
	python3 scripts/clock_report.py $(FINAL_ODB) --spef $(FINAL_SPEF) \
	  --out $(OWN_CHECKS)/clocks.txt || status=1; \
	openroad -python -exit scripts/check_m7_reservation.py $(FINAL_ODB) \
	  > $(OWN_CHECKS)/m7_reservation.txt 2>&1 || status=1; \
	openroad -python -exit scripts/layout_figures.py $(FINAL_ODB) \
	  > $(OWN_CHECKS)/layout_figures.txt 2>&1 || status=1; \
	python3 scripts/scan_shift.py $(FINAL_ODB) --table $(VIEWS_SCAN) --out $(CURDIR)/build/scan \
	  > $(OWN_CHECKS)/scan_shift.txt 2>&1 || status=1; \
	tests/xcheck/run.sh > $(OWN_CHECKS)/xcheck.txt 2>&1 || status=1; \
	python3 scripts/check_shift_exceptions.py $(FINAL_NETLIST) \
	  > $(OWN_CHECKS)/shift_exceptions.txt 2>&1 || status=1; \
	tests/spares/run.sh $(FINAL_ODB) > $(OWN_CHECKS)/spare_cells.txt 2>&1 || status=1; \
	$(RTL_STANDIN) > $(OWN_CHECKS)/rtl_standin.txt 2>&1 || status=1; \
	$(RTL_LOCKSTEP) > $(OWN_CHECKS)/rtl_lockstep.txt 2>&1 || status=1; \
	tail -n 3 $(OWN_CHECKS)/*.txt; \
	exit $$status

# Endpoints under +20 ps in the full run, by clock, mode, corner, unit and kind
.PHONY: triage
triage:
	@mkdir -p $(OWN_CHECKS)
	rm -f $(OWN_CHECKS)/timing_triage.txt
	python3 scripts/timing_triage.py $(SIGNOFF_OUT)/full --out $(OWN_CHECKS)/timing_triage.txt

# ============================================================================
# Verification
# ============================================================================

SIGNOFF_CONFIG = signoff/repeater_pcs.toml
SIGNOFF_ARGS  ?=
SIGNOFF_OUT    = $(CURDIR)/build/signoff
BENCH_CORES   ?= 4
MUTANT_CORES  ?= 8

.PHONY: model model-test bench mutants mutant-proofs xcheck exceptions-test gates ci

model-test:
	python3 -m unittest model.test_model

model: model-test
	model/murphi/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(BENCH_CORES) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/mutants

# Two of the mutants that the mutant check leaves as survivors, proved by
# k-induction to change nothing (doc/design_review.rst, section 6)
mutant-proofs:
	tests/mutants/run.sh

xcheck:
	tests/xcheck/run.sh

exceptions-test:
	tests/shift_exceptions/run.sh

gates:
	tests/gates/run.sh

# signoff's rtl check on the final netlist with the scan swap undone, which
# stands in while that check fails on the scan flops (README, open items);
# the -test target changes one gate as well and must fail. own-checks runs
# the same command line.
RTL_STANDIN = RTL_STANDIN_CORES=$(NUM_CORES) tests/rtl_standin/run.sh $(FINAL_ODB)

.PHONY: rtl-standin rtl-standin-test
rtl-standin:
	$(RTL_STANDIN)

# Only a failed item of the rtl check counts: a crash, a missing tool or an
# unread report fails the test as well
rtl-standin-test:
	@output=$$($(RTL_STANDIN) --mutate); \
	echo "$$output"; \
	if echo "$$output" | grep -qE '^rtl stand-in: FAIL \((ports|outputs|registers|clocks|resets|macros|random):'; then \
	  echo "rtl stand-in test: PASS (the mutated netlist failed the rtl check)"; \
	else echo "rtl stand-in test: FAIL (the mutated netlist did not fail an item of the rtl check)"; exit 1; fi

# The final netlist and the RTL side by side under every run of the top
# bench, with their outputs compared every 100 ps: the stand-in that passes
# while signoff's rtl check, and the rtl stand-in above, fail on this RTL's
# netlists (README, open items). The -test target gives one gate of the
# configuration unit the complement function, and must fail.
RTL_LOCKSTEP = python3 tests/rtl_lockstep/lockstep.py $(FINAL_ODB) --jobs $(NUM_CORES) \
               --out $(CURDIR)/build/rtl_lockstep

.PHONY: rtl-lockstep rtl-lockstep-test
rtl-lockstep:
	$(RTL_LOCKSTEP)

# Only a run that finishes with output mismatches counts: a crash, a missing
# tool or a failed compile fails the test as well
rtl-lockstep-test:
	@output=$$($(RTL_LOCKSTEP)_mutant --mutate); \
	echo "$$output"; \
	if echo "$$output" | grep -qE '^run .* [1-9][0-9]* mismatches, bench (PASS|FAIL), [0-9]+ s  FAIL$$' && \
	   echo "$$output" | grep -q '^RTL LOCKSTEP FAIL$$'; then \
	  echo "rtl lockstep test: PASS (the mutated netlist's outputs differ from the RTL's)"; \
	else echo "rtl lockstep test: FAIL (no run of the mutated netlist ended with mismatches)"; exit 1; fi

.PHONY: triage-test
triage-test:
	tests/timing_triage/run.sh

# ============================================================================
# Views for chip integration
# ============================================================================

# Views of a routed database, the flow's by default, written without
# rerunning any stage: the database is no prerequisite, so make never
# rebuilds it. VIEWS_ODB may name an ECO variant or a copy, and the netlist,
# GDS and SPEF come from the same folder. ASAP7 has one extraction rule
# set, so both corners read the same SPEF unless told otherwise.
VIEWS_ODB      ?= $(FINAL_ODB)
VIEWS_SOURCE    = $(patsubst %/,%,$(dir $(VIEWS_ODB)))
VIEWS_GDS      ?= $(VIEWS_SOURCE)/6_final.gds
VIEWS_NETLIST  ?= $(VIEWS_SOURCE)/6_final.v
VIEWS_SPEF_SS  ?= $(VIEWS_SOURCE)/6_final.spef
VIEWS_SPEF_FF  ?= $(VIEWS_SOURCE)/6_final.spef
VIEWS_ACTIVITY ?= $(SIGNOFF_OUT)/full/activity/activity.tcl
VIEWS_SCAN     ?= $(RESULTS)/scan_chains.tsv
VIEWS_SHIFT    ?= $(OWN_CHECKS)/scan_shift.txt
VIEWS_DIR      ?= $(CURDIR)/build/views
VIEWS_RUN      ?= $(patsubst $(CURDIR)/%,%,$(VIEWS_ODB))
VIEWS_JOBS     ?= 2

VIEW_WORK  = $(VIEWS_DIR)/work
VIEW_LOGS  = $(VIEWS_DIR)/logs
VIEW_LIBS  = $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_DIR)/repeater_pcs_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEWS_DIR)/repeater_pcs.lef $(VIEW_LIBS) \
             $(VIEWS_DIR)/repeater_pcs.odb $(VIEWS_DIR)/repeater_pcs.gds $(VIEWS_DIR)/repeater_pcs.v \
             $(VIEWS_DIR)/repeater_pcs_ss.spef $(VIEWS_DIR)/repeater_pcs_ff.spef \
             $(VIEWS_DIR)/repeater_pcs_scan_chains.tsv

.PHONY: views view-files views-test
views:
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) view-files
	$(MAKE) --no-print-directory $(VIEWS_DIR)/trunk_report.txt $(VIEWS_DIR)/integration_tables.rst \
	  $(VIEWS_DIR)/repeater_pcs_spare_cells.tsv
	@ls -l $(VIEW_FILES) $(VIEWS_DIR)/repeater_pcs_func.sdc $(VIEWS_DIR)/repeater_pcs_shift.sdc \
	  $(VIEWS_DIR)/trunk_report.txt $(VIEWS_DIR)/integration_tables.rst $(VIEWS_DIR)/repeater_pcs_spare_cells.tsv

view-files: $(VIEW_FILES)

# The key holds the hash of the source files and the run's name, and is
# rewritten only when it changes.
$(VIEWS_DIR)/source.key: FORCE
	@mkdir -p $(VIEW_WORK) $(VIEW_LOGS)
	@for file in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF_SS) $(VIEWS_SPEF_FF); do \
	  test -s $$file || { echo "views: no $$file"; exit 1; }; \
	done
	@{ echo '$(VIEWS_RUN)'; cat $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF_SS) $(VIEWS_SPEF_FF); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/repeater_pcs.odb: $(VIEWS_DIR)/source.key
	cp $(VIEWS_ODB) $@
$(VIEWS_DIR)/repeater_pcs.gds: $(VIEWS_DIR)/source.key
	cp $(VIEWS_GDS) $@
$(VIEWS_DIR)/repeater_pcs.v: $(VIEWS_DIR)/source.key
	cp $(VIEWS_NETLIST) $@
$(VIEWS_DIR)/repeater_pcs_ss.spef: $(VIEWS_DIR)/source.key
	cp $(VIEWS_SPEF_SS) $@
$(VIEWS_DIR)/repeater_pcs_ff.spef: $(VIEWS_DIR)/source.key
	cp $(VIEWS_SPEF_FF) $@
$(VIEWS_DIR)/repeater_pcs_scan_chains.tsv: $(VIEWS_SCAN)
	cp $(VIEWS_SCAN) $@

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/repeater_pcs.lef: $(VIEWS_DIR)/source.key flow/views/abstract_lef.py \
                               scripts/check_m7_reservation.py scripts/check_lef_reservation.py
	rm -f $@
	openroad -python -no_splash -exit -threads 1 flow/views/abstract_lef.py $(VIEWS_ODB) $@.new \
	  --run '$(VIEWS_RUN)' > $(VIEW_LOGS)/abstract_lef.log 2>&1
	openroad -python -no_splash -exit -threads 1 scripts/check_lef_reservation.py $@.new $(VIEWS_ODB) \
	  > $(VIEWS_DIR)/lef_reservation.txt 2>&1 || { tail -n 25 $(VIEWS_DIR)/lef_reservation.txt; exit 1; }
	@tail -n 3 $(VIEWS_DIR)/lef_reservation.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# Liberty, one session for each mode and corner
# ----------------------------------------------------------------------------

$(VIEW_WORK)/%.sdc: flow/constraints/%.sdc flow/views/view_sdc.py
	@mkdir -p $(@D)
	python3 flow/views/view_sdc.py $< --views $@ --ports $(VIEW_WORK)/$*_ports.sdc

# $(1) mode, $(2) corner label, $(3) flow corner, $(4) SPEF. The SS session
# also writes the mode's SDC with the port drivers and loads put back.
define timing_view
$(VIEWS_DIR)/repeater_pcs_$(1)_$(2).lib: $(VIEWS_DIR)/source.key $(VIEW_WORK)/$(1).sdc flow/views/timing_view.tcl \
                                         $(VIEWS_DIR)/repeater_pcs.lef scripts/check_view_lib.tcl
	rm -f $$@
	VIEW_MODE=$(1) VIEW_LABEL=$(2) VIEW_CORNER=$(3) VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(4) \
	VIEW_SDC=$(VIEW_WORK)/$(1).sdc VIEW_PORTS_SDC=$(VIEW_WORK)/$(1)_ports.sdc VIEW_LIB=$$@ \
	VIEW_FULL_SDC=$(if $(filter ss,$(2)),$(VIEWS_DIR)/repeater_pcs_$(1).sdc) VIEW_RUN='$(VIEWS_RUN)' \
	  $(ORFS) NUM_CORES=1 CORNERS=$(3) LOG_DIR=$(VIEW_LOGS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/views/timing_view.tcl RUN_LOG_NAME_STEM=$(1)_$(2) > /dev/null
	@test -s $$@ || { echo "views: $$@ was not written"; exit 1; }
	@VIEW_LIB=$$@ VIEW_LEF=$(VIEWS_DIR)/repeater_pcs.lef openroad -no_splash -exit -threads 1 \
	  scripts/check_view_lib.tcl 2>&1 | grep "^view lib:" | tee $(VIEW_LOGS)/check_$(1)_$(2).log | grep -q "^view lib: PASS" \
	  || { cat $(VIEW_LOGS)/check_$(1)_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach mode,func shift,$(eval $(call timing_view,$(mode),ss,slow,$(VIEWS_SPEF_SS))))
$(foreach mode,func shift,$(eval $(call timing_view,$(mode),ff,fast,$(VIEWS_SPEF_FF))))

# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------

# The workload activity comes from the sign-off run, so the report follows it.
$(VIEWS_DIR)/trunk_report.txt: $(VIEWS_DIR)/source.key $(VIEWS_ACTIVITY) flow/constraints/func.sdc \
                               scripts/trunk_report.py scripts/clock_report.py
	python3 scripts/trunk_report.py $(VIEWS_ODB) --spef-ss $(VIEWS_SPEF_SS) --spef-ff $(VIEWS_SPEF_FF) \
	  --activity $(VIEWS_ACTIVITY) --run '$(VIEWS_RUN)' --out $@.new > /dev/null
	mv $@.new $@

# The LEF, Liberty and trunk report checks on faulty copies of the views
views-test:
	tests/views/run.sh $(VIEWS_DIR) $(VIEWS_ACTIVITY)

# Spare cells with their places on the routed block, for a metal-only ECO
$(VIEWS_DIR)/repeater_pcs_spare_cells.tsv: $(VIEWS_DIR)/source.key scripts/spare_table.py
	openroad -python -exit scripts/spare_table.py $(VIEWS_ODB) $@.new > /dev/null
	mv $@.new $@

# Pin, clock and scan tables for doc/integration.rst
$(VIEWS_DIR)/integration_tables.rst: $(VIEWS_DIR)/repeater_pcs.lef $(VIEW_LIBS) $(VIEWS_SCAN) $(VIEWS_SHIFT) \
                                     scripts/integration_tables.py
	python3 scripts/integration_tables.py $(VIEWS_DIR) --scan $(VIEWS_SCAN) --shift $(VIEWS_SHIFT) \
	  --run '$(VIEWS_RUN)' --out $@

# ============================================================================
# Continuous integration
# ============================================================================

# Two lanes share CI_JOBS threads. The flow lane synthesizes and floorplans
# the design as the flow does, places it with quick-place and then runs
# check-flow on that database. The check lane starts with the mutant check,
# its longest part. The early check follows once the quick placement and the
# check lane are both done, on every thread of CI_JOBS that check-flow does
# not hold. Make runs two of the ci-* targets at a time, and their order
# keeps the threads from adding up past CI_JOBS. Each part leaves its log
# and exit status in build/ci. A part whose placed database is missing is
# marked failed.
#
# The flow lane takes a quarter of CI_JOBS, rounded, and its thread count
# may change with CI_JOBS. The floorplan came out the same at one, two and
# four threads and the quick placement at one, two and three (runs ci-01
# and ci-02).
CI_JOBS        ?= 15
CI_FLOW_CORES   = $(shell expr \( $(CI_JOBS) + 1 \) / 4)
CI_CHECK_CORES  = $(shell expr $(CI_JOBS) - $(CI_FLOW_CORES))
CI_DIR          = $(CURDIR)/build/ci
CI_PARTS        = quick-place check-flow mutants bench xcheck model-test exceptions-test gates early
CI_MAKE         = $(MAKE) -j1 --no-print-directory

# ci_part NAME,COMMAND. Wall and CPU time, children included, go to NAME.time.
define ci_part
TIMEFORMAT="wall %R s, user %U s, sys %S s"; \
{ time { $(2); } > $(CI_DIR)/$(1).log 2>&1; } 2> $(CI_DIR)/$(1).time; \
status=$$?; \
echo $$status > $(CI_DIR)/$(1).status; \
echo "ci: $(1) $$([ $$status -eq 0 ] && echo passed || echo FAILED), $$(cat $(CI_DIR)/$(1).time)"
endef

# check-flow and early can run at the same time, so both take the placed
# database as built (-o). Each would otherwise rewrite the stage keys under
# the other and could start the flow again.
CI_PLACED_ODB = $(CI_RESULTS)/quick_place.odb
CI_PLACED     = test "$$(cat $(CI_DIR)/quick-place.status)" = 0 || { echo "not run: quick-place failed"; false; }

.PHONY: ci ci-place ci-check-flow ci-checks ci-early ci-parts

ci:
	@test $(CI_FLOW_CORES) -ge 1 -a $(CI_CHECK_CORES) -ge 1 || { echo "ci: CI_JOBS=$(CI_JOBS) is too few, at least 2 are needed"; exit 1; }
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@echo "ci: flow lane at $(CI_FLOW_CORES) threads, check lane at $(CI_CHECK_CORES) threads"
	@$(MAKE) -j2 --no-print-directory ci-check-flow ci-early || echo "ci: a lane stopped before its last part"
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  status=$$(cat $(CI_DIR)/$$part.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ]; then \
	    passed=$$((passed + 1)); echo "passed  $$part"; \
	  else \
	    failed=$$((failed + 1)); echo "FAILED  $$part (exit status $$status), last lines of build/ci/$$part.log:"; \
	    tail -n 15 $(CI_DIR)/$$part.log 2>/dev/null | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary; \
	test $$failed -eq 0

# Flow lane
ci-place:
	@mkdir -p $(CI_DIR)
	@$(call ci_part,quick-place,$(CI_MAKE) quick-place NUM_CORES=$(CI_FLOW_CORES))

ci-check-flow: ci-place
	@$(call ci_part,check-flow,$(CI_PLACED) && \
	  $(CI_MAKE) check-flow NUM_CORES=$(CI_FLOW_CORES) PLACED_ODB=$(CI_PLACED_ODB) -o $(CI_PLACED_ODB))

# Check lane. Python's numeric libraries would otherwise start a thread per
# core.
ci-checks:
	@mkdir -p $(CI_DIR)
	@$(call ci_part,mutants,$(CI_MAKE) mutants MUTANT_CORES=$(CI_CHECK_CORES))
	@$(call ci_part,bench,$(CI_MAKE) bench BENCH_CORES=$(CI_CHECK_CORES))
	@$(call ci_part,xcheck,$(CI_MAKE) xcheck)
	@$(call ci_part,model-test,OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(CI_MAKE) model-test)
	@$(call ci_part,exceptions-test,$(CI_MAKE) exceptions-test)
	@$(call ci_part,gates,$(CI_MAKE) gates)

# The early check takes all of CI_JOBS when check-flow has finished, and the
# check lane's share otherwise.
ci-early: ci-place ci-checks
	@threads=$(CI_CHECK_CORES); \
	if [ -e $(CI_DIR)/check-flow.status ]; then threads=$(CI_JOBS); fi; \
	$(call ci_part,early,$(CI_PLACED) && \
	  $(CI_MAKE) early NUM_CORES=$$threads PLACED_ODB=$(CI_PLACED_ODB) -o $(CI_PLACED_ODB))

ci-parts:
	@echo $(CI_PARTS)
