# Turaco-CDR implementation flow. Stages redo only when the content of their
# inputs changes: each stage depends on a stamp file of input hashes.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

OUT ?= build
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.v))
PLATFORM_DIR := build/platform
FLOW_DIR := flow

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads 8 -exit
STAMP := scripts/stamp.sh

LANE := $(OUT)/cdr_lane
TOP := $(OUT)/turaco_cdr

RAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
RAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export FLOW_DIR PLATFORM_DIR

.PHONY: all platform lane top lane-synth lane-floorplan lane-pdn lane-place lane-views \
	top-synth top-floorplan top-pdn top-place ci-lane check-floorplan check-256x128 clean-lane clean-top
.PHONY: FORCE

all: top-place

# PLATFORM
platform: $(PLATFORM_DIR)/.ready

$(PLATFORM_DIR).stamp: FORCE
	@$(STAMP) $@ scripts/make_platform.sh scripts/check_no_256x128.sh -- "$(FLOW_HOME)"

$(PLATFORM_DIR)/.ready: $(PLATFORM_DIR).stamp
	scripts/make_platform.sh $(PLATFORM_DIR)
	touch $@

# LANE SETTINGS
lane: lane-place
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb
lane-views: $(LANE)/views/cdr_lane.lef

LANE_SDC := constraints/cdr_lane.sdc
LANE_ENV = DESIGN=cdr_lane RESULTS_DIR=$(LANE) REPORTS_DIR=$(LANE)/reports \
	SDC_FILE=$(LANE_SDC) MACRO_LEFS="$(RAM_LEFS)" MACRO_LIBS="$(RAM_LIBS)"

# Synthesis: units of about 3,000 gate equivalents and more keep their own module.
LANE_SYNTH_ENV = $(LANE_ENV) RTL_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="" \
	SYNTH_KEEP_MIN_COST=$(LANE_KEEP_MIN_COST) CLOCK_PERIOD=1250
LANE_KEEP_MIN_COST ?= 3000

# Placement: the lane packs to the same density as its 53% target.
LANE_PLACE_ENV = $(LANE_ENV) PLACE_DENSITY=$(LANE_DENSITY) PIN_HOR_LAYERS=M4 PIN_VER_LAYERS=M5 \
	ALLOW_SLVT=$(LANE_SLVT)
LANE_DENSITY ?= 0.62
LANE_SLVT ?= 0

# LANE STAGES
$(LANE)/stamps/1_synth: FORCE | $(PLATFORM_DIR)/.ready
	@$(STAMP) $@ $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(PLATFORM_DIR).stamp -- $(LANE_SYNTH_ENV)

$(LANE)/1_synth.v: $(LANE)/stamps/1_synth
	mkdir -p $(LANE)/logs
	env $(LANE_SYNTH_ENV) $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(LANE)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(LANE)/logs/1_synth.log; exit 1; }
	scripts/check_no_256x128.sh $@

$(LANE)/stamps/2_floorplan: $(LANE)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/cdr_lane/floorplan.tcl $(LANE_SDC) -- $(LANE_ENV)

$(LANE)/2_floorplan.odb: $(LANE)/stamps/2_floorplan
	env $(LANE_ENV) $(OPENROAD) $(FLOW_DIR)/cdr_lane/floorplan.tcl > $(LANE)/logs/2_floorplan.log 2>&1 \
		|| { tail -20 $(LANE)/logs/2_floorplan.log; exit 1; }

$(LANE)/stamps/3_pdn: $(LANE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/cdr_lane/pdn.tcl -- $(LANE_ENV)

$(LANE)/3_pdn.odb: $(LANE)/stamps/3_pdn
	env $(LANE_ENV) $(OPENROAD) $(FLOW_DIR)/cdr_lane/pdn.tcl > $(LANE)/logs/3_pdn.log 2>&1 \
		|| { tail -20 $(LANE)/logs/3_pdn.log; exit 1; }

$(LANE)/stamps/4_place: $(LANE)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/place.tcl $(LANE_SDC) -- $(LANE_PLACE_ENV)

$(LANE)/4_place.odb: $(LANE)/stamps/4_place
	env $(LANE_PLACE_ENV) $(OPENROAD) $(FLOW_DIR)/place.tcl > $(LANE)/logs/4_place.log 2>&1 \
		|| { tail -20 $(LANE)/logs/4_place.log; exit 1; }
	cat $(LANE)/reports/place_summary.txt

# LANE VIEWS FOR THE TOP
# One session a corner, because a session with several corners writes the
# slow clock-to-output into every view.
$(LANE)/stamps/views: $(LANE)/4_place.odb FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/views.tcl $(LANE_SDC) -- $(LANE_ENV)

$(LANE)/views/cdr_lane.lef: $(LANE)/stamps/views
	mkdir -p $(LANE)/views
	for corner in SS TT FF; do \
		env $(LANE_ENV) CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/views.tcl > $(LANE)/logs/views_$$corner.log 2>&1 \
			|| { tail -20 $(LANE)/logs/views_$$corner.log; exit 1; }; \
	done

# TOP SETTINGS
top: top-place
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

TOP_SDC := constraints/turaco_cdr.sdc
TOP_ENV = DESIGN=turaco_cdr RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) \
	MACRO_LEFS="$(LANE)/views/cdr_lane.lef" MACRO_LIBS="$(LANE)/views/cdr_lane_@CORNER@.lib"
TOP_SYNTH_ENV = $(TOP_ENV) RTL_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES=cdr_lane \
	SYNTH_KEEP_MIN_COST=0 CLOCK_PERIOD=1250 MACRO_LIBS="$(RAM_LIBS)"
TOP_PLACE_ENV = $(TOP_ENV) PLACE_DENSITY=$(TOP_DENSITY) PIN_HOR_LAYERS="M4 M6" PIN_VER_LAYERS="M5 M7" \
	ALLOW_SLVT=0
TOP_DENSITY ?= 0.60

# TOP STAGES
$(TOP)/stamps/1_synth: FORCE | $(PLATFORM_DIR)/.ready
	@$(STAMP) $@ $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(PLATFORM_DIR).stamp -- $(TOP_SYNTH_ENV)

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	mkdir -p $(TOP)/logs
	env $(TOP_SYNTH_ENV) $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(TOP)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	scripts/check_no_256x128.sh $@

$(TOP)/stamps/2_floorplan: $(TOP)/1_synth.v $(LANE)/views/cdr_lane.lef FORCE
	@$(STAMP) $@ $< $(LANE)/views/cdr_lane.lef $(LANE)/views/cdr_lane_SS.lib $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/turaco_cdr/floorplan.tcl \
		$(TOP_SDC) -- $(TOP_ENV)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/2_floorplan
	env $(TOP_ENV) $(OPENROAD) $(FLOW_DIR)/turaco_cdr/floorplan.tcl > $(TOP)/logs/2_floorplan.log 2>&1 \
		|| { tail -20 $(TOP)/logs/2_floorplan.log; exit 1; }

$(TOP)/stamps/3_pdn: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/turaco_cdr/pdn.tcl -- $(TOP_ENV)

$(TOP)/3_pdn.odb: $(TOP)/stamps/3_pdn
	env $(TOP_ENV) $(OPENROAD) $(FLOW_DIR)/turaco_cdr/pdn.tcl > $(TOP)/logs/3_pdn.log 2>&1 \
		|| { tail -20 $(TOP)/logs/3_pdn.log; exit 1; }

$(TOP)/stamps/4_place: $(TOP)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/place.tcl $(TOP_SDC) -- $(TOP_PLACE_ENV)

$(TOP)/4_place.odb: $(TOP)/stamps/4_place
	env $(TOP_PLACE_ENV) $(OPENROAD) $(FLOW_DIR)/place.tcl > $(TOP)/logs/4_place.log 2>&1 \
		|| { tail -20 $(TOP)/logs/4_place.log; exit 1; }
	cat $(TOP)/reports/place_summary.txt

# CHECKS
check-256x128:
	scripts/check_no_256x128.sh $(wildcard $(LANE)/*.v $(LANE)/*.odb $(LANE)/views $(TOP)/*.v $(TOP)/*.odb)

check-floorplan: $(LANE)/4_place.odb $(TOP)/4_place.odb
	env $(LANE_PLACE_ENV) LEVEL=cdr_lane ODB=$(LANE)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	env $(TOP_PLACE_ENV) LEVEL=turaco_cdr ODB=$(TOP)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# CI runs the lane through global placement and fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a supply
# pin left open.
ci-lane: $(LANE)/4_place.odb
	env $(LANE_PLACE_ENV) $(OPENROAD) $(FLOW_DIR)/ci_checks.tcl > $(LANE)/logs/ci_checks.log 2>&1 \
		|| { cat $(LANE)/logs/ci_checks.log; exit 1; }
	cat $(LANE)/logs/ci_checks.log
	scripts/check_no_256x128.sh $(LANE)/1_synth.v $(LANE)/4_place.odb
	env $(LANE_PLACE_ENV) LEVEL=cdr_lane ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

# CONTINUOUS INTEGRATION
# Function checks at both levels, the four-state reset check, the lane through
# global placement with its floorplan checks, and the early sign-off of each
# level's constraints.
.PHONY: ci ci-function ci-early

ci: ci-function reset-xcheck ci-lane ci-early

ci-function:
	signoff lock
	signoff run signoff/turaco_cdr.toml --only lock,design,bench --out $(OUT)/signoff/ci-turaco_cdr
	signoff run signoff/cdr_lane.toml --only lock,design,bench --out $(OUT)/signoff/ci-cdr_lane

ci-early: $(LANE)/4_place.odb $(TOP)/1_synth.v
	signoff run signoff/cdr_lane.toml --early $(LANE)/4_place.odb
	signoff run signoff/turaco_cdr.toml --early $(TOP)/1_synth.v

# PICTURES
doc/images/turaco_cdr_place.png: $(TOP)/4_place.odb scripts/layout_picture.tcl
	ODB=$< PNG=$@ SCALE=1.0 QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl

# RESET CHECK
.PHONY: reset-xcheck

reset-xcheck:
	scripts/reset_xcheck.sh
