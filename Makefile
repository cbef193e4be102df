# ----------------------------------------------------------------------------
# Makefile  Farnham-DFE flow, RTL to GDS and sign-off
# ----------------------------------------------------------------------------

DESIGN     := farnham_dfe
ENGINES    ?= 54
THREADS    ?= 4
FLOW_HOME  ?= /opt/orfs/flow
BUILD      ?= build/flow/$(DESIGN)
NETLIST    ?= $(BUILD)/1_synth.v
SDC        ?= constraints/func.sdc
PLACE_TIMING_DRIVEN ?= 0

export ENGINES THREADS FLOW_HOME NETLIST SDC PLACE_TIMING_DRIVEN
export BUILD_DIR := $(BUILD)
export QT_QPA_PLATFORM := offscreen

SHELL      := /bin/bash
OPENROAD   := openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF    := signoff run signoff/$(DESIGN).toml

RTL_FILES  := $(sort $(shell find rtl macros -type f 2>/dev/null))

# Synthesis reads the top, files, include folders and defines of design.json.
# The key takes those alone, so that a change of the bench's runs does not
# lay the block out again.
DESIGN_SYNTH := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(json.dumps([d["top"], d["files"], d.get("inc"), d.get("defines")]))' | sha256sum | cut -c1-64)
COMMON     := flow/platform.tcl

# Written by scripts/spare_places.tcl from release 1.0's placement
SPARE_TABLE := flow/spare_islands.tsv

.PHONY: all synth floorplan spares pdn place scan cts cts-hold grt route eco finish gds views test \
        check-model grid-drc early check-floorplan check-shift-clocks four-state scan-flush own-checks selftest-checks signoff clean
all: gds views

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# A stage runs again only when the hash of its inputs differs from the key
# stored by its last good run. Each key takes in the key of the stage before
# it, so file dates never matter and a fresh clone redoes nothing that it has.
#   $(1) stage  $(2) stage before  $(3) input files  $(4) settings
#   $(5) output  $(6) command  $(7) folder of keys and logs, if not $(BUILD)
define run_stage
	@mkdir -p $(or $(7),$(BUILD))/logs
	@key=$$( { cat $(or $(7),$(BUILD))/$(2).key 2>/dev/null; \
	           sha256sum $(3); echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$(cat $(or $(7),$(BUILD))/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(or $(7),$(BUILD))/$(1).key; \
	  echo "$(1): running, log in $(or $(7),$(BUILD))/logs/$(1).log"; \
	  if ! $(6) > $(or $(7),$(BUILD))/logs/$(1).log 2>&1; then \
	    tail -n 40 $(or $(7),$(BUILD))/logs/$(1).log; \
	    echo "$(1): FAILED"; \
	    exit 1; \
	  fi; \
	  grep -E '^$(1) +[0-9.]+ s' $(or $(7),$(BUILD))/logs/$(1).log || true; \
	  echo "$$key" > $(or $(7),$(BUILD))/$(1).key; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:
	$(call run_stage,synth,,flow/synth.tcl $(RTL_FILES),ENGINES=$(ENGINES) $(FLOW_HOME) $(DESIGN_SYNTH),\
	  $(BUILD)/1_synth.v,\
	  SYNTH_NETLIST=$(BUILD)/1_synth.v SYNTH_REPORTS=$(BUILD)/synth \
	  SYNTH_THREADS=$(THREADS) yosys -c flow/synth.tcl)

# A netlist named on the command line is taken as it is, without synthesis.
ifeq ($(NETLIST),$(BUILD)/1_synth.v)
floorplan: synth
endif

floorplan:
	$(call run_stage,floorplan,,$(NETLIST) $(COMMON) flow/floorplan.tcl $(SPARE_TABLE) $(sort $(wildcard pins/*.pins)),\
	  $(FLOW_HOME),$(BUILD)/2_floorplan.odb,\
	  $(OPENROAD) flow/floorplan.tcl)

spares: floorplan
	$(call run_stage,spares,floorplan,$(COMMON) flow/report.tcl flow/spares.tcl $(SPARE_TABLE),,\
	  $(BUILD)/2_spares.odb,\
	  $(OPENROAD) flow/spares.tcl)

pdn: spares
	$(call run_stage,pdn,spares,$(COMMON) flow/pdn.tcl,,\
	  $(BUILD)/3_pdn.odb,\
	  $(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,pdn,$(COMMON) flow/report.tcl flow/place.tcl $(SDC),PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN),\
	  $(BUILD)/4_place.odb,\
	  $(OPENROAD) flow/place.tcl)

scan: place
	$(call run_stage,scan,place,$(COMMON) flow/scan.tcl,,\
	  $(BUILD)/4_scan.odb,\
	  $(OPENROAD) flow/scan.tcl)

# The tree stage reads signoff/pending only for a row of the clock report,
# so its key takes that row's presence and not the other rows.
CLOCK_REPORT_PENDING := $(shell grep -q '^clock_report[[:space:]]' signoff/pending 2>/dev/null && echo listed || echo unlisted)

cts: scan
	$(call run_stage,cts,scan,$(COMMON) flow/report.tcl flow/cts.tcl $(SDC) scripts/clock_report.tcl scripts/check_common.tcl,clock_report $(CLOCK_REPORT_PENDING),\
	  $(BUILD)/5_1_cts.odb,\
	  $(OPENROAD) flow/cts.tcl)

cts-hold: cts
	$(call run_stage,cts_hold,cts,$(COMMON) flow/report.tcl flow/cts_hold.tcl $(SDC),,\
	  $(BUILD)/5_cts.odb,\
	  $(OPENROAD) flow/cts_hold.tcl)

grt: cts-hold
	$(call run_stage,grt,cts_hold,$(COMMON) flow/report.tcl flow/routing.tcl flow/grt.tcl flow/grt_clock.tcl flow/grt_ff.tcl flow/grt_shift.tcl $(SDC) constraints/shift.sdc,,\
	  $(BUILD)/6_grt.odb,\
	  { $(OPENROAD) flow/grt.tcl && $(OPENROAD) flow/grt_clock.tcl \
	    && $(OPENROAD) flow/grt_ff.tcl && $(OPENROAD) flow/grt_shift.tcl; })

route: grt
	$(call run_stage,route,grt,$(COMMON) flow/report.tcl flow/routing.tcl flow/timing_report.tcl flow/route.tcl $(SDC),,\
	  $(BUILD)/7_route.odb,\
	  { STAGE=route CORNER=ss $(OPENROAD) flow/timing_report.tcl \
	    && STAGE=route CORNER=ff $(OPENROAD) flow/timing_report.tcl \
	    && $(OPENROAD) flow/route.tcl; })

# The ECO repairs one mode and one corner a session, each on the SPEF of an
# extraction session ahead of it, and its last session routes the nets that
# the repairs changed. A route session that stops on pins without access
# (DRT-1231) lists their nets and ends with status 3, and the next session,
# a new one, removes those nets' wires too. A second route in one session
# does not converge.
ECO_ROUTE_SESSIONS := 4

eco: route
	$(call run_stage,eco,route,$(COMMON) flow/report.tcl flow/routing.tcl flow/eco.tcl $(SDC) constraints/shift.sdc,,\
	  $(BUILD)/7_eco.odb,\
	  ( for step in func_ss func_ff shift_ss shift_ff; do \
	      ECO_STEP=$$step ECO_EXTRACT=1 $(OPENROAD) flow/eco.tcl \
	      && ECO_STEP=$$step $(OPENROAD) flow/eco.tcl || exit 1; \
	    done; \
	    for session in $$(seq $(ECO_ROUTE_SESSIONS)); do \
	      ECO_STEP=route $(OPENROAD) flow/eco.tcl; status=$$?; \
	      [ $$status -eq 3 ] || exit $$status; \
	      echo "eco: route session $$session stopped on pins without access (DRT-1231)"; \
	    done; \
	    echo "eco: FAIL: pins without access after $(ECO_ROUTE_SESSIONS) route sessions"; exit 1 ))

finish: eco
	$(call run_stage,finish,eco,$(COMMON) flow/report.tcl flow/routing.tcl flow/finish.tcl flow/timing_report.tcl $(SDC),,\
	  $(BUILD)/final.odb,\
	  { $(OPENROAD) flow/finish.tcl \
	    && STAGE=finish CORNER=ss $(OPENROAD) flow/timing_report.tcl \
	    && STAGE=finish CORNER=ff $(OPENROAD) flow/timing_report.tcl; })

# Each corner is written in sessions of its own: the hand-off SDCs of both
# modes, then the Liberty model from the model SDC that the first writes,
# and the LEF abstract with the slow corner.
VIEW_SCRIPTS   := flow/views.tcl scripts/handoff_sdc.tcl scripts/check_lef.py scripts/check_views.tcl
VIEW_TOLERANCE := 200

views_command = { for corner in ss tt ff; do \
	      BUILD_DIR=$(1) MODE=func CORNER=$$corner $(OPENROAD) scripts/handoff_sdc.tcl \
	      && BUILD_DIR=$(1) MODE=shift CORNER=$$corner $(OPENROAD) scripts/handoff_sdc.tcl \
	      && BUILD_DIR=$(1) CORNER=$$corner $(OPENROAD) flow/views.tcl \
	      && BUILD_DIR=$(1) CORNER=$$corner TOLERANCE=$(VIEW_TOLERANCE) sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_views.tcl \
	      || exit 1; \
	    done \
	    && python3 scripts/check_lef.py --lef $(1)/$(DESIGN).lef --def $(1)/final.def; }

views: finish
	$(call run_stage,views,finish,$(COMMON) flow/report.tcl $(VIEW_SCRIPTS) constraints/func.sdc constraints/shift.sdc $(sort $(wildcard pins/*.pins)),,\
	  $(BUILD)/$(DESIGN)_ff.lib,\
	  $(call views_command,$(BUILD)))

# The stream's technology file is written into the build folder, because
# KLayout finds the LEF files relative to the DEF. The RAM models have no
# layout, so their cells may stay empty.
KIT      := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram_256x128.lef
CELL_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

klayout_tech = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(1)

gds_command = env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(1)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	    -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

gds: finish
	$(call klayout_tech,$(BUILD))
	$(call run_stage,gds,finish,$(FLOW_HOME)/util/def2stream.py,,\
	  $(BUILD)/final.gds,\
	  $(call gds_command,$(BUILD)))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
test: check-model
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

check-model:
	python3 model/check_schedule.py --engines $(ENGINES)
	python3 model/gen_vectors.py --check

# The kit's deck on the power grid alone, before anything is placed. The
# grid's own M1 rails and V1 cuts are left out, because the deck's V1 rules
# take hours on them.
grid-drc: pdn
	RAILS=0 THREADS=$(THREADS) scripts/grid_drc.sh $(BUILD)/3_pdn.odb $(BUILD)/grid_drc

early: place
	$(SIGNOFF) --early $(BUILD)/4_place.odb

check-floorplan: scan
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# Under the shift constraints every register clock pin of the stitched
# design must receive a rising test_clk edge.
check-shift-clocks: scan
	ODB=$(BUILD)/4_scan.odb SDC=constraints/shift.sdc REPORT=$(BUILD)/logs/shift_clocks.rpt \
	  $(OPENROAD) scripts/check_shift_clocks.tcl

# Four-state reset simulation of the RTL and the synthesized netlist, and the
# scan flush through the stitched placed netlist
four-state: synth
	BUILD_DIR=$(BUILD)/four_state scripts/four_state.sh rtl
	BUILD_DIR=$(BUILD)/four_state scripts/four_state.sh $(NETLIST)

scan-flush: scan
	python3 scripts/scan_flush.py --database $(BUILD)/4_scan.odb \
	  --chains $(BUILD)/scan_chains.txt --work $(BUILD)/scan_flush_placed

# Pin access of every spare pin on the routed base, and the island table
# (doc/spare_islands.rst, generated) with the clock leaves near each island.
# ISLAND_RUN names the run in the table's header.
.PHONY: spare-access island-table
spare-access: finish
	ODB=$(BUILD)/final.odb REPORT=$(BUILD)/logs/spare_access.rpt \
	  $(OPENROAD) scripts/spare_access.tcl

island-table: finish
	ODB=$(BUILD)/final.odb RUN=$(ISLAND_RUN) OUTPUT=doc/spare_islands.rst \
	  $(OPENROAD) scripts/island_table.tcl

# Placement digest of the final database. DIGEST_COMMIT and DIGEST_RUN name
# the release run in its header.
.PHONY: digest
digest: finish
	DIGEST_COMMIT=$(DIGEST_COMMIT) DIGEST_RUN=$(DIGEST_RUN) ODB=$(BUILD)/final.odb \
	  OUT=$(BUILD)/layout_digest.txt $(OPENROAD) scripts/layout_digest.tcl

# Sign-off and the project's own checks on the final design. A failed own
# check stops the target unless its key stands in signoff/pending.
own-checks: gds
	THREADS=$(THREADS) scripts/own_checks.sh $(BUILD)

# The own checks, each seen to fail on a damaged copy of the placed and
# tree databases or on a bad constraint
selftest-checks: scan cts-hold finish
	THREADS=$(THREADS) PLACED_ODB=$(BUILD)/4_place.odb TREE_ODB=$(BUILD)/5_cts.odb \
	  ROUTED_ODB=$(BUILD)/final.odb scripts/selftest_checks.sh

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: gds views
	$(SIGNOFF) $(SIGNOFF_ARGS); status=$$?; \
	  THREADS=$(THREADS) scripts/own_checks.sh $(BUILD) || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Release 1.2 patch on the sources
# ----------------------------------------------------------------------------
# The change of release 1.2 is a patch that make applies to a copy of the
# sources, whose vectors are generated again from its model, so that its
# bench runs on the present RTL. Its metal edit of release 1.1's database
# (flow/eco_*, scripts/eco_wiring.py and the rest of its stages) runs at
# commit 7ee235d and is not part of this build.
ECO_PATCH   := eco/release_1_2.patch
ECO_DIR     := build/eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_COPY    := design.json rtl macros tb model tests scripts flow constraints pins signoff runs
ECO_SIGNOFF := signoff run signoff/$(DESIGN)_eco.toml

.PHONY: eco-source eco-test
eco-source:
	$(call run_stage,eco_source,,$(ECO_PATCH) eco/design_json.py $(sort $(shell find $(ECO_COPY) -type f 2>/dev/null)),,\
	  $(ECO_DIR)/design.json,\
	  { rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) \
	    && cp -r $(ECO_COPY) $(ECO_SOURCE)/ \
	    && patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH) \
	    && python3 $(ECO_SOURCE)/model/gen_vectors.py --engines $(ENGINES) \
	    && python3 $(ECO_SOURCE)/model/gen_vectors.py --engines $(ENGINES) --check \
	    && python3 eco/design_json.py $(ECO_SOURCE) --out $(ECO_DIR)/design.json; },$(ECO_DIR))

eco-test: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants

# Scan shift entered from traffic at every clk_f edge of the schedule, at 54
# and 64 engines, on the sources and on the patched copy. Both runs go
# ahead, so that each gives its own result.
.PHONY: shift-entry
shift-entry: eco-source
	@status=0; \
	  THREADS=$(THREADS) scripts/shift_entry.sh --work build/shift_entry || status=1; \
	  THREADS=$(THREADS) scripts/shift_entry.sh --source $(ECO_SOURCE) --work $(ECO_DIR)/shift_entry || status=1; \
	  exit $$status

clean:
	rm -rf $(BUILD)
