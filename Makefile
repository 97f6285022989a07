SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := nabeul_agg
BUILD := build/$(DESIGN)
PYTHON ?= python3
THREADS := 6
export FLOW_HOME ?= /opt/orfs/flow
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export RTL_FILES
export BUILD_DIR := $(BUILD)

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# a stage key hashes the content of the stage's inputs, its settings and the key before it,
# and is rewritten only when that hash changes, so make redoes a stage only on changed content
# a section of the settings runs from its heading, a comment after a blank line, to the next heading
section = awk 'NR==1{on=1} /^\# /&&last==""{on=($$0 ~ /^\# ($(1))$$/)} on{print} {last=$$0}' flow/settings.tcl
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(call section,$(2)); echo $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
run_log = 2>&1 | tee $(BUILD)/logs/$(1).log

.PHONY: FORCE libs synth floorplan pdn scan global-place place congestion ci-place check-floorplan test-check-floorplan signoff-early clean-flow

# liberty copies
LIB_NAMES := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS FF,\
  $(notdir $(basename $(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib.gz))) \
  $(notdir $(wildcard $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_*.lib))))
LIBS := $(addprefix $(BUILD)/lib/,$(LIB_NAMES))

libs: $(LIBS)

$(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# synthesis
ISSUE_INTERVAL ?=
export ISSUE_INTERVAL

$(BUILD)/keys/synth.key: FORCE
	$(call write_key,$(RTL_FILES) flow/synth.tcl,kit|synthesis,$(ISSUE_INTERVAL))

$(BUILD)/synth.v: $(BUILD)/keys/synth.key $(LIBS)
	@mkdir -p $(BUILD)/logs
	$(YOSYS) -l $(BUILD)/logs/synth.log -c flow/synth.tcl > /dev/null
	@cat $(BUILD)/synth_stat.txt | tail -n 40

synth: $(BUILD)/synth.v

# floorplan
$(BUILD)/keys/floorplan.key: $(BUILD)/keys/synth.key FORCE
	$(call write_key,$< flow/floorplan.tcl,kit|floorplan)

$(BUILD)/floorplan.odb: $(BUILD)/keys/floorplan.key $(BUILD)/synth.v
	$(OPENROAD) flow/floorplan.tcl $(call run_log,floorplan)

floorplan: $(BUILD)/floorplan.odb

# power grid
$(BUILD)/keys/pdn.key: $(BUILD)/keys/floorplan.key FORCE
	$(call write_key,$< flow/pdn.tcl,kit|power grid)

$(BUILD)/pdn.odb: $(BUILD)/keys/pdn.key $(BUILD)/floorplan.odb
	$(OPENROAD) flow/pdn.tcl $(call run_log,pdn)

pdn: $(BUILD)/pdn.odb

# the grid alone, macros and taps with it, streamed and judged by sign-off's drc before any routing
.PHONY: grid-check
grid-check: $(BUILD)/pdn.odb
	$(OPENROAD) flow/grid_check.tcl $(call run_log,grid_check)
	signoff run signoff/$(DESIGN).toml --only drc -D layout=$(BUILD)/grid --out build/signoff/grid

# scan
$(BUILD)/keys/scan.key: $(BUILD)/keys/pdn.key FORCE
	$(call write_key,$< flow/scan.tcl,kit|scan)

$(BUILD)/scan.odb: $(BUILD)/keys/scan.key $(BUILD)/pdn.odb
	$(OPENROAD) flow/scan.tcl $(call run_log,scan)

scan: $(BUILD)/scan.odb

# placement
$(BUILD)/keys/global_place.key: $(BUILD)/keys/scan.key FORCE
	$(call write_key,$< flow/global_place.tcl constraints/nabeul_agg.func.sdc,kit|scan|placement)

$(BUILD)/global_place.odb: $(BUILD)/keys/global_place.key $(BUILD)/scan.odb
	$(OPENROAD) flow/global_place.tcl $(call run_log,global_place)
	@! grep -E 'STA-[0-9]+\].*not found' $(BUILD)/logs/global_place.log

global-place: $(BUILD)/global_place.odb

$(BUILD)/keys/place.key: $(BUILD)/keys/global_place.key FORCE
	$(call write_key,$< flow/place.tcl,kit|placement)

$(BUILD)/place.odb: $(BUILD)/keys/place.key $(BUILD)/global_place.odb
	$(OPENROAD) flow/place.tcl $(call run_log,place)

place: $(BUILD)/place.odb

# congestion map and picture after placement
$(BUILD)/congestion.rpt: $(BUILD)/keys/place.key $(BUILD)/place.odb flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion.tcl $(call run_log,congestion)

congestion: $(BUILD)/congestion.rpt

# floorplan and scan check, and the faults that it must reject
CHECK_DB ?= $(BUILD)/global_place.odb
FAULTS := macro_orientation pin_side broken_chain

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(BUILD)/floorplan.odb $(OPENROAD) flow/scripts/check_floorplan.tcl $(call run_log,check_floorplan)

test-check-floorplan: $(CHECK_DB)
	@mkdir -p $(BUILD)/faults
	@for fault in $(FAULTS); do \
	  log=$(BUILD)/faults/$$fault.log; \
	  CHECK_DB=$(CHECK_DB) FAULT=$$fault FAULT_DB=$(BUILD)/faults/$$fault.odb $(OPENROAD) tests/cases/floorplan_faults.tcl > $$log 2>&1; \
	  if CHECK_DB=$(BUILD)/faults/$$fault.odb FLOORPLAN_DB=$(BUILD)/floorplan.odb $(OPENROAD) flow/scripts/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "floorplan check passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -m 1 "^FAIL: " $$log | sed "s/^/$$fault: /"; \
	done

# continuous integration: synthesis to global placement, the floorplan check and the early sign-off
signoff-early: $(BUILD)/global_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

ci-place: global-place check-floorplan test-check-floorplan signoff-early

clean-flow:
	rm -rf $(BUILD)

FORCE:

# clock tree, routing and the final views
.PHONY: cts global-route route eco-clocks test-hold-wiring eco vt-swap finish

$(BUILD)/keys/cts.key: $(BUILD)/keys/place.key FORCE
	$(call write_key,$< flow/cts.tcl constraints/nabeul_agg.func.sdc,kit|floorplan|scan|placement|clock tree)

$(BUILD)/cts.odb: $(BUILD)/keys/cts.key $(BUILD)/place.odb
	$(OPENROAD) flow/cts.tcl $(call run_log,cts)

cts: $(BUILD)/cts.odb

$(BUILD)/keys/global_route.key: $(BUILD)/keys/cts.key FORCE
	$(call write_key,$< flow/global_route.tcl,kit|placement|detailed route)

$(BUILD)/global_route.odb: $(BUILD)/keys/global_route.key $(BUILD)/cts.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/global_route.tcl $(call run_log,global_route)

global-route: $(BUILD)/global_route.odb

$(BUILD)/keys/route.key: $(BUILD)/keys/global_route.key FORCE
	$(call write_key,$< flow/detail_route.tcl,kit|detailed route)

$(BUILD)/route.odb: $(BUILD)/keys/route.key $(BUILD)/global_route.odb
	$(OPENROAD) flow/detail_route.tcl $(call run_log,detail_route)

route: $(BUILD)/route.odb

# engineering change on the routed database, in two rounds with a database each:
# the clock round (shift-mode reset delay cells, late port registers) on the routed parasitics, routed on its
# changed nets alone with every other net held, then the repair round (slew, setup, hold) on the parasitics
# extracted after the clock round, with a detailed route of the whole block
ECO_FILES := flow/eco_extract.tcl flow/eco_shift.tcl flow/eco.tcl flow/eco_route.py flow/eco_route_full.tcl flow/scripts/hold_wiring.py \
  flow/scripts/port_clocks.tcl constraints/nabeul_agg.func.sdc constraints/nabeul_agg.shift.sdc
ECO_SECTIONS := kit|scan|placement|clock tree|detailed route|engineering change|libraries
OPENROAD_PY := openroad -python -no_splash -exit

$(BUILD)/keys/eco_clocks.key: $(BUILD)/keys/route.key FORCE
	$(call write_key,$< $(ECO_FILES),$(ECO_SECTIONS))

$(BUILD)/eco_clocks.odb: $(BUILD)/keys/eco_clocks.key $(BUILD)/route.odb
	ECO_DB=route ECO_SPEF=routed $(OPENROAD) flow/eco_extract.tcl $(call run_log,eco_extract_route)
	CORNER=slow $(OPENROAD) flow/eco_shift.tcl $(call run_log,eco_shift_slow)
	CORNER=fast $(OPENROAD) flow/eco_shift.tcl $(call run_log,eco_shift_fast)
	ECO_ROUND=clocks $(OPENROAD) flow/eco.tcl $(call run_log,eco_clocks)
	ECO_ROUND=clocks $(OPENROAD_PY) flow/eco_route.py $(call run_log,eco_clocks_route)

eco-clocks: $(BUILD)/eco_clocks.odb

# the wire decoder that holds nets during the change stage's route, on the routed database, and the faults
# that it must reject
HOLD_FAULTS := segment_shift via_drop

test-hold-wiring: $(BUILD)/route.odb
	@mkdir -p $(BUILD)/faults
	CHECK_DB=$< $(OPENROAD_PY) tests/cases/hold_wiring_check.py 2>&1 | grep -E "^(PASS|FAIL)"
	@for fault in $(HOLD_FAULTS); do \
	  if CHECK_DB=$< FAULT=$$fault $(OPENROAD_PY) tests/cases/hold_wiring_check.py > $(BUILD)/faults/$$fault.log 2>&1; then \
	    echo "wire decoding check passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -m 1 "^FAIL: " $(BUILD)/faults/$$fault.log | sed "s/^/$$fault: /"; \
	done

$(BUILD)/keys/eco.key: $(BUILD)/keys/eco_clocks.key FORCE
	$(call write_key,$< $(ECO_FILES),$(ECO_SECTIONS))

$(BUILD)/eco.odb: $(BUILD)/keys/eco.key $(BUILD)/eco_clocks.odb
	ECO_DB=eco_clocks ECO_SPEF=clocks $(OPENROAD) flow/eco_extract.tcl $(call run_log,eco_extract_clocks)
	ECO_ROUND=repairs $(OPENROAD) flow/eco.tcl $(call run_log,eco_repairs)
	$(OPENROAD) flow/eco_route_full.tcl $(call run_log,eco_repairs_route)

eco: $(BUILD)/eco.odb

# threshold-voltage swaps for the last setup misses, each corner timed in a session of its own as at sign-off
$(BUILD)/keys/vt_swap.key: $(BUILD)/keys/eco.key FORCE
	$(call write_key,$< flow/vt_swap.tcl flow/vt_swap_apply.py flow/eco_extract.tcl flow/scripts/port_clocks.tcl constraints/nabeul_agg.func.sdc,kit|scan|placement|engineering change|threshold-voltage swaps)

$(BUILD)/vt_swap.odb: $(BUILD)/keys/vt_swap.key $(BUILD)/eco.odb
	ECO_DB=eco ECO_SPEF=final_route $(OPENROAD) flow/eco_extract.tcl $(call run_log,eco_extract_final)
	CORNER=slow $(OPENROAD) flow/vt_swap.tcl $(call run_log,vt_swap_slow)
	$(OPENROAD_PY) flow/vt_swap_apply.py $(call run_log,vt_swap_apply)
	CORNER=fast $(OPENROAD) flow/vt_swap.tcl $(call run_log,vt_swap_fast)

vt-swap: $(BUILD)/vt_swap.odb

$(BUILD)/keys/finish.key: $(BUILD)/keys/vt_swap.key FORCE
	$(call write_key,$< flow/finish.tcl flow/scripts/stream_gds.py,kit)

$(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/final.v &: $(BUILD)/keys/finish.key $(BUILD)/vt_swap.odb
	$(OPENROAD) flow/finish.tcl $(call run_log,finish)

finish: $(BUILD)/final.gds

# hand-off views
.PHONY: extract abstract timing-models handoff

HANDOFF := $(BUILD)/handoff
SPEF_CORNERS := slow typical fast
VIEW_CORNERS := slow typical fast
SPEFS := $(foreach corner,$(SPEF_CORNERS),$(HANDOFF)/$(DESIGN).$(corner).spef)
TIMING_MODELS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN).$(corner).lib)

$(BUILD)/keys/extract.key: $(BUILD)/keys/finish.key FORCE
	$(call write_key,$< flow/extract.tcl,kit)

$(SPEFS) &: $(BUILD)/keys/extract.key $(BUILD)/final.odb
	$(OPENROAD) flow/extract.tcl $(call run_log,extract)

extract: $(SPEFS)

$(BUILD)/keys/abstract.key: $(BUILD)/keys/finish.key FORCE
	$(call write_key,$< flow/abstract.tcl,kit)

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/keys/abstract.key $(BUILD)/final.odb
	$(OPENROAD) flow/abstract.tcl $(call run_log,abstract)

abstract: $(HANDOFF)/$(DESIGN).lef

$(BUILD)/keys/timing_model.key: $(BUILD)/keys/extract.key FORCE
	$(call write_key,$< flow/timing_model.tcl flow/scripts/typical_libs.tcl flow/scripts/model_margins.py \
	  constraints/$(DESIGN).func.sdc,kit)

# one corner a session; OpenSTA's model, then its checks with the derates and an earliest clock-to-output arc
$(HANDOFF)/$(DESIGN).%.lib: $(BUILD)/keys/timing_model.key $(HANDOFF)/$(DESIGN).%.spef $(LIBS)
	CORNER=$* $(OPENROAD) flow/timing_model.tcl $(call run_log,timing_model_$*)
	$(PYTHON) flow/scripts/model_margins.py --model $(BUILD)/timing_model.$*.raw.lib \
	  --margins $(BUILD)/timing_model.$*.margins --output $@

timing-models: $(TIMING_MODELS)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc
	@mkdir -p $(@D)
	cp $< $@

handoff: $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .lef .func.sdc .shift.sdc) $(SPEFS) $(TIMING_MODELS)
	$(PYTHON) flow/scripts/manifest.py $(HANDOFF) > /dev/null

# hand-off views read as an integrator reads them, and the faults that the check must reject
.PHONY: check-views test-check-views

VIEW_FAULTS := pin_side setup_arc output_hold missing_cell missing_view

check-views: handoff
	$(PYTHON) flow/scripts/check_views.py --handoff $(HANDOFF) --build $(BUILD) $(call run_log,check_views)

# after check-views; each fault must give a failure of its own that the good views do not give
test-check-views:
	@mkdir -p $(BUILD)/faults
	@for fault in $(VIEW_FAULTS); do \
	  views=$(BUILD)/faults/views_$$fault; \
	  $(PYTHON) tests/cases/view_faults.py --fault $$fault --good $(HANDOFF) --output $$views; \
	  if $(PYTHON) flow/scripts/check_views.py --handoff $$views --build $(BUILD) --work $$views.work \
	      --report $$views.rpt $$($(PYTHON) tests/cases/view_faults.py --fault $$fault --check-arguments) > $$views.log 2>&1; then \
	    echo "view check passed the fault $$fault"; exit 1; \
	  fi; \
	  $(PYTHON) tests/cases/view_faults.py --fault $$fault --judge --good-log $(BUILD)/logs/check_views.log --log $$views.log || exit 1; \
	done

# threshold voltage mix, and the faults that it must reject
.PHONY: vt-mix test-vt-mix

VT_DB ?= $(BUILD)/final.odb
VT_FAULTS := slvt_share unknown_flavour

vt-mix: $(VT_DB)
	CHECK_DB=$(VT_DB) $(OPENROAD) flow/scripts/vt_mix.tcl $(call run_log,vt_mix)

test-vt-mix: $(VT_DB)
	@mkdir -p $(BUILD)/faults
	@for fault in $(VT_FAULTS); do \
	  log=$(BUILD)/faults/$$fault.log; \
	  CHECK_DB=$(VT_DB) FAULT=$$fault FAULT_DB=$(BUILD)/faults/$$fault.odb $(OPENROAD) tests/cases/vt_mix_fault.tcl > $$log 2>&1; \
	  if CHECK_DB=$(BUILD)/faults/$$fault.odb $(OPENROAD) flow/scripts/vt_mix.tcl >> $$log 2>&1; then \
	    echo "vt mix check passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -m 1 "^FAIL: " $$log | sed "s/^/$$fault: /"; \
	done

# reference model, unit benches and the function checks of sign-off
.PHONY: model-test unit-test signoff-function ci

model-test:
	$(PYTHON) model/selftest.py

UNIT := build/unit
UNIT_VERILATOR := verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style

unit-test:
	mkdir -p $(UNIT)
	$(MAKE) -C tests/unit run wrong BUILD=$(abspath $(UNIT))/fp PYTHON=$(PYTHON)
	$(PYTHON) tests/unit/run_fp_divsqrt.py --build $(UNIT)/div
	$(UNIT_VERILATOR) -Mdir $(UNIT)/ring --top-module ring_tb -o ring_tb tb/models/asap7_cells.v \
	  rtl/agg_clock_gate.sv rtl/agg_sync.sv rtl/agg_reset_sync.sv rtl/agg_cdc_handshake.sv \
	  rtl/agg_status.sv rtl/agg_ring_node.sv tests/unit/cdc_monitor.sv tests/unit/ring_tb.sv > $(UNIT)/ring.build.log
	$(UNIT)/ring/ring_tb
	! $(UNIT)/ring/ring_tb +inject_expect > $(UNIT)/ring.inject.log
	$(UNIT_VERILATOR) -Mdir $(UNIT)/pass --top-module pass_tb -o pass_tb tb/models/asap7_cells.v \
	  rtl/agg_clock_gate.sv rtl/agg_pass.sv tests/unit/pass_tb.sv > $(UNIT)/pass.build.log
	$(UNIT)/pass/pass_tb
	! $(UNIT)/pass/pass_tb +inject > $(UNIT)/pass.inject.log

signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

ci: model-test unit-test signoff-function ci-place

# the project's own gate-level checks on the final netlist, each with the faults that it must reject
.PHONY: gate-scan gate-reset gate-traffic test-gate-scan test-gate-reset test-gate-traffic power-ratio test-power-ratio own-checks signoff

GATE_NETLIST ?= $(BUILD)/final.v

gate-scan: $(GATE_NETLIST)
	$(PYTHON) tests/gate/run_gate.py scan --netlist $(GATE_NETLIST)

test-gate-scan: $(GATE_NETLIST)
	$(PYTHON) tests/gate/run_gate.py scan --netlist $(GATE_NETLIST) --fault scan_enable
	$(PYTHON) tests/gate/run_gate.py scan --netlist $(GATE_NETLIST) --fault link

gate-reset: $(GATE_NETLIST)
	$(PYTHON) tests/gate/run_gate.py reset --netlist $(GATE_NETLIST)

test-gate-reset: $(GATE_NETLIST)
	$(PYTHON) tests/gate/run_gate.py reset --netlist $(GATE_NETLIST) --fault hold
	$(PYTHON) tests/gate/run_gate.py reset --netlist $(GATE_NETLIST) --fault input

# four-state traffic with each reset at its minimum length in mid-traffic
gate-traffic: $(GATE_NETLIST)
	$(PYTHON) tests/gate/run_gate.py traffic --netlist $(GATE_NETLIST)

test-gate-traffic: $(GATE_NETLIST)
	$(PYTHON) tests/gate/run_gate.py traffic --netlist $(GATE_NETLIST) --fault unknown_record

POWER_OUT := build/power/final
POWER_SPEF ?= $(HANDOFF)/$(DESIGN).typical.spef
POWER_REPORT ?= build/signoff/$(DESIGN)/report.json
POWER_FAULTS := no_window sparse_activity

power-ratio: $(GATE_NETLIST) $(POWER_SPEF)
	$(PYTHON) flow/scripts/power_ratio.py --netlist $(GATE_NETLIST) --spef $(POWER_SPEF) \
	  --signoff-report $(POWER_REPORT) --output $(POWER_OUT)
	@mkdir -p $(HANDOFF)/power
	cp $(POWER_OUT)/summary.txt $(addprefix $(POWER_OUT)/,$(addsuffix .power.rpt,full idle quarter)) $(HANDOFF)/power/
	$(PYTHON) flow/scripts/manifest.py $(HANDOFF) > /dev/null

# after power-ratio; each spoiled input must fail for its own reason
test-power-ratio:
	@mkdir -p build/power/faults
	@for fault in $(POWER_FAULTS); do \
	  log=build/power/faults/$$fault.log; \
	  $(PYTHON) tests/cases/power_faults.py --good $(POWER_OUT) --fault $$fault --output build/power/faults/$$fault; \
	  if $(PYTHON) flow/scripts/power_ratio.py --netlist $(GATE_NETLIST) --spef $(POWER_SPEF) \
	      --signoff-report $(POWER_REPORT) --activity-from build/power/faults/$$fault \
	      --output build/power/faults/$$fault.out > $$log 2>&1; then \
	    echo "power ratio check passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -q "$$($(PYTHON) tests/cases/power_faults.py --fault $$fault --expect)" $$log || \
	    { echo "power ratio check failed the fault $$fault for another reason, see $$log"; exit 1; }; \
	  grep -m 1 "^FAIL: " $$log | sed "s/^/$$fault: /"; \
	done

# every own check runs, and the target fails afterwards if any of them failed
OWN_CHECKS := gate-scan test-gate-scan gate-reset test-gate-reset gate-traffic test-gate-traffic power-ratio test-power-ratio vt-mix test-vt-mix \
  check-views test-check-views
own-checks: $(GATE_NETLIST)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/logs/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(if echo " $$failed " | grep -q " $$check "; then echo FAIL; else echo PASS; fi)"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# the whole flow from a clean checkout to the hand-off views, the sign-off command, then the own checks,
# which read the command's power figure; the target fails if either fails
signoff: handoff
	@mkdir -p $(BUILD)/logs
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j 4 --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
