# Assisi-HTD implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 4
FIFO_PLACE ?= row

# Revisions
# REVISION=htd_b builds the strip revision in build/flow_b from the base's
# scan netlist, floorplan pins and scan chain order in build/flow.
REVISION ?= htd
BASE_DIR := build/flow
NETLIST_DIR := $(BASE_DIR)
ifeq ($(REVISION),htd)
ifeq ($(FIFO_PLACE),row)
FLOW_DIR := build/flow
else
FLOW_DIR := build/flow/$(FIFO_PLACE)
endif
else ifeq ($(REVISION),htd_b)
FLOW_DIR := build/flow_b
else
$(error REVISION is htd or htd_b, not $(REVISION))
endif
export NUM_THREADS FIFO_PLACE FLOW_DIR NETLIST_DIR BASE_DIR REVISION

OPENROAD := openroad -no_init -exit
LOGS := $(FLOW_DIR)/logs
RTL := $(wildcard rtl/*.sv)
SETUP := flow/setup.tcl flow/sram_lef.tcl

# Run a stage with its log and its time
define stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); $(2) 2>&1 | tee $(LOGS)/$(1).log; status=$$?; \
	echo "$(1) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/$(1).log; exit $$status
endef

.PHONY: synth scan floorplan pdn place groute cts grt route eco eco-clock eco2 final views swap-pins-test check-floorplan clock-skew four-state utilization density early sram-pins ci-flow clean-flow

synth: $(NETLIST_DIR)/1_synth.v
scan: $(NETLIST_DIR)/1_scan.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
groute: $(FLOW_DIR)/3_groute.odb

ifeq ($(REVISION),htd)
$(NETLIST_DIR)/1_synth.v: $(RTL) design.json flow/synth.tcl flow/held_flops.v flow/held_clears.v $(SETUP)
	$(call stage,1_synth,TMPDIR=/tmp yosys -q -l $(LOGS)/1_synth_full.log -c flow/synth.tcl)

$(NETLIST_DIR)/1_scan.odb: $(NETLIST_DIR)/1_synth.v flow/scan.tcl flow/trace.tcl $(SETUP)
	$(call stage,1_scan,$(OPENROAD) flow/scan.tcl)

build/flow_b/%: FORCE
	@$(MAKE) --no-print-directory REVISION=htd_b $@
else
# Bring the base's files up to date with the base's own rules
# The floorplan copies the base's pins, and placement stitches the chains in
# the order that the base's placement wrote.
$(BASE_DIR)/%: FORCE
	@$(MAKE) --no-print-directory REVISION=htd $@

$(FLOW_DIR)/2_floorplan.odb: $(BASE_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_place.odb: $(BASE_DIR)/3_place.odb

# The frozen table starts from the base's final database
signoff-run: $(BASE_DIR)/6_final.gds
endif

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/2_floorplan.odb: $(NETLIST_DIR)/1_scan.odb flow/floorplan.tcl $(SETUP)
	$(call stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(SETUP)
	$(call stage,2_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_pdn.odb flow/place.tcl flow/stitch.tcl flow/trace.tcl constraints/func.sdc $(SETUP)
	$(call stage,3_place,$(OPENROAD) flow/place.tcl)

$(FLOW_DIR)/3_groute.odb: $(FLOW_DIR)/3_place.odb flow/groute.tcl $(SETUP)
	$(call stage,3_groute,$(OPENROAD) flow/groute.tcl)

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/trace.tcl constraints/func.sdc constraints/shift.sdc $(SETUP)
	$(call stage,4_cts,$(OPENROAD) flow/cts.tcl)

route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.gds

# Global routing, antennas, legalization and fill are a stage of their own,
# so that detailed routing restarts from its database.
grt: $(FLOW_DIR)/5_1_grt.odb

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb flow/grt.tcl flow/spread.tcl $(SETUP)
	$(call stage,5_1_grt,$(OPENROAD) flow/grt.tcl)

# Where the route ends with markers between two nets on equivalent input
# pins of one cell, flow/swap_pins.tcl exchanges the pins and routes the two
# nets again, in a process of its own; with no marker it does nothing.
# As the ECO's route, the route stage mends and starts again in a new process
# where the router stops on a pin without access or a diagonal wire (status 3).
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/route.tcl flow/eco_procs.tcl flow/swap_pins.tcl flow/swap_procs.tcl $(SETUP)
	@rm -f $(FLOW_DIR)/5_route_retry.odb $(FLOW_DIR)/5_route_retry.txt
	$(call stage,5_route,(for attempt in 1 2 3 4 5 6; do $(OPENROAD) flow/route.tcl; status=$$?; [ $$status -eq 3 ] || break; done; \
	  [ $$status -eq 0 ] && $(OPENROAD) flow/swap_pins.tcl))

# The ECO repairs timing, slews and loads on the extracted route, then
# antennas (flow/eco.tcl), and routes the changed nets in detail again
# (flow/eco_route.tcl). Where the router stops on a pin without access or a
# diagonal wire, eco_route.tcl mends the database, writes a retry database
# and exits with status 3, and the router starts again in a new process, at
# most six times. Where the route ends with markers between nets on
# equivalent input pins of one cell, flow/swap_pins.tcl then exchanges the
# pins as in the route stage (SWAP_STAGE=eco).
eco: $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/5_eco_placed.odb: $(FLOW_DIR)/5_route.odb flow/eco.tcl flow/eco_procs.tcl flow/clock_balance.tcl constraints/func.sdc $(SETUP)
	$(call stage,5_eco_placed,$(OPENROAD) flow/eco.tcl)

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco_placed.odb flow/eco_route.tcl flow/eco_procs.tcl flow/swap_pins.tcl flow/swap_procs.tcl constraints/func.sdc $(SETUP)
	@rm -f $(FLOW_DIR)/5_eco_retry.odb $(FLOW_DIR)/5_eco_retry.txt
	$(call stage,5_eco,(for attempt in 1 2 3 4 5 6; do $(OPENROAD) flow/eco_route.tcl; status=$$?; [ $$status -eq 3 ] || break; done; \
	  [ $$status -eq 0 ] && SWAP_STAGE=eco $(OPENROAD) flow/swap_pins.tcl))

# Clock nets that the ECO's route detoured are routed again inside the route
# stage's guides (flow/eco_clock.tcl, scripts/clock_detours.py); with none,
# the database is written unchanged. Restarts as the ECO's route does.
eco-clock: $(FLOW_DIR)/5_eco_clock.odb

$(FLOW_DIR)/5_eco_clock.odb: $(FLOW_DIR)/5_eco.odb flow/eco_clock.tcl scripts/clock_detours.py flow/eco_procs.tcl constraints/func.sdc $(SETUP)
	@rm -f $(FLOW_DIR)/5_eco_clock_retry.odb $(FLOW_DIR)/5_eco_clock_retry.txt
	$(call stage,5_eco_clock,(for attempt in 1 2 3 4 5 6; do $(OPENROAD) flow/eco_clock.tcl; status=$$?; [ $$status -eq 3 ] || break; done; exit $$status))

# The ECO's second round repairs the first round's layout after eco-clock on
# its own extraction (antennas, slews, loads, hold and setup that the first
# round's route left), with the same scripts and ECO_TAG=eco2, which names
# its files 5_eco2*, and its own eco-clock stage.
eco2: $(FLOW_DIR)/5_eco2_clock.odb

$(FLOW_DIR)/5_eco2_placed.odb: $(FLOW_DIR)/5_eco_clock.odb flow/eco.tcl flow/eco_procs.tcl flow/clock_balance.tcl constraints/func.sdc $(SETUP)
	$(call stage,5_eco2_placed,ECO_TAG=eco2 $(OPENROAD) flow/eco.tcl)

$(FLOW_DIR)/5_eco2.odb: $(FLOW_DIR)/5_eco2_placed.odb flow/eco_route.tcl flow/eco_procs.tcl flow/swap_pins.tcl flow/swap_procs.tcl constraints/func.sdc $(SETUP)
	@rm -f $(FLOW_DIR)/5_eco2_retry.odb $(FLOW_DIR)/5_eco2_retry.txt
	$(call stage,5_eco2,(for attempt in 1 2 3 4 5 6; do ECO_TAG=eco2 $(OPENROAD) flow/eco_route.tcl; status=$$?; [ $$status -eq 3 ] || break; done; \
	  [ $$status -eq 0 ] && SWAP_STAGE=eco2 $(OPENROAD) flow/swap_pins.tcl))

$(FLOW_DIR)/5_eco2_clock.odb: $(FLOW_DIR)/5_eco2.odb flow/eco_clock.tcl scripts/clock_detours.py flow/eco_procs.tcl constraints/func.sdc $(SETUP)
	@rm -f $(FLOW_DIR)/5_eco2_clock_retry.odb $(FLOW_DIR)/5_eco2_clock_retry.txt
	$(call stage,5_eco2_clock,(for attempt in 1 2 3 4 5 6; do ECO_TAG=eco2 $(OPENROAD) flow/eco_clock.tcl; status=$$?; [ $$status -eq 3 ] || break; done; exit $$status))

# The finishing stage writes the database, DEF, netlist, SPEF and SDCs, and
# the GDS last, so the GDS stands for the whole stage.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/5_eco2_clock.odb flow/finish.tcl constraints/func.sdc constraints/shift.sdc $(SETUP)
	$(call stage,6_final,$(OPENROAD) flow/finish.tcl)

# Hand-off views
# Each corner's timing model is written in a session of its own, since with
# several corners loaded every model gets the slow clock-to-output.
# The views are named by revision, and the GDS, netlist, SPEFs and SDCs are
# gathered beside them, each SDC checked to stand alone.
VIEW_CORNERS := slow typical fast
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/$(REVISION)_$(corner).lib)

views: $(FLOW_DIR)/views/manifest.txt

$(FLOW_DIR)/views/$(REVISION)_%.lib: $(FLOW_DIR)/6_final.gds flow/views.tcl constraints/func.sdc $(SETUP)
	$(call stage,views_$*,CORNER=$* $(OPENROAD) flow/views.tcl)

$(FLOW_DIR)/views/manifest.txt: $(VIEWS) scripts/handoff.py
	$(call stage,handoff,python3 scripts/handoff.py --flow-dir $(FLOW_DIR) --revision $(REVISION))

# Project checks
clock-skew: $(FLOW_DIR)/4_cts.odb
	$(call stage,clock_skew,DB=$(FLOW_DIR)/4_cts.odb $(OPENROAD) scripts/clock_skew.tcl)

four-state: $(NETLIST_DIR)/1_synth.v tb/htd_four_state_tb.sv scripts/four_state.sh
	$(call stage,four_state,NETLIST=$(NETLIST_DIR)/1_synth.v OUT=$(FLOW_DIR)/four_state scripts/four_state.sh)

utilization: $(FLOW_DIR)/2_floorplan.odb scripts/utilization.tcl
	$(call stage,utilization,$(OPENROAD) scripts/utilization.tcl)

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(call stage,check_floorplan,DB=$(FLOW_DIR)/3_place.odb \
	  GUIDES=$(wildcard $(FLOW_DIR)/3_groute.guide) $(OPENROAD) scripts/check_floorplan.tcl)

density: $(FLOW_DIR)/3_place.odb
	$(call stage,density_map,DB=$(FLOW_DIR)/3_gplace.odb $(OPENROAD) scripts/density_map.tcl)

early: $(FLOW_DIR)/3_place.odb
	$(call stage,early,signoff run signoff/$(REVISION).toml --early $(FLOW_DIR)/3_place.odb)

sram-pins: $(FLOW_DIR)/3_place.odb scripts/sram_pins.tcl
	$(call stage,sram_pins,DB=$(FLOW_DIR)/3_place.odb REPORT=$(FLOW_DIR)/sram_pins.rpt $(OPENROAD) scripts/sram_pins.tcl)

# Test of the route stage's pin swap equivalence, on the kit's typical
# Liberty file (scripts/swap_pins_test.tcl)
swap-pins-test: flow/swap_procs.tcl scripts/swap_pins_test.tcl
	tclsh scripts/swap_pins_test.tcl $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# The scan shift and SRAM pin checks run in make signoff on the final layout,
# so that CI keeps to the placement and the checks that judge it.
ci-flow: swap-pins-test place check-floorplan density early utilization four-state

# Global-route congestion map
CONGESTION_DB ?= $(FLOW_DIR)/3_place.odb
CONGESTION_DIR ?= $(FLOW_DIR)/congestion

.PHONY: congestion
congestion: $(CONGESTION_DB) scripts/congestion_map.tcl scripts/congestion_map.py
	$(call stage,congestion_map,DB=$(CONGESTION_DB) OUT=$(CONGESTION_DIR) $(OPENROAD) scripts/congestion_map.tcl)
	$(PYTHON_EXE) scripts/congestion_map.py $(CONGESTION_DIR) --log $(LOGS)/congestion_map.log \
	  --image $(CONGESTION_DIR)/overflow.png | tee $(CONGESTION_DIR)/report.txt

# Scan shift simulation
# SCAN_NETLIST picks the netlist, so that the same run can check the final one.
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v

.PHONY: scan-sim
scan-sim: $(FLOW_DIR)/3_place.odb
	$(call stage,scan_shift_sim,python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) \
	  --chains $(FLOW_DIR)/3_scan_chains.txt --work $(FLOW_DIR)/scan_sim)

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/*.rpt $(FLOW_DIR)/*.txt $(FLOW_DIR)/logs \
	  $(FLOW_DIR)/*.def $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.sdc $(FLOW_DIR)/*.lyt $(FLOW_DIR)/views

# Hold of the pass values in detect, against a copy that loads every cycle
.PHONY: hold-check
hold-check:
	$(call stage,hold_check,OUT=build/hold_check scripts/hold_check.sh)

# Proof that detect never reads nu or w after a reload since its update began
.PHONY: nu-hold-proof
nu-hold-proof:
	$(call stage,nu_hold_proof,OUT=build/nu_hold formal/nu_hold.sh)

# Model and vectors
.PHONY: model cases ci

model:
	python3 model/check_model.py

cases:
	python3 model/cases.py

# Continuous integration
# Each step runs even when an earlier one failed, so that the log shows every
# miss, and the closing line counts them. The hold proof of mutant 109 and of
# the nu and w holds runs on one core beside the other steps, since it only
# needs the RTL (three minutes), and its log follows theirs; it had once
# stopped elaborating after RTL port changes that nothing else noticed.
CI_STEPS := signoff-function ci-flow
CI_SIDE_STEP := nu-hold-proof

ci:
	@passed=0; failed=0; mkdir -p build; \
	$(MAKE) --no-print-directory $(CI_SIDE_STEP) > build/ci_$(CI_SIDE_STEP).log 2>&1 & side=$$!; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "== $(CI_SIDE_STEP) (run beside the steps above)"; \
	if wait $$side; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "== $(CI_SIDE_STEP) failed"; fi; \
	cat build/ci_$(CI_SIDE_STEP).log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff-function
signoff-function:
	signoff run signoff/htd.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS)

# Layout picture for the README, rendered from the final GDS
PYTHON_EXE ?= python3

.PHONY: image
image: $(FLOW_DIR)/6_final.gds
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_DIR)/6_final.gds doc/layout.png

# Sign-off
# Both revisions are built to their views first. Every step then runs even
# when an earlier one failed, and the closing line counts them. The own checks
# run on the final layout where they can. The four-state simulation runs once,
# since both revisions share the synthesised netlist.
SIGNOFF_STEPS := signoff-run scan-sim-final four-state utilization clock-skew-final sram-pins-final density check-floorplan
SIGNOFF_STEPS_B := $(filter-out four-state,$(SIGNOFF_STEPS))

.PHONY: signoff signoff-run scan-sim-final clock-skew-final sram-pins-final pin-compare
signoff:
	$(MAKE) --no-print-directory REVISION=htd views
	$(MAKE) --no-print-directory REVISION=htd_b views
	@passed=0; failed=0; \
	for run in $(addprefix htd:,$(SIGNOFF_STEPS)) $(addprefix htd_b:,$(SIGNOFF_STEPS_B)) htd_b:pin-compare; do \
	  revision=$${run%%:*}; step=$${run#*:}; \
	  echo "== $$revision $$step"; \
	  if $(MAKE) --no-print-directory REVISION=$$revision $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$revision $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: $(FLOW_DIR)/6_final.gds
	signoff run signoff/$(REVISION).toml -j $(NUM_THREADS)

# Compare the strip revision's pins with the base's
pin-compare: $(BASE_DIR)/6_final.gds build/flow_b/6_final.gds scripts/pin_compare.py
	$(call stage,pin_compare,python3 scripts/pin_compare.py $(BASE_DIR)/6_final.odb build/flow_b/6_final.odb \
	  --report build/flow_b/pin_compare.rpt)

scan-sim-final: $(FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW_DIR)/6_final.v

sram-pins-final: $(FLOW_DIR)/6_final.gds
	$(call stage,sram_pins_final,DB=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final_slow.spef \
	  REPORT=$(FLOW_DIR)/sram_pins_final.rpt $(OPENROAD) scripts/sram_pins.tcl)

clock-skew-final: $(FLOW_DIR)/6_final.gds
	$(call stage,clock_skew_final,DB=$(FLOW_DIR)/6_final.odb SPEF_PREFIX=$(FLOW_DIR)/6_final \
	  $(OPENROAD) scripts/clock_skew.tcl)
