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

# The clock tree stage's procedures, one file for each correction.
CLOCK_TREE_FILES := $(FLOW_DIR)/clock_tree.tcl $(sort $(wildcard $(FLOW_DIR)/clock/*.tcl))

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

# BACKEND STAGES
# One template serves both levels: $(1) results folder, $(2) SDC, $(3) name of
# the settings variable, $(4) design name, $(5) the views of lower levels that
# the stages read, whose content each stage's stamp holds as well.
define backend_stages
$(1)/stamps/5_cts: $(1)/4_place.odb FORCE
	@$$(STAMP) $$@ $$< $$(FLOW_DIR)/libraries.tcl $$(FLOW_DIR)/cts.tcl $$(FLOW_DIR)/cts_mirror.tcl $$(CLOCK_TREE_FILES) $(2) $(5) -- $$($(3))

# Two sessions: the tree and its repairs, then the cells' mirroring, which
# repeats exactly only in a session of its own (flow/cts_mirror.tcl).
$(1)/5_cts.odb: $(1)/stamps/5_cts
	env $$($(3)) $$(OPENROAD) $$(FLOW_DIR)/cts.tcl > $(1)/logs/5_cts.log 2>&1 \
		|| { tail -20 $(1)/logs/5_cts.log; exit 1; }
	env $$($(3)) $$(OPENROAD) $$(FLOW_DIR)/cts_mirror.tcl > $(1)/logs/5_cts_mirror.log 2>&1 \
		|| { tail -20 $(1)/logs/5_cts_mirror.log; exit 1; }
	cat $(1)/reports/cts_summary.txt

$(1)/stamps/6_1_groute: $(1)/5_cts.odb FORCE
	@$$(STAMP) $$@ $$< $$(FLOW_DIR)/libraries.tcl $$(FLOW_DIR)/groute.tcl $(2) $(5) -- $$($(3)) $$($(3)_GROUTE)

$(1)/6_1_groute.odb: $(1)/stamps/6_1_groute
	env $$($(3)) $$($(3)_GROUTE) $$(OPENROAD) $$(FLOW_DIR)/groute.tcl > $(1)/logs/6_1_groute.log 2>&1 \
		|| { tail -20 $(1)/logs/6_1_groute.log; exit 1; }
	cat $(1)/reports/groute_summary.txt

$(1)/stamps/6_2_route: $(1)/6_1_groute.odb FORCE
	@$$(STAMP) $$@ $$< $$(FLOW_DIR)/libraries.tcl $$(FLOW_DIR)/droute.tcl $$(FLOW_DIR)/reroute.tcl $(5) -- $$($(3)) $$($(3)_DROUTE)

$(1)/6_2_route.odb: $(1)/stamps/6_2_route
	env $$($(3)) $$($(3)_DROUTE) $$(OPENROAD) $$(FLOW_DIR)/droute.tcl > $(1)/logs/6_2_route.log 2>&1 \
		|| { tail -20 $(1)/logs/6_2_route.log; exit 1; }

# The ECO stage repairs what extraction shows on the routed database. With no
# miss it copies the routed database, whose date the copy keeps, so the
# result is touched to stand newer than its stamp.
$(1)/stamps/6_3_eco: $(1)/6_2_route.odb FORCE
	@$$(STAMP) $$@ $$< $$(FLOW_DIR)/libraries.tcl $$(FLOW_DIR)/extract.tcl $$(FLOW_DIR)/eco.tcl $$(FLOW_DIR)/reroute.tcl $$($(3)_ECO_FILES) $(2) $(5) -- $$($(3)) $$($(3)_DROUTE) $$($(3)_ECO)

$(1)/6_3_eco.odb: $(1)/stamps/6_3_eco
	env $$($(3)) EXTRACT_STAGE=6_2_route $$(OPENROAD) $$(FLOW_DIR)/extract.tcl > $(1)/logs/6_2_extract.log 2>&1 \
		|| { tail -20 $(1)/logs/6_2_extract.log; exit 1; }
	env $$($(3)) $$($(3)_DROUTE) $$($(3)_ECO) $$(OPENROAD) $$(FLOW_DIR)/eco.tcl > $(1)/logs/6_3_eco.log 2>&1 \
		|| { tail -20 $(1)/logs/6_3_eco.log; exit 1; }
	touch $$@
	cat $(1)/reports/eco_before.txt $(1)/reports/eco_after.txt

# The electrical stage swaps each driver that the ECO's last route leaves over
# a slew or capacitance limit to its SLVT twin, which needs no new wires, and
# with no miss copies the ECO's database.
$(1)/stamps/6_4_electrical: $(1)/6_3_eco.odb FORCE
	@$$(STAMP) $$@ $$< $(1)/6_3_eco.spef $$(FLOW_DIR)/libraries.tcl $$(FLOW_DIR)/eco_electrical.tcl $(2) $(5) -- $$($(3))

$(1)/6_4_electrical.odb: $(1)/stamps/6_4_electrical
	env $$($(3)) $$(OPENROAD) $$(FLOW_DIR)/eco_electrical.tcl > $(1)/logs/6_4_electrical.log 2>&1 \
		|| { tail -20 $(1)/logs/6_4_electrical.log; exit 1; }
	cat $(1)/reports/eco_electrical.txt

# The final stage redoes on a change of the ECO's database or its scripts by
# content, like the others, so an ECO that runs again and finds no miss
# leaves the GDS and the views as they are.
$(1)/stamps/6_final: $(1)/6_4_electrical.odb FORCE
	@$$(STAMP) $$@ $$< $$(FLOW_DIR)/final.tcl scripts/write_gds.sh scripts/gds_fixed_dates.py $$($(3)_GDS) -- $$($(3))

$(1)/6_final.gds: $(1)/stamps/6_final
	env $$($(3)) $$(OPENROAD) $$(FLOW_DIR)/final.tcl > $(1)/logs/6_final.log 2>&1 \
		|| { tail -20 $(1)/logs/6_final.log; exit 1; }
	env $$($(3)) MACRO_GDS="$$($(3)_GDS)" scripts/write_gds.sh $(1) $(4) > $(1)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(1)/logs/6_gds.log; exit 1; }
	scripts/check_no_256x128.sh $(1)/6_final.v $(1)/6_final.gds

# Views for the next level, one session a corner, because a session with
# several corners writes the slow clock-to-output into every view. The SDC of
# each mode comes from a session of its own. The folder is emptied first, so
# that no view of an older name ships. Like the stages, the views redo on a
# change of their inputs' content: with a rule on dates, a fresh checkout
# beside a kept build wrote them again, since its scripts stand newer.
$(1)/stamps/views: $(1)/6_final.gds FORCE
	@$$(STAMP) $$@ $$< $(1)/6_final.odb $(1)/6_final.spef $$(FLOW_DIR)/libraries.tcl $$(FLOW_DIR)/views.tcl $(2) -- $$($(3))

$(1)/views/$(4).lef: $(1)/stamps/views
	rm -rf $(1)/views
	mkdir -p $(1)/views
	for corner in SS TT FF; do \
		env $$($(3)) CORNERS= SIGNOFF_MODE=func CORNER=$$$$corner $$(OPENROAD) $$(FLOW_DIR)/views.tcl \
			> $(1)/logs/views_$$$$corner.log 2>&1 || { tail -20 $(1)/logs/views_$$$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		env $$($(3)) CORNERS= CORNER=SS SIGNOFF_MODE=$$$$mode VIEWS=constraints $$(OPENROAD) $$(FLOW_DIR)/views.tcl \
			> $(1)/logs/views_$$$$mode.log 2>&1 || { tail -20 $(1)/logs/views_$$$$mode.log; exit 1; }; \
	done
	scripts/check_no_256x128.sh $(1)/views

# The same sessions write the other views.
$(1)/views/$(4).gds $(1)/views/$(4).v $(1)/views/$(4).spef \
		$(foreach mode,func shift,$(1)/views/$(4)_$(mode).sdc) \
		$(foreach corner,SS TT FF,$(1)/views/$(4)_$(corner).lib): $(1)/views/$(4).lef ;
endef

# LANE SETTINGS
lane: lane-place
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb
lane-views: $(LANE)/views/cdr_lane.lef

LANE_SDC := constraints/cdr_lane.sdc
LANE_ENV = DESIGN=cdr_lane RESULTS_DIR=$(LANE) REPORTS_DIR=$(LANE)/reports SIGNOFF_MODE=flow \
	SDC_FILE=$(LANE_SDC) MACRO_LEFS="$(RAM_LEFS)" MACRO_LIBS="$(RAM_LIBS)"

# Synthesis: units of about 3,000 gate equivalents and more keep their own module.
LANE_SYNTH_ENV = $(LANE_ENV) RTL_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="" \
	SYNTH_KEEP_MIN_COST=$(LANE_KEEP_MIN_COST) CLOCK_PERIOD=1250
LANE_KEEP_MIN_COST ?= 3000

# Placement: the lane spreads its cells over the free core (flow/place.tcl).
LANE_PLACE_ENV = $(LANE_ENV) PLACE_DENSITY_ADDON=$(LANE_DENSITY_ADDON) PIN_HOR_LAYERS=M4 PIN_VER_LAYERS=M5 \
	ALLOW_SLVT=$(LANE_SLVT) SCAN_CHAINS="clk 0 4" SCAN_EXCLUDE=
LANE_DENSITY_ADDON ?= 0.10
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
	@$(STAMP) $@ $< $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(LANE_SDC) -- $(LANE_PLACE_ENV)

$(LANE)/4_place.odb: $(LANE)/stamps/4_place
	env $(LANE_PLACE_ENV) $(OPENROAD) $(FLOW_DIR)/place.tcl > $(LANE)/logs/4_place.log 2>&1 \
		|| { tail -20 $(LANE)/logs/4_place.log; exit 1; }
	cat $(LANE)/reports/place_summary.txt

# LANE CLOCK TREE, ROUTING AND HAND-OFF
# Repair stages see the slow and the fast corner and may use SLVT cells.
# Lane signals stay on M2 to M6.
# Leaf clusters span at most 20 um, because a 40 um leaf on the register
# interface reached 100 ps of clock slew at TT.
# Leaves more than 70 ps ahead of the latest register get delay at the lane
# too: the register split off a far branch stays at that branch's depth.
LANE_ROUTE_ENV = $(LANE_PLACE_ENV) CORNERS="SS FF" TOP_ROUTING_LAYER=M6 ALLOW_SLVT=1 CTS_CLUSTER_DIAMETER=20 CLOCK_SPREAD_PS=70
$(eval $(call backend_stages,$(LANE),$(LANE_SDC),LANE_ROUTE_ENV,cdr_lane))

lane-cts: $(LANE)/5_cts.odb
lane-groute: $(LANE)/6_1_groute.odb
lane-route: $(LANE)/6_2_route.odb
lane-final: $(LANE)/6_final.gds

# TOP SETTINGS
top: top-place
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

TOP_SDC := constraints/turaco_cdr.sdc
TOP_ENV = DESIGN=turaco_cdr RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) SIGNOFF_MODE=flow \
	MACRO_LEFS="$(LANE)/views/cdr_lane.lef" MACRO_LIBS="$(LANE)/views/cdr_lane_@CORNER@.lib"
TOP_SYNTH_ENV = $(TOP_ENV) RTL_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES=cdr_lane \
	SYNTH_KEEP_MIN_COST=0 CLOCK_PERIOD=1250 MACRO_LIBS="$(RAM_LIBS)"
TOP_PLACE_ENV = $(TOP_ENV) PLACE_DENSITY=$(TOP_DENSITY) PIN_HOR_LAYERS="M4 M6" PIN_VER_LAYERS="M5 M7" REPAIR_DESIGN_MARGIN=20 \
	ALLOW_SLVT=0 SCAN_CHAINS="clk 32 4 reg_clk 36 1" SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" SCAN_GROUP_GATES=1
# Repairs at the top keep slews and loads 20% inside their limits, because the
# later routes lengthen the long scan and register nets along the strip (three
# BUFx2 to lane scan inputs 200 um away ended at up to 344 ps against 320).
# Synchronizer stages stay plain flops, so no chain passes through a crossing.
# Chains take one clock gate's registers at a time, because chains stitched
# by location alone crossed between the 45 gates' branches so often that
# 3,870 of the tree's 5,872 hold buffers sat on scan inputs.
TOP_SCAN_EXCLUDE := *sync*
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
	@$(STAMP) $@ $< $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(TOP_SDC) -- $(TOP_PLACE_ENV)

$(TOP)/4_place.odb: $(TOP)/stamps/4_place
	env $(TOP_PLACE_ENV) $(OPENROAD) $(FLOW_DIR)/place.tcl > $(TOP)/logs/4_place.log 2>&1 \
		|| { tail -20 $(TOP)/logs/4_place.log; exit 1; }
	cat $(TOP)/reports/place_summary.txt

# TOP CLOCK TREE, ROUTING AND HAND-OFF
# Top signals run up to M7. M8 and M9 carry power alone.
# The lanes' clock pins get a balanced tree of their own, and the top's
# registers hang on a trunk of one buffer, ahead of which the tree builder
# adds the delay that the lanes' insertion delay asks for. Smaller clusters
# than the lane's keep the strip's leaves within the clock slew limit.
# After the tree, buffers hung on a far branch move to the nearest branch of
# their level, and port registers more than 20 ps from the mean clock
# arrival move to a nearby leaf that is nearer it (flow/cts.tcl). Leaves
# more than 70 ps ahead of the latest register get delay buffers: on the fifth
# pass's placement that put the registers within 85 ps of each other at global
# route (827 to 912 ps at SS), against 174 ps without them (740 to 914 ps).
# Branch nets that reach over 60 um get a level of buffers of their own: the
# seventh pass's strip had one BUFx12 driving 36 buffers over 130 um.
# Clock gates whose registers copy each other (the histogram's and counters'
# snapshots) hang on one buffer of their own, the builder's delay nets get the
# far-sink split too, and leaves that launch hold misses into other leaves get
# delay while they stand more than 20 ps before the latest register: on the
# placement of route-top-9 that cut the tree stage's hold endpoints from
# 2,020 to 1,064 and its hold cells from 2,404 to 1,367, with 686 delay
# buffers instead of 738.
# The tree and global-route stages repair hold to 5 ps (TREE_HOLD_MARGIN): at
# 15 ps, 2,458 of the 4,740 endpoints that route-top-8b's tree stage repaired
# missed only the margin, and the routed slack of its scan inputs stayed within
# 3.6 ps of the estimate for 95% of them; the ECO takes the rest.
TOP_ROUTE_ENV = $(TOP_PLACE_ENV) CORNERS="SS FF" TOP_ROUTING_LAYER=M7 CLOCK_TRUNK_BUFFERS=1 \
	CTS_CLUSTER_SIZE=16 CTS_CLUSTER_DIAMETER=30 CLOCK_SPREAD_PS=70 PORT_ALIGN_PS=20 CLOCK_BRANCH_SPAN_UM=60 TREE_HOLD_MARGIN=5 \
	CLOCK_COPY_GATES_UM=30 CLOCK_SPLIT_DELAY_NETS=1 CLOCK_PULL_PASSES=6 CTS_MIRROR=0
# The top's tree stage mirrors no cells (CTS_MIRROR=0): its result moved with
# the folder that the flow ran from (flow/cts_mirror.tcl), and it shortened
# the wires by 1.1% of HPWL.
TOP_ROUTE_ENV_GDS = $(LANE)/views/cdr_lane.gds
# The top's global-route stage leaves hold to the ECO, which repairs on
# extracted wires. On route-top-10's tree, global route's estimate put the
# strip's registers 54.1 ps later at FF on average than the placement
# estimate did (466.8 against 412.7 ps), 44 ps of it on the register trunk's
# 174 um crossing from the west column to the strip (delaynet_40_clk), and
# the lanes' clock pins -0.6 to +6.5 ps later. Extraction after routing read
# the registers 1.5 ps earlier than the placement estimate on average. At
# global route 498 hold endpoints read below 0 ps, 496 of them paths from
# lane outputs into the strip's registers, up to 55.1 ps short, and the
# repair added 1,716 hold cells at 680 endpoints (scripts/clock_estimates.tcl).
TOP_ROUTE_ENV_GROUTE = HOLD_REPAIR=0
# Detailed routing, in its own stage and in the ECO, stops after its six
# optimization and guide iterations. The third pass reached its last 37
# violations at the fifth iteration, and the first stubborn-tile iteration
# grew to 36 GB in nine minutes without moving them (the second pass's stayed
# at 33 for over an hour). Neither reroutes the nets that the violations
# left touch: on the third pass both rounds raised its 8 violations to 13
# and 18.
TOP_ROUTE_ENV_DROUTE = DROUTE_END_ITER=6 DROUTE_REROUTE_ROUNDS=0
# The top's ECO routes the whole block again from its guides after its hold
# repair. Routing only around the new buffers did not converge: on the third
# pass's routed top it ended at 431 violations after iteration 6, mostly M1
# and M2 spacing of clock nets against the rails beside clock buffers, and on
# the fourth pass's (643 hold buffers) it stood at 391 after two iterations
# and stopped twice on DRT-1231, while the routing stage from the same guides
# had ended at none.
# Its hold repair keeps 10 ps of margin. Since the ECO reads the parasitics
# before the constraints, its view of hold equals sign-off's (+7.2 ps at FF
# on the ECO of fa179ab in both), and flat timing read the worst path into a
# lane (g_bus[1] to lane 1's cfg_wdata register) 7.0 ps worse than that. The
# earlier 25 ps added 5,103 hold buffers in the ECO of fa179ab, and 5,318 of
# the top's chains of hold buffers end on scan inputs. It also repairs the slews that
# routing left over the limit.
# Port registers more than 20 ps from the mean clock arrival on the extracted
# wires (late arrivals at SS, against sign-off's 62.5 ps) move to a nearby
# leaf nearer the mean; the step reads the tree's procedures, which the
# stage's stamp therefore holds. A move needs a leaf at least half that limit
# nearer the mean, so the smaller limit finds more leaves: at 30 ps the ECO
# moved 10 registers and rx_dec[112] stayed 65.5 ps late at FF; at 20 ps it
# moved 29, and the worst port register stood 59.9 ps from the mean at FF.
# The ADC inputs into the lanes get 25 ps more hold in the repair, the lane
# model's optimism at its inputs (flat timing of route-top-8: -4.0 ps at FF),
# and the scan inputs of clk too, since flat timing starts every input 15.1 ps
# earlier at SS (route-top-9: scan_in[35] -4.8 ps at SS).
# The whole new route moves the repaired paths again: route-top-10 ended at
# +1.8 ps at FF after a repair to 10 ps, with 3 endpoints under 5 ps and 23
# under 8 ps. A second hold round on that extraction, routing only the nets
# that it touches, repairs the paths under 8 ps (ECO_LAST_HOLD_MARGIN).
TOP_ROUTE_ENV_ECO = ECO_REROUTE_ALL=1 ECO_HOLD_MARGIN=10 ECO_LAST_HOLD_MARGIN=8 ECO_REPAIR_DESIGN=1 ECO_PORT_ALIGN_PS=20 \
	ECO_LANE_INPUT_HOLD_PS=25
TOP_ROUTE_ENV_ECO_FILES = $(CLOCK_TREE_FILES)
# The top's stages read the lane's abstract and timing views, so a new lane
# build redoes them from the clock tree on.
TOP_LANE_VIEWS := $(LANE)/views/cdr_lane.lef $(foreach corner,SS TT FF,$(LANE)/views/cdr_lane_$(corner).lib)
$(eval $(call backend_stages,$(TOP),$(TOP_SDC),TOP_ROUTE_ENV,turaco_cdr,$(TOP_LANE_VIEWS)))

top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/6_1_groute.odb
top-route: $(TOP)/6_2_route.odb
top-final: $(TOP)/6_final.gds
top-views: $(TOP)/views/turaco_cdr.lef

# CHECKS
check-256x128:
	scripts/check_no_256x128.sh $(wildcard $(LANE)/*.v $(LANE)/*.odb $(LANE)/views $(TOP)/*.v $(TOP)/*.odb $(TOP)/views)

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
# Function checks at both levels (bench, coverage and mutants), the four-state reset check, the lane through
# global placement with its floorplan checks, and the early sign-off of each
# level's constraints.
.PHONY: ci ci-function ci-early

ci: ci-function reset-xcheck ci-lane ci-early

ci-function:
	signoff lock
	signoff run signoff/turaco_cdr.toml --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/ci-turaco_cdr
	signoff run signoff/cdr_lane.toml --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/ci-cdr_lane

ci-early: $(LANE)/4_place.odb $(TOP)/1_synth.v
	signoff run signoff/cdr_lane.toml --early $(LANE)/4_place.odb
	signoff run signoff/turaco_cdr.toml --early $(TOP)/1_synth.v

# PICTURES
.PHONY: pictures
pictures: doc/images/turaco_cdr.png doc/images/cdr_lane.png

# Each picture shows the placement by unit, the SRAMs, the lanes and the pins.
# The dumps redo on a change of content, as the stages do.
$(LANE)/stamps/floorplan_dump: $(LANE)/6_final.gds FORCE
	@$(STAMP) $@ $(LANE)/6_final.odb scripts/floorplan_dump.tcl

$(LANE)/reports/floorplan_dump.txt: $(LANE)/stamps/floorplan_dump
	ODB=$(LANE)/6_final.odb OUT=$@ $(OPENROAD) scripts/floorplan_dump.tcl > $(LANE)/logs/floorplan_dump.log 2>&1

$(TOP)/stamps/floorplan_dump: $(TOP)/6_final.gds FORCE
	@$(STAMP) $@ $(TOP)/6_final.odb scripts/floorplan_dump.tcl

$(TOP)/reports/floorplan_dump.txt: $(TOP)/stamps/floorplan_dump
	ODB=$(TOP)/6_final.odb OUT=$@ $(OPENROAD) scripts/floorplan_dump.tcl > $(TOP)/logs/floorplan_dump.log 2>&1

doc/images/cdr_lane.png: $(LANE)/reports/floorplan_dump.txt scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $< $@ --scale 4 --legend doc/images/cdr_lane_units.txt

doc/images/turaco_cdr.png: $(TOP)/reports/floorplan_dump.txt $(LANE)/reports/floorplan_dump.txt scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $< $@ --scale 1 --lane $(LANE)/reports/floorplan_dump.txt \
		--legend doc/images/turaco_cdr_units.txt

# RESET CHECK
.PHONY: reset-xcheck

reset-xcheck:
	scripts/reset_xcheck.sh

# OWN CHECKS
# Flat timing, scan shift simulation and the targets that sign-off does not
# judge. Each reads the final files and fails on any file that is missing.
.PHONY: flat-timing scan-sim check-targets own-checks own-checks-fail hold-cells hold-slack

CHECKS_DIR ?= $(OUT)/checks
SIGNOFF_OUT ?= $(OUT)/signoff

flat-timing:
	LANE_OUT=$(SIGNOFF_OUT)/cdr_lane TOP_OUT=$(SIGNOFF_OUT)/turaco_cdr WORK_DIR=$(CHECKS_DIR)/flat_timing \
		scripts/flat_timing.sh

scan-sim:
	python3 scripts/scan_shift_sim.py --lane $(LANE)/6_final.v --top $(TOP)/6_final.v \
		--platform $(PLATFORM_DIR) --work $(CHECKS_DIR)/scan_sim

check-targets:
	LANE_ODB=$(LANE)/6_final.odb TOP_ODB=$(TOP)/6_final.odb \
		LANE_REPORT=$(SIGNOFF_OUT)/cdr_lane/report.json TOP_REPORT=$(SIGNOFF_OUT)/turaco_cdr/report.json \
		LANE_PARASITICS=$(SIGNOFF_OUT)/cdr_lane/parasitics/SS.spef TOP_PARASITICS=$(SIGNOFF_OUT)/turaco_cdr/parasitics/SS.spef \
		LANE_LEF=$(LANE)/views/cdr_lane.lef LANE_LIB=$(LANE)/views/cdr_lane_@CORNER@.lib \
		NO_256X128_PATHS="$(LANE)/1_synth.v $(LANE)/6_final.v $(LANE)/views $(TOP)/1_synth.v $(TOP)/6_final.v $(TOP)/views \
			$(SIGNOFF_OUT)/cdr_lane/layout $(SIGNOFF_OUT)/turaco_cdr/layout" \
		python3 scripts/check_targets.py --work $(CHECKS_DIR)/targets

# Hold cells of each level's final database, by the pins where their chains
# end and the cells where they begin (a report; it bounds nothing).
hold-cells:
	mkdir -p $(CHECKS_DIR)
	DB=$(LANE)/6_final.odb OUT=$(CHECKS_DIR)/hold_cells_cdr_lane.txt $(OPENROAD) scripts/hold_cells.tcl
	DB=$(TOP)/6_final.odb OUT=$(CHECKS_DIR)/hold_cells_turaco_cdr.txt $(OPENROAD) scripts/hold_cells.tcl
	cat $(CHECKS_DIR)/hold_cells_cdr_lane.txt $(CHECKS_DIR)/hold_cells_turaco_cdr.txt

# The top's hold slack at FF at three points of its flow: the tree before its
# repair and after it (placement estimate), and the final database with its
# extracted parasitics; the summaries give the slack bands before the repair
# and how far the extracted slack moved from the estimate (a report).
HOLD_SLACK := $(CHECKS_DIR)/hold_slack
hold-slack:
	mkdir -p $(HOLD_SLACK)
	env $(TOP_ROUTE_ENV) DB=$(TOP)/5_1_tree.odb OUT=$(HOLD_SLACK)/tree.txt $(OPENROAD) scripts/hold_slack.tcl > $(HOLD_SLACK)/tree.log 2>&1
	env $(TOP_ROUTE_ENV) DB=$(TOP)/5_cts.odb OUT=$(HOLD_SLACK)/cts.txt $(OPENROAD) scripts/hold_slack.tcl > $(HOLD_SLACK)/cts.log 2>&1
	env $(TOP_ROUTE_ENV) DB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef OUT=$(HOLD_SLACK)/final.txt \
		$(OPENROAD) scripts/hold_slack.tcl > $(HOLD_SLACK)/final.log 2>&1
	python3 scripts/hold_slack_summary.py $(HOLD_SLACK)/tree.txt
	python3 scripts/hold_slack_summary.py $(HOLD_SLACK)/cts.txt $(HOLD_SLACK)/final.txt

# All three run, whatever the first gives.
own-checks:
	status=0; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) check-targets || status=1; \
	exit $$status

# Each check runs on a bad input and must fail for the reason given. The
# intact fixture must pass, so that each failure comes from its fault.
BAD := $(CHECKS_DIR)/bad
EXPECT_FAIL := scripts/expect_fail.sh

own-checks-fail:
	rm -rf $(BAD)
	mkdir -p $(BAD)
	for variant in good:"" spef:--drop-net unlinked:--unlinked unclocked:--unclocked nohold:--no-hold \
			broken:--break-chain stuck:--stuck-enable mixed:--mix-clocks; do \
		python3 scripts/make_fixture.py $(BAD)/$${variant%%:*} $${variant#*:}; \
	done
	LANE_OUT=$(BAD)/good/cdr_lane TOP_OUT=$(BAD)/good/turaco_cdr WORK_DIR=$(BAD)/flat_good scripts/flat_timing.sh
	python3 scripts/scan_shift_sim.py --lane $(BAD)/good/cdr_lane/layout/final.v \
		--top $(BAD)/good/turaco_cdr/layout/final.v --work $(BAD)/scan_good
	$(EXPECT_FAIL) $(BAD)/flat_spef.log 'loaded drivers are unannotated' \
		env LANE_OUT=$(BAD)/spef/cdr_lane TOP_OUT=$(BAD)/spef/turaco_cdr WORK_DIR=$(BAD)/flat_spef scripts/flat_timing.sh
	$(EXPECT_FAIL) $(BAD)/flat_missing.log 'missing .*/final.v' \
		env LANE_OUT=$(BAD)/absent/cdr_lane TOP_OUT=$(BAD)/good/turaco_cdr WORK_DIR=$(BAD)/flat_missing scripts/flat_timing.sh
	$(EXPECT_FAIL) $(BAD)/flat_unlinked.log 'did not link' \
		env LANE_OUT=$(BAD)/unlinked/cdr_lane TOP_OUT=$(BAD)/unlinked/turaco_cdr WORK_DIR=$(BAD)/flat_unlinked scripts/flat_timing.sh
	$(EXPECT_FAIL) $(BAD)/flat_unclocked.log 'FAIL [0-9]+ unconstrained endpoints' \
		env LANE_OUT=$(BAD)/unclocked/cdr_lane TOP_OUT=$(BAD)/unclocked/turaco_cdr WORK_DIR=$(BAD)/flat_unclocked scripts/flat_timing.sh
	$(EXPECT_FAIL) $(BAD)/flat_nohold.log 'FAIL hold slack -' \
		env LANE_OUT=$(BAD)/nohold/cdr_lane TOP_OUT=$(BAD)/nohold/turaco_cdr WORK_DIR=$(BAD)/flat_nohold scripts/flat_timing.sh
	$(EXPECT_FAIL) $(BAD)/scan_broken.log 'chain from scan_in\[2\] reaches nothing' \
		python3 scripts/scan_shift_sim.py --lane $(BAD)/broken/cdr_lane/layout/final.v \
		--top $(BAD)/broken/turaco_cdr/layout/final.v --work $(BAD)/scan_broken
	$(EXPECT_FAIL) $(BAD)/scan_stuck.log 'chain 3: scan_out\[3\] is .* expected' \
		python3 scripts/scan_shift_sim.py --lane $(BAD)/stuck/cdr_lane/layout/final.v \
		--top $(BAD)/stuck/turaco_cdr/layout/final.v --work $(BAD)/scan_stuck
	$(EXPECT_FAIL) $(BAD)/scan_mixed.log 'scan_in\[36\] mixes the clocks' \
		python3 scripts/scan_shift_sim.py --lane $(BAD)/mixed/cdr_lane/layout/final.v \
		--top $(BAD)/mixed/turaco_cdr/layout/final.v --work $(BAD)/scan_mixed
	$(EXPECT_FAIL) $(BAD)/targets_tight.log '^lane_utilization_pct +at most 40 +[0-9.]+ +MISS' \
		env LANE_ODB=$(LANE)/4_place.odb LANE_PARASITICS=placement LANE_PARASITICS_TT=placement \
		python3 scripts/check_targets.py --targets tests/cases/own_checks/targets_tight.tsv --work $(BAD)/targets_tight
	$(EXPECT_FAIL) $(BAD)/targets_skew.log '^register_skew_clk_ps_cdr_lane +at most 10 +[0-9.]+ +MISS' \
		env LANE_ODB=$(LANE)/5_cts.odb LANE_PARASITICS=placement LANE_PARASITICS_TT=placement \
		python3 scripts/check_targets.py --targets tests/cases/own_checks/targets_tight.tsv --work $(BAD)/targets_skew
	grep -E '^clock_gate_slew_ps_cdr_lane +at most 10 +[0-9.]+ +MISS' $(BAD)/targets_skew.log
	$(EXPECT_FAIL) $(BAD)/targets_ir.log '^ir_drop_total_VDD_pct +at most 2.5 +2.600 +MISS' \
		env LANE_ODB=$(LANE)/4_place.odb LANE_PARASITICS=placement LANE_PARASITICS_TT=placement \
		LANE_REPORT=tests/cases/own_checks/cdr_lane_ir_report.json TOP_REPORT=tests/cases/own_checks/turaco_cdr_ir_report.json \
		python3 scripts/check_targets.py --work $(BAD)/targets_ir
	@echo "own-checks-fail: every check failed on its bad input"

# VIEW CHECKS
# Each level's views are read back as the level above or the chip reads them,
# the lane's timing model is held against the lane's own timing at every
# corner, and no view may name a 256x128 macro. The check reads the views as
# they stand and fails on any that is missing, so it runs after lane-views and
# top-views. All four steps run, whatever the first gives.
.PHONY: views-check

VIEWS_CHECK_DIR ?= $(CHECKS_DIR)/views

views-check:
	status=0; \
	env PLATFORM_DIR=$(PLATFORM_DIR) WORK_DIR=$(VIEWS_CHECK_DIR)/cdr_lane \
		MACRO_LEFS="$(RAM_LEFS)" MACRO_LIBS="$(RAM_LIBS)" \
		scripts/readback_views.sh cdr_lane $(LANE)/views || status=1; \
	env PLATFORM_DIR=$(PLATFORM_DIR) WORK_DIR=$(VIEWS_CHECK_DIR)/turaco_cdr \
		MACRO_LEFS="$(LANE)/views/cdr_lane.lef" MACRO_LIBS="$(LANE)/views/cdr_lane_@CORNER@.lib" \
		scripts/readback_views.sh turaco_cdr $(TOP)/views || status=1; \
	python3 scripts/compare_lane_liberty.py --views $(LANE)/views --platform $(PLATFORM_DIR) \
		--work $(VIEWS_CHECK_DIR)/lane_liberty || status=1; \
	scripts/check_no_256x128.sh $(LANE)/views $(TOP)/views || status=1; \
	exit $$status

# SIGN-OFF
# Every level is rebuilt to GDS with its views, the lane is signed off before
# the top, and the project's own checks follow. A failure of one step does not
# stop the next, and the target fails if any step failed. The release applies
# sign-off's release bars, where nothing may be open, and compares the figures
# with those in runs/signoff.csv, which a run of its own writes beforehand
# (make signoff SIGNOFF_FLAGS=--record), since sign-off refuses both at once.
SIGNOFF_FLAGS ?=
.PHONY: signoff release
signoff: $(LANE)/views/cdr_lane.lef $(TOP)/views/turaco_cdr.lef
	status=0; \
	signoff run signoff/cdr_lane.toml $(SIGNOFF_FLAGS) --out $(OUT)/signoff/cdr_lane || status=1; \
	signoff run signoff/turaco_cdr.toml $(SIGNOFF_FLAGS) --out $(OUT)/signoff/turaco_cdr || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
