.PHONY: ir ir-point ir-fault ir-maps ir-sources

# Static IR drop, flat over both grids at every placement of the partition:
# the partition's own drop from its M5 pins, added at each placement to the
# top's drop at those pins, with the partition's current entering the top's
# grid along its M5 straps as its own analysis spreads it.
IR_DIR ?= $(BUILD)/ir
IR_SLICE_DB ?= $(BUILD)/broach_slice/4_place.odb
IR_TOP_DB ?= $(BUILD)/broach_sm/4_place.odb
IR_SCALE ?= 1.25
IR_SEGMENT ?= 5.4
IR_BUMP_PITCH ?= 50
IR_BUMP_PAD ?= 25
# a window of the virus run in which every slice issues each cycle
IR_FROM_NS ?= 5000
IR_TO_NS ?= 7222

IR_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) IR_OUT=$(IR_DIR) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
IR_BENCH_FILES = tests/ir_trace.vlt $(sort $(wildcard models/sram/*.v)) tests/ir_dump.sv \
  $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/slice/*.v)) $(sort $(wildcard rtl/top/*.v)) \
  tb/bench_faults.sv tb/clock_reset_gen.sv tb/decode_model.sv tb/math_pipe_model.sv tb/load_store_model.sv \
  tb/axi_master_model.sv tb/broach_sm_tb.sv

# the testbench with a VCD of slice 0 and of the top's own logic
$(IR_DIR)/bench/bench: $(IR_BENCH_FILES)
	mkdir -p $(IR_DIR)/bench
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module broach_sm_tb \
	  --Mdir $(IR_DIR)/bench/obj -o ../bench --build-jobs $(THREADS) -CFLAGS -O1 \
	  -Itb -Irtl/common -Irtl/slice -Irtl/top $(IR_BENCH_FILES) > $(IR_DIR)/bench/build.log 2>&1 \
	  || { tail -n 20 $(IR_DIR)/bench/build.log; exit 1; }

$(IR_DIR)/virus.vcd: $(IR_DIR)/bench/bench
	$< +test=virus +period_ns=1.111 +ir_vcd=$@ +ir_from_ns=$(IR_FROM_NS) +ir_to_ns=$(IR_TO_NS) > $(IR_DIR)/virus.log 2>&1
	! grep -q 'BENCH FAIL' $(IR_DIR)/virus.log
	grep -q 'ir_dump: window closed' $(IR_DIR)/virus.log

$(IR_DIR)/slice_activity.txt: $(IR_DIR)/virus.vcd tests/ir_activity.py
	python3 tests/ir_activity.py $< broach_sm_tb.dut.u_slice0 $@

$(IR_DIR)/top_activity.txt: $(IR_DIR)/virus.vcd tests/ir_activity.py
	python3 tests/ir_activity.py $< broach_sm_tb.dut $@ --exclude 'u_slice*'

# power of each level, with the SRAM views' share beside the specification's
$(IR_DIR)/broach_slice_power.txt: $(IR_SLICE_DB) $(IR_DIR)/slice_activity.txt tests/ir_power.tcl tests/ir_common.tcl
	IR_NAME=broach_slice IR_DB=$(IR_SLICE_DB) IR_SDC=constraints/broach_slice.func.sdc \
	  IR_ACTIVITY=$(IR_DIR)/slice_activity.txt $(IR_RUN) tests/ir_power.tcl > $(IR_DIR)/broach_slice_power.log 2>&1 \
	  || { tail -n 20 $(IR_DIR)/broach_slice_power.log; exit 1; }

$(IR_DIR)/broach_sm_power.txt: $(IR_TOP_DB) $(IR_DIR)/top_activity.txt tests/ir_power.tcl tests/ir_common.tcl
	IR_NAME=broach_sm IR_DB=$(IR_TOP_DB) IR_SDC=constraints/broach_sm.func.sdc \
	  IR_ACTIVITY=$(IR_DIR)/top_activity.txt $(IR_RUN) tests/ir_power.tcl > $(IR_DIR)/broach_sm_power.log 2>&1 \
	  || { tail -n 20 $(IR_DIR)/broach_sm_power.log; exit 1; }

# the partition's own drop from its M5 pins, one net a session
$(IR_DIR)/partition_%.txt: $(IR_SLICE_DB) $(IR_DIR)/slice_activity.txt tests/ir_partition.tcl tests/ir_common.tcl
	IR_NET=$* IR_SEGMENT=$(IR_SEGMENT) IR_DB=$(IR_SLICE_DB) IR_SDC=constraints/broach_slice.func.sdc \
	  IR_ACTIVITY=$(IR_DIR)/slice_activity.txt $(IR_RUN) tests/ir_partition.tcl > $(IR_DIR)/partition_$*.log 2>&1 \
	  || { tail -n 20 $(IR_DIR)/partition_$*.log; exit 1; }

# the top's grid fed from pad-sized bump sources, and the flat sum
IR_FLAT = IR_DB=$(IR_TOP_DB) IR_SDC=constraints/broach_sm.func.sdc IR_ACTIVITY=$(IR_DIR)/top_activity.txt \
  IR_PARTITION=$(IR_DIR) IR_SCALE=$(IR_SCALE) IR_BUMP_PITCH=$(IR_BUMP_PITCH)

$(IR_DIR)/flat_%.txt: $(IR_TOP_DB) $(IR_DIR)/partition_%.txt $(IR_DIR)/top_activity.txt tests/ir_flat.tcl tests/ir_common.tcl
	$(IR_FLAT) IR_NET=$* IR_BUMP_PAD=$(IR_BUMP_PAD) IR_BUMPS=all IR_TAG=pad \
	  $(IR_RUN) tests/ir_flat.tcl > $(IR_DIR)/flat_$*.log 2>&1 || { tail -n 20 $(IR_DIR)/flat_$*.log; exit 1; }

# the same with one source point a bump, for comparison
$(IR_DIR)/point/flat_%.txt: $(IR_TOP_DB) $(IR_DIR)/partition_%.txt $(IR_DIR)/top_activity.txt tests/ir_flat.tcl tests/ir_common.tcl
	mkdir -p $(IR_DIR)/point
	$(IR_FLAT) IR_OUT=$(IR_DIR)/point IR_NET=$* IR_BUMP_PAD=0 IR_BUMPS=all IR_TAG=point \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) tests/ir_flat.tcl > $(IR_DIR)/point/flat_$*.log 2>&1 \
	  || { tail -n 20 $(IR_DIR)/point/flat_$*.log; exit 1; }

ir: $(IR_DIR)/broach_slice_power.txt $(IR_DIR)/broach_sm_power.txt $(foreach net,VDD VSS,$(IR_DIR)/flat_$(net).txt)
	tclsh tests/ir_check.tcl $(IR_DIR)

ir-point: $(foreach net,VDD VSS,$(IR_DIR)/point/flat_$(net).txt)
	cp $(IR_DIR)/partition_*.txt $(IR_DIR)/point/
	tclsh tests/ir_check.tcl $(IR_DIR)/point

# The check must refuse a grid fed from the west column of bumps alone.
$(IR_DIR)/fault/flat_VDD.txt: $(IR_TOP_DB) $(IR_DIR)/partition_VDD.txt $(IR_DIR)/top_activity.txt tests/ir_flat.tcl
	mkdir -p $(IR_DIR)/fault
	$(IR_FLAT) IR_OUT=$(IR_DIR)/fault IR_NET=VDD IR_BUMP_PAD=$(IR_BUMP_PAD) IR_BUMPS=west IR_TAG=fault \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) tests/ir_flat.tcl > $(IR_DIR)/fault/flat_VDD.log 2>&1 \
	  || { tail -n 20 $(IR_DIR)/fault/flat_VDD.log; exit 1; }

ir-fault: $(IR_DIR)/fault/flat_VDD.txt $(IR_DIR)/flat_VSS.txt
	cp $(IR_DIR)/flat_VSS.txt $(IR_DIR)/fault/
	! tclsh tests/ir_check.tcl $(IR_DIR)/fault > $(IR_DIR)/fault/check.log 2>&1
	grep -q '^miss: u_slice[0-9] VDD flat' $(IR_DIR)/fault/check.log

# the maps of a run, kept in runs/ as IR_MAPS (before or after)
IR_MAPS ?= before
ir-maps: $(foreach net,VDD VSS,$(IR_DIR)/flat_$(net).txt)
	$(foreach net,VDD VSS,cp $(IR_DIR)/flat_$(net).png runs/ir_$(IR_MAPS)_$(shell echo $(net) | tr A-Z a-z).png &&) true
	$(foreach net,VDD VSS,cp $(IR_DIR)/partition_$(net).png runs/ir_partition_$(shell echo $(net) | tr A-Z a-z).png &&) true

# Sign-off's ir check feeds the top at these points, the bumps of the grid
# above on the M9 straps of each net under its pad. The two arrays written
# here stand in signoff/broach_sm.toml under [power], and are written again
# whenever the top's grid or outline changes.
ir-sources:
	mkdir -p $(IR_DIR)
	env SOURCES_DB=$(IR_TOP_DB) SOURCES_OUT=$(IR_DIR)/sources.toml IR_BUMP_PITCH=$(IR_BUMP_PITCH) \
	  IR_BUMP_PAD=$(IR_BUMP_PAD) $(OPENROAD_RUN) tests/ir_sources.tcl
