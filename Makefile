# Dahlgren-DICE build

include flow/config.mk
export
unexport json_files json_macros

# Tracked sources carry the dates of their content, so that a checkout laid
# anew rebuilds only the stages whose inputs' content changed
# (scripts/source_dates.py)
ifeq ($(MAKELEVEL),0)
$(info $(shell python3 scripts/source_dates.py $(BUILD)))
$(if $(filter 0,$(.SHELLSTATUS)),,$(error source dates: scripts/source_dates.py failed))
endif

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

GATHER = $(BUILD)/dice_gather
ENGINE = $(BUILD)/dice_engine
RUNTIME = $(abspath $(BUILD))/runtime
OPENROAD = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(RUNTIME) openroad -no_init -no_splash -threads $(THREADS) -exit

json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
json_macros = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(1))

.PHONY: ir-entry ir-entry-fault flat-timing flat-timing-fault ir-maps ir-maps-gather ir-maps-engine ir-map-fault gather-image engine-image own-checks own-faults scan-shift scan-shift-fault bist-tap bist-tap-fault layout layout-fault skew skew-fault signoff signoff-gather signoff-engine gather-cts gather-grt gather-route gather-final xprop xprop-fault slvt slvt-fault all synth floorplan place libs gather-synth gather-floorplan gather-place engine-synth \
	test test-gather test-engine mutants mutants-gather mutants-engine coverage coverage-gather coverage-engine ci ci-flow ci-flow-fault early early-gather early-engine model \
	check-floorplan check-floorplan-fault clean-gather clean-engine

all: place engine-synth

synth: gather-synth engine-synth
floorplan: gather-floorplan engine-floorplan
place: gather-place engine-place

# Kit libraries
# Yosys reads no compressed Liberty, so every view is unpacked once.
LIB_STAMP = $(LIB_DIR)/.unpacked
libs: $(LIB_STAMP)
$(LIB_STAMP):
	@mkdir -p $(LIB_DIR)
	@for vt in $(REPAIR_VT); do for corner in SS TT FF; do for group in $(LIB_GROUPS); do \
	  for source in $(LIB_SOURCE)/asap7sc7p5t_$${group}_$${vt}VT_$${corner}_nldm_*.lib*; do \
	    case $$source in *_250407*) continue;; esac; \
	    target=$(LIB_DIR)/$$(basename $${source%.gz}); \
	    if [[ $$source == *.gz ]]; then gzip -dc $$source > $$target; else cp $$source $$target; fi; \
	  done; done; done; done
	@mkdir -p -m 700 $(RUNTIME)
	@touch $@
	@echo "libs: $$(ls $(LIB_DIR)/*.lib | wc -l) views in $(LIB_DIR)"

# Gather partition
GATHER_FILES = $(call json_files,designs/dice_gather.json)
GATHER_MACROS = $(call json_macros,designs/dice_gather.json)
GATHER_ENV = DESIGN=dice_gather TOP=dice_gather OUT=$(GATHER) MACROS="$(GATHER_MACROS)" \
	SDC_FUNC=flow/sdc/dice_gather_func.sdc SCAN_CHAINS=8 PORT_BUFFER_SKIP=core_clk

gather-synth: $(GATHER)/1_synth.v
$(GATHER)/1_synth.v: $(LIB_STAMP) flow/scripts/synth.tcl designs/dice_gather.json $(GATHER_FILES)
	@mkdir -p $(GATHER)/reports $(GATHER)/logs
	@echo "synth: dice_gather"
	$(GATHER_ENV) FILES="$(GATHER_FILES)" yosys -l $(GATHER)/logs/1_synth.log -c flow/scripts/synth.tcl > /dev/null || (tail -20 $(GATHER)/logs/1_synth.log; false)
	@grep -E "Number of cells|Chip area" $(GATHER)/reports/synth_stat.txt | tail -2

gather-floorplan: $(GATHER)/2_floorplan.odb
$(GATHER)/2_floorplan.odb: $(GATHER)/1_synth.v flow/scripts/open.tcl flow/dice_gather/floorplan.tcl flow/sdc/dice_gather_func.sdc flow/sdc/dice_gather.tcl
	@echo "floorplan: dice_gather"
	$(GATHER_ENV) $(OPENROAD) flow/dice_gather/floorplan.tcl 2>&1 | tee $(GATHER)/logs/2_floorplan.log

$(GATHER)/3_scan.odb: $(GATHER)/2_floorplan.odb flow/scripts/scan.tcl
	@echo "scan: dice_gather"
	$(GATHER_ENV) STAGE_IN=2_floorplan STAGE_OUT=3_scan $(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(GATHER)/logs/3_scan.log

$(GATHER)/4_pdn.odb: $(GATHER)/3_scan.odb flow/dice_gather/pdn.tcl
	@echo "pdn: dice_gather"
	$(GATHER_ENV) STAGE_IN=3_scan $(OPENROAD) flow/dice_gather/pdn.tcl 2>&1 | tee $(GATHER)/logs/4_pdn.log

gather-place: $(GATHER)/5_place.odb
$(GATHER)/5_place.odb: $(GATHER)/4_pdn.odb flow/scripts/place.tcl flow/scripts/stitch.tcl flow/scripts/port_buffers.tcl flow/sdc/dice_gather_func.sdc flow/sdc/dice_gather.tcl
	@echo "place: dice_gather"
	$(GATHER_ENV) STAGE_IN=4_pdn STAGE_OUT=5_place $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(GATHER)/logs/5_place.log

# Partition clock tree, routing and final views
GATHER_BACK_ENV = $(GATHER_ENV) CORNERS="SS FF" OPEN_TCL=flow/scripts/open.tcl SDC_SHIFT=flow/sdc/dice_gather_shift.sdc
GATHER_CELL_GDS = $(foreach vt,$(REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gather-cts: $(GATHER)/6_1_cts.odb
$(GATHER)/6_1_cts.odb: $(GATHER)/5_place.odb flow/scripts/cts.tcl flow/scripts/balance.tcl flow/scripts/shift.tcl flow/sdc/dice_gather_func.sdc flow/sdc/dice_gather_shift.sdc flow/sdc/dice_gather.tcl
	@echo "cts: dice_gather"
	$(GATHER_BACK_ENV) STAGE_IN=5_place $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(GATHER)/logs/6_1_cts.log

# The M5 straps every 1.8 um leave about 110 overflowed global routing tiles
# in the partition's centre above the middle banks after 50 rounds (the cells
# already sit at the placer's lowest density there), so global routing stops
# after 15 rounds and leaves them to detailed routing, as at the engine
GATHER_GRT_ROUNDS = 15
gather-grt: $(GATHER)/6_2_grt.odb
$(GATHER)/6_2_grt.odb: $(GATHER)/6_1_cts.odb flow/scripts/grt.tcl flow/scripts/grt_route.tcl flow/scripts/grt_close.tcl flow/scripts/shift.tcl
	@echo "global route: dice_gather"
	$(GATHER_BACK_ENV) GRT_ALLOW_CONGESTION=$(GATHER_GRT_ROUNDS) STAGE_IN=6_1_cts $(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(GATHER)/logs/6_2_grt.log

gather-route: $(GATHER)/6_3_route.odb
$(GATHER)/6_3_route.odb: $(GATHER)/6_2_grt.odb flow/scripts/drt.tcl
	@echo "detailed route: dice_gather"
	$(GATHER_BACK_ENV) STAGE_IN=6_2_grt $(OPENROAD) flow/scripts/drt.tcl 2>&1 | tee $(GATHER)/logs/6_3_route.log

gather-final: $(GATHER)/6_final.gds
$(GATHER)/6_3_route.spef: $(GATHER)/6_3_route.odb flow/scripts/extract.tcl flow/scripts/names.tcl
	@echo "extract: dice_gather"
	$(GATHER_BACK_ENV) STAGE_IN=6_3_route $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(GATHER)/logs/6_3_extract.log

# The reroute reach of the ECO stages, in um around each changed cell
GATHER_ECO_REACH_UM = 0.5
# Setup margin of the first ECO stage, against the gap between the stage's
# and sign-off's delay calculation (2.6 ps on signoff-4)
GATHER_ECO_SETUP_MARGIN_PS = 5
$(GATHER)/6_4_eco.odb: $(GATHER)/6_3_route.odb $(GATHER)/6_3_route.spef flow/scripts/eco.tcl flow/scripts/names.tcl flow/sdc/dice_gather_shift.sdc
	@echo "eco: dice_gather"
	$(GATHER_BACK_ENV) SETUP_MARGIN_PS=$(GATHER_ECO_SETUP_MARGIN_PS) ECO_REACH_UM=$(GATHER_ECO_REACH_UM) STAGE_IN=6_3_route STAGE_OUT=6_4_eco $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(GATHER)/logs/6_4_eco.log

$(GATHER)/6_4_eco.spef: $(GATHER)/6_4_eco.odb flow/scripts/extract.tcl flow/scripts/names.tcl
	@echo "extract: dice_gather"
	$(GATHER_BACK_ENV) STAGE_IN=6_4_eco $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(GATHER)/logs/6_4_extract.log

# Second ECO stage: buffers on the output ports that scan insertion added,
# slew repaired by sizing on the extracted wires, then timing again with a
# setup margin of 5 ps against the gap between the stage's and sign-off's
# delay calculation (2.6 ps on signoff-4)
ECO_ELECTRICAL_ENV = ECO_ELECTRICAL=1 ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_R ECO_SLEW_ROUNDS=8
$(GATHER)/6_5_eco.odb: $(GATHER)/6_4_eco.odb $(GATHER)/6_4_eco.spef flow/scripts/eco.tcl flow/scripts/eco_electrical.tcl flow/scripts/port_buffers.tcl flow/scripts/names.tcl
	@echo "electrical eco: dice_gather"
	$(GATHER_BACK_ENV) $(ECO_ELECTRICAL_ENV) SETUP_MARGIN_PS=5 ECO_REACH_UM=$(GATHER_ECO_REACH_UM) GRT_ALLOW_CONGESTION=15 \
	  STAGE_IN=6_4_eco STAGE_OUT=6_5_eco $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(GATHER)/logs/6_5_eco.log

$(GATHER)/6_5_eco.spef: $(GATHER)/6_5_eco.odb flow/scripts/extract.tcl flow/scripts/names.tcl
	@echo "extract: dice_gather"
	$(GATHER_BACK_ENV) STAGE_IN=6_5_eco $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(GATHER)/logs/6_5_extract.log

# Threshold-voltage ECO (flow/scripts/eco_vt.tcl) on a routed stage, in three
# sessions of one corner each: cells on the paths under the setup margin go
# one flavour faster (SS); swaps on paths under the hold margin are undone,
# and the launching register, the gates and, where it helps, the capturing
# register of paths still under it go one flavour slower (FF); slower cells
# on paths that then miss setup go back (SS). Pins and metal are the same in
# every flavour, so no net is routed again and the stage's SPEF is its
# input's.
GATHER_VT_IN ?= 6_4_eco
GATHER_VT_SETUP_MARGIN_PS = 3
VT_HOLD_MARGIN_PS = 2
$(GATHER)/6_6_vt_setup.odb: $(GATHER)/$(GATHER_VT_IN).odb $(GATHER)/$(GATHER_VT_IN).spef flow/scripts/eco_vt.tcl
	@echo "vt eco, setup: dice_gather from $(GATHER_VT_IN)"
	$(GATHER_BACK_ENV) CORNERS=SS ECO_VT_STEP=setup ECO_VT_ROUNDS=4 SETUP_MARGIN_PS=$(GATHER_VT_SETUP_MARGIN_PS) SPEF_IN=$(GATHER_VT_IN) \
	  STAGE_IN=$(GATHER_VT_IN) STAGE_OUT=6_6_vt_setup $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(GATHER)/logs/6_6_vt_setup.log
$(GATHER)/6_6_vt_hold.odb: $(GATHER)/6_6_vt_setup.odb flow/scripts/eco_vt.tcl
	@echo "vt eco, hold: dice_gather"
	$(GATHER_BACK_ENV) CORNERS=FF ECO_VT_STEP=hold ECO_VT_HOLD_MARGIN_PS=$(VT_HOLD_MARGIN_PS) SPEF_IN=$(GATHER_VT_IN) \
	  STAGE_IN=6_6_vt_setup STAGE_OUT=6_6_vt_hold $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(GATHER)/logs/6_6_vt_hold.log
$(GATHER)/6_6_vt.odb: $(GATHER)/6_6_vt_hold.odb flow/scripts/eco_vt.tcl
	@echo "vt eco, setup check: dice_gather"
	$(GATHER_BACK_ENV) CORNERS=SS ECO_VT_STEP=check SPEF_IN=$(GATHER_VT_IN) \
	  STAGE_IN=6_6_vt_hold STAGE_OUT=6_6_vt $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(GATHER)/logs/6_6_vt.log

# Third ECO stage, on the threshold-voltage ECO: slew repaired by sizing
# gates (a flip-flop, or a net that sizing does not clear, gets a buffer), a
# delay cell ahead of each clock leaf driver whose sinks come more than 75 ps
# before the latest sink, the slow threshold voltage in place for the
# leaf driver of each flip-flop whose input misses the setup margin and for
# each such clock gate and its delay buffer (resp_ready into _53094_ and
# pending[4:0]; two delay cells there lifted a leaf by 93 ps once routed and
# broke hold, wire-3), and hold repair; the scan enable tree keeps its wires. Flip-flops keep their
# size, since a resized flip-flop's clock leaf net is routed again: in
# wire-1 that came back with a 57 ps detour and failed hold by 42 ps. The
# repeater on resp_ready's long first net (wire-1, wire-2) is left out: read
# as sign-off reads it, it made the path 18 ps slower (wire-2).
GATHER_WIRE_ENV = ECO_ELECTRICAL=1 ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_R ECO_SLEW_ROUNDS=8 ECO_TIMING=0 \
	ECO_KEEP_SCAN_ENABLE=1 \
	ECO_CLOCK=1 ECO_CLOCK_SPREAD_PS=75 ECO_CLOCK_LARGE_PS=10 ECO_CLOCK_DELAY_CELLS="BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R" \
	ECO_SKEW=1 ECO_SKEW_KINDS="gate leaf" ECO_SKEW_BY_VT=1 ECO_SKEW_SETUP_ROOM_PS=50 \
	ECO_HOLD=1
$(GATHER)/6_7_wire.odb: $(GATHER)/6_6_vt.odb $(GATHER)/$(GATHER_VT_IN).spef flow/scripts/eco.tcl flow/scripts/eco_electrical.tcl flow/scripts/eco_port_nets.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_skew.tcl flow/scripts/eco_clock_vt.tcl flow/scripts/eco_crossing_hold.tcl flow/scripts/names.tcl
	@echo "wire eco: dice_gather"
	$(GATHER_BACK_ENV) $(GATHER_WIRE_ENV) SETUP_MARGIN_PS=5 ECO_REACH_UM=$(GATHER_ECO_REACH_UM) GRT_ALLOW_CONGESTION=15 \
	  SPEF_IN=$(GATHER_VT_IN) STAGE_IN=6_6_vt STAGE_OUT=6_7_wire $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(GATHER)/logs/6_7_wire.log

$(GATHER)/6_7_wire.spef: $(GATHER)/6_7_wire.odb flow/scripts/extract.tcl flow/scripts/names.tcl
	@echo "extract: dice_gather"
	$(GATHER_BACK_ENV) STAGE_IN=6_7_wire $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(GATHER)/logs/6_7_extract.log

# In-place endpoint fix and a second threshold-voltage round on the wire
# stage: its enables and pending[4:0] still missed setup by up to 25.6 ps
# and two scan inputs hold by 1.0 ps at FF (wire-4), which cell flavours
# alone can mend, with no net routed again
$(GATHER)/6_8_inplace.odb: $(GATHER)/6_7_wire.odb $(GATHER)/6_7_wire.spef flow/scripts/eco_inplace.tcl
	@echo "in-place endpoint fix: dice_gather"
	$(GATHER_BACK_ENV) CORNERS=SS ECO_ENDPOINT_FAST=1 SETUP_MARGIN_PS=$(GATHER_VT_SETUP_MARGIN_PS) SPEF_IN=6_7_wire \
	  STAGE_IN=6_7_wire STAGE_OUT=6_8_inplace $(OPENROAD) flow/scripts/eco_inplace.tcl 2>&1 | tee $(GATHER)/logs/6_8_inplace.log
$(GATHER)/6_9_vt_setup.odb: $(GATHER)/6_8_inplace.odb flow/scripts/eco_vt.tcl
	@echo "vt eco 2, setup: dice_gather"
	$(GATHER_BACK_ENV) CORNERS=SS ECO_VT_STEP=setup ECO_VT_ROUNDS=4 SETUP_MARGIN_PS=$(GATHER_VT_SETUP_MARGIN_PS) SPEF_IN=6_7_wire \
	  STAGE_IN=6_8_inplace STAGE_OUT=6_9_vt_setup $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(GATHER)/logs/6_9_vt_setup.log
$(GATHER)/6_9_vt_hold.odb: $(GATHER)/6_9_vt_setup.odb flow/scripts/eco_vt.tcl
	@echo "vt eco 2, hold: dice_gather"
	$(GATHER_BACK_ENV) CORNERS=FF ECO_VT_STEP=hold ECO_VT_HOLD_MARGIN_PS=$(VT_HOLD_MARGIN_PS) SPEF_IN=6_7_wire \
	  STAGE_IN=6_9_vt_setup STAGE_OUT=6_9_vt_hold $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(GATHER)/logs/6_9_vt_hold.log
$(GATHER)/6_9_vt.odb: $(GATHER)/6_9_vt_hold.odb flow/scripts/eco_vt.tcl
	@echo "vt eco 2, setup check: dice_gather"
	$(GATHER_BACK_ENV) CORNERS=SS ECO_VT_STEP=check SPEF_IN=6_7_wire \
	  STAGE_IN=6_9_vt_hold STAGE_OUT=6_9_vt $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(GATHER)/logs/6_9_vt.log
$(GATHER)/6_9_vt.spef: $(GATHER)/6_9_vt.odb $(GATHER)/6_7_wire.spef
	cp $(GATHER)/6_7_wire.spef $@

# The final database comes from the second threshold-voltage round on the
# wire stage (wire-4): first ECO stage (6_4_eco), threshold voltages
# (6_6_vt), wire stage (6_7_wire), in-place endpoint fix (6_8_inplace) and
# threshold voltages again (6_9_vt). The second ECO stage (6_5_eco) routed
# clean, but its reroute slowed the scan enable tree by 40 ps in shift
# (trial eco2-2) and detoured the top edge's input nets before (eco2-1); it
# is not on the path.
GATHER_FINAL_STAGE ?= 6_9_vt
$(GATHER)/6_final.odb: $(GATHER)/$(GATHER_FINAL_STAGE).odb flow/scripts/finish.tcl flow/scripts/names.tcl
	@echo "final: dice_gather from $(GATHER_FINAL_STAGE)"
	$(GATHER_BACK_ENV) STAGE_IN=$(GATHER_FINAL_STAGE) $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(GATHER)/logs/6_final.log

$(GATHER)/6_final.gds: $(GATHER)/6_final.odb flow/gds/stream.py
	@echo "gds: dice_gather"
	DESIGN=dice_gather DEF=$(GATHER)/6_final.def GDS=$@ GDS_ALLOW_EMPTY='^fakeram' \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(GATHER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  GDS_FILES="$(GATHER_CELL_GDS)" $(PYTHON_EXE) flow/gds/stream.py 2>&1 | tee $(GATHER)/logs/6_gds.log

# Routed partition picture, from its GDS (doc/img/dice_gather_routed.png)
gather-image: $(GATHER)/reports/routed.png
$(GATHER)/reports/routed.png: $(GATHER)/6_final.gds flow/gds/image.py
	GDS=$< IMAGE=$@ WIDTH=1400 HEIGHT=1007 $(PYTHON_EXE) flow/gds/image.py

engine-image: $(ENGINE)/reports/routed.png
$(ENGINE)/reports/routed.png: $(ENGINE)/6_final.gds flow/gds/image.py
	GDS=$< IMAGE=$@ WIDTH=1000 HEIGHT=1379 $(PYTHON_EXE) flow/gds/image.py

# Engine floorplan picture, from its GDS (doc/img/dice_engine_floorplan.png)
.PHONY: engine-floorplan-image
engine-floorplan-image: $(ENGINE)/reports/floorplan.png
$(ENGINE)/reports/floorplan.png: $(ENGINE)/6_final.gds flow/gds/floorplan.py
	@mkdir -p $(@D)
	GDS=$< IMAGE=$@ WIDTH=800 \
	  MACRO_LEFS="$(foreach macro,$(filter-out dice_gather,$(ENGINE_MACROS)),$(PLATFORM_DIR)/lef/$(macro).lef) $(ENGINE_VIEWS)/dice_gather.lef" \
	  $(PYTHON_EXE) flow/gds/floorplan.py

# Engine
ENGINE_FILES = $(call json_files,design.json)
ENGINE_MACROS = $(call json_macros,design.json)
ENGINE_ENV = DESIGN=dice_engine TOP=dice_engine OUT=$(ENGINE) MACROS="$(filter-out fakeram7_256x32 dice_gather,$(ENGINE_MACROS))" \
	HARDENED=dice_gather

engine-synth: $(ENGINE)/1_synth.v
$(ENGINE)/1_synth.v: $(LIB_STAMP) flow/scripts/synth.tcl design.json $(ENGINE_FILES)
	@mkdir -p $(ENGINE)/reports $(ENGINE)/logs
	@echo "synth: dice_engine"
	$(ENGINE_ENV) FILES="$(ENGINE_FILES)" yosys -l $(ENGINE)/logs/1_synth.log -c flow/scripts/synth.tcl > /dev/null || (tail -20 $(ENGINE)/logs/1_synth.log; false)
	@grep -E "Number of cells|Chip area" $(ENGINE)/reports/synth_stat.txt | tail -2

include flow/dice_engine/engine.mk

# Floorplan and scan check on the placed partition
check-floorplan:
	@test -f $(GATHER)/5_place.odb -a -f $(GATHER)/3_scan.odb || { echo "check-floorplan: no placed partition, run make gather-place"; exit 1; }
	CHECK_ODB=$(GATHER)/5_place.odb CHECK_START_ODB=$(GATHER)/3_scan.odb SCAN_CHAINS=8 \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The floorplan check must fail on a bank turned R180
check-floorplan-fault:
	@test -f $(GATHER)/5_place.odb || { echo "check-floorplan-fault: no placed partition"; exit 1; }
	FAULT_IN=$(GATHER)/5_place.odb FAULT_OUT=$(GATHER)/fault/5_place.odb openroad -no_init -no_splash -exit tests/faults/turn_bank.tcl
	@if CHECK_ODB=$(GATHER)/fault/5_place.odb CHECK_START_ODB=$(GATHER)/3_scan.odb SCAN_CHAINS=8 \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl | tee $(GATHER)/fault/check.log; then \
	  echo "check-floorplan-fault: the check passed a turned bank"; exit 1; fi
	@grep -q "^FAIL macro orientation" $(GATHER)/fault/check.log || { echo "check-floorplan-fault: no orientation failure"; exit 1; }
	@echo "check-floorplan-fault: the turned bank was caught"

# Sign-off groups that need only the sources
TEST_GROUPS ?= lock,design,bench
test: test-gather test-engine
test-gather:
	signoff run -j $(THREADS) signoff/dice_gather.toml --only $(TEST_GROUPS) --out $(BUILD)/signoff-ci/dice_gather-test
test-engine:
	signoff run -j $(THREADS) signoff/dice_engine.toml --only $(TEST_GROUPS) --out $(BUILD)/signoff-ci/dice_engine-test

# Mutants, now that both benches pass
mutants: mutants-gather mutants-engine
mutants-gather:
	signoff run -j $(THREADS) signoff/dice_gather.toml --only mutants --out $(BUILD)/signoff-ci/dice_gather-mutants
mutants-engine:
	signoff run -j $(THREADS) signoff/dice_engine.toml --only mutants --out $(BUILD)/signoff-ci/dice_engine-mutants

# Line and branch coverage of both benches, from RTL freeze on
coverage: coverage-gather coverage-engine
coverage-gather:
	signoff run -j $(THREADS) signoff/dice_gather.toml --only coverage --out $(BUILD)/signoff-ci/dice_gather-coverage
coverage-engine:
	signoff run -j $(THREADS) signoff/dice_engine.toml --only coverage --out $(BUILD)/signoff-ci/dice_engine-coverage

# Partition flow through placement, failing on any SDC name that matched nothing
ci-flow: gather-place
	@if grep -hE "WARNING STA-[0-9]+\] .* not found" $(GATHER)/logs/*.log; then \
	  echo "ci-flow: a constraint names an object that does not exist"; exit 1; fi
	@grep -h "^place: WNS" $(GATHER)/logs/5_place.log

# The placement stage must stop on constraints that leave endpoints free
ci-flow-fault: $(GATHER)/4_pdn.odb
	@rm -rf $(GATHER)/fault-flow && mkdir -p $(GATHER)/fault-flow/logs
	@cp $(GATHER)/4_pdn.odb $(GATHER)/fault-flow/
	@if $(GATHER_ENV) OUT=$(GATHER)/fault-flow SDC_FUNC=tests/faults/unconstrained_func.sdc STAGE_IN=4_pdn STAGE_OUT=5_place \
	  $(OPENROAD) flow/scripts/place.tcl > $(GATHER)/fault-flow/logs/5_place.log 2>&1; then \
	  echo "ci-flow-fault: placement ran on unconstrained logic"; exit 1; fi
	@grep -q "check_setup found unconstrained" $(GATHER)/fault-flow/logs/5_place.log || { echo "ci-flow-fault: no check_setup stop"; exit 1; }
	@grep -qE "WARNING STA-[0-9]+\] .* not found" $(GATHER)/fault-flow/logs/5_place.log || { echo "ci-flow-fault: missing name not seen"; exit 1; }
	@echo "ci-flow-fault: the unconstrained outputs and the missing port were caught"

# Four-state reset check of both levels, RTL and synthesized netlists
xprop: $(GATHER)/1_synth.v $(ENGINE)/1_synth.v
	scripts/xprop/run.sh --gather-netlist $(GATHER)/1_synth.v --engine-netlist $(ENGINE)/1_synth.v --out $(BUILD)/own-checks/xprop

# The four-state check must fail on a register without its reset
xprop-fault: $(GATHER)/1_synth.v
	tests/faults/xprop_dice_gather.sh $(BUILD)/own-checks/xprop-fault
	tests/faults/xprop_cells.sh $(BUILD)/own-checks/xprop-cells-fault $(GATHER)/1_synth.v

# TAP reset release and BIST re-arm cases on the RTL, or on a patched copy in TAP_RTL
TAP_RTL ?= rtl
.PHONY: tap-cases
tap-cases:
	tests/tap/run.sh --rtl $(TAP_RTL) --out $(BUILD)/tap-cases

# SLVT share of the placed partition
slvt: $(GATHER)/5_place.odb
	SLVT_ODB=$(GATHER)/5_place.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
# The share on the final databases of both levels
.PHONY: slvt-final
slvt-final: $(GATHER)/6_final.odb $(ENGINE)/6_final.odb
	SLVT_ODB=$(GATHER)/6_final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
	SLVT_ODB=$(ENGINE)/6_final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

# The SLVT check must fail on an all-SLVT database
slvt-fault: $(GATHER)/5_place.odb
	tests/faults/slvt_share.sh $(GATHER)/5_place.odb $(BUILD)/own-checks/slvt-fault

# Constraints and taps before routing
early: early-gather early-engine
early-gather: $(GATHER)/5_place.odb
	signoff run -j $(THREADS) signoff/dice_gather.toml --early $(GATHER)/5_place.odb --out $(BUILD)/signoff-ci/dice_gather-early
early-engine: $(ENGINE)/1_synth.v
	signoff run -j $(THREADS) signoff/dice_engine.toml --early $(ENGINE)/1_synth.v --out $(BUILD)/signoff-ci/dice_engine-early

# Whole sign-off of both levels, from an empty build folder if need be: both
# levels to GDS, with the partition's sign-off beside the engine's last
# stages (-k, so that a failing partition run does not stop the engine's
# build), then the engine's sign-off, whose levels check reads the
# partition's run, then the own checks and the hand-off figures. Its status
# fails when any part fails. Each part is a file target or a phony whose
# recipe reruns, so a make stopped part-way goes on from the last finished
# stage when started again in the same build folder.
SIGNOFF_OUT = $(BUILD)/signoff
.PHONY: handoff
handoff: gather-views engine-views insertion-delay view-min-ratio crossing-table view-compare ir-maps ir-entry gather-image engine-image engine-floorplan-image
signoff:
	@status=0; \
	$(MAKE) -k signoff-gather engine-final || status=1; \
	$(MAKE) signoff-engine || status=1; \
	$(MAKE) -k own-checks handoff || status=1; \
	echo "signoff: make status $$status"; exit $$status
signoff-gather: gather-final gather-views
	signoff run -j $(THREADS) signoff/dice_gather.toml --record --out $(SIGNOFF_OUT)/dice_gather
signoff-engine: engine-final
	signoff run -j $(THREADS) signoff/dice_engine.toml --record --out $(SIGNOFF_OUT)/dice_engine

# Own checks on the final netlists and databases
OWN = $(BUILD)/own-checks
own-checks: scan-shift bist-tap bist-tap-fault layout skew flat-timing engine-ir-own slvt-final xprop
own-faults: scan-shift-fault bist-tap-fault layout-fault skew-fault flat-timing-fault engine-ir-own-fault

scan-shift: $(GATHER)/6_final.v $(ENGINE)/6_final.v
	scripts/scan_shift/run.sh --level dice_gather --netlist $(GATHER)/6_final.v \
	  --chains $(GATHER)/reports/scan_chains.txt --out $(OWN)/scan_shift/dice_gather
	scripts/scan_shift/run.sh --level dice_engine --netlist $(ENGINE)/6_final.v --gather-netlist $(GATHER)/6_final.v \
	  --chains $(ENGINE)/reports/scan_chains.txt --out $(OWN)/scan_shift/dice_engine
scan-shift-fault: $(GATHER)/6_final.v
	tests/faults/scan_shift.sh $(GATHER)/6_final.v $(GATHER)/reports/scan_chains.txt $(OWN)/scan_shift-fault

bist-tap: $(ENGINE)/6_final.v $(GATHER)/6_final.v
	scripts/bist_tap/run.sh --netlist $(ENGINE)/6_final.v --gather-netlist $(GATHER)/6_final.v --out $(OWN)/bist_tap
bist-tap-fault: $(ENGINE)/6_final.v $(GATHER)/6_final.v
	tests/faults/bist_tap.sh $(ENGINE)/6_final.v $(GATHER)/6_final.v $(OWN)/bist_tap

layout: $(GATHER)/6_final.odb $(GATHER)/3_scan.odb $(ENGINE)/6_final.odb
	LAYOUT_ODB=$(GATHER)/6_final.odb LAYOUT_START_ODB=$(GATHER)/3_scan.odb openroad -no_init -no_splash -exit scripts/layout_checks.tcl
	LAYOUT_ODB=$(ENGINE)/6_final.odb openroad -no_init -no_splash -exit scripts/layout_checks.tcl
layout-fault: $(GATHER)/5_place.odb $(GATHER)/3_scan.odb
	tests/faults/layout_checks.sh $(GATHER)/5_place.odb $(GATHER)/3_scan.odb $(OWN)/layout-fault

skew: $(GATHER)/6_final.odb $(ENGINE)/6_final.odb
	@status=0; for corner in SS FF; do \
	  SKEW_ODB=$(GATHER)/6_final.odb SKEW_SPEF=$(GATHER)/6_final.spef SKEW_CORNER=$$corner openroad -no_init -no_splash -exit scripts/clock_skew.tcl || status=1; \
	  SKEW_ODB=$(ENGINE)/6_final.odb SKEW_SPEF=$(ENGINE)/6_final.spef SKEW_CORNER=$$corner SKEW_VIEWS=$(ENGINE_VIEWS) SKEW_HARDENED=dice_gather openroad -no_init -no_splash -exit scripts/clock_skew.tcl || status=1; \
	done; exit $$status
# Clock skew on the global routes that detailed routing starts from
.PHONY: skew-global-route
skew-global-route: $(GATHER)/6_2_grt.odb $(ENGINE)/6_2_electrical.odb
	@status=0; for corner in SS FF; do \
	  SKEW_ODB=$(GATHER)/6_2_grt.odb SKEW_GLOBAL_ROUTES=1 SKEW_CORNER=$$corner openroad -no_init -no_splash -exit scripts/clock_skew.tcl || status=1; \
	  SKEW_ODB=$(ENGINE)/6_2_electrical.odb SKEW_GLOBAL_ROUTES=1 SKEW_CORNER=$$corner SKEW_VIEWS=$(ENGINE_CTS_VIEWS) SKEW_HARDENED=dice_gather openroad -no_init -no_splash -exit scripts/clock_skew.tcl || status=1; \
	done; exit $$status
# Engine clock insertion delay at each corner, for the integration notes
.PHONY: insertion-delay
insertion-delay: $(ENGINE)/6_final.odb $(ENGINE)/6_final.spef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/dice_gather_$(corner).lib)
	@mkdir -p $(OWN)/insertion_delay
	@for corner in $(VIEW_CORNERS); do \
	  DELAY_ODB=$(ENGINE)/6_final.odb DELAY_SPEF=$(ENGINE)/6_final.spef DELAY_CORNER=$$corner DELAY_VIEWS=$(ENGINE_VIEWS) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/insertion_delay.tcl > $(OWN)/insertion_delay/$$corner.log 2>&1 || { tail -3 $(OWN)/insertion_delay/$$corner.log; exit 1; }; \
	  grep '^delay:' $(OWN)/insertion_delay/$$corner.log; \
	done

# Earliest against latest arrival at the partition's outputs, which sets the
# early derate of the partition's view in the engine's constraints
.PHONY: view-min-ratio
view-min-ratio: $(LIB_STAMP) $(GATHER)/6_final.odb $(GATHER)/6_final.spef scripts/view_min_ratio.tcl $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/dice_gather_$(corner).lib)
	@mkdir -p $(OWN)/view_min_ratio
	@for corner in $(VIEW_CORNERS); do \
	  RATIO_ODB=$(GATHER)/6_final.odb RATIO_SPEF=$(GATHER)/6_final.spef RATIO_CORNER=$$corner RATIO_SDC=$(GATHER_SDC) \
	    RATIO_VIEW=$(ENGINE_VIEWS)/dice_gather_$$corner.lib RATIO_OUT=$(OWN)/view_min_ratio/$$corner.txt \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/view_min_ratio.tcl > $(OWN)/view_min_ratio/$$corner.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(OWN)/view_min_ratio/$$corner.log; exit 1; }; \
	  grep -E '^ratio' $(OWN)/view_min_ratio/$$corner.log; \
	done

# IR maps of the virus vector from a whole sign-off run (doc/img/ir)
ir-maps: ir-maps-gather ir-maps-engine
# One colour scale a level for every map, before and after each grid change:
# full red at 0.8% of the supply in the partition (share 0.6%) and at 2.4%
# in the engine (the whole budget; share 1.8%)
GATHER_IR_SCALE = --full-scale-mv 5.6
ENGINE_IR_SCALE = --step 2 --scale 3 --full-scale-mv 16.8
ir-maps-gather: $(SIGNOFF_OUT)/dice_gather/ir/VDD.voltage.csv
	@mkdir -p $(OWN)/ir
	python3 scripts/ir_map/ir_map.py $(GATHER_IR_SCALE) $(SIGNOFF_OUT)/dice_gather/ir/VDD.voltage.csv $(OWN)/ir/dice_gather_virus_VDD.png
	python3 scripts/ir_map/ir_map.py $(GATHER_IR_SCALE) --ground $(SIGNOFF_OUT)/dice_gather/ir/VSS.voltage.csv $(OWN)/ir/dice_gather_virus_VSS.png
ir-maps-engine: $(SIGNOFF_OUT)/dice_engine/ir/VDD.voltage.csv
	@mkdir -p $(OWN)/ir
	python3 scripts/ir_map/ir_map.py $(ENGINE_IR_SCALE) $(SIGNOFF_OUT)/dice_engine/ir/VDD.voltage.csv $(OWN)/ir/dice_engine_virus_VDD.png
	python3 scripts/ir_map/ir_map.py $(ENGINE_IR_SCALE) --ground $(SIGNOFF_OUT)/dice_engine/ir/VSS.voltage.csv $(OWN)/ir/dice_engine_virus_VSS.png
ir-map-fault:
	tests/faults/ir_map.sh $(OWN)/ir_map-fault

# Where each partition's current enters the engine's grid in the command's IR
# run, and the drop layer by layer (runs/ir-2.rst)
ir-entry: $(SIGNOFF_OUT)/dice_engine/ir/VDD.voltage.csv
	python3 scripts/ir_map/ir_entry.py $(SIGNOFF_OUT)/dice_engine/ir --def $(ENGINE)/6_final.def \
	  --lef $(ENGINE_VIEWS)/dice_gather.lef --own $(SIGNOFF_OUT)/dice_gather/ir
ir-entry-fault:
	tests/faults/ir_entry.sh $(OWN)/ir_entry-fault

# The engine's own static drop check, with each partition's current drawn
# where the partition's own run draws it (runs/ir-3.rst). The database is not
# a prerequisite, so make never rebuilds a stage for the check; the script
# fails when it is missing.
.PHONY: engine-ir-own engine-ir-own-fault
ENGINE_IR_INPUTS = $(SIGNOFF_OUT)/dice_engine/ir/VDD.tcl $(SIGNOFF_OUT)/dice_gather/ir/VDD.current.csv
engine-ir-own: $(ENGINE_IR_INPUTS)
	@mkdir -p $(OWN)/engine_ir
	ENGINE_IR_ODB=$(ENGINE)/6_final.odb ENGINE_IR_SETUP=$(SIGNOFF_OUT)/dice_engine/ir ENGINE_IR_OWN=$(SIGNOFF_OUT)/dice_gather/ir \
	  ENGINE_IR_LIMITS=signoff/dice_engine.limits.toml ENGINE_IR_OUT=$(OWN)/engine_ir \
	  openroad -no_init -no_splash -threads 2 -exit scripts/ir_map/engine_ir.tcl 2>&1 | tee $(OWN)/engine_ir/engine_ir.log
engine-ir-own-fault: $(ENGINE_IR_INPUTS)
	tests/faults/engine_ir.sh $(OWN)/engine_ir-fault $(ENGINE)/6_final.odb $(SIGNOFF_OUT)/dice_engine/ir $(SIGNOFF_OUT)/dice_gather/ir

skew-fault: $(GATHER)/5_place.odb $(GATHER)/6_1_cts.odb
	tests/faults/clock_skew.sh $(GATHER)/5_place.odb $(GATHER)/6_1_cts.odb $(OWN)/skew-fault

# Flat timing through the hierarchy, the two corners side by side
FLAT = $(OWN)/flat_timing
FLAT_INPUTS = $(ENGINE)/6_final.v $(ENGINE)/6_final.spef $(GATHER)/6_final.v $(GATHER)/6_final.spef
FLAT_ENV = ENGINE_NETLIST=$(ENGINE)/6_final.v ENGINE_SPEF=$(ENGINE)/6_final.spef \
	GATHER_NETLIST=$(GATHER)/6_final.v GATHER_SPEF=$(GATHER)/6_final.spef REPORT=$(FLAT) THREADS=2
flat-timing: $(LIB_STAMP) $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/timing_setup.tcl
	@mkdir -p $(FLAT)
	@$(FLAT_ENV) CORNER=SS sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/SS.log 2>&1 & slow=$$!; \
	$(FLAT_ENV) CORNER=FF sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/FF.log 2>&1 & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; \
	grep -h -E "^(flat: (SS|FF) (func|shift|bist) setup|PASS|FAIL)" $(FLAT)/SS.log $(FLAT)/FF.log; exit $$status
flat-timing-fault: $(FLAT_INPUTS)
	tests/faults/flat_timing.sh $(FLAT_INPUTS) $(OWN)/flat_timing-fault

# View-based against flat timing on the crossings between the levels
# (runs/crossing-1.rst)
.PHONY: crossing-table crossing-table-fault
crossing-table: $(LIB_STAMP) $(FLAT_INPUTS) scripts/crossing_table.tcl scripts/timing_setup.tcl
	@mkdir -p $(OWN)/crossing
	$(FLAT_ENV) GATHER_VIEWS=$(ENGINE_VIEWS) REPORT=$(OWN)/crossing CORNER=SS sta -no_init -exit scripts/crossing_table.tcl
crossing-table-fault: $(FLAT_INPUTS)
	tests/faults/crossing_table.sh $(FLAT_INPUTS) $(ENGINE_VIEWS) $(OWN)/crossing_table-fault

# The engine's hand-off Liberty view against flat timing at the engine's
# ports, setup at SS and hold at FF (vcompare-1)
.PHONY: view-compare view-compare-fault
VIEW_COMPARE = $(OWN)/view_compare
VIEW_COMPARE_INPUTS = $(FLAT_INPUTS) $(ENGINE_HANDOFF)/dice_engine_SS.lib $(ENGINE_HANDOFF)/dice_engine_FF.lib
view-compare: $(LIB_STAMP) $(VIEW_COMPARE_INPUTS) scripts/view_compare.tcl scripts/timing_setup.tcl
	@mkdir -p $(VIEW_COMPARE)
	$(FLAT_ENV) ENGINE_VIEWS=$(ENGINE_HANDOFF) REPORT=$(VIEW_COMPARE) sta -no_init -exit scripts/view_compare.tcl 2>&1 | tee $(VIEW_COMPARE)/view_compare.log
view-compare-fault: $(VIEW_COMPARE_INPUTS)
	tests/faults/view_compare.sh $(FLAT_INPUTS) $(ENGINE_HANDOFF) $(VIEW_COMPARE) $(OWN)/view_compare-fault

# The engine's partition master check, on a kit SRAM's LEF
.PHONY: partition-master-fault
partition-master-fault:
	@mkdir -p $(RUNTIME)
	FAULT_DIR=$(BUILD)/faults/partition_master QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(RUNTIME) \
	  openroad -no_init -no_splash -exit tests/faults/partition_master.tcl

# Protocol models, outside CI
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/models

# Continuous integration
# The sign-off command's source checks take all threads but one, and the
# flow and the single-threaded checks run beside them on the last one, so
# that both lanes together stay within THREADS. Each step's output goes to
# its own log, and a failed step prints the end of it.
CI_SOURCE_STEPS = test-gather test-engine mutants-gather mutants-engine coverage-gather coverage-engine
CI_FLOW_STEPS = libs ci-flow ci-flow-fault early-gather engine-synth early-engine check-floorplan check-floorplan-fault \
	xprop xprop-fault slvt slvt-fault partition-master-fault tap-cases
CI_STEPS = $(CI_SOURCE_STEPS) $(CI_FLOW_STEPS)
CI_SOURCE_THREADS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) - 1 : 1 )))
CI_LOGS = $(BUILD)/ci-logs

define ci_lane
for step in $(1); do \
  echo "ci: $$step started"; begin=$$SECONDS; \
  if $(MAKE) --no-print-directory THREADS=$(2) $$step > $(CI_LOGS)/$$step.log 2>&1; then \
    echo "ci: $$step passed in $$((SECONDS - begin)) s"; echo $$step >> $(CI_LOGS)/passed; \
  else \
    echo "ci: $$step FAILED in $$((SECONDS - begin)) s, the end of $(CI_LOGS)/$$step.log:"; \
    tail -n 30 $(CI_LOGS)/$$step.log | sed 's/^/ci:   /'; echo $$step >> $(CI_LOGS)/failed; \
  fi; \
done
endef

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS) && touch $(CI_LOGS)/passed $(CI_LOGS)/failed
	@echo "ci: $(words $(CI_SOURCE_STEPS)) source steps on $(CI_SOURCE_THREADS) threads beside $(words $(CI_FLOW_STEPS)) flow steps on 1"
	@begin=$$SECONDS; \
	( $(call ci_lane,$(CI_SOURCE_STEPS),$(CI_SOURCE_THREADS)) ) & sources=$$!; \
	( $(call ci_lane,$(CI_FLOW_STEPS),1) ) & flow=$$!; \
	wait $$sources; wait $$flow; \
	passed=$$(wc -l < $(CI_LOGS)/passed); failed=$$(wc -l < $(CI_LOGS)/failed); \
	test $$failed -eq 0 || echo "ci: failed: $$(tr '\n' ' ' < $(CI_LOGS)/failed)"; \
	echo "$$passed passed, $$failed failed in $$((SECONDS - begin)) s"; \
	test $$failed -eq 0 -a $$((passed + failed)) -eq $(words $(CI_STEPS))

clean-gather:
	rm -rf $(GATHER)
clean-engine:
	rm -rf $(ENGINE)
