SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 4
BUILD ?= build
LEVEL ?= broach_slice
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# a level may pin its own thread count for a stage, as LEVEL_STAGE_threads
threads = $(or $($(1)_$(2)_threads),$(THREADS))
openroad_run = $(OPENROAD) -no_init -no_splash -exit -threads $(1)
STAMP := flow/scripts/stamp.sh

.PHONY: all synth floorplan pdn place scan cts groute route eco final picture check-channels-fault ci ci-place check-floorplan check-floorplan-fault clean-level FORCE
all:

# each level adds itself to LEVELS and gives its RTL, SDC and settings by stage
LEVELS :=
include $(sort $(wildcard flow/*/*.mk))
include tests/scan.mk

all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.odb)

synth: $(BUILD)/$(LEVEL)/1_synth.v
floorplan: $(BUILD)/$(LEVEL)/2_floorplan.odb
pdn: $(BUILD)/$(LEVEL)/3_pdn.odb
place: $(BUILD)/$(LEVEL)/4_place.odb

# run STAGE,SETTINGS,COMMAND for the level in $*; log and run time in build/LEVEL/logs
run = mkdir -p $(BUILD)/$*/logs && \
  env LEVEL=$* RESULTS=$(BUILD)/$* $(2) \
  /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/$*/logs/$(1).time \
  $(3) > $(BUILD)/$*/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD)/$*/logs/$(1).log; exit 1; }

# A stage is redone only when the digest of its inputs changes.
$(BUILD)/%/1_synth.stamp: FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,synth) '$($*_synth)' flow/scripts/synth.tcl flow/scripts/platform.tcl \
	  $($*_RTL) $($*_synth_INPUTS)

$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,floorplan) '$($*_floorplan)' flow/scripts/floorplan.tcl flow/scripts/common.tcl \
	  flow/scripts/platform.tcl flow/$*/floorplan.tcl flow/$*/pins.tcl $(BUILD)/$*/1_synth.v $($*_floorplan_INPUTS)

$(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,pdn) '$($*_pdn)' flow/scripts/pdn.tcl flow/scripts/common.tcl \
	  flow/scripts/platform.tcl flow/$*/pdn.tcl $(BUILD)/$*/2_floorplan.odb $($*_pdn_INPUTS)

$(BUILD)/%/4_1_global.stamp: $(BUILD)/%/3_pdn.odb FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,place) '$($*_place)' flow/scripts/place.tcl flow/scripts/report.tcl \
	  flow/scripts/common.tcl flow/scripts/platform.tcl flow/$*/pins.tcl $($*_SDC) $(BUILD)/$*/3_pdn.odb \
	  $($*_place_INPUTS)

$(BUILD)/%/4_place.stamp: $(BUILD)/%/4_1_global.odb FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,place) '$($*_place)' flow/scripts/place.tcl flow/scripts/report.tcl \
	  flow/scripts/image.tcl flow/scripts/common.tcl flow/scripts/platform.tcl $($*_SDC) \
	  $(BUILD)/$*/4_1_global.odb $($*_place_INPUTS)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	$(call run,1_synth,THREADS=$(call threads,$*,synth) RTL_FILES="$($*_RTL)" $($*_synth),$(YOSYS) -c flow/scripts/synth.tcl)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call run,2_floorplan,$($*_floorplan),$(call openroad_run,$(call threads,$*,floorplan)) flow/scripts/floorplan.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(call run,3_pdn,$($*_pdn),$(call openroad_run,$(call threads,$*,pdn)) flow/scripts/pdn.tcl)

# global placement, then its timing in both modes
$(BUILD)/%/4_1_global.odb: $(BUILD)/%/4_1_global.stamp
	$(call run,4_1_global,PART=global $($*_place),$(call openroad_run,$(call threads,$*,place)) flow/scripts/place.tcl)
	$(call run,4_1_global_func,STAGE=4_1_global MODE=func $($*_report),$(call openroad_run,$(call threads,$*,place)) flow/scripts/report.tcl)
	$(call run,4_1_global_shift,STAGE=4_1_global MODE=shift $($*_report),$(call openroad_run,$(call threads,$*,place)) flow/scripts/report.tcl)

# repair and detailed placement, timing in both modes and a picture
$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp
	$(call run,4_place,PART=detail $($*_place),$(call openroad_run,$(call threads,$*,place)) flow/scripts/place.tcl)
	$(call run,4_place_func,STAGE=4_place MODE=func $($*_report),$(call openroad_run,$(call threads,$*,place)) flow/scripts/report.tcl)
	$(call run,4_place_shift,STAGE=4_place MODE=shift $($*_report),$(call openroad_run,$(call threads,$*,place)) flow/scripts/report.tcl)
	mkdir -p -m 700 $(BUILD)/$*/gui
	$(call run,4_place_image,STAGE=4_place QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD)/$*/gui),$(OPENROAD) -no_init -no_splash -threads $(call threads,$*,place) -gui flow/scripts/image.tcl)

# scan chains stitched by placement
$(BUILD)/%/4_scan.stamp: $(BUILD)/%/4_place.odb FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,scan) '$($*_scan)' flow/scripts/scan.tcl flow/scripts/common.tcl \
	  flow/scripts/platform.tcl $(BUILD)/$*/4_place.odb $($*_scan_INPUTS)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/4_scan.stamp
	$(call run,4_scan,$($*_scan),$(call openroad_run,$(call threads,$*,scan)) flow/scripts/scan.tcl)

# clock tree, then repair of setup and hold on the propagated clocks
$(BUILD)/%/5_cts.stamp: $(BUILD)/%/4_scan.odb FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,cts) '$($*_cts)' flow/scripts/cts.tcl flow/scripts/gate_clone.tcl \
	  flow/scripts/gate_balance.tcl flow/scripts/scan_reorder.tcl flow/scripts/report.tcl \
	  flow/scripts/common.tcl flow/scripts/platform.tcl $($*_SDC) $(BUILD)/$*/4_scan.odb $($*_cts_INPUTS)

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.stamp
	$(call run,5_cts,$($*_cts),$(call openroad_run,$(call threads,$*,cts)) flow/scripts/cts.tcl)
	$(call run,5_cts_func,STAGE=5_cts MODE=func $($*_report),$(call openroad_run,$(call threads,$*,cts)) flow/scripts/report.tcl)
	$(call run,5_cts_shift,STAGE=5_cts MODE=shift $($*_report),$(call openroad_run,$(call threads,$*,cts)) flow/scripts/report.tcl)

# global route with antenna repair and timing repair on its parasitics,
# reported in the same session since the routes are not kept in the database
$(BUILD)/%/6_1_groute.stamp: $(BUILD)/%/5_cts.odb FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,route) '$($*_route)' flow/scripts/route.tcl flow/scripts/report.tcl \
	  flow/scripts/common.tcl flow/scripts/platform.tcl $($*_SDC) $(BUILD)/$*/5_cts.odb $($*_route_INPUTS)

$(BUILD)/%/6_1_groute.odb: $(BUILD)/%/6_1_groute.stamp
	$(call run,6_1_groute,PART=global $($*_route),$(call openroad_run,$(call threads,$*,route)) flow/scripts/route.tcl)

# detailed route
$(BUILD)/%/6_route.stamp: $(BUILD)/%/6_1_groute.odb FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,droute) '$($*_route) $($*_droute)' flow/scripts/route.tcl flow/scripts/common.tcl \
	  flow/scripts/platform.tcl $(BUILD)/$*/6_1_groute.odb $($*_route_INPUTS)

$(BUILD)/%/6_route.odb: $(BUILD)/%/6_route.stamp
	$(call run,6_route,PART=detail $($*_route) $($*_droute),$(call openroad_run,$(call threads,$*,droute)) flow/scripts/route.tcl)

# repair on the parasitics of the detailed routes, then the changed nets routed again
$(BUILD)/%/6_eco.stamp: $(BUILD)/%/6_route.odb FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,droute) '$($*_route) $($*_droute) $($*_eco)' flow/scripts/eco.tcl flow/scripts/common.tcl \
	  flow/scripts/platform.tcl $($*_SDC) $(BUILD)/$*/6_route.odb $($*_route_INPUTS)

$(BUILD)/%/6_eco.odb: $(BUILD)/%/6_eco.stamp
	$(call run,6_eco,$($*_route) $($*_droute) $($*_eco),$(call openroad_run,$(call threads,$*,droute)) flow/scripts/eco.tcl)

# fill, the final database, netlist and GDS
$(BUILD)/%/7_final.stamp: $(BUILD)/%/6_eco.odb FORCE
	@$(STAMP) $@ THREADS=$(call threads,$*,final) '$($*_final)' flow/scripts/final.tcl flow/scripts/gds.py \
	  flow/scripts/common.tcl flow/scripts/platform.tcl $(BUILD)/$*/6_eco.odb $($*_final_INPUTS)

$(BUILD)/%/final.odb: $(BUILD)/%/7_final.stamp
	$(call run,7_final,$($*_final),$(call openroad_run,$(call threads,$*,final)) flow/scripts/final.tcl)
	$(call run,7_final_func,STAGE=final MODE=func $($*_report),$(call openroad_run,$(call threads,$*,final)) flow/scripts/report.tcl)
	$(call run,7_final_shift,STAGE=final MODE=shift $($*_report),$(call openroad_run,$(call threads,$*,final)) flow/scripts/report.tcl)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb
	$(call run,7_gds,DEF=$(BUILD)/$*/final.def GDS=$@ $($*_final),\
	  klayout -zz -r flow/scripts/gds.py)

scan: $(BUILD)/$(LEVEL)/4_scan.odb
cts: $(BUILD)/$(LEVEL)/5_cts.odb
groute: $(BUILD)/$(LEVEL)/6_1_groute.odb
route: $(BUILD)/$(LEVEL)/6_route.odb
eco: $(BUILD)/$(LEVEL)/6_eco.odb
final: $(BUILD)/$(LEVEL)/final.gds

# the partition's gate for every landing: stops on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro or an unconnected supply pin
ci-place: $(BUILD)/broach_slice/4_1_global.odb

# floorplan and placement targets of the partition
FLOORPLAN_CHECK = env RESULTS=$(BUILD)/broach_slice CHANNEL_LIMIT=$(BANK_CHANNEL) $(broach_slice_floorplan) $(broach_slice_pdn) \
  $(broach_slice_place)

check-floorplan: $(BUILD)/broach_slice/4_place.odb
	$(FLOORPLAN_CHECK) CHECK_STAGE=floorplan $(OPENROAD_RUN) tests/floorplan_check.tcl
	$(FLOORPLAN_CHECK) CHECK_STAGE=place $(OPENROAD_RUN) tests/floorplan_check.tcl

# the check must refuse a register-file macro turned the wrong way
check-floorplan-fault: $(BUILD)/broach_slice/4_place.odb
	env RESULTS=$(BUILD)/broach_slice CHECK_DB=$(BUILD)/broach_slice/floorplan_fault.odb \
	  $(OPENROAD_RUN) tests/floorplan_fault.tcl > $(BUILD)/broach_slice/logs/floorplan_fault.log 2>&1
	! $(FLOORPLAN_CHECK) CHECK_STAGE=place CHECK_DB=$(BUILD)/broach_slice/floorplan_fault.odb \
	  $(OPENROAD_RUN) tests/floorplan_check.tcl > $(BUILD)/broach_slice/logs/floorplan_fault_check.log 2>&1
	grep -q 'miss: bank 1 half 0 is R0' $(BUILD)/broach_slice/logs/floorplan_fault_check.log

# the channel check must refuse a partition moved 5 um out of its row
check-channels-fault: $(BUILD)/broach_sm/2_floorplan.odb
	env CHANNEL_SOURCE=$< CHANNEL_DB=$(BUILD)/broach_sm/channel_fault.odb \
	  $(OPENROAD_RUN) tests/channel_fault.tcl > $(BUILD)/broach_sm/logs/channel_fault.log 2>&1
	! env CHANNEL_DB=$(BUILD)/broach_sm/channel_fault.odb CHANNEL_LIMIT=12 \
	  $(OPENROAD_RUN) tests/channel_check.tcl > $(BUILD)/broach_sm/logs/channel_fault_check.log 2>&1
	grep -q 'u_slice1 *east  of u_slice0 .*wider than 12 um' $(BUILD)/broach_sm/logs/channel_fault_check.log

# a small picture of a placed level for the run records
PICTURE_STAGE ?= 4_place
PICTURE ?= runs/$(LEVEL)_placed.png
picture: $(BUILD)/$(LEVEL)/$(PICTURE_STAGE).odb
	env RESULTS=$(BUILD)/$(LEVEL) STAGE=$(PICTURE_STAGE) PICTURE=$(PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -no_init -no_splash -gui flow/scripts/picture.tcl
	test -s $(PICTURE)
PICTURE_WIDTH ?= 600

clean-level:
	rm -rf $(BUILD)/$(LEVEL)

# Every level from its sources to GDS, the top on the routed partition's
# views, then sign-off and the project's own checks. It takes hours and runs
# outside CI. Every make after the views is given VIEW_SOURCE too: the
# views' digest holds it, and a make without it would write them again from
# the placed partition and rebuild the top on them.
.PHONY: signoff
signoff:
	$(MAKE) final LEVEL=broach_slice
	$(MAKE) views VIEW_SOURCE=final
	$(MAKE) final LEVEL=broach_sm VIEW_SOURCE=final
	signoff run signoff/broach_slice.toml --out $(BUILD)/signoff/broach_slice -j $(THREADS)
	signoff run signoff/broach_sm.toml --out $(BUILD)/signoff/broach_sm -j $(THREADS)
	$(MAKE) check-reset check-scan check-slvt check-flat-timing check-skew ir check-channels \
	  VIEW_SOURCE=final SCAN_STAGE=final IR_SLICE_DB=$(BUILD)/broach_slice/final.odb IR_TOP_DB=$(BUILD)/broach_sm/final.odb

# every check of a landing
ci:
	THREADS=$(THREADS) tests/ci.sh

include tests/checks.mk
include tests/ir.mk
