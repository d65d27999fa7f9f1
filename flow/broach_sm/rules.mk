.PHONY: views top-timing top-picture top-routed-picture check-channels

# partition views for the top: an abstract and one timing view a corner,
# each written in a session of its own
SLICE_VIEWS ?= $(BUILD)/broach_slice/views
VIEW_SOURCE ?= 4_place
VIEW_CLOCK_TREE = $(if $(filter 2_floorplan 3_pdn 4_place,$(VIEW_SOURCE)),0,1)
VIEW_DB = $(BUILD)/broach_slice/$(VIEW_SOURCE).odb

# run NAME,SETTINGS,COMMAND with its log and run time in build/LEVEL/logs
top_run = mkdir -p $(2)/logs && env RESULTS=$(2) $(3) \
  /usr/bin/time -f '%e s, %M kB' -o $(2)/logs/$(1).time \
  $(4) > $(2)/logs/$(1).log 2>&1 || { tail -n 40 $(2)/logs/$(1).log; exit 1; }

# Views named on the command line are a snapshot taken elsewhere: the top
# reads them, and no rule here rebuilds them or the partition behind them.
ifneq ($(origin SLICE_VIEWS),command line)
views: $(SLICE_VIEWS)/broach_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/broach_slice_$(corner).lib)

$(SLICE_VIEWS)/views.stamp: $(VIEW_DB) FORCE
	@$(STAMP) $@ THREADS=$(THREADS) VIEW_SOURCE=$(VIEW_SOURCE) flow/scripts/abstract.tcl \
	  flow/scripts/platform.tcl constraints/broach_slice.func.sdc $(VIEW_DB)

$(SLICE_VIEWS)/broach_slice.lef: $(SLICE_VIEWS)/views.stamp
	$(call top_run,views_lef,$(BUILD)/broach_slice,VIEW_DESIGN=broach_slice VIEW_DB=$(VIEW_DB) VIEW_LEF=$@,\
	  $(OPENROAD_RUN) flow/scripts/abstract.tcl)

$(SLICE_VIEWS)/broach_slice_%.lib: $(SLICE_VIEWS)/views.stamp
	$(call top_run,views_$*,$(BUILD)/broach_slice,VIEW_DESIGN=broach_slice VIEW_DB=$(VIEW_DB) VIEW_CORNER=$* \
	  VIEW_CLOCK_TREE=$(VIEW_CLOCK_TREE) VIEW_SDC=constraints/broach_slice.func.sdc VIEW_LIB=$@,\
	  $(OPENROAD_RUN) flow/scripts/abstract.tcl)
endif

# the top is floorplanned with the abstract and timed with the views
$(BUILD)/broach_sm/2_floorplan.stamp: $(SLICE_VIEWS)/broach_slice.lef
$(BUILD)/broach_sm/4_1_global.stamp $(BUILD)/broach_sm/4_place.stamp: $(SLICE_VIEWS)/broach_slice_slow.lib \
  $(SLICE_VIEWS)/broach_slice_fast.lib

# The top's timing at a stage, one mode and corner a session. The flow's own
# reports load both corners, which gives cfg_clk the slow corner's latency up
# to its gate at the fast corner too, so the crossings between core_clk and
# cfg_clk are judged here once the tree is built.
TIMING_STAGE ?= 4_place
top-timing: $(foreach mode,func shift,$(foreach corner,slow fast,\
  $(BUILD)/broach_sm/reports/$(TIMING_STAGE)_$(mode)_$(corner).rpt))

define top_timing_rule
$(BUILD)/broach_sm/reports/$(1)_%.rpt: $(BUILD)/broach_sm/$(1).odb flow/broach_sm/timing.tcl \
  flow/broach_sm/layer_rc.tcl $(broach_sm_SDC) $(broach_sm_place_INPUTS)
	$$(call top_run,$(1)_$$*,$(BUILD)/broach_sm,LEVEL=broach_sm STAGE=$(1) VIEWS=$(SLICE_VIEWS) \
	  MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)),$(OPENROAD_RUN) flow/broach_sm/timing.tcl)
endef
$(foreach stage,4_place 5_cts 6_1_groute 6_route final,$(eval $(call top_timing_rule,$(stage))))

# layout picture of the placed top
top-picture: $(BUILD)/broach_sm/layout.png

# The GUI exits 0 even when its script fails, so the picture itself is checked.
$(BUILD)/broach_sm/layout.png: $(BUILD)/broach_sm/4_place.odb flow/broach_sm/picture.tcl
	rm -f $@
	$(call top_run,picture,$(BUILD)/broach_sm,STAGE=4_place PICTURE=$@ PICTURE_WIDTH=4800 QT_QPA_PLATFORM=offscreen,\
	  timeout 600 $(OPENROAD) -no_init -no_splash -gui -exit flow/broach_sm/picture.tcl)
	test -s $@

# picture of the routed top for the run records, from its final database
top-routed-picture:
	test -s $(BUILD)/broach_sm/final.odb
	mkdir -p -m 700 $(BUILD)/broach_sm/gui
	rm -f runs/broach_sm_routed.png
	env RESULTS=$(BUILD)/broach_sm STAGE=final PICTURE=runs/broach_sm_routed.png PICTURE_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD)/broach_sm/gui) \
	  timeout 900 $(OPENROAD) -no_init -no_splash -gui -exit flow/broach_sm/picture.tcl > /dev/null 2>&1
	test -s runs/broach_sm_routed.png

# every channel between partitions, the spine included, against the
# specification's 12 um
CHANNEL_DB ?= $(BUILD)/broach_sm/4_place.odb

check-channels: $(CHANNEL_DB)
	env CHANNEL_DB=$(CHANNEL_DB) CHANNEL_LIMIT=12 $(OPENROAD_RUN) tests/channel_check.tcl
